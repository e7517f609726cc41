// ============================================================================
// pulse_width_tb.sv : clock root pulses over random select switches
// ============================================================================
`timescale 1ns/1fs

module pulse_width_tb;

  `include "top_signals.svh"

  localparam int ROOTS = 9;

  darkhan_mbx dut (.*);

  // Root output nets of this view, found by name
  `include "pulse_probes.svh"

  int    switches       = 100;
  int    core_gap_ns [2]  = '{60, 250};
  int    port_gap_ns [2]  = '{100, 400};
  bit    started        = 1'b0;
  bit    root_done [ROOTS];
  int    switched_up   [ROOTS];
  int    switched_down [ROOTS];
  string root_name [ROOTS] = '{"u_core_root", "u_port_root0", "u_port_root1", "u_port_root2",
                                "u_port_root3", "u_port_root4", "u_port_root5", "u_port_root6",
                                "u_port_root7"};

  // Half the faster leg's period: core_pll for the core root, eth10g for a port root
  longint limit_fs [ROOTS] = '{555_550, 1_600_000, 1_600_000, 1_600_000, 1_600_000,
                               1_600_000, 1_600_000, 1_600_000, 1_600_000};

  // ==========================================================================
  // Drive-mode clocks with random phases
  // ==========================================================================
  realtime phase [21];

  initial begin
    foreach (phase[index]) phase[index] = $urandom_range(10_000_000) * 1fs;
  end

  initial begin #(phase[0]);  forever #0.55555 core_pll = ~core_pll; end
  initial begin #(phase[1]);  forever #2.2222  core_aon = ~core_aon; end
  initial begin #(phase[2]);  forever #1.0     pcie_clk = ~pcie_clk; end
  initial begin #(phase[3]);  forever #5.0     scan_clk = ~scan_clk; end
  initial begin #(phase[4]);  forever #1.6 eth10g_clk_0 = ~eth10g_clk_0; end
  initial begin #(phase[5]);  forever #1.6 eth10g_clk_1 = ~eth10g_clk_1; end
  initial begin #(phase[6]);  forever #1.6 eth10g_clk_2 = ~eth10g_clk_2; end
  initial begin #(phase[7]);  forever #1.6 eth10g_clk_3 = ~eth10g_clk_3; end
  initial begin #(phase[8]);  forever #1.6 eth10g_clk_4 = ~eth10g_clk_4; end
  initial begin #(phase[9]);  forever #1.6 eth10g_clk_5 = ~eth10g_clk_5; end
  initial begin #(phase[10]); forever #1.6 eth10g_clk_6 = ~eth10g_clk_6; end
  initial begin #(phase[11]); forever #1.6 eth10g_clk_7 = ~eth10g_clk_7; end
  initial begin #(phase[12]); forever #4.0 eth1g_clk_0 = ~eth1g_clk_0; end
  initial begin #(phase[13]); forever #4.0 eth1g_clk_1 = ~eth1g_clk_1; end
  initial begin #(phase[14]); forever #4.0 eth1g_clk_2 = ~eth1g_clk_2; end
  initial begin #(phase[15]); forever #4.0 eth1g_clk_3 = ~eth1g_clk_3; end
  initial begin #(phase[16]); forever #4.0 eth1g_clk_4 = ~eth1g_clk_4; end
  initial begin #(phase[17]); forever #4.0 eth1g_clk_5 = ~eth1g_clk_5; end
  initial begin #(phase[18]); forever #4.0 eth1g_clk_6 = ~eth1g_clk_6; end
  initial begin #(phase[19]); forever #4.0 eth1g_clk_7 = ~eth1g_clk_7; end

  // ==========================================================================
  // Reset, then switches
  // ==========================================================================
  // Each reset is driven high at time 0 and low at 1 ns, so that the
  // asynchronous reset flops see a falling edge.
  initial begin
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("core_min_gap_ns=%d", core_gap_ns[0]));
    void'($value$plusargs("port_min_gap_ns=%d", port_gap_ns[0]));
    core_clk_sel = 1'b1;
    port_clk_sel = 8'hFF;
    #1;
    {core_rst_n, aon_rst_n, pcie_rst_n} = '0;
    {port_rst_n_0, port_rst_n_1, port_rst_n_2, port_rst_n_3} = '0;
    {port_rst_n_4, port_rst_n_5, port_rst_n_6, port_rst_n_7} = '0;
    #200;
    {core_rst_n, aon_rst_n, pcie_rst_n} = '1;
    {port_rst_n_0, port_rst_n_1, port_rst_n_2, port_rst_n_3} = '1;
    {port_rst_n_4, port_rst_n_5, port_rst_n_6, port_rst_n_7} = '1;
    #1000;
    started = 1'b1;
    $display("SWITCHING FROM %0.3f ns", $realtime);
  end

  // Each root switches at its own random times. The shortest gap keeps the
  // selects' minimum time between changes, 12 cycles of the slower clock
  // (53.3 ns at the core root, 96 ns at a port root), since a root cannot
  // follow a select that reverses faster.
  for (genvar root = 0; root < ROOTS; root++) begin : g_switch
    initial begin
      int unsigned gap_ps;
      wait (started);
      repeat (2 * switches) begin
        gap_ps = (root == 0) ? $urandom_range(core_gap_ns[1] * 1000, core_gap_ns[0] * 1000)
                             : $urandom_range(port_gap_ns[1] * 1000, port_gap_ns[0] * 1000);
        #(gap_ps * 1ps);
        if (root == 0) begin
          core_clk_sel = !core_clk_sel;
          if (core_clk_sel) switched_up[root]++; else switched_down[root]++;
        end else begin
          port_clk_sel[root-1] = !port_clk_sel[root-1];
          if (port_clk_sel[root-1]) switched_up[root]++; else switched_down[root]++;
        end
      end

      // Time for the last switch to finish
      #500;
      root_done[root] = 1'b1;
    end
  end

  // ==========================================================================
  // Pulses at each probe
  // ==========================================================================
  longint min_high [PROBES];
  longint min_low  [PROBES];
  int     highs    [PROBES];
  int     lows     [PROBES];
  int     shorts   [PROBES];
  int     unknowns [PROBES];

  for (genvar index = 0; index < PROBES; index++) begin : g_pulse
    realtime last_edge = -1.0;
    longint  width_fs;

    initial begin
      min_high[index] = 64'h7FFF_FFFF_FFFF_FFFF;
      min_low[index]  = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    always @(probe[index]) begin
      if (started && !root_done[probe_root[index]]) begin
        if ($isunknown(probe[index])) begin
          unknowns[index]++;
          if (unknowns[index] <= 3) begin
            $display("UNKNOWN %s at %0.3f ns", probe_name[index], $realtime);
          end
        end else if (last_edge >= 0.0) begin
          width_fs = longint'(($realtime - last_edge) * 1.0e6);
          if (probe[index] == 1'b0) begin
            highs[index]++;
            if (width_fs < min_high[index]) min_high[index] = width_fs;
          end else begin
            lows[index]++;
            if (width_fs < min_low[index]) min_low[index] = width_fs;
          end
          if (width_fs < limit_fs[probe_root[index]]) begin
            shorts[index]++;
            if (shorts[index] <= 5) begin
              $display("SHORT %s %s pulse of %0.3f ps ending at %0.3f ns", probe_name[index],
                       probe[index] ? "low" : "high", width_fs / 1000.0, $realtime);
            end
          end
        end
      end
      last_edge = $realtime;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  initial begin
    wait (started);
    for (int root = 0; root < ROOTS; root++) begin
      wait (root_done[root]);
    end
    for (int index = 0; index < PROBES; index++) begin
      $display("PROBE %s root %s up %0d down %0d highs %0d lows %0d min_high_ps %0.3f min_low_ps %0.3f limit_ps %0.2f short %0d unknown %0d",
               probe_name[index], root_name[probe_root[index]], switched_up[probe_root[index]],
               switched_down[probe_root[index]], highs[index], lows[index], min_high[index] / 1000.0,
               min_low[index] / 1000.0, limit_fs[probe_root[index]] / 1000.0, shorts[index], unknowns[index]);
    end
    $display("PULSE CHECK DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
