// Decode sequencer: packets, passes, blocks, bin-word reads and prior prefetch.
module decode_control #(
  parameter int LANES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  // decode queue
  input  logic       pkt_valid,
  output logic       pkt_ready,
  input  logic [2:0] pkt_id,
  input  logic [1:0] pkt_chan,
  input  logic [1:0] pkt_sf,
  input  logic [1:0] pkt_cr,
  input  logic [7:0] pkt_length,
  input  logic [6:0] pkt_symbols,
  input  logic [6:0] pkt_first_slot,
  input  logic [9:0] pkt_cfo,
  output logic       pkt_done,
  output logic [2:0] pkt_done_id,
  input  logic [8:0] res_free,
  // slot chain and bin reads
  output logic [6:0] link_slot,
  input  logic [6:0] link_next,
  output logic       bs_rd_valid,
  output logic [6:0] bs_rd_slot,
  output logic [4:0] bs_rd_word,
  // packet in decode
  output logic [1:0] channel,
  output logic [1:0] sf_code,
  output logic [1:0] cr_code,
  output logic [7:0] length,
  output logic [9:0] cfo,
  output logic       zero_priors,
  // group stream to the demapper
  output logic       grp_valid,
  output logic       grp_first,
  output logic       grp_last,
  output logic [5:0] grp_index,
  output logic [2:0] grp_symbol,
  output logic       grp_parity,
  output logic       grp_pass_first,
  output logic       grp_pass_last,
  // prior prefetch
  input  logic       prior_write,      // the decoder holds the port this cycle
  input  logic       decoder_busy,
  output logic       pf_read,
  output logic [8:0] pf_addr,
  output logic       pf_valid,         // with the read data, two cycles later
  output logic       pf_parity,
  output logic [3:0] pf_codeword,
  // decoder and checker
  input  logic       wr_block_last,
  input  logic       wr_parity,
  input  logic       pass_done,
  input  logic       crc_ok,
  input  logic       res_commit,
  output logic       finish,
  output logic [2:0] passes,
  // events and measurements
  output logic        ev_record_drop,
  output logic        ev_pass,
  output logic [31:0] pass_cycles,
  output logic [15:0] pass_symbols,
  output logic [7:0]  prior_latency_max
);

  localparam int BITS = $clog2(LANES);
  localparam int LATENCY_LIMIT = 30;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SETUP,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic       awake;                  // low in reset and its first cycle after
  logic [2:0] packet_id;
  logic [6:0] symbols;
  logic [6:0] first_slot;
  logic [3:0] sf;
  logic [3:0] block_length;           // symbols in a block, 4 + CR
  logic [7:0] record_words;

  assign sf           = 4'd7 + {2'b0, sf_code};
  assign block_length = 4'd5 + {2'b0, cr_code};
  assign record_words = 8'd2 + 8'((9'(length) + 9'd1) >> 1);
  assign pkt_ready    = (state == IDLE) && awake;
  assign zero_priors  = (passes == 3'd1);

  // GROUP COUNTERS
  logic [5:0] group;
  logic [5:0] group_last;
  logic [5:0] read_last;               // group of a symbol's last bin-word read
  logic [2:0] symbol;
  logic [6:0] symbol_count;
  logic       parity;
  logic [8:0] block_base;
  logic [6:0] current_slot;
  logic [6:0] next_slot;
  logic       block_start;
  logic       symbol_end;
  logic       block_end;
  logic       pass_end;
  logic       stall;
  logic       go;
  logic       read;
  logic       block_last_read;
  logic       pass_last_read;
  logic [1:0] prior_ready;

  assign group_last      = 6'((7'd1 << (sf - 4'(BITS))) - 7'd1);
  assign read_last       = (LANES == 8) ? group_last - 6'd1 : group_last;
  assign block_start     = (group == 6'd0) && (symbol == 3'd0);
  assign symbol_end      = (group == group_last);
  assign block_end       = symbol_end && ({1'b0, symbol} == block_length - 4'd1);
  assign pass_end        = symbol_end && (symbol_count == symbols - 7'd1);
  assign stall           = block_start && !zero_priors && !prior_ready[parity];
  assign go              = (state == RUN) && !stall;
  assign read            = go && ((LANES != 8) || !group[0]);
  assign block_last_read = read && (group == read_last) && ({1'b0, symbol} == block_length - 4'd1);
  assign pass_last_read  = read && (group == read_last) && (symbol_count == symbols - 7'd1);

  assign link_slot   = current_slot;
  assign bs_rd_valid = read;
  assign bs_rd_slot  = current_slot;

  generate
    if (LANES == 32) begin : g_word_pair
      assign bs_rd_word = {group[3:0], 1'b0};
    end else if (LANES == 16) begin : g_word
      assign bs_rd_word = group[4:0];
    end else begin : g_half_word
      assign bs_rd_word = group[5:1];
    end
  endgenerate

  assign grp_valid      = go;
  assign grp_first      = (group == 6'd0);
  assign grp_last       = symbol_end;
  assign grp_index      = group;
  assign grp_symbol     = symbol;
  assign grp_parity     = parity;
  assign grp_pass_first = (symbol_count == 7'd0);
  assign grp_pass_last  = (symbol_count == symbols - 7'd1);

  // PREFETCH
  // A block's prior words are read during the block before it. Writes from the decoder keep
  // the port, so a read waits for a free cycle.
  logic       prefetch_active;
  logic       prefetch_parity;
  logic [8:0] prefetch_base;
  logic [3:0] prefetch_codeword;
  logic       prefetch_start;
  logic       prefetch_start_parity;
  logic [8:0] prefetch_start_base;
  logic [5:0] prefetch_tag [2];        // {valid, parity, codeword}

  assign pf_read = prefetch_active && !prior_write;
  assign pf_addr = prefetch_base + 9'(prefetch_codeword);

  always_comb begin
    prefetch_start        = 1'b0;
    prefetch_start_parity = 1'b0;
    prefetch_start_base   = '0;
    if ((state == SETUP) && !zero_priors) begin
      prefetch_start = 1'b1;
    end else if (go && block_start && !zero_priors
                 && ({1'b0, symbol_count} + 8'(block_length) < {1'b0, symbols})) begin
      prefetch_start        = 1'b1;
      prefetch_start_parity = ~parity;
      prefetch_start_base   = block_base + 9'(sf);
    end
  end

  logic prefetch_clk;

  clock_gate u_prefetch_gate (.clk(clk), .enable(prefetch_start), .scan_en(scan_en),
                              .gclk(prefetch_clk));

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_parity <= 1'b0;
      prefetch_base   <= '0;
    end else begin
      prefetch_parity <= prefetch_start_parity;
      prefetch_base   <= prefetch_start_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active   <= 1'b0;
      prefetch_codeword <= '0;
      prefetch_tag[0]   <= '0;
      prefetch_tag[1]   <= '0;
      prior_ready       <= '0;
    end else begin
      if (prefetch_start) begin
        prefetch_active   <= 1'b1;
        prefetch_codeword <= '0;
      end else if (pf_read) begin
        prefetch_active   <= (prefetch_codeword != sf - 4'd1);
        prefetch_codeword <= prefetch_codeword + 4'd1;
      end

      prefetch_tag[0] <= {pf_read, prefetch_parity, prefetch_codeword};
      prefetch_tag[1] <= prefetch_tag[0];

      if (prefetch_start) begin
        prior_ready[prefetch_start_parity] <= 1'b0;
      end
      if (prefetch_tag[1][5] && (prefetch_tag[1][3:0] == sf - 4'd1)) begin
        prior_ready[prefetch_tag[1][4]] <= 1'b1;
      end
    end
  end

  assign pf_valid    = prefetch_tag[1][5];
  assign pf_parity   = prefetch_tag[1][4];
  assign pf_codeword = prefetch_tag[1][3:0];

  // PACKET PARAMETERS
  logic accept;
  logic packet_clk;

  assign accept = (state == IDLE) && pkt_valid && pkt_ready;

  clock_gate u_packet_gate (.clk(clk), .enable(accept), .scan_en(scan_en), .gclk(packet_clk));

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_id  <= '0;
      channel    <= '0;
      sf_code    <= '0;
      cr_code    <= '0;
      length     <= '0;
      symbols    <= '0;
      first_slot <= '0;
      cfo        <= '0;
    end else begin
      packet_id  <= pkt_id;
      channel    <= pkt_chan;
      sf_code    <= pkt_sf;
      cr_code    <= pkt_cr;
      length     <= pkt_length;
      symbols    <= pkt_symbols;
      first_slot <= pkt_first_slot;
      cfo        <= pkt_cfo;
    end
  end

  // PASS POSITION
  logic position_clk;

  clock_gate u_position_gate (.clk(clk), .enable((state == SETUP) || go), .scan_en(scan_en),
                              .gclk(position_clk));

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      group        <= '0;
      symbol       <= '0;
      symbol_count <= '0;
      parity       <= 1'b0;
      block_base   <= '0;
      current_slot <= '0;
    end else if (state == SETUP) begin
      group        <= '0;
      symbol       <= '0;
      symbol_count <= '0;
      parity       <= 1'b0;
      block_base   <= '0;
      current_slot <= first_slot;
    end else begin
      group <= symbol_end ? 6'd0 : group + 6'd1;
      if (symbol_end) begin
        symbol       <= block_end ? 3'd0 : symbol + 3'd1;
        symbol_count <= symbol_count + 7'd1;
        current_slot <= next_slot;
      end
      if (block_end) begin
        parity     <= ~parity;
        block_base <= block_base + 9'(sf);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake          <= 1'b0;
      state          <= IDLE;
      passes         <= '0;
      next_slot      <= '0;
      finish         <= 1'b0;
      pkt_done       <= 1'b0;
      pkt_done_id    <= '0;
      ev_record_drop <= 1'b0;
      ev_pass        <= 1'b0;
    end else begin
      awake          <= 1'b1;
      finish         <= 1'b0;
      pkt_done       <= 1'b0;
      ev_record_drop <= 1'b0;
      ev_pass        <= 1'b0;

      // The chain is looked up every cycle. A symbol lasts at least four groups, so the next
      // slot has settled well before the symbol ends.
      next_slot <= link_next;

      case (state)
        IDLE: begin
          if (accept) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (res_free < {1'b0, record_words}) begin
            ev_record_drop <= 1'b1;
            pkt_done       <= 1'b1;
            pkt_done_id    <= packet_id;
            state          <= IDLE;
          end else begin
            passes <= 3'd1;
            state  <= SETUP;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (go && pass_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pass_done) begin
            ev_pass <= 1'b1;
            if (crc_ok || (passes == 3'd4)) begin
              finish <= 1'b1;
              state  <= FINISH;
            end else begin
              passes <= passes + 3'd1;
              state  <= SETUP;
            end
          end
        end
        default: begin
          if (res_commit) begin
            pkt_done    <= 1'b1;
            pkt_done_id <= packet_id;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // PASS MEASUREMENTS
  logic pass_window;
  logic pass_counting;
  logic cycles_step;
  logic symbols_step;
  logic cycles_clk;
  logic symbols_clk;

  assign pass_counting = (go && (symbol_count == 7'd0) && (group == 6'd0)) || pass_window;
  assign cycles_step   = pass_counting && (pass_cycles != 32'hFFFF_FFFF);
  assign symbols_step  = go && (group == 6'd0);

  clock_gate u_cycles_gate (.clk(clk), .enable(cycles_step), .scan_en(scan_en), .gclk(cycles_clk));
  clock_gate u_symbols_gate (.clk(clk), .enable(symbols_step), .scan_en(scan_en),
                             .gclk(symbols_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_window <= 1'b0;
    end else begin
      pass_window <= pass_counting && !pass_last_read;
    end
  end

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else begin
      pass_cycles <= pass_cycles + 32'd1;
    end
  end

  always_ff @(posedge symbols_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_symbols <= '0;
    end else begin
      pass_symbols <= pass_symbols + 16'd1;
    end
  end

  // PRIOR LOOP LATENCY
  // Counted per block parity from the block's last bin-word read to the write of its last
  // prior word; two blocks can be in flight at 32 lanes.
  logic [1:0] latency_on;
  logic [7:0] latency [2];
  logic [1:0] latency_start;
  logic [1:0] latency_end;
  logic [1:0] latency_step;
  logic [1:0] latency_clk;
  logic       latency_peak;
  logic       peak_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_on <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (latency_start[p]) begin
          latency_on[p] <= 1'b1;
        end else if (latency_end[p]) begin
          latency_on[p] <= 1'b0;
        end
      end
    end
  end

  generate
    for (genvar p = 0; p < 2; p++) begin : g_latency
      assign latency_start[p] = block_last_read && (parity == 1'(p));
      assign latency_end[p]   = wr_block_last && (wr_parity == 1'(p));
      assign latency_step[p]  = latency_start[p]
                                || (!latency_end[p] && latency_on[p] && (latency[p] != 8'hFF));

      clock_gate u_latency_gate (.clk(clk), .enable(latency_step[p]), .scan_en(scan_en),
                                 .gclk(latency_clk[p]));

      always_ff @(posedge latency_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          latency[p] <= '0;
        end else begin
          latency[p] <= latency_start[p] ? 8'd1 : latency[p] + 8'd1;
        end
      end
    end
  endgenerate

  assign latency_peak = wr_block_last && (latency[wr_parity] > prior_latency_max);

  clock_gate u_peak_gate (.clk(clk), .enable(latency_peak), .scan_en(scan_en), .gclk(peak_clk));

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_latency_max <= '0;
    end else begin
      prior_latency_max <= latency[wr_parity];
    end
  end

  // CHECKS
  prior_loop_within_limit: assert property (@(posedge clk) disable iff (!rst_n)
    !wr_block_last || (latency_on[wr_parity] && (latency[wr_parity] <= 8'(LATENCY_LIMIT))));

  prefetch_engine_free: assert property (@(posedge clk) disable iff (!rst_n)
    !prefetch_start || !prefetch_active);

  no_stall_inside_pass: assert property (@(posedge clk) disable iff (!rst_n)
    (state != RUN) || (symbol_count == 7'd0) || !stall);

  prefetch_after_writes: assert property (@(posedge clk) disable iff (!rst_n)
    (state != SETUP) || !decoder_busy);

  blocks_fill_packet: assert property (@(posedge clk) disable iff (!rst_n)
    (state != SETUP) || (((symbols % 7'(block_length)) == 7'd0) && (symbols != 7'd0)));

endmodule
