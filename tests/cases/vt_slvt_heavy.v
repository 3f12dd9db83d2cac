module vt_slvt_heavy (
  input  a,
  input  b,
  output y
);

  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_L g3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(y));

endmodule
