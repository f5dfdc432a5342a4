// Observation input register on obs_clk. A sample leaves for the FIFO one obs_clk cycle after it
// arrives, with a gap bit on top that is set when an idle cycle or the observation reset came
// after the sample written before it.
module obs_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] obs_tdata,
  input  logic        obs_tvalid,
  output logic        front_wr_en,
  output logic [28:0] front_wr_data
);

  logic gap_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_wr_en <= 1'b0;
      gap_pending <= 1'b1;
    end else begin
      front_wr_en <= obs_tvalid;
      gap_pending <= ~obs_tvalid;
    end
  end

  // The two pad bits under each lane are dropped here
  always_ff @(posedge clk) begin
    front_wr_data <= {gap_pending, obs_tdata[31:18], obs_tdata[15:2]};
  end

endmodule
