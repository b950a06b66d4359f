// Packet checker: bytes from hard decisions, dewhitening, CRC and the result record.
module packet_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // packet
  input  logic [7:0]  length,
  input  logic [1:0]  channel,
  input  logic [1:0]  sf_code,
  input  logic [9:0]  cfo,
  // hard decisions
  input  logic        nib_valid,
  input  logic [3:0]  nib,
  input  logic        nib_pass_first,
  input  logic        nib_pass_last,
  // pass result
  output logic        pass_done,
  output logic        crc_ok,
  // record
  input  logic        finish,          // write the header and commit
  input  logic [2:0]  passes,
  output logic        res_wr_en,
  output logic [7:0]  res_wr_offset,
  output logic [15:0] res_wr_data,
  output logic        res_commit,
  output logic [7:0]  res_commit_len,
  output logic        ev_record,
  output logic        ev_crc_fail
);

  function automatic logic [8:0] whitening_step(input logic [8:0] state);
    logic [8:0] next;
    next = state;
    for (int k = 0; k < 8; k++) begin
      next = {next[0] ^ next[5], next[8:1]};
    end
    return next;
  endfunction

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc ^ {data, 8'h00};
    for (int k = 0; k < 8; k++) begin
      next = next[15] ? ({next[14:0], 1'b0} ^ 16'h1021) : {next[14:0], 1'b0};
    end
    return next;
  endfunction

  // BYTES
  logic [9:0] nibble_count;
  logic [9:0] nibble_now;
  logic [3:0] low_nibble;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic [8:0] byte_index;
  logic [1:0] done_delay;

  logic       byte_load;
  logic       count_clk;
  logic       byte_clk;

  assign nibble_now = nib_pass_first ? 10'd0 : nibble_count;
  assign byte_load  = nib_valid && nibble_now[0];

  clock_gate u_count_gate (.clk(clk), .enable(nib_valid), .scan_en(scan_en), .gclk(count_clk));
  clock_gate u_byte_gate (.clk(clk), .enable(byte_load), .scan_en(scan_en), .gclk(byte_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      done_delay <= '0;
    end else begin
      byte_valid <= byte_load;
      done_delay <= {done_delay[0], nib_valid && nib_pass_last};
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_count <= '0;
    end else begin
      nibble_count <= nibble_now + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (nib_valid && !nibble_now[0]) begin
      low_nibble <= nib;
    end
  end

  always_ff @(posedge byte_clk) begin
    byte_data  <= {nib, low_nibble};
    byte_index <= nibble_now[9:1];
  end

  // DEWHITENING AND CRC
  logic [8:0]  whitening;
  logic [15:0] crc;
  logic [7:0]  crc_high;
  logic [7:0]  payload_low;
  logic        crc_seen;
  logic [8:0]  whitening_now;
  logic [15:0] crc_now;
  logic [7:0]  clear_byte;
  logic        byte_payload;

  assign whitening_now = (byte_index == 9'd0) ? 9'h1FF : whitening;
  assign crc_now       = (byte_index == 9'd0) ? 16'h0000 : crc;
  assign clear_byte    = byte_data ^ whitening_now[7:0];
  assign byte_payload  = (byte_index < {1'b0, length});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_ok   <= 1'b0;
      crc_seen <= 1'b0;
    end else if (byte_valid) begin
      if (byte_index == 9'd0) begin
        crc_ok   <= 1'b0;
        crc_seen <= 1'b0;
      end
      if (byte_index == {1'b0, length} + 9'd1) begin
        crc_ok   <= ({crc_high, clear_byte} == crc);
        crc_seen <= 1'b1;
      end
    end
  end

  logic crc_load;
  logic crc_high_load;
  logic clear_clk;
  logic crc_clk;
  logic crc_high_clk;

  assign crc_load      = byte_valid && byte_payload;
  assign crc_high_load = byte_valid && (byte_index == {1'b0, length});

  clock_gate u_clear_gate (.clk(clk), .enable(byte_valid), .scan_en(scan_en), .gclk(clear_clk));
  clock_gate u_crc_gate (.clk(clk), .enable(crc_load), .scan_en(scan_en), .gclk(crc_clk));
  clock_gate u_crc_high_gate (.clk(clk), .enable(crc_high_load), .scan_en(scan_en),
                              .gclk(crc_high_clk));

  always_ff @(posedge clear_clk) begin
    whitening   <= whitening_step(whitening_now);
    payload_low <= clear_byte;
  end

  always_ff @(posedge crc_clk) begin
    crc <= crc_step(crc_now, clear_byte);
  end

  always_ff @(posedge crc_high_clk) begin
    crc_high <= clear_byte;
  end

  // RECORD
  // Payload words go out during every pass, so the last pass's bytes stand in the record.
  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_HEADER,
    RECORD_OFFSET,
    RECORD_COMMIT
  } record_state_t;

  record_state_t record_state;
  logic [7:0]    record_words;
  logic          payload_write;
  logic          word_load;
  logic          word_clk;
  logic          commit_clk;

  assign record_words  = 8'd2 + 8'((9'(length) + 9'd1) >> 1);
  assign payload_write = byte_valid && byte_payload
                         && (byte_index[0] || (byte_index == {1'b0, length} - 9'd1));
  assign word_load     = ((record_state == RECORD_IDLE) && payload_write)
                         || (record_state == RECORD_HEADER) || (record_state == RECORD_OFFSET);

  clock_gate u_word_gate (.clk(clk), .enable(word_load), .scan_en(scan_en), .gclk(word_clk));
  clock_gate u_commit_gate (.clk(clk), .enable(record_state == RECORD_COMMIT), .scan_en(scan_en),
                            .gclk(commit_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= RECORD_IDLE;
      res_wr_en    <= 1'b0;
      res_commit   <= 1'b0;
      ev_record    <= 1'b0;
      ev_crc_fail  <= 1'b0;
      pass_done    <= 1'b0;
    end else begin
      res_wr_en   <= 1'b0;
      res_commit  <= 1'b0;
      ev_record   <= 1'b0;
      ev_crc_fail <= 1'b0;
      pass_done   <= done_delay[1];

      case (record_state)
        RECORD_IDLE: begin
          res_wr_en <= payload_write;
          if (finish) begin
            record_state <= RECORD_HEADER;
          end
        end
        RECORD_HEADER: begin
          res_wr_en    <= 1'b1;
          record_state <= RECORD_OFFSET;
        end
        RECORD_OFFSET: begin
          res_wr_en    <= 1'b1;
          record_state <= RECORD_COMMIT;
        end
        default: begin
          res_commit   <= 1'b1;
          ev_record    <= 1'b1;
          ev_crc_fail  <= !crc_ok;
          record_state <= RECORD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr_offset <= '0;
      res_wr_data   <= '0;
    end else if (record_state == RECORD_HEADER) begin
      res_wr_offset <= 8'd0;
      res_wr_data   <= {channel, crc_ok, passes, sf_code, length};
    end else if (record_state == RECORD_OFFSET) begin
      res_wr_offset <= 8'd1;
      res_wr_data   <= {{6{cfo[9]}}, cfo};
    end else begin
      res_wr_offset <= 8'd2 + 8'(byte_index >> 1);
      res_wr_data   <= byte_index[0] ? {clear_byte, payload_low} : {8'h00, clear_byte};
    end
  end

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_commit_len <= '0;
    end else begin
      res_commit_len <= record_words;
    end
  end

  // CHECKS
  crc_bytes_in_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !done_delay[1] || crc_seen);

  no_payload_while_finishing: assert property (@(posedge clk) disable iff (!rst_n)
    (record_state == RECORD_IDLE) || !payload_write);

endmodule
