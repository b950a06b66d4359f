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
  input  logic                          grp_parity,      // block parity, selects the prior bank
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
  localparam int DEPTH  = 8;                 // read to likelihood stage

  typedef logic signed [6:0]  prior_t;
  typedef logic signed [10:0] metric_t;

  localparam metric_t METRIC_MIN = -11'sd1024;

  function automatic metric_t max2(input metric_t a, input metric_t b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [5:0] gray6(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [3:0] sf;

  assign sf = 4'd7 + {2'b0, sf_code};

  // PRIOR BANKS
  // Word r of a block is split on arrival: field j goes to row j at bit (r + j) mod SF, so that
  // a symbol's priors are read out as one row.
  prior_t bank [2][8][9];

  always_ff @(posedge clk) begin
    if (pf_valid) begin
      for (int j = 0; j < 8; j++) begin
        logic [4:0] column;
        column = 5'(pf_codeword) + 5'(j);
        if (column >= 5'(sf)) begin
          column = column - 5'(sf);
        end
        for (int i = 0; i < 9; i++) begin
          if (column == 5'(i)) begin
            bank[pf_parity][j][i] <= pf_data[7*j +: 7];
          end
        end
      end
    end
  end

  // REQUEST PIPELINE
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [5:0] index;
    logic       pass_first;
    logic       pass_last;
  } tag_t;

  tag_t tag [1:DEPTH];
  tag_t tag_in;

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

  // SYMBOL PRIORS
  prior_t row_request [9];
  prior_t row_lane [9];
  prior_t row_final [9];

  always_ff @(posedge clk) begin
    if (grp_valid && grp_first) begin
      for (int i = 0; i < 9; i++) begin
        row_request[i] <= (zero_priors || (4'(i) >= sf)) ? 7'sd0 : bank[grp_parity][grp_symbol][i];
      end
    end
  end

  // WORD SUMS
  // Bit q-1 of gray(k) is the lane's top bit XOR bit 0 of the group index, and the bits above
  // come from gray(group index), so each half of the lanes gets its own word sum.
  typedef logic signed [9:0] word_sum_t;

  word_sum_t word_sum_early [2];
  word_sum_t word_sum_delay [2][2];
  word_sum_t word_sum [2];

  always_ff @(posedge clk) begin
    logic [5:0]         upper;
    logic signed [10:0] common;
    upper  = gray6(tag[1].index);
    common = '0;
    for (int i = BITS; i < 9; i++) begin
      common = common + (upper[i-BITS] ? 11'(row_request[i]) : 11'sd0);
    end
    word_sum_early[0] <= 10'(common + (tag[1].index[0] ? 11'(row_request[LOW]) : 11'sd0));
    word_sum_early[1] <= 10'(common + (tag[1].index[0] ? 11'sd0 : 11'(row_request[LOW])));
  end

  // Word sums reach the lanes with their bin word.
  always_ff @(posedge clk) begin
    word_sum_delay[0] <= word_sum_early;
    word_sum_delay[1] <= word_sum_delay[0];
    word_sum          <= word_sum_delay[1];
  end

  // LOW SUMS
  // Loaded one cycle ahead of a symbol's first group at the lanes, while the request row
  // still holds that symbol.
  typedef logic signed [9:0] low_sum_t;

  low_sum_t low_sum [SUMS];

  always_ff @(posedge clk) begin
    if (tag[4].valid && tag[4].first) begin
      low_sum_t sum [SUMS];
      sum[0] = '0;
      for (int h = 1; h < SUMS; h++) begin
        int top;
        top = $clog2(h + 1) - 1;
        sum[h] = sum[h - (1 << top)] + 10'(row_request[top]);
      end
      low_sum  <= sum;
      row_lane <= row_request;
    end
    if (tag[5].valid && tag[5].last) begin
      row_final <= row_lane;
    end
  end

  // BIN WORD
  logic [64*((LANES+15)/16)-1:0] bin_word;

  always_ff @(posedge clk) begin
    if (bin_data_valid) begin
      bin_word <= bin_data;
    end
  end

  // LANES
  // Lane l holds bin LANES u + l, and tree slot h takes lane l with gray(l) = h.
  logic [4*LANES-1:0] lane_bins;
  metric_t            metric [LANES];

  generate
    if (LANES == 8) begin : g_half_word
      assign lane_bins = tag[5].index[0] ? bin_word[63:32] : bin_word[31:0];
    end else begin : g_full_word
      assign lane_bins = bin_word;
    end
  endgenerate

  function automatic int lane_of_slot(input int h);
    int l;
    l = 0;
    for (int b = 0; b < 6; b++) begin
      l = l ^ (h >> b);
    end
    return l;
  endfunction

  always_ff @(posedge clk) begin
    for (int h = 0; h < LANES; h++) begin
      metric[h] <= metric_t'({7'b0, lane_bins[4*lane_of_slot(h) +: 4]})
                   + metric_t'(low_sum[h % SUMS])
                   + metric_t'(word_sum[h / SUMS]);
    end
  end

  // TREE STAGE 1
  // Each group of eight tree slots gives the maxima over its halves for slot bits 0 to 2
  // and its overall maximum.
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

  // TREE STAGE 2 AND RUNNING MAXIMA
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

  metric_t running [9][2];

  always_ff @(posedge clk) begin
    if (tag[7].valid) begin
      logic [5:0] upper;
      upper = gray6(tag[7].index);
      for (int i = 0; i < LOW; i++) begin
        for (int b = 0; b < 2; b++) begin
          running[i][b] <= tag[7].first ? half[i][b] : max2(running[i][b], half[i][b]);
        end
      end
      for (int b = 0; b < 2; b++) begin
        metric_t top;
        top = half[LOW][b ^ int'(tag[7].index[0])];
        running[LOW][b] <= tag[7].first ? top : max2(running[LOW][b], top);
      end
      for (int i = BITS; i < 9; i++) begin
        for (int b = 0; b < 2; b++) begin
          if (int'(upper[i-BITS]) == b) begin
            running[i][b] <= tag[7].first ? total : max2(running[i][b], total);
          end else if (tag[7].first) begin
            running[i][b] <= METRIC_MIN;
          end
        end
      end
    end
  end

  // LIKELIHOODS
  always_ff @(posedge clk) begin
    if (tag[8].valid && tag[8].last) begin
      for (int i = 0; i < 9; i++) begin
        logic signed [12:0] extrinsic;
        extrinsic = 13'(running[i][1]) - 13'(running[i][0]) - 13'(row_final[i]);
        if (extrinsic > 13'sd63) begin
          ext_row[7*i +: 7] <= 7'sd63;
        end else if (extrinsic < -13'sd64) begin
          ext_row[7*i +: 7] <= -7'sd64;
        end else begin
          ext_row[7*i +: 7] <= 7'(extrinsic);
        end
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

endmodule
