// Three of five logic cells are SLVT, and the tap cell is not counted.
module slvt_block (a, y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_SL i1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL i2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL b1 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R i3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L i4 (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
