// Reset synchronizer that never passes the reset on, for the four-state reset check's bad-input run
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk)
    rst_n_out <= 1'b1;

endmodule
