// Bin-store banks: write buffer, bank arbitration and the four-cycle read pipeline.
module bin_store #(
  parameter int LANES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // bin-word writes
  input  logic                              wr_valid,
  output logic                              wr_ready,
  input  logic [6:0]                        wr_slot,
  input  logic [4:0]                        wr_word,
  input  logic [63:0]                       wr_data,
  input  logic                              wr_final,   // last word of a packet
  input  logic [2:0]                        wr_id,
  output logic                              done_valid, // the final word is in its bank
  output logic [2:0]                        done_id,
  // demapper reads
  input  logic                              bs_rd_valid,
  input  logic [6:0]                        bs_rd_slot,
  input  logic [4:0]                        bs_rd_word,
  output logic [64*((LANES+15)/16)-1:0]     bs_rd_data,
  output logic                              bs_rd_data_valid,
  // banks 0 to 5
  output logic [5:0]                        bank_en,
  output logic [5:0]                        bank_we,
  output logic [5:0][8:0]                   bank_addr,
  output logic [5:0][63:0]                  bank_wdata,
  output logic [5:0][63:0]                  bank_wmask,
  input  logic [5:0][63:0]                  bank_rdata
);

  localparam int WORDS = (LANES + 15) / 16;

  // READ REQUEST
  // Bank 2p holds the even words of a slot in pair p and bank 2p+1 the odd ones, so a
  // two-word read takes both banks of the pair at one address.
  logic [1:0] read_pair;
  logic       read_odd;
  logic [8:0] read_addr;
  logic [7:0] read_use;  // codes 6 and 7 name no bank

  assign read_pair = bs_rd_slot[6:5];
  assign read_odd  = bs_rd_word[0];
  assign read_addr = {bs_rd_slot[4:0], bs_rd_word[4:1]};

  always_comb begin
    read_use = '0;
    for (int bank = 0; bank < 6; bank++) begin
      if (WORDS == 2) begin
        read_use[bank] = bs_rd_valid && (read_pair == 2'(bank / 2));
      end else begin
        read_use[bank] = bs_rd_valid && ({read_pair, read_odd} == 3'(bank));
      end
    end
  end

  // WRITE BUFFER
  // Two entries keep writes at one word a cycle while wr_ready comes from flops. The entry
  // at head_ptr is the one being written while issuing is set, and it drives the banks'
  // write data in that cycle, so it leaves the buffer at the same edge as the bank takes it.
  logic [1:0][63:0] entry_data;
  logic [1:0][2:0]  entry_bank;
  logic [1:0][8:0]  entry_addr;
  logic [1:0]       entry_final;
  logic [1:0][2:0]  entry_id;
  logic             head_ptr;
  logic             tail_ptr;
  logic [1:0]       entry_count;
  logic             issuing;

  logic [1:0] waiting;
  logic       next_ptr;
  logic       write_go;
  logic [2:0] write_bank;
  logic [8:0] write_addr;

  assign waiting    = entry_count - {1'b0, issuing};
  assign wr_ready   = (waiting != 2'd2);
  assign next_ptr   = head_ptr ^ issuing;
  assign write_bank = entry_bank[next_ptr];
  assign write_addr = entry_addr[next_ptr];
  assign write_go   = (waiting != 2'd0) && !read_use[write_bank];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (wr_valid && (tail_ptr == 1'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[entry]  <= '0;
        entry_bank[entry]  <= '0;
        entry_addr[entry]  <= '0;
        entry_final[entry] <= 1'b0;
        entry_id[entry]    <= '0;
      end else begin
        entry_data[entry]  <= wr_data;
        entry_bank[entry]  <= {wr_slot[6:5], wr_word[0]};
        entry_addr[entry]  <= {wr_slot[4:0], wr_word[4:1]};
        entry_final[entry] <= wr_final;
        entry_id[entry]    <= wr_id;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr    <= 1'b0;
      tail_ptr    <= 1'b0;
      entry_count <= '0;
      issuing     <= 1'b0;
    end else begin
      if (wr_valid) begin
        tail_ptr <= !tail_ptr;
      end
      if (issuing) begin
        head_ptr <= !head_ptr;
      end
      entry_count <= entry_count + {1'b0, wr_valid} - {1'b0, issuing};
      issuing     <= write_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_id    <= '0;
    end else begin
      done_valid <= issuing && entry_final[head_ptr];
      done_id    <= entry_id[head_ptr];
    end
  end

  // BANK PORTS
  // A cycle carries at most one read and one write, to different banks, so two address
  // registers serve all six banks and bank_we picks between them.
  logic [5:0] bank_write;
  logic [8:0] bank_read_addr;
  logic [8:0] bank_write_addr;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_write[bank] = write_go && (write_bank == 3'(bank));
      bank_addr[bank]  = bank_we[bank] ? bank_write_addr : bank_read_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en         <= '0;
      bank_we         <= '0;
      bank_read_addr  <= '0;
      bank_write_addr <= '0;
    end else begin
      bank_en         <= read_use[5:0] | bank_write;
      bank_we         <= bank_write;
      bank_read_addr  <= read_addr;
      bank_write_addr <= write_addr;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_wdata[bank] = entry_data[head_ptr];
      bank_wmask[bank] = '1;
    end
  end

  // READ PIPELINE
  // Request register, two macro cycles, then the transport register: data four cycles
  // after bs_rd_valid.
  logic [2:0]          read_valid_pipe;
  logic [2:0][1:0]     read_pair_pipe;
  logic [64*WORDS-1:0] data_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
      read_pair_pipe  <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], bs_rd_valid};
      read_pair_pipe  <= {read_pair_pipe[1:0], read_pair};
    end
  end

  generate
    if (WORDS == 2) begin : g_pair_read
      always_comb begin
        case (read_pair_pipe[2])
          2'd0:    data_select = {bank_rdata[1], bank_rdata[0]};
          2'd1:    data_select = {bank_rdata[3], bank_rdata[2]};
          default: data_select = {bank_rdata[5], bank_rdata[4]};
        endcase
      end
    end else begin : g_word_read
      logic [2:0] read_odd_pipe;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_odd_pipe <= '0;
        end else begin
          read_odd_pipe <= {read_odd_pipe[1:0], read_odd};
        end
      end

      always_comb begin
        case ({read_pair_pipe[2], read_odd_pipe[2]})
          3'd0:    data_select = bank_rdata[0];
          3'd1:    data_select = bank_rdata[1];
          3'd2:    data_select = bank_rdata[2];
          3'd3:    data_select = bank_rdata[3];
          3'd4:    data_select = bank_rdata[4];
          default: data_select = bank_rdata[5];
        endcase
      end
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_rd_data_valid <= 1'b0;
      bs_rd_data       <= '0;
    end else begin
      bs_rd_data_valid <= read_valid_pipe[2];
      bs_rd_data       <= data_select;
    end
  end

  // CHECKS
  rd_slot_in_store: assert property (@(posedge clk) disable iff (!rst_n)
    !bs_rd_valid || (bs_rd_slot < 7'd96));

  rd_word_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    !(bs_rd_valid && (WORDS == 2)) || !bs_rd_word[0]);

  wr_slot_in_store: assert property (@(posedge clk) disable iff (!rst_n)
    !wr_valid || (wr_slot < 7'd96));

  wr_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !wr_valid || wr_ready);

endmodule
