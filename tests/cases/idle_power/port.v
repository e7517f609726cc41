// ============================================================================
// port.v : bad-case partition, one register on each clock
// ============================================================================
module mbx_port (port_clk, core_clk, rx_tvalid, beat_valid);
  input port_clk;
  input core_clk;
  input rx_tvalid;
  output beat_valid;
  wire port_net;
  wire valid_q;
  wire valid_d;

  BUFx2_ASAP7_75t_R clkbuf_0_port_clk (.A(port_clk), .Y(port_net));
  DFFHQNx1_ASAP7_75t_R \valid_q$_DFF_P_  (.CLK(port_net), .D(valid_d), .QN(valid_q));
  INVx1_ASAP7_75t_R _201_ (.A(rx_tvalid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R \beat_q$_DFF_P_  (.CLK(core_clk), .D(valid_q), .QN(beat_valid));
endmodule
