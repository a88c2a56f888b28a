// One cell belongs to no library of the kit.
module slvt_block (a, y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R i1 (.A(a), .Y(n1));
 INVx1_CUSTOM i2 (.A(n1), .Y(y));
endmodule
