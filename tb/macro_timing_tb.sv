// Prior loop and demapper pass timed at the SRAM pins and held to the decode sequencer's counters.
module macro_timing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import bench_host_pkg::*;

  localparam real   CLK_HALF_NS = 4.3475;
  localparam real   SMP_HALF_NS = 15.625;
  localparam int    LOOP_LIMIT = 30;
  localparam int    PRIOR = 6;           // probe index of the prior memory, after the six bin banks
  localparam string MACRO_NAME [7] = '{"u_bin_bank0", "u_bin_bank1", "u_bin_bank2", "u_bin_bank3",
                                       "u_bin_bank4", "u_bin_bank5", "u_prior_mem"};

  bench_if pins ();

  logic      clk;
  logic      smp_clk;
  wire       spi_miso;
  wire       irq;
  wire       bist_done;
  wire       bist_fail;
  wire [5:0] scan_out;

  lauderdale_chip dut (
    .clk        (clk),
    .rst_n      (pins.rst_n),
    .test_mode  (pins.test_mode),
    .scan_en    (1'b0),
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

  // CLOCKS AND PINS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    forever #(SMP_HALF_NS) smp_clk = ~smp_clk;
  end

  always @(posedge pins.spi_sclk) pins.spi_miso = spi_miso;

  assign pins.irq = irq;
  assign pins.bist_done = bist_done;
  assign pins.bist_fail = bist_fail;

  bench_host host;

  always @(negedge smp_clk) if (host != null) host.stream_step();

  // PROBES
  wire [6:0]      macro_clk;
  wire [6:0]      macro_men;
  wire [6:0]      macro_wen;
  wire [6:0]      macro_ren;
  wire [6:0][8:0] macro_addr;
  wire [1:0][7:0] chip_latency;
  wire [31:0]     chip_pass_cycles;
  wire [15:0]     chip_pass_symbols;

`ifdef MACRO_TIMING_NETLIST
  `include "macro_timing_probes.svh"
`else
  `define MACRO_PINS(index, path) \
    assign macro_clk[index]  = path.A_CLK; \
    assign macro_men[index]  = path.A_MEN; \
    assign macro_wen[index]  = path.A_WEN; \
    assign macro_ren[index]  = path.A_REN; \
    assign macro_addr[index] = path.A_ADDR;

  `MACRO_PINS(0, dut.u_core.u_bin_bank0.u_macro)
  `MACRO_PINS(1, dut.u_core.u_bin_bank1.u_macro)
  `MACRO_PINS(2, dut.u_core.u_bin_bank2.u_macro)
  `MACRO_PINS(3, dut.u_core.u_bin_bank3.u_macro)
  `MACRO_PINS(4, dut.u_core.u_bin_bank4.u_macro)
  `MACRO_PINS(5, dut.u_core.u_bin_bank5.u_macro)
  `MACRO_PINS(6, dut.u_core.u_prior_mem.u_macro)
  `undef MACRO_PINS

  assign chip_latency[0]   = dut.u_core.u_packet_decoder.u_control.latency[0];
  assign chip_latency[1]   = dut.u_core.u_packet_decoder.u_control.latency[1];
  assign chip_pass_cycles  = dut.u_core.u_packet_decoder.u_control.pass_cycles;
  assign chip_pass_symbols = dut.u_core.u_packet_decoder.u_control.pass_symbols;
`endif

  // RESULTS
  int errors = 0;

  function automatic void mismatch(input string message);
    errors++;
    if (errors <= 40) $error("MACRO TIMING: %s", message);
  endfunction

  // CYCLES
  // A request stands at a macro's pins through one core cycle and the macro acts at the rising
  // edge that ends it. The pins are sampled at the falling edge, and cycle is the number of that
  // cycle.
  longint cycle = 0;
  bit     monitor_on = 1'b0;
  bit     clocked [7];
  bit     acting [7];

  always @(posedge clk) cycle++;

  for (genvar macro = 0; macro < 7; macro++) begin : g_clock_seen
    always @(posedge macro_clk[macro]) clocked[macro] = 1'b1;
  end

  // PACKET IN DECODE
  int sf = 0;
  int block_symbols = 0;                 // 4 + CR
  int symbols = 0;
  int blocks = 0;
  int passes_expected = 0;
  int words_per_symbol = 0;

  // RULE
  // Only the demapper reads the bin banks. Word w of slot s lies in bank 2(s / 32) + w % 2 at
  // address 16(s % 32) + w / 2. A pass reads every symbol in order, words 0 to 2^SF / 16 - 1 of
  // one slot, and every (4 + CR)th symbol ends a block. Block b then writes prior words SF b to
  // SF b + SF - 1 in order, in every pass, and the last of them closes it.
  //
  // Loop and pass count whole cycles at the pins with both ends included. The sequencer starts
  // its counts at the read request, a register ahead of the bank pins, and takes the latency in
  // the cycle of the closing write, so both must match exactly. It counts nothing between
  // passes, so its total must equal the pin sum whenever no pass runs.
  typedef struct {
    int     pass;
    int     block;
    longint read_cycle;
  } open_block_t;

  open_block_t open_blocks [$];
  int          word_next = 0;
  int          symbol_slot = 0;
  int          symbol_in_pass = 0;
  int          pass_index = 0;
  longint      pass_first_cycle = 0;
  int          write_next = 0;
  int          blocks_closed = 0;

  longint      pass_cycles_total = 0;    // sums of the pin figures since reset
  int          pass_symbols_total = 0;
  int          passes_total = 0;
  int          loop_max = 0;
  int          loop_least = 0;

  bit          pass_report_due = 1'b0;
  longint      pass_span = 0;
  longint      chip_cycles_before = 0;
  logic [31:0] chip_cycles_previous = '0; // at the last falling edge
  logic [15:0] chip_symbols_previous = '0;

  // The sequencer's totals while no pass runs, and the figure of the pass that ended last.
  function automatic void check_quiet(input logic [31:0] chip_cycles, input logic [15:0] chip_symbols,
                                      input string where);
    longint figure;
    if (pass_report_due) begin
      figure = longint'(chip_cycles) - chip_cycles_before;
      $display("pass %0d: %0d symbols of SF%0d, %0d cycles at the pins, %0d counted, %0.2f cycles a symbol",
               pass_index, symbols, sf, pass_span, figure, real'(pass_span) / real'(symbols));
      if (figure != pass_span) begin
        mismatch($sformatf("pass %0d of SF%0d: %0d cycles at the pins, pass_cycles grew by %0d",
                           pass_index, sf, pass_span, figure));
      end
      pass_report_due = 1'b0;
    end
    if ($isunknown(chip_cycles) || longint'(chip_cycles) != pass_cycles_total) begin
      mismatch($sformatf("%s: pass_cycles is %0d, the pin passes add up to %0d", where, chip_cycles,
                         pass_cycles_total));
    end
    if ($isunknown(chip_symbols) || chip_symbols != 16'(pass_symbols_total)) begin
      mismatch($sformatf("%s: pass_symbols is %0d, the pin passes add up to %0d", where, chip_symbols,
                         pass_symbols_total));
    end
    chip_cycles_before = longint'(chip_cycles);
  endfunction

  // BIN READS
  function automatic void bin_read(input int bank, input logic [8:0] address, input int count);
    int word;
    int slot;
    word = {address[3:0], 1'(bank)};
    slot = {2'(bank / 2), address[8:4]};
    if (words_per_symbol == 0) begin
      mismatch($sformatf("bin bank %0d read at address %0d with no packet in decode", bank, address));
      return;
    end
    if (word != word_next) begin
      mismatch($sformatf("pass %0d symbol %0d: bin word %0d of slot %0d read where word %0d was next",
                         pass_index + 1, symbol_in_pass, word, slot, word_next));
    end

    if (symbol_in_pass == 0 && word_next == 0) begin
      check_quiet(chip_cycles_previous, chip_symbols_previous, $sformatf("before pass %0d", pass_index + 1));
      pass_first_cycle = cycle;
    end
    if (word_next == 0) begin
      symbol_slot = slot;
    end else if (slot != symbol_slot) begin
      mismatch($sformatf("pass %0d symbol %0d: slot %0d read inside slot %0d", pass_index + 1, symbol_in_pass,
                         slot, symbol_slot));
    end
    word_next = word + count;

    // symbol, block and pass ends
    if (word_next >= words_per_symbol) begin
      word_next = 0;
      symbol_in_pass++;
      if (symbol_in_pass % block_symbols == 0) begin
        open_blocks.push_back('{pass: pass_index + 1, block: symbol_in_pass / block_symbols - 1,
                                read_cycle: cycle});
      end
      if (symbol_in_pass == symbols) begin
        pass_index++;
        passes_total++;
        pass_span = cycle - pass_first_cycle + 1;
        pass_cycles_total += pass_span;
        pass_symbols_total += symbols;
        pass_report_due = 1'b1;
        symbol_in_pass = 0;
      end
    end
  endfunction

  // PRIOR WRITES
  function automatic void prior_write(input logic [8:0] address);
    open_block_t open;
    int block;
    int loop;
    int counted;
    if (words_per_symbol == 0) begin
      mismatch($sformatf("prior word %0d written with no packet in decode", address));
      return;
    end
    if (address != 9'(write_next)) begin
      mismatch($sformatf("prior word %0d written where word %0d was next", address, write_next));
    end
    write_next = address + 1;
    if (address % sf != sf - 1) return;

    block = address / sf;
    if (open_blocks.size() == 0) begin
      mismatch($sformatf("prior word %0d closes block %0d, whose last bin read was never seen", address, block));
      return;
    end
    open = open_blocks.pop_front();
    if (open.block != block) begin
      mismatch($sformatf("prior word %0d closes block %0d while block %0d of pass %0d is open", address, block,
                         open.block, open.pass));
    end
    if (block == blocks - 1) write_next = 0;

    loop = int'(cycle - open.read_cycle) + 1;
    counted = chip_latency[block % 2];
    blocks_closed++;
    if (loop > loop_max) loop_max = loop;
    if (loop_least == 0 || loop < loop_least) loop_least = loop;
    $display("pass %0d block %0d: last bin read in cycle %0d, last prior write in cycle %0d, loop %0d, latency[%0d] %0d",
             open.pass, block, open.read_cycle, cycle, loop, block % 2, counted);
    if ($isunknown(chip_latency[block % 2]) || counted != loop) begin
      mismatch($sformatf("pass %0d block %0d: loop of %0d cycles at the pins, latency[%0d] reads %0d",
                         open.pass, block, loop, block % 2, chip_latency[block % 2]));
    end
    if (loop > LOOP_LIMIT) begin
      mismatch($sformatf("pass %0d block %0d: loop of %0d cycles, over the limit of %0d", open.pass, block, loop,
                         LOOP_LIMIT));
    end
  endfunction

  // MONITOR
  // Every functional access must be clocked at the edge that ends its cycle.
  always @(negedge clk) begin
    int reads;
    int first_bank;
    if (monitor_on) begin
      for (int macro = 0; macro < 7; macro++) begin
        if (acting[macro] && !clocked[macro]) begin
          mismatch($sformatf("%s had A_MEN high in cycle %0d without an A_CLK edge", MACRO_NAME[macro], cycle - 1));
        end
        clocked[macro] = 1'b0;
        acting[macro] = (macro_men[macro] === 1'b1);
        if ($isunknown(macro_men[macro]) || (macro_men[macro] && $isunknown({macro_wen[macro], macro_addr[macro]}))) begin
          mismatch($sformatf("%s has unknown pins in cycle %0d", MACRO_NAME[macro], cycle));
        end
      end

      reads = 0;
      first_bank = -1;
      for (int bank = 0; bank < 6; bank++) begin
        if (macro_men[bank] === 1'b1 && macro_wen[bank] === 1'b0) begin
          if (macro_ren[bank] !== 1'b1) mismatch($sformatf("bin bank %0d enabled with A_WEN and A_REN low", bank));
          if (first_bank < 0) begin
            first_bank = bank;
          end else if ((bank != first_bank + 1) || (first_bank % 2 != 0)
                       || (macro_addr[bank] !== macro_addr[first_bank])) begin
            mismatch($sformatf("bin banks %0d and %0d read together in cycle %0d", first_bank, bank, cycle));
          end
          reads++;
        end
      end
      if (reads > 0) bin_read(first_bank, macro_addr[first_bank], reads);

      if (macro_men[PRIOR] === 1'b1 && macro_wen[PRIOR] === 1'b1) prior_write(macro_addr[PRIOR]);
    end
    chip_cycles_previous = chip_pass_cycles;
    chip_symbols_previous = chip_pass_symbols;
  end

  // SESSION
  // One packet with a wrong CRC, so that it runs all four passes. It is announced to the monitor
  // before its samples go out, and checked once its record has been read.
  task automatic run_packet(input int chan, input int packet_sf, input int cr, input int length);
    int closed_before;
    int value;
    int high;

    sf = packet_sf;
    block_symbols = 4 + cr;
    blocks = packet_blocks(packet_sf, length);
    symbols = blocks * block_symbols;
    passes_expected = 4;
    words_per_symbol = (1 << packet_sf) / 16;
    closed_before = blocks_closed;
    pass_index = 0;
    $display("SF%0d, CR %0d, %0d bytes: %0d blocks of %0d symbols, %0d passes expected", packet_sf, cr, length,
             blocks, block_symbols, passes_expected);

    host.configure_channel(chan, packet_sf, cr, length);
    host.add_packet(chan, packet_sf, cr, host.random_payload(length), .crc_error(16'h8001));
    host.receive_expected();
    repeat (200) @(posedge clk);

    // every block of every pass seen at both ends
    @(negedge clk);
    check_quiet(chip_pass_cycles, chip_pass_symbols, $sformatf("after SF%0d", packet_sf));
    if (pass_index != passes_expected) begin
      mismatch($sformatf("SF%0d: %0d passes seen at the bin banks, expected %0d", packet_sf, pass_index,
                         passes_expected));
    end
    if (blocks_closed - closed_before != passes_expected * blocks) begin
      mismatch($sformatf("SF%0d: %0d blocks closed by a prior write, expected %0d", packet_sf,
                         blocks_closed - closed_before, passes_expected * blocks));
    end
    if (open_blocks.size() != 0 || symbol_in_pass != 0 || word_next != 0) begin
      mismatch($sformatf("SF%0d: %0d blocks without their prior write, %0d symbols and %0d words of a pass left",
                         packet_sf, open_blocks.size(), symbol_in_pass, word_next));
      open_blocks.delete();
    end
    words_per_symbol = 0;

    // the registers that the host reads
    host.read_counter(REG_PASS_CYCLES_LO, value);
    host.read_counter(REG_PASS_CYCLES_HI, high);
    value = (high << 16) | value;
    if (value != pass_cycles_total) mismatch($sformatf("PASS_CYCLES reads %0d, expected %0d", value, pass_cycles_total));
    host.read_counter(REG_PASS_SYMBOLS, value);
    if (value != pass_symbols_total) mismatch($sformatf("PASS_SYMBOLS reads %0d, expected %0d", value, pass_symbols_total));
    host.read_counter(REG_PASS_COUNT, value);
    if (value != passes_total) mismatch($sformatf("PASS_COUNT reads %0d, expected %0d", value, passes_total));
    host.read_counter(REG_PRIOR_LATENCY, value);
    if (value != loop_max) mismatch($sformatf("PRIOR_LATENCY reads %0d, the longest loop was %0d", value, loop_max));
  endtask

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
    pins.bist_done_rise_ns = 0.0;
    pins.bist_done_fall_ns = 0.0;

    host = new(pins, 2.0 * CLK_HALF_NS, "macro timing");
    host.seed_from_plusargs();
    host.chip_reset();
    monitor_on = 1'b1;
    host.reg_write(REG_IRQ_ENABLE, IRQ_RECORD);

    run_packet(0, 7, 4, 5);
    run_packet(1, 9, 2, 8);

    if (host.errors != 0) mismatch($sformatf("%0d errors in the session's own checks", host.errors));
    if (errors != 0) $fatal(1, "MACRO TIMING FAIL: %0d error%s", errors, (errors == 1) ? "" : "s");
    $display("MACRO TIMING PASS: %0d passes of %0d symbols and %0d blocks, loop %0d to %0d cycles", passes_total,
             pass_symbols_total, blocks_closed, loop_least, loop_max);
    $finish;
  end

  // WATCHDOG
  // The two packets take about 2.5 ms at the port rate that one channel is given.
  real watchdog_ms = 6.0;

  initial begin
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    #(watchdog_ms * 1.0e6);
    $fatal(1, "MACRO TIMING FAIL: time-out after %0.1f ms with %0d passes and %0d blocks seen", watchdog_ms,
           passes_total, blocks_closed);
  end

endmodule
