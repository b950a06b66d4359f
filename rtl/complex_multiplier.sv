// Q1.15 complex multiply with rounding and saturation on 12 x 16-bit arrays, three cycles of latency.
module complex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        wide,         // 16-bit a over two cycles
  input  logic        upper,        // second cycle of a wide product
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  output logic [15:0] p_re,
  output logic [15:0] p_im
);

  // CLOCK GATES
  logic pipe_clk;
  logic twiddle_clk;
  logic lower_clk;
  logic result_clk;
  logic twiddle_load;
  logic lower_load;
  logic result_load;
  logic lower_p;

  assign twiddle_load = enable && !(wide && upper);
  assign lower_load   = enable && lower_p;
  assign result_load  = enable && !lower_p;

  clock_gate u_pipe_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(pipe_clk));
  clock_gate u_twiddle_gate (.clk(clk), .enable(twiddle_load), .scan_en(scan_en), .gclk(twiddle_clk));
  clock_gate u_lower_gate (.clk(clk), .enable(lower_load), .scan_en(scan_en), .gclk(lower_clk));
  clock_gate u_result_gate (.clk(clk), .enable(result_load), .scan_en(scan_en), .gclk(result_clk));

  // OPERANDS
  // A sample has 12 bits and takes one cycle. A butterfly difference has 16 and takes two: bits
  // 10 to 0 as an unsigned part, then bits 15 to 11, which the sum stage weighs by 2^11.
  logic signed [11:0] a_re_q;
  logic signed [11:0] a_im_q;
  logic signed [15:0] w_re_q;
  logic signed [15:0] w_im_q;
  logic               lower_q;
  logic               upper_q;

  function automatic logic [11:0] operand_part(input logic [15:0] value,
                                               input logic        split,
                                               input logic        high);
    if (!split) begin
      operand_part = value[11:0];
    end else if (high) begin
      operand_part = {{7{value[15]}}, value[15:11]};
    end else begin
      operand_part = {1'b0, value[10:0]};
    end
  endfunction

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re_q  <= '0;
      a_im_q  <= '0;
      lower_q <= 1'b0;
      upper_q <= 1'b0;
    end else begin
      a_re_q  <= operand_part(a_re, wide, upper);
      a_im_q  <= operand_part(a_im, wide, upper);
      lower_q <= wide && !upper;
      upper_q <= wide && upper;
    end
  end

  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_re_q <= '0;
      w_im_q <= '0;
    end else begin
      w_re_q <= w_re;
      w_im_q <= w_im;
    end
  end

  // PRODUCTS
  // The four products are registered apart, and their sums are formed in the next stage, to
  // keep the arrays alone in this cycle.
  logic signed [27:0] re_re;
  logic signed [27:0] im_im;
  logic signed [27:0] re_im;
  logic signed [27:0] im_re;
  logic               upper_p;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_re   <= '0;
      im_im   <= '0;
      re_im   <= '0;
      im_re   <= '0;
      lower_p <= 1'b0;
      upper_p <= 1'b0;
    end else begin
      re_re   <= a_re_q * w_re_q;
      im_im   <= a_im_q * w_im_q;
      re_im   <= a_re_q * w_im_q;
      im_re   <= a_im_q * w_re_q;
      lower_p <= lower_q;
      upper_p <= upper_q;
    end
  end

  // SUMS
  // (a + 2^14) >>> 15 with a = 2^11 upper + lower is (upper + ((lower + 2^14) >>> 11)) >>> 4,
  // so the low part is kept in 18 bits. An upper product is at most 2^19 in magnitude.
  logic signed [29:0] re_rounded;
  logic signed [29:0] im_rounded;
  logic signed [21:0] re_joined;
  logic signed [21:0] im_joined;
  logic signed [17:0] re_lower;
  logic signed [17:0] im_lower;
  logic signed [17:0] re_shifted;
  logic signed [17:0] im_shifted;

  assign re_rounded = 30'(re_re) - 30'(im_im) + 30'sd16384;
  assign im_rounded = 30'(re_im) + 30'(im_re) + 30'sd16384;
  assign re_joined  = 22'(re_re) - 22'(im_im) + 22'(re_lower);
  assign im_joined  = 22'(re_im) + 22'(im_re) + 22'(im_lower);

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_lower <= '0;
      im_lower <= '0;
    end else begin
      re_lower <= re_rounded[28:11];
      im_lower <= im_rounded[28:11];
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_shifted <= '0;
      im_shifted <= '0;
    end else if (upper_p) begin
      re_shifted <= re_joined[21:4];
      im_shifted <= im_joined[21:4];
    end else begin
      re_shifted <= 18'(signed'(re_rounded[29:15]));
      im_shifted <= 18'(signed'(im_rounded[29:15]));
    end
  end

  // SATURATE
  function automatic logic [15:0] saturate(input logic signed [17:0] shifted);
    if (shifted > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  assign p_re = saturate(re_shifted);
  assign p_im = saturate(im_shifted);

endmodule
