// =============================================================================
// clock_gate_ungated.v    Queue entry clocked past its clock gate
// =============================================================================

module ungated (input clk, input en, input d, output q0, output q1);
  wire gclk;
  ICGx1_ASAP7_75t_R \u_hot.g_entry[0].u_icg.u_icg  (.ENA(en), .SE(1'b0), .CLK(clk), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_hot.g_entry[0].entry_header[0]$_DFF_P_  (.CLK(gclk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q0));
  SDFHx1_ASAP7_75t_R \u_hot.g_entry[0].entry_header[1]$_DFF_P_  (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q1));
endmodule
