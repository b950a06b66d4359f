// Packet finder: sync tracker, bin-store manager and the bin-store banks.
module packet_finder #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    cfg_enable,
  input  logic [3:0][1:0]               cfg_sf,
  input  logic [3:0][1:0]               cfg_cr,
  input  logic [3:0][7:0]               cfg_length,
  input  logic [3:0][3:0]               cfg_preamble,
  input  logic [3:0][7:0]               cfg_sync,
  input  logic [3:0][15:0]              cfg_timeout,
  input  logic [3:0]                    cfg_write,
  // from the window engine
  input  logic                          win_valid,
  output logic                          win_ready,
  input  logic [1:0]                    win_chan,
  input  logic                          win_mode,
  input  logic [15:0]                   win_start,
  input  logic [8:0]                    win_peak_bin,
  input  logic                          win_peak_ok,
  input  logic                          win_lost,
  input  logic                          bin_valid,
  output logic                          bin_ready,
  input  logic [4:0]                    bin_word,
  input  logic [63:0]                   bin_data,
  input  logic                          bin_last,
  // to the window engine
  output logic [3:0]                    trk_down,
  output logic [3:0][9:0]               trk_cfo,
  output logic                          realign_valid,
  output logic [1:0]                    realign_chan,
  output logic [15:0]                   realign_start,
  input  logic [3:0]                    realign_miss,
  // bin banks 0 to 5
  output logic [5:0]                    bin_bank_en,
  output logic [5:0]                    bin_bank_we,
  output logic [5:0][8:0]               bin_bank_addr,
  output logic [5:0][63:0]              bin_bank_wdata,
  output logic [5:0][63:0]              bin_bank_wmask,
  input  logic [5:0][63:0]              bin_bank_rdata,
  // decode queue
  output logic                          pkt_valid,
  input  logic                          pkt_ready,
  output logic [2:0]                    pkt_id,
  output logic [1:0]                    pkt_chan,
  output logic [1:0]                    pkt_sf,
  output logic [1:0]                    pkt_cr,
  output logic [7:0]                    pkt_length,
  output logic [6:0]                    pkt_symbols,
  output logic [6:0]                    pkt_first_slot,
  output logic [9:0]                    pkt_cfo,
  input  logic [6:0]                    link_slot,
  output logic [6:0]                    link_next,
  input  logic                          bs_rd_valid,
  input  logic [6:0]                    bs_rd_slot,
  input  logic [4:0]                    bs_rd_word,
  output logic [64*((LANES+15)/16)-1:0] bs_rd_data,
  output logic                          bs_rd_data_valid,
  input  logic                          pkt_done,
  input  logic [2:0]                    pkt_done_id,
  // status and events
  output logic [3:0][2:0]               chan_state,
  output logic [3:0][7:0]               chan_cfo,
  output logic                          ev_packet_lost,
  output logic                          ev_abort
);

  // TRACKER TO MANAGER
  logic [6:0]  slots_free;
  logic        desc_free;
  logic [2:0]  desc_next;
  logic [7:0]  desc_linked;
  logic        bins_busy;
  logic        lock_valid;
  logic [2:0]  lock_id;
  logic [1:0]  lock_chan;
  logic [1:0]  lock_sf;
  logic [1:0]  lock_cr;
  logic [7:0]  lock_length;
  logic [6:0]  lock_symbols;
  logic [9:0]  lock_cfo;
  logic        release_valid;
  logic [2:0]  release_id;
  logic        window_valid;
  logic        window_store;
  logic [1:0]  window_chan;
  logic [2:0]  window_id;
  logic        window_final;

  // MANAGER TO STORE
  logic        wr_valid;
  logic        wr_ready;
  logic [6:0]  wr_slot;
  logic [4:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_final;
  logic [2:0]  wr_id;
  logic        done_valid;
  logic [2:0]  done_id;

  sync_tracker u_sync_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_sf         (cfg_sf),
    .cfg_cr         (cfg_cr),
    .cfg_length     (cfg_length),
    .cfg_preamble   (cfg_preamble),
    .cfg_sync       (cfg_sync),
    .cfg_timeout    (cfg_timeout),
    .cfg_write      (cfg_write),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_chan       (win_chan),
    .win_mode       (win_mode),
    .win_start      (win_start),
    .win_peak_bin   (win_peak_bin),
    .win_peak_ok    (win_peak_ok),
    .win_lost       (win_lost),
    .trk_down       (trk_down),
    .trk_cfo        (trk_cfo),
    .realign_valid  (realign_valid),
    .realign_chan   (realign_chan),
    .realign_start  (realign_start),
    .realign_miss   (realign_miss),
    .slots_free     (slots_free),
    .desc_free      (desc_free),
    .desc_next      (desc_next),
    .desc_linked    (desc_linked),
    .bins_busy      (bins_busy),
    .lock_valid     (lock_valid),
    .lock_id        (lock_id),
    .lock_chan      (lock_chan),
    .lock_sf        (lock_sf),
    .lock_cr        (lock_cr),
    .lock_length    (lock_length),
    .lock_symbols   (lock_symbols),
    .lock_cfo       (lock_cfo),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .window_valid   (window_valid),
    .window_store   (window_store),
    .window_chan    (window_chan),
    .window_id      (window_id),
    .window_final   (window_final),
    .chan_state     (chan_state),
    .chan_cfo       (chan_cfo),
    .ev_packet_lost (ev_packet_lost),
    .ev_abort       (ev_abort)
  );

  bin_store_manager u_bin_store_manager (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lock_valid     (lock_valid),
    .lock_id        (lock_id),
    .lock_chan      (lock_chan),
    .lock_sf        (lock_sf),
    .lock_cr        (lock_cr),
    .lock_length    (lock_length),
    .lock_symbols   (lock_symbols),
    .lock_cfo       (lock_cfo),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .slots_free     (slots_free),
    .desc_free      (desc_free),
    .desc_next      (desc_next),
    .desc_linked    (desc_linked),
    .window_valid   (window_valid),
    .window_store   (window_store),
    .window_chan    (window_chan),
    .window_id      (window_id),
    .window_final   (window_final),
    .bins_busy      (bins_busy),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_word       (bin_word),
    .bin_data       (bin_data),
    .bin_last       (bin_last),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_slot        (wr_slot),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .wr_final       (wr_final),
    .wr_id          (wr_id),
    .done_valid     (done_valid),
    .done_id        (done_id),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_id         (pkt_id),
    .pkt_chan       (pkt_chan),
    .pkt_sf         (pkt_sf),
    .pkt_cr         (pkt_cr),
    .pkt_length     (pkt_length),
    .pkt_symbols    (pkt_symbols),
    .pkt_first_slot (pkt_first_slot),
    .pkt_cfo        (pkt_cfo),
    .link_slot      (link_slot),
    .link_next      (link_next),
    .pkt_done       (pkt_done),
    .pkt_done_id    (pkt_done_id)
  );

  bin_store #(
    .LANES (LANES)
  ) u_bin_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_slot          (wr_slot),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .wr_final         (wr_final),
    .wr_id            (wr_id),
    .done_valid       (done_valid),
    .done_id          (done_id),
    .bs_rd_valid      (bs_rd_valid),
    .bs_rd_slot       (bs_rd_slot),
    .bs_rd_word       (bs_rd_word),
    .bs_rd_data       (bs_rd_data),
    .bs_rd_data_valid (bs_rd_data_valid),
    .bank_en          (bin_bank_en),
    .bank_we          (bin_bank_we),
    .bank_addr        (bin_bank_addr),
    .bank_wdata       (bin_bank_wdata),
    .bank_wmask       (bin_bank_wmask),
    .bank_rdata       (bin_bank_rdata)
  );

endmodule
