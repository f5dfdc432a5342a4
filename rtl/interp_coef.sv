// Four-tap Lagrange interpolator coefficients, Q2.10, for 16 phases
module interp_coef (
  input  logic [3:0]  phase,
  output logic [47:0] coef
);

  // Taps j = -1, 0, 1, 2 from the low bits up
  always_comb begin
    case (phase)
      4'd0:    coef = {12'sd64, -12'sd320, 12'sd960, 12'sd320};
      4'd1:    coef = {12'sd60, -12'sd307, 12'sd1009, 12'sd262};
      4'd2:    coef = {12'sd55, -12'sd285, 12'sd1045, 12'sd209};
      4'd3:    coef = {12'sd48, -12'sd254, 12'sd1068, 12'sd162};
      4'd4:    coef = {12'sd40, -12'sd216, 12'sd1080, 12'sd120};
      4'd5:    coef = {12'sd31, -12'sd171, 12'sd1081, 12'sd83};
      4'd6:    coef = {12'sd21, -12'sd119, 12'sd1071, 12'sd51};
      4'd7:    coef = {12'sd11, -12'sd62, 12'sd1052, 12'sd23};
      4'd8:    coef = {12'sd0, 12'sd0, 12'sd1024, 12'sd0};
      4'd9:    coef = {-12'sd11, 12'sd66, 12'sd988, -12'sd19};
      4'd10:   coef = {-12'sd21, 12'sd135, 12'sd945, -12'sd35};
      4'd11:   coef = {-12'sd31, 12'sd207, 12'sd895, -12'sd47};
      4'd12:   coef = {-12'sd40, 12'sd280, 12'sd840, -12'sd56};
      4'd13:   coef = {-12'sd48, 12'sd354, 12'sd780, -12'sd62};
      4'd14:   coef = {-12'sd55, 12'sd429, 12'sd715, -12'sd65};
      default: coef = {-12'sd60, 12'sd503, 12'sd647, -12'sd66};
    endcase
  end

endmodule
