// ============================================================================
// scan_shift_top_tb.sv : scan shift through the top and its partitions
// ============================================================================
`timescale 1ns/1ps

module scan_shift_top_tb;

  `include "top_signals.svh"

  logic [39:0] chain_in;
  logic [39:0] chain_out;
  logic        done;

  // Drive-mode clocks in a window of the shift
  // The functional clocks run on the roots' synchronizers and the clock
  // watch in shift mode, as the shift constraints assume. They run only
  // while every flop of every chain holds a bit that will be compared, so
  // that a clock leaking into a chain shows, and are held low elsewhere
  // because they take most of the simulation time.
  int unsigned functional_from   = 0;
  int unsigned functional_cycles = 0;
  int unsigned shift_cycle       = 0;
  bit          functional        = 1'b0;

  initial begin
    void'($value$plusargs("functional_from=%d", functional_from));
    void'($value$plusargs("functional_cycles=%d", functional_cycles));
  end

  always @(posedge scan_clk) begin
    shift_cycle <= shift_cycle + 1;
    functional  <= (shift_cycle >= functional_from) && (shift_cycle < functional_from + functional_cycles);
  end

  always #5.0    scan_clk = ~scan_clk;
  always #0.5555 core_pll = functional && !core_pll;
  always #2.2222 core_aon = functional && !core_aon;
  always #1.0    pcie_clk = functional && !pcie_clk;
  always #1.6    {eth10g_clk_0, eth10g_clk_1, eth10g_clk_2, eth10g_clk_3,
                  eth10g_clk_4, eth10g_clk_5, eth10g_clk_6, eth10g_clk_7} = {8{functional && !eth10g_clk_0}};
  always #4.0    {eth1g_clk_0, eth1g_clk_1, eth1g_clk_2, eth1g_clk_3,
                  eth1g_clk_4, eth1g_clk_5, eth1g_clk_6, eth1g_clk_7} = {8{functional && !eth1g_clk_0}};

  initial begin
    wait (functional);
    $display("FUNCTIONAL CLOCKS RUN from shift cycle %0d at %0t", shift_cycle, $time);
  end

  darkhan_mbx dut (.*);

  // Top chains first, then the partition chains
  always @(chain_in) {scan_in_port, scan_in_top} = chain_in;
  assign chain_out = {scan_out_port, scan_out_top};

  scan_shifter #(.CHAINS(40)) u_shifter (
    .clk     (scan_clk),
    .scan_in (chain_in),
    .scan_out(chain_out),
    .done    (done)
  );

  // Shift mode and reset pulse
  // Each reset is driven high first and then low, so that the asynchronous
  // reset flops see a falling edge.
  initial begin
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #1;
    {core_rst_n, aon_rst_n, pcie_rst_n} = '0;
    {port_rst_n_0, port_rst_n_1, port_rst_n_2, port_rst_n_3} = '0;
    {port_rst_n_4, port_rst_n_5, port_rst_n_6, port_rst_n_7} = '0;
    #100;
    {core_rst_n, aon_rst_n, pcie_rst_n} = '1;
    {port_rst_n_0, port_rst_n_1, port_rst_n_2, port_rst_n_3} = '1;
    {port_rst_n_4, port_rst_n_5, port_rst_n_6, port_rst_n_7} = '1;
  end

  initial begin
    wait (done);
    $display("SCAN SHIFT DONE at %0t", $time);
    $finish;
  end

endmodule
