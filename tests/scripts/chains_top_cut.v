// The top takes scan_out[3] from a tie cell, so chain 1 of block 1 is on no top chain.
module scan_top (clk, hclk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input hclk;
 input scan_en;
 input [1:0] d;
 output q;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire clk_buffered;
 wire q0;
 wire q1;
 wire block1_in3;
 wire block1_out3;
 wire t0_qn;
 wire t1_qn;
 wire h0_qn;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));

 scan_block u_block0 (.clk(clk_buffered), .hclk(hclk), .scan_en(scan_en), .d(d), .q(q0),
    .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
 scan_block u_block1 (.clk(clk_buffered), .hclk(hclk), .scan_en(scan_en), .d({d[0], q0}), .q(q1),
    .scan_in({block1_in3, scan_in[2]}), .scan_out({block1_out3, scan_out[2]}));
 BUFx2_ASAP7_75t_R in_buffer3 (.A(scan_in[3]), .Y(block1_in3));
 TIELOx1_ASAP7_75t_R tie (.L(scan_out[3]));

 SDFHx1_ASAP7_75t_R t0 (.CLK(clk_buffered), .D(q1), .SE(scan_en), .SI(scan_in[4]), .QN(t0_qn));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk_buffered), .D(t0_qn), .SE(scan_en), .SI(t0_qn), .QN(t1_qn));
 assign scan_out[4] = t1_qn;
 SDFHx1_ASAP7_75t_SL h0 (.CLK(hclk), .D(q0), .SE(scan_en), .SI(scan_in[5]), .QN(h0_qn));
 assign scan_out[5] = h0_qn;

 AND2x2_ASAP7_75t_R output_gate (.A(t1_qn), .B(h0_qn), .Y(q));
endmodule
