// Q1.15 complex multiply with rounding and saturation, one product a cycle, four cycles of latency.
module complex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  output logic [15:0] p_re,
  output logic [15:0] p_im
);

  // OPERANDS
  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;
  logic signed [15:0] w_re_q;
  logic signed [15:0] w_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re_q <= '0;
      a_im_q <= '0;
      w_re_q <= '0;
      w_im_q <= '0;
    end else if (enable) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      w_re_q <= w_re;
      w_im_q <= w_im;
    end
  end

  // PARTIAL PRODUCTS
  // Each 16 x 16 product is split on the twiddle's byte boundary, so that one stage holds
  // sums of 16 x 8 products: the signed high bytes and the unsigned low bytes.
  logic signed [24:0] re_high;
  logic signed [24:0] re_low;
  logic signed [24:0] im_high;
  logic signed [24:0] im_low;

  function automatic logic signed [24:0] times_high(input logic signed [15:0] a,
                                                   input logic signed [7:0] w_high);
    times_high = a * w_high;
  endfunction

  function automatic logic signed [24:0] times_low(input logic signed [15:0] a,
                                                  input logic [7:0] w_low);
    logic signed [8:0] w_positive;
    w_positive = {1'b0, w_low};
    times_low  = a * w_positive;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_high <= '0;
      re_low  <= '0;
      im_high <= '0;
      im_low  <= '0;
    end else if (enable) begin
      re_high <= times_high(a_re_q, w_re_q[15:8]) - times_high(a_im_q, w_im_q[15:8]);
      re_low  <= times_low(a_re_q, w_re_q[7:0]) - times_low(a_im_q, w_im_q[7:0]);
      im_high <= times_high(a_re_q, w_im_q[15:8]) + times_high(a_im_q, w_re_q[15:8]);
      im_low  <= times_low(a_re_q, w_im_q[7:0]) + times_low(a_im_q, w_re_q[7:0]);
    end
  end

  // SUMS
  // Only bits 32 to 15 of the 33-bit sums are kept, which is the shift by 15.
  logic signed [32:0] re_sum;
  logic signed [32:0] im_sum;
  logic signed [17:0] re_shifted;
  logic signed [17:0] im_shifted;

  assign re_sum = (33'(re_high) <<< 8) + 33'(re_low) + 33'sd16384;
  assign im_sum = (33'(im_high) <<< 8) + 33'(im_low) + 33'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_shifted <= '0;
      im_shifted <= '0;
    end else if (enable) begin
      re_shifted <= re_sum[32:15];
      im_shifted <= im_sum[32:15];
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [17:0] shifted);
    if (shifted > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else if (enable) begin
      p_re <= saturate(re_shifted);
      p_im <= saturate(im_shifted);
    end
  end

endmodule
