// Register map, SPI request handling, interrupt and event counters on the core clock.
module register_file #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,             // configuration, rst_n only
  input  logic             scan_en,
  input  logic             dp_rst_n,          // datapath counters
  // SPI requests
  input  logic             req_toggle,
  input  logic             req_read,
  input  logic [6:0]       req_addr,
  input  logic [15:0]      req_wdata,
  input  logic             req_ready,
  input  logic             req_refused,
  output logic             ack_toggle,
  output logic [15:0]      rd_data,
  output logic [6:0]       spi_status,
  // control and interrupt
  output logic             core_reset,
  output logic             smp_reset,
  output logic             bist_run,          // pulse
  output logic             irq,
  // self-test
  input  logic             bist_active,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [11:0]      bist_map,
  input  logic             ev_bist_end,
  // result buffer
  output logic             res_pop,           // pulse
  input  logic             res_pop_valid,
  input  logic [15:0]      res_pop_data,
  input  logic [8:0]       res_level,
  // sample port drop count, Gray-coded on clk_smp
  input  logic [15:0]      drop_gray,
  // events and measurements
  input  logic             ev_record,
  input  logic             ev_record_drop,
  input  logic             ev_crc_fail,
  input  logic             ev_pass,
  input  logic             ev_packet_lost,
  input  logic             ev_abort,
  input  logic             ev_overrun,
  input  logic [31:0]      pass_cycles,
  input  logic [15:0]      pass_symbols,
  input  logic [7:0]       prior_latency_max,
  input  logic [3:0][2:0]  chan_state,
  input  logic [3:0][7:0]  chan_cfo,
  // channel configuration
  output logic [3:0]       cfg_enable,
  output logic [3:0][1:0]  cfg_sf,
  output logic [3:0][1:0]  cfg_cr,
  output logic [3:0][7:0]  cfg_length,
  output logic [3:0][3:0]  cfg_preamble,
  output logic [3:0][7:0]  cfg_sync,
  output logic [3:0][7:0]  cfg_threshold,
  output logic [3:0][15:0] cfg_timeout,
  output logic [3:0]       cfg_write          // pulse
);

  localparam logic [15:0] CHIP_ID = 16'hC5D1;

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CONTROL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS         = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] ADDR_BIST_MAP       = 7'h05;
  localparam logic [6:0] ADDR_SMP_DROPS      = 7'h06;
  localparam logic [6:0] ADDR_CAPABILITY     = 7'h07;
  localparam logic [6:0] ADDR_RESULT_LEVEL   = 7'h08;
  localparam logic [6:0] ADDR_RESULT_DATA    = 7'h09;
  localparam logic [6:0] ADDR_PACKETS        = 7'h0A;
  localparam logic [6:0] ADDR_RECORD_DROPS   = 7'h0B;
  localparam logic [6:0] ADDR_PACKET_LOSSES  = 7'h0C;
  localparam logic [6:0] ADDR_ABORTS         = 7'h0D;
  localparam logic [6:0] ADDR_CRC_FAILS      = 7'h0E;
  localparam logic [6:0] ADDR_OVERRUNS       = 7'h0F;
  localparam logic [6:0] ADDR_PASS_CYCLES_LO = 7'h10;
  localparam logic [6:0] ADDR_PASS_CYCLES_HI = 7'h11;
  localparam logic [6:0] ADDR_PASS_SYMBOLS   = 7'h12;
  localparam logic [6:0] ADDR_PRIOR_LATENCY  = 7'h13;
  localparam logic [6:0] ADDR_PASS_COUNT     = 7'h14;

  localparam logic [2:0] CH_CONFIG    = 3'd0;
  localparam logic [2:0] CH_LENGTH    = 3'd1;
  localparam logic [2:0] CH_SYNC      = 3'd2;
  localparam logic [2:0] CH_THRESHOLD = 3'd3;
  localparam logic [2:0] CH_TIMEOUT   = 3'd4;
  localparam logic [2:0] CH_STATE     = 3'd5;

  // REQUEST SYNCHRONIZER
  logic request_sync;
  logic request_seen;
  logic request_new;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (request_sync)
  );

  assign request_new = (request_sync != request_seen);

  // REQUEST CAPTURE
  // The request fields have been stable since the toggle was launched, so they are taken
  // once the synchronized toggle has moved.
  logic        executing;
  logic        waiting;
  logic        cur_read;
  logic [6:0]  cur_addr;
  logic [15:0] cur_wdata;
  logic        cur_ready;
  logic        cur_refused;

  // Every gate in this unit also opens while its reset is low, so that the reset value is
  // loaded on a clock edge even where a simulator misses the reset edge at time zero.
  logic request_clk;

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  ((request_new && !executing && !waiting) || !rst_n),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      cur_read     <= 1'b0;
      cur_addr     <= '0;
      cur_wdata    <= '0;
      cur_ready    <= 1'b0;
      cur_refused  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      cur_read     <= req_read;
      cur_addr     <= req_addr;
      cur_wdata    <= req_wdata;
      cur_ready    <= req_ready;
      cur_refused  <= req_refused;
    end
  end

  // DATAPATH READINESS
  logic dp_live;
  logic ready;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dp_live <= 1'b0;
    end else begin
      dp_live <= 1'b1;
    end
  end

  // READY falls at a self-test's start, six cycles before BIST_BUSY rises, and rises with
  // BIST_DONE at its end, three cycles after BIST_BUSY falls, so that no status byte shows both.
  assign ready = dp_live & ~bist_active;

  // ACCESS DECISION
  logic       channel_space;
  logic [1:0] channel;
  logic [2:0] channel_reg;
  logic       datapath_reg;
  logic       refuse;
  logic       take;
  logic       do_write;
  logic       do_pop;

  assign channel_space = (cur_addr[6:5] == 2'b01);
  assign channel       = cur_addr[4:3];
  assign channel_reg   = cur_addr[2:0];
  assign datapath_reg  = (cur_addr >= ADDR_RESULT_LEVEL && cur_addr <= ADDR_PASS_COUNT)
                       | (channel_space && channel_reg == CH_STATE);
  assign refuse        = datapath_reg & cur_ready & ~ready;
  assign take          = ~datapath_reg | (cur_ready & ready);
  assign do_write      = executing & ~cur_read & take;
  assign do_pop        = executing & cur_read & take & (cur_addr == ADDR_RESULT_DATA);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      executing  <= 1'b0;
      waiting    <= 1'b0;
      ack_toggle <= 1'b0;
      res_pop    <= 1'b0;
    end else begin
      executing <= request_new & ~executing & ~waiting;
      res_pop   <= do_pop;
      if (do_pop) begin
        waiting <= 1'b1;
      end else if (waiting && (res_pop_valid || !dp_live)) begin
        waiting    <= 1'b0;
        ack_toggle <= request_seen;
      end
      if (executing && !do_pop) begin
        ack_toggle <= request_seen;
      end
    end
  end

  // REFUSED FLAG
  // A pop cut off by a datapath reset counts as refused, because the frame was shown
  // READY and its word is lost.
  logic refused;
  logic pop_cut;

  assign pop_cut = waiting & ~res_pop_valid & ~dp_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if ((executing && refuse) || pop_cut) begin
      refused <= 1'b1;
    end else if (executing && cur_refused) begin
      refused <= 1'b0;
    end
  end

  // CONTROL
  logic [3:0][3:0] ch_preamble;      // as written
  logic [4:0]      irq_enable;
  logic [3:0]      channel_write;
  logic            detection_reg;    // a write here restarts the channel's search

  assign detection_reg = (channel_reg == CH_CONFIG) || (channel_reg == CH_LENGTH)
                       || (channel_reg == CH_SYNC);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_write[c] = do_write && channel_space && (channel == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      smp_reset  <= 1'b0;
      bist_run   <= 1'b0;
      irq_enable <= '0;
      cfg_write  <= '0;
    end else begin
      bist_run <= 1'b0;
      if (do_write && cur_addr == ADDR_CONTROL) begin
        core_reset <= cur_wdata[0];
        smp_reset  <= cur_wdata[1];
        bist_run   <= cur_wdata[2];
      end
      if (do_write && cur_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= cur_wdata[4:0];
      end
      for (int c = 0; c < 4; c++) begin
        cfg_write[c] <= channel_write[c] && detection_reg;
      end
    end
  end

  // CHANNEL CONFIGURATION
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic config_clk;
    logic length_clk;
    logic sync_clk;
    logic threshold_clk;
    logic timeout_clk;

    clock_gate u_config_gate (
      .clk     (clk),
      .enable  ((channel_write[c] && channel_reg == CH_CONFIG) || !rst_n),
      .scan_en (scan_en),
      .gclk    (config_clk)
    );

    clock_gate u_length_gate (
      .clk     (clk),
      .enable  ((channel_write[c] && channel_reg == CH_LENGTH) || !rst_n),
      .scan_en (scan_en),
      .gclk    (length_clk)
    );

    clock_gate u_sync_gate (
      .clk     (clk),
      .enable  ((channel_write[c] && channel_reg == CH_SYNC) || !rst_n),
      .scan_en (scan_en),
      .gclk    (sync_clk)
    );

    clock_gate u_threshold_gate (
      .clk     (clk),
      .enable  ((channel_write[c] && channel_reg == CH_THRESHOLD) || !rst_n),
      .scan_en (scan_en),
      .gclk    (threshold_clk)
    );

    clock_gate u_timeout_gate (
      .clk     (clk),
      .enable  ((channel_write[c] && channel_reg == CH_TIMEOUT) || !rst_n),
      .scan_en (scan_en),
      .gclk    (timeout_clk)
    );

    // SF code 3 is not defined and is taken as SF9, so the readback shows the rate in use.
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_enable[c]  <= 1'b0;
        cfg_sf[c]      <= 2'd1;
        cfg_cr[c]      <= '0;
        ch_preamble[c] <= 4'd4;
      end else begin
        cfg_enable[c]  <= cur_wdata[0];
        cfg_sf[c]      <= cur_wdata[2:1];
        cfg_cr[c]      <= cur_wdata[5:4];
        ch_preamble[c] <= cur_wdata[11:8];
      end
    end

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_length[c] <= 8'h10;
      end else begin
        cfg_length[c] <= cur_wdata[7:0];
      end
    end

    always_ff @(posedge sync_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_sync[c] <= 8'h34;
      end else begin
        cfg_sync[c] <= cur_wdata[7:0];
      end
    end

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_threshold[c] <= 8'h10;
      end else begin
        cfg_threshold[c] <= cur_wdata[7:0];
      end
    end

    always_ff @(posedge timeout_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_timeout[c] <= 16'h1000;
      end else begin
        cfg_timeout[c] <= cur_wdata;
      end
    end
  end

  // Preamble counts of 0 and 1 act as 2.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cfg_preamble[c] = (ch_preamble[c] < 4'd2) ? 4'd2 : ch_preamble[c];
    end
  end

  // SAMPLE DROP COUNT
  // Any change of the synchronized count is a drop event. Several drops can land between two
  // samples while clk is stopped, so a parity test would miss an even number of them.
  logic [15:0] drop_sync;
  logic [15:0] smp_drops;
  logic [15:0] drop_seen;
  logic        drop_event;

  sync_2ff #(.WIDTH(16)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_sync)
  );

  always_comb begin
    smp_drops[15] = drop_sync[15];
    for (int i = 14; i >= 0; i--) begin
      smp_drops[i] = smp_drops[i + 1] ^ drop_sync[i];
    end
  end

  logic drop_clk;

  assign drop_event = (drop_seen != drop_sync);

  clock_gate u_drop_gate (
    .clk     (clk),
    .enable  (drop_event || !rst_n),
    .scan_en (scan_en),
    .gclk    (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= '0;
    end else begin
      drop_seen <= drop_sync;
    end
  end

  // INTERRUPT
  logic [4:0] irq_status;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {ev_packet_lost | ev_abort, drop_event, ev_bist_end, ev_record_drop, ev_record};
  assign irq_clear  = (do_write && cur_addr == ADDR_IRQ_STATUS) ? cur_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // DATAPATH COUNTERS
  logic [15:0] packets;
  logic [15:0] record_drops;
  logic [15:0] packet_losses;
  logic [15:0] aborts;
  logic [15:0] crc_fails;
  logic [15:0] overruns;
  logic [15:0] pass_count;
  logic [16:0] packets_next;
  logic [16:0] record_drops_next;
  logic [16:0] packet_losses_next;
  logic [16:0] aborts_next;
  logic [16:0] crc_fails_next;
  logic [16:0] overruns_next;
  logic [16:0] pass_count_next;
  logic        packets_clk;
  logic        record_drops_clk;
  logic        packet_losses_clk;
  logic        aborts_clk;
  logic        crc_fails_clk;
  logic        overruns_clk;
  logic        pass_count_clk;

  // The carry out of each increment marks a full counter.
  assign packets_next       = {1'b0, packets} + 17'd1;
  assign record_drops_next  = {1'b0, record_drops} + 17'd1;
  assign packet_losses_next = {1'b0, packet_losses} + 17'd1;
  assign aborts_next        = {1'b0, aborts} + 17'd1;
  assign crc_fails_next     = {1'b0, crc_fails} + 17'd1;
  assign overruns_next      = {1'b0, overruns} + 17'd1;
  assign pass_count_next    = {1'b0, pass_count} + 17'd1;

  clock_gate u_packets_gate (
    .clk     (clk),
    .enable  ((ev_record && !packets_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (packets_clk)
  );

  clock_gate u_record_drops_gate (
    .clk     (clk),
    .enable  ((ev_record_drop && !record_drops_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (record_drops_clk)
  );

  clock_gate u_packet_losses_gate (
    .clk     (clk),
    .enable  ((ev_packet_lost && !packet_losses_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (packet_losses_clk)
  );

  clock_gate u_aborts_gate (
    .clk     (clk),
    .enable  ((ev_abort && !aborts_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (aborts_clk)
  );

  clock_gate u_crc_fails_gate (
    .clk     (clk),
    .enable  ((ev_crc_fail && !crc_fails_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (crc_fails_clk)
  );

  clock_gate u_overruns_gate (
    .clk     (clk),
    .enable  ((ev_overrun && !overruns_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (overruns_clk)
  );

  clock_gate u_pass_count_gate (
    .clk     (clk),
    .enable  ((ev_pass && !pass_count_next[16]) || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (pass_count_clk)
  );

  always_ff @(posedge packets_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      packets <= '0;
    end else begin
      packets <= packets_next[15:0];
    end
  end

  always_ff @(posedge record_drops_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      record_drops <= '0;
    end else begin
      record_drops <= record_drops_next[15:0];
    end
  end

  always_ff @(posedge packet_losses_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      packet_losses <= '0;
    end else begin
      packet_losses <= packet_losses_next[15:0];
    end
  end

  always_ff @(posedge aborts_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      aborts <= '0;
    end else begin
      aborts <= aborts_next[15:0];
    end
  end

  always_ff @(posedge crc_fails_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      crc_fails <= '0;
    end else begin
      crc_fails <= crc_fails_next[15:0];
    end
  end

  always_ff @(posedge overruns_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      overruns <= '0;
    end else begin
      overruns <= overruns_next[15:0];
    end
  end

  always_ff @(posedge pass_count_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count_next[15:0];
    end
  end

  // STATUS
  // The word to the SPI clock is registered whole. Its bits cross one synchronizer each, and the
  // self-test sequencer and READY keep the order of the bits that are read together (BIST_DONE
  // against BIST_BUSY and BIST_FAIL, READY against BIST_BUSY) three cycles apart.
  logic [5:0] status_word;

  assign status_word = {refused, res_level != 9'd0, bist_fail, bist_done, bist_busy, ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_status <= '0;
    end else begin
      spi_status <= {ready, refused, irq, res_level != 9'd0, bist_busy, bist_done, bist_fail};
    end
  end

  // PASS CYCLE HOLDING REGISTER
  // A served read of PASS_CYCLES_LO takes bits 31 to 16 of the counter into the holding register
  // on the same edge as its own read data, so that a read of PASS_CYCLES_HI after it returns the
  // upper half of the same sample. A refused LO read and a HI read leave it as it is. It is cleared
  // with the counter by the datapath reset.
  logic [15:0] pass_cycles_hold;
  logic        hold_load;
  logic        hold_clk;

  assign hold_load = executing && cur_read && take && (cur_addr == ADDR_PASS_CYCLES_LO);

  clock_gate u_pass_cycles_hold_gate (
    .clk     (clk),
    .enable  (hold_load || !dp_rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pass_cycles_hold <= '0;
    end else begin
      pass_cycles_hold <= pass_cycles[31:16];
    end
  end

  // READ MULTIPLEXER
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (channel_space) begin
      case (channel_reg)
        CH_CONFIG:    read_value = {4'd0, ch_preamble[channel], 2'd0, cfg_cr[channel], 1'b0,
                                    cfg_sf[channel], cfg_enable[channel]};
        CH_LENGTH:    read_value = {8'd0, cfg_length[channel]};
        CH_SYNC:      read_value = {8'd0, cfg_sync[channel]};
        CH_THRESHOLD: read_value = {8'd0, cfg_threshold[channel]};
        CH_TIMEOUT:   read_value = cfg_timeout[channel];
        CH_STATE:     read_value = {chan_cfo[channel], 5'd0, chan_state[channel]};
        default:      read_value = '0;
      endcase
    end else begin
      case (cur_addr)
        ADDR_ID:             read_value = CHIP_ID;
        ADDR_CONTROL:        read_value = {14'd0, smp_reset, core_reset};
        ADDR_STATUS:         read_value = {10'd0, status_word};
        ADDR_IRQ_STATUS:     read_value = {11'd0, irq_status};
        ADDR_IRQ_ENABLE:     read_value = {11'd0, irq_enable};
        ADDR_BIST_MAP:       read_value = {4'd0, bist_map};
        ADDR_SMP_DROPS:      read_value = smp_drops;
        ADDR_CAPABILITY:     read_value = 16'(LANES & 8'hFF);
        ADDR_RESULT_LEVEL:   read_value = {7'd0, res_level};
        ADDR_PACKETS:        read_value = packets;
        ADDR_RECORD_DROPS:   read_value = record_drops;
        ADDR_PACKET_LOSSES:  read_value = packet_losses;
        ADDR_ABORTS:         read_value = aborts;
        ADDR_CRC_FAILS:      read_value = crc_fails;
        ADDR_OVERRUNS:       read_value = overruns;
        ADDR_PASS_CYCLES_LO: read_value = pass_cycles[15:0];
        ADDR_PASS_CYCLES_HI: read_value = pass_cycles_hold;
        ADDR_PASS_SYMBOLS:   read_value = pass_symbols;
        ADDR_PRIOR_LATENCY:  read_value = {8'd0, prior_latency_max};
        ADDR_PASS_COUNT:     read_value = pass_count;
        default:             read_value = '0;
      endcase
    end
  end

  // READ DATA
  // Held from the acknowledge until the next request, as the SPI side reads it directly.
  logic read_load;
  logic read_clk;

  assign read_load = (executing && cur_read && !do_pop) || (waiting && res_pop_valid) || pop_cut;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (executing && cur_read && !do_pop) begin
      rd_data <= take ? read_value : 16'd0;
    end else if (waiting && res_pop_valid) begin
      rd_data <= res_pop_data;
    end else begin
      rd_data <= '0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(executing && waiting));
  assert property (@(posedge clk) disable iff (!rst_n) !res_pop || waiting);

endmodule
