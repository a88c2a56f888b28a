// Two chains: chain 0 on clk with a clock gate and an inverter between flops,
// chain 1 on hclk behind two clock inverters.
module scan_block (clk, hclk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input hclk;
 input scan_en;
 input [1:0] d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buffered;
 wire gated_clk;
 wire hclk_inverted;
 wire hclk_local;
 wire a0_qn;
 wire a1_qn;
 wire a1_inverted;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(d[0]), .SE(scan_en), .GCLK(gated_clk));
 INVx1_ASAP7_75t_R hclk_inverter0 (.A(hclk), .Y(hclk_inverted));
 INVx1_ASAP7_75t_R hclk_inverter1 (.A(hclk_inverted), .Y(hclk_local));

 SDFHx1_ASAP7_75t_R a0 (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clk_buffered), .D(a0_qn), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
 INVx1_ASAP7_75t_R chain_inverter (.A(a1_qn), .Y(a1_inverted));
 SDFHx2_ASAP7_75t_SL a2 (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(a1_inverted), .QN(a2_qn));
 BUFx2_ASAP7_75t_R out_buffer (.A(a2_qn), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b0 (.CLK(hclk_local), .D(a2_qn), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 SDFHx1_ASAP7_75t_R b1 (.CLK(hclk_local), .D(b0_qn), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
 SDFHx1_ASAP7_75t_R b2 (.CLK(hclk_local), .D(b1_qn), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
 assign scan_out[1] = b2_qn;

 AND2x2_ASAP7_75t_R output_gate (.A(a2_qn), .B(b2_qn), .Y(q));
endmodule
