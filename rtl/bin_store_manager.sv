// Bin-store slots, their chains, the packet descriptors and the decode queue.
module bin_store_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // locks and releases
  input  logic        lock_valid,
  input  logic [2:0]  lock_id,
  input  logic [1:0]  lock_chan,
  input  logic [1:0]  lock_sf,
  input  logic [1:0]  lock_cr,
  input  logic [7:0]  lock_length,
  input  logic [6:0]  lock_symbols,
  input  logic [9:0]  lock_cfo,
  input  logic        release_valid,
  input  logic [2:0]  release_id,
  output logic [6:0]  slots_free,    // free slots that no lock has reserved
  output logic        desc_free,
  output logic [2:0]  desc_next,     // descriptor that the next lock takes
  output logic [7:0]  desc_linked,   // chain of the descriptor's slots complete
  // window context
  input  logic        window_valid,
  input  logic        window_store,
  input  logic [1:0]  window_chan,
  input  logic [2:0]  window_id,
  input  logic        window_final,
  output logic        bins_busy,
  // bin words
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [4:0]  bin_word,
  input  logic [63:0] bin_data,
  input  logic        bin_last,
  // bin-store writes
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [6:0]  wr_slot,
  output logic [4:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        wr_final,
  output logic [2:0]  wr_id,
  input  logic        done_valid,
  input  logic [2:0]  done_id,
  // decode queue
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [2:0]  pkt_id,
  output logic [1:0]  pkt_chan,
  output logic [1:0]  pkt_sf,
  output logic [1:0]  pkt_cr,
  output logic [7:0]  pkt_length,
  output logic [6:0]  pkt_symbols,
  output logic [6:0]  pkt_first_slot,
  output logic [9:0]  pkt_cfo,
  input  logic [6:0]  link_slot,
  output logic [6:0]  link_next,
  input  logic        pkt_done,
  input  logic [2:0]  pkt_done_id
);

  localparam int SLOTS = 96;

  // DESCRIPTOR TABLE
  logic [7:0]      desc_busy;
  logic [7:0][1:0] desc_chan;
  logic [7:0][1:0] desc_sf;
  logic [7:0][1:0] desc_cr;
  logic [7:0][7:0] desc_length;
  logic [7:0][6:0] desc_symbols;
  logic [7:0][6:0] desc_first;
  logic [7:0][9:0] desc_cfo;
  logic [7:0]      alloc_pending;  // slots reserved, chain not yet built
  logic [7:0]      free_pending;   // slots and descriptor to be returned

  // SLOT TABLE
  logic [SLOTS-1:0]      slot_free;
  logic [SLOTS-1:0][6:0] next_slot;
  logic [6:0]            free_count;
  logic [3:0][6:0]       channel_slot;  // slot of the channel's next data symbol

  // CHAIN ENGINE
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ALLOC,
    ENGINE_FREE
  } engine_t;

  engine_t    engine;
  logic [2:0] engine_id;
  logic [6:0] engine_slot;   // slot linked last, or slot to free next
  logic [6:0] engine_left;
  logic       engine_first;
  logic       engine_wait;   // search result not yet fresh

  // WINDOW CONTEXT
  logic       context_active;
  logic       context_store;
  logic       context_final;
  logic [2:0] context_id;
  logic [1:0] context_chan;
  logic [6:0] context_slot;
  logic       advance;       // move the channel to its next slot this cycle

  // SEARCHES
  // The lowest free slot is registered, so an allocation step waits one cycle after the
  // previous one for the search to see the cleared bit.
  logic [6:0] lowest_free;
  logic [6:0] first_free;
  logic [2:0] start_id;     // next job of the engine, allocations first

  always_comb begin
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        lowest_free = 7'(slot);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_free <= '0;
    end else begin
      first_free <= lowest_free;
    end
  end

  always_comb begin
    desc_next = '0;
    start_id  = '0;
    for (int id = 7; id >= 0; id--) begin
      if (!desc_busy[id]) begin
        desc_next = 3'(id);
      end
      if (alloc_pending != '0) begin
        if (alloc_pending[id]) begin
          start_id = 3'(id);
        end
      end else if (free_pending[id]) begin
        start_id = 3'(id);
      end
    end
  end

  assign desc_free  = !(&desc_busy);
  assign slots_free = free_count;

  always_comb begin
    for (int id = 0; id < 8; id++) begin
      desc_linked[id] = !alloc_pending[id] && !((engine == ENGINE_ALLOC) && (engine_id == 3'(id)));
    end
  end

  // CHAIN READ PORTS
  // The channel advance and the free walk share one read port; the walk waits a cycle
  // when a window needs it.
  logic [6:0] chain_addr;
  logic [6:0] chain_next;
  logic       alloc_step;
  logic       free_step;

  assign chain_addr = advance ? context_slot : engine_slot;
  assign chain_next = (chain_addr < 7'(SLOTS)) ? next_slot[chain_addr] : '0;
  assign alloc_step = (engine == ENGINE_ALLOC) && !engine_wait;
  assign free_step  = (engine == ENGINE_FREE) && !advance;

  assign link_next = (link_slot < 7'(SLOTS)) ? next_slot[link_slot] : '0;

  // DESCRIPTORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_busy     <= '0;
      desc_chan     <= '0;
      desc_sf       <= '0;
      desc_cr       <= '0;
      desc_length   <= '0;
      desc_symbols  <= '0;
      desc_first    <= '0;
      desc_cfo      <= '0;
      alloc_pending <= '0;
      free_pending  <= '0;
    end else begin
      if (lock_valid) begin
        desc_busy[lock_id]     <= 1'b1;
        desc_chan[lock_id]     <= lock_chan;
        desc_sf[lock_id]       <= lock_sf;
        desc_cr[lock_id]       <= lock_cr;
        desc_length[lock_id]   <= lock_length;
        desc_symbols[lock_id]  <= lock_symbols;
        desc_cfo[lock_id]      <= lock_cfo;
        alloc_pending[lock_id] <= 1'b1;
      end

      if (engine == ENGINE_IDLE) begin
        if (alloc_pending != '0) begin
          alloc_pending[start_id] <= 1'b0;
        end else if (free_pending != '0) begin
          free_pending[start_id] <= 1'b0;
        end
      end

      if (alloc_step && engine_first) begin
        desc_first[engine_id] <= first_free;
      end

      if (free_step && (engine_left == 7'd1)) begin
        desc_busy[engine_id] <= 1'b0;
      end

      if (release_valid) begin
        free_pending[release_id] <= 1'b1;
      end
      if (pkt_done) begin
        free_pending[pkt_done_id] <= 1'b1;
      end
    end
  end

  // ENGINE
  // Locks are linked before any free walk starts, so a packet aborted right after its lock
  // is walked over a complete chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine       <= ENGINE_IDLE;
      engine_id    <= '0;
      engine_slot  <= '0;
      engine_left  <= '0;
      engine_first <= 1'b0;
      engine_wait  <= 1'b0;
    end else begin
      engine_wait <= alloc_step;
      case (engine)
        ENGINE_IDLE: begin
          engine_id    <= start_id;
          engine_slot  <= desc_first[start_id];
          engine_left  <= desc_symbols[start_id];
          engine_first <= 1'b1;
          if (alloc_pending != '0) begin
            engine <= ENGINE_ALLOC;
          end else if (free_pending != '0) begin
            engine <= ENGINE_FREE;
          end
        end

        ENGINE_ALLOC: begin
          if (alloc_step) begin
            engine_slot  <= first_free;
            engine_first <= 1'b0;
            engine_left  <= engine_left - 7'd1;
            if (engine_left == 7'd1) begin
              engine <= ENGINE_IDLE;
            end
          end
        end

        default: begin
          if (free_step) begin
            engine_slot <= chain_next;
            engine_left <= engine_left - 7'd1;
            if (engine_left == 7'd1) begin
              engine <= ENGINE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free    <= '1;
      next_slot    <= '0;
      free_count   <= 7'(SLOTS);
      channel_slot <= '0;
    end else begin
      free_count <= free_count - (lock_valid ? lock_symbols : 7'd0) + {6'd0, free_step};

      if (alloc_step) begin
        slot_free[first_free] <= 1'b0;
        if (engine_first) begin
          channel_slot[desc_chan[engine_id]] <= first_free;
        end else begin
          next_slot[engine_slot] <= first_free;
        end
      end

      if (free_step) begin
        slot_free[engine_slot] <= 1'b1;
      end

      if (advance) begin
        channel_slot[context_chan] <= chain_next;
      end
    end
  end

  // BIN WORDS
  assign bins_busy = context_active;
  assign bin_ready = context_active && (!context_store || wr_ready);
  assign wr_valid  = bin_valid && context_active && context_store && wr_ready;
  assign wr_slot   = context_slot;
  assign wr_word   = bin_word;
  assign wr_data   = bin_data;
  assign wr_final  = context_final && bin_last;
  assign wr_id     = context_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_active <= 1'b0;
      context_store  <= 1'b0;
      context_final  <= 1'b0;
      context_id     <= '0;
      context_chan   <= '0;
      context_slot   <= '0;
      advance        <= 1'b0;
    end else begin
      advance <= window_valid && window_store;
      if (window_valid) begin
        context_active <= 1'b1;
        context_store  <= window_store;
        context_final  <= window_final;
        context_id     <= window_id;
        context_chan   <= window_chan;
        context_slot   <= channel_slot[window_chan];
      end else if (bin_valid && bin_ready && bin_last) begin
        context_active <= 1'b0;
      end
    end
  end

  // DECODE QUEUE
  // Packets enter in the order their last bin word reaches the store. The head is shown
  // straight from the descriptor table.
  logic [7:0][2:0] queue_id;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic [3:0]      queue_count;
  logic            queue_pop;
  logic [2:0]      head_id;

  assign queue_pop = pkt_valid && pkt_ready;
  assign head_id   = queue_id[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_id    <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (done_valid) begin
        queue_id[queue_tail] <= done_id;
        queue_tail           <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, done_valid} - {3'd0, queue_pop};
    end
  end

  assign pkt_valid      = (queue_count != 4'd0);
  assign pkt_id         = head_id;
  assign pkt_chan       = desc_chan[head_id];
  assign pkt_sf         = desc_sf[head_id];
  assign pkt_cr         = desc_cr[head_id];
  assign pkt_length     = desc_length[head_id];
  assign pkt_symbols    = desc_symbols[head_id];
  assign pkt_first_slot = desc_first[head_id];
  assign pkt_cfo        = desc_cfo[head_id];

  // CHECKS
  lock_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !lock_valid || (!desc_busy[lock_id] && (lock_symbols != 7'd0) && (lock_symbols <= free_count)));

  alloc_finds_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_step || (slot_free != '0));

  free_count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    free_count <= 7'(SLOTS));

  release_of_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !release_valid || desc_busy[release_id]);

  done_of_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !pkt_done || desc_busy[pkt_done_id]);

  window_after_bins: assert property (@(posedge clk) disable iff (!rst_n)
    !window_valid || !context_active);

  queue_not_full: assert property (@(posedge clk) disable iff (!rst_n)
    !done_valid || (queue_count != 4'd8) || queue_pop);

endmodule
