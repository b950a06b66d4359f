module pass_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pass_hold_pkg::*;

  bench_if pins ();

  logic      clk;
  logic      smp_clk;
  wire       spi_miso;
  wire       irq;
  wire       bist_done;
  wire       bist_fail;
  wire [5:0] scan_out;

  lauderdale_chip dut (
    .clk        (clk),
    .rst_n      (pins.rst_n),
    .test_mode  (pins.test_mode),
    .scan_en    (1'b0),
    .scan_in    (6'b000000),
    .scan_out   (scan_out),
    .smp_clk    (smp_clk),
    .smp_valid  (pins.smp_valid),
    .smp_chan   (pins.smp_chan),
    .smp_data   (pins.smp_data),
    .spi_sclk   (pins.spi_sclk),
    .spi_cs_n   (pins.spi_cs_n),
    .spi_mosi   (pins.spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .bist_start (pins.bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  real period_ns = 8.695;
  string test_name = "pass_hold";
  pass_hold_runs bench;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk_run = 1'b1;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = pins.clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    pins.smp_clk_run = 1'b1;
    smp_clk = 1'b0;
    forever begin
      #15.625;
      smp_clk = pins.smp_clk_run ? ~smp_clk : 1'b0;
    end
  end

  // OUTPUTS
  always @(posedge pins.spi_sclk) pins.spi_miso = spi_miso;

  assign pins.irq = irq;
  assign pins.bist_done = bist_done;
  assign pins.bist_fail = bist_fail;

  always @(posedge bist_done) pins.bist_done_rise_ns = $realtime;
  always @(negedge bist_done) pins.bist_done_fall_ns = $realtime;

  // SAMPLE STREAM
  always @(negedge smp_clk) if (bench != null) bench.stream_step();

  // RUN
  initial begin
    pins.rst_n = 1'b0;
    pins.test_mode = 1'b0;
    pins.smp_valid = 1'b0;
    pins.smp_chan = 2'b00;
    pins.smp_data = 12'h000;
    pins.spi_sclk = 1'b0;
    pins.spi_cs_n = 1'b1;
    pins.spi_mosi = 1'b0;
    pins.bist_start = 1'b0;
    pins.bist_done_rise_ns = 0.0;
    pins.bist_done_fall_ns = 0.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(pins, period_ns, test_name);
    bench.seed_from_plusargs();
    bench.run();
  end

  // WATCHDOG
  // The packets stream for about 21 ms, since the counter reaches its carry only after
  // 65,536 pass cycles.
  initial begin
    #30.0e6;
    $display("BENCH FAIL: watchdog after 30 ms of simulated time in %s", test_name);
    $finish;
  end

endmodule
