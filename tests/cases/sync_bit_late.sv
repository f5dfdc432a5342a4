// Two-flop synchronizer for unit benches, in place of rtl/sync_bit.sv. The instance whose path
// equals sync_late::late_path takes one cycle more, as a synchronizer whose first flop resolves
// a cycle late, so a bench can set any one crossing a cycle behind the others.
package sync_late;

  string late_path = "";
  string paths [$];

endpackage

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic  stage1;
  logic  stage2;
  string path;

  initial begin
    path = $sformatf("%m");
    sync_late::paths.push_back(path);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
      q <= (path == sync_late::late_path) ? stage2 : stage1;
    end
  end

endmodule
