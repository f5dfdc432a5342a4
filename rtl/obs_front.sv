// Observation input register on obs_clk. A sample leaves for the FIFO one obs_clk cycle after it
// arrives, and the observation reset clears only the valid flag.
module obs_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] obs_tdata,
  input  logic        obs_tvalid,
  output logic        front_wr_en,
  output logic [27:0] front_wr_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_wr_en <= 1'b0;
    end else begin
      front_wr_en <= obs_tvalid;
    end
  end

  // The two pad bits under each lane are dropped here
  always_ff @(posedge clk) begin
    front_wr_data <= {obs_tdata[31:18], obs_tdata[15:2]};
  end

endmodule
