package extra_runs_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import bench_host_pkg::*;

  class extra_runs extends bench_host;

    localparam int CASE_GAP = 2;

    // PRIOR_LATENCY of a decode that runs more than one pass, at 8 lanes
    localparam int LATENCY_BASE = 14;

    function new(virtual bench_if pins, real clock_period_ns, string name);
      super.new(pins, clock_period_ns, name);
    endfunction

    task run();
      case (test_name)
        "latency":       test_latency();
        "interleave":    test_interleave();
        "reset_stopped": test_reset_stopped();
        "unanswered":    test_unanswered();
        "slot_reuse":    test_slot_reuse();
        "timeout_lower": test_timeout_lower();
        default:         fail({"unknown test ", test_name});
      endcase
      finish_run();
    endtask

    task latency_equals(input int sf, input string what);
      int latency;
      int lanes;
      read_counter(REG_CAPABILITY, lanes);
      if ((lanes & 8'hFF) != 8) begin
        note($sformatf("%s: PRIOR_LATENCY not compared at %0d lanes", what, lanes & 8'hFF));
        return;
      end
      read_counter(REG_PRIOR_LATENCY, latency);
      if (latency != LATENCY_BASE + sf) begin
        fail($sformatf("%s: PRIOR_LATENCY is %0d cycles, expected %0d at SF%0d", what, latency, LATENCY_BASE + sf, sf));
      end
    endtask

    // RUN: PRIOR LOOP LATENCY
    task test_latency();
      run_case("iterate", 1'b0, CASE_GAP);
      latency_equals(7, "iterate case, SF7 at 4/8");

      chip_reset();
      configure_channel(1, 9, 2, 6);
      reg_write(REG_IRQ_ENABLE, IRQ_RECORD);
      add_packet(1, 9, 2, random_payload(6), .crc_error(16'h0480));
      receive_expected();
      counter_equals(REG_PASS_COUNT, 4, "PASS_COUNT after an SF9 packet with a wrong CRC");
      latency_equals(9, "SF9 packet at 4/6, four passes");
    endtask

    // RUN: INTERLEAVED CHANNELS
    // The I words of both channels go out ahead of their Q words.
    task merge_crossed();
      int longest;
      logic [23:0] sample[2];
      longest = (pending[0].size() > pending[1].size()) ? pending[0].size() : pending[1].size();
      for (int chan = 0; chan < 2; chan++) add_noise(chan, longest - pending[chan].size());
      for (int index = 0; index < longest; index++) begin
        sample[0] = pending[0].pop_front();
        sample[1] = pending[1].pop_front();
        push_word(0, sample[0][23:12], 2);
        push_word(1, sample[1][23:12], 2);
        push_word(0, sample[0][11:0], 2);
        push_word(1, sample[1][11:0], 2);
      end
    endtask

    task test_interleave();
      chip_reset();
      configure_channel(0, 7, 1, 9);
      configure_channel(1, 7, 2, 14);
      reg_write(REG_IRQ_ENABLE, IRQ_RECORD);
      add_packet(0, 7, 1, random_payload(9));
      add_packet(1, 7, 2, random_payload(14));
      merge_crossed();
      receive_expected();
      counter_equals(REG_PACKETS, 2, "PACKETS after two interleaved packets");
      counter_equals(REG_SMP_DROPS, 0, "SMP_DROPS after two interleaved packets");
    endtask

    // RUN: CHIP RESET WITH SMP_CLK STOPPED
    // rst_n falls with a word on the port, and later while smp_clk is stopped. Each time the
    // sample front end must be reset at once, so that the word is ignored and SMP_DROPS reads 0
    // before smp_clk runs again. make mutant-compare runs it, and the mutation check does not: the
    // check's netlist simulation clears the sample domain's power-on reset synchronizer only at the
    // next smp_clk edge, so there the run fails with no mutant on.
    bit reset_at_word = 1'b0;  // rst_n falls as the next word goes out

    function void stream_step();
      super.stream_step();
      if (reset_at_word && vif.smp_valid === 1'b1) begin
        vif.rst_n = 1'b0;
        reset_at_word = 1'b0;
      end
    endfunction

    // Samples on channel 1 during a sample reset, each dropped and counted as two words
    task drop_samples(input int samples);
      reg_write(REG_CONTROL, SMP_RESET);
      for (int index = 0; index < samples; index++) begin
        push_word(1, 12'(random_word()), 2);
        push_word(1, 12'(random_word()), 2);
      end
      wait_stream_empty();
      reg_write(REG_CONTROL, 16'h0000);
      counter_equals(REG_SMP_DROPS, 2 * samples, "SMP_DROPS after samples in a sample reset");
    endtask

    // The host's view of the port after a reset that it applied itself
    task forget_stream();
      stream_q.delete();
      for (int chan = 0; chan < 4; chan++) begin
        pending[chan].delete();
        expected[chan].delete();
        half_sample[chan] = 1'b0;
        planned[chan] = sent_samples[chan];
        restart_grid(chan);
      end
    endtask

    task cleared_by_reset(input string what);
      counter_equals(REG_SMP_DROPS, 0, {"SMP_DROPS after ", what});
      counter_equals(REG_IRQ_STATUS, 0, {"IRQ_STATUS after ", what});
      configure_channel(0, 7, 1, 4);
      reg_write(REG_IRQ_ENABLE, IRQ_RECORD);
      check_packet(0, {"packet after ", what});
      counter_equals(REG_SMP_DROPS, 0, {"SMP_DROPS after a packet that followed ", what});
    endtask

    task test_reset_stopped();
      chip_reset();
      drop_samples(3);

      // An I word of channel 0 on the first smp_clk edge after rst_n falls
      reset_at_word = 1'b1;
      push_word(0, 12'h5A5, 1);
      while (reset_at_word) #(2.0 * SMP_HALF_NS);
      forget_stream();
      #1000.0;
      vif.rst_n = 1'b1;
      #(8.0 * SMP_HALF_NS);
      cleared_by_reset("a word on the first smp_clk edge of rst_n");

      // rst_n with smp_clk stopped from before it falls until after the reads
      drop_samples(2);
      vif.smp_clk_run = 1'b0;
      #200.0;
      vif.rst_n = 1'b0;
      #1000.0;
      vif.rst_n = 1'b1;
      #200.0;
      counter_equals(REG_SMP_DROPS, 0, "SMP_DROPS after rst_n with smp_clk stopped");
      counter_equals(REG_IRQ_STATUS, 0, "IRQ_STATUS after rst_n with smp_clk stopped");
      vif.smp_clk_run = 1'b1;
      #(8.0 * SMP_HALF_NS);
      forget_stream();
      cleared_by_reset("rst_n with smp_clk stopped");
    endtask

    // RUN: READS THAT THE CORE HAS NOT ANSWERED
    // clk stops a few cycles after the eighth rising spi_sclk edge of a RESULT_DATA read of the
    // empty buffer and runs again after the frame. Every such read must return 0x0000, whether the
    // core answered before clk stopped or not, and not the word of the ID read before it.
    int clk_edges_left = 0;  // clk stops after this many more rising edges

    task stopped_read(input logic [6:0] address, input int edges, output logic [15:0] data);
      logic [7:0] command;
      logic [31:0] shift_in;
      command = {1'b1, address};
      shift_in = '0;
      vif.spi_cs_n = 1'b0;
      for (int index = 0; index < 32; index++) begin
        vif.spi_mosi = (index < 8) ? command[7 - index] : 1'b0;
        #(SPI_HALF_NS);
        vif.spi_sclk = 1'b1;
        if (index == 7) clk_edges_left = edges;
        #(SPI_HALF_NS);
        shift_in[31 - index] = vif.spi_miso;
        vif.spi_sclk = 1'b0;
      end
      #(SPI_HALF_NS);
      vif.spi_cs_n = 1'b1;
      vif.spi_mosi = 1'b0;
      spi_frames++;
      spi_status = shift_in[23:16];
      data = shift_in[15:0];
      #200.0;
      clk_edges_left = 0;
      vif.clk_run = 1'b1;
      #200.0;
    endtask

    task test_unanswered();
      logic [15:0] value;
      chip_reset();
      for (int edges = 1; edges <= 10; edges++) begin
        check_reg(REG_ID, CHIP_ID, "ID before a read with clk stopped");
        stopped_read(REG_RESULT_DATA, edges, value);
        check_ready(1'b1, $sformatf("RESULT_DATA read with clk stopped after %0d edges", edges));
        if (value !== 16'h0000) begin
          fail($sformatf("RESULT_DATA of the empty buffer with clk stopped %0d edges after the request reads %h, expected 0000",
                         edges, value));
        end
      end
      counter_equals(REG_RESULT_LEVEL, 0, "RESULT_LEVEL after reads with clk stopped");
      counter_equals(REG_IRQ_STATUS, 0, "IRQ_STATUS after reads with clk stopped");
    endtask

    // RUN: SLOTS OF A DECODED PACKET TAKEN AGAIN
    // Slots are taken upwards from slot 0. A packet of six symbols on channel 0 takes slots 0 to 5
    // and one of five on channel 1 takes 6 to 10 and stays locked. Channel 0's packet is aborted,
    // and a packet of five on channel 2 takes slots 0 to 4 and is decoded, so the decoder ends on
    // slot 5. Another packet of five, on channel 0, takes slots 0 to 4 and stays locked, and the
    // packet on channel 3 then starts at slot 5 and goes on at slot 11. Its record must be exact.
    task wait_locked(input int chan, input string what);
      int state;
      int polls;
      polls = 0;
      state = 0;
      while (polls < 60) begin
        read_counter(ch_reg(chan, CH_STATE), state);
        if ((state & 7) == 5 || (state & 7) == 6) return;
        #5000.0;
        polls++;
      end
      fail($sformatf("%s: channel %0d did not lock, CH_STATE %h", what, chan, state));
    endtask

    task test_slot_reuse();
      chip_reset();
      for (int chan = 0; chan < 4; chan++) begin
        configure_channel(chan, 7, (chan == 0) ? 2 : 1, 1, 2);
        reg_write(ch_reg(chan, CH_TIMEOUT), 16'h0000);
      end
      reg_write(REG_IRQ_ENABLE, IRQ_RECORD);

      // Slots 0 to 5 on channel 0, then 6 to 10 on channel 1
      add_packet(0, 7, 2, random_payload(1), .preamble(3), .wanted(1'b0), .data_limit(1));
      add_noise(1, 256);
      add_packet(1, 7, 1, random_payload(1), .preamble(3), .wanted(1'b0), .data_limit(1));
      merge_pending(6, 1'b1);
      wait_locked(0, "six-symbol packet");
      wait_locked(1, "packet that stays locked");
      wait_stream_empty();
      configure_channel(0, 7, 1, 1, 2);
      counter_equals(REG_ABORTS, 1, "ABORTS after a configuration write to a locked channel");

      // Slots 0 to 4, decoded
      add_packet(2, 7, 1, random_payload(1), .preamble(3));
      merge_pending(3);
      receive_expected();

      // Slots 0 to 4 again, then slot 5 and 11 onwards
      add_packet(0, 7, 1, random_payload(1), .preamble(3), .wanted(1'b0), .data_limit(1));
      add_noise(3, 256);
      add_packet(3, 7, 1, random_payload(1), .preamble(3));
      merge_pending(6, 1'b1);
      receive_expected();
      counter_equals(REG_PACKETS, 2, "PACKETS after slots were taken again");
      counter_equals(REG_PASS_COUNT, 2, "PASS_COUNT after slots were taken again");
      counter_equals(REG_PACKET_LOSSES, 0, "PACKET_LOSSES after slots were taken again");
      wait_locked(1, "packet that stayed locked");
      wait_locked(0, "packet on slots 0 to 4");
    endtask

    // RUN: TIMEOUT LOWERED BELOW THE SILENCE
    // Channel 0 locks on a packet cut off after three data symbols and then gets no samples.
    // CH_TIMEOUT stays far above the silence until about SILENCE_UNITS units of it have passed,
    // and is then lowered below that count. No window can complete after the write, so the packet
    // must be aborted within a few units of it, not when the silence timer next wraps.
    localparam int TIMEOUT_HIGH = 240;
    localparam int TIMEOUT_LOW = 6;
    localparam int SILENCE_UNITS = 24;
    localparam int ABORT_UNITS = 4;

    task test_timeout_lower();
      int state;
      real unit_ns;
      real silence_start_ns;
      real written_ns;
      real limit_ns;
      unit_ns = 256.0 * period_ns;
      chip_reset();
      configure_channel(0, 7, 1, 16, 2);
      reg_write(ch_reg(0, CH_TIMEOUT), 16'(TIMEOUT_HIGH));

      // Packet up to its third data symbol, then silence
      add_packet(0, 7, 1, random_payload(16), .preamble(4), .wanted(1'b0), .data_limit(3));
      merge_pending();
      wait_stream_empty();
      silence_start_ns = $realtime;
      read_counter(ch_reg(0, CH_STATE), state);
      if ((state & 7) != 6) begin
        fail($sformatf("CH_STATE of channel 0 reads %h after the packet's data symbols, expected DATA (6)", state));
        return;
      end
      counter_equals(REG_ABORTS, 0, "ABORTS with the packet locked");
      check_reg(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS with the packet locked", IRQ_LOST);

      // Lowered limit
      #(silence_start_ns + SILENCE_UNITS * unit_ns - $realtime);
      read_counter(ch_reg(0, CH_STATE), state);
      if ((state & 7) != 6) begin
        fail($sformatf("CH_STATE of channel 0 reads %h after %0d units of silence under a limit of %0d, expected 6",
                       state, SILENCE_UNITS, TIMEOUT_HIGH));
        return;
      end
      reg_write(ch_reg(0, CH_TIMEOUT), 16'(TIMEOUT_LOW));
      written_ns = $realtime;
      note($sformatf("CH_TIMEOUT lowered from %0d to %0d units after %0.1f units of silence", TIMEOUT_HIGH,
                     TIMEOUT_LOW, (written_ns - silence_start_ns) / unit_ns));

      // Abort within a few units
      limit_ns = written_ns + ABORT_UNITS * unit_ns;
      while ((state & 7) != 1 && $realtime < limit_ns) read_counter(ch_reg(0, CH_STATE), state);
      if ((state & 7) != 1) begin
        fail($sformatf("CH_STATE of channel 0 reads %h %0d units after CH_TIMEOUT was lowered below the silence, expected SEARCH (1)",
                       state, ABORT_UNITS));
      end else begin
        note($sformatf("channel 0 in SEARCH %0.1f units after the write", ($realtime - written_ns) / unit_ns));
      end
      counter_equals(REG_ABORTS, 1, "ABORTS after CH_TIMEOUT was lowered below the silence");
      check_reg(REG_IRQ_STATUS, IRQ_LOST, "IRQ_STATUS after CH_TIMEOUT was lowered below the silence", IRQ_LOST);
    endtask

    task counter_equals(input logic [6:0] address, input int expected_value, input string what);
      int value;
      read_counter(address, value);
      if (value != expected_value) fail($sformatf("%s: register %h reads %0d, expected %0d", what, address, value, expected_value));
    endtask

  endclass

endpackage
