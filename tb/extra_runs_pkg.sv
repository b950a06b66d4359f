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
        "latency":    test_latency();
        "interleave": test_interleave();
        default:      fail({"unknown test ", test_name});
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

    task counter_equals(input logic [6:0] address, input int expected_value, input string what);
      int value;
      read_counter(address, value);
      if (value != expected_value) fail($sformatf("%s: register %h reads %0d, expected %0d", what, address, value, expected_value));
    endtask

  endclass

endpackage
