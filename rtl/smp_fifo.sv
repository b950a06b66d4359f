// Eight-entry asynchronous FIFO that carries complex samples from clk_smp to clk_core.
module smp_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [25:0] wr_data,
  output logic        full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        rd_pop,
  output logic        rd_empty,
  output logic [25:0] rd_data
);

  logic [7:0][25:0] entry;
  logic [3:0]       wr_binary;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_binary;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_synced;   // on rd_clk
  logic [3:0]       rd_gray_synced;   // on wr_clk

  // WRITE SIDE
  logic       write;
  logic [3:0] wr_binary_next;

  assign full           = (wr_gray == {~rd_gray_synced[3:2], rd_gray_synced[1:0]});
  assign write          = wr_en && !full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Entries have no reset: the read side takes an entry only after the write pointer that
  // covers it has passed the synchronizer.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk     (wr_clk),
      .enable  (write && (wr_binary[2:0] == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // READ SIDE
  logic       read;
  logic [3:0] rd_binary_next;

  assign rd_empty       = (rd_gray == wr_gray_synced);
  assign read           = rd_pop && !rd_empty;
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_data        = entry[rd_binary[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

endmodule
