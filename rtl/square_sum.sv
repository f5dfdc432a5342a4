// I squared plus Q squared of a 16-bit complex sample, in two register stages
module square_sum (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic [31:0]        envelope
);

  // Each square is split into byte products, x^2 = h^2 2^16 + h l 2^9 + l^2, so
  // the first stage holds only 8 x 8 arrays and two of them are squares.
  logic signed [15:0] high_square_i;
  logic signed [16:0] cross_i;
  logic [15:0]        low_square_i;
  logic signed [15:0] high_square_q;
  logic signed [16:0] cross_q;
  logic [15:0]        low_square_q;

  always_ff @(posedge clk) begin
    high_square_i <= $signed(sample_i[15:8]) * $signed(sample_i[15:8]);
    cross_i <= $signed(sample_i[15:8]) * $signed({1'b0, sample_i[7:0]});
    low_square_i <= sample_i[7:0] * sample_i[7:0];
    high_square_q <= $signed(sample_q[15:8]) * $signed(sample_q[15:8]);
    cross_q <= $signed(sample_q[15:8]) * $signed({1'b0, sample_q[7:0]});
    low_square_q <= sample_q[7:0] * sample_q[7:0];
  end

  // Recombine
  logic signed [32:0] total;

  assign total = (33'(high_square_i) <<< 16) + (33'(cross_i) <<< 9) + 33'($signed({1'b0, low_square_i}))
               + (33'(high_square_q) <<< 16) + (33'(cross_q) <<< 9) + 33'($signed({1'b0, low_square_q}));

  always_ff @(posedge clk) begin
    envelope <= total[31:0];
  end

endmodule
