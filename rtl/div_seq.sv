// Restoring divider, one quotient bit per two cycles, quotient saturated to all ones
module div_seq #(
  parameter int NUM_WIDTH  = 57,
  parameter int DEN_WIDTH  = 42,
  parameter int QUOT_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [NUM_WIDTH-1:0]  numerator,
  input  logic [DEN_WIDTH-1:0]  denominator,
  output logic                  done,
  output logic [QUOT_WIDTH-1:0] quotient
);

  localparam int REM_WIDTH = DEN_WIDTH + 1;
  localparam int LOW = REM_WIDTH / 2;
  localparam int HIGH = REM_WIDTH - LOW;
  localparam int COUNT_WIDTH = $clog2(QUOT_WIDTH + 1);

  logic                   busy;
  logic                   second_half;
  logic [COUNT_WIDTH-1:0] count;
  logic [REM_WIDTH-1:0]   remainder;
  logic [REM_WIDTH-1:0]   divisor;
  logic [QUOT_WIDTH-1:0]  numerator_low;
  logic [LOW:0]           low_diff;
  logic [HIGH:0]          high_diff;
  logic                   fits;
  logic [REM_WIDTH-1:0]   reduced;

  // The denominator is not copied, so it must stay stable until done
  assign divisor = REM_WIDTH'(denominator);

  // The compare and subtract is split in two halves with the borrow registered between
  // them, because the remainder is wider than a carry chain can close in one cycle.
  assign high_diff = {1'b0, remainder[REM_WIDTH-1:LOW]} - {1'b0, divisor[REM_WIDTH-1:LOW]}
                   - (HIGH+1)'(low_diff[LOW]);
  assign fits = !high_diff[HIGH];
  assign reduced = fits ? {high_diff[HIGH-1:0], low_diff[LOW-1:0]} : remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      second_half <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        second_half <= 1'b0;
        count <= '0;
      end else if (busy) begin
        second_half <= !second_half;
        if (second_half) begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(QUOT_WIDTH)) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Step 0 only checks for a quotient of QUOT_WIDTH bits or more. The divider then runs
  // its full length anyway, so that two dividers started together finish together.
  logic overflow;

  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= 1'b0;
      remainder <= REM_WIDTH'(numerator[NUM_WIDTH-1:QUOT_WIDTH]);
      numerator_low <= numerator[QUOT_WIDTH-1:0];
      quotient <= '0;
    end else if (busy) begin
      if (!second_half) begin
        low_diff <= {1'b0, remainder[LOW-1:0]} - {1'b0, divisor[LOW-1:0]};
      end else begin
        numerator_low <= numerator_low << 1;
        if (count == '0) begin
          overflow <= fits;
          remainder <= {remainder[REM_WIDTH-2:0], numerator_low[QUOT_WIDTH-1]};
        end else begin
          remainder <= {reduced[REM_WIDTH-2:0], numerator_low[QUOT_WIDTH-1]};
          if (count == COUNT_WIDTH'(QUOT_WIDTH) && overflow) begin
            quotient <= '1;
          end else begin
            quotient <= {quotient[QUOT_WIDTH-2:0], fits};
          end
        end
      end
    end
  end

endmodule
