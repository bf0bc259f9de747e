// Bad input for scripts/check_vt.py: three of four cells are SLVT
module vt_over_limit (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_3 (.A(n3), .Y(y));
endmodule
