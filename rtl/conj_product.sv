// r times conj(x) for an 18-bit residual and a 16-bit sample, in two register stages
module conj_product (
  input  logic               clk,
  input  logic signed [17:0] r_i,
  input  logic signed [17:0] r_q,
  input  logic signed [18:0] r_sum,
  input  logic signed [15:0] x_i,
  input  logic signed [16:0] x_sum,
  input  logic signed [16:0] x_difference,
  output logic signed [34:0] product_i,
  output logic signed [34:0] product_q
);

  // Three real products instead of four. The real part is k1 - k2 and the
  // imaginary part k1 - k3, with k1 = xI (rI + rQ), k2 = rQ (xI - xQ) and
  // k3 = rI (xI + xQ). The caller forms the sums a stage earlier, so that they stay
  // out of the multiplier stage, and each product is split on its second operand.
  logic signed [27:0] k1_low;
  logic signed [26:0] k1_high;
  logic signed [27:0] k2_low;
  logic signed [25:0] k2_high;
  logic signed [27:0] k3_low;
  logic signed [25:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low <= r_sum * $signed({1'b0, x_i[7:0]});
    k1_high <= r_sum * $signed(x_i[15:8]);
    k2_low <= r_q * $signed({1'b0, x_difference[8:0]});
    k2_high <= r_q * $signed(x_difference[16:9]);
    k3_low <= r_i * $signed({1'b0, x_sum[8:0]});
    k3_high <= r_i * $signed(x_sum[16:9]);
  end

  // Recombine
  logic signed [35:0] k1;
  logic signed [35:0] k2;
  logic signed [35:0] k3;

  assign k1 = (36'(k1_high) <<< 8) + 36'(k1_low);
  assign k2 = (36'(k2_high) <<< 9) + 36'(k2_low);
  assign k3 = (36'(k3_high) <<< 9) + 36'(k3_low);

  always_ff @(posedge clk) begin
    product_i <= 35'(k1 - k2);
    product_q <= 35'(k1 - k3);
  end

endmodule
