// 42-bit accumulator split in two halves with a registered carry between them
module split_accumulator #(
  parameter int WIDTH = 42,
  parameter int LOW   = 21
) (
  input  logic             clk,
  input  logic             add_valid,
  input  logic             add_first,
  input  logic [WIDTH-1:0] addend,
  input  logic             capture,
  output logic [WIDTH-1:0] total
);

  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0]  low_sum;
  logic [HIGH-1:0] high_sum;
  logic            carry;
  logic [LOW:0]    low_next;

  assign low_next = {1'b0, low_sum} + {1'b0, addend[LOW-1:0]};

  // The carry out of the low half lands in the high half one cycle later, so the
  // running sum is only exact once the last carry has been added at capture.
  always_ff @(posedge clk) begin
    if (add_valid) begin
      if (add_first) begin
        low_sum <= addend[LOW-1:0];
        high_sum <= addend[WIDTH-1:LOW];
        carry <= 1'b0;
      end else begin
        low_sum <= low_next[LOW-1:0];
        high_sum <= high_sum + addend[WIDTH-1:LOW] + {{(HIGH-1){1'b0}}, carry};
        carry <= low_next[LOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      total <= {high_sum + {{(HIGH-1){1'b0}}, carry}, low_sum};
    end
  end

endmodule
