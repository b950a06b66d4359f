module bist_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_HALF_NS = 15.625;
  localparam int  TEST_CYCLES = 5124;
  localparam int  END_LIMIT_CYCLES = TEST_CYCLES + 200;
  localparam int  DONE_FALL_LIMIT = 6;       // edges from the start to BIST_DONE low

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_BIST_MAP = 7'h05;
  localparam logic [15:0] BIST_RUN = 16'h0004;
  localparam logic [15:0] IRQ_BIST = 16'h0004;

  // Status word towards the SPI clock, bit 6 down to bit 0
  localparam int WORD_READY = 6;
  localparam int WORD_BUSY = 2;
  localparam int WORD_DONE = 1;
  localparam int WORD_FAIL = 0;

  // Status byte of a frame
  localparam int BYTE_READY = 7;
  localparam int BYTE_BUSY = 3;
  localparam int BYTE_DONE = 2;
  localparam int BYTE_FAIL = 1;

  // PINS
  logic        clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        bist_start = 1'b0;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;
  wire  [5:0]  scan_out;

  lauderdale_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'b000000),
    .scan_out   (scan_out),
    .smp_clk    (smp_clk),
    .smp_valid  (1'b0),
    .smp_chan   (2'b00),
    .smp_data   (12'h000),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CLOCKS
  real period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(SMP_HALF_NS) smp_clk = ~smp_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("%0.1f ns: %s", $realtime, message);
  endtask

  // TEST BOOKKEEPING
  // A status word or pin pair that shows BIST_DONE belongs to the last test whose BIST_DONE it has
  // shown low since that test's start, so each view switches to the new result on its own fall.
  int  test_number = 0;
  int  start_edge = -1;           // edge at which the sequencer took the last start
  bit  next_result = 1'b0;        // bist_fail expected of the test being started
  bit  word_result = 1'b0;        // result that the status word must show with BIST_DONE
  bit  pin_result = 1'b0;         // result that bist_fail must show with bist_done
  bit  word_pending = 1'b0;       // start taken, BIST_DONE of the word not yet low
  bit  pin_pending = 1'b0;        // start taken, bist_done not yet low

  typedef enum int {
    READY_FALL, READY_RISE, BUSY_RISE, BUSY_FALL, WORD_DONE_FALL, WORD_DONE_RISE,
    PIN_DONE_FALL, PIN_DONE_RISE, PIN_FAIL_CLEAR, PIN_FAIL_SET, MAP_CLEAR, MAP_SET, IRQ_BIST_SET
  } event_t;

  localparam int EVENTS = 13;
  int event_edge[EVENTS];

  function automatic void mark(input event_t what, input int edge_number);
    if (start_edge >= 0 && event_edge[what] < 0) event_edge[what] = edge_number - start_edge;
  endfunction

  function automatic string edge_text(input event_t what);
    if (event_edge[what] < 0) return "-";
    return $sformatf("%0d", event_edge[what]);
  endfunction

  // EDGE CHECKS
  // Values are taken at the falling edge of clk and belong to the rising edge before it.
  // A move of one bit is kept for the edge and the two before it.
  int          edge_count = 0;
  bit          checking = 1'b0;
  logic [6:0]  word;
  logic [6:0]  word_last;
  logic        done_last;
  logic        fail_last;
  logic [11:0] map_last;
  logic        irq_bist_last;
  logic [2:0]  busy_moves = '0;
  logic [2:0]  fail_moves = '0;
  logic [2:0]  ready_moves = '0;
  logic [2:0]  pin_done_moves = '0;
  logic [2:0]  pin_fail_moves = '0;

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    logic [6:0]  moved;
    logic [11:0] map;
    logic        irq_bist;

    word = dut.u_core.u_register_file.spi_status;
    map = dut.u_core.u_register_file.bist_map;
    irq_bist = dut.u_core.u_register_file.irq_status[2];

    if (checking) begin
      if ($isunknown({word, bist_done, bist_fail, map, irq_bist})) begin
        fail($sformatf("edge %0d: status word %b, bist_done %b, bist_fail %b, BIST_MAP %h unknown", edge_count,
                       word, bist_done, bist_fail, map));
      end

      moved = word ^ word_last;
      busy_moves = {busy_moves[1:0], moved[WORD_BUSY]};
      fail_moves = {fail_moves[1:0], moved[WORD_FAIL]};
      ready_moves = {ready_moves[1:0], moved[WORD_READY]};
      pin_done_moves = {pin_done_moves[1:0], bist_done !== done_last};
      pin_fail_moves = {pin_fail_moves[1:0], bist_fail !== fail_last};

      // BIST_DONE apart from BIST_BUSY and BIST_FAIL
      if (moved[WORD_DONE] && (busy_moves != 3'b000 || fail_moves != 3'b000)) begin
        fail($sformatf("edge %0d: BIST_DONE of the status word goes %b with BIST_BUSY moves %b and BIST_FAIL moves %b over this edge and the two before",
                       edge_count, word[WORD_DONE], busy_moves, fail_moves));
      end

      // READY apart from BIST_BUSY
      if (moved[WORD_READY] && busy_moves != 3'b000) begin
        fail($sformatf("edge %0d: READY goes %b with BIST_BUSY moves %b over this edge and the two before", edge_count,
                       word[WORD_READY], busy_moves));
      end
      if (moved[WORD_BUSY] && ready_moves != 3'b000) begin
        fail($sformatf("edge %0d: BIST_BUSY goes %b with READY moves %b over this edge and the two before", edge_count,
                       word[WORD_BUSY], ready_moves));
      end

      // bist_done apart from bist_fail
      if (pin_done_moves[0] && pin_fail_moves != 3'b000) begin
        fail($sformatf("edge %0d: bist_done goes %b with bist_fail moves %b over this edge and the two before", edge_count,
                       bist_done, pin_fail_moves));
      end
      if (pin_fail_moves[0] && pin_done_moves != 3'b000) begin
        fail($sformatf("edge %0d: bist_fail goes %b with bist_done moves %b over this edge and the two before", edge_count,
                       bist_fail, pin_done_moves));
      end

      // Expected result of the shown test
      if (word_pending && word[WORD_DONE] === 1'b0) begin
        word_pending = 1'b0;
        word_result = next_result;
      end
      if (pin_pending && bist_done === 1'b0) begin
        pin_pending = 1'b0;
        pin_result = next_result;
      end
      if (word_pending && edge_count - start_edge > DONE_FALL_LIMIT) begin
        fail($sformatf("test %0d: BIST_DONE of the status word still high %0d edges after the start", test_number,
                       edge_count - start_edge));
        word_pending = 1'b0;
      end
      if (pin_pending && edge_count - start_edge > DONE_FALL_LIMIT) begin
        fail($sformatf("test %0d: bist_done still high %0d edges after the start", test_number, edge_count - start_edge));
        pin_pending = 1'b0;
      end

      if (word[WORD_DONE] === 1'b1 && (word[WORD_BUSY] !== 1'b0 || word[WORD_FAIL] !== word_result)) begin
        fail($sformatf("edge %0d: status word %b shows BIST_DONE with BIST_BUSY %b and BIST_FAIL %b, expected BIST_BUSY 0 and BIST_FAIL %b",
                       edge_count, word, word[WORD_BUSY], word[WORD_FAIL], word_result));
      end
      if (bist_done === 1'b1 && (bist_fail !== pin_result || word[WORD_BUSY] !== 1'b0)) begin
        fail($sformatf("edge %0d: bist_done high with bist_fail %b and BIST_BUSY %b, expected bist_fail %b and BIST_BUSY 0",
                       edge_count, bist_fail, word[WORD_BUSY], pin_result));
      end

      // Edges of the record
      if (moved[WORD_READY]) mark(word[WORD_READY] ? READY_RISE : READY_FALL, edge_count);
      if (moved[WORD_BUSY]) mark(word[WORD_BUSY] ? BUSY_RISE : BUSY_FALL, edge_count);
      if (moved[WORD_DONE]) mark(word[WORD_DONE] ? WORD_DONE_RISE : WORD_DONE_FALL, edge_count);
      if (pin_done_moves[0]) mark(bist_done ? PIN_DONE_RISE : PIN_DONE_FALL, edge_count);
      if (pin_fail_moves[0]) mark(bist_fail ? PIN_FAIL_SET : PIN_FAIL_CLEAR, edge_count);
      if (map !== map_last) mark((map == 12'h000) ? MAP_CLEAR : MAP_SET, edge_count);
      if (irq_bist && !irq_bist_last) mark(IRQ_BIST_SET, edge_count);
    end

    // The start is taken at the next rising edge.
    if (checking && dut.u_core.u_bist_sequencer.launch === 1'b1) begin
      start_edge = edge_count + 1;
      word_pending = 1'b1;
      pin_pending = 1'b1;
      foreach (event_edge[index]) event_edge[index] = -1;
    end

    word_last = word;
    done_last = bist_done;
    fail_last = bist_fail;
    map_last = map;
    irq_bist_last = irq_bist;
  end

  // STUCK READ-DATA BIT
  // The macro's output is forced to the model's read register with one bit held, so every read
  // of that macro returns the bit stuck while the array itself stays intact.
  localparam int          STUCK_SRAM = 5;
  localparam logic [63:0] STUCK_MASK = 64'd1 << 17;

  task automatic stick();
    force dut.u_core.u_bin_bank1.u_macro.A_DOUT = dut.u_core.u_bin_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r | STUCK_MASK;
  endtask

  task automatic unstick();
    release dut.u_core.u_bin_bank1.u_macro.A_DOUT;
  endtask

  // SPI HOST
  // Mode 0 at 10 MHz. The status byte is synchronized some edges before the eighth, so a byte
  // that shows BIST_DONE may carry the result expected at any of the fifth to eighth edges.
  int frames = 0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] write_data, output logic [7:0] status,
                           output logic [15:0] read_data);
    logic [31:0] sent;
    logic [31:0] received;
    bit          allowed[2];

    sent = {command, 8'h00, write_data};
    allowed = '{1'b0, 1'b0};
    spi_cs_n = 1'b0;
    for (int index = 0; index < 32; index++) begin
      spi_mosi = sent[31 - index];
      #50.0;
      spi_sclk = 1'b1;
      if (index >= 4 && index <= 7) allowed[word_result] = 1'b1;
      #50.0;
      received[31 - index] = spi_miso;
      spi_sclk = 1'b0;
    end
    #50.0;
    spi_cs_n = 1'b1;
    frames++;
    status = received[23:16];
    read_data = received[15:0];

    if (status[0] !== 1'b1) fail($sformatf("frame %0d: status byte %h has bit 0 clear", frames, status));
    if (status[BYTE_READY] === 1'b1 && status[BYTE_BUSY] !== 1'b0) begin
      fail($sformatf("frame %0d: status byte %h shows READY with BIST_BUSY", frames, status));
    end
    if (status[BYTE_DONE] === 1'b1 && (status[BYTE_BUSY] !== 1'b0 || !allowed[status[BYTE_FAIL]])) begin
      fail($sformatf("frame %0d of test %0d: status byte %h shows BIST_DONE with BIST_BUSY %b and BIST_FAIL %b, expected BIST_BUSY 0 and BIST_FAIL %b",
                     frames, test_number, status, status[BYTE_BUSY], status[BYTE_FAIL], word_result));
    end
    #200.0;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [7:0] status, output logic [15:0] value);
    spi_frame({1'b1, address}, 16'h0000, status, value);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [7:0] status;
    logic [15:0] ignored;
    spi_frame({1'b0, address}, value, status, ignored);
  endtask

  // ONE SELF-TEST
  // The host polls the status byte from the start until a byte shows the test ended, and a few
  // frames after.
  task automatic run_test(input bit by_pin, input logic [11:0] expected_map, input string what);
    logic [7:0]  status;
    logic [15:0] value;
    logic [15:0] map;
    int          requested;
    int          polls_after;

    test_number++;
    next_result = |expected_map;
    start_edge = -1;
    requested = edge_count;
    if (by_pin) begin
      fork
        begin
          bist_start = 1'b1;
          #100.0;
          bist_start = 1'b0;
        end
        read_register(ADDR_STATUS, status, value);
      join
    end else begin
      write_register(ADDR_CONTROL, BIST_RUN);
    end

    polls_after = 0;
    while (polls_after < 3 && edge_count - requested < END_LIMIT_CYCLES + 400) begin
      read_register(ADDR_STATUS, status, value);
      if (start_edge >= 0 && event_edge[WORD_DONE_RISE] >= 0) polls_after++;
    end
    if (start_edge < 0) begin
      fail($sformatf("test %0d: the sequencer took no start", test_number));
      return;
    end
    if (event_edge[PIN_DONE_RISE] < 0 || event_edge[WORD_DONE_RISE] < 0) begin
      fail($sformatf("test %0d: bist_done or BIST_DONE did not rise after the start", test_number));
    end
    if (status[BYTE_DONE] !== 1'b1 || status[BYTE_FAIL] !== next_result) begin
      fail($sformatf("test %0d: status byte %h after the test, expected BIST_DONE 1 and BIST_FAIL %b", test_number, status,
                     next_result));
    end
    if (bist_done !== 1'b1 || bist_fail !== next_result) begin
      fail($sformatf("test %0d: bist_done %b, bist_fail %b after the test, expected 1 and %b", test_number, bist_done,
                     bist_fail, next_result));
    end

    read_register(ADDR_BIST_MAP, status, map);
    if (map !== {4'h0, expected_map}) begin
      fail($sformatf("test %0d: BIST_MAP reads %h, expected %h", test_number, map, expected_map));
    end
    read_register(ADDR_IRQ_STATUS, status, value);
    if ((value & IRQ_BIST) !== IRQ_BIST) fail($sformatf("test %0d: IRQ_STATUS reads %h without bit 2", test_number, value));
    write_register(ADDR_IRQ_STATUS, IRQ_BIST);

    $display("test %0d, %s, started by %s, BIST_MAP %h; edges from the start:", test_number, what,
             by_pin ? "bist_start" : "CONTROL.BIST_RUN", map);
    $display("  READY falls %s, rises %s; BIST_BUSY rises %s, falls %s; BIST_DONE falls %s, rises %s",
             edge_text(READY_FALL), edge_text(READY_RISE), edge_text(BUSY_RISE), edge_text(BUSY_FALL),
             edge_text(WORD_DONE_FALL), edge_text(WORD_DONE_RISE));
    $display("  bist_done falls %s, rises %s; bist_fail clears %s, sets %s; BIST_MAP clears %s, takes the result %s; IRQ_STATUS bit 2 set %s",
             edge_text(PIN_DONE_FALL), edge_text(PIN_DONE_RISE), edge_text(PIN_FAIL_CLEAR), edge_text(PIN_FAIL_SET),
             edge_text(MAP_CLEAR), edge_text(MAP_SET), edge_text(IRQ_BIST_SET));
  endtask

  // SEQUENCE
  initial begin
    logic [7:0]  status;
    logic [15:0] value;

    void'($value$plusargs("period_ns=%f", period_ns));
    #1000.0;
    rst_n = 1'b1;
    #500.0;
    checking = 1'b1;

    read_register(ADDR_STATUS, status, value);
    if (status[BYTE_DONE] !== 1'b0 || status[BYTE_BUSY] !== 1'b0) begin
      fail($sformatf("status byte %h after reset shows a self-test", status));
    end

    run_test(1'b1, 12'h000, "clean");

    stick();
    run_test(1'b1, 12'(1) << STUCK_SRAM, $sformatf("SRAM %0d read-data bit 17 stuck at 1", STUCK_SRAM));

    unstick();
    run_test(1'b0, 12'h000, "clean after the failed test");

    if (errors == 0) begin
      $display("BIST STATUS PASS");
    end else begin
      $display("BIST STATUS FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1.0e6;
    fail("watchdog after 1 ms of simulated time");
    $display("BIST STATUS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
