// Packet decoder: sequencer, demapper, block decoder and packet checker around the prior memory.
module packet_decoder #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          pkt_valid,
  output logic                          pkt_ready,
  input  logic [2:0]                    pkt_id,
  input  logic [1:0]                    pkt_chan,
  input  logic [1:0]                    pkt_sf,
  input  logic [1:0]                    pkt_cr,
  input  logic [7:0]                    pkt_length,
  input  logic [6:0]                    pkt_symbols,
  input  logic [6:0]                    pkt_first_slot,
  input  logic [9:0]                    pkt_cfo,
  output logic [6:0]                    link_slot,
  input  logic [6:0]                    link_next,
  output logic                          bs_rd_valid,
  output logic [6:0]                    bs_rd_slot,
  output logic [4:0]                    bs_rd_word,
  input  logic [64*((LANES+15)/16)-1:0] bs_rd_data,
  input  logic                          bs_rd_data_valid,
  output logic                          pkt_done,
  output logic [2:0]                    pkt_done_id,
  // prior memory
  output logic                          prior_en,
  output logic                          prior_we,
  output logic [8:0]                    prior_addr,
  output logic [63:0]                   prior_wdata,
  input  logic [63:0]                   prior_rdata,
  // result buffer
  input  logic [8:0]                    res_free,
  output logic                          res_wr_en,
  output logic [7:0]                    res_wr_offset,
  output logic [15:0]                   res_wr_data,
  output logic                          res_commit,
  output logic [7:0]                    res_commit_len,
  // events and measurements
  output logic                          ev_record,
  output logic                          ev_record_drop,
  output logic                          ev_crc_fail,
  output logic                          ev_pass,
  output logic [31:0]                   pass_cycles,
  output logic [15:0]                   pass_symbols,
  output logic [7:0]                    prior_latency_max
);

  logic [1:0]  channel;
  logic [1:0]  sf_code;
  logic [1:0]  cr_code;
  logic [7:0]  length;
  logic [9:0]  cfo;
  logic        zero_priors;
  logic        grp_valid;
  logic        grp_first;
  logic        grp_last;
  logic [5:0]  grp_index;
  logic [2:0]  grp_symbol;
  logic        grp_parity;
  logic        grp_pass_first;
  logic        grp_pass_last;
  logic        pf_read;
  logic [8:0]  pf_addr;
  logic        pf_valid;
  logic        pf_parity;
  logic [3:0]  pf_codeword;
  logic        ext_valid;
  logic [62:0] ext_row;
  logic        ext_pass_first;
  logic        ext_pass_last;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_block_last;
  logic        wr_parity;
  logic        decoder_busy;
  logic        nib_valid;
  logic [3:0]  nib;
  logic        nib_pass_first;
  logic        nib_pass_last;
  logic        pass_done;
  logic        crc_ok;
  logic        finish;
  logic [2:0]  passes;

  decode_control #(.LANES(LANES)) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .pkt_done          (pkt_done),
    .pkt_done_id       (pkt_done_id),
    .res_free          (res_free),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .bs_rd_valid       (bs_rd_valid),
    .bs_rd_slot        (bs_rd_slot),
    .bs_rd_word        (bs_rd_word),
    .channel           (channel),
    .sf_code           (sf_code),
    .cr_code           (cr_code),
    .length            (length),
    .cfo               (cfo),
    .zero_priors       (zero_priors),
    .grp_valid         (grp_valid),
    .grp_first         (grp_first),
    .grp_last          (grp_last),
    .grp_index         (grp_index),
    .grp_symbol        (grp_symbol),
    .grp_parity        (grp_parity),
    .grp_pass_first    (grp_pass_first),
    .grp_pass_last     (grp_pass_last),
    .prior_write       (wr_en),
    .decoder_busy      (decoder_busy),
    .pf_read           (pf_read),
    .pf_addr           (pf_addr),
    .pf_valid          (pf_valid),
    .pf_parity         (pf_parity),
    .pf_codeword       (pf_codeword),
    .wr_block_last     (wr_block_last),
    .wr_parity         (wr_parity),
    .pass_done         (pass_done),
    .crc_ok            (crc_ok),
    .res_commit        (res_commit),
    .finish            (finish),
    .passes            (passes),
    .ev_record_drop    (ev_record_drop),
    .ev_pass           (ev_pass),
    .pass_cycles       (pass_cycles),
    .pass_symbols      (pass_symbols),
    .prior_latency_max (prior_latency_max)
  );

  demapper #(.LANES(LANES)) u_demapper (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sf_code        (sf_code),
    .zero_priors    (zero_priors),
    .grp_valid      (grp_valid),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_index      (grp_index),
    .grp_symbol     (grp_symbol),
    .grp_parity     (grp_parity),
    .grp_pass_first (grp_pass_first),
    .grp_pass_last  (grp_pass_last),
    .bin_data       (bs_rd_data),
    .bin_data_valid (bs_rd_data_valid),
    .pf_valid       (pf_valid),
    .pf_parity      (pf_parity),
    .pf_codeword    (pf_codeword),
    .pf_data        (prior_rdata),
    .ext_valid      (ext_valid),
    .ext_row        (ext_row),
    .ext_pass_first (ext_pass_first),
    .ext_pass_last  (ext_pass_last)
  );

  block_decoder #(.LANES(LANES)) u_block_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sf_code        (sf_code),
    .cr_code        (cr_code),
    .ext_valid      (ext_valid),
    .ext_row        (ext_row),
    .ext_pass_first (ext_pass_first),
    .ext_pass_last  (ext_pass_last),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_block_last  (wr_block_last),
    .wr_parity      (wr_parity),
    .nib_valid      (nib_valid),
    .nib            (nib),
    .nib_pass_first (nib_pass_first),
    .nib_pass_last  (nib_pass_last),
    .busy           (decoder_busy)
  );

  packet_checker u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .length         (length),
    .channel        (channel),
    .sf_code        (sf_code),
    .cfo            (cfo),
    .nib_valid      (nib_valid),
    .nib            (nib),
    .nib_pass_first (nib_pass_first),
    .nib_pass_last  (nib_pass_last),
    .pass_done      (pass_done),
    .crc_ok         (crc_ok),
    .finish         (finish),
    .passes         (passes),
    .res_wr_en      (res_wr_en),
    .res_wr_offset  (res_wr_offset),
    .res_wr_data    (res_wr_data),
    .res_commit     (res_commit),
    .res_commit_len (res_commit_len),
    .ev_record      (ev_record),
    .ev_crc_fail    (ev_crc_fail)
  );

  // PRIOR PORT
  // Decoder writes come from registers and take the port; a prefetch read uses a free cycle.
  assign prior_en    = wr_en || pf_read;
  assign prior_we    = wr_en;
  assign prior_addr  = wr_en ? wr_addr : pf_addr;
  assign prior_wdata = wr_data;

endmodule
