// Chirp reference and FFT twiddle factors from one quarter-wave sine table.
module oscillator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        chirp_load,   // start a chirp at n = 0
  input  logic        chirp_step,   // advance the chirp to n + 1
  input  logic [1:0]  sf,           // 0 SF7, 1 SF8, 2 SF9
  input  logic [9:0]  cfo,          // bins, two's complement
  input  logic        down,         // down-mode reference, no offset
  input  logic        phase_load,
  input  logic [9:0]  phase,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  // CLOCK GATES
  logic pipe_clk;
  logic phase_clk;
  logic phase_move;

  assign phase_move = enable && (chirp_load || chirp_step || phase_load);

  clock_gate u_pipe_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(pipe_clk));
  clock_gate u_phase_gate (.clk(clk), .enable(phase_move), .scan_en(scan_en), .gclk(phase_clk));

  // PHASE ACCUMULATOR
  logic [9:0] angle;          // 1/1024 turn
  logic [9:0] increment;
  logic [9:0] increment_step;
  logic [9:0] cfo_step;
  logic [9:0] increment_init;

  always_comb begin
    case (sf)
      2'd0: begin
        increment_step = 10'd8;
        cfo_step       = {cfo[6:0], 3'b000};
      end
      2'd1: begin
        increment_step = 10'd4;
        cfo_step       = {cfo[7:0], 2'b00};
      end
      default: begin
        increment_step = 10'd2;
        cfo_step       = {cfo[8:0], 1'b0};
      end
    endcase
  end

  // Second-order phase: P[n+1] = P[n] + D[n], D[0] = 512/N + 512 + 1024c/N, D[n+1] = D[n] + 1024/N.
  assign increment_init = (increment_step >> 1) + 10'd512 + (down ? 10'd0 : cfo_step);

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle     <= '0;
      increment <= '0;
    end else if (chirp_load) begin
      angle     <= '0;
      increment <= increment_init;
    end else if (chirp_step) begin
      angle     <= angle + increment;
      increment <= increment + increment_step;
    end else begin
      angle <= phase;
    end
  end

  // TABLE LOOKUP
  logic [8:0]  offset;
  logic [14:0] table_a;
  logic [14:0] table_b;
  logic [14:0] sine_f;        // Q(f)
  logic [14:0] sine_rest;     // Q(256 - f)
  logic [1:0]  quadrant;
  logic        conjugate;

  assign offset = {1'b0, angle[7:0]};

  sine_table u_sine_table (
    .addr_a  (offset),
    .addr_b  (9'd256 - offset),
    .value_a (table_a),
    .value_b (table_b)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_f    <= '0;
      sine_rest <= '0;
      quadrant  <= '0;
      conjugate <= 1'b0;
    end else begin
      sine_f    <= table_a;
      sine_rest <= table_b;
      quadrant  <= angle[9:8];
      conjugate <= down;
    end
  end

  // QUADRANT
  logic signed [15:0] plus_f;
  logic signed [15:0] minus_f;
  logic signed [15:0] plus_rest;
  logic signed [15:0] minus_rest;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign plus_f     = signed'({1'b0, sine_f});
  assign minus_f    = -plus_f;
  assign plus_rest  = signed'({1'b0, sine_rest});
  assign minus_rest = -plus_rest;

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine   = plus_f;
        cosine = plus_rest;
      end
      2'd1: begin
        sine   = plus_rest;
        cosine = minus_f;
      end
      2'd2: begin
        sine   = minus_f;
        cosine = minus_rest;
      end
      default: begin
        sine   = minus_rest;
        cosine = plus_f;
      end
    endcase
  end

  assign w_re = cosine;
  assign w_im = conjugate ? sine : -sine;

endmodule
