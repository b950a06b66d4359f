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

  typedef logic signed [6:0]  value_t;
  typedef logic signed [10:0] score_t;

  function automatic score_t max2(input score_t a, input score_t b);
    return (a > b) ? a : b;
  endfunction

  // Parity bits p3 p2 p1 p0 of nibble d for CR 2 to 4. The map is one to one, so it indexes
  // the second compare tree.
  function automatic logic [3:0] parity_index(input logic [3:0] d);
    return {d[0] ^ d[2] ^ d[3], d[0] ^ d[1] ^ d[3], d[1] ^ d[2] ^ d[3], d[0] ^ d[1] ^ d[2]};
  endfunction

  function automatic logic [3:0] parity_source(input logic [3:0] p);
    logic [3:0] source;
    source = '0;
    for (int d = 0; d < 16; d++) begin
      if (parity_index(4'(d)) == p) begin
        source = 4'(d);
      end
    end
    return source;
  endfunction

  // For CR 1 the single parity d0^d1^d2^d3 is bit 0 of the index {d3, d2, d1, parity}.
  function automatic logic [3:0] single_parity_source(input logic [3:0] p);
    return {p[3], p[2], p[1], ^p};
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

  assign row_now    = ext_pass_first ? 3'd0 : row;
  assign block_done = ext_valid && (4'(row_now) == code_bits - 4'd1);

  always_ff @(posedge clk) begin
    if (ext_valid) begin
      for (int i = 0; i < 9; i++) begin
        buffer[row_now][i] <= ext_row[7*i +: 7];
      end
    end
  end

  // BLOCK ORDER
  logic [8:0] block_base;
  logic       block_parity;
  logic       block_pass_first;
  logic       issue_active;
  logic [3:0] codeword;
  logic [8:0] issue_base;
  logic       issue_parity;
  logic       issue_pass_first;
  logic       issue_pass_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row              <= '0;
      block_base       <= '0;
      block_parity     <= 1'b0;
      block_pass_first <= 1'b0;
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
        block_base       <= '0;
        block_parity     <= 1'b0;
        block_pass_first <= 1'b1;
      end else if (block_done) begin
        block_base       <= block_base + 9'(sf);
        block_parity     <= ~block_parity;
        block_pass_first <= 1'b0;
      end

      if (block_done) begin
        issue_active     <= 1'b1;
        codeword         <= '0;
        issue_base       <= block_base;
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
      always_ff @(posedge clk) begin
        if (block_done) begin
          row_zero <= buffer[0];
        end
      end
    end else begin : g_row_zero_direct
      assign row_zero = buffer[0];
    end
  endgenerate

  // ISSUE
  // Codeword r takes bit (r + j) mod SF of symbol j.
  typedef struct packed {
    logic       valid;
    logic [8:0] addr;
    logic       block_last;
    logic       parity;
    logic       pass_first;
    logic       pass_last;
  } tag_t;

  value_t             issue_value [8];
  tag_t               tag [1:3];
  value_t             value [1:3][8];
  logic signed [7:0]  pair [4];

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
      tag[1] <= '{valid: issue_active, addr: issue_base + 9'(codeword),
                  block_last: (codeword == sf - 4'd1), parity: issue_parity,
                  pass_first: issue_pass_first && (codeword == 4'd0),
                  pass_last: issue_pass_last && (codeword == sf - 4'd1)};
      tag[2] <= tag[1];
      tag[3] <= tag[2];
    end
  end

  always_ff @(posedge clk) begin
    value[1] <= issue_value;
    value[2] <= value[1];
    value[3] <= value[2];
    for (int p = 0; p < 4; p++) begin
      pair[p] <= 8'(issue_value[2*p]) + 8'(issue_value[2*p + 1]);
    end
  end

  // SCORES
  // score(c) is the sum of x_j over the bits set in codeword c, built from the four pairs.
  score_t score [16];

  always_ff @(posedge clk) begin
    score_t part [4][4];
    for (int p = 0; p < 4; p++) begin
      part[p][0] = '0;
      part[p][1] = score_t'(value[1][2*p]);
      part[p][2] = score_t'(value[1][2*p + 1]);
      part[p][3] = score_t'(pair[p]);
    end
    for (int d = 0; d < 16; d++) begin
      logic [3:0] parity;
      parity = single_parity ? {2'b00, 1'b0, ^4'(d)} : parity_index(4'(d));
      score[d] <= part[0][d & 3] + part[1][d >> 2] + part[2][parity[1:0]] + part[3][parity[3:2]];
    end
  end

  // COMPARE TREES
  // The maxima over each half of a 4-cube: the nibble index gives the data bits and the
  // parity index the parity bits.
  score_t cube [2][16];
  score_t best [8][2];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      cube[0][p] = score[p];
      cube[1][p] = single_parity ? score[single_parity_source(4'(p))] : score[parity_source(4'(p))];
    end
  end

  always_ff @(posedge clk) begin
    for (int space = 0; space < 2; space++) begin
      score_t level [16];
      level = cube[space];
      for (int dim = 0; dim < 4; dim++) begin
        for (int b = 0; b < 2; b++) begin
          score_t member [8];
          for (int k = 0; k < 8; k++) begin
            member[k] = level[(2*k + b) % 16];
          end
          for (int s = 1; s < 8 >> dim; s = 2 * s) begin
            for (int k = 0; k + s < 8 >> dim; k = k + 2 * s) begin
              member[k] = max2(member[k], member[k + s]);
            end
          end
          best[4*space + dim][b] <= member[0];
        end
        for (int k = 0; k < 8 >> dim; k++) begin
          level[k] = max2(level[2*k], level[2*k + 1]);
        end
      end
    end
  end

  // EXTRINSIC PRIORS AND DECISIONS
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
      wr_addr        <= tag[3].addr;
      wr_block_last  <= tag[3].valid && tag[3].block_last;
      wr_parity      <= tag[3].parity;
      nib_valid      <= tag[3].valid;
      nib_pass_first <= tag[3].valid && tag[3].pass_first;
      nib_pass_last  <= tag[3].valid && tag[3].pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[3].valid) begin
      wr_data <= '0;
      for (int j = 0; j < 8; j++) begin
        logic signed [12:0] extrinsic;
        extrinsic = 13'(best[j][1]) - 13'(best[j][0]) - 13'(value[3][j]);
        if (4'(j) >= code_bits) begin
          wr_data[7*j +: 7] <= '0;
        end else if (extrinsic > 13'sd63) begin
          wr_data[7*j +: 7] <= 7'sd63;
        end else if (extrinsic < -13'sd64) begin
          wr_data[7*j +: 7] <= -7'sd64;
        end else begin
          wr_data[7*j +: 7] <= 7'(extrinsic);
        end
      end
      for (int i = 0; i < 4; i++) begin
        nib[i] <= (best[i][1] > best[i][0]);
      end
    end
  end

  assign busy = issue_active || tag[1].valid || tag[2].valid || tag[3].valid || wr_en;

  // CHECKS
  rows_kept_while_issued: assert property (@(posedge clk) disable iff (!rst_n)
    !(ext_valid && issue_active) || (ROW_ZERO_COPY && (row_now == 3'd0)));

  issue_free_at_block_end: assert property (@(posedge clk) disable iff (!rst_n)
    !block_done || !issue_active);

endmodule
