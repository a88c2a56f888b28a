// Instance i4 is missing from the layout.
module util_block (a, y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_R i1 (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL i2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L \i3[0]  (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R i4 (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
