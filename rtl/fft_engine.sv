// Runs the dechirp, butterfly and log-magnitude passes of each full window in place in its sample bank.
module fft_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][7:0]   cfg_threshold,
  input  logic [3:0]        trk_down,
  input  logic [3:0][9:0]   trk_cfo,
  // sample writer
  input  logic              wr_valid,
  input  logic [1:0]        wr_chan,
  input  logic [8:0]        wr_addr,
  input  logic [31:0]       wr_point,
  input  logic              wr_odd,
  input  logic [3:0]        window_pending,
  input  logic [3:0]        window_held,
  input  logic [3:0]        window_half,
  input  logic [3:0][15:0]  window_start,
  input  logic [3:0][1:0]   window_sf,
  input  logic [3:0]        window_lost,
  output logic              take,
  output logic [1:0]        take_chan,
  output logic              free,
  output logic [1:0]        free_chan,
  output logic [3:0]        lost_clear,
  // sample banks
  output logic [3:0]        bank_en,
  output logic [3:0]        bank_we,
  output logic [3:0][8:0]   bank_addr,
  output logic [3:0][63:0]  bank_wdata,
  output logic [3:0][63:0]  bank_wmask,
  input  logic [3:0][63:0]  bank_rdata,
  // units
  output logic              advance,
  output logic              osc_chirp_load,
  output logic              osc_chirp_step,
  output logic [1:0]        osc_sf,
  output logic [9:0]        osc_cfo,
  output logic              osc_down,
  output logic              osc_phase_load,
  output logic [9:0]        osc_phase,
  output logic [15:0]       mul_a_re,
  output logic [15:0]       mul_a_im,
  output logic              mul_wide,
  output logic              mul_upper,
  input  logic [15:0]       mul_p_re,
  input  logic [15:0]       mul_p_im,
  output logic              mag_clear,
  output logic              mag_valid,
  output logic              mag_metric,
  output logic [31:0]       mag_point,
  output logic [8:0]        mag_bin,
  output logic [1:0]        mag_sf,
  output logic [7:0]        mag_threshold,
  output logic              mag_calc,
  input  logic [8:0]        mag_peak_bin,
  input  logic              mag_peak_ok,
  input  logic              mag_metric_valid,
  input  logic [3:0]        mag_metric_value,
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
  output logic              bin_last
);

  // The passes move only on advance, which drops while the sample writer takes the bank and
  // while a finished pair of bin words waits at the output. Tag stage d holds the access made
  // d advancing cycles ago, and every step of a pass is keyed to a fixed tag stage.

  typedef enum logic [1:0] {
    KIND_DECHIRP,
    KIND_PAIR,      // butterflies on word pairs, h >= 2
    KIND_SINGLE,    // butterflies within a word, h = 1
    KIND_LOG
  } kind_t;

  typedef enum logic [2:0] {
    IDLE,
    START,
    PASS,
    DRAIN,
    CALC,
    SUMMARY,
    SUMMARY_WAIT,
    LOG_WAIT
  } state_t;

  localparam int DRAIN_LAST = 11;   // the deepest tag stage in use is 9
  localparam int CALC_LAST  = 10;   // the peak test takes ten cycles

  // WINDOW
  state_t      state;
  kind_t       kind;
  logic [1:0]  chan;
  logic        half;
  logic [15:0] first_sample;
  logic [1:0]  sf;
  logic        down;
  logic [9:0]  cfo;
  logic [1:0]  last_served;
  logic [3:0]  level;           // log2 of h in a pair pass
  logic [7:0]  counter;
  logic [1:0]  slot;
  logic [3:0]  wait_count;

  logic [7:0]  words_last;      // N/2 - 1
  logic [7:0]  pairs_last;      // N/4 - 1
  logic [3:0]  groups_last;     // N/32 - 1

  always_comb begin
    case (sf)
      2'd0: begin
        words_last  = 8'd63;
        groups_last = 4'd3;
      end
      2'd1: begin
        words_last  = 8'd127;
        groups_last = 4'd7;
      end
      default: begin
        words_last  = 8'd255;
        groups_last = 4'd15;
      end
    endcase
  end

  assign pairs_last = words_last >> 1;

  // BIT REVERSAL OVER SF - 1 BITS
  function automatic logic [7:0] reverse_word(input logic [7:0] word, input logic [1:0] size);
    logic [7:0] reversed;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reversed[bit_index] = word[7 - bit_index];
    end
    reverse_word = reversed >> (2'd2 - size);
  endfunction

  // ISSUE
  logic       issue_read;
  logic       issue_y;
  logic       issue_last;
  logic [7:0] issue_word;
  logic [7:0] pair_mask;
  logic [7:0] pair_x;
  logic [7:0] pair_y;
  logic [9:0] twiddle_first;
  logic [9:0] twiddle_second;

  assign pair_mask      = (8'd1 << (level - 4'd1)) - 8'd1;
  assign pair_x         = ((counter & ~pair_mask) << 1) | (counter & pair_mask);
  assign pair_y         = pair_x | (pair_mask + 8'd1);
  assign twiddle_first  = {2'b00, counter & pair_mask} << (4'd10 - level);
  assign twiddle_second = twiddle_first + (10'd1 << (4'd9 - level));

  always_comb begin
    issue_read = 1'b0;
    issue_y    = 1'b0;
    issue_last = 1'b0;
    issue_word = counter;
    if (state == PASS) begin
      case (kind)
        KIND_PAIR: begin
          issue_read = !slot[1];
          issue_y    = slot[0];
          issue_word = slot[0] ? pair_y : pair_x;
          issue_last = slot[0] && (counter == pairs_last);
        end
        KIND_LOG: begin
          issue_read = !slot[0];
          issue_word = reverse_word(counter, sf);
          issue_last = (counter == words_last);
        end
        default: begin
          issue_read = !slot[0];
          issue_last = (counter == words_last);
        end
      endcase
    end
  end

  // TAG LINE
  logic [9:0]      tag_read;
  logic [9:0]      tag_y;
  logic [9:0][7:0] tag_word;

  // WRITE-BACK TAP
  // A dechirped word is complete at tag stage 8, a butterfly pair at 9 and 10, an in-word
  // butterfly at 6, which puts every write-back in a slot that has no read.
  logic        write_back;
  logic        write_sum;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] sum_word;
  logic [31:0] hold_point;

  always_comb begin
    write_back = 1'b0;
    write_sum  = 1'b0;
    write_word = tag_word[9];
    case (kind)
      KIND_DECHIRP: begin
        write_back = tag_read[8];
        write_word = tag_word[8];
      end
      KIND_PAIR: begin
        write_back = tag_read[9];
        write_sum  = !tag_y[9];
      end
      KIND_SINGLE: begin
        write_back = tag_read[6];
        write_sum  = 1'b1;
        write_word = tag_word[6];
      end
      default: begin
        write_back = 1'b0;
      end
    endcase
  end

  assign write_data = write_sum ? sum_word : {hold_point, mul_p_re, mul_p_im};

  // BANK ARBITRATION
  // A sample write takes its bank, and the transform waits a cycle if it is the same bank.
  // The banks share one write-data register, so a write-back of the transform also waits
  // for a sample write to another bank.
  logic        steal;
  logic        group_full;
  logic [3:0]  sample_select;
  logic [8:0]  sample_addr;
  logic        sample_odd;
  logic        op_en;
  logic        op_write;
  logic [8:0]  op_addr;
  logic [63:0] bank_data;

  assign steal   = wr_valid && (wr_chan == chan || write_back);
  assign advance = !steal && !group_full;

  // ADVANCING CLOCK
  logic advance_clk;

  clock_gate u_advance_gate (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(advance_clk));

  // BANK PORT
  logic sample_clk;
  logic bank_data_clk;
  logic bank_data_load;

  assign bank_data_load = wr_valid || (advance && write_back);

  clock_gate u_sample_gate (.clk(clk), .enable(wr_valid), .scan_en(scan_en), .gclk(sample_clk));
  clock_gate u_bank_data_gate (.clk(clk), .enable(bank_data_load), .scan_en(scan_en), .gclk(bank_data_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_select <= '0;
    end else begin
      sample_select <= wr_valid ? (4'b0001 << wr_chan) : 4'b0000;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_addr <= '0;
      sample_odd  <= 1'b0;
    end else begin
      sample_addr <= wr_addr;
      sample_odd  <= wr_odd;
    end
  end

  always_ff @(posedge bank_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else if (wr_valid) begin
      bank_data <= {wr_point, wr_point};
    end else begin
      bank_data <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_en    <= 1'b0;
      op_write <= 1'b0;
      op_addr  <= '0;
    end else if (advance) begin
      op_en    <= issue_read || write_back;
      op_write <= write_back;
      op_addr  <= {half, write_back ? write_word : issue_word};
    end else begin
      op_en <= 1'b0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_en[bank]    = sample_select[bank] || (op_en && chan == 2'(bank));
      bank_we[bank]    = sample_select[bank] || (op_en && op_write && chan == 2'(bank));
      bank_addr[bank]  = sample_select[bank] ? sample_addr : op_addr;
      bank_wdata[bank] = bank_data;
      if (sample_select[bank]) begin
        bank_wmask[bank] = sample_odd ? {32'h0, 32'hffff_ffff} : {32'hffff_ffff, 32'h0};
      end else begin
        bank_wmask[bank] = '1;
      end
    end
  end

  // READ RETURN QUEUE
  // Real time on the input side, advancing time on the output side. A read reaches stage 3
  // four advancing cycles after it is chosen, and no pass chooses more than two reads in
  // four cycles, so two entries cover every pattern of stalls.
  logic [1:0]      arrive;
  logic [63:0]     queue_head;
  logic [63:0]     queue_tail;
  logic [1:0]      queue_fill;
  logic            push;
  logic            pop;
  logic [1:0]      push_index;
  logic [63:0]     head;

  assign push       = arrive[1];
  assign pop        = advance && tag_read[3];
  assign push_index = queue_fill - {1'b0, pop};
  assign head       = queue_head;

  logic [1:0] queue_load;
  logic       head_clk;
  logic       tail_clk;

  assign queue_load[0] = (push && push_index == 2'd0) || pop;
  assign queue_load[1] = push && push_index == 2'd1;

  clock_gate u_head_gate (.clk(clk), .enable(queue_load[0]), .scan_en(scan_en), .gclk(head_clk));
  clock_gate u_tail_gate (.clk(clk), .enable(queue_load[1]), .scan_en(scan_en), .gclk(tail_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive     <= '0;
      queue_fill <= '0;
    end else begin
      arrive     <= {arrive[0], op_en && !op_write};
      queue_fill <= queue_fill + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else if (push && push_index == 2'd0) begin
      queue_head <= bank_rdata[chan];
    end else begin
      queue_head <= queue_tail;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else begin
      queue_tail <= bank_rdata[chan];
    end
  end

  // BUTTERFLY DATAPATH
  logic [63:0] x_word;
  logic [63:0] y_word;
  logic [63:0] sum_next;
  logic        sum_load;
  logic        hold_load;
  logic [31:0] multiplicand;

  function automatic logic [31:0] half_sum(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] re;
    logic [16:0] im;
    re       = {a[31], a[31:16]} + {b[31], b[31:16]};
    im       = {a[15], a[15:0]} + {b[15], b[15:0]};
    half_sum = {re[16:1], im[16:1]};
  endfunction

  function automatic logic [31:0] half_difference(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] re;
    logic [16:0] im;
    re              = {a[31], a[31:16]} - {b[31], b[31:16]};
    im              = {a[15], a[15:0]} - {b[15], b[15:0]};
    half_difference = {re[16:1], im[16:1]};
  endfunction

  always_comb begin
    if (kind == KIND_PAIR) begin
      sum_next = {half_sum(x_word[63:32], y_word[63:32]), half_sum(x_word[31:0], y_word[31:0])};
    end else begin
      sum_next = {half_sum(x_word[63:32], x_word[31:0]), half_difference(x_word[63:32], x_word[31:0])};
    end
  end

  // Dechirp points are fed at stages 4 and 5, one a cycle. A butterfly difference is fed over
  // two cycles, stages 3 and 4 for the high point and 5 and 6 for the low point. At stage 3 the
  // Y word is still at the queue head.
  logic [9:0]  y_read;
  logic        pair_high;
  logic [31:0] pair_x_point;
  logic [31:0] pair_y_point;

  assign y_read    = tag_read & tag_y;
  assign pair_high = y_read[3] || y_read[4];

  always_comb begin
    pair_x_point = pair_high ? x_word[63:32] : x_word[31:0];
    if (y_read[3]) begin
      pair_y_point = head[63:32];
    end else if (y_read[4]) begin
      pair_y_point = y_word[63:32];
    end else begin
      pair_y_point = y_word[31:0];
    end
  end

  always_comb begin
    case (kind)
      KIND_DECHIRP: multiplicand = tag_read[4] ? x_word[63:32] : x_word[31:0];
      KIND_PAIR:    multiplicand = half_difference(pair_x_point, pair_y_point);
      default:      multiplicand = '0;
    endcase
  end

  assign mul_a_re  = multiplicand[31:16];
  assign mul_a_im  = multiplicand[15:0];
  assign mul_wide  = (kind == KIND_PAIR);
  assign mul_upper = y_read[4] || y_read[6];
  assign sum_load  = tag_read[4] && ((kind == KIND_PAIR && tag_y[4]) || kind == KIND_SINGLE);
  assign hold_load = (kind == KIND_DECHIRP && tag_read[7]) || (kind == KIND_PAIR && tag_read[8] && tag_y[8]);

  logic x_clk;
  logic y_clk;
  logic sum_clk;
  logic hold_clk;
  logic x_load;
  logic y_load;

  assign x_load = advance && tag_read[3] && !tag_y[3];
  assign y_load = advance && y_read[3];

  clock_gate u_x_gate (.clk(clk), .enable(x_load), .scan_en(scan_en), .gclk(x_clk));
  clock_gate u_y_gate (.clk(clk), .enable(y_load), .scan_en(scan_en), .gclk(y_clk));
  clock_gate u_sum_gate (.clk(clk), .enable(advance && sum_load), .scan_en(scan_en), .gclk(sum_clk));
  clock_gate u_hold_gate (.clk(clk), .enable(advance && hold_load), .scan_en(scan_en), .gclk(hold_clk));

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read <= '0;
      tag_y    <= '0;
      tag_word <= '0;
    end else begin
      // Tags left by the last window's log pass would read as write-backs of the next one.
      if (state == IDLE) begin
        tag_read <= '0;
      end else begin
        tag_read <= {tag_read[8:0], issue_read};
      end
      tag_y    <= {tag_y[8:0], issue_y};
      tag_word <= {tag_word[8:0], issue_word};
    end
  end

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_word <= '0;
    end else begin
      x_word <= head;
    end
  end

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_word <= '0;
    end else begin
      y_word <= head;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= '0;
    end else begin
      sum_word <= sum_next;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_point <= '0;
    end else begin
      hold_point <= {mul_p_re, mul_p_im};
    end
  end

  // OSCILLATOR CONTROL
  // Twiddle phases are taken when the Y read is made, because the level moves on to the
  // next pass before that read reaches the oscillator.
  logic [9:0] twiddle_first_q;
  logic [9:0] twiddle_second_q;

  assign osc_chirp_load = (state == START);
  assign osc_chirp_step = (kind == KIND_DECHIRP) && (tag_read[3] || tag_read[4]);
  assign osc_phase_load = (kind == KIND_PAIR) && ((tag_read[1] && tag_y[1]) || (tag_read[3] && tag_y[3]));
  assign osc_phase      = (tag_read[3] && tag_y[3]) ? twiddle_second_q : twiddle_first_q;
  assign osc_sf         = sf;
  assign osc_cfo        = cfo;
  assign osc_down       = down && (kind == KIND_DECHIRP);

  logic twiddle_clk;

  clock_gate u_twiddle_gate (.clk(clk), .enable(advance && issue_read && issue_y), .scan_en(scan_en),
                             .gclk(twiddle_clk));

  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_first_q  <= '0;
      twiddle_second_q <= '0;
    end else begin
      twiddle_first_q  <= twiddle_first;
      twiddle_second_q <= twiddle_second;
    end
  end

  // LOG MAGNITUDE CONTROL
  // One point a cycle: the word's first point at stage 3 (log pass) or 5 (last butterflies),
  // its second point a cycle later. The second point's bin is the first's plus N/2.
  logic [8:0] half_bins;

  assign half_bins     = {1'b0, words_last} + 9'd1;
  assign mag_clear     = (state == START);
  assign mag_valid     = (kind == KIND_SINGLE && (tag_read[5] || tag_read[6]))
                         || (kind == KIND_LOG && (tag_read[3] || tag_read[4]));
  assign mag_metric    = (kind == KIND_LOG);
  assign mag_sf        = sf;

  always_comb begin
    if (kind == KIND_LOG) begin
      mag_point = tag_read[3] ? head[63:32] : x_word[31:0];
    end else begin
      mag_point = tag_read[5] ? sum_word[63:32] : sum_word[31:0];
    end
    if (tag_read[5]) begin
      mag_bin = {1'b0, reverse_word(tag_word[5], sf)};
    end else begin
      mag_bin = {1'b0, reverse_word(tag_word[6], sf)} + half_bins;
    end
  end

  assign mag_threshold = cfg_threshold[chan];
  assign mag_calc      = (state == CALC) && (wait_count == 4'd0);

  // BIN WORDS
  logic [63:0] bins_first;
  logic [63:0] bins_second;
  logic [3:0]  nibble;
  logic [3:0]  group;
  logic        out_second;
  logic        bins_done;
  logic        merge_first;
  logic        merge_second;
  logic [4:0]  bin_offset;      // N/32

  assign merge_first  = (kind == KIND_LOG) && tag_read[6];
  assign merge_second = (kind == KIND_LOG) && tag_read[7];
  assign bin_offset   = {1'b0, groups_last} + 5'd1;
  assign bin_valid    = group_full;
  assign bin_data     = out_second ? bins_second : bins_first;
  assign bin_word     = out_second ? ({1'b0, group} + bin_offset) : {1'b0, group};
  assign bin_last     = out_second && (group == groups_last);

  logic bins_first_clk;
  logic bins_second_clk;

  clock_gate u_bins_first_gate (.clk(clk), .enable(advance && merge_first), .scan_en(scan_en),
                                .gclk(bins_first_clk));
  clock_gate u_bins_second_gate (.clk(clk), .enable(advance && merge_second), .scan_en(scan_en),
                                 .gclk(bins_second_clk));

  // Metrics shift in from the top, so bin 0 of the group ends in bits 3 to 0.
  always_ff @(posedge bins_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_first <= '0;
    end else begin
      bins_first <= {mag_metric_value, bins_first[63:4]};
    end
  end

  always_ff @(posedge bins_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_second <= '0;
    end else begin
      bins_second <= {mag_metric_value, bins_second[63:4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble      <= '0;
      group       <= '0;
      out_second  <= 1'b0;
      group_full  <= 1'b0;
      bins_done   <= 1'b0;
    end else begin
      if (advance) begin
        if (state == START) begin
          nibble    <= '0;
          group     <= '0;
          bins_done <= 1'b0;
        end
        if (merge_second) begin
          nibble <= nibble + 4'd1;
          if (nibble == 4'd15) begin
            group_full <= 1'b1;
          end
        end
      end
      if (group_full && bin_ready) begin
        if (!out_second) begin
          out_second <= 1'b1;
        end else begin
          out_second <= 1'b0;
          group_full <= 1'b0;
          group      <= group + 4'd1;
          if (group == groups_last) begin
            bins_done <= 1'b1;
          end
        end
      end
    end
  end

  // CHANNEL CHOICE
  logic       any_pending;
  logic [1:0] pick;

  always_comb begin
    pick        = last_served;
    any_pending = |window_pending;
    for (int step = 4; step >= 1; step--) begin
      if (window_pending[last_served + 2'(step)]) begin
        pick = last_served + 2'(step);
      end
    end
  end

  assign take      = (state == IDLE) && advance && any_pending;
  assign take_chan = pick;
  assign free      = (state == LOG_WAIT) && advance && bins_done;
  assign free_chan = chan;

  // SEQUENCER
  logic summary_load;

  assign summary_load = (state == SUMMARY) && advance && !win_valid;

  logic window_clk;

  clock_gate u_window_gate (.clk(clk), .enable(take), .scan_en(scan_en), .gclk(window_clk));

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan         <= '0;
      half         <= 1'b0;
      first_sample <= '0;
      sf           <= '0;
      down         <= 1'b0;
      cfo          <= '0;
      last_served  <= '0;
    end else begin
      chan         <= pick;
      half         <= window_half[pick];
      first_sample <= window_start[pick];
      sf           <= window_sf[pick];
      down         <= trk_down[pick];
      cfo          <= trk_cfo[pick];
      last_served  <= pick;
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      kind       <= KIND_DECHIRP;
      level      <= '0;
      counter    <= '0;
      slot       <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (any_pending) begin
            kind  <= KIND_DECHIRP;
            state <= START;
          end
        end

        START: begin
          counter <= '0;
          slot    <= '0;
          state   <= PASS;
        end

        PASS: begin
          slot <= slot + 2'd1;
          if (issue_read && (kind != KIND_PAIR || issue_y)) begin
            counter <= counter + 8'd1;
          end
          if (issue_read && issue_last) begin
            counter    <= '0;
            wait_count <= '0;
            case (kind)
              KIND_PAIR: begin
                if (level == 4'd1) begin
                  state <= DRAIN;
                end else begin
                  level <= level - 4'd1;
                end
              end
              KIND_LOG: state <= LOG_WAIT;
              default:  state <= DRAIN;
            endcase
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(DRAIN_LAST)) begin
            wait_count <= '0;
            slot       <= '0;
            case (kind)
              KIND_DECHIRP: begin
                kind  <= KIND_PAIR;
                level <= {2'b00, sf} + 4'd6;
                state <= PASS;
              end
              KIND_PAIR: begin
                kind  <= KIND_SINGLE;
                state <= PASS;
              end
              default: state <= CALC;
            endcase
          end
        end

        CALC: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(CALC_LAST)) begin
            state <= SUMMARY;
          end
        end

        SUMMARY: begin
          if (!win_valid) begin
            state <= SUMMARY_WAIT;
          end
        end

        SUMMARY_WAIT: begin
          if (!win_valid) begin
            kind    <= KIND_LOG;
            counter <= '0;
            state   <= PASS;
          end
        end

        default: begin
          if (bins_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // WINDOW SUMMARY
  // A lost window is reported only when no window sits between its summary and its last
  // bin word, and only once the channel's older window has left the transform.
  logic       summary_busy;
  logic [3:0] lost_ready;
  logic       lost_load;
  logic [1:0] lost_pick;

  assign summary_busy = (state == SUMMARY) || (state == SUMMARY_WAIT) || (state == LOG_WAIT)
                        || (state == PASS && kind == KIND_LOG);
  assign lost_ready   = window_lost & ~window_held;
  assign lost_load    = !win_valid && !summary_busy && (|lost_ready);

  always_comb begin
    lost_pick = 2'd0;
    for (int lost_chan = 3; lost_chan >= 0; lost_chan--) begin
      if (lost_ready[lost_chan]) begin
        lost_pick = 2'(lost_chan);
      end
    end
  end

  assign lost_clear = lost_load ? (4'b0001 << lost_pick) : 4'b0000;

  logic summary_clk;

  clock_gate u_summary_gate (.clk(clk), .enable(summary_load || lost_load), .scan_en(scan_en),
                             .gclk(summary_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (summary_load || lost_load) begin
      win_valid <= 1'b1;
    end else if (win_ready) begin
      win_valid <= 1'b0;
    end
  end

  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_chan     <= '0;
      win_mode     <= 1'b0;
      win_start    <= '0;
      win_peak_bin <= '0;
      win_peak_ok  <= 1'b0;
      win_lost     <= 1'b0;
    end else if (summary_load) begin
      win_chan     <= chan;
      win_mode     <= down;
      win_start    <= first_sample;
      win_peak_bin <= mag_peak_bin;
      win_peak_ok  <= mag_peak_ok;
      win_lost     <= 1'b0;
    end else begin
      win_chan     <= lost_pick;
      win_mode     <= 1'b0;
      win_start    <= '0;
      win_peak_bin <= '0;
      win_peak_ok  <= 1'b0;
      win_lost     <= 1'b1;
    end
  end

  // CHECKS
  slot_free: assert property (@(posedge clk) disable iff (!rst_n) !(issue_read && write_back));
  queue_in:  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && queue_fill == 2'd2));
  queue_out: assert property (@(posedge clk) disable iff (!rst_n) !(pop && queue_fill == 2'd0));
  metric_in: assert property (@(posedge clk) disable iff (!rst_n)
                             !(advance && (merge_first || merge_second) && !mag_metric_valid));

endmodule
