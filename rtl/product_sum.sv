// Signed a*b + c*d (or a*b - c*d) plus a constant, in two register stages
module product_sum #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int LOW_WIDTH = B_WIDTH / 2,
  parameter bit TWO_TERMS = 1'b1,
  parameter bit SUBTRACT  = 1'b0,
  parameter int ROUND     = 0
) (
  input  logic                             clk,
  input  logic signed [A_WIDTH-1:0]        a,
  input  logic signed [B_WIDTH-1:0]        b,
  input  logic signed [A_WIDTH-1:0]        c,
  input  logic signed [B_WIDTH-1:0]        d,
  output logic signed [A_WIDTH+B_WIDTH:0]  sum
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int SUM_WIDTH  = A_WIDTH + B_WIDTH + 1;

  // The second operand is split into a signed high part and an unsigned low
  // part, so the first stage holds only half-width arrays.
  logic signed [A_WIDTH+LOW_WIDTH:0]    ab_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] ab_high;
  logic signed [SUM_WIDTH-1:0]          ab_low_wide;
  logic signed [SUM_WIDTH-1:0]          ab_high_wide;
  logic signed [SUM_WIDTH-1:0]          ab;
  logic signed [SUM_WIDTH-1:0]          cd;

  always_ff @(posedge clk) begin
    ab_low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    ab_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  assign ab_low_wide = SUM_WIDTH'(ab_low);
  assign ab_high_wide = SUM_WIDTH'(ab_high);
  assign ab = (ab_high_wide <<< LOW_WIDTH) + ab_low_wide;

  if (TWO_TERMS) begin : g_second_term
    logic signed [A_WIDTH+LOW_WIDTH:0]    cd_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] cd_high;
    logic signed [SUM_WIDTH-1:0]          cd_low_wide;
    logic signed [SUM_WIDTH-1:0]          cd_high_wide;

    always_ff @(posedge clk) begin
      cd_low <= c * $signed({1'b0, d[LOW_WIDTH-1:0]});
      cd_high <= c * $signed(d[B_WIDTH-1:LOW_WIDTH]);
    end

    assign cd_low_wide = SUM_WIDTH'(cd_low);
    assign cd_high_wide = SUM_WIDTH'(cd_high);
    assign cd = (cd_high_wide <<< LOW_WIDTH) + cd_low_wide;
  end else begin : g_single_term
    assign cd = '0;
  end

  // Recombine
  always_ff @(posedge clk) begin
    if (SUBTRACT)
      sum <= ab - cd + SUM_WIDTH'(ROUND);
    else
      sum <= ab + cd + SUM_WIDTH'(ROUND);
  end

endmodule
