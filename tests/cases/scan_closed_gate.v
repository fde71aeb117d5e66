module scan_case (core_clk, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire zero;
  wire gated_clk;
  wire a0, a1, a2;
  wire b0, b1, b2;

  TIELOx1_ASAP7_75t_R u_zero (.L(zero));

  // Chain 0: three flops and an inverter, clocked directly
  SDFHx1_ASAP7_75t_R a_0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R a_2 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(a1), .QN(a2));
  INVx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

  // Chain 1: the fault is a clock gate whose test enable is tied low, so the middle flop
  // gets no clock in shift and the chain never passes data.
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(zero), .SE(zero), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R b_0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));

endmodule
