// Forward predistortion pipeline: one complex sample per core cycle, out exactly 14 cycles later.
// Stages 1 to 6 find the envelope bin of each sample and form the three table addresses,
// tap_tables returns the selected coefficients at stage 8, and stages 9 to 14 multiply,
// sum, round and saturate. The core reset clears only the valid and strobe flags, so
// tx_out_tvalid stays low until the first sample after reset has passed all 14 stages.
module fwd_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tx_in_tdata,
  input  logic        tx_in_tvalid,
  input  logic        frame_strobe,
  input  logic [4:0]  cfg_env_shift,
  output logic [31:0] tx_out_tdata,
  output logic        tx_out_tvalid,
  output logic [31:0] fwd_sample_s1,
  output logic        fwd_valid_s1,
  output logic        fwd_strobe_s1,
  output logic [17:0] fwd_addr_s6,
  output logic        fwd_strobe_s7,
  input  logic [95:0] tt_coef_s8
);

  localparam int DEPTH = 14;

  // Valid and strobe beside the samples
  logic [DEPTH:1] valid;
  logic [7:1]     strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      strobe <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], tx_in_tvalid};
      strobe <= {strobe[6:1], frame_strobe};
    end
  end

  assign tx_out_tvalid = valid[DEPTH];
  assign fwd_valid_s1 = valid[1];
  assign fwd_strobe_s1 = strobe[1];
  assign fwd_strobe_s7 = strobe[7];

  // Stage 1: an invalid cycle enters as a zero sample
  logic [31:0] sample_s1;

  always_ff @(posedge clk) begin
    if (tx_in_tvalid) begin
      sample_s1 <= tx_in_tdata;
    end else begin
      sample_s1 <= '0;
    end
  end

  assign fwd_sample_s1 = sample_s1;

  // Sample delay line. Stages 9 and 10 also hold x[n-1] and x[n-2] for taps 1 and 2.
  logic [31:0] sample_line [2:10];

  always_ff @(posedge clk) begin
    sample_line[2] <= sample_s1;
    for (int k = 3; k <= 10; k++) begin
      sample_line[k] <= sample_line[k-1];
    end
  end

  // Stages 2 and 3: squares
  logic signed [31:0] square_i_s3;
  logic signed [31:0] square_q_s3;

  mult_16x16 u_square_i (
    .clk     (clk),
    .a       (sample_s1[15:0]),
    .b       (sample_s1[15:0]),
    .product (square_i_s3)
  );

  mult_16x16 u_square_q (
    .clk     (clk),
    .a       (sample_s1[31:16]),
    .b       (sample_s1[31:16]),
    .product (square_q_s3)
  );

  // Stage 4: envelope, at most 2^31
  logic [31:0] envelope_s4;

  always_ff @(posedge clk) begin
    envelope_s4 <= $unsigned(square_i_s3) + $unsigned(square_q_s3);
  end

  // Stage 5: bin
  logic [31:0] envelope_shifted;
  logic [5:0]  bin_s5;

  assign envelope_shifted = envelope_s4 >> cfg_env_shift;

  always_ff @(posedge clk) begin
    if (|envelope_shifted[31:6]) begin
      bin_s5 <= 6'd63;
    end else begin
      bin_s5 <= envelope_shifted[5:0];
    end
  end

  // Stage 6: table addresses, tap m at the bin of x[n-m]
  logic [5:0] address_s6 [3];

  always_ff @(posedge clk) begin
    address_s6[0] <= bin_s5;
    address_s6[1] <= address_s6[0];
    address_s6[2] <= address_s6[1];
  end

  assign fwd_addr_s6 = {address_s6[2], address_s6[1], address_s6[0]};

  // Stages 9 and 10: four real products per tap
  logic signed [31:0] product_ii [3];
  logic signed [31:0] product_qq [3];
  logic signed [31:0] product_iq [3];
  logic signed [31:0] product_qi [3];

  for (genvar m = 0; m < 3; m++) begin : g_tap
    logic [31:0] tap_sample;
    logic [31:0] tap_coef;

    assign tap_sample = sample_line[8+m];
    assign tap_coef = tt_coef_s8[32*m +: 32];

    mult_16x16 u_mult_ii (
      .clk     (clk),
      .a       (tap_sample[15:0]),
      .b       (tap_coef[15:0]),
      .product (product_ii[m])
    );

    mult_16x16 u_mult_qq (
      .clk     (clk),
      .a       (tap_sample[31:16]),
      .b       (tap_coef[31:16]),
      .product (product_qq[m])
    );

    mult_16x16 u_mult_iq (
      .clk     (clk),
      .a       (tap_sample[15:0]),
      .b       (tap_coef[31:16]),
      .product (product_iq[m])
    );

    mult_16x16 u_mult_qi (
      .clk     (clk),
      .a       (tap_sample[31:16]),
      .b       (tap_coef[15:0]),
      .product (product_qi[m])
    );
  end

  // Stage 11: complex combine
  logic signed [32:0] tap_i_s11 [3];
  logic signed [32:0] tap_q_s11 [3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      tap_i_s11[m] <= 33'(product_ii[m]) - 33'(product_qq[m]);
      tap_q_s11[m] <= 33'(product_iq[m]) + 33'(product_qi[m]);
    end
  end

  // Stage 12: tap sum, rounded and shifted down to 21 bits
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;

  always_ff @(posedge clk) begin
    round_i <= 21'((35'(tap_i_s11[0]) + 35'(tap_i_s11[1]) + 35'(tap_i_s11[2]) + 35'sd8192) >>> 14);
    round_q <= 21'((35'(tap_q_s11[0]) + 35'(tap_q_s11[1]) + 35'(tap_q_s11[2]) + 35'sd8192) >>> 14);
  end

  // Stage 13: saturate
  logic [15:0] out_i_s13;
  logic [15:0] out_q_s13;

  always_ff @(posedge clk) begin
    if (round_i[20:15] == {6{round_i[15]}}) begin
      out_i_s13 <= round_i[15:0];
    end else begin
      out_i_s13 <= {round_i[20], {15{~round_i[20]}}};
    end

    if (round_q[20:15] == {6{round_q[15]}}) begin
      out_q_s13 <= round_q[15:0];
    end else begin
      out_q_s13 <= {round_q[20], {15{~round_q[20]}}};
    end
  end

  // Stage 14: output register at the south pins
  always_ff @(posedge clk) begin
    tx_out_tdata <= {out_q_s13, out_i_s13};
  end

endmodule
