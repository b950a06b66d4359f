// Test clock muxes, reset synchronizers and soft-reset combination for all three domains.
module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic smp_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic core_reset,        // CONTROL.CORE_RESET
  input  logic smp_reset,         // CONTROL.SMP_RESET
  input  logic bist_hold,
  output logic sample_clk,
  output logic spi_clk,
  output logic core_rst_n,        // rst_n only, on clk
  output logic dp_rst_n,          // datapath, on clk
  output logic fifo_rst_n,        // core side of the sample FIFO, on clk
  output logic smp_rst_n,         // sample front end and FIFO write side, on sample_clk
  output logic smp_por_n,         // rst_n only, on sample_clk
  output logic spi_rst_n,         // SPI frame logic
  output logic spi_frame_active
);

  // TEST CLOCK MUXES
  clock_mux u_smp_clock_mux (
    .clk0    (smp_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (sample_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // SOFT RESET SOURCES
  logic dp_hold;
  logic fifo_hold;
  logic dp_source_n;
  logic fifo_source_n;

  assign dp_hold       = (core_reset | bist_hold) & ~test_mode;
  assign fifo_hold     = (core_reset | bist_hold | smp_reset) & ~test_mode;
  assign dp_source_n   = rst_n & ~dp_hold;
  assign fifo_source_n = rst_n & ~fifo_hold;

  // CORE DOMAIN
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_dp_reset_sync (
    .clk        (clk),
    .rst_n      (dp_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (dp_rst_n)
  );

  reset_sync u_fifo_reset_sync (
    .clk        (clk),
    .rst_n      (fifo_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (fifo_rst_n)
  );

  // SAMPLE DOMAIN
  // The front end is released from the core side of the FIFO, so it always leaves reset
  // after the read side and is asserted without smp_clk running.
  reset_sync u_smp_reset_sync (
    .clk        (sample_clk),
    .rst_n      (fifo_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (smp_rst_n)
  );

  reset_sync u_smp_por_sync (
    .clk        (sample_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (smp_por_n)
  );

  // SPI FRAME RESET
  // spi_sclk only runs inside a frame, so chip select is also watched on clk. The
  // synchronizer and the blocking flag have no reset because they must follow spi_cs_n
  // while rst_n is low. A frame that began during the reset then stays blocked until
  // spi_cs_n rises, and a frame that begins as the reset ends is accepted.
  logic cs_high;
  logic frame_blocked;

  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_blocked <= ~cs_high;
    end else if (cs_high) begin
      frame_blocked <= 1'b0;
    end
  end

  assign spi_frame_active = rst_n & ~spi_cs_n & ~frame_blocked;
  assign spi_rst_n        = test_mode ? rst_n : spi_frame_active;

endmodule
