// ============================================================================
// mbx_port.v : partition with four SLVT cells of seven
// ============================================================================

module mbx_port (a, y);
  input a;
  output y;
  wire [5:0] n;

  BUFx2_ASAP7_75t_SL u_b0 (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_SL u_b1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_i0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_i1 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_b2 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_b3 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_b4 (.A(n[5]), .Y(y));
  DECAPx2_ASAP7_75t_R FILLER_0_1 ();
endmodule
