// Bin magnitudes, window peak and sum, peak test and 4-bit log magnitudes, one point a cycle.
module log_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,         // new window: peak and sum
  input  logic        in_valid,
  input  logic        in_metric,     // 1: log-magnitude pass, 0: peak and sum
  input  logic [31:0] in_point,      // re in bits 31 to 16, im in bits 15 to 0
  input  logic [8:0]  in_bin,
  input  logic [1:0]  sf,
  input  logic [7:0]  threshold,
  input  logic        calc,          // peak and sum are final
  output logic [8:0]  peak_bin,
  output logic        peak_ok,
  output logic        metric_valid,
  output logic [3:0]  metric
);

  // CLOCK GATES
  logic pipe_clk;
  logic product_clk;
  logic product_load;

  clock_gate u_pipe_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(pipe_clk));
  clock_gate u_product_gate (.clk(clk), .enable(product_load), .scan_en(scan_en), .gclk(product_clk));

  // ABSOLUTE VALUES
  logic        abs_valid;
  logic        abs_metric;
  logic [8:0]  abs_bin;
  logic [16:0] abs_max;
  logic [16:0] abs_min;
  logic [16:0] part_re;
  logic [16:0] part_im;
  logic        re_larger;

  function automatic logic [16:0] magnitude_part(input logic [15:0] value);
    if (value[15]) begin
      magnitude_part = 17'd0 - {value[15], value};
    end else begin
      magnitude_part = {1'b0, value};
    end
  endfunction

  // The larger part is chosen here, which leaves the next stage a single adder.
  assign part_re   = magnitude_part(in_point[31:16]);
  assign part_im   = magnitude_part(in_point[15:0]);
  assign re_larger = (part_re >= part_im);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid  <= 1'b0;
      abs_metric <= 1'b0;
      abs_bin    <= '0;
      abs_max    <= '0;
      abs_min    <= '0;
    end else begin
      abs_valid  <= in_valid;
      abs_metric <= in_metric;
      abs_bin    <= in_bin;
      abs_max    <= re_larger ? part_re : part_im;
      abs_min    <= re_larger ? part_im : part_re;
    end
  end

  // MAGNITUDE
  logic        mag_valid;
  logic        mag_metric;
  logic [8:0]  mag_bin;
  logic [15:0] mag;
  logic [16:0] mag_sum_parts;

  // max + min / 2 is at most 49152, so 16 bits hold it.
  assign mag_sum_parts = abs_max + (abs_min >> 1);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid  <= 1'b0;
      mag_metric <= 1'b0;
      mag_bin    <= '0;
      mag        <= '0;
    end else begin
      mag_valid  <= abs_valid;
      mag_metric <= abs_metric;
      mag_bin    <= abs_bin;
      mag        <= mag_sum_parts[15:0];
    end
  end

  // LOG COMPRESSION
  function automatic logic [4:0] log_code(input logic [15:0] value);
    log_code = 5'd0;
    for (int position = 1; position < 16; position++) begin
      if (value[position]) begin
        log_code = 5'(2 * position) + {4'd0, value[position - 1]};
      end
    end
  endfunction

  logic [4:0] peak_code;
  logic [4:0] below_peak;

  assign below_peak = peak_code - log_code(mag);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric       <= '0;
    end else begin
      metric_valid <= mag_valid && mag_metric;
      metric       <= (below_peak > 5'd15) ? 4'd0 : 4'd15 - below_peak[3:0];
    end
  end

  // PEAK AND SUM
  // Bin 511 as the starting peak lets the lowest bin win when every magnitude is zero.
  logic [15:0] peak_mag;
  logic [24:0] mag_sum;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_sum  <= '0;
      peak_mag <= '0;
      peak_bin <= '0;
    end else if (clear) begin
      mag_sum  <= '0;
      peak_mag <= '0;
      peak_bin <= '1;
    end else if (mag_valid && !mag_metric) begin
      mag_sum <= mag_sum + 25'(mag);
      if (mag > peak_mag || (mag == peak_mag && mag_bin < peak_bin)) begin
        peak_mag <= mag;
        peak_bin <= mag_bin;
      end
    end
  end

  // PEAK TEST
  // 4 mag(peak) >= T (S >> SF). The product is built by shift and add over the eight bits
  // of T, most significant first, and peak_ok is valid ten cycles after calc.
  logic [15:0] sum_shifted;
  logic [23:0] threshold_product;
  logic [3:0]  product_step;

  assign product_load = enable && (calc || product_step != 4'd0);

  always_comb begin
    case (sf)
      2'd0:    sum_shifted = mag_sum[22:7];
      2'd1:    sum_shifted = mag_sum[23:8];
      default: sum_shifted = mag_sum[24:9];
    endcase
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_product <= '0;
      product_step      <= '0;
      peak_code         <= '0;
    end else if (calc) begin
      threshold_product <= '0;
      product_step      <= 4'd8;
      peak_code         <= log_code(peak_mag);
    end else begin
      threshold_product <= (threshold_product << 1)
                           + (threshold[3'(product_step - 4'd1)] ? 24'(sum_shifted) : 24'd0);
      product_step      <= product_step - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_ok <= 1'b0;
    end else if (enable && !calc && product_step == 4'd0) begin
      peak_ok <= ({6'd0, peak_mag, 2'b00} >= threshold_product);
    end
  end

endmodule
