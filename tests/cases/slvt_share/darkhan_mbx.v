// ============================================================================
// darkhan_mbx.v : top with two partition copies, for the SLVT self-test
// ============================================================================

module darkhan_mbx (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  mbx_port u_port0 (.a(n1), .y(n2));
  mbx_port u_port1 (.a(n2), .y(n3));
  INVx1_ASAP7_75t_R u_flip (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_back (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_out (.A(n5), .Y(y));
  FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
  TAPCELL_ASAP7_75t_R PHY_0 ();
endmodule
