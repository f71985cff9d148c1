// Eight short chains. Flop 1 of chain 5 has SE tied low, so it loads D in shift although its SI link is intact.
module lowland_tpf (clk, axi_clk, rst_n, axi_rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire gated_clk;
  wire tie_low;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  TIELOx1_ASAP7_75t_L tie (.L(tie_low));

  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx2_ASAP7_75t_L chain0_out (.A(chain0_q2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx2_ASAP7_75t_L chain1_out (.A(chain1_q2), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx2_ASAP7_75t_L chain2_out (.A(chain2_q2), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  BUFx2_ASAP7_75t_L chain3_out (.A(chain3_q2), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_L chain4_out (.A(chain4_q2), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(rst_n), .SE(tie_low), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  BUFx2_ASAP7_75t_L chain5_out (.A(chain5_q2), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx2_ASAP7_75t_L chain6_out (.A(chain6_q2), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(axi_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(axi_clk), .D(rst_n), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(axi_clk), .D(rst_n), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx2_ASAP7_75t_L chain7_out (.A(chain7_q2), .Y(scan_out[7]));
endmodule
