// Sample windows, dechirp, FFT and 4-bit log magnitudes for all four channels.
module window_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        cfg_enable,
  input  logic [3:0][1:0]   cfg_sf,
  input  logic [3:0][7:0]   cfg_threshold,
  // sample FIFO read side
  input  logic              fifo_empty,
  output logic              fifo_pop,
  input  logic [25:0]       fifo_data,
  // sample banks
  output logic [3:0]        bank_en,
  output logic [3:0]        bank_we,
  output logic [3:0][8:0]   bank_addr,
  output logic [3:0][63:0]  bank_wdata,
  output logic [3:0][63:0]  bank_wmask,
  input  logic [3:0][63:0]  bank_rdata,
  // sync tracker controls
  input  logic [3:0]        trk_down,
  input  logic [3:0][9:0]   trk_cfo,
  input  logic              realign_valid,
  input  logic [1:0]        realign_chan,
  input  logic [15:0]       realign_start,
  output logic [3:0]        realign_miss,
  // window summary
  output logic              win_valid,
  input  logic              win_ready,
  output logic [1:0]        win_chan,
  output logic              win_mode,
  output logic [15:0]       win_start,
  output logic [8:0]        win_peak_bin,
  output logic              win_peak_ok,
  output logic              win_lost,
  // bin words
  output logic              bin_valid,
  input  logic              bin_ready,
  output logic [4:0]        bin_word,
  output logic [63:0]       bin_data,
  output logic              bin_last,
  // events
  output logic              ev_overrun
);

  // SAMPLE WRITER
  logic             wr_valid;
  logic [1:0]       wr_chan;
  logic [8:0]       wr_addr;
  logic [31:0]      wr_point;
  logic             wr_odd;
  logic [3:0]       window_pending;
  logic [3:0]       window_held;
  logic [3:0]       window_half;
  logic [3:0][15:0] window_start;
  logic [3:0][1:0]  window_sf;
  logic [3:0]       window_lost;
  logic             take;
  logic [1:0]       take_chan;
  logic             free;
  logic [1:0]       free_chan;
  logic [3:0]       lost_clear;

  smp_writer u_smp_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_sf        (cfg_sf),
    .fifo_empty    (fifo_empty),
    .fifo_pop      (fifo_pop),
    .fifo_data     (fifo_data),
    .realign_valid (realign_valid),
    .realign_chan  (realign_chan),
    .realign_start (realign_start),
    .realign_miss  (realign_miss),
    .wr_valid      (wr_valid),
    .wr_chan       (wr_chan),
    .wr_addr       (wr_addr),
    .wr_point      (wr_point),
    .wr_odd        (wr_odd),
    .win_pending   (window_pending),
    .win_held      (window_held),
    .win_half      (window_half),
    .win_start     (window_start),
    .win_sf        (window_sf),
    .take          (take),
    .take_chan     (take_chan),
    .free          (free),
    .free_chan     (free_chan),
    .win_lost      (window_lost),
    .lost_clear    (lost_clear),
    .ev_overrun    (ev_overrun)
  );

  // FFT ENGINE
  logic        advance;
  logic        osc_chirp_load;
  logic        osc_chirp_step;
  logic [1:0]  osc_sf;
  logic [9:0]  osc_cfo;
  logic        osc_down;
  logic        osc_phase_load;
  logic [9:0]  osc_phase;
  logic [15:0] mul_a_re;
  logic [15:0] mul_a_im;
  logic        mul_wide;
  logic        mul_upper;
  logic [15:0] mul_w_re;
  logic [15:0] mul_w_im;
  logic [15:0] mul_p_re;
  logic [15:0] mul_p_im;
  logic        mag_clear;
  logic        mag_valid;
  logic        mag_metric;
  logic [31:0] mag_point;
  logic [8:0]  mag_bin;
  logic [1:0]  mag_sf;
  logic [7:0]  mag_threshold;
  logic        mag_calc;
  logic [8:0]  mag_peak_bin;
  logic        mag_peak_ok;
  logic        mag_metric_valid;
  logic [3:0]  mag_metric_value;

  fft_engine u_fft_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_threshold     (cfg_threshold),
    .trk_down          (trk_down),
    .trk_cfo           (trk_cfo),
    .wr_valid          (wr_valid),
    .wr_chan           (wr_chan),
    .wr_addr           (wr_addr),
    .wr_point          (wr_point),
    .wr_odd            (wr_odd),
    .window_pending    (window_pending),
    .window_held       (window_held),
    .window_half       (window_half),
    .window_start      (window_start),
    .window_sf         (window_sf),
    .window_lost       (window_lost),
    .take              (take),
    .take_chan         (take_chan),
    .free              (free),
    .free_chan         (free_chan),
    .lost_clear        (lost_clear),
    .bank_en           (bank_en),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_wmask        (bank_wmask),
    .bank_rdata        (bank_rdata),
    .advance           (advance),
    .osc_chirp_load    (osc_chirp_load),
    .osc_chirp_step    (osc_chirp_step),
    .osc_sf            (osc_sf),
    .osc_cfo           (osc_cfo),
    .osc_down          (osc_down),
    .osc_phase_load    (osc_phase_load),
    .osc_phase         (osc_phase),
    .mul_a_re          (mul_a_re),
    .mul_a_im          (mul_a_im),
    .mul_wide          (mul_wide),
    .mul_upper         (mul_upper),
    .mul_p_re          (mul_p_re),
    .mul_p_im          (mul_p_im),
    .mag_clear         (mag_clear),
    .mag_valid         (mag_valid),
    .mag_metric        (mag_metric),
    .mag_point         (mag_point),
    .mag_bin           (mag_bin),
    .mag_sf            (mag_sf),
    .mag_threshold     (mag_threshold),
    .mag_calc          (mag_calc),
    .mag_peak_bin      (mag_peak_bin),
    .mag_peak_ok       (mag_peak_ok),
    .mag_metric_valid  (mag_metric_valid),
    .mag_metric_value  (mag_metric_value),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_chan          (win_chan),
    .win_mode          (win_mode),
    .win_start         (win_start),
    .win_peak_bin      (win_peak_bin),
    .win_peak_ok       (win_peak_ok),
    .win_lost          (win_lost),
    .bin_valid         (bin_valid),
    .bin_ready         (bin_ready),
    .bin_word          (bin_word),
    .bin_data          (bin_data),
    .bin_last          (bin_last)
  );

  // OSCILLATOR
  oscillator u_oscillator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (advance),
    .chirp_load (osc_chirp_load),
    .chirp_step (osc_chirp_step),
    .sf         (osc_sf),
    .cfo        (osc_cfo),
    .down       (osc_down),
    .phase_load (osc_phase_load),
    .phase      (osc_phase),
    .w_re       (mul_w_re),
    .w_im       (mul_w_im)
  );

  // COMPLEX MULTIPLIER
  complex_multiplier u_complex_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .enable (advance),
    .wide   (mul_wide),
    .upper  (mul_upper),
    .a_re   (mul_a_re),
    .a_im   (mul_a_im),
    .w_re   (mul_w_re),
    .w_im   (mul_w_im),
    .p_re   (mul_p_re),
    .p_im   (mul_p_im)
  );

  // LOG MAGNITUDE
  log_magnitude u_log_magnitude (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (advance),
    .clear         (mag_clear),
    .in_valid      (mag_valid),
    .in_metric     (mag_metric),
    .in_point      (mag_point),
    .in_bin        (mag_bin),
    .sf            (mag_sf),
    .threshold     (mag_threshold),
    .calc          (mag_calc),
    .peak_bin      (mag_peak_bin),
    .peak_ok       (mag_peak_ok),
    .metric_valid  (mag_metric_valid),
    .metric        (mag_metric_value)
  );

endmodule
