// Result ring pointers, decoder writes and host pops for the 256x16 result SRAM.
module result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // packet decoder
  output logic [8:0]  res_free,
  input  logic        res_wr_en,
  input  logic [7:0]  res_wr_offset,
  input  logic [15:0] res_wr_data,
  input  logic        res_commit,
  input  logic [7:0]  res_commit_len,
  // register file
  input  logic        pop,
  output logic        pop_valid,
  output logic [15:0] pop_data,
  output logic [8:0]  level,           // words committed and not yet popped
  // result SRAM
  output logic        mem_en,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [15:0] mem_wdata,
  input  logic [15:0] mem_rdata
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        pop_pending;
  logic        head_valid;
  logic [15:0] head;
  logic [1:0]  fetch_pipe;
  logic        fetch;
  logic        pop_serve;
  logic        pop_empty;

  // HEAD PREFETCH
  // The oldest word is read ahead into a register, so a pop is answered at once even while
  // the decoder holds the port. The decoder's writes go first; a fetch takes a free cycle.
  assign fetch     = ~head_valid & ~fetch_pipe[0] & ~fetch_pipe[1] & (level != 9'd0) & ~res_wr_en;
  assign pop_serve = pop_pending & head_valid;
  assign pop_empty = pop_pending & (level == 9'd0);

  // SRAM PORT
  assign mem_en    = res_wr_en | fetch;
  assign mem_we    = res_wr_en;
  assign mem_addr  = res_wr_en ? (write_pointer + res_wr_offset) : read_pointer;
  assign mem_wdata = res_wr_data;

  // POINTERS AND LEVEL
  logic [8:0] level_next;

  always_comb begin
    level_next = level;
    if (res_commit) begin
      level_next = level_next + {1'b0, res_commit_len};
    end
    if (pop_serve) begin
      level_next = level_next - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level       <= '0;
      pop_pending <= 1'b0;
      head_valid  <= 1'b0;
      fetch_pipe  <= '0;
    end else begin
      level      <= level_next;
      fetch_pipe <= {fetch_pipe[0], fetch};
      if (fetch_pipe[1]) begin
        head_valid <= 1'b1;
      end else if (pop_serve) begin
        head_valid <= 1'b0;
      end
      if (pop) begin
        pop_pending <= 1'b1;
      end else if (pop_serve || pop_empty) begin
        pop_pending <= 1'b0;
      end
    end
  end

  // GATED REGISTERS
  // The gates also open during reset, so that the reset value is loaded on a clock edge even
  // where a simulator misses the reset edge at time zero.
  logic write_clk;
  logic read_clk;
  logic head_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (res_commit || !rst_n),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (fetch || !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (fetch_pipe[1] || !rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + res_commit_len;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= mem_rdata;
    end
  end

  assign res_free = 9'd256 - level;

  // POP RESPONSE
  assign pop_valid = pop_serve | pop_empty;
  assign pop_data  = head_valid ? head : 16'd0;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) level <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !res_commit || ({1'b0, level} + {2'b0, res_commit_len} <= 10'd256));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && pop_pending));

endmodule
