..
   ==========================================================================
   results.rst : clock root switching and idle power results
   ==========================================================================

=======================================
darkhan-mbx Switching and Power Results
=======================================

1. Runs
=======

This document gives the two measured targets of the darkhan-mbx Block
Implementation Specification that are handed over with the block: the
pulse widths at the clock root outputs while their legs switch, and the
standard-cell power of the idle block against full load. Both checks are
the project's own and are described in the darkhan-mbx Own Sign-off
Checks, sections 1 and 4.

Every figure below comes from one run on the current routed layouts of
both levels, named "current layout, RTL 0a0d59a, flow 4390f1f". The checks
that made them are given in the following table. The figures will be
measured again on the final layout.

=================  ========================  =======================================
Check              Commit of the check       Command
=================  ========================  =======================================
Pulse width        ce0f1de                   ``make pulse_width``
Idle power         6545a2a                   ``make idle_power``
=================  ========================  =======================================

2. Clock Root Pulse Widths
==========================

2.1 Method
----------

The routed top netlist runs alone in zero-delay netlist simulation, with
empty partitions, from seed 1. Every clock runs at its own frequency with
a random phase. The harness measures each high and low pulse at the net
driven by the last merge gate of each of the eleven roots, and each pulse
must last at least half the period of the faster clock of the two legs
that the root passes between.

The legs are switched in three phases, 100 times each way in each phase:

* core_clk_sel and each bit of port_clk_sel are toggled with scan_mode
  low, which hands the core root between core_pll and core_aon and each
  port root between its 10G and 1G clocks (drive and parked mode),
* scan_mode is toggled with the drive-mode legs selected, which hands
  every root between its drive-mode clock and scan_clk,
* scan_mode is toggled with the parked-mode legs selected.

The selects change at gaps of 60 to 250 ns at the core root and 100 to
400 ns at a port root, which keeps their minimum time between changes.
scan_mode changes at gaps of 150 to 400 ns. No minimum time or clock
state is stated for scan_mode changes, so the harness applies none.

2.2 Results
-----------

The pulses measured at every root are given in the following table in ps.
A row passes when it has no pulse below its limit. Every row had 100
switches each way and no unknown value at the root output.

=============  ===========================  ===========  =========  =========  =========  ======  =======
Root           Legs                         Switched by  Shortest   Shortest   Limit      Short   Verdict
                                                         high       low                   pulses
=============  ===========================  ===========  =========  =========  =========  ======  =======
u_core_root    core_pll, core_aon           select       555.55     555.55     555.55     0       pass
u_core_root    core_pll, scan_clk           scan_mode    555.55     147.56     555.55     12      miss
u_core_root    core_aon, scan_clk           scan_mode    2,222.20   439.73     2,222.20   10      miss
u_port_root0   eth10g_clk_0, eth1g_clk_0    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root0   eth10g_clk_0, scan_clk       scan_mode    1,600.00   332.82     1,600.00   15      miss
u_port_root0   eth1g_clk_0, scan_clk        scan_mode    4,000.00   1,695.29   4,000.00   24      miss
u_port_root1   eth10g_clk_1, eth1g_clk_1    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root1   eth10g_clk_1, scan_clk       scan_mode    1,600.00   110.96     1,600.00   13      miss
u_port_root1   eth1g_clk_1, scan_clk        scan_mode    4,000.00   1,782.49   4,000.00   31      miss
u_port_root2   eth10g_clk_2, eth1g_clk_2    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root2   eth10g_clk_2, scan_clk       scan_mode    1,600.00   234.12     1,600.00   14      miss
u_port_root2   eth1g_clk_2, scan_clk        scan_mode    4,000.00   1,618.52   4,000.00   28      miss
u_port_root3   eth10g_clk_3, eth1g_clk_3    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root3   eth10g_clk_3, scan_clk       scan_mode    1,600.00   233.82     1,600.00   12      miss
u_port_root3   eth1g_clk_3, scan_clk        scan_mode    4,000.00   1,881.79   4,000.00   31      miss
u_port_root4   eth10g_clk_4, eth1g_clk_4    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root4   eth10g_clk_4, scan_clk       scan_mode    1,600.00   399.16     1,600.00   15      miss
u_port_root4   eth1g_clk_4, scan_clk        scan_mode    4,000.00   1,694.24   4,000.00   18      miss
u_port_root5   eth10g_clk_5, eth1g_clk_5    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root5   eth10g_clk_5, scan_clk       scan_mode    1,600.00   262.45     1,600.00   12      miss
u_port_root5   eth1g_clk_5, scan_clk        scan_mode    4,000.00   1,454.08   4,000.00   35      miss
u_port_root6   eth10g_clk_6, eth1g_clk_6    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root6   eth10g_clk_6, scan_clk       scan_mode    1,600.00   91.92      1,600.00   13      miss
u_port_root6   eth1g_clk_6, scan_clk        scan_mode    4,000.00   958.18     4,000.00   30      miss
u_port_root7   eth10g_clk_7, eth1g_clk_7    select       1,600.00   1,600.00   1,600.00   0       pass
u_port_root7   eth10g_clk_7, scan_clk       scan_mode    1,600.00   9.48       1,600.00   11      miss
u_port_root7   eth1g_clk_7, scan_clk        scan_mode    4,000.00   727.68     4,000.00   16      miss
u_aon_root     core_aon, scan_clk (drive)   scan_mode    2,222.20   718.93     2,222.20   20      miss
u_aon_root     core_aon, scan_clk (parked)  scan_mode    2,222.20   439.73     2,222.20   10      miss
u_pcie_root    pcie_clk, scan_clk (drive)   scan_mode    1,000.00   196.34     1,000.00   15      miss
u_pcie_root    pcie_clk, scan_clk (parked)  scan_mode    1,000.00   196.34     1,000.00   13      miss
=============  ===========================  ===========  =========  =========  =========  ======  =======

