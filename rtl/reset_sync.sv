// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous source
  input  logic test_mode,
  input  logic test_rst_n,  // reset pin, used directly in test mode
  output logic rst_sync_n
);

  logic meta;
  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta  <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta  <= 1'b1;
      stage <= meta;
    end
  end

  // TEST BYPASS
  // A kit multiplexer keeps the bypass apart from the synchronizer. Synthesis otherwise merged rst_n
  // into the synchronized reset, so the raw reset reached every register's reset pin.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
