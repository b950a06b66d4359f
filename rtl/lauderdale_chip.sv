// Lauderdale-CSD chip: the 64-pad ring around lauderdale_core.
module lauderdale_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [5:0]  scan_in,
  output wire [5:0]  scan_out,
  input  wire        smp_clk,
  input  wire        smp_valid,
  input  wire [1:0]  smp_chan,
  input  wire [11:0] smp_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail
);

  wire        core_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [5:0]  core_scan_in;
  wire [5:0]  core_scan_out;
  wire        core_smp_clk;
  wire        core_smp_valid;
  wire [1:0]  core_smp_chan;
  wire [11:0] core_smp_data;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_spi_miso_oe;
  wire        core_irq;
  wire        core_bist_start;
  wire        core_bist_done;
  wire        core_bist_fail;

  // WEST SIDE, SOUTH TO NORTH
  // Every pad is kept, since the scan inputs are read only once the chains are stitched.
  (* keep *) sg13g2_IOPadIn u_pad_smp_data0 (.pad(smp_data[0]), .p2c(core_smp_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data1 (.pad(smp_data[1]), .p2c(core_smp_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data2 (.pad(smp_data[2]), .p2c(core_smp_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data3 (.pad(smp_data[3]), .p2c(core_smp_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data4 (.pad(smp_data[4]), .p2c(core_smp_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data5 (.pad(smp_data[5]), .p2c(core_smp_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_chan0 (.pad(smp_chan[0]), .p2c(core_smp_chan[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(core_smp_clk));
  (* keep *) sg13g2_IOPadIn u_pad_smp_chan1 (.pad(smp_chan[1]), .p2c(core_smp_chan[1]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(core_smp_valid));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data6 (.pad(smp_data[6]), .p2c(core_smp_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data7 (.pad(smp_data[7]), .p2c(core_smp_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data8 (.pad(smp_data[8]), .p2c(core_smp_data[8]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data9 (.pad(smp_data[9]), .p2c(core_smp_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data10 (.pad(smp_data[10]), .p2c(core_smp_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_data11 (.pad(smp_data[11]), .p2c(core_smp_data[11]));

  // EAST SIDE, SOUTH TO NORTH
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(core_bist_start));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));
  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss1 ();
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_oe));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));

  // SOUTH SIDE, WEST TO EAST
  (* keep *) sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));

  // NORTH SIDE, WEST TO EAST
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss1 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss2 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));

  // CORE
  lauderdale_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out),
    .smp_clk     (core_smp_clk),
    .smp_valid   (core_smp_valid),
    .smp_chan    (core_smp_chan),
    .smp_data    (core_smp_data),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .irq         (core_irq),
    .bist_start  (core_bist_start),
    .bist_done   (core_bist_done),
    .bist_fail   (core_bist_fail)
  );

endmodule
