// Four-tap Lagrange interpolator coefficients, Q2.10, for 16 phases
module interp_coef (
  input  logic [3:0]  phase,
  output logic [27:0] coef
);

  // Only the three outer taps j = -1, 1 and 2 are given, each phase summing to 1024, so
  // the lane forms 1024 x[k] + h[-1] (x[k-1] - x[k]) + h[1] (x[k+1] - x[k]) + h[2] (x[k+2] - x[k]).
  // Packed as {h[2] 8 bits, h[1] 10 bits, h[-1] 10 bits}.
  always_comb begin
    case (phase)
      4'd0:     coef = {8'sd64, -10'sd320, 10'sd320};
      4'd1:     coef = {8'sd60, -10'sd307, 10'sd262};
      4'd2:     coef = {8'sd55, -10'sd285, 10'sd209};
      4'd3:     coef = {8'sd48, -10'sd254, 10'sd162};
      4'd4:     coef = {8'sd40, -10'sd216, 10'sd120};
      4'd5:     coef = {8'sd31, -10'sd171, 10'sd83};
      4'd6:     coef = {8'sd21, -10'sd119, 10'sd51};
      4'd7:     coef = {8'sd11, -10'sd62, 10'sd23};
      4'd8:     coef = {8'sd0, 10'sd0, 10'sd0};
      4'd9:     coef = {-8'sd11, 10'sd66, -10'sd19};
      4'd10:    coef = {-8'sd21, 10'sd135, -10'sd35};
      4'd11:    coef = {-8'sd31, 10'sd207, -10'sd47};
      4'd12:    coef = {-8'sd40, 10'sd280, -10'sd56};
      4'd13:    coef = {-8'sd48, 10'sd354, -10'sd62};
      4'd14:    coef = {-8'sd55, 10'sd429, -10'sd65};
      default:  coef = {-8'sd60, 10'sd503, -10'sd66};
    endcase
  end

endmodule
