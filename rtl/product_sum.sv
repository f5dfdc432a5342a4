// Signed a*b + c*d (or a*b - c*d) plus a bias, in two register stages. The bias is
// added in the second stage, so it must come one cycle after a, b, c and d.
module product_sum #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int LOW_WIDTH = B_WIDTH / 2,
  parameter bit SUBTRACT  = 1'b0
) (
  input  logic                             clk,
  input  logic signed [A_WIDTH-1:0]        a,
  input  logic signed [B_WIDTH-1:0]        b,
  input  logic signed [A_WIDTH-1:0]        c,
  input  logic signed [B_WIDTH-1:0]        d,
  input  logic signed [A_WIDTH+B_WIDTH:0]  bias,
  output logic signed [A_WIDTH+B_WIDTH:0]  sum
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int SUM_WIDTH  = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH+LOW_WIDTH:0]    ab_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] ab_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]    cd_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] cd_high;
  logic signed [SUM_WIDTH-1:0]          ab;
  logic signed [SUM_WIDTH-1:0]          cd;

  // The second operand is split into a signed high part and an unsigned low
  // part, so the first stage holds only half-width arrays.
  always_ff @(posedge clk) begin
    ab_low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    ab_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    cd_low <= c * $signed({1'b0, d[LOW_WIDTH-1:0]});
    cd_high <= c * $signed(d[B_WIDTH-1:LOW_WIDTH]);
  end

  // Recombine
  assign ab = (SUM_WIDTH'(ab_high) <<< LOW_WIDTH) + SUM_WIDTH'(ab_low);
  assign cd = (SUM_WIDTH'(cd_high) <<< LOW_WIDTH) + SUM_WIDTH'(cd_low);

  always_ff @(posedge clk) begin
    if (SUBTRACT)
      sum <= ab - cd + bias;
    else
      sum <= ab + cd + bias;
  end

endmodule
