// Sync tracker: packet detection, offsets and storage decisions for four channels.
module sync_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // configuration
  input  logic [3:0]       cfg_enable,
  input  logic [3:0][1:0]  cfg_sf,
  input  logic [3:0][1:0]  cfg_cr,
  input  logic [3:0][7:0]  cfg_length,
  input  logic [3:0][3:0]  cfg_preamble,
  input  logic [3:0][7:0]  cfg_sync,
  input  logic [3:0][15:0] cfg_timeout,
  input  logic [3:0]       cfg_write,
  // window summaries
  input  logic             win_valid,
  output logic             win_ready,
  input  logic [1:0]       win_chan,
  input  logic             win_mode,
  input  logic [15:0]      win_start,
  input  logic [8:0]       win_peak_bin,
  input  logic             win_peak_ok,
  input  logic             win_lost,
  // window engine controls
  output logic [3:0]       trk_down,
  output logic [3:0][9:0]  trk_cfo,
  output logic             realign_valid,
  output logic [1:0]       realign_chan,
  output logic [15:0]      realign_start,
  input  logic [3:0]       realign_miss,
  // bin-store manager
  input  logic [6:0]       slots_free,
  input  logic             desc_free,
  input  logic [2:0]       desc_next,
  input  logic [7:0]       desc_linked,
  input  logic             bins_busy,
  output logic             lock_valid,
  output logic [2:0]       lock_id,
  output logic [1:0]       lock_chan,
  output logic [1:0]       lock_sf,
  output logic [1:0]       lock_cr,
  output logic [7:0]       lock_length,
  output logic [6:0]       lock_symbols,
  output logic [9:0]       lock_cfo,
  output logic             release_valid,
  output logic [2:0]       release_id,
  output logic             window_valid,
  output logic             window_store,
  output logic [1:0]       window_chan,
  output logic [2:0]       window_id,
  output logic             window_final,
  // status and events
  output logic [3:0][2:0]  chan_state,
  output logic [3:0][7:0]  chan_cfo,
  output logic             ev_packet_lost,
  output logic             ev_abort
);

  localparam logic [2:0] ST_IDLE     = 3'd0;
  localparam logic [2:0] ST_SEARCH   = 3'd1;
  localparam logic [2:0] ST_PREAMBLE = 3'd2;
  localparam logic [2:0] ST_SYNC     = 3'd3;
  localparam logic [2:0] ST_DOWN     = 3'd4;
  localparam logic [2:0] ST_ALIGN    = 3'd5;
  localparam logic [2:0] ST_DATA     = 3'd6;

  localparam logic [3:0] LAST_STEP = 4'd12;

  // CHANNEL STATE
  logic [3:0][2:0]  state;
  logic [3:0][6:0]  count;      // preamble windows in SEARCH, symbol index in ALIGN and DATA
  logic [3:0][8:0]  reference;  // last peak in SEARCH, the preamble peak from PREAMBLE to DOWN
  logic [3:0][15:0] expected;   // start of the next data symbol's window
  logic [3:0][6:0]  total;      // symbols of the locked packet
  logic [3:0][2:0]  packet_id;
  logic [3:0][7:0]  lock_cfo_byte;
  logic [3:0][23:0] timer;
  logic [3:0]       write_flag;
  logic [3:0]       miss_flag;
  logic [3:0]       expire_flag;

  assign chan_state = state;
  assign chan_cfo   = lock_cfo_byte;

  // The offset of the last lock is a signed byte, since |c| < N/4, and it is applied only
  // while its packet is held.
  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      trk_down[ch] = (state[ch] == ST_DOWN);
      if ((state[ch] == ST_ALIGN) || (state[ch] == ST_DATA)) begin
        trk_cfo[ch] = {{2{lock_cfo_byte[ch][7]}}, lock_cfo_byte[ch]};
      end else begin
        trk_cfo[ch] = '0;
      end
    end
  end

  // SEQUENCER
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_LOAD,
    SEQ_CALC,
    SEQ_DECIDE
  } seq_t;

  seq_t       seq;
  logic [3:0] step;

  // CHANNEL EVENTS
  logic [3:0] event_pending;
  logic       event_any;
  logic [1:0] event_chan;

  always_comb begin
    event_chan = '0;
    for (int ch = 3; ch >= 0; ch--) begin
      event_pending[ch] = (cfg_enable[ch] == (state[ch] == ST_IDLE))
                        || write_flag[ch] || miss_flag[ch] || expire_flag[ch];
      if (event_pending[ch]) begin
        event_chan = 2'(ch);
      end
    end
  end

  assign event_any = (event_pending != '0);
  // No summary is taken while in reset. The manager sees a window context one cycle after
  // DECIDE, so bins_busy is late by one.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign win_ready = running && (seq == SEQ_IDLE) && !event_any && !bins_busy && !window_valid;

  logic accept;
  logic event_go;

  assign accept   = win_valid && win_ready;
  assign event_go = (seq == SEQ_IDLE) && event_any;

  // SUMMARY
  logic [1:0]  sum_chan;
  logic        sum_mode;
  logic [15:0] sum_start;
  logic [8:0]  sum_peak;
  logic        sum_ok;
  logic        sum_lost;

  // Every gate in this unit also opens while rst_n is low, so that the reset value is loaded on
  // a clock edge even where a simulator misses the reset edge at time zero.
  logic summary_clk;

  clock_gate u_summary_gate (
    .clk     (clk),
    .enable  (accept || !rst_n),
    .scan_en (scan_en),
    .gclk    (summary_clk)
  );

  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_chan  <= '0;
      sum_mode  <= 1'b0;
      sum_start <= '0;
      sum_peak  <= '0;
      sum_ok    <= 1'b0;
      sum_lost  <= 1'b0;
    end else begin
      sum_chan  <= win_chan;
      sum_mode  <= win_mode;
      sum_start <= win_start;
      sum_peak  <= win_peak_bin;
      sum_ok    <= win_peak_ok;
      sum_lost  <= win_lost;
    end
  end

  // CHANNEL UNDER DECISION
  // Only the sequencer changes a channel's state, so these selects stay still from LOAD to
  // DECIDE. A configuration written meanwhile is followed by its own event.
  logic [2:0]  work_state;
  logic [6:0]  work_count;
  logic [8:0]  work_reference;
  logic [15:0] work_expected;
  logic [6:0]  work_total;
  logic [2:0]  work_id;
  logic [1:0]  work_sf;
  logic [1:0]  work_cr;
  logic [7:0]  work_length;
  logic [3:0]  work_preamble;
  logic [3:0]  work_sync_high;
  logic [3:0]  work_sync_low;

  assign work_state     = state[sum_chan];
  assign work_count     = count[sum_chan];
  assign work_reference = reference[sum_chan];
  assign work_expected  = expected[sum_chan];
  assign work_total     = total[sum_chan];
  assign work_id        = packet_id[sum_chan];
  // Code 3 is reserved and is taken as SF9.
  assign work_sf        = (cfg_sf[sum_chan] == 2'd3) ? 2'd2 : cfg_sf[sum_chan];
  assign work_cr        = cfg_cr[sum_chan];
  assign work_length    = cfg_length[sum_chan];
  // Counts of 0 and 1 act as 2.
  assign work_preamble  = (cfg_preamble[sum_chan] < 4'd2) ? 4'd2 : cfg_preamble[sum_chan];
  assign work_sync_high = cfg_sync[sum_chan][7:4];
  assign work_sync_low  = cfg_sync[sum_chan][3:0];

  // SYMBOL SIZE
  logic [8:0]  bin_mask;       // N - 1
  logic [9:0]  symbol_length;  // N
  logic [11:0] data_offset;    // 9N/4
  logic [3:0]  sf_value;

  always_comb begin
    case (work_sf)
      2'd0: begin
        bin_mask      = 9'h07f;
        symbol_length = 10'd128;
        data_offset   = 12'd288;
        sf_value      = 4'd7;
      end
      2'd1: begin
        bin_mask      = 9'h0ff;
        symbol_length = 10'd256;
        data_offset   = 12'd576;
        sf_value      = 4'd8;
      end
      default: begin
        bin_mask      = 9'h1ff;
        symbol_length = 10'd512;
        data_offset   = 12'd1152;
        sf_value      = 4'd9;
      end
    endcase
  end

  // PEAK TESTS AND OFFSETS
  // A chain of registers that settles one stage a cycle while the divider runs, since the
  // channel under decision and the summary stay still for the whole calculation.
  logic [8:0]  peak;
  logic [8:0]  peak_step;        // peak - reference
  logic [7:0]  half_sum;         // ((reference + peak) mod N) / 2
  logic        start_match;
  logic        near_reference;
  logic        near_high;
  logic        near_low;
  logic [8:0]  high_step;
  logic [8:0]  low_step;
  logic [9:0]  offset_c;         // frequency offset in bins, signed
  logic [8:0]  lag_d;
  logic [9:0]  lag_e;            // signed
  logic [15:0] data_start;

  assign peak      = sum_peak & bin_mask;
  assign high_step = (peak_step - {2'd0, work_sync_high, 3'd0}) & bin_mask;
  assign low_step  = (peak_step - {2'd0, work_sync_low, 3'd0}) & bin_mask;

  // The chain also runs in LOAD. Its inputs are already still then, and it has settled long
  // before DECIDE.
  logic calc_enable;
  logic calc_clk;

  assign calc_enable = (seq == SEQ_LOAD) || (seq == SEQ_CALC);

  clock_gate u_calc_gate (
    .clk     (clk),
    .enable  (calc_enable || !rst_n),
    .scan_en (scan_en),
    .gclk    (calc_clk)
  );

  always_ff @(posedge calc_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_step      <= '0;
      half_sum       <= '0;
      start_match    <= 1'b0;
      near_reference <= 1'b0;
      near_high      <= 1'b0;
      near_low       <= 1'b0;
      offset_c       <= '0;
      lag_d          <= '0;
      lag_e          <= '0;
      data_start     <= '0;
    end else begin
      peak_step      <= (peak - work_reference) & bin_mask;
      half_sum       <= 8'(((work_reference + peak) & bin_mask) >> 1);
      start_match    <= (sum_start == work_expected);

      near_reference <= (peak_step == 9'd0) || (peak_step == 9'd1) || (peak_step == bin_mask);
      near_high      <= (high_step == 9'd0) || (high_step == 9'd1) || (high_step == bin_mask);
      near_low       <= (low_step == 9'd0) || (low_step == 9'd1) || (low_step == bin_mask);

      if ({2'd0, half_sum} < {2'd0, symbol_length[9:2]}) begin
        offset_c <= {2'd0, half_sum};
      end else begin
        offset_c <= {2'd0, half_sum} - {1'b0, symbol_length[9:1]};
      end

      lag_d <= (work_reference - offset_c[8:0]) & bin_mask;

      if ({1'b0, lag_d} < {1'b0, symbol_length[9:1]}) begin
        lag_e <= {1'b0, lag_d};
      end else begin
        lag_e <= {1'b0, lag_d} - symbol_length;
      end

      data_start <= sum_start + {4'd0, data_offset} - {{6{lag_e[9]}}, lag_e};
    end
  end

  // PACKET LENGTH
  // Blocks are ceil(2 (L + 2) / SF), found by a restoring division of ten steps.
  logic [9:0] quotient;
  logic [3:0] remainder;
  logic [4:0] trial;
  logic [6:0] blocks;
  logic [9:0] symbols;
  logic       room;

  assign trial = {remainder, quotient[9]};

  always_ff @(posedge calc_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient  <= '0;
      remainder <= '0;
      blocks    <= '0;
      symbols   <= '0;
      room      <= 1'b0;
    end else if (seq == SEQ_LOAD) begin
      quotient  <= {1'b0, work_length, 1'b0} + 10'd4;
      remainder <= '0;
    end else begin
      if (step < 4'd10) begin
        if (trial >= {1'b0, sf_value}) begin
          remainder <= 4'(trial - {1'b0, sf_value});
          quotient  <= {quotient[8:0], 1'b1};
        end else begin
          remainder <= trial[3:0];
          quotient  <= {quotient[8:0], 1'b0};
        end
      end

      blocks <= quotient[6:0] + {6'd0, (remainder != 4'd0)};

      case (work_cr)
        2'd0:    symbols <= {1'b0, blocks, 2'd0} + {3'd0, blocks};
        2'd1:    symbols <= {1'b0, blocks, 2'd0} + {2'd0, blocks, 1'b0};
        2'd2:    symbols <= {blocks, 3'd0} - {3'd0, blocks};
        default: symbols <= {blocks, 3'd0};
      endcase

      // Frees during the calculation only raise slots_free, so a stale compare is safe.
      room <= (symbols <= 10'd96) && (symbols[6:0] <= slots_free) && desc_free;
    end
  end

  // DECISION
  logic        peak_up;
  logic        decide_go;
  logic [2:0]  next_state;
  logic [6:0]  next_count;
  logic [8:0]  next_reference;
  logic        do_lock;
  logic        do_store;
  logic        do_final;
  logic        do_release;
  logic        do_lost;
  logic        do_abort;
  logic        do_window;
  logic [6:0]  window_index;

  // Only SEARCH reads the peak test. A window transformed in down mode is never taken as
  // an upchirp, and only such a window completes DOWN.
  assign peak_up      = sum_ok && !sum_mode;
  assign window_index = work_count + 7'd1;

  always_comb begin
    next_state     = work_state;
    next_count     = work_count;
    next_reference = work_reference;
    do_lock        = 1'b0;
    do_store       = 1'b0;
    do_final       = 1'b0;
    do_release     = 1'b0;
    do_lost        = 1'b0;
    do_abort       = 1'b0;
    do_window      = !sum_lost;

    // A lost window ends any detection in progress. Only a locked packet counts as aborted.
    if (sum_lost) begin
      if (work_state != ST_IDLE) begin
        next_state = ST_SEARCH;
        next_count = '0;
      end
      if ((work_state == ST_ALIGN) || (work_state == ST_DATA)) begin
        do_release = 1'b1;
        do_abort   = 1'b1;
      end
    end else begin
      case (work_state)
        ST_SEARCH: begin
          next_reference = peak;
          if (!peak_up) begin
            next_count = '0;
          end else if ((work_count != 7'd0) && near_reference) begin
            next_count = work_count + 7'd1;
          end else begin
            next_count = 7'd1;
          end
          if (peak_up && (next_count >= {3'd0, work_preamble})) begin
            next_state = ST_PREAMBLE;
            next_count = '0;
          end
        end

        ST_PREAMBLE: begin
          if (!sum_mode && near_reference) begin
            next_state = ST_PREAMBLE;
          end else if (!sum_mode && near_high) begin
            next_state = ST_SYNC;
          end else begin
            next_state     = ST_SEARCH;
            next_count     = {6'd0, peak_up};
            next_reference = peak;
          end
        end

        ST_SYNC: begin
          if (!sum_mode && near_low) begin
            next_state = ST_DOWN;
          end else begin
            next_state     = ST_SEARCH;
            next_count     = {6'd0, peak_up};
            next_reference = peak;
          end
        end

        ST_DOWN: begin
          next_count = '0;
          if (sum_mode && room) begin
            next_state = ST_ALIGN;
            do_lock    = 1'b1;
          end else if (sum_mode) begin
            next_state = ST_SEARCH;
            do_lost    = 1'b1;
          end else begin
            next_state     = ST_SEARCH;
            next_count     = {6'd0, peak_up};
            next_reference = peak;
          end
        end

        // Windows off the data grid are not stored. If the grid is lost, the timeout ends
        // the packet.
        ST_ALIGN, ST_DATA: begin
          if (start_match) begin
            do_store   = 1'b1;
            next_state = ST_DATA;
            next_count = window_index;
            if (window_index == work_total) begin
              do_final   = 1'b1;
              next_state = ST_SEARCH;
              next_count = '0;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // A store waits until the lock's chain of slots is built.
  assign decide_go = (seq == SEQ_DECIDE) && !(do_store && !desc_linked[work_id]);

  // EVENT DECISION
  logic [2:0] event_state;
  logic       event_locked;
  logic [2:0] event_next;
  logic       event_abort;
  logic       event_lost;

  assign event_state  = state[event_chan];
  assign event_locked = (event_state == ST_ALIGN) || (event_state == ST_DATA);

  // A configuration write or a timeout before the lock restarts the search without counting
  // an abort, since no packet is held yet.

  always_comb begin
    event_next  = event_state;
    event_abort = 1'b0;
    event_lost  = 1'b0;
    if (!cfg_enable[event_chan]) begin
      event_next  = ST_IDLE;
      event_abort = event_locked;
    end else if (event_state == ST_IDLE) begin
      event_next = ST_SEARCH;
    end else if (miss_flag[event_chan] && (event_state == ST_ALIGN)) begin
      event_next = ST_SEARCH;
      event_lost = 1'b1;
    end else if (write_flag[event_chan]) begin
      event_next  = ST_SEARCH;
      event_abort = event_locked;
    end else if (expire_flag[event_chan] && (event_state != ST_SEARCH)) begin
      event_next  = ST_SEARCH;
      event_abort = event_locked;
    end
  end

  // SEQUENCER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq  <= SEQ_IDLE;
      step <= '0;
    end else begin
      case (seq)
        SEQ_IDLE: begin
          if (accept) begin
            seq <= SEQ_LOAD;
          end
        end
        SEQ_LOAD: begin
          seq  <= SEQ_CALC;
          step <= '0;
        end
        SEQ_CALC: begin
          step <= step + 4'd1;
          if (step == LAST_STEP) begin
            seq <= SEQ_DECIDE;
          end
        end
        default: begin
          if (decide_go) begin
            seq <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // CHANNEL UPDATES
  // One channel is written at a time, so the next values are formed once and each channel's
  // gates pick the cycles in which they apply to it.
  logic        event_restart;
  logic [2:0]  update_state;
  logic [6:0]  update_count;
  logic [15:0] update_expected;

  assign event_restart   = (event_next != event_state) || write_flag[event_chan];
  assign update_state    = event_go ? event_next : next_state;
  assign update_count    = event_go ? 7'd0 : next_count;
  assign update_expected = do_lock ? data_start : work_expected + {6'd0, symbol_length};

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic event_here;
    logic decide_here;
    logic track_clk;
    logic reference_clk;
    logic expected_clk;
    logic lock_clk;

    assign event_here  = event_go && (event_chan == 2'(ch));
    assign decide_here = decide_go && (sum_chan == 2'(ch));

    // An event that leaves the state as it is only clears its flags.
    clock_gate u_track_gate (
      .clk     (clk),
      .enable  ((event_here && event_restart) || decide_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (track_clk)
    );

    clock_gate u_reference_gate (
      .clk     (clk),
      .enable  (decide_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (reference_clk)
    );

    clock_gate u_expected_gate (
      .clk     (clk),
      .enable  ((decide_here && (do_lock || do_store)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (expected_clk)
    );

    clock_gate u_lock_gate (
      .clk     (clk),
      .enable  ((decide_here && do_lock) || !rst_n),
      .scan_en (scan_en),
      .gclk    (lock_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        state[ch] <= '0;
        count[ch] <= '0;
      end else begin
        state[ch] <= update_state;
        count[ch] <= update_count;
      end
    end

    always_ff @(posedge reference_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference[ch] <= '0;
      end else begin
        reference[ch] <= next_reference;
      end
    end

    always_ff @(posedge expected_clk or negedge rst_n) begin
      if (!rst_n) begin
        expected[ch] <= '0;
      end else begin
        expected[ch] <= update_expected;
      end
    end

    always_ff @(posedge lock_clk or negedge rst_n) begin
      if (!rst_n) begin
        total[ch]         <= '0;
        packet_id[ch]     <= '0;
        lock_cfo_byte[ch] <= '0;
      end else begin
        total[ch]         <= symbols[6:0];
        packet_id[ch]     <= desc_next;
        lock_cfo_byte[ch] <= offset_c[7:0];
      end
    end
  end

  // FLAGS AND TIMEOUT
  // The timer counts core cycles since the channel's last window while it is past SEARCH. It
  // stops in IDLE and SEARCH instead of being cleared there, because a channel leaves SEARCH
  // only by a decision, whose LOAD clears the timer first. The timeout is met when the count
  // reaches or passes the limit, since the host may lower CH_TIMEOUT below the count.
  logic [3:0]       timer_load;
  logic [3:0]       timer_clear;
  logic [3:0]       timer_count;
  logic [3:0][23:0] timer_next;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      timer_next[ch]  = timer[ch] + 24'd1;
      timer_load[ch]  = (seq == SEQ_LOAD) && (sum_chan == 2'(ch));
      timer_clear[ch] = timer_load[ch] || (cfg_timeout[ch] == 16'd0);
      timer_count[ch] = (state[ch] != ST_IDLE) && (state[ch] != ST_SEARCH) && !expire_flag[ch];
    end
  end

  for (genvar ch = 0; ch < 4; ch++) begin : g_timer
    logic timer_clk;

    clock_gate u_timer_gate (
      .clk     (clk),
      .enable  (timer_load[ch] || timer_count[ch] || !rst_n),
      .scan_en (scan_en),
      .gclk    (timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer[ch] <= '0;
      end else if (timer_clear[ch]) begin
        timer[ch] <= '0;
      end else begin
        timer[ch] <= timer_next[ch];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flag  <= '0;
      miss_flag   <= '0;
      expire_flag <= '0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        if (event_go && (event_chan == 2'(ch))) begin
          write_flag[ch]  <= 1'b0;
          miss_flag[ch]   <= 1'b0;
          expire_flag[ch] <= 1'b0;
        end
        if (cfg_write[ch]) begin
          write_flag[ch] <= 1'b1;
        end
        if (realign_miss[ch]) begin
          miss_flag[ch] <= 1'b1;
        end
        if (timer_load[ch]) begin
          expire_flag[ch] <= 1'b0;
        end else if (timer_count[ch] && !timer_clear[ch]
                     && (timer_next[ch] >= {cfg_timeout[ch], 8'd0})) begin
          expire_flag[ch] <= 1'b1;
        end
      end
    end
  end

  // REQUESTS AND EVENTS
  // These fields are taken straight from the calculation, because it holds them from CALC until
  // the next LOAD and no summary is accepted while window_valid is high. Every reader samples
  // them only with its valid.
  assign lock_chan     = sum_chan;
  assign lock_symbols  = symbols[6:0];
  assign lock_cfo      = offset_c;
  assign window_chan   = sum_chan;
  assign realign_valid = lock_valid;
  assign realign_chan  = sum_chan;
  assign realign_start = data_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid     <= 1'b0;
      lock_id        <= '0;
      lock_sf        <= '0;
      lock_cr        <= '0;
      lock_length    <= '0;
      window_valid   <= 1'b0;
      window_store   <= 1'b0;
      window_id      <= '0;
      window_final   <= 1'b0;
      release_valid  <= 1'b0;
      release_id     <= '0;
      ev_packet_lost <= 1'b0;
      ev_abort       <= 1'b0;
    end else begin
      lock_valid     <= decide_go && do_lock;
      lock_id        <= desc_next;
      lock_sf        <= work_sf;
      lock_cr        <= work_cr;
      lock_length    <= work_length;
      window_valid   <= decide_go && do_window;
      window_store   <= do_store;
      window_id      <= work_id;
      window_final   <= do_final;
      release_valid  <= (event_go && (event_abort || event_lost)) || (decide_go && do_release);
      release_id     <= event_go ? packet_id[event_chan] : work_id;
      ev_packet_lost <= (event_go && event_lost) || (decide_go && do_lost);
      ev_abort       <= (event_go && event_abort) || (decide_go && do_abort);
    end
  end

  // CHECKS
  lock_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(decide_go && do_lock) || (desc_free && (symbols <= 10'd96)));

  decide_one_source: assert property (@(posedge clk) disable iff (!rst_n)
    !(event_go && decide_go));

endmodule
