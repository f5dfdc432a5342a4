module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  // Assertion is synchronous too, so every flop behind this can be a scan flop
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    rst_n_out <= stage1;
  end

endmodule
