// Integrated clock gate on the kit's scan-enabled gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
