// Pairs the I and Q words of each channel and writes complete samples into the sample FIFO.
module smp_frontend (
  input  logic        smp_clk,
  input  logic        smp_por_n,
  input  logic        smp_rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic [11:0] smp_data,
  output logic        fifo_wr_en,
  output logic [25:0] fifo_wr_data,
  input  logic        fifo_full,
  output logic [15:0] drop_gray
);

  // PORT REGISTERS
  logic        in_valid;
  logic [1:0]  in_chan;
  logic [11:0] in_data;

  always_ff @(posedge smp_clk or negedge smp_por_n) begin
    if (!smp_por_n) begin
      in_valid <= 1'b0;
      in_chan  <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= smp_valid;
      in_chan  <= smp_chan;
      in_data  <= smp_data;
    end
  end

  // I/Q PAIRING
  logic [3:0]       phase_q;   // 1 when the channel's next word is Q
  logic [3:0]       held;      // I word waiting for its Q word
  logic [3:0][11:0] held_i;
  logic             is_q;
  logic             push;
  logic             drop;

  assign is_q = phase_q[in_chan];
  assign push = in_valid && is_q && held[in_chan] && !fifo_full;
  assign drop = in_valid && is_q && !push;

  assign fifo_wr_en   = push;
  assign fifo_wr_data = {in_chan, held_i[in_chan], in_data};

  // The phase bits see every word, also in a front-end reset, so that I and Q never swap.
  always_ff @(posedge smp_clk or negedge smp_por_n) begin
    if (!smp_por_n) begin
      phase_q <= '0;
    end else if (in_valid) begin
      phase_q[in_chan] <= !is_q;
    end
  end

  // The gates also open during reset, so that the reset value is loaded on a clock edge even
  // where a simulator misses the reset edge at time zero.
  for (genvar ch = 0; ch < 4; ch++) begin : g_held
    logic held_clk;

    clock_gate u_held_gate (
      .clk     (smp_clk),
      .enable  ((in_valid && !is_q && (in_chan == 2'(ch))) || !smp_por_n),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk or negedge smp_por_n) begin
      if (!smp_por_n) begin
        held_i[ch] <= '0;
      end else begin
        held_i[ch] <= in_data;
      end
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      held <= '0;
    end else if (in_valid) begin
      held[in_chan] <= !is_q;
    end
  end

  // DROP COUNT
  // A sample that is not accepted costs two words, counted one a cycle from a small
  // backlog so that the Gray count changes one bit at a time for the core's synchronizer.
  // One Q word a cycle at most and the phase bits keep the backlog at four or less.
  logic [2:0]  backlog;
  logic [2:0]  backlog_sum;
  logic        count_step;
  logic [15:0] drop_binary;
  logic [15:0] drop_next;

  assign backlog_sum = backlog + (drop ? 3'd2 : 3'd0);
  assign count_step  = (backlog_sum != 3'd0);

  always_comb begin
    drop_binary[15] = drop_gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      drop_binary[bit_index] = drop_binary[bit_index + 1] ^ drop_gray[bit_index];
    end
  end

  assign drop_next = drop_binary + {15'd0, count_step};

  always_ff @(posedge smp_clk or negedge smp_por_n) begin
    if (!smp_por_n) begin
      backlog   <= '0;
      drop_gray <= '0;
    end else begin
      backlog   <= backlog_sum - {2'd0, count_step};
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  backlog_bound: assert property (@(posedge smp_clk) disable iff (!smp_por_n) backlog <= 3'd4);

endmodule
