// We first read all 192 accumulator words to mark the occupied (tap, bin) pairs, then
// walk them in the order of the secant RAM address 64m + b. Each pair gets its mean
// residual e and either the fixed step F - mu e or the secant step F - alpha e dF/dE.
// One radix-4 divider for I and one for Q serve both divisions of a step, since e is
// divided before dE, D and R exist. Fnew goes to the shadow half of the table, and (F, e)
// to the secant RAM.
module update (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_update_start,
  output logic        update_done,

  input  logic [15:0] cfg_alpha,
  input  logic [15:0] cfg_mu,
  input  logic [31:0] cfg_secant_thresh,

  output logic        upd_acc_re,
  output logic [1:0]  upd_acc_tap,
  output logic [5:0]  upd_acc_bin,
  input  logic [63:0] residual_acc_word,

  output logic        upd_snap_re,
  output logic [5:0]  upd_snap_bin,
  input  logic [95:0] ref_snap_data,

  output logic        upd_we,
  output logic [1:0]  upd_tap,
  output logic [5:0]  upd_bin,
  output logic [31:0] upd_data
);

  // Cycles from upd_snap_re to ref_snap_data, at least 2
  localparam int SNAP_LATENCY = 3;

  localparam int PAIRS = 192;

  typedef enum logic [4:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    FIND,
    READ,
    WAIT_ACC,
    DIVIDE_E,
    DELTA,
    NUMERATOR_I,
    NUMERATOR_Q,
    DECIDE,
    SCALE_I,
    SCALE_Q,
    WAIT_SCALE,
    STEP_I,
    STEP_Q,
    DIVIDE_R,
    RATIO_I,
    RATIO_Q,
    WAIT_RATIO,
    SECANT_I,
    SECANT_Q,
    WRITE
  } state_t;

  state_t     state;
  logic [7:0] index;
  logic       last_pair;

  assign last_pair = (index == 8'(PAIRS - 1));

  // Step settings held for the whole walk
  logic [15:0] alpha;
  logic [15:0] mu;
  logic [31:0] secant_thresh;

  always_ff @(posedge clk) begin
    if (ctrl_update_start) begin
      alpha <= cfg_alpha;
      mu <= cfg_mu;
      secant_thresh <= cfg_secant_thresh;
    end
  end

  // Read requests
  assign upd_acc_re = (state == SCAN) | (state == READ);
  assign upd_acc_tap = index[7:6];
  assign upd_acc_bin = index[5:0];
  assign upd_snap_re = (state == READ);
  assign upd_snap_bin = index[5:0];

  logic [2:0]              acc_wait;
  logic [SNAP_LATENCY-1:0] snap_wait;
  logic                    secant_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_wait <= '0;
      snap_wait <= '0;
      secant_wait <= 1'b0;
    end else begin
      acc_wait <= {acc_wait[1:0], upd_acc_re};
      snap_wait <= {snap_wait[SNAP_LATENCY-2:0], upd_snap_re};
      secant_wait <= (state == READ);
    end
  end

  // Accumulator word as sign and magnitude
  logic        acc_ready;
  logic [10:0] count;
  logic        acc_negative_i;
  logic        acc_negative_q;
  logic [25:0] acc_magnitude_i;
  logic [25:0] acc_magnitude_q;

  assign acc_ready = acc_wait[2];

  always_ff @(posedge clk) begin
    if (acc_wait[1]) begin
      count <= residual_acc_word[63:53];
      acc_negative_i <= residual_acc_word[25];
      acc_negative_q <= residual_acc_word[51];
      acc_magnitude_i <= residual_acc_word[25] ? -residual_acc_word[25:0] : residual_acc_word[25:0];
      acc_magnitude_q <= residual_acc_word[51] ? -residual_acc_word[51:26] : residual_acc_word[51:26];
    end
  end

  // Snapshot of this tap
  logic signed [15:0] f_i;
  logic signed [15:0] f_q;

  always_ff @(posedge clk) begin
    if (snap_wait[SNAP_LATENCY-1]) begin
      case (index[7:6])
        2'd1:    {f_q, f_i} <= ref_snap_data[63:32];
        2'd2:    {f_q, f_i} <= ref_snap_data[95:64];
        default: {f_q, f_i} <= ref_snap_data[31:0];
      endcase
    end
  end

  // Secant state RAM, word 64m + b holds {e_prev, F_prev}
  logic               secant_ce;
  logic               secant_we;
  logic [63:0]        secant_rdata;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [15:0] e_prev_i;
  logic signed [15:0] e_prev_q;
  logic signed [15:0] f_prev_i;
  logic signed [15:0] f_prev_q;

  assign secant_ce = (state == READ) | (state == WRITE);
  assign secant_we = (state == WRITE);

  sram_sp_256x64 u_secant_ram (
    .clk   (clk),
    .ce    (secant_ce),
    .we    (secant_we),
    .addr  (index),
    .wdata ({e_q, e_i, f_q, f_i}),
    .rdata (secant_rdata)
  );

  always_ff @(posedge clk) begin
    if (secant_wait)
      {e_prev_q, e_prev_i, f_prev_q, f_prev_i} <= secant_rdata;
  end

  // Pairs updated since reset
  logic [PAIRS-1:0] secant_valid;

  // Differences to the previous update of this bin
  logic signed [16:0] delta_e_i;
  logic signed [16:0] delta_e_q;
  logic signed [16:0] delta_f_i;
  logic signed [16:0] delta_f_q;
  logic signed [16:0] next_delta_e_i;
  logic signed [16:0] next_delta_e_q;
  logic               f_unchanged;

  assign next_delta_e_i = 17'(e_i) - 17'(e_prev_i);
  assign next_delta_e_q = 17'(e_q) - 17'(e_prev_q);

  always_ff @(posedge clk) begin
    if (state == DELTA) begin
      delta_e_i <= next_delta_e_i;
      delta_e_q <= next_delta_e_q;
      delta_f_i <= 17'(f_i) - 17'(f_prev_i);
      delta_f_q <= 17'(f_q) - 17'(f_prev_q);
      f_unchanged <= (f_i == f_prev_i) && (f_q == f_prev_q);
    end
  end

  // One shared a*b + c*d serves every product of a bin, issued in this order:
  // D = |dE|^2, N = dF conj(dE) as I then Q, u = mu e or alpha e as I then Q, and
  // for a secant step s = u R as I then Q. A result is ready three cycles after its
  // operands are loaded, and its rounding constant follows them by one cycle.
  logic signed [17:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [17:0] operand_c;
  logic signed [23:0] operand_d;
  logic signed [42:0] operand_round;
  logic signed [42:0] operand_bias;
  logic signed [42:0] product;

  product_sum #(
    .A_WIDTH   (18),
    .B_WIDTH   (24),
    .LOW_WIDTH (12)
  ) u_product (
    .clk  (clk),
    .a    (operand_a),
    .b    (operand_b),
    .c    (operand_c),
    .d    (operand_d),
    .bias (operand_bias),
    .sum  (product)
  );

  // Step choice. The fixed step is taken on a bin's first update and wherever the
  // residual barely moved, so the secant division never sees a zero divisor. It is
  // also taken where F equals F_prev, because dF = 0 makes the secant step zero for
  // any e and a bin whose last step rounded away or saturated would never move again.
  logic        bin_valid;
  logic        fixed_step;
  logic [15:0] coefficient;
  logic [32:0] distance;
  logic        close_enough;
  logic        take_fixed;

  assign close_enough = (product[32:0] <= {1'b0, secant_thresh});
  assign take_fixed = !bin_valid || close_enough || f_unchanged;

  always_ff @(posedge clk) begin
    if (state == READ)
      bin_valid <= secant_valid[index];
    if (state == DECIDE) begin
      distance <= product[32:0];
      fixed_step <= take_fixed;
      coefficient <= take_fixed ? mu : alpha;
    end
  end

  // Numerator as sign and magnitude
  logic        numerator_negative_i;
  logic        numerator_negative_q;
  logic [32:0] numerator_magnitude_i;
  logic [32:0] numerator_magnitude_q;
  logic [32:0] product_magnitude;

  assign product_magnitude = product[42] ? 33'(-product) : product[32:0];

  always_ff @(posedge clk) begin
    if (state == SCALE_I) begin
      numerator_negative_i <= product[42];
      numerator_magnitude_i <= product_magnitude;
    end
    if (state == SCALE_Q) begin
      numerator_negative_q <= product[42];
      numerator_magnitude_q <= product_magnitude;
    end
  end

  // Divider pair, for e = acc / count in 8 steps and then for R = dF / dE in 12. The
  // dividers split the dividend at bit 24, so e's dividend is placed with |acc| bit 16 at
  // the split. The 8 steps then give the 16-bit quotient of |acc| / count in the low bits,
  // and the overflow flag reads |acc|[25:16] >= count, as a 26 by 11-bit divider did.
  logic        divide_e_start;
  logic        divide_r_start;
  logic        divide_start;
  logic        divide_done;
  logic [46:0] dividend_i;
  logic [46:0] dividend_q;
  logic [32:0] divisor;
  logic [3:0]  divide_steps;
  logic        quotient_overflow_i;
  logic        quotient_overflow_q;
  logic [23:0] quotient_i;
  logic [23:0] quotient_q;

  assign divide_e_start = (state == WAIT_ACC) & acc_ready;
  assign divide_r_start = (state == WAIT_SCALE) & !fixed_step;
  assign divide_start = divide_e_start | divide_r_start;

  always_comb begin
    if (state == WAIT_ACC) begin
      dividend_i = {13'd0, acc_magnitude_i, 8'd0};
      dividend_q = {13'd0, acc_magnitude_q, 8'd0};
      divisor = 33'(count);
      divide_steps = 4'd8;
    end else begin
      dividend_i = {numerator_magnitude_i, 14'd0};
      dividend_q = {numerator_magnitude_q, 14'd0};
      divisor = distance;
      divide_steps = 4'd12;
    end
  end

  divider_radix4 #(
    .DIVIDEND_WIDTH (47),
    .DIVISOR_WIDTH  (33),
    .QUOTIENT_WIDTH (24)
  ) u_divide_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_i),
    .divisor  (divisor),
    .steps    (divide_steps),
    .done     (divide_done),
    .overflow (quotient_overflow_i),
    .quotient (quotient_i)
  );

  divider_radix4 #(
    .DIVIDEND_WIDTH (47),
    .DIVISOR_WIDTH  (33),
    .QUOTIENT_WIDTH (24)
  ) u_divide_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_q),
    .divisor  (divisor),
    .steps    (divide_steps),
    .done     (),
    .overflow (quotient_overflow_q),
    .quotient (quotient_q)
  );

  // Mean residual
  always_ff @(posedge clk) begin
    if (state == DIVIDE_E) begin
      e_i <= signed_quotient_16(acc_negative_i, quotient_overflow_i, quotient_i[15:0]);
      e_q <= signed_quotient_16(acc_negative_q, quotient_overflow_q, quotient_q[15:0]);
    end
  end

  // R = dF / dE in Q10.14
  logic signed [23:0] next_ratio_i;
  logic signed [23:0] next_ratio_q;
  logic signed [23:0] ratio_i;
  logic signed [23:0] ratio_q;

  assign next_ratio_i = signed_quotient_24(numerator_negative_i, quotient_overflow_i, quotient_i);
  assign next_ratio_q = signed_quotient_24(numerator_negative_q, quotient_overflow_q, quotient_q);

  always_ff @(posedge clk) begin
    if (state == DIVIDE_R && divide_done) begin
      ratio_i <= next_ratio_i;
      ratio_q <= next_ratio_q;
    end
  end

  // u, kept for the secant step
  logic signed [16:0] u_i;
  logic signed [16:0] u_q;

  always_ff @(posedge clk) begin
    if (state == STEP_I)
      u_i <= product[31:15];
    if (state == STEP_Q)
      u_q <= product[31:15];
  end

  // Operands by state
  always_ff @(posedge clk) begin
    operand_round <= '0;
    operand_bias <= operand_round;
    case (state)
      DELTA: begin
        operand_a <= 18'(next_delta_e_i);
        operand_b <= 24'(next_delta_e_i);
        operand_c <= 18'(next_delta_e_q);
        operand_d <= 24'(next_delta_e_q);
      end
      NUMERATOR_I: begin
        operand_a <= 18'(delta_f_i);
        operand_b <= 24'(delta_e_i);
        operand_c <= 18'(delta_f_q);
        operand_d <= 24'(delta_e_q);
      end
      NUMERATOR_Q: begin
        operand_a <= 18'(delta_f_q);
        operand_b <= 24'(delta_e_i);
        operand_c <= -18'(delta_f_i);
        operand_d <= 24'(delta_e_q);
      end
      SCALE_I: begin
        operand_a <= 18'(coefficient);
        operand_b <= 24'(e_i);
        operand_c <= '0;
        operand_d <= '0;
        operand_round <= 43'sd16384;
      end
      SCALE_Q: begin
        operand_a <= 18'(coefficient);
        operand_b <= 24'(e_q);
        operand_c <= '0;
        operand_d <= '0;
        operand_round <= 43'sd16384;
      end
      RATIO_I: begin
        operand_a <= 18'(u_i);
        operand_b <= ratio_i;
        operand_c <= -18'(u_q);
        operand_d <= ratio_q;
        operand_round <= 43'sd8192;
      end
      RATIO_Q: begin
        operand_a <= 18'(u_i);
        operand_b <= ratio_q;
        operand_c <= 18'(u_q);
        operand_d <= ratio_i;
        operand_round <= 43'sd8192;
      end
      default: begin
      end
    endcase
  end

  // New coefficient, I then Q
  logic signed [15:0] f_sel;
  logic signed [28:0] step_sel;
  logic signed [29:0] change;
  logic signed [15:0] f_new_i;
  logic signed [15:0] f_new_q;

  assign f_sel = (state == STEP_I || state == SECANT_I) ? f_i : f_q;
  assign step_sel = (state == STEP_I || state == STEP_Q) ? 29'($signed(product[31:15])) : product[42:14];
  assign change = 30'(f_sel) - 30'(step_sel);

  always_ff @(posedge clk) begin
    if (state == SECANT_I || (state == STEP_I && fixed_step))
      f_new_i <= saturate_16(change);
    if (state == SECANT_Q || (state == STEP_Q && fixed_step))
      f_new_q <= saturate_16(change);
  end

  // Shadow table write
  assign upd_we = (state == WRITE);
  assign upd_tap = index[7:6];
  assign upd_bin = index[5:0];
  assign upd_data = {f_new_q, f_new_i};

  // Occupancy. A first pass reads every accumulator word and shifts its count != 0
  // into this register, bit 0 standing for the pair at index. The walk then skips
  // an empty pair in one cycle and knows at each write whether it is the last.
  logic [PAIRS-1:0] occupied;

  always_ff @(posedge clk) begin
    if (acc_wait[1] && (state == SCAN || state == SCAN_WAIT))
      occupied <= {(residual_acc_word[63:53] != '0), occupied[PAIRS-1:1]};
    else if (state == FIND && !occupied[0])
      occupied <= occupied >> 1;
    else if (state == WRITE)
      occupied <= occupied >> 1;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
      update_done <= 1'b0;
      secant_valid <= '0;
    end else begin
      update_done <= 1'b0;
      case (state)
        IDLE: begin
          if (ctrl_update_start) begin
            index <= '0;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (last_pair) begin
            index <= '0;
            state <= SCAN_WAIT;
          end else begin
            index <= index + 1'b1;
          end
        end
        SCAN_WAIT: begin
          if (!acc_wait[0])
            state <= FIND;
        end
        FIND: begin
          if (occupied == '0) begin
            update_done <= 1'b1;
            state <= IDLE;
          end else if (occupied[0]) begin
            state <= READ;
          end else begin
            index <= index + 1'b1;
          end
        end
        READ: begin
          state <= WAIT_ACC;
        end
        WAIT_ACC: begin
          if (acc_ready)
            state <= DIVIDE_E;
        end
        DIVIDE_E: begin
          if (divide_done)
            state <= DELTA;
        end
        DELTA: begin
          state <= NUMERATOR_I;
        end
        NUMERATOR_I: begin
          state <= NUMERATOR_Q;
        end
        NUMERATOR_Q: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= SCALE_I;
        end
        SCALE_I: begin
          state <= SCALE_Q;
        end
        SCALE_Q: begin
          state <= WAIT_SCALE;
        end
        WAIT_SCALE: begin
          state <= STEP_I;
        end
        STEP_I: begin
          state <= STEP_Q;
        end
        STEP_Q: begin
          if (fixed_step)
            state <= WRITE;
          else
            state <= DIVIDE_R;
        end
        DIVIDE_R: begin
          if (divide_done)
            state <= RATIO_I;
        end
        RATIO_I: begin
          state <= RATIO_Q;
        end
        RATIO_Q: begin
          state <= WAIT_RATIO;
        end
        WAIT_RATIO: begin
          state <= SECANT_I;
        end
        SECANT_I: begin
          state <= SECANT_Q;
        end
        SECANT_Q: begin
          state <= WRITE;
        end
        WRITE: begin
          secant_valid[index] <= 1'b1;
          index <= index + 1'b1;
          if (occupied[PAIRS-1:1] == '0) begin
            update_done <= 1'b1;
            state <= IDLE;
          end else if (occupied[1]) begin
            state <= READ;
          end else begin
            state <= FIND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  function automatic logic [15:0] signed_quotient_16(
    input logic        negative,
    input logic        overflow,
    input logic [15:0] magnitude
  );
    if (!negative)
      return (overflow || magnitude[15]) ? 16'h7FFF : magnitude;
    else if (overflow || magnitude > 16'h8000)
      return 16'h8000;
    else
      return -magnitude;
  endfunction

  function automatic logic [23:0] signed_quotient_24(
    input logic        negative,
    input logic        overflow,
    input logic [23:0] magnitude
  );
    if (!negative)
      return (overflow || magnitude[23]) ? 24'h7FFFFF : magnitude;
    else if (overflow || magnitude > 24'h800000)
      return 24'h800000;
    else
      return -magnitude;
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [29:0] value);
    if (value > 30'sd32767)
      return 16'h7FFF;
    else if (value < -30'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
