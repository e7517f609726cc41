// ============================================================================
// reset_four_state_tb.sv : control outputs known after every reset
// ============================================================================
`timescale 1ns/1ps

module reset_four_state_tb;

  `include "top_signals.svh"

  localparam int CONTROLS = 13;

  real  reset_hold_ns   = 200.0;
  bit   together        = 1'b0;
  real  settle_ns       = 300.0;
  real  observe_ns      = 300.0;
  real  release_time;
  bit   checking        = 1'b0;
  bit   released        = 1'b0;
  int   unknown_count [CONTROLS];
  real  first_unknown [CONTROLS];
  real  last_unknown  [CONTROLS];
  int   data_unknown_count = 0;

  string control_name [CONTROLS] = '{
    "reg_ack", "reg_err", "pcie_tx_valid", "pcie_tx_first", "pcie_tx_last",
    "rx0_tready", "rx1_tready", "rx2_tready", "rx3_tready",
    "rx4_tready", "rx5_tready", "rx6_tready", "rx7_tready"
  };

  wire [CONTROLS-1:0] control = {
    rx7_tready, rx6_tready, rx5_tready, rx4_tready,
    rx3_tready, rx2_tready, rx1_tready, rx0_tready,
    pcie_tx_last, pcie_tx_first, pcie_tx_valid, reg_err, reg_ack
  };

  darkhan_mbx dut (.*);

  // ==========================================================================
  // Drive-mode clocks with random phases
  // ==========================================================================
  real core_pll_phase, core_aon_phase, pcie_phase, scan_phase;
  real eth10g_phase [8];
  real eth1g_phase  [8];

  initial begin
    core_pll_phase = $urandom_range(1111) / 1000.0;
    core_aon_phase = $urandom_range(4444) / 1000.0;
    pcie_phase     = $urandom_range(2000) / 1000.0;
    scan_phase     = $urandom_range(10000) / 1000.0;
    foreach (eth10g_phase[port]) eth10g_phase[port] = $urandom_range(3200) / 1000.0;
    foreach (eth1g_phase[port])  eth1g_phase[port]  = $urandom_range(8000) / 1000.0;
  end

  initial begin #(core_pll_phase + 0.001); forever #0.5555 core_pll = ~core_pll; end
  initial begin #(core_aon_phase + 0.001); forever #2.2222 core_aon = ~core_aon; end
  initial begin #(pcie_phase     + 0.001); forever #1.0    pcie_clk = ~pcie_clk; end
  initial begin #(scan_phase     + 0.001); forever #5.0    scan_clk = ~scan_clk; end
  initial begin #(eth10g_phase[0] + 0.001); forever #1.6 eth10g_clk_0 = ~eth10g_clk_0; end
  initial begin #(eth10g_phase[1] + 0.001); forever #1.6 eth10g_clk_1 = ~eth10g_clk_1; end
  initial begin #(eth10g_phase[2] + 0.001); forever #1.6 eth10g_clk_2 = ~eth10g_clk_2; end
  initial begin #(eth10g_phase[3] + 0.001); forever #1.6 eth10g_clk_3 = ~eth10g_clk_3; end
  initial begin #(eth10g_phase[4] + 0.001); forever #1.6 eth10g_clk_4 = ~eth10g_clk_4; end
  initial begin #(eth10g_phase[5] + 0.001); forever #1.6 eth10g_clk_5 = ~eth10g_clk_5; end
  initial begin #(eth10g_phase[6] + 0.001); forever #1.6 eth10g_clk_6 = ~eth10g_clk_6; end
  initial begin #(eth10g_phase[7] + 0.001); forever #1.6 eth10g_clk_7 = ~eth10g_clk_7; end
  initial begin #(eth1g_phase[0] + 0.001); forever #4.0 eth1g_clk_0 = ~eth1g_clk_0; end
  initial begin #(eth1g_phase[1] + 0.001); forever #4.0 eth1g_clk_1 = ~eth1g_clk_1; end
  initial begin #(eth1g_phase[2] + 0.001); forever #4.0 eth1g_clk_2 = ~eth1g_clk_2; end
  initial begin #(eth1g_phase[3] + 0.001); forever #4.0 eth1g_clk_3 = ~eth1g_clk_3; end
  initial begin #(eth1g_phase[4] + 0.001); forever #4.0 eth1g_clk_4 = ~eth1g_clk_4; end
  initial begin #(eth1g_phase[5] + 0.001); forever #4.0 eth1g_clk_5 = ~eth1g_clk_5; end
  initial begin #(eth1g_phase[6] + 0.001); forever #4.0 eth1g_clk_6 = ~eth1g_clk_6; end
  initial begin #(eth1g_phase[7] + 0.001); forever #4.0 eth1g_clk_7 = ~eth1g_clk_7; end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset is driven high at time 0 and low at 1 ns. A reset that starts
  // low gives no falling edge, and the asynchronous reset flops would not
  // see it.
  initial begin
    void'($value$plusargs("reset_hold_ns=%f", reset_hold_ns));
    together = $test$plusargs("together");
    void'($value$plusargs("settle_ns=%f", settle_ns));
    core_clk_sel = 1'b1;
    port_clk_sel = 8'hFF;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    #1;
    {core_rst_n, aon_rst_n, pcie_rst_n} = '0;
    {port_rst_n_0, port_rst_n_1, port_rst_n_2, port_rst_n_3} = '0;
    {port_rst_n_4, port_rst_n_5, port_rst_n_6, port_rst_n_7} = '0;
    #(reset_hold_ns);

    // The roots stay off while aon_rst_n and a domain's reset are both low,
    // and a domain reset counts only while its clock runs, so aon_rst_n is
    // released first and the domain resets are held for as long again.
    aon_rst_n = 1'b1;
    if (!together) begin
      #(reset_hold_ns);
    end
    {core_rst_n, pcie_rst_n} = '1;
    {port_rst_n_0, port_rst_n_1, port_rst_n_2, port_rst_n_3} = '1;
    {port_rst_n_4, port_rst_n_5, port_rst_n_6, port_rst_n_7} = '1;
    release_time = $realtime;
    released     = 1'b1;
    $display("RESET RELEASED at %0.3f ns", release_time);
    #(settle_ns);
    checking = 1'b1;
    $display("CHECK FROM %0.3f ns", $realtime);
    #(observe_ns);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("UNKNOWN %s samples %0d first %0.3f ns last %0.3f ns",
                 control_name[index], unknown_count[index], first_unknown[index], last_unknown[index]);
      end else if (last_unknown[index] > 0.0) begin
        $display("SETTLED %s last unknown %0.3f ns after release", control_name[index],
                 last_unknown[index] - release_time);
      end else begin
        $display("SETTLED %s known at every sample after release", control_name[index]);
      end
    end
    $display("DATA UNKNOWN WHILE VALID %0d", data_unknown_count);
    $display("RESET CHECK DONE at %0.3f ns", $realtime);
    $finish;
  end

  // ==========================================================================
  // Samples, in the middle of each output's own clock cycle
  // ==========================================================================
  function automatic void sample(int index);
    if ($isunknown(control[index]) && released) begin
      if (checking) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_count[index]++;
      end
      last_unknown[index] = $realtime;
    end
  endfunction

  always @(negedge core_aon) begin
    sample(0);
    sample(1);
    if (checking && reg_ack === 1'b1 && $isunknown({reg_err, reg_rdata})) begin
      data_unknown_count++;
      $display("DATA reg_rdata unknown with reg_ack at %0.3f ns", $realtime);
    end
  end

  always @(negedge pcie_clk) begin
    sample(2);
    sample(3);
    sample(4);
    if (checking && pcie_tx_valid === 1'b1
        && $isunknown({pcie_tx_data, pcie_tx_addr, pcie_tx_len, pcie_tx_kind})) begin
      data_unknown_count++;
      $display("DATA pcie_tx payload unknown with pcie_tx_valid at %0.3f ns", $realtime);
    end
  end

  always @(negedge eth10g_clk_0) sample(5);
  always @(negedge eth10g_clk_1) sample(6);
  always @(negedge eth10g_clk_2) sample(7);
  always @(negedge eth10g_clk_3) sample(8);
  always @(negedge eth10g_clk_4) sample(9);
  always @(negedge eth10g_clk_5) sample(10);
  always @(negedge eth10g_clk_6) sample(11);
  always @(negedge eth10g_clk_7) sample(12);

endmodule
