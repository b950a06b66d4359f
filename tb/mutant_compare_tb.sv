module mutant_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import bench_host_pkg::*;

  localparam real CLK_HALF_NS = 4.3475;
  localparam real SMP_HALF_NS = 15.625;
  localparam int  TEST_SESSIONS = 24;
  localparam int  FUNC_SESSIONS = 8;
  localparam int  PACKET_SESSIONS = 2;

  bench_if pins ();

  logic      clk;
  logic      smp_clk;
  wire       spi_miso;
  wire       irq;
  wire       bist_done;
  wire       bist_fail;
  wire [5:0] scan_out;
  logic      scan_en = 1'b0;

  lauderdale_chip dut (
    .clk        (clk),
    .rst_n      (pins.rst_n),
    .test_mode  (pins.test_mode),
    .scan_en    (scan_en),
    .scan_in    (6'b000000),
    .scan_out   (scan_out),
    .smp_clk    (smp_clk),
    .smp_valid  (pins.smp_valid),
    .smp_chan   (pins.smp_chan),
    .smp_data   (pins.smp_data),
    .spi_sclk   (pins.spi_sclk),
    .spi_cs_n   (pins.spi_cs_n),
    .spi_mosi   (pins.spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .bist_start (pins.bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CLOCKS
  // Both functional clocks run through every session, test mode included.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    forever #(SMP_HALF_NS) smp_clk = ~smp_clk;
  end

  // PIN RECORD
  // One line for every time step in which an output pin changes, in picoseconds. Session marks
  // start with '#'.
  int    record;
  string record_path = "pins.rec";

  initial begin
    void'($value$plusargs("record=%s", record_path));
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("MUTANT COMPARE FAIL: cannot write %s", record_path);
      $finish;
    end
    $timeformat(-12, 0, "", 0);
    $fmonitor(record, "%t %b %b %b %b %b", $realtime, scan_out, spi_miso, irq, bist_done, bist_fail);
  end

  // SITE RECORD
  // The same for the signals at the mutants' sites: the sample domain's power-on reset, the
  // words that the sample port registers took, the transform's read enable, the SPI command,
  // the oscillator's conjugate flag, the demapper's extrinsic clock, and the prior port's write
  // enable with its address. It shows whether a run reached a mutant at all. It starts after the
  // first reset, because a register without reset is unknown until its first clock edge.
  int        site_record;
  string     site_path = "site.rec";
  wire [9:0] prior_write = dut.u_core.u_packet_decoder.prior_we
                           ? {1'b1, dut.u_core.u_packet_decoder.prior_addr} : 10'h000;

  initial begin
    void'($value$plusargs("site=%s", site_path));
    site_record = $fopen(site_path, "w");
    if (site_record == 0) begin
      $display("MUTANT COMPARE FAIL: cannot write %s", site_path);
      $finish;
    end
    #2000.0;
    $fmonitor(site_record, "%t %b %b%b%h %b %h %b %b %h", $realtime, dut.u_core.smp_por_n,
              dut.u_core.u_smp_frontend.in_valid, dut.u_core.u_smp_frontend.in_chan,
              dut.u_core.u_smp_frontend.in_data, dut.u_core.u_window_engine.u_fft_engine.op_en,
              dut.u_core.u_spi_slave.command, dut.u_core.u_window_engine.u_oscillator.conjugate,
              dut.u_core.u_packet_decoder.u_demapper.ext_clk, prior_write);
  end

  // STIMULUS
  // The session sequence and the sample words draw from two generators, so that neither order
  // depends on how the two processes interleave. Nothing below reads an output pin.
  bench_host host;
  bench_host words;
  bit        test_words = 1'b0;    // sample words follow clk instead of smp_clk
  bit        port_quiet = 1'b0;    // smp_valid held low, random tag and data go on
  bit        packet_words = 1'b0;  // words come from the host's packet stream

  function automatic void random_word_on_port();
    logic [31:0] value;
    value = words.random_word();
    pins.smp_valid = (value[31:30] != 2'b00) && !port_quiet;
    pins.smp_chan  = value[29:28];
    pins.smp_data  = value[11:0];
  endfunction

  // In test mode the sample domain runs on clk. The words change a quarter period after the
  // rising edge, so that a register taking them on the falling edge sees the next word.
  always @(posedge clk) begin
    if (words != null && test_words) begin
      #(CLK_HALF_NS / 2.0);
      random_word_on_port();
    end
  end

  always @(negedge smp_clk) begin
    if (packet_words) begin
      host.stream_step();
    end else if (words != null && !test_words) begin
      random_word_on_port();
    end
  end

  task automatic wait_clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n falls at a random time and stays low for 1 to 1.5 us. Test mode is set while it is
  // low, as a tester does.
  task automatic reset_pulse(input bit test_mode_value);
    #(real'(host.random_range(0, 999)) / 10.0);
    pins.rst_n = 1'b0;
    #100.0;
    pins.test_mode = test_mode_value;
    test_words = test_mode_value;
    #(900.0 + real'(host.random_range(0, 500)));
  endtask

  // One frame on clk, whose first rising edge after rst_n is the frame's first edge. spi_mosi
  // changes between the rising and the falling edge, as the sample words do.
  task automatic test_frame(input logic [7:0] command, input logic [15:0] data);
    logic [31:0] shift_out;
    shift_out = {command, 8'h00, data};
    @(posedge clk);
    #(CLK_HALF_NS / 2.0);
    pins.spi_mosi = shift_out[31];
    pins.rst_n = 1'b1;
    #1.0;
    pins.spi_cs_n = 1'b0;
    for (int index = 1; index < 34; index++) begin
      @(posedge clk);
      #(CLK_HALF_NS / 2.0);
      pins.spi_mosi = (index < 32) ? shift_out[31 - index] : 1'b0;
    end
    pins.spi_cs_n = 1'b1;
  endtask

  task automatic test_session(input int index);
    logic [7:0]  command;
    logic [15:0] data;
    int          kind;

    reset_pulse(1'b1);

    kind = host.random_range(0, 5);
    data = 16'(host.random_word());
    case (kind)
      0: command = {1'b0, REG_IRQ_ENABLE};
      1: command = {1'b0, ch_reg(host.random_range(0, 3), CH_CONFIG)};
      2: command = {1'b0, REG_CONTROL};
      3: command = {1'b1, REG_SMP_DROPS};
      4: command = {1'b1, REG_IRQ_STATUS};
      default: command = {1'b1, REG_ID};
    endcase
    if (command[7]) data = 16'h0000;
    test_frame(command, data);
    $fdisplay(record, "# session %0d test frame %h %h", index, command, data);

    wait_clk_cycles(host.random_range(100, 400));

    // A shift with the port quiet: scan_en opens every clock gate while the loads are idle.
    if (index % 2 == 1) begin
      port_quiet = 1'b1;
      wait_clk_cycles(2);
      scan_en = 1'b1;
      wait_clk_cycles(host.random_range(20, 80));
      scan_en = 1'b0;
      wait_clk_cycles(2);
      port_quiet = 1'b0;
      $fdisplay(record, "# session %0d shift", index);
    end

    if (index % 4 == 3) begin
      pins.bist_start = 1'b1;
      wait_clk_cycles(6);
      pins.bist_start = 1'b0;
      wait_clk_cycles(BIST_CYCLES + 100);
    end
  endtask

  // rst_n across sample traffic, a sample reset while the words keep coming, and SMP_DROPS
  // before and after it. Every channel is left enabled, so that the next rst_n can meet a busy
  // transform.
  task automatic func_session(input int index);
    logic [15:0] value;

    reset_pulse(1'b0);
    pins.rst_n = 1'b1;
    #(500.0 + real'(host.random_range(0, 1500)));

    host.reg_write(REG_IRQ_ENABLE, 16'h001F);
    for (int chan = 0; chan < 4; chan++) host.reg_write(ch_reg(chan, CH_CONFIG), 16'h0401);
    host.reg_read(REG_SMP_DROPS, value);
    host.reg_write(REG_CONTROL, SMP_RESET);
    #(real'(host.random_range(100, 2000)));
    host.reg_write(REG_CONTROL, 16'h0000);
    host.reg_read(REG_SMP_DROPS, value);
    host.reg_read(REG_IRQ_STATUS, value);
    host.reg_write(REG_IRQ_STATUS, 16'h001F);
    #(real'(host.random_range(5000, 20000)));
    host.reg_read(REG_SMP_DROPS, value);
    $fdisplay(record, "# session %0d func", index);
  endtask

  // PACKET SESSIONS
  // One SF7 packet on a random channel after rst_n. In the first session it is decoded and its
  // record read. In the second rst_n falls while the transform dechirps a downchirp window, which
  // the oscillator's conjugate flag shows. The flag is read only to time that reset, and before
  // the reset it is the same in every copy.
  logic conjugate_flag;
  int   prior_writes = 0;

  assign conjugate_flag = dut.u_core.u_window_engine.u_oscillator.conjugate;

  always @(posedge clk) if (prior_write[9] === 1'b1) prior_writes++;

  task automatic packet_session(input int index, input bit decode);
    int          chan;
    int          cr;
    int          length;
    logic [15:0] value;
    real         deadline;

    packet_words = 1'b1;
    reset_pulse(1'b0);
    pins.rst_n = 1'b1;
    #(4.0 * 2.0 * SMP_HALF_NS);
    for (int other = 0; other < 4; other++) begin
      host.pending[other].delete();
      host.expected[other].delete();
      host.half_sample[other] = 1'b0;
      host.planned[other] = host.sent_samples[other];
      host.restart_grid(other);
    end

    chan = host.random_range(0, 3);
    cr = host.random_range(1, 2);
    length = host.random_range(1, 4);
    host.configure_channel(chan, 7, cr, length);
    host.reg_write(REG_IRQ_ENABLE, IRQ_RECORD);
    host.add_packet(chan, 7, cr, host.random_payload(length));
    host.merge_pending();

    // The record's words are read by count, since the bench reads no output pin.
    if (decode) begin
      host.wait_stream_empty();
      #100000.0;
      host.reg_read(REG_RESULT_LEVEL, value);
      for (int word = 0; word < 2 + (length + 1) / 2; word++) host.reg_read(REG_RESULT_DATA, value);
      host.reg_read(REG_PACKETS, value);
      host.reg_read(REG_PASS_COUNT, value);
      $display("packet session %0d: channel %0d, %0d bytes at 4/%0d, %0d prior words written", index, chan,
               length, 4 + cr, prior_writes);
    end else begin
      deadline = $realtime + 1.0e6;
      while (conjugate_flag !== 1'b1 && $realtime < deadline) @(posedge clk);
      $display("packet session %0d: channel %0d, %s", index, chan,
               (conjugate_flag === 1'b1) ? "rst_n during a downchirp window" : "no downchirp window");
      wait_clk_cycles(host.random_range(0, 60));
      pins.rst_n = 1'b0;
      #1000.0;
      pins.rst_n = 1'b1;
      #2000.0;
      host.reg_read(REG_SMP_DROPS, value);
      host.reg_read(ch_reg(chan, CH_STATE), value);
    end

    host.stream_q.delete();
    packet_words = 1'b0;
    $fdisplay(record, "# session %0d packet", index);
  endtask

  // RUN
  int seed = 1;

  initial begin
    pins.rst_n = 1'b0;
    pins.test_mode = 1'b0;
    pins.smp_valid = 1'b0;
    pins.smp_chan = 2'b00;
    pins.smp_data = 12'h000;
    pins.spi_sclk = 1'b0;
    pins.spi_cs_n = 1'b1;
    pins.spi_mosi = 1'b0;
    pins.bist_start = 1'b0;
    void'($value$plusargs("seed=%d", seed));

    host = new(pins, 2.0 * CLK_HALF_NS, "mutant compare");
    host.spi_strict = 1'b0;
    host.seed_from_plusargs();
    words = new(pins, 2.0 * CLK_HALF_NS, "mutant compare words");
    words.rng_state = host.rng_state ^ 32'h5A5A_0F0F;
    #2000.0;

    for (int index = 0; index < TEST_SESSIONS; index++) test_session(index);
    for (int index = 0; index < FUNC_SESSIONS; index++) func_session(TEST_SESSIONS + index);
    for (int index = 0; index < PACKET_SESSIONS; index++) begin
      packet_session(TEST_SESSIONS + FUNC_SESSIONS + index, index == 0);
    end

    #2000.0;
    $fdisplay(record, "# end seed %0d sessions %0d", seed, TEST_SESSIONS + FUNC_SESSIONS + PACKET_SESSIONS);
    $fflush(record);
    $fflush(site_record);
    $display("MUTANT COMPARE RUN DONE: seed %0d, %0d sessions", seed,
             TEST_SESSIONS + FUNC_SESSIONS + PACKET_SESSIONS);
    $finish;
  end

endmodule
