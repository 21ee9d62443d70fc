module pagosa_l1d (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  INVx2_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
endmodule
