// Small block with scan ports, for the refusal tests of the hand-off view checks
module view_block (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] data_in,
  input  logic       valid_in,
  output logic [1:0] data_out,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out
);

  logic [1:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (valid_in) begin
      held <= data_in;
    end
  end

  assign data_out = held;
  assign scan_out = 1'b0;

endmodule