Every select switch between functional legs meets its limit exactly,
since each output pulse is a whole half period of one source clock. Every
handover between a functional leg and scan_clk misses it. The short
pulses are low pulses that end at a rising edge of scan_clk. The
shortest, at u_port_root7, ends 9.48 ps after the last falling edge of
eth10g_clk_7 through its leg.

2.3 Cause
---------

A functional leg's gate enable falls with scan_mode at once, and the scan
leg's gate opens on scan_mode at the next low phase of scan_clk. Neither
leg waits for the other to stop, as the functional legs do for each other
through their busy flags, so the two gated clocks overlap in the final OR
for a few cycles around each change of scan_mode. This is outside the
cross-coupling that the Block Specification describes in section 7.2.

Two fixes are open. The scan leg can be cross-coupled with the
functional legs in the clock root, which is an RTL change after the
freeze with this result as its reason. Otherwise the Interface
Specification must require that scan_mode changes only while every
functional clock input of the block is stopped, and the pulse check must
then switch scan_mode only under that condition.

2.4 Self-Test
-------------

``make pulse_width-selftest`` runs the same harness on the RTL top with a
copy of the clock root whose leg enables follow the select directly. On
that copy the select switches of all eight port roots give low pulses of
47.97 to 1,118.19 ps against 1,600 ps, which the layout above does not
give, and the check exits with status 1.

3. Idle Power
=============

3.1 Method
----------

Both figures are standard-cell power at TT from the testbench's own
activity on the routed netlists of both levels, linked, in zero-delay
simulation. The SRAM macros are reported apart and are not counted. The
windows of the two runs are given in the following table.

==============  ===================  ==============  ==================================
Run             Window               Activity        Ports in the window
==============  ===================  ==============  ==================================
test=idle       6.7 to 8.5 us        1.8 us          rx*_tvalid, pcie_tx_valid and
                                                     reg_req never toggle
test=workload   22.925 to 26.725 us  3.8 us          rx*_tvalid high 100%,
                                                     pcie_tx_valid high 62.9%
==============  ===================  ==============  ==================================

Each cell pin takes the activity of the net on it. In both runs
1,369,863 of the 1,370,274 cell pins were annotated from the simulation
(99.97%), and the other 411 took the power tool's default activity.

3.2 Results
-----------

The totals are given in the following table.

================================  ==========  ==========
Quantity                          Idle        Full load
================================  ==========  ==========
Standard-cell power               3.977 mW    36.465 mW
Ratio to full load                10.91%
Limit                             15%
SRAM macros, not counted          8.216 mW    65.630 mW
================================  ==========  ==========

The idle power falls into the groups given in the following table.

================================  ==========  ==========
Group                             Idle        Full load
================================  ==========  ==========
Top clock trees                   1.653 mW    7.756 mW
Partition clock trees, all eight  1.070 mW    4.431 mW
Top units                         0.940 mW    12.069 mW
Partition port sides              0.302 mW    9.892 mW
Partition core sides              0.009 mW    2.220 mW
Partition other logic             0.003 mW    0.097 mW
================================  ==========  ==========

The largest idle parts are the core_pll tree ahead of the branch gates
(0.756 mW), pcie_tx (0.356 mW), the pcie_clk tree (0.347 mW) and the
clock watch (0.172 mW), which all run whether or not traffic flows. The
branch gates hold the ring banks, ingress and egress to 0.031 mW
together when idle, against 16.75 mW at full load.

4. Not Covered
==============

- Cell delays, slews and the clock tree after each root, since both
  simulations have zero delay. Glitch power is left out for the same
  reason.
- Other seeds of the pulse check and of the bench.
- Stopped clocks and the clock watch's release of a leg.
- Idle power in parked mode and at corners other than TT.
