// Lauderdale-CSD core below the pads: all units, their SRAMs, clocks and resets.
module lauderdale_core #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic [11:0] smp_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        irq,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int BIN_BITS = 64 * ((LANES + 15) / 16);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic sample_clk;
  logic spi_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic fifo_rst_n;
  logic smp_rst_n;
  logic smp_por_n;
  logic spi_rst_n;
  logic core_reset;
  logic smp_reset;
  logic bist_hold;

  clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .smp_clk          (smp_clk),
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .core_reset       (core_reset),
    .smp_reset        (smp_reset),
    .bist_hold        (bist_hold),
    .sample_clk       (sample_clk),
    .spi_clk          (spi_clk),
    .core_rst_n       (core_rst_n),
    .dp_rst_n         (dp_rst_n),
    .fifo_rst_n       (fifo_rst_n),
    .smp_rst_n        (smp_rst_n),
    .smp_por_n        (smp_por_n),
    .spi_rst_n        (spi_rst_n),
    .spi_frame_active (spi_miso_oe)
  );

  // SAMPLE FRONT END AND FIFO
  logic        fifo_wr_en;
  logic [25:0] fifo_wr_data;
  logic        fifo_full;
  logic [15:0] drop_gray;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [25:0] fifo_data;

  smp_frontend u_smp_frontend (
    .smp_clk      (sample_clk),
    .smp_por_n    (smp_por_n),
    .smp_rst_n    (smp_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_data     (smp_data),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_full    (fifo_full),
    .drop_gray    (drop_gray)
  );

  // The read side also takes SMP_RESET, so that both sides of the FIFO restart together.
  smp_fifo u_smp_fifo (
    .wr_clk   (sample_clk),
    .wr_rst_n (smp_rst_n),
    .scan_en  (scan_en),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .full     (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rst_n),
    .rd_pop   (fifo_pop),
    .rd_empty (fifo_empty),
    .rd_data  (fifo_data)
  );

  // CONFIGURATION
  logic [3:0]       cfg_enable;
  logic [3:0][1:0]  cfg_sf;
  logic [3:0][1:0]  cfg_cr;
  logic [3:0][7:0]  cfg_length;
  logic [3:0][3:0]  cfg_preamble;
  logic [3:0][7:0]  cfg_sync;
  logic [3:0][7:0]  cfg_threshold;
  logic [3:0][15:0] cfg_timeout;
  logic [3:0]       cfg_write;

  // WINDOW ENGINE
  logic [3:0]       bank_en;
  logic [3:0]       bank_we;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_wmask;
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       trk_down;
  logic [3:0][9:0]  trk_cfo;
  logic             realign_valid;
  logic [1:0]       realign_chan;
  logic [15:0]      realign_start;
  logic [3:0]       realign_miss;
  logic             win_valid;
  logic             win_ready;
  logic [1:0]       win_chan;
  logic             win_mode;
  logic [15:0]      win_start;
  logic [8:0]       win_peak_bin;
  logic             win_peak_ok;
  logic             win_lost;
  logic             bin_valid;
  logic             bin_ready;
  logic [4:0]       bin_word;
  logic [63:0]      bin_data;
  logic             bin_last;
  logic             ev_overrun;

  window_engine u_window_engine (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_sf        (cfg_sf),
    .cfg_threshold (cfg_threshold),
    .fifo_empty    (fifo_empty),
    .fifo_pop      (fifo_pop),
    .fifo_data     (fifo_data),
    .bank_en       (bank_en),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_wmask    (bank_wmask),
    .bank_rdata    (bank_rdata),
    .trk_down      (trk_down),
    .trk_cfo       (trk_cfo),
    .realign_valid (realign_valid),
    .realign_chan  (realign_chan),
    .realign_start (realign_start),
    .realign_miss  (realign_miss),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_chan      (win_chan),
    .win_mode      (win_mode),
    .win_start     (win_start),
    .win_peak_bin  (win_peak_bin),
    .win_peak_ok   (win_peak_ok),
    .win_lost      (win_lost),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_word      (bin_word),
    .bin_data      (bin_data),
    .bin_last      (bin_last),
    .ev_overrun    (ev_overrun)
  );

  // PACKET FINDER
  logic [5:0]          bin_bank_en;
  logic [5:0]          bin_bank_we;
  logic [5:0][8:0]     bin_bank_addr;
  logic [5:0][63:0]    bin_bank_wdata;
  logic [5:0][63:0]    bin_bank_wmask;
  logic [5:0][63:0]    bin_bank_rdata;
  logic                pkt_valid;
  logic                pkt_ready;
  logic [2:0]          pkt_id;
  logic [1:0]          pkt_chan;
  logic [1:0]          pkt_sf;
  logic [1:0]          pkt_cr;
  logic [7:0]          pkt_length;
  logic [6:0]          pkt_symbols;
  logic [6:0]          pkt_first_slot;
  logic [9:0]          pkt_cfo;
  logic [6:0]          link_slot;
  logic [6:0]          link_next;
  logic                bs_rd_valid;
  logic [6:0]          bs_rd_slot;
  logic [4:0]          bs_rd_word;
  logic [BIN_BITS-1:0] bs_rd_data;
  logic                bs_rd_data_valid;
  logic                pkt_done;
  logic [2:0]          pkt_done_id;
  logic [3:0][2:0]     chan_state;
  logic [3:0][7:0]     chan_cfo;
  logic                ev_packet_lost;
  logic                ev_abort;

  packet_finder #(.LANES(LANES)) u_packet_finder (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_sf           (cfg_sf),
    .cfg_cr           (cfg_cr),
    .cfg_length       (cfg_length),
    .cfg_preamble     (cfg_preamble),
    .cfg_sync         (cfg_sync),
    .cfg_timeout      (cfg_timeout),
    .cfg_write        (cfg_write),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_chan         (win_chan),
    .win_mode         (win_mode),
    .win_start        (win_start),
    .win_peak_bin     (win_peak_bin),
    .win_peak_ok      (win_peak_ok),
    .win_lost         (win_lost),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_word         (bin_word),
    .bin_data         (bin_data),
    .bin_last         (bin_last),
    .trk_down         (trk_down),
    .trk_cfo          (trk_cfo),
    .realign_valid    (realign_valid),
    .realign_chan     (realign_chan),
    .realign_start    (realign_start),
    .realign_miss     (realign_miss),
    .bin_bank_en      (bin_bank_en),
    .bin_bank_we      (bin_bank_we),
    .bin_bank_addr    (bin_bank_addr),
    .bin_bank_wdata   (bin_bank_wdata),
    .bin_bank_wmask   (bin_bank_wmask),
    .bin_bank_rdata   (bin_bank_rdata),
    .pkt_valid        (pkt_valid),
    .pkt_ready        (pkt_ready),
    .pkt_id           (pkt_id),
    .pkt_chan         (pkt_chan),
    .pkt_sf           (pkt_sf),
    .pkt_cr           (pkt_cr),
    .pkt_length       (pkt_length),
    .pkt_symbols      (pkt_symbols),
    .pkt_first_slot   (pkt_first_slot),
    .pkt_cfo          (pkt_cfo),
    .link_slot        (link_slot),
    .link_next        (link_next),
    .bs_rd_valid      (bs_rd_valid),
    .bs_rd_slot       (bs_rd_slot),
    .bs_rd_word       (bs_rd_word),
    .bs_rd_data       (bs_rd_data),
    .bs_rd_data_valid (bs_rd_data_valid),
    .pkt_done         (pkt_done),
    .pkt_done_id      (pkt_done_id),
    .chan_state       (chan_state),
    .chan_cfo         (chan_cfo),
    .ev_packet_lost   (ev_packet_lost),
    .ev_abort         (ev_abort)
  );

  // PACKET DECODER
  logic        prior_en;
  logic        prior_we;
  logic [8:0]  prior_addr;
  logic [63:0] prior_wdata;
  logic [63:0] prior_rdata;
  logic [8:0]  res_free;
  logic        res_wr_en;
  logic [7:0]  res_wr_offset;
  logic [15:0] res_wr_data;
  logic        res_commit;
  logic [7:0]  res_commit_len;
  logic        ev_record;
  logic        ev_record_drop;
  logic        ev_crc_fail;
  logic        ev_pass;
  logic [31:0] pass_cycles;
  logic [15:0] pass_symbols;
  logic [7:0]  prior_latency_max;

  packet_decoder #(.LANES(LANES)) u_packet_decoder (
    .clk               (clk),
    .rst_n             (dp_rst_n),
    .scan_en           (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_id            (pkt_id),
    .pkt_chan          (pkt_chan),
    .pkt_sf            (pkt_sf),
    .pkt_cr            (pkt_cr),
    .pkt_length        (pkt_length),
    .pkt_symbols       (pkt_symbols),
    .pkt_first_slot    (pkt_first_slot),
    .pkt_cfo           (pkt_cfo),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .bs_rd_valid       (bs_rd_valid),
    .bs_rd_slot        (bs_rd_slot),
    .bs_rd_word        (bs_rd_word),
    .bs_rd_data        (bs_rd_data),
    .bs_rd_data_valid  (bs_rd_data_valid),
    .pkt_done          (pkt_done),
    .pkt_done_id       (pkt_done_id),
    .prior_en          (prior_en),
    .prior_we          (prior_we),
    .prior_addr        (prior_addr),
    .prior_wdata       (prior_wdata),
    .prior_rdata       (prior_rdata),
    .res_free          (res_free),
    .res_wr_en         (res_wr_en),
    .res_wr_offset     (res_wr_offset),
    .res_wr_data       (res_wr_data),
    .res_commit        (res_commit),
    .res_commit_len    (res_commit_len),
    .ev_record         (ev_record),
    .ev_record_drop    (ev_record_drop),
    .ev_crc_fail       (ev_crc_fail),
    .ev_pass           (ev_pass),
    .pass_cycles       (pass_cycles),
    .pass_symbols      (pass_symbols),
    .prior_latency_max (prior_latency_max)
  );

  // SPI SLAVE
  logic        req_toggle;
  logic        req_read;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        req_ready;
  logic        req_refused;
  logic        ack_toggle;
  logic [15:0] rd_data;
  logic [6:0]  spi_status;

  spi_slave u_spi_slave (
    .spi_clk     (spi_clk),
    .rst_n       (rst_n),
    .frame_rst_n (spi_rst_n),
    .scan_en     (scan_en),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .status      (spi_status),
    .req_toggle  (req_toggle),
    .req_read    (req_read),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_ready   (req_ready),
    .req_refused (req_refused),
    .ack_toggle  (ack_toggle),
    .rd_data     (rd_data)
  );

  // REGISTER FILE
  logic        bist_run;
  logic        bist_active;
  logic        bist_busy;
  logic [11:0] bist_map;
  logic        ev_bist_end;
  logic        res_pop;
  logic        res_pop_valid;
  logic [15:0] res_pop_data;
  logic [8:0]  res_level;

  register_file #(.LANES(LANES)) u_register_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dp_rst_n          (dp_rst_n),
    .req_toggle        (req_toggle),
    .req_read          (req_read),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_ready         (req_ready),
    .req_refused       (req_refused),
    .ack_toggle        (ack_toggle),
    .rd_data           (rd_data),
    .spi_status        (spi_status),
    .core_reset        (core_reset),
    .smp_reset         (smp_reset),
    .bist_run          (bist_run),
    .irq               (irq),
    .bist_active       (bist_active),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_map          (bist_map),
    .ev_bist_end       (ev_bist_end),
    .res_pop           (res_pop),
    .res_pop_valid     (res_pop_valid),
    .res_pop_data      (res_pop_data),
    .res_level         (res_level),
    .drop_gray         (drop_gray),
    .ev_record         (ev_record),
    .ev_record_drop    (ev_record_drop),
    .ev_crc_fail       (ev_crc_fail),
    .ev_pass           (ev_pass),
    .ev_packet_lost    (ev_packet_lost),
    .ev_abort          (ev_abort),
    .ev_overrun        (ev_overrun),
    .pass_cycles       (pass_cycles),
    .pass_symbols      (pass_symbols),
    .prior_latency_max (prior_latency_max),
    .chan_state        (chan_state),
    .chan_cfo          (chan_cfo),
    .cfg_enable        (cfg_enable),
    .cfg_sf            (cfg_sf),
    .cfg_cr            (cfg_cr),
    .cfg_length        (cfg_length),
    .cfg_preamble      (cfg_preamble),
    .cfg_sync          (cfg_sync),
    .cfg_threshold     (cfg_threshold),
    .cfg_timeout       (cfg_timeout),
    .cfg_write         (cfg_write)
  );

  // RESULT BUFFER
  logic        result_en;
  logic        result_we;
  logic [7:0]  result_addr;
  logic [15:0] result_wdata;
  logic [15:0] result_rdata;

  result_buffer u_result_buffer (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .res_free       (res_free),
    .res_wr_en      (res_wr_en),
    .res_wr_offset  (res_wr_offset),
    .res_wr_data    (res_wr_data),
    .res_commit     (res_commit),
    .res_commit_len (res_commit_len),
    .pop            (res_pop),
    .pop_valid      (res_pop_valid),
    .pop_data       (res_pop_data),
    .level          (res_level),
    .mem_en         (result_en),
    .mem_we         (result_we),
    .mem_addr       (result_addr),
    .mem_wdata      (result_wdata),
    .mem_rdata      (result_rdata)
  );

  // MEMORY SELF-TEST
  logic        bist_sel;
  logic        bist_en;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clear;
  logic [11:0] collar_fail;

  bist_sequencer u_bist_sequencer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .bist_run    (bist_run),
    .bist_hold   (bist_hold),
    .bist_sel    (bist_sel),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .collar_fail (collar_fail),
    .bist_active (bist_active),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_map    (bist_map),
    .ev_bist_end (ev_bist_end)
  );

  // SRAMS, NUMBERED AS IN THE BIST MAP
  // The sample banks are SRAMs 0 to 3.
  sram_512x64 u_sample_bank0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bank_en[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .wmask      (bank_wmask[0]),
    .rdata      (bank_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[0])
  );

  sram_512x64 u_sample_bank1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bank_en[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .wmask      (bank_wmask[1]),
    .rdata      (bank_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[1])
  );

  sram_512x64 u_sample_bank2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bank_en[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2]),
    .wmask      (bank_wmask[2]),
    .rdata      (bank_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[2])
  );

  sram_512x64 u_sample_bank3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bank_en[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3]),
    .wmask      (bank_wmask[3]),
    .rdata      (bank_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[3])
  );

  // The bin-store banks are SRAMs 4 to 9.
  sram_512x64 u_bin_bank0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bin_bank_en[0]),
    .we         (bin_bank_we[0]),
    .addr       (bin_bank_addr[0]),
    .wdata      (bin_bank_wdata[0]),
    .wmask      (bin_bank_wmask[0]),
    .rdata      (bin_bank_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[4])
  );

  sram_512x64 u_bin_bank1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bin_bank_en[1]),
    .we         (bin_bank_we[1]),
    .addr       (bin_bank_addr[1]),
    .wdata      (bin_bank_wdata[1]),
    .wmask      (bin_bank_wmask[1]),
    .rdata      (bin_bank_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[5])
  );

  sram_512x64 u_bin_bank2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bin_bank_en[2]),
    .we         (bin_bank_we[2]),
    .addr       (bin_bank_addr[2]),
    .wdata      (bin_bank_wdata[2]),
    .wmask      (bin_bank_wmask[2]),
    .rdata      (bin_bank_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[6])
  );

  sram_512x64 u_bin_bank3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bin_bank_en[3]),
    .we         (bin_bank_we[3]),
    .addr       (bin_bank_addr[3]),
    .wdata      (bin_bank_wdata[3]),
    .wmask      (bin_bank_wmask[3]),
    .rdata      (bin_bank_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[7])
  );

  sram_512x64 u_bin_bank4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bin_bank_en[4]),
    .we         (bin_bank_we[4]),
    .addr       (bin_bank_addr[4]),
    .wdata      (bin_bank_wdata[4]),
    .wmask      (bin_bank_wmask[4]),
    .rdata      (bin_bank_rdata[4]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[8])
  );

  sram_512x64 u_bin_bank5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (bin_bank_en[5]),
    .we         (bin_bank_we[5]),
    .addr       (bin_bank_addr[5]),
    .wdata      (bin_bank_wdata[5]),
    .wmask      (bin_bank_wmask[5]),
    .rdata      (bin_bank_rdata[5]),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[9])
  );

  // Prior memory and result buffer are SRAMs 10 and 11.
  sram_512x64 u_prior_mem (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (prior_en),
    .we         (prior_we),
    .addr       (prior_addr),
    .wdata      (prior_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (prior_rdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[10])
  );

  sram_256x16 u_result_mem (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (result_en),
    .we         (result_we),
    .addr       (result_addr),
    .wdata      (result_wdata),
    .wmask      ({16{1'b1}}),
    .rdata      (result_rdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[11])
  );

endmodule
