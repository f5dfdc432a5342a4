// Gate-level view_block in ASAP7 cells, for the refusal test of the hand-off SDC check
module view_block (clk, rst_n, data_in, valid_in, data_out, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [1:0] data_in;
  input valid_in;
  output [1:0] data_out;
  input scan_en;
  input scan_in;
  output scan_out;

  wire valid_n;
  wire [1:0] held_n;
  wire [1:0] keep;
  wire [1:0] next;

  INVx1_ASAP7_75t_L u_valid_inv (.A(valid_in), .Y(valid_n));
  AO22x1_ASAP7_75t_L u_keep0 (.A1(valid_in), .A2(data_in[0]), .B1(valid_n), .B2(data_out[0]), .Y(keep[0]));
  AO22x1_ASAP7_75t_L u_keep1 (.A1(valid_in), .A2(data_in[1]), .B1(valid_n), .B2(data_out[1]), .Y(keep[1]));
  AND2x2_ASAP7_75t_L u_reset0 (.A(keep[0]), .B(rst_n), .Y(next[0]));
  AND2x2_ASAP7_75t_L u_reset1 (.A(keep[1]), .B(rst_n), .Y(next[1]));
  DFFHQNx1_ASAP7_75t_L held_reg_0 (.CLK(clk), .D(next[0]), .QN(held_n[0]));
  DFFHQNx1_ASAP7_75t_L held_reg_1 (.CLK(clk), .D(next[1]), .QN(held_n[1]));
  INVx1_ASAP7_75t_L u_out0 (.A(held_n[0]), .Y(data_out[0]));
  INVx1_ASAP7_75t_L u_out1 (.A(held_n[1]), .Y(data_out[1]));
  TIELOx1_ASAP7_75t_L u_scan_tie (.L(scan_out));
endmodule
