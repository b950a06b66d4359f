// SPI mode 0 frame shifter with the request and acknowledge handshake to the core.
module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,         // request side, chip reset only
  input  logic        frame_rst_n,   // frame logic, low while spi_cs_n is high
  input  logic        scan_en,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [6:0]  status,        // READY, REFUSED, IRQ, RESULT, BIST_BUSY, BIST_DONE, BIST_FAIL
  output logic        req_toggle,
  output logic        req_read,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  output logic        req_ready,
  output logic        req_refused,
  input  logic        ack_toggle,
  input  logic [15:0] rd_data        // held by the core from the acknowledge on
);

  // SYNCHRONIZERS
  logic [6:0] status_sync;
  logic       ack_sync;

  // The first seven edges of a frame flush both synchronizers before the status is taken.
  sync_2ff #(.WIDTH(7)) u_status_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (status),
    .q     (status_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // FRAME SHIFTER
  logic [5:0]  edge_count;           // rising edges seen, stops at 32
  logic [14:0] shift;
  logic [7:0]  command;
  logic [6:0]  status_byte;
  logic        read_ok;
  logic        edge_8;
  logic        edge_16;
  logic        edge_32;

  assign edge_8  = (edge_count == 6'd7);
  assign edge_16 = (edge_count == 6'd15);
  assign edge_32 = (edge_count == 6'd31);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift      <= '0;
      read_ok    <= 1'b0;
    end else begin
      if (!edge_count[5]) begin
        edge_count <= edge_count + 6'd1;
      end
      shift <= {shift[13:0], spi_mosi};
      if (edge_16) begin
        read_ok <= command[7] & (ack_sync == req_toggle);
      end
    end
  end

  // COMMAND BYTE
  logic command_clk;

  clock_gate u_command_gate (
    .clk     (spi_clk),
    .enable  (edge_8),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command     <= '0;
      status_byte <= '0;
    end else begin
      command     <= {shift[6:0], spi_mosi};
      status_byte <= status_sync;
    end
  end

  // REQUEST
  // A read is requested after the command byte, a write after the data word.
  logic read_request;
  logic write_request;
  logic request_clk;
  logic wdata_clk;

  assign read_request  = edge_8 && shift[6];
  assign write_request = edge_32 && !command[7];

  clock_gate u_request_gate (
    .clk     (spi_clk),
    .enable  (read_request || write_request),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  clock_gate u_wdata_gate (
    .clk     (spi_clk),
    .enable  (write_request),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle  <= 1'b0;
      req_read    <= 1'b0;
      req_addr    <= '0;
      req_ready   <= 1'b0;
      req_refused <= 1'b0;
    end else if (read_request) begin
      req_toggle  <= ~req_toggle;
      req_read    <= 1'b1;
      req_addr    <= {shift[5:0], spi_mosi};
      req_ready   <= status_sync[6];
      req_refused <= status_sync[5];
    end else begin
      req_toggle  <= ~req_toggle;
      req_read    <= 1'b0;
      req_addr    <= command[6:0];
      req_ready   <= status_byte[6];
      req_refused <= status_byte[5];
    end
  end

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
    end else begin
      req_wdata <= {shift, spi_mosi};
    end
  end

  // OUTPUT ON THE FALLING EDGE
  // Bit 0 of the status byte is always 1, so that a missing chip reads 0x00.
  logic [7:0] status_out;
  logic       miso_next;

  assign status_out = {status_byte, 1'b1};

  always_comb begin
    miso_next = 1'b0;
    if (edge_count[5:3] == 3'd1) begin
      miso_next = status_out[3'd7 - edge_count[2:0]];
    end else if (edge_count[5:4] == 2'd1) begin
      miso_next = read_ok & rd_data[4'd15 - edge_count[3:0]];
    end
  end

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_next;
    end
  end

endmodule
