module saone_vpu (clk, cfg_clk, scan_en, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire link0;
  wire gclk;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(scan_en), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R chain0_flop (.CLK(cfg_clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
  SDFHx1_ASAP7_75t_R chain0_gated_flop (.CLK(gclk), .D(scan_en), .SE(scan_en), .SI(link0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_flop (.CLK(gclk), .D(scan_en), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
endmodule
