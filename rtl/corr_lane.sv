// One correlator lane. Each cycle it picks four neighbouring reference samples from the
// window at tap_offset, interpolates them at the given phase and multiplies the result by
// conj(y), and it also sums the energy of the result. The coarse search runs at phase 8,
// which passes the sample through unchanged, and the sums of a pass go to the totals at its end.
module corr_lane #(
  parameter int WINDOW = 8
) (
  input  logic                clk,
  input  logic [32*WINDOW-1:0] window,
  input  logic [3:0]          tap_offset,
  input  logic [3:0]          phase,
  input  logic [27:0]         y,
  input  logic                add_valid,
  input  logic                add_first,
  input  logic                capture,
  output logic [31:0]         tap_before,
  output logic [31:0]         tap_centre,
  output logic [31:0]         xi,
  output logic [41:0]         total_ci,
  output logic [41:0]         total_cq,
  output logic [41:0]         total_energy
);

  // Tap selection and coefficients. The window is padded to 16 samples so that no
  // offset can read past its end.
  logic [32*16-1:0]   window_padded;
  logic [31:0]        taps [4];
  logic [27:0]        coef_word;
  logic signed [9:0]  coef_before;
  logic signed [9:0]  coef_after;
  logic signed [7:0]  coef_second;

  assign window_padded = (32*16)'(window);

  interp_coef u_coef (
    .phase (phase),
    .coef  (coef_word)
  );

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      taps[j] <= window_padded[32*(4'(tap_offset + 4'(j))) +: 32];
    end
    coef_before <= coef_word[9:0];
    coef_after <= coef_word[19:10];
    coef_second <= coef_word[27:20];
  end

  assign tap_before = taps[0];
  assign tap_centre = taps[1];

  // Interpolator partial products on the differences to the centre tap, each
  // coefficient split in two halves
  logic signed [16:0] diff_before [2];
  logic signed [16:0] diff_after [2];
  logic signed [16:0] diff_second [2];
  logic signed [21:0] pp_before_high [2];
  logic signed [21:0] pp_before_low [2];
  logic signed [21:0] pp_after_high [2];
  logic signed [21:0] pp_after_low [2];
  logic signed [20:0] pp_second_high [2];
  logic signed [20:0] pp_second_low [2];
  logic signed [15:0] centre [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      diff_before[c] = 17'($signed(taps[0][16*c +: 16])) - 17'($signed(taps[1][16*c +: 16]));
      diff_after[c] = 17'($signed(taps[2][16*c +: 16])) - 17'($signed(taps[1][16*c +: 16]));
      diff_second[c] = 17'($signed(taps[3][16*c +: 16])) - 17'($signed(taps[1][16*c +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      pp_before_high[c] <= diff_before[c] * $signed(coef_before[9:5]);
      pp_before_low[c] <= diff_before[c] * $signed({1'b0, coef_before[4:0]});
      pp_after_high[c] <= diff_after[c] * $signed(coef_after[9:5]);
      pp_after_low[c] <= diff_after[c] * $signed({1'b0, coef_after[4:0]});
      pp_second_high[c] <= diff_second[c] * $signed(coef_second[7:4]);
      pp_second_low[c] <= diff_second[c] * $signed({1'b0, coef_second[3:0]});
      centre[c] <= taps[1][16*c +: 16];
    end
  end

  // Interpolator sum with rounding
  logic signed [27:0] interp_sum [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      interp_sum[c] <= (28'(centre[c]) <<< 10) + 28'sd512
                     + (28'(pp_before_high[c]) <<< 5) + 28'(pp_before_low[c])
                     + (28'(pp_after_high[c]) <<< 5) + 28'(pp_after_low[c])
                     + (28'(pp_second_high[c]) <<< 4) + 28'(pp_second_low[c]);
    end
  end

  // Shift and saturate to 16 bits
  logic signed [17:0] interp_shifted [2];
  logic signed [15:0] xi_part [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      interp_shifted[c] = 18'(interp_sum[c] >>> 10);
      if (interp_shifted[c] > 18'sd32767) begin
        xi_part[c] = 16'sh7fff;
      end else if (interp_shifted[c] < -18'sd32768) begin
        xi_part[c] = 16'sh8000;
      end else begin
        xi_part[c] = interp_shifted[c][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    xi <= {xi_part[1], xi_part[0]};
  end

  // Correlation and energy partial products
  logic signed [15:0] xi_i;
  logic signed [15:0] xi_q;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  assign xi_i = xi[15:0];
  assign xi_q = xi[31:16];
  assign y_i = y[13:0];
  assign y_q = y[27:14];

  // Index 0 is yI*xI, 1 yQ*xQ, 2 yQ*xI, 3 yI*xQ, with y split at bit 7
  logic signed [23:0] corr_pp_high [4];
  logic signed [23:0] corr_pp_low [4];

  always_ff @(posedge clk) begin
    corr_pp_high[0] <= xi_i * $signed(y_i[13:7]);
    corr_pp_low[0] <= xi_i * $signed({1'b0, y_i[6:0]});
    corr_pp_high[1] <= xi_q * $signed(y_q[13:7]);
    corr_pp_low[1] <= xi_q * $signed({1'b0, y_q[6:0]});
    corr_pp_high[2] <= xi_i * $signed(y_q[13:7]);
    corr_pp_low[2] <= xi_i * $signed({1'b0, y_q[6:0]});
    corr_pp_high[3] <= xi_q * $signed(y_i[13:7]);
    corr_pp_low[3] <= xi_q * $signed({1'b0, y_i[6:0]});
  end

  // Energy as (256 a + b)^2 = a^2 << 16 + ab << 9 + b^2 per component, a signed, b unsigned
  logic signed [7:0]  energy_high [2];
  logic [7:0]         energy_low [2];
  logic [14:0]        energy_hh [2];
  logic signed [15:0] energy_hl [2];
  logic [15:0]        energy_ll [2];

  assign energy_high[0] = xi_i[15:8];
  assign energy_low[0] = xi_i[7:0];
  assign energy_high[1] = xi_q[15:8];
  assign energy_low[1] = xi_q[7:0];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      energy_hh[c] <= 15'(16'(energy_high[c] * energy_high[c]));
      energy_hl[c] <= energy_high[c] * $signed({1'b0, energy_low[c]});
      energy_ll[c] <= energy_low[c] * energy_low[c];
    end
  end

  // Per-sample terms
  logic signed [30:0] term_i;
  logic signed [30:0] term_q;
  logic [31:0]        term_energy;

  always_ff @(posedge clk) begin
    term_i <= (31'(corr_pp_high[0]) <<< 7) + 31'(corr_pp_low[0])
            + (31'(corr_pp_high[1]) <<< 7) + 31'(corr_pp_low[1]);
    term_q <= (31'(corr_pp_high[2]) <<< 7) + 31'(corr_pp_low[2])
            - (31'(corr_pp_high[3]) <<< 7) - 31'(corr_pp_low[3]);
    term_energy <= 32'((33'(energy_hh[0]) << 16) + (33'(energy_hl[0]) <<< 9) + 33'(energy_ll[0])
                     + (33'(energy_hh[1]) << 16) + (33'(energy_hl[1]) <<< 9) + 33'(energy_ll[1]));
  end

  // Pass sums
  split_accumulator u_acc_i (
    .clk       (clk),
    .add_valid (add_valid),
    .add_first (add_first),
    .addend    (42'(term_i)),
    .capture   (capture),
    .total     (total_ci)
  );

  split_accumulator u_acc_q (
    .clk       (clk),
    .add_valid (add_valid),
    .add_first (add_first),
    .addend    (42'(term_q)),
    .capture   (capture),
    .total     (total_cq)
  );

  split_accumulator u_acc_energy (
    .clk       (clk),
    .add_valid (add_valid),
    .add_first (add_first),
    .addend    ({10'd0, term_energy}),
    .capture   (capture),
    .total     (total_energy)
  );

endmodule
