package pass_hold_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import bench_host_pkg::*;

  class pass_hold_runs extends bench_host;

    // Longest SF9 packet at 4/8: 12 blocks of 8 symbols, the whole bin store
    localparam int PACKET_LENGTH = 52;
    localparam int PACKET_SYMBOLS = 96;
    localparam int SYMBOL_WORDS = 32;
    localparam int PASSES = 4;

    localparam longint CARRY = 64'h1_0000;

    // The LO read whose HI read waits for the carry is taken this far below it.
    localparam longint EARLY_WINDOW = 8192;
    localparam longint LATE_WINDOW = 2048;

    function new(virtual bench_if pins, real clock_period_ns, string name);
      super.new(pins, clock_period_ns, name);
    endfunction

    task run();
      case (test_name)
        "pass_hold": test_pass_hold();
        default:     fail({"unknown test ", test_name});
      endcase
      finish_run();
    endtask

    // SAMPLES OF THE PASS CYCLE COUNTER
    // A sample is a LO read followed at once by a HI read, timed from the start of the LO frame.
    longint last_value = -1;
    real    last_ns = 0.0;

    task take_sample(output longint value, output real taken_ns);
      logic [15:0] low;
      logic [15:0] high;
      taken_ns = $realtime;
      reg_read(REG_PASS_CYCLES_LO, low);
      if (spi_status[ST_READY] !== 1'b1) fail("PASS_CYCLES_LO read while the status byte shows not READY");
      reg_read(REG_PASS_CYCLES_HI, high);
      value = {high, low};
    endtask

    // The counter steps at most once a core cycle, so a sample may not run ahead of the last
    // one by more than the cycles between their LO reads. A few cycles cover the SPI handshake.
    task check_sample(input longint value, input real taken_ns, input string what);
      longint cycles;
      if (last_value >= 0) begin
        cycles = longint'((taken_ns - last_ns) / period_ns) + 4;
        if (value < last_value) begin
          fail($sformatf("%s: PASS_CYCLES reads %0d (%h), below the %0d of the sample before", what, value, value, last_value));
        end else if (value - last_value > cycles) begin
          fail($sformatf("%s: PASS_CYCLES reads %0d (%h), %0d above the sample before in %0d cycles", what, value, value,
                         value - last_value, cycles));
        end
      end
      last_value = value;
      last_ns = taken_ns;
    endtask

    task read_passes(inout int passes_seen);
      int passes;
      read_counter(REG_PASS_COUNT, passes);
      if (passes < passes_seen) fail($sformatf("PASS_COUNT fell from %0d to %0d", passes_seen, passes));
      passes_seen = passes;
    endtask

    task hi_equals(input logic [15:0] expected_value, input string what);
      logic [15:0] value;
      reg_read(REG_PASS_CYCLES_HI, value);
      if (spi_status[ST_READY] !== 1'b1) fail({what, ": PASS_CYCLES_HI read while the status byte shows not READY"});
      if (value !== expected_value) begin
        fail($sformatf("%s: PASS_CYCLES_HI reads %h, expected %h", what, value, expected_value));
      end
    endtask

    // RUN: PASS CYCLES READ AS ONE SAMPLE
    task test_pass_hold();
      int lanes;
      int packets;
      int passes_seen;
      int carry_passes;
      int symbols;
      longint pass_cycles;
      longint value;
      longint final_value;
      longint held_value;
      longint expected_cycles;
      logic [15:0] low;
      logic [15:0] value_word;
      real taken_ns;
      real deadline;
      real cycles;

      // HI after rst_n, with no LO read yet
      chip_reset();
      hi_equals(16'h0000, "first frame after rst_n");
      read_counter(REG_CAPABILITY, lanes);
      lanes = lanes & 8'hFF;
      if (lanes != 8 && lanes != 16 && lanes != 32) begin
        fail($sformatf("CAPABILITY reads %0d lanes", lanes));
        return;
      end

      // DECODES ACROSS THE CARRY
      // Every packet runs four passes over 96 SF9 symbols, one packet at a time in the store.
      // PASS_COUNT counts passes as they end, so the counter is past the carry once carry_passes
      // have run, and one more pass at least follows.
      pass_cycles = expected_pass_cycles(PACKET_SYMBOLS * SYMBOL_WORDS, 1, lanes);
      carry_passes = int'((CARRY + pass_cycles - 1) / pass_cycles);
      packets = carry_passes / PASSES + 1;
      note($sformatf("%0d packets, passes of %0d cycles at %0d lanes, carry in pass %0d", packets, pass_cycles, lanes,
                     carry_passes));
      configure_channel(0, 9, 4, PACKET_LENGTH);
      reg_write(REG_IRQ_ENABLE, IRQ_RECORD);
      repeat (packets) add_packet(0, 9, 4, random_payload(PACKET_LENGTH), .crc_error(16'h2001));
      merge_pending();
      deadline = $realtime + stream_q.size() * 4.0 * SMP_HALF_NS + 2.0e6;

      // Samples back to back until one lies just below the carry
      passes_seen = 0;
      last_value = -1;
      value = 0;
      while (!(value >= CARRY - EARLY_WINDOW && value <= CARRY - LATE_WINDOW) && passes_seen < carry_passes &&
             $realtime < deadline) begin
        take_sample(value, taken_ns);
        check_sample(value, taken_ns, "sample while decoding");
        read_passes(passes_seen);
      end
      if (!(value >= CARRY - EARLY_WINDOW && value <= CARRY - LATE_WINDOW)) begin
        fail($sformatf("no sample came within %0d cycles below the carry, the last read %0d", EARLY_WINDOW, value));
      end

      // One LO read, then HI alone until the counter is past the carry
      taken_ns = $realtime;
      reg_read(REG_PASS_CYCLES_LO, low);
      held_value = (value & ~longint'(16'hFFFF)) | longint'(low);
      if (held_value < value) held_value += CARRY;
      check_sample(held_value, taken_ns, "LO read below the carry");
      while (passes_seen < carry_passes && $realtime < deadline) begin
        hi_equals(16'(held_value >> 16), $sformatf("HI read in pass %0d, after a LO read of %h at %0d cycles",
                                                   passes_seen + 1, low, held_value));
        #2000.0;
        read_passes(passes_seen);
      end
      hi_equals(16'(held_value >> 16), $sformatf("HI read after pass %0d, past the carry", passes_seen));
      note($sformatf("LO read at %0d cycles, HI read until pass %0d ended", held_value, passes_seen));

      // Samples back to back again until the last pass ends
      while (passes_seen < PASSES * packets && $realtime < deadline) begin
        take_sample(value, taken_ns);
        check_sample(value, taken_ns, "sample past the carry");
        read_passes(passes_seen);
      end
      if (passes_seen < PASSES * packets) fail($sformatf("%0d of %0d passes ran in time", passes_seen, PASSES * packets));

      // Records, and the idle counter against the passes run
      receive_expected(2000.0);
      counter_equals(REG_PACKETS, packets, "PACKETS after the packets with a wrong CRC");
      counter_equals(REG_PASS_COUNT, PASSES * packets, "PASS_COUNT after the packets with a wrong CRC");
      read_counter(REG_PASS_SYMBOLS, symbols);
      if (symbols != PASSES * PACKET_SYMBOLS * packets) begin
        fail($sformatf("PASS_SYMBOLS reads %0d, expected %0d", symbols, PASSES * PACKET_SYMBOLS * packets));
      end
      take_sample(final_value, taken_ns);
      check_sample(final_value, taken_ns, "idle sample");
      expected_cycles = expected_pass_cycles(longint'(symbols) * SYMBOL_WORDS, PASSES * packets, lanes);
      if (final_value != expected_cycles) begin
        fail($sformatf("idle sample: PASS_CYCLES reads %0d, expected %0d", final_value, expected_cycles));
      end
      note($sformatf("idle count %0d cycles", final_value));
      if (final_value < CARRY) fail($sformatf("the counter stopped at %0d, below the carry", final_value));
      hi_equals(16'(final_value >> 16), "HI read again with the counter idle");

      // HI after a core reset, loaded before it
      soft_reset(CORE_RESET);
      hi_equals(16'h0000, "first frame after a core reset");
      take_sample(value, taken_ns);
      if (value != 0) fail($sformatf("PASS_CYCLES reads %0d after a core reset", value));

      // LO read refused at the start of a self-test, then HI after the test
      // The self-test starts 40 ns before the frame's request at its eighth rising edge, while
      // the status byte still shows READY.
      taken_ns = $realtime;
      fork
        reg_read(REG_PASS_CYCLES_LO, value_word);
        begin
          #(750.0 - 40.0);
          pulse_bist_start();
        end
      join
      check_ready(1'b1, "LO read frame 40 ns before a self-test");
      if (value_word !== 16'h0000) fail($sformatf("a refused LO read returned %h", value_word));
      reg_read(REG_ID, value_word);
      if (spi_status[ST_REFUSED] !== 1'b1) fail("a LO read frame shown READY and refused did not set REFUSED");
      wait_bist_done(taken_ns, cycles);
      hi_equals(16'h0000, "first frame after a self-test that refused a LO read");
      if (spi_status[ST_REFUSED] !== 1'b0) fail("REFUSED stays set after a frame that showed it was taken");

      // HI after rst_n, with a LO read before it
      take_sample(value, taken_ns);
      chip_reset();
      hi_equals(16'h0000, "first frame after rst_n");
    endtask

    task counter_equals(input logic [6:0] address, input int expected_value, input string what);
      int value;
      read_counter(address, value);
      if (value != expected_value) fail($sformatf("%s: register %h reads %0d, expected %0d", what, address, value, expected_value));
    endtask

  endclass

endpackage
