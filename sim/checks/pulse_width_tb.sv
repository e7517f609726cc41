// ============================================================================
// pulse_width_tb.sv : clock root pulses over random leg switches
// ============================================================================
`timescale 1ns/1fs

module pulse_width_tb;

  `include "top_signals.svh"

  localparam int ROOTS  = 11;
  localparam int PHASES = 3;

  darkhan_mbx dut (.*);

  // Root output nets of this view, found by name
  `include "pulse_probes.svh"

  int    switches         = 100;
  int    core_gap_ns [2]  = '{60, 250};
  int    port_gap_ns [2]  = '{100, 400};
  int    scan_gap_ns [2]  = '{150, 400};
  bit    started          = 1'b0;
  int    phase            = -1;
  bit    measuring        = 1'b0;
  bit    root_done [ROOTS];
  int    switched_up   [ROOTS][PHASES];
  int    switched_down [ROOTS][PHASES];
  string root_name [ROOTS] = '{"u_core_root", "u_port_root0", "u_port_root1", "u_port_root2",
                                "u_port_root3", "u_port_root4", "u_port_root5", "u_port_root6",
                                "u_port_root7", "u_aon_root", "u_pcie_root"};

  // ==========================================================================
  // Leg pairs and limits
  // ==========================================================================
  // Phase 0 toggles the functional selects with scan_mode low. Phases 1 and
  // 2 toggle scan_mode with the drive legs and then the parked legs
  // selected, which hands every root between its functional leg and
  // scan_clk. The single-source roots of core_aon and pcie_clk have no pair
  // in phase 0. Each limit is half the faster leg's period.
  string  pair_name [ROOTS][PHASES];
  longint limit_fs  [ROOTS][PHASES];
  string  phase_name [PHASES] = '{"select", "scan_mode,drive", "scan_mode,parked"};

  initial begin
    pair_name[0] = '{"core_pll/core_aon", "core_pll/scan_clk", "core_aon/scan_clk"};
    limit_fs[0]  = '{555_550, 555_550, 2_222_200};
    for (int port = 0; port < 8; port++) begin
      pair_name[port+1] = '{$sformatf("eth10g_clk_%0d/eth1g_clk_%0d", port, port),
                            $sformatf("eth10g_clk_%0d/scan_clk", port),
                            $sformatf("eth1g_clk_%0d/scan_clk", port)};
      limit_fs[port+1]  = '{1_600_000, 1_600_000, 4_000_000};
    end
    pair_name[9]  = '{"", "core_aon/scan_clk", "core_aon/scan_clk"};
    limit_fs[9]   = '{0, 2_222_200, 2_222_200};
    pair_name[10] = '{"", "pcie_clk/scan_clk", "pcie_clk/scan_clk"};
    limit_fs[10]  = '{0, 1_000_000, 1_000_000};
  end

  // ==========================================================================
  // Clocks with random phases
  // ==========================================================================
  realtime clock_phase [21];

  initial begin
    foreach (clock_phase[index]) clock_phase[index] = $urandom_range(10_000_000) * 1fs;
  end

  initial begin #(clock_phase[0]);  forever #0.55555 core_pll = ~core_pll; end
  initial begin #(clock_phase[1]);  forever #2.2222  core_aon = ~core_aon; end
  initial begin #(clock_phase[2]);  forever #1.0     pcie_clk = ~pcie_clk; end
  initial begin #(clock_phase[3]);  forever #5.0     scan_clk = ~scan_clk; end
  initial begin #(clock_phase[4]);  forever #1.6 eth10g_clk_0 = ~eth10g_clk_0; end
  initial begin #(clock_phase[5]);  forever #1.6 eth10g_clk_1 = ~eth10g_clk_1; end
  initial begin #(clock_phase[6]);  forever #1.6 eth10g_clk_2 = ~eth10g_clk_2; end
  initial begin #(clock_phase[7]);  forever #1.6 eth10g_clk_3 = ~eth10g_clk_3; end
  initial begin #(clock_phase[8]);  forever #1.6 eth10g_clk_4 = ~eth10g_clk_4; end
  initial begin #(clock_phase[9]);  forever #1.6 eth10g_clk_5 = ~eth10g_clk_5; end
  initial begin #(clock_phase[10]); forever #1.6 eth10g_clk_6 = ~eth10g_clk_6; end
  initial begin #(clock_phase[11]); forever #1.6 eth10g_clk_7 = ~eth10g_clk_7; end
  initial begin #(clock_phase[12]); forever #4.0 eth1g_clk_0 = ~eth1g_clk_0; end
  initial begin #(clock_phase[13]); forever #4.0 eth1g_clk_1 = ~eth1g_clk_1; end
  initial begin #(clock_phase[14]); forever #4.0 eth1g_clk_2 = ~eth1g_clk_2; end
  initial begin #(clock_phase[15]); forever #4.0 eth1g_clk_3 = ~eth1g_clk_3; end
  initial begin #(clock_phase[16]); forever #4.0 eth1g_clk_4 = ~eth1g_clk_4; end
  initial begin #(clock_phase[17]); forever #4.0 eth1g_clk_5 = ~eth1g_clk_5; end
  initial begin #(clock_phase[18]); forever #4.0 eth1g_clk_6 = ~eth1g_clk_6; end
  initial begin #(clock_phase[19]); forever #4.0 eth1g_clk_7 = ~eth1g_clk_7; end

  // ==========================================================================
  // Reset, then the three phases
  // ==========================================================================
  // Each reset is driven high at time 0 and low at 1 ns, so that the
  // asynchronous reset flops see a falling edge.
  initial begin
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("core_min_gap_ns=%d", core_gap_ns[0]));
    void'($value$plusargs("port_min_gap_ns=%d", port_gap_ns[0]));
    void'($value$plusargs("scan_min_gap_ns=%d", scan_gap_ns[0]));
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

    phase     = 0;
    measuring = 1'b1;
    $display("PHASE 0 functional selects from %0.3f ns", $realtime);
    for (int root = 0; root < ROOTS; root++) begin
      wait (root_done[root]);
    end

    // Each select is back at its first value after an even number of
    // switches, so the drive legs run when scan_mode first rises.
    for (int next = 1; next < PHASES; next++) begin
      measuring = 1'b0;
      core_clk_sel = (next == 1);
      port_clk_sel = (next == 1) ? 8'hFF : 8'h00;
      #1000;
      phase     = next;
      measuring = 1'b1;
      $display("PHASE %0d scan_mode with the %s legs from %0.3f ns", next, (next == 1) ? "drive" : "parked",
               $realtime);
      repeat (2 * switches) begin
        #($urandom_range(scan_gap_ns[1] * 1000, scan_gap_ns[0] * 1000) * 1ps);
        scan_mode = !scan_mode;
        for (int root = 0; root < ROOTS; root++) begin
          if (scan_mode) switched_up[root][next]++; else switched_down[root][next]++;
        end
      end
      #500;
    end
    measuring = 1'b0;

    // ==========================================================================
    // Summary
    // ==========================================================================
    for (int index = 0; index < PROBES; index++) begin
      for (int summary_phase = 0; summary_phase < PHASES; summary_phase++) begin
        automatic int root = probe_root[index];
        if (pair_name[root][summary_phase] != "") begin
          $display("PROBE %s root %s pair %s by %s up %0d down %0d highs %0d lows %0d min_high_ps %0.3f min_low_ps %0.3f limit_ps %0.2f short %0d unknown %0d",
                   probe_name[index], root_name[root], pair_name[root][summary_phase], phase_name[summary_phase],
                   switched_up[root][summary_phase], switched_down[root][summary_phase],
                   highs[index][summary_phase], lows[index][summary_phase],
                   min_high[index][summary_phase] / 1000.0, min_low[index][summary_phase] / 1000.0,
                   limit_fs[root][summary_phase] / 1000.0, shorts[index][summary_phase],
                   unknowns[index][summary_phase]);
        end
      end
    end
    $display("PULSE CHECK DONE at %0.3f ns", $realtime);
    $finish;
  end

  // Phase 0: each two-source root switches its select at its own random
  // times. The shortest gap keeps the selects' minimum time between
  // changes, 12 cycles of the slower clock (53.3 ns at the core root, 96 ns
  // at a port root), since a root cannot follow a select that reverses
  // faster.
  for (genvar root = 0; root < ROOTS; root++) begin : g_switch
    initial begin
      int unsigned gap_ps;
      wait (started);
      if (root <= 8) begin
        repeat (2 * switches) begin
          gap_ps = (root == 0) ? $urandom_range(core_gap_ns[1] * 1000, core_gap_ns[0] * 1000)
                               : $urandom_range(port_gap_ns[1] * 1000, port_gap_ns[0] * 1000);
          #(gap_ps * 1ps);
          if (root == 0) begin
            core_clk_sel = !core_clk_sel;
            if (core_clk_sel) switched_up[root][0]++; else switched_down[root][0]++;
          end else begin
            port_clk_sel[root-1] = !port_clk_sel[root-1];
            if (port_clk_sel[root-1]) switched_up[root][0]++; else switched_down[root][0]++;
          end
        end

        // Time for the last switch to finish
        #500;
      end
      root_done[root] = 1'b1;
    end
  end

  // ==========================================================================
  // Pulses at each probe
  // ==========================================================================
  longint min_high [PROBES][PHASES];
  longint min_low  [PROBES][PHASES];
  int     highs    [PROBES][PHASES];
  int     lows     [PROBES][PHASES];
  int     shorts   [PROBES][PHASES];
  int     unknowns [PROBES][PHASES];

  for (genvar index = 0; index < PROBES; index++) begin : g_pulse
    realtime last_edge = -1.0;
    longint  width_fs;
    int      root;

    initial begin
      root = probe_root[index];
      for (int each_phase = 0; each_phase < PHASES; each_phase++) begin
        min_high[index][each_phase] = 64'h7FFF_FFFF_FFFF_FFFF;
        min_low[index][each_phase]  = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end

    // A pulse that began before its phase started is not counted.
    always @(negedge measuring) last_edge = -1.0;

    always @(probe[index]) begin
      if (measuring && pair_name[root][phase] != "") begin
        if ($isunknown(probe[index])) begin
          unknowns[index][phase]++;
          if (unknowns[index][phase] <= 3) begin
            $display("UNKNOWN %s phase %0d at %0.3f ns", probe_name[index], phase, $realtime);
          end
        end else if (last_edge >= 0.0) begin
          width_fs = longint'(($realtime - last_edge) * 1.0e6);
          if (probe[index] == 1'b0) begin
            highs[index][phase]++;
            if (width_fs < min_high[index][phase]) min_high[index][phase] = width_fs;
          end else begin
            lows[index][phase]++;
            if (width_fs < min_low[index][phase]) min_low[index][phase] = width_fs;
          end
          if (width_fs < limit_fs[root][phase]) begin
            shorts[index][phase]++;
            if (shorts[index][phase] <= 5) begin
              $display("SHORT %s %s %s pulse of %0.3f ps ending at %0.3f ns", probe_name[index],
                       pair_name[root][phase], probe[index] ? "low" : "high", width_fs / 1000.0, $realtime);
            end
          end
        end
        last_edge = $realtime;
      end
    end
  end

endmodule
