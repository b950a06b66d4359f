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
  // A chain runs upwards, so each link is kept as the count of slots that it skips. Row s then
  // needs bits for 95 - s values only, and rows 94 and 95 need none.
  logic [SLOTS-1:0]      slot_free;
  logic [SLOTS-1:0][6:0] link_gap;      // rows widened with zeros for the read port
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
  logic [6:0] scan_slot;     // slot that the allocation looks at
  logic       alloc_taken;   // engine_slot was taken in the cycle before

  // WINDOW CONTEXT
  logic       context_active;
  logic       context_store;
  logic       context_final;
  logic [2:0] context_id;
  logic [1:0] context_chan;
  logic [6:0] context_slot;
  logic       advance;       // the channel still has to move to its next slot

  // LINK HOLD
  logic       link_valid;
  logic [6:0] link_hold_slot;
  logic [6:0] link_hold;     // next slot after link_hold_slot

  // NEXT JOBS
  logic [2:0] start_id;     // next job of the engine, allocations first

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

  // CHAIN READ PORT
  // The decoder, the channel advance and the free walk share one read port. The decoder takes
  // it whenever link_slot differs from the slot held in link_hold, so link_next still follows
  // link_slot in the same cycle, and the advance and the walk wait for a free cycle.
  logic [6:0]   chain_addr;
  logic [6:0]   chain_next;
  logic         link_read;
  logic         link_write;
  logic         advance_step;
  logic         alloc_step;
  logic         free_step;
  logic [127:0] scan_free;  // slot_free padded to the reach of scan_slot

  assign link_read    = !link_valid || (link_slot != link_hold_slot);
  assign chain_addr   = link_read ? link_slot : (advance ? context_slot : engine_slot);
  assign chain_next   = (chain_addr < 7'(SLOTS)) ? chain_addr + 7'd1 + link_gap[chain_addr] : '0;
  assign link_next    = link_read ? chain_next : link_hold;
  assign advance_step = advance && !link_read;
  assign scan_free    = 128'(slot_free);
  assign alloc_step   = (engine == ENGINE_ALLOC) && scan_free[scan_slot];
  assign link_write   = alloc_step && !engine_first;
  assign free_step    = (engine == ENGINE_FREE) && !link_read && !advance;

  // LINK HOLD REGISTERS
  // A link written into the held slot clears link_valid, so the hold never serves a stale link.
  logic link_clk;

  clock_gate u_link_gate (
    .clk     (clk),
    .enable  (link_read),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_hold_slot <= '0;
      link_hold      <= '0;
    end else begin
      link_hold_slot <= link_slot;
      link_hold      <= chain_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= !(link_write && (engine_slot == (link_read ? link_slot : link_hold_slot)));
    end
  end

  // DESCRIPTORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_busy     <= '0;
      alloc_pending <= '0;
      free_pending  <= '0;
    end else begin
      if (lock_valid) begin
        desc_busy[lock_id]     <= 1'b1;
        alloc_pending[lock_id] <= 1'b1;
      end

      if (engine == ENGINE_IDLE) begin
        if (alloc_pending != '0) begin
          alloc_pending[start_id] <= 1'b0;
        end else if (free_pending != '0) begin
          free_pending[start_id] <= 1'b0;
        end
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

  for (genvar id = 0; id < 8; id++) begin : g_desc
    logic desc_clk;
    logic first_clk;

    clock_gate u_desc_gate (
      .clk     (clk),
      .enable  (lock_valid && (lock_id == 3'(id))),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_chan[id]    <= '0;
        desc_sf[id]      <= '0;
        desc_cr[id]      <= '0;
        desc_length[id]  <= '0;
        desc_symbols[id] <= '0;
        desc_cfo[id]     <= '0;
      end else begin
        desc_chan[id]    <= lock_chan;
        desc_sf[id]      <= lock_sf;
        desc_cr[id]      <= lock_cr;
        desc_length[id]  <= lock_length;
        desc_symbols[id] <= lock_symbols;
        desc_cfo[id]     <= lock_cfo;
      end
    end

    clock_gate u_first_gate (
      .clk     (clk),
      .enable  (alloc_step && engine_first && (engine_id == 3'(id))),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_first[id] <= '0;
      end else begin
        desc_first[id] <= scan_slot;
      end
    end
  end

  // ENGINE
  // Locks are linked before any free walk starts, so a packet aborted right after its lock
  // is walked over a complete chain. An allocation scans the slots upwards and takes every
  // free one it meets, so each chain runs in ascending slot order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine       <= ENGINE_IDLE;
      engine_id    <= '0;
      engine_slot  <= '0;
      engine_left  <= '0;
      engine_first <= 1'b0;
      scan_slot    <= '0;
      alloc_taken  <= 1'b0;
    end else begin
      alloc_taken <= alloc_step;
      case (engine)
        ENGINE_IDLE: begin
          engine_id    <= start_id;
          engine_slot  <= desc_first[start_id];
          engine_left  <= desc_symbols[start_id];
          engine_first <= 1'b1;
          scan_slot    <= '0;
          if (alloc_pending != '0) begin
            engine <= ENGINE_ALLOC;
          end else if (free_pending != '0) begin
            engine <= ENGINE_FREE;
          end
        end

        ENGINE_ALLOC: begin
          scan_slot <= scan_slot + 7'd1;
          if (alloc_step) begin
            engine_slot  <= scan_slot;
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
  // A taken slot is marked one cycle late, at engine_slot, so that one decoder serves the
  // link rows, the walk and the allocation. The scan has moved past it by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free  <= '1;
      free_count <= 7'(SLOTS);
    end else begin
      free_count <= free_count - (lock_valid ? lock_symbols : 7'd0) + {6'd0, free_step};

      if (alloc_taken) begin
        slot_free[engine_slot] <= 1'b0;
      end

      if (free_step) begin
        slot_free[engine_slot] <= 1'b1;
      end
    end
  end

  logic [6:0] scan_gap;

  assign scan_gap = scan_slot - engine_slot - 7'd1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_link
    if (slot < SLOTS - 2) begin : g_row
      localparam int WIDTH = $clog2(SLOTS - 1 - slot);

      logic             row_clk;
      logic [WIDTH-1:0] gap;

      clock_gate u_row_gate (
        .clk     (clk),
        .enable  (link_write && (engine_slot == 7'(slot))),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          gap <= '0;
        end else begin
          gap <= scan_gap[WIDTH-1:0];
        end
      end

      assign link_gap[slot] = 7'(gap);
    end else begin : g_fixed
      assign link_gap[slot] = '0;
    end
  end

  // CHANNEL SLOTS
  for (genvar chan = 0; chan < 4; chan++) begin : g_channel
    logic channel_clk;
    logic channel_first;
    logic channel_advance;

    assign channel_first   = alloc_step && engine_first && (desc_chan[engine_id] == 2'(chan));
    assign channel_advance = advance_step && (context_chan == 2'(chan));

    clock_gate u_channel_gate (
      .clk     (clk),
      .enable  (channel_first || channel_advance),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_slot[chan] <= '0;
      end else begin
        channel_slot[chan] <= channel_advance ? chain_next : scan_slot;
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
      advance        <= 1'b0;
    end else begin
      if (window_valid) begin
        context_active <= 1'b1;
      end else if (bin_valid && bin_ready && bin_last) begin
        context_active <= 1'b0;
      end

      if (window_valid && window_store) begin
        advance <= 1'b1;
      end else if (advance_step) begin
        advance <= 1'b0;
      end
    end
  end

  logic context_clk;

  clock_gate u_context_gate (
    .clk     (clk),
    .enable  (window_valid),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_store <= 1'b0;
      context_final <= 1'b0;
      context_id    <= '0;
      context_chan  <= '0;
      context_slot  <= '0;
    end else begin
      context_store <= window_store;
      context_final <= window_final;
      context_id    <= window_id;
      context_chan  <= window_chan;
      context_slot  <= channel_slot[window_chan];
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
    (engine != ENGINE_ALLOC) || (scan_slot < 7'(SLOTS)));

  free_count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    free_count <= 7'(SLOTS));

  release_of_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !release_valid || desc_busy[release_id]);

  done_of_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !pkt_done || desc_busy[pkt_done_id]);

  window_after_bins: assert property (@(posedge clk) disable iff (!rst_n)
    !window_valid || !context_active);

  window_after_advance: assert property (@(posedge clk) disable iff (!rst_n)
    !window_valid || !advance);

  queue_not_full: assert property (@(posedge clk) disable iff (!rst_n)
    !done_valid || (queue_count != 4'd8) || queue_pop);

endmodule
