// Block decoder: deinterleaving, max-log soft Hamming decode and extrinsic priors.
module block_decoder #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  sf_code,          // 0 SF7, 1 SF8, 2 SF9
  input  logic [1:0]  cr_code,          // CR - 1
  // extrinsic likelihoods, one symbol a time
  input  logic        ext_valid,
  input  logic [62:0] ext_row,
  input  logic        ext_pass_first,
  input  logic        ext_pass_last,
  // prior writes
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_block_last,    // last word of its block
  output logic        wr_parity,        // parity of that block within the pass
  // hard decisions, one nibble a codeword
  output logic        nib_valid,
  output logic [3:0]  nib,
  output logic        nib_pass_first,
  output logic        nib_pass_last,
  output logic        busy
);

  typedef logic signed [6:0] value_t;
  typedef logic signed [7:0] pair_t;
  typedef logic signed [8:0] half_t;    // sum of four values
  typedef logic signed [9:0] score_t;   // sum of eight values

  function automatic score_t max2(input score_t a, input score_t b);
    return (a > b) ? a : b;
  endfunction

  // Parity bits p3 p2 p1 p0 of nibble d for CR 2 to 4.
  function automatic logic [3:0] parity_index(input logic [3:0] d);
    return {d[0] ^ d[2] ^ d[3], d[0] ^ d[1] ^ d[3], d[1] ^ d[2] ^ d[3], d[0] ^ d[1] ^ d[2]};
  endfunction

  logic [3:0] sf;
  logic [3:0] code_bits;                // 4 + CR
  logic       single_parity;

  assign sf            = 4'd7 + {2'b0, sf_code};
  assign code_bits     = 4'd5 + {2'b0, cr_code};
  assign single_parity = (cr_code == 2'd0);

  // SYMBOL ROWS
  value_t     buffer [8][9];
  logic [2:0] row;
  logic [2:0] row_now;
  logic       block_done;
  logic [7:0] row_load;
  logic [7:0] row_clk;

  assign row_now    = ext_pass_first ? 3'd0 : row;
  assign block_done = ext_valid && (4'(row_now) == code_bits - 4'd1);

  generate
    for (genvar r = 0; r < 8; r++) begin : g_row
      assign row_load[r] = ext_valid && (row_now == 3'(r));

      clock_gate u_row_gate (.clk(clk), .enable(row_load[r]), .scan_en(scan_en), .gclk(row_clk[r]));

      // Each row is a register of its own, so that no array is written on several clocks.
      logic [62:0] row_word;

      always_ff @(posedge row_clk[r]) begin
        row_word <= ext_row;
      end

      for (genvar i = 0; i < 9; i++) begin : g_value
        assign buffer[r][i] = row_word[7*i +: 7];
      end
    end
  endgenerate

  // BLOCK ORDER
  logic       block_pass_first;
  logic       block_parity;
  logic       issue_active;
  logic [3:0] codeword;
  logic [8:0] issue_base;
  logic       issue_parity;
  logic       issue_pass_first;
  logic       issue_pass_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row              <= '0;
      block_pass_first <= 1'b0;
      block_parity     <= 1'b0;
      issue_active     <= 1'b0;
      codeword         <= '0;
      issue_base       <= '0;
      issue_parity     <= 1'b0;
      issue_pass_first <= 1'b0;
      issue_pass_last  <= 1'b0;
    end else begin
      if (ext_valid) begin
        row <= block_done ? 3'd0 : row_now + 3'd1;
      end

      if (ext_valid && ext_pass_first) begin
        block_pass_first <= 1'b1;
        block_parity     <= 1'b0;
      end else if (block_done) begin
        block_pass_first <= 1'b0;
        block_parity     <= ~block_parity;
      end

      if (block_done) begin
        issue_active     <= 1'b1;
        codeword         <= '0;
        issue_base       <= block_pass_first ? 9'd0 : issue_base + 9'(sf);
        issue_parity     <= block_parity;
        issue_pass_first <= block_pass_first;
        issue_pass_last  <= ext_pass_last;
      end else if (issue_active) begin
        issue_active <= (codeword != sf - 4'd1);
        codeword     <= codeword + 4'd1;
      end
    end
  end

  // ROW 0 HOLD
  // At 32 lanes an SF7 symbol lasts four cycles, so the next block's row 0 arrives while
  // this block is still issued. Row 0 is then read from a copy taken at the block's end.
  localparam bit ROW_ZERO_COPY = (128 / LANES < 7);

  value_t row_zero [9];

  generate
    if (ROW_ZERO_COPY) begin : g_row_zero_copy
      logic row_zero_clk;

      clock_gate u_row_zero_gate (.clk(clk), .enable(block_done), .scan_en(scan_en),
                                  .gclk(row_zero_clk));

      always_ff @(posedge row_zero_clk) begin
        row_zero <= buffer[0];
      end
    end else begin : g_row_zero_direct
      assign row_zero = buffer[0];
    end
  endgenerate

  // ISSUE
  // Codeword r takes bit (r + j) mod SF of symbol j.
  typedef struct packed {
    logic       valid;
    logic [3:0] codeword;
  } tag_t;

  value_t issue_value [8];
  tag_t   tag [1:3];
  value_t value [1:3][8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] column;
      column = 5'(codeword) + 5'(j);
      if (column >= 5'(sf)) begin
        column = column - 5'(sf);
      end
      issue_value[j] = '0;
      for (int i = 0; i < 9; i++) begin
        if ((column == 5'(i)) && (4'(j) < code_bits)) begin
          issue_value[j] = (j == 0) ? row_zero[i] : buffer[j][i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[1] <= '0;
      tag[2] <= '0;
      tag[3] <= '0;
    end else begin
      tag[1] <= '{valid: issue_active, codeword: codeword};
      tag[2] <= tag[1];
      tag[3] <= tag[2];
    end
  end

  always_ff @(posedge clk) begin
    value[1] <= issue_value;
    value[2] <= value[1];
    value[3] <= value[2];
  end

  // SCORES
  // Every codeword meets bits {0, 1, 2, 4} and bits {3, 5, 6, 7} in zero, two or all four
  // places, so its score is at most two sums of a pair or half. With one parity bit, x5 to x7
  // are zero and nibbles 8 to 15 meet the low half in one or three places instead.
  localparam logic [7:0] LOW_HALF        = 8'b0001_0111;
  localparam int         PAIR_FIRST  [4] = '{0, 2, 3, 6};
  localparam int         PAIR_SECOND [4] = '{1, 4, 5, 7};

  function automatic logic [7:0] codeword_bits(input logic [3:0] d);
    return {parity_index(d), d};
  endfunction

  pair_t  pair [4];
  score_t score [16];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair[p] = pair_t'(value[1][PAIR_FIRST[p]]) + pair_t'(value[1][PAIR_SECOND[p]]);
    end
  end

  always_ff @(posedge clk) begin
    half_t duo [8][8];                  // [first][second] of one half
    half_t total [2];
    half_t part [2][16];
    half_t single_low [16];
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        duo[a][b] = half_t'(value[1][a]) + half_t'(value[1][b]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      duo[PAIR_FIRST[p]][PAIR_SECOND[p]] = half_t'(pair[p]);
    end
    total[0] = half_t'(pair[0]) + half_t'(pair[1]);
    total[1] = half_t'(pair[2]) + half_t'(pair[3]);

    for (int d = 0; d < 16; d++) begin
      for (int h = 0; h < 2; h++) begin
        logic [7:0] members;
        int         first;
        int         second;
        members = codeword_bits(4'(d)) & ((h == 0) ? LOW_HALF : ~LOW_HALF);
        first   = 0;
        second  = 0;
        for (int j = 7; j >= 0; j--) begin
          if (members[j]) begin
            second = first;
            first  = j;
          end
        end
        if ($countones(members) == 4) begin
          part[h][d] = total[h];
        end else if ($countones(members) == 2) begin
          part[h][d] = duo[first][second];
        end else begin
          part[h][d] = '0;
        end
      end
    end

    // low half of the single parity code
    for (int d = 8; d < 16; d++) begin
      logic [7:0] members;
      members = {3'b000, ^4'(d), 4'(d)} & LOW_HALF;
      single_low[d] = '0;
      for (int j = 0; j < 8; j++) begin
        if ($countones(members) == 1 && members[j]) begin
          single_low[d] = half_t'(value[1][j]);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if ($countones(members) == 3 && members[PAIR_FIRST[p]] && members[PAIR_SECOND[p]]) begin
          for (int j = 0; j < 8; j++) begin
            if (members[j] && (j != PAIR_FIRST[p]) && (j != PAIR_SECOND[p])) begin
              single_low[d] = half_t'(pair[p]) + half_t'(value[1][j]);
            end
          end
        end
      end
    end

    for (int d = 0; d < 16; d++) begin
      if (d >= 8) begin
        score[d] <= score_t'(single_parity ? single_low[d] : part[0][d]) + score_t'(part[1][d]);
      end else begin
        score[d] <= score_t'(part[0][d]) + score_t'(part[1][d]);
      end
    end
  end

  // COMPARE TREE
  // Codeword bit j of nibble d is the parity of d and an odd mask n_j. Each nibble is written as
  // alpha STEP_1 ^ beta STEP_2 ^ gamma STEP_3 ^ delta 1111. Three rounds of pairwise maxima, each
  // along a step or the step ^ 1111, leave two values for every path {s1, s2, s3}. They are the
  // maxima over the two halves of one mask, and delta is the bit value, so 48 compares serve all
  // eight bits. The single parity mask 1111 is split on gamma after the second round.
  localparam logic [3:0] STEP_1     = 4'b0011;
  localparam logic [3:0] STEP_2     = 4'b0101;
  localparam logic [3:0] STEP_3     = 4'b0001;
  localparam logic [3:0] COMPLEMENT = 4'b1111;

  function automatic logic [3:0] nibble_at(input int alpha, input int beta, input int gamma,
                                           input int delta);
    return (alpha != 0 ? STEP_1 : 4'b0) ^ (beta != 0 ? STEP_2 : 4'b0)
         ^ (gamma != 0 ? STEP_3 : 4'b0) ^ (delta != 0 ? COMPLEMENT : 4'b0);
  endfunction

  function automatic logic [3:0] bit_mask(input int j);
    logic [3:0] mask;
    for (int i = 0; i < 4; i++) begin
      logic [3:0] parity;
      parity  = parity_index(4'(1 << i));
      mask[i] = (j < 4) ? (j == i) : parity[j - 4];
    end
    return mask;
  endfunction

  score_t best [8][2];

  always_ff @(posedge clk) begin
    score_t merge_1 [2][2][2][2];       // [s1][beta][gamma][delta]
    score_t merge_2 [2][2][2][2];       // [s1][s2][gamma][delta]
    score_t merge_3 [2][2][2][2];       // [s1][s2][s3][delta]
    for (int s1 = 0; s1 < 2; s1++) begin
      for (int beta = 0; beta < 2; beta++) begin
        for (int gamma = 0; gamma < 2; gamma++) begin
          for (int delta = 0; delta < 2; delta++) begin
            merge_1[s1][beta][gamma][delta] = max2(score[nibble_at(0, beta, gamma, delta)],
                                                   score[nibble_at(1, beta, gamma, delta ^ s1)]);
          end
        end
      end
    end
    for (int s1 = 0; s1 < 2; s1++) begin
      for (int s2 = 0; s2 < 2; s2++) begin
        for (int gamma = 0; gamma < 2; gamma++) begin
          for (int delta = 0; delta < 2; delta++) begin
            merge_2[s1][s2][gamma][delta] = max2(merge_1[s1][0][gamma][delta],
                                                 merge_1[s1][1][gamma][delta ^ s2]);
          end
        end
      end
    end
    for (int s1 = 0; s1 < 2; s1++) begin
      for (int s2 = 0; s2 < 2; s2++) begin
        for (int s3 = 0; s3 < 2; s3++) begin
          for (int delta = 0; delta < 2; delta++) begin
            merge_3[s1][s2][s3][delta] = max2(merge_2[s1][s2][0][delta],
                                              merge_2[s1][s2][1][delta ^ s3]);
          end
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      logic [3:0] mask;
      int         s1;
      int         s2;
      int         s3;
      mask = bit_mask(j);
      s1   = int'(^(mask & STEP_1));
      s2   = int'(^(mask & STEP_2));
      s3   = int'(^(mask & STEP_3));
      for (int b = 0; b < 2; b++) begin
        if ((j == 4) && single_parity) begin
          best[j][b] <= max2(merge_2[0][0][b][0], merge_2[0][0][b][1]);
        end else begin
          best[j][b] <= merge_3[s1][s2][s3][b];
        end
      end
    end
  end

  // EXTRINSIC PRIORS AND DECISIONS
  logic write_clk;

  clock_gate u_write_gate (.clk(clk), .enable(tag[3].valid), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en          <= 1'b0;
      wr_addr        <= '0;
      wr_block_last  <= 1'b0;
      wr_parity      <= 1'b0;
      nib_valid      <= 1'b0;
      nib_pass_first <= 1'b0;
      nib_pass_last  <= 1'b0;
    end else begin
      wr_en          <= tag[3].valid;
      wr_addr        <= issue_base + 9'(tag[3].codeword);
      wr_block_last  <= tag[3].valid && (tag[3].codeword == sf - 4'd1);
      wr_parity      <= issue_parity;
      nib_valid      <= tag[3].valid;
      nib_pass_first <= tag[3].valid && issue_pass_first && (tag[3].codeword == 4'd0);
      nib_pass_last  <= tag[3].valid && issue_pass_last && (tag[3].codeword == sf - 4'd1);
    end
  end

  // A margin beyond -128 .. 127 saturates the prior whatever x is, so it is clamped to eight
  // bits before x is taken off.
  logic [55:0] wr_word;

  always_ff @(posedge write_clk) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [10:0] margin;
      logic signed [7:0]  bound;
      logic signed [8:0]  extrinsic;
      margin = 11'(best[j][1]) - 11'(best[j][0]);
      if (margin > 11'sd127) begin
        bound = 8'sd127;
      end else if (margin < -11'sd128) begin
        bound = -8'sd128;
      end else begin
        bound = 8'(margin);
      end
      extrinsic = 9'(bound) - 9'(value[3][j]);
      if (4'(j) >= code_bits) begin
        wr_word[7*j +: 7] <= '0;
      end else if (extrinsic > 9'sd63) begin
        wr_word[7*j +: 7] <= 7'sd63;
      end else if (extrinsic < -9'sd64) begin
        wr_word[7*j +: 7] <= -7'sd64;
      end else begin
        wr_word[7*j +: 7] <= 7'(extrinsic);
      end
      if (j < 4) begin
        nib[j] <= (margin > 11'sd0);
      end
    end
  end

  assign wr_data = {8'b0, wr_word};

  assign busy = issue_active || tag[1].valid || tag[2].valid || tag[3].valid || wr_en;

  // CHECKS
  rows_kept_while_issued: assert property (@(posedge clk) disable iff (!rst_n)
    !(ext_valid && issue_active) || (ROW_ZERO_COPY && (row_now == 3'd0)));

  // The issue registers hold the block's base and flags until its last codeword is written.
  decoder_free_at_block_end: assert property (@(posedge clk) disable iff (!rst_n)
    !block_done || !busy);

endmodule
