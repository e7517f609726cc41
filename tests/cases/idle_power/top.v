// ============================================================================
// top.v : bad-case top, one branch gate and one partition
// ============================================================================
module darkhan_mbx (core_pll, eth10g_clk_0, rx0_tvalid, pcie_tx_valid);
  input core_pll;
  input eth10g_clk_0;
  input rx0_tvalid;
  output pcie_tx_valid;
  wire core_net;
  wire ring_clk;
  wire count_next;
  wire count_q;
  wire tie_low;
  wire beat_valid;

  BUFx2_ASAP7_75t_R clkbuf_0_core_pll (.A(core_pll), .Y(core_net));
  ICGx1_ASAP7_75t_R \u_ring_gate.u_icg  (.CLK(core_net), .ENA(count_q), .SE(tie_low), .GCLK(ring_clk));
  DFFHQNx1_ASAP7_75t_R \u_chan_state.count$_DFF_P_  (.CLK(ring_clk), .D(count_next), .QN(count_q));
  NAND2xp5_ASAP7_75t_R _101_ (.A(count_q), .B(beat_valid), .Y(count_next));
  TIELOx1_ASAP7_75t_R _102_ (.L(tie_low));
  BUFx2_ASAP7_75t_R _103_ (.A(count_q), .Y(pcie_tx_valid));
  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
  mbx_port u_port0 (.port_clk(eth10g_clk_0), .core_clk(ring_clk), .rx_tvalid(rx0_tvalid), .beat_valid(beat_valid));
endmodule
