// deliberate test fault: an SLVT share of 75% that check_vt.py must refuse
module gde_slice (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
endmodule
