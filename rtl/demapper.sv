// Soft demapper: prior sums added to bin metrics, per-bit compare trees and extrinsic likelihoods.
module demapper #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    sf_code,         // 0 SF7, 1 SF8, 2 SF9
  input  logic                          zero_priors,     // pass 1
  // group stream, in the cycle of its bin-word read
  input  logic                          grp_valid,
  input  logic                          grp_first,       // first group of a symbol
  input  logic                          grp_last,        // last group of a symbol
  input  logic [5:0]                    grp_index,
  input  logic [2:0]                    grp_symbol,      // symbol j within its block
  input  logic                          grp_parity,      // block parity
  input  logic                          grp_pass_first,
  input  logic                          grp_pass_last,
  // bin words, four cycles after the read
  input  logic [64*((LANES+15)/16)-1:0] bin_data,
  input  logic                          bin_data_valid,
  // prefetched prior words, in the cycle of their read data
  input  logic                          pf_valid,
  input  logic                          pf_parity,
  input  logic [3:0]                    pf_codeword,     // r of word SF b + r
  input  logic [63:0]                   pf_data,
  // extrinsic likelihoods of one symbol
  output logic                          ext_valid,
  output logic [62:0]                   ext_row,         // bit i in bits 7i+6 .. 7i
  output logic                          ext_pass_first,
  output logic                          ext_pass_last
);

  localparam int BITS   = $clog2(LANES);     // lane index bits q
  localparam int LOW    = BITS - 1;          // gray bits fixed by the lane
  localparam int SUMS   = 1 << LOW;          // prior sums over the fixed bits
  localparam int GROUPS = LANES / 8;         // eight-slot groups of the first tree stage
  localparam int HALVES = (GROUPS > 1) ? GROUPS / 2 : 1;
  localparam int DEPTH  = 8;                 // read to likelihood output

  typedef logic signed [6:0]  prior_t;
  typedef logic signed [10:0] metric_t;

  // Slots of one group differ only in the metric and the priors of the lane bits, so a
  // difference of LOCAL bits orders them.
  localparam int LOCAL = $clog2(16 + 64 * BITS) + 1;

  function automatic metric_t max2(input metric_t a, input metric_t b);
    logic [LOCAL-1:0] difference;
    difference = LOCAL'(a) - LOCAL'(b);
    return difference[LOCAL-1] ? b : a;
  endfunction

  function automatic logic [5:0] gray6(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [3:0] sf;

  assign sf = 4'd7 + {2'b0, sf_code};

  // REQUEST PIPELINE
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [5:0] index;
    logic       pass_first;
    logic       pass_last;
  } tag_t;

  tag_t       tag [1:DEPTH];
  tag_t       tag_in;
  logic [2:0] symbol_pipe [1:3];

  assign tag_in = '{valid: grp_valid, first: grp_first, last: grp_last, index: grp_index,
                    pass_first: grp_pass_first, pass_last: grp_pass_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= DEPTH; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[1] <= tag_in;
      for (int s = 2; s <= DEPTH; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    symbol_pipe[1] <= grp_symbol;
    symbol_pipe[2] <= symbol_pipe[1];
    symbol_pipe[3] <= symbol_pipe[2];
  end

  logic block_start;
  logic symbol_start;

  assign symbol_start = tag[3].valid && tag[3].first;
  assign block_start  = symbol_start && (symbol_pipe[3] == 3'd0);

  // PRIOR BANK
  // Every prefetched word shifts each row one column down, circularly over SF columns, and row j
  // takes its field at column j - 1 (row 0 at column SF - 1). Once the block's SF words are in,
  // field j of word r sits at column (r + j) mod SF of row j, so a symbol's priors are one row.
  prior_t bank [8][9];
  logic   bank_clk;

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (pf_valid),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 9; c++) begin
        if ((j == 0) ? (5'(c) + 5'd1 >= 5'(sf)) : (c == j - 1)) begin
          bank[j][c] <= pf_data[7*j +: 7];
        end else if ((5'(c) + 5'd1 >= 5'(sf)) || (c == 8)) begin
          bank[j][c] <= bank[j][0];
        end else begin
          bank[j][c] <= bank[j][c + 1];
        end
      end
    end
  end

  // BLOCK ROWS
  // Rows 1 to 7 are copied when the block's first row is taken, three cycles after its first
  // group. The first prefetch write of the next block comes at that edge at the earliest, and
  // the copy still takes the old contents.
  prior_t bank_block [1:7][9];
  logic   block_clk;

  clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_start),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int j = 1; j < 8; j++) begin
      bank_block[j] <= bank[j];
    end
  end

  // SYMBOL PRIORS
  // Priors at or above SF are never added, because no gray code of the symbol has those bits.
  prior_t     row_lane [9];
  logic [4:0] row_final [9];               // low bits, enough for the extrinsic value
  logic       row_clk;
  logic       final_clk;

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (symbol_start),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  prior_t rows [8][9];

  always_comb begin
    rows[0] = bank[0];
    for (int j = 1; j < 8; j++) begin
      rows[j] = bank_block[j];
    end
  end

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 9; i++) begin
      row_lane[i] <= zero_priors ? 7'sd0 : rows[symbol_pipe[3]][i];
    end
  end

  clock_gate u_final_gate (
    .clk     (clk),
    .enable  (tag[4].valid && tag[4].last),
    .scan_en (scan_en),
    .gclk    (final_clk)
  );

  always_ff @(posedge final_clk) begin
    for (int i = 0; i < 9; i++) begin
      row_final[i] <= row_lane[i][4:0];
    end
  end

  // WORD SUMS
  // Tree slot half b carries gray bit q-1 equal to b, and the bits above are gray(u). The upper
  // sum changes by one prior from one group to the next, because the groups of a symbol come in
  // consecutive cycles.
  typedef logic signed [9:0] word_sum_t;

  word_sum_t word_sum [2];

  always_ff @(posedge clk) begin
    logic [5:0] code;
    logic [5:0] lowest;
    prior_t     step;
    word_sum_t  upper_sum;
    code   = gray6(tag[4].index);
    lowest = tag[4].index & (~tag[4].index + 6'd1);
    step   = '0;
    for (int t = 0; t < 9 - BITS; t++) begin
      step = step | (lowest[t] ? row_lane[BITS + t] : 7'sd0);
    end
    if (tag[4].first) begin
      upper_sum = '0;
    end else if (|(lowest & code)) begin
      upper_sum = word_sum[0] + 10'(step);
    end else begin
      upper_sum = word_sum[0] - 10'(step);
    end
    word_sum[0] <= upper_sum;
    word_sum[1] <= upper_sum + 10'(row_lane[LOW]);
  end

  // LOW SUMS
  typedef logic signed [6+$clog2(LOW):0] low_sum_t;

  low_sum_t low_sum [1:SUMS-1];
  logic     low_clk;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (tag[4].valid && tag[4].first),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sum_t sum [SUMS];
    sum[0] = '0;
    for (int h = 1; h < SUMS; h++) begin
      int top;
      top = $clog2(h + 1) - 1;
      sum[h] = sum[h - (1 << top)] + low_sum_t'(row_lane[top]);
      low_sum[h] <= sum[h];
    end
  end

  // BIN WORD
  logic [64*((LANES+15)/16)-1:0] bin_word;
  logic                          bin_clk;

  clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (bin_data_valid),
    .scan_en (scan_en),
    .gclk    (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_word <= bin_data;
  end

  // LANES
  // Lane l holds bin LANES u + l, and tree slot h takes lane l with gray(l) = h.
  logic [4*LANES-1:0] lane_word;
  logic [4*LANES-1:0] lane_reversed;
  logic [4*LANES-1:0] lane_bins;
  metric_t            metric [LANES];

  generate
    if (LANES == 8) begin : g_half_word
      assign lane_word = tag[5].index[0] ? bin_word[63:32] : bin_word[31:0];
    end else begin : g_full_word
      assign lane_word = bin_word;
    end
  endgenerate

  // In odd groups the lanes are taken in reverse order, which flips gray bit q-1 back, so a
  // tree slot always holds the same value of every bit below q.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_reversed[4*l +: 4] = lane_word[4*(LANES - 1 - l) +: 4];
    end
  end

  assign lane_bins = tag[5].index[0] ? lane_reversed : lane_word;

  function automatic int lane_of_slot(input int h);
    int l;
    l = 0;
    for (int b = 0; b < 6; b++) begin
      l = l ^ (h >> b);
    end
    return l;
  endfunction

  low_sum_t low_offset [SUMS];

  always_comb begin
    low_offset[0] = '0;
    for (int h = 1; h < SUMS; h++) begin
      low_offset[h] = low_sum[h];
    end
  end

  always_comb begin
    for (int h = 0; h < LANES; h++) begin
      metric[h] = metric_t'({7'b0, lane_bins[4*lane_of_slot(h) +: 4]})
                  + metric_t'(low_offset[h % SUMS])
                  + metric_t'(word_sum[h / SUMS]);
    end
  end

  // TREE STAGE 1
  // Each group of eight tree slots gives the maxima over its halves for slot bits 0 to 2
  // and its overall maximum, in the cycle of the lane sums.
  metric_t group_half [GROUPS][3][2];
  metric_t group_max [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      metric_t pair [4];
      metric_t quad [2];
      for (int p = 0; p < 4; p++) begin
        pair[p] = max2(metric[8*g + 2*p], metric[8*g + 2*p + 1]);
      end
      for (int b = 0; b < 2; b++) begin
        group_half[g][0][b] <= max2(max2(metric[8*g + b], metric[8*g + b + 2]),
                                    max2(metric[8*g + b + 4], metric[8*g + b + 6]));
        group_half[g][1][b] <= max2(pair[b], pair[b + 2]);
        quad[b] = max2(pair[2*b], pair[2*b + 1]);
        group_half[g][2][b] <= quad[b];
      end
      group_max[g] <= max2(quad[0], quad[1]);
    end
  end

  // TREE STAGE 2
  metric_t half [BITS][2];
  metric_t total;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int b = 0; b < 2; b++) begin
        metric_t reduce [GROUPS];
        for (int g = 0; g < GROUPS; g++) begin
          reduce[g] = group_half[g][d][b];
        end
        for (int s = 1; s < GROUPS; s = 2 * s) begin
          for (int g = 0; g + s < GROUPS; g = g + 2 * s) begin
            reduce[g] = max2(reduce[g], reduce[g + s]);
          end
        end
        half[d][b] = reduce[0];
      end
    end
    for (int d = 3; d < BITS; d++) begin
      for (int b = 0; b < 2; b++) begin
        metric_t reduce [HALVES];
        for (int m = 0; m < GROUPS / 2; m++) begin
          int low_part;
          low_part = m & ((1 << (d - 3)) - 1);
          reduce[m] = group_max[((m >> (d - 3)) << (d - 2)) | (b << (d - 3)) | low_part];
        end
        for (int s = 1; s < GROUPS / 2; s = 2 * s) begin
          for (int m = 0; m + s < GROUPS / 2; m = m + 2 * s) begin
            reduce[m] = max2(reduce[m], reduce[m + s]);
          end
        end
        half[d][b] = reduce[0];
      end
    end
    begin
      metric_t reduce [GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        reduce[g] = group_max[g];
      end
      for (int s = 1; s < GROUPS; s = 2 * s) begin
        for (int g = 0; g + s < GROUPS; g = g + 2 * s) begin
          reduce[g] = max2(reduce[g], reduce[g + s]);
        end
      end
      total = reduce[0];
    end
  end

  // RUNNING MAXIMA
  // A maximum is written only when the group's value beats it or starts it, so every maximum has
  // its own gate and no hold path. Side 1 of a bit above the lane bits first appears at group
  // 2^(i - q), the first index whose gray code has that bit set.
  metric_t    running [9][2];
  metric_t    candidate [9][2];
  logic [1:0] touch [9];
  logic [1:0] restart [9];

  always_comb begin
    logic [5:0] upper;
    upper = gray6(tag[6].index);
    for (int i = 0; i < BITS; i++) begin
      for (int b = 0; b < 2; b++) begin
        candidate[i][b] = half[i][b];
        touch[i][b]     = tag[6].valid;
        restart[i][b]   = tag[6].first;
      end
    end
    for (int i = BITS; i < 9; i++) begin
      for (int b = 0; b < 2; b++) begin
        candidate[i][b] = total;
        touch[i][b]     = tag[6].valid && (int'(upper[i-BITS]) == b);
      end
      restart[i][0] = tag[6].first;
      restart[i][1] = (tag[6].index == 6'(1 << (i - BITS)));
    end
  end

  generate
    for (genvar i = 0; i < 9; i++) begin : g_running_bit
      for (genvar b = 0; b < 2; b++) begin : g_running_side
        logic    running_clk;
        metric_t maximum;

        clock_gate u_running_gate (
          .clk     (clk),
          .enable  (touch[i][b] && (restart[i][b] || (candidate[i][b] > running[i][b]))),
          .scan_en (scan_en),
          .gclk    (running_clk)
        );

        // Each maximum is a register of its own, so that no array is written on several clocks.
        always_ff @(posedge running_clk) begin
          maximum <= candidate[i][b];
        end

        assign running[i][b] = maximum;
      end
    end
  endgenerate

  // LIKELIHOODS
  // For a bit below SF, the best bin on each side has a partner across that bit alone, so the
  // extrinsic value lies within 15 of zero and five bits of the difference hold it exactly.
  // Bits at or above SF have no bin on side 1 and always give the saturated -64. The row is
  // formed a cycle ahead of ext_valid and held, as nothing reads it before then.
  logic [4:0] extrinsic [9];
  logic       ext_clk;

  clock_gate u_ext_gate (
    .clk     (clk),
    .enable  (tag[7].valid && tag[7].last),
    .scan_en (scan_en),
    .gclk    (ext_clk)
  );

  always_ff @(posedge ext_clk) begin
    for (int i = 0; i < 9; i++) begin
      extrinsic[i] <= 5'(running[i][1]) - 5'(running[i][0]) - row_final[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      if (4'(i) >= sf) begin
        ext_row[7*i +: 7] = -7'sd64;
      end else begin
        ext_row[7*i +: 7] = {{2{extrinsic[i][4]}}, extrinsic[i]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_valid      <= 1'b0;
      ext_pass_first <= 1'b0;
      ext_pass_last  <= 1'b0;
    end else begin
      ext_valid      <= tag[8].valid && tag[8].last;
      ext_pass_first <= tag[8].valid && tag[8].last && tag[8].pass_first;
      ext_pass_last  <= tag[8].valid && tag[8].last && tag[8].pass_last;
    end
  end

  // CHECKS
  bin_data_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    bin_data_valid == (tag[4].valid && ((LANES != 8) || !tag[4].index[0])));

  logic [3:0] pf_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_expected <= '0;
    end else if (pf_valid) begin
      pf_expected <= (pf_codeword == sf - 4'd1) ? 4'd0 : pf_codeword + 4'd1;
    end
  end

  prior_words_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !pf_valid || (pf_codeword == pf_expected));

  bank_copied_before_prefetch: assert property (@(posedge clk) disable iff (!rst_n)
    !pf_valid || !((grp_valid && grp_first && (grp_symbol == 3'd0))
                   || (tag[1].valid && tag[1].first && (symbol_pipe[1] == 3'd0))
                   || (tag[2].valid && tag[2].first && (symbol_pipe[2] == 3'd0))));

endmodule
