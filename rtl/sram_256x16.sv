// 256x16 single-port SRAM with its clock gate, read-data register and BIST collar.
module sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  output logic [15:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // BIST BUS REGISTERS
  // The sequencer walks 512 addresses, so the upper half is skipped here.
  logic       test_sel;
  logic       test_en;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_data;
  logic       test_cmp;
  logic       test_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_sel   <= 1'b0;
      test_en    <= 1'b0;
      test_we    <= 1'b0;
      test_addr  <= '0;
      test_data  <= 1'b0;
      test_cmp   <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_sel   <= bist_sel;
      test_en    <= bist_en & ~bist_addr[8];
      test_we    <= bist_we;
      test_addr  <= bist_addr[7:0];
      test_data  <= bist_data;
      test_cmp   <= bist_cmp & ~bist_addr[8];
      test_clear <= bist_clear;
    end
  end

  // MACRO CLOCK
  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (en | test_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // MACRO
  logic [15:0] dout;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (test_sel),
    .A_BIST_MEN  (test_en),
    .A_BIST_WEN  (test_we),
    .A_BIST_REN  (~test_we),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  ({16{test_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // READ DATA REGISTER
  // The macro holds its output between reads, so a plain register keeps rdata until the
  // next read's data arrives and nothing sits between A_DOUT and the flops.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // COMPARE
  logic [1:0] compare_pipe;
  logic [1:0] background_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe    <= '0;
      background_pipe <= '0;
      bist_fail       <= 1'b0;
    end else begin
      compare_pipe    <= {compare_pipe[0], test_cmp};
      background_pipe <= {background_pipe[0], test_data};
      if (test_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_pipe[1] && (rdata != {16{background_pipe[1]}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
