// Loop gain G = C / E and its inverse g = 1 / G, in Q3.13, with the validity checks.
// We check the energy and peak floors before G is divided out and the gain window before
// g is, so neither division sees a zero divisor. Both components of each division run
// in parallel on two sequential dividers, and everything is held until the next start.
module gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_gain_start,
  input  logic [41:0] align_corr_i,
  input  logic [41:0] align_corr_q,
  input  logic [41:0] align_energy,
  input  logic [51:0] align_peak,
  input  logic [31:0] cfg_energy_floor,
  input  logic [31:0] cfg_corr_floor,
  input  logic [15:0] cfg_gain_min,
  input  logic [15:0] cfg_gain_max,
  output logic        gain_done,
  output logic        gain_error,
  output logic [3:0]  gain_error_code,
  output logic [15:0] gain_g_i,
  output logic [15:0] gain_g_q,
  output logic [15:0] gain_big_i,
  output logic [15:0] gain_big_q
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DIVIDE_GAIN,
    SQUARE,
    WINDOW,
    DIVIDE_INVERSE
  } state_t;

  state_t state;

  // Floors
  logic [31:0] energy_floor;
  logic [31:0] corr_floor;
  logic        energy_low;
  logic        peak_low;

  assign energy_floor = (cfg_energy_floor == 32'd0) ? 32'd1 : cfg_energy_floor;
  assign corr_floor = (cfg_corr_floor == 32'd0) ? 32'd1 : cfg_corr_floor;

  always_ff @(posedge clk) begin
    energy_low <= 32'(align_energy[41:16]) < energy_floor;
    peak_low <= align_peak[51:20] < corr_floor;
  end

  // Divider operands. The numerators are loaded at the start, the divisor is read
  // throughout the division and comes from registers that hold still meanwhile.
  logic [56:0] numerator_i;
  logic [56:0] numerator_q;
  logic [41:0] divisor;
  logic        inverse;
  logic        negative_i;
  logic        negative_q;
  logic        div_start;
  logic        div_done_i;
  logic        div_done_q;
  logic [15:0] quot_i;
  logic [15:0] quot_q;

  div_seq #(
    .NUM_WIDTH  (57),
    .DEN_WIDTH  (42),
    .QUOT_WIDTH (16)
  ) u_div_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (numerator_i),
    .denominator (divisor),
    .done        (div_done_i),
    .quotient    (quot_i)
  );

  div_seq #(
    .NUM_WIDTH  (57),
    .DEN_WIDTH  (42),
    .QUOT_WIDTH (16)
  ) u_div_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (numerator_q),
    .denominator (divisor),
    .done        (div_done_q),
    .quotient    (quot_q)
  );

  // Signed result with saturation to 16 bits
  function automatic logic [15:0] signed_result(input logic negative, input logic [15:0] magnitude);
    if (negative) begin
      signed_result = magnitude[15] ? 16'h8000 : 16'(-magnitude);
    end else begin
      signed_result = magnitude[15] ? 16'h7fff : magnitude;
    end
  endfunction

  // Squares of GI, GQ, GAIN_MIN and GAIN_MAX through one two-stage squarer
  logic [2:0]         square_step;
  logic signed [16:0] square_operand;
  logic signed [24:0] square_pp_high;
  logic signed [25:0] square_pp_low;
  logic [31:0]        square_result;
  logic [31:0]        square_gi;
  logic [31:0]        gain_power;
  logic               below_window;
  logic               above_window;

  always_comb begin
    case (square_step[1:0])
      2'd0:    square_operand = {gain_big_i[15], gain_big_i};
      2'd1:    square_operand = {gain_big_q[15], gain_big_q};
      2'd2:    square_operand = {1'b0, cfg_gain_min};
      default: square_operand = {1'b0, cfg_gain_max};
    endcase
  end

  always_ff @(posedge clk) begin
    square_pp_high <= square_operand * $signed(square_operand[16:8]);
    square_pp_low <= square_operand * $signed({1'b0, square_operand[7:0]});
    square_result <= 32'((34'(square_pp_high) <<< 8) + 34'(square_pp_low));
  end

  // The square fed at step s arrives at step s + 2
  always_ff @(posedge clk) begin
    case (square_step)
      3'd2: square_gi <= square_result;
      3'd3: gain_power <= square_gi + square_result;
      3'd4: below_window <= (gain_power < square_result) || (gain_power == 32'd0);
      3'd5: above_window <= gain_power > square_result;
      default: ;
    endcase
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      gain_done <= 1'b0;
      gain_error <= 1'b0;
      gain_error_code <= '0;
      div_start <= 1'b0;
      square_step <= '0;
    end else begin
      gain_done <= 1'b0;
      div_start <= 1'b0;
      case (state)
        IDLE: begin
          if (ctrl_gain_start) begin
            state <= CHECK;
            gain_error <= 1'b0;
            gain_error_code <= '0;
          end
        end

        CHECK: begin
          if (energy_low || peak_low) begin
            state <= IDLE;
            gain_done <= 1'b1;
            gain_error <= 1'b1;
            gain_error_code <= energy_low ? 4'd1 : 4'd2;
          end else begin
            state <= DIVIDE_GAIN;
            div_start <= 1'b1;
          end
        end

        DIVIDE_GAIN: begin
          if (div_done_i) begin
            state <= SQUARE;
            square_step <= '0;
          end
        end

        SQUARE: begin
          square_step <= square_step + 3'd1;
          if (square_step == 3'd5) begin
            state <= WINDOW;
          end
        end

        WINDOW: begin
          if (below_window || above_window) begin
            state <= IDLE;
            gain_done <= 1'b1;
            gain_error <= 1'b1;
            gain_error_code <= 4'd3;
          end else begin
            state <= DIVIDE_INVERSE;
            div_start <= 1'b1;
          end
        end

        DIVIDE_INVERSE: begin
          if (div_done_i) begin
            state <= IDLE;
            gain_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operands and results of the two divisions
  logic [41:0] corr_i_magnitude;
  logic [41:0] corr_q_magnitude;
  logic [15:0] big_i_magnitude;
  logic [15:0] big_q_magnitude;

  assign corr_i_magnitude = align_corr_i[41] ? 42'(-align_corr_i) : align_corr_i;
  assign corr_q_magnitude = align_corr_q[41] ? 42'(-align_corr_q) : align_corr_q;
  assign big_i_magnitude = gain_big_i[15] ? 16'(-gain_big_i) : gain_big_i;
  assign big_q_magnitude = gain_big_q[15] ? 16'(-gain_big_q) : gain_big_q;

  assign inverse = (state == WINDOW) || (state == DIVIDE_INVERSE);
  assign numerator_i = inverse ? 57'({big_i_magnitude, 26'd0}) : {corr_i_magnitude, 15'd0};
  assign numerator_q = inverse ? 57'({big_q_magnitude, 26'd0}) : {corr_q_magnitude, 15'd0};
  assign divisor = inverse ? 42'(gain_power) : align_energy;

  always_ff @(posedge clk) begin
    if (state == IDLE && ctrl_gain_start) begin
      negative_i <= align_corr_i[41];
      negative_q <= align_corr_q[41];
      gain_big_i <= '0;
      gain_big_q <= '0;
      gain_g_i <= '0;
      gain_g_q <= '0;
    end else if (state == DIVIDE_GAIN && div_done_i) begin
      gain_big_i <= signed_result(negative_i, quot_i);
      gain_big_q <= signed_result(negative_q, quot_q);
    end else if (state == WINDOW) begin
      negative_i <= gain_big_i[15];
      negative_q <= !gain_big_q[15] && (gain_big_q != 16'd0);
    end else if (state == DIVIDE_INVERSE && div_done_i) begin
      gain_g_i <= signed_result(negative_i, quot_i);
      gain_g_q <= signed_result(negative_q, quot_q);
    end
  end

endmodule
