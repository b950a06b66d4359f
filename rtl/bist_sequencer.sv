// March C- sequencer driving the BIST collars of all twelve SRAMs in parallel.
module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_start,      // pin, asynchronous
  input  logic        bist_run,        // CONTROL.BIST_RUN write, pulse
  output logic        bist_hold,       // holds the datapath resets
  // collar bus
  output logic        bist_sel,
  output logic        bist_en,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [11:0] collar_fail,
  // results
  output logic        bist_active,     // from a start until bist_done rises at its end
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [11:0] bist_map,
  output logic        ev_bist_end      // pulse
);

  // START
  // The synchronizer and the edge detector have no reset, so that they follow the pin
  // while rst_n is low and a pin held high through the reset starts nothing.
  logic pin_sync;
  logic pin_last;
  logic start;

  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_start),
    .q     (pin_sync)
  );

  always_ff @(posedge clk) begin
    pin_last <= pin_sync;
  end

  assign start = (pin_sync & ~pin_last) | bist_run;

  // MARCH STATE
  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       marching;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [1:0] drain;               // collar and compare latency after the last read
  logic       two_ops;
  logic       descending;
  logic       last_op_here;
  logic       last_address;

  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_op_here = ~two_ops | second_op;
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);

  // The collars see the last read one cycle late and compare two cycles after it. running spans
  // the test from its start to its last compare. The report of a start or an end runs on for
  // six or three cycles (RESULTS), and no start is taken meanwhile.
  logic       running;
  logic       launch;
  logic       finish;
  logic       report_due;
  logic [2:0] report_wait;
  logic       report_third;
  logic       report_sixth;

  assign launch       = !bist_active && start;
  assign finish       = running && !marching && (drain == 2'd3);
  assign report_third = report_due && (report_wait == 3'd2);
  assign report_sixth = report_due && (report_wait == 3'd5);
  assign bist_active  = running || report_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      bist_hold   <= 1'b0;
      marching    <= 1'b0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      drain       <= '0;
      bist_clear  <= 1'b0;
      report_due  <= 1'b0;
      report_wait <= '0;
      ev_bist_end <= 1'b0;
    end else begin
      bist_clear  <= 1'b0;
      ev_bist_end <= report_third && !running;
      if (launch || finish) begin
        report_due  <= 1'b1;
        report_wait <= '0;
      end else if ((report_third && !running) || report_sixth) begin
        report_due  <= 1'b0;
      end else if (report_due) begin
        report_wait <= report_wait + 3'd1;
      end
      if (!running) begin
        if (launch) begin
          running    <= 1'b1;
          bist_hold  <= 1'b1;
          marching   <= 1'b1;
          element    <= '0;
          second_op  <= 1'b0;
          address    <= '0;
          drain      <= '0;
          bist_clear <= 1'b1;
        end
      end else if (marching) begin
        second_op <= two_ops & ~second_op;
        if (last_op_here) begin
          if (!last_address) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element == LAST_ELEMENT) begin
            marching <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          end
        end
      end else begin
        drain <= drain + 2'd1;
        if (drain == 2'd1) begin
          bist_hold <= 1'b0;
        end
        if (finish) begin
          running <= 1'b0;
        end
      end
    end
  end

  // RESULTS
  // The host reads these through the status byte's synchronizers and at the pins, without clk,
  // so a change of bist_done lies three cycles away from any change of the others. After a start
  // bist_done falls three cycles in, and bist_busy, bist_fail and bist_map change three cycles
  // later. At the end bist_busy, bist_fail and bist_map change first, and bist_done rises three
  // cycles later with the end event. A sample that shows bist_done high thus shows that test's
  // bist_fail and bist_busy low, and bist_done stays low for as many cycles as the test runs.
  // The gate also opens while rst_n is low, so that the reset value is loaded on a clock edge
  // even where a simulator misses the reset edge at time zero.
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (finish || report_third || report_sixth || !rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_map  <= '0;
    end else if (finish) begin
      bist_busy <= 1'b0;
      bist_fail <= |collar_fail;
      bist_map  <= collar_fail;
    end else if (!running) begin
      bist_done <= 1'b1;
    end else if (report_third) begin
      bist_done <= 1'b0;
    end else begin
      bist_busy <= 1'b1;
      bist_fail <= 1'b0;
      bist_map  <= '0;
    end
  end

  // COLLAR BUS
  always_comb begin
    bist_sel  = marching;
    bist_en   = marching;
    bist_addr = address;
    bist_we   = ~two_ops | second_op;
    case (element)
      3'd1, 3'd3: bist_data = second_op;
      3'd2, 3'd4: bist_data = ~second_op;
      default:    bist_data = 1'b0;
    endcase
    if (element == LAST_ELEMENT) begin
      bist_we = 1'b0;
    end
    bist_cmp = marching & ~bist_we;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !bist_sel || bist_hold);

endmodule
