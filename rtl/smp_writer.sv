// Writes each channel's samples into its window and hands full windows to the FFT engine.
module smp_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       cfg_enable,
  input  logic [3:0][1:0]  cfg_sf,
  // sample FIFO
  input  logic             fifo_empty,
  output logic             fifo_pop,
  input  logic [25:0]      fifo_data,
  // window grid
  input  logic             realign_valid,
  input  logic [1:0]       realign_chan,
  input  logic [15:0]      realign_start,
  output logic [3:0]       realign_miss,
  // bank write, one cycle ahead of the bank port
  output logic             wr_valid,
  output logic [1:0]       wr_chan,
  output logic [8:0]       wr_addr,
  output logic [31:0]      wr_point,
  output logic             wr_odd,          // point in bits 31 to 0
  // full windows
  output logic [3:0]       win_pending,     // waiting for the transform
  output logic [3:0]       win_held,        // the other half belongs to the transform
  output logic [3:0]       win_half,        // half of the held window
  output logic [3:0][15:0] win_start,
  output logic [3:0][1:0]  win_sf,
  input  logic             take,
  input  logic [1:0]       take_chan,
  input  logic             free,
  input  logic [1:0]       free_chan,
  output logic [3:0]       win_lost,
  input  logic [3:0]       lost_clear,
  output logic             ev_overrun
);

  // FIFO POP
  logic        sample_valid;
  logic [1:0]  sample_chan;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  logic        sample_clk;

  assign fifo_pop = !fifo_empty;

  clock_gate u_sample_gate (.clk(clk), .enable(fifo_pop), .scan_en(scan_en), .gclk(sample_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fifo_pop;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_chan <= '0;
      sample_i    <= '0;
      sample_q    <= '0;
    end else begin
      sample_chan <= fifo_data[25:24];
      sample_i    <= fifo_data[23:12];
      sample_q    <= fifo_data[11:0];
    end
  end

  // REALIGN COMMAND
  logic        command_valid;
  logic [1:0]  command_chan;
  logic [15:0] command_start;
  logic        command_clk;

  clock_gate u_command_gate (.clk(clk), .enable(realign_valid), .scan_en(scan_en), .gclk(command_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= realign_valid;
    end
  end

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_chan  <= '0;
      command_start <= '0;
    end else begin
      command_chan  <= realign_chan;
      command_start <= realign_start;
    end
  end

  // CHANNEL STATE
  logic [3:0][15:0] count;         // index of the channel's next sample
  logic [3:0][8:0]  position;      // fill position in the window
  logic [3:0]       fill_half;
  logic [3:0]       armed;
  logic [3:0][15:0] armed_start;
  logic [3:0]       pending;
  logic [3:0]       held;
  logic [3:0][15:0] pending_start;
  logic [3:0][1:0]  pending_sf;
  logic [3:0]       lost;

  assign win_pending = pending;
  assign win_held    = held;
  assign win_half    = ~fill_half;
  assign win_start   = pending_start;
  assign win_sf      = pending_sf;
  assign win_lost    = lost;

  // SAMPLE PLACEMENT
  logic        accept;
  logic [15:0] index;
  logic        realign_hit;
  logic [8:0]  place;
  logic [8:0]  last_place;
  logic        complete;

  assign accept      = sample_valid && cfg_enable[sample_chan];
  assign index       = count[sample_chan];
  assign realign_hit = armed[sample_chan] && (index == armed_start[sample_chan]);
  assign place       = realign_hit ? 9'd0 : position[sample_chan];

  always_comb begin
    case (cfg_sf[sample_chan])
      2'd0:    last_place = 9'd127;
      2'd1:    last_place = 9'd255;
      default: last_place = 9'd511;
    endcase
  end

  assign complete = (place >= last_place);

  // A realign compares its start with the count after this cycle's sample of the same channel.
  logic        command_enabled;
  logic        command_same;
  logic [15:0] count_after;
  logic [15:0] start_ahead;
  logic        command_miss;

  assign command_enabled = command_valid && cfg_enable[command_chan];
  assign command_same    = accept && (sample_chan == command_chan);
  assign count_after     = count[command_chan] + {15'd0, command_same};
  assign start_ahead     = command_start - count_after;
  assign command_miss    = (start_ahead >= 16'h8000);

  // BANK WRITE
  logic write_clk;

  clock_gate u_write_gate (.clk(clk), .enable(accept), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_chan  <= '0;
      wr_addr  <= '0;
      wr_point <= '0;
      wr_odd   <= 1'b0;
    end else begin
      wr_chan  <= sample_chan;
      wr_addr  <= {fill_half[sample_chan], place[8:1]};
      wr_point <= {{4{sample_i[11]}}, sample_i, {4{sample_q[11]}}, sample_q};
      wr_odd   <= place[0];
    end
  end

  // PER-CHANNEL WORDS
  logic [3:0] channel_load;
  logic [3:0] window_load;
  logic [3:0] armed_load;

  for (genvar chan = 0; chan < 4; chan++) begin : gen_channel
    logic        channel_clk;
    logic        window_clk;
    logic        armed_clk;
    logic [15:0] channel_count;
    logic [8:0]  channel_position;
    logic [15:0] channel_pending_start;
    logic [1:0]  channel_pending_sf;
    logic [15:0] channel_armed_start;

    assign count[chan]         = channel_count;
    assign position[chan]      = channel_position;
    assign pending_start[chan] = channel_pending_start;
    assign pending_sf[chan]    = channel_pending_sf;
    assign armed_start[chan]   = channel_armed_start;

    assign channel_load[chan] = (accept && sample_chan == 2'(chan)) || !cfg_enable[chan];
    assign window_load[chan]  = accept && sample_chan == 2'(chan) && complete && !held[chan];
    assign armed_load[chan]   = command_enabled && !command_miss && command_chan == 2'(chan);

    clock_gate u_channel_gate (.clk(clk), .enable(channel_load[chan]), .scan_en(scan_en), .gclk(channel_clk));
    clock_gate u_window_gate (.clk(clk), .enable(window_load[chan]), .scan_en(scan_en), .gclk(window_clk));
    clock_gate u_armed_gate (.clk(clk), .enable(armed_load[chan]), .scan_en(scan_en), .gclk(armed_clk));

    // A disabled channel restarts its grid.
    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_count    <= '0;
        channel_position <= '0;
      end else if (!cfg_enable[chan]) begin
        channel_count    <= '0;
        channel_position <= '0;
      end else begin
        channel_count    <= index + 16'd1;
        channel_position <= complete ? 9'd0 : place + 9'd1;
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_pending_start <= '0;
        channel_pending_sf    <= '0;
      end else begin
        channel_pending_start <= index - {7'd0, last_place};
        channel_pending_sf    <= (cfg_sf[chan] == 2'd3) ? 2'd2 : cfg_sf[chan];
      end
    end

    always_ff @(posedge armed_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_armed_start <= '0;
      end else begin
        channel_armed_start <= command_start;
      end
    end
  end

  // CHANNEL FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half    <= '0;
      armed        <= '0;
      pending      <= '0;
      held         <= '0;
      lost         <= '0;
      wr_valid     <= 1'b0;
      realign_miss <= '0;
      ev_overrun   <= 1'b0;
    end else begin
      wr_valid     <= accept;
      ev_overrun   <= 1'b0;
      realign_miss <= '0;
      lost         <= lost & ~lost_clear;

      if (accept) begin
        if (realign_hit) begin
          armed[sample_chan] <= 1'b0;
        end

        // A window that completes while the other half is still held is dropped, and the
        // same half is filled again.
        if (complete) begin
          if (held[sample_chan]) begin
            ev_overrun        <= 1'b1;
            lost[sample_chan] <= 1'b1;
          end else begin
            pending[sample_chan]   <= 1'b1;
            held[sample_chan]      <= 1'b1;
            fill_half[sample_chan] <= !fill_half[sample_chan];
          end
        end
      end

      if (command_enabled) begin
        if (command_miss) begin
          realign_miss[command_chan] <= 1'b1;
        end else begin
          armed[command_chan] <= 1'b1;
        end
      end

      if (take) begin
        pending[take_chan] <= 1'b0;
      end
      if (free) begin
        held[free_chan] <= 1'b0;
      end

      // A window not yet taken from a disabled channel is given back.
      for (int chan = 0; chan < 4; chan++) begin
        if (!cfg_enable[chan]) begin
          armed[chan] <= 1'b0;
          lost[chan]  <= 1'b0;
          if (pending[chan] && !(take && take_chan == 2'(chan))) begin
            pending[chan] <= 1'b0;
            held[chan]    <= 1'b0;
          end
        end
      end
    end
  end

endmodule
