module extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import extra_runs_pkg::*;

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
  string test_name = "latency";
  extra_runs bench;

  // CLOCKS
  // A run may stop clk after a given number of rising edges, counted here.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk_run = 1'b1;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = pins.clk_run ? ~clk : 1'b0;
      if (clk && bench != null && bench.clk_edges_left > 0) begin
        bench.clk_edges_left--;
        if (bench.clk_edges_left == 0) pins.clk_run = 1'b0;
      end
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

  // SAMPLE STREAM
  // Tag and data carry random values in every cycle without smp_valid, which the port must ignore.
  always @(negedge smp_clk) begin
    if (bench != null) begin
      bench.stream_step();
      if (pins.smp_valid !== 1'b1) begin
        pins.smp_chan = 2'(bench.random_word());
        pins.smp_data = 12'(bench.random_word());
      end
    end
  end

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
  initial begin
    #20.0e6;
    $display("BENCH FAIL: watchdog after 20 ms of simulated time in %s", test_name);
    $finish;
  end

endmodule
