// Signed 16 x 16 multiply in two register stages
module mult_16x16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  // Split b into a signed high byte and an unsigned low byte. Each half
  // product fits 24 bits signed, so the first stage is two 16 x 8 arrays.
  logic signed [23:0] high_product;
  logic signed [23:0] low_product;

  always_ff @(posedge clk) begin
    high_product <= a * $signed(b[15:8]);
    low_product <= a * $signed({1'b0, b[7:0]});
  end

  // Recombine
  always_ff @(posedge clk) begin
    product <= {high_product, 8'd0} + {{8{low_product[23]}}, low_product};
  end

endmodule
