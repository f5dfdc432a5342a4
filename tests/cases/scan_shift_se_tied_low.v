// Three short chains, one per clock. The middle flop of the obs_clk chain has SE tied low, so it captures D in shift.
module dolerite_dpd (core_clk, obs_clk, apb_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input obs_clk;
 input apb_clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire se_buffered;
 wire gated_clk;
 wire enable_low;
 wire core_0;
 wire core_1;
 wire obs_0;
 wire obs_1;
 wire apb_0;
 wire apb_0_inverted;
 wire functional_d;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buffered));
 TIELOx1_ASAP7_75t_L tie_low (.L(enable_low));
 ICGx1_ASAP7_75t_L core_gate (.CLK(core_clk),
    .ENA(enable_low),
    .SE(se_buffered),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R \core_flop[0]  (.CLK(gated_clk),
    .QN(core_0),
    .D(functional_d),
    .SE(se_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \core_flop[1]  (.CLK(gated_clk),
    .QN(core_1),
    .D(functional_d),
    .SE(se_buffered),
    .SI(core_0));
 SDFHx1_ASAP7_75t_SL \core_flop[2]  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(functional_d),
    .SE(se_buffered),
    .SI(core_1));

 SDFHx1_ASAP7_75t_R \obs_flop[0]  (.CLK(obs_clk),
    .QN(obs_0),
    .D(functional_d),
    .SE(se_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \obs_flop[1]  (.CLK(obs_clk),
    .QN(obs_1),
    .D(functional_d),
    .SE(enable_low),
    .SI(obs_0));
 SDFHx1_ASAP7_75t_R \obs_flop[2]  (.CLK(obs_clk),
    .QN(scan_out[1]),
    .D(functional_d),
    .SE(se_buffered),
    .SI(obs_1));

 SDFHx1_ASAP7_75t_R \apb_flop[0]  (.CLK(apb_clk),
    .QN(apb_0),
    .D(functional_d),
    .SE(se_buffered),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R scan_inverter (.A(apb_0),
    .Y(apb_0_inverted));
 SDFHx1_ASAP7_75t_R \apb_flop[1]  (.CLK(apb_clk),
    .QN(scan_out[2]),
    .D(functional_d),
    .SE(se_buffered),
    .SI(apb_0_inverted));
endmodule
