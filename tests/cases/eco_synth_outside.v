// New netlist of the same block whose change lies outside u_ctrl: the AND in u_other became an OR
module eco_block (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;

  DFFHQNx1_ASAP7_75t_L \u_ctrl/r$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  INVx1_ASAP7_75t_R \u_ctrl/g1  (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \u_other/r$_DFF_P_  (.CLK(clk), .D(n2), .QN(q2));
  OR2x2_ASAP7_75t_R \u_other/g2  (.A(q1), .B(a), .Y(n2));
  BUFx2_ASAP7_75t_R output1 (.A(q2), .Y(y));
endmodule
