// Unsigned restoring divider, two quotient bits a cycle, with an overflow flag
module divider_radix4 #(
  parameter int DIVIDEND_WIDTH = 26,
  parameter int DIVISOR_WIDTH  = 11,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  input  logic [DIVIDEND_WIDTH-1:0]             dividend,
  input  logic [DIVISOR_WIDTH-1:0]              divisor,
  input  logic [$clog2(QUOTIENT_WIDTH/2+1)-1:0] steps,
  output logic                                  done,
  output logic                                  overflow,
  output logic [QUOTIENT_WIDTH-1:0]             quotient
);

  localparam int TOP_WIDTH   = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH / 2 + 1);
  localparam int WIDE        = DIVISOR_WIDTH + 2;

  logic                      busy;
  logic [COUNT_WIDTH-1:0]    steps_left;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] low_bits;
  logic [DIVISOR_WIDTH-1:0]  divisor_1;
  logic [WIDE-1:0]           divisor_3;
  logic [TOP_WIDTH-1:0]      dividend_top;

  // Overflow when the quotient needs more than QUOTIENT_WIDTH bits
  assign dividend_top = dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH];

  // Control. With fewer steps than QUOTIENT_WIDTH / 2 (one at least), only the top 2 x steps
  // bits below the split are divided and the quotient lands in its low 2 x steps bits, so the
  // caller places the dividend to suit. The overflow flag still reads the part above the split.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps_left <= steps;
      end else if (busy) begin
        steps_left <= steps_left - 1'b1;
        if (steps_left == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // One radix-4 digit
  logic [WIDE-1:0] partial;
  logic [WIDE:0]   minus_1;
  logic [WIDE:0]   minus_2;
  logic [WIDE:0]   minus_3;
  logic [1:0]      digit;
  logic [WIDE-1:0] next_remainder;

  assign partial = {remainder, low_bits[QUOTIENT_WIDTH-1:QUOTIENT_WIDTH-2]};
  assign minus_1 = {1'b0, partial} - {3'b0, divisor_1};
  assign minus_2 = {1'b0, partial} - {2'b0, divisor_1, 1'b0};
  assign minus_3 = {1'b0, partial} - {1'b0, divisor_3};

  always_comb begin
    if (!minus_3[WIDE]) begin
      digit = 2'd3;
      next_remainder = minus_3[WIDE-1:0];
    end else if (!minus_2[WIDE]) begin
      digit = 2'd2;
      next_remainder = minus_2[WIDE-1:0];
    end else if (!minus_1[WIDE]) begin
      digit = 2'd1;
      next_remainder = minus_1[WIDE-1:0];
    end else begin
      digit = 2'd0;
      next_remainder = partial;
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend_top);
      low_bits <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_1 <= divisor;
      divisor_3 <= WIDE'(divisor) + (WIDE'(divisor) << 1);
      overflow <= (DIVIDEND_WIDTH'(dividend_top) >= DIVIDEND_WIDTH'(divisor));
      quotient <= '0;
    end else if (busy) begin
      remainder <= next_remainder[DIVISOR_WIDTH-1:0];
      low_bits <= low_bits << 2;
      quotient <= {quotient[QUOTIENT_WIDTH-3:0], digit};
    end
  end

endmodule
