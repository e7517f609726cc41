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

Both checks ran in the release sign-off run r19 on the routed layouts of
both levels, built from a clean checkout of commit 60b4430, whose design
files are those of RTL 489bbb0. The runs are given in the following
table.

===========  ===  =======  ========  =============================  ========================
Check        Run  Commit   RTL       Layout                         Command
===========  ===  =======  ========  =============================  ========================
Pulse width  r19  60b4430  489bbb0   routed top, netlist view       ``make signoff-checks``
Idle power   r19  60b4430  489bbb0   routed top and partition,      ``make signoff-checks``
                                     linked
Pulse width  r20  02c052d  489bbb0   routed top, netlist view       ``make signoff-checks``
Idle power   r20  02c052d  489bbb0   routed top of r20 and          ``make signoff-checks``
                                     partition of r19, linked
Pulse width  r21  8afa374  30c3a0f   routed top, netlist view       ``make signoff-checks``
Idle power   r21  8afa374  30c3a0f   routed top and partition of    ``make signoff-checks``
                                     r21, linked
Pulse width  r22  cdc1382  30c3a0f   routed top, netlist view       ``make signoff``
Idle power   r22  cdc1382  30c3a0f   routed top and partition of    ``make signoff``
                                     r22, linked
Pulse width  r23  affc8ed  30c3a0f   released top, netlist view     ``make signoff-checks``
Idle power   r23  affc8ed  30c3a0f   released top and partition,    ``make signoff-checks``
                                     linked
Pulse width  r24  9d2b9f1  30c3a0f   ECO 1 top, netlist view        ``make signoff-eco1-checks``
                           + ECO 1
Idle power   r24  9d2b9f1  30c3a0f   ECO 1 top and partition,       ``make signoff-eco1-checks``
                           + ECO 1   linked
Pulse width  r25  7adcf48  30c3a0f   released top and ECO 1 top,    ``make signoff``
                           + ECO 1   netlist view
Idle power   r25  7adcf48  30c3a0f   released top and ECO 1 top     ``make signoff``
                           + ECO 1   with the partition, linked
Pulse width  r26  8238490  38096c7   routed top, netlist view       ``make signoff-checks``
Idle power   r26  8238490  38096c7   routed top and partition,      ``make signoff-checks``
                                     linked, blended workload part
Pulse width  r27  aa76a53  38096c7   routed top, netlist view       ``make signoff-checks``
Idle power   r27  aa76a53  38096c7   routed top and partition,      ``make signoff-checks``
                                     linked, blended workload part
Pulse width  r29  201fbd2  4dfc2c3   routed top, netlist view       ``make signoff``
Idle power   r29  201fbd2  4dfc2c3   routed top and partition,      ``make signoff``
                                     linked, blended workload part
Pulse width  r30  bd37de8  4dfc2c3   routed top, netlist view       ``make signoff``
Idle power   r30  bd37de8  4dfc2c3   routed top and partition,      ``make signoff``
                                     linked, blended workload part
Pulse width  r31  59af92a  4d2296d   routed top, netlist view       ``make signoff``
Idle power   r31  59af92a  4d2296d   routed top and partition,      ``make signoff``
                                     linked, blended workload part
Pulse width  r32  3c489a0  3c489a0   routed top, netlist view       ``make signoff-checks``
Idle power   r32  3c489a0  3c489a0   routed top and partition,      ``make signoff-checks``
                                     linked, blended workload part
Pulse width  r33  4fd3db5  3c489a0   routed top, netlist view       ``make signoff-checks``
Idle power   r33  4fd3db5  3c489a0   routed top and partition,      ``make signoff-checks``
                                     linked, blended workload part
===========  ===  =======  ========  =============================  ========================

The top of r20 has the core clock's head in SLVT and was placed again.
Both checks passed on it, with every leg pair at its limit and 11.92% of
idle power. Both levels were built again in r21 (release 1.2), and both
checks passed there too: every one of 31 leg pairs at its limit, and
11.68% of idle power (4.787 of 40.972 mW). r22 (release 1.3) ran both
from a clean checkout on the same files and gave the same figures. r23
(release 1.4) rebuilt the released layouts with make and gave them again,
and so did the ECO 1 top of r24, which is the hand-off top. r25
(release 1.5) ran both checks on both tops within one ``make signoff``
from a clean checkout and gave the same figures. r26 (release 1.6) ran
them on both levels laid out from the repaired RTL: every one of 31 leg
pairs at its limit, and 11.71% of idle power (5.462 of 46.638 mW), with
the workload's blended part alone, which holds the window. r27 (release
1.7) ran them on the layouts in the outlines of the RTL freeze: every
one of 31 leg pairs at its limit, and 11.63% of idle power (5.302 of
45.589 mW). r29 (release 1.8) ran them within one ``make signoff`` from
a clean checkout on the layouts of the express queue's RTL: every one of
31 leg pairs at its limit, and 11.27% of idle power (5.291 of 46.960
mW). r30 (release 1.9) ran them within one ``make signoff`` on the
layouts whose top has the hold ECO of its other modes: every one of 31
leg pairs at its limit, and 11.27% of idle power (5.291 of 46.968 mW).
r31 ran them within one ``make signoff`` on the layouts
of the RTL with the pull of a waiting channel's closes: every one of 31
leg pairs at its limit, and 10.73% of idle power (5.254 of 48.982 mW).
r32 (release 1.10) ran them with ``make signoff-checks`` on the layouts
of the RTL whose deferred queue keeps the descriptor entries in data
order: every one of 31 leg pairs at its limit, and 11.19% of idle power
(5.565 of 49.730 mW). r33 ran them on the same layouts, built again
by make file for file, and gave the same figures.
The detailed
figures below are those of r19, and section 3.2 compares the totals of
both runs.

2. Clock Root Pulse Widths
==========================

2.1 Method
----------

The routed top netlist runs alone in zero-delay netlist simulation, with
empty partitions, from seed 1. Every clock runs at its own frequency with
a random phase from time 0, scan_clk included. The harness measures each
high and low pulse at the net driven by the last merge gate of each of the
eleven roots. Each pulse must last at least half the period of the faster
clock of the two legs that the root passes between.

The first switch comes 1 us after the reset, and scan_clk runs through
the whole first phase before scan_mode first rises. The legs are
switched in three phases, 100 times each way in each phase:

* core_clk_sel and each bit of port_clk_sel are toggled with scan_mode
  low, which hands the core root between core_pll and core_aon and each
  port root between its 10G and 1G clocks,
* scan_mode is toggled with the drive-mode legs selected, which hands
  every root between its drive-mode clock and scan_clk,
* scan_mode is toggled with the parked-mode legs selected.

The selects change at gaps of 60 to 250 ns at the core root and 100 to
400 ns at a port root, and scan_mode at gaps of 150 to 400 ns. Each
shortest gap keeps the minimum time between changes of its input
(darkhan-mbx Interface Specification, section 10), which is 53.3 ns,
96 ns and 120 ns.

2.2 Results
-----------

The shortest pulse of every leg pair is given in the following table in
ps, as the check measured it on the routed top in r19. Every pair had 100
switches each way, no pulse below its limit and no unknown value at the
root output.

=============  ============================  ===========  ==========  ==========  =======
Root           Legs                          Switched by  Limit       Shortest    Verdict
                                                                      pulse
=============  ============================  ===========  ==========  ==========  =======
u_core_root    core_pll, core_aon            select       555.55      555.55      pass
u_core_root    core_pll, scan_clk            scan_mode    555.55      555.55      pass
u_core_root    core_aon, scan_clk            scan_mode    2,222.20    2,222.20    pass
u_port_root0   eth10g_clk_0, eth1g_clk_0     select       1,600.00    1,600.00    pass
u_port_root0   eth10g_clk_0, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root0   eth1g_clk_0, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root1   eth10g_clk_1, eth1g_clk_1     select       1,600.00    1,600.00    pass
u_port_root1   eth10g_clk_1, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root1   eth1g_clk_1, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root2   eth10g_clk_2, eth1g_clk_2     select       1,600.00    1,600.00    pass
u_port_root2   eth10g_clk_2, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root2   eth1g_clk_2, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root3   eth10g_clk_3, eth1g_clk_3     select       1,600.00    1,600.00    pass
u_port_root3   eth10g_clk_3, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root3   eth1g_clk_3, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root4   eth10g_clk_4, eth1g_clk_4     select       1,600.00    1,600.00    pass
u_port_root4   eth10g_clk_4, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root4   eth1g_clk_4, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root5   eth10g_clk_5, eth1g_clk_5     select       1,600.00    1,600.00    pass
u_port_root5   eth10g_clk_5, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root5   eth1g_clk_5, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root6   eth10g_clk_6, eth1g_clk_6     select       1,600.00    1,600.00    pass
u_port_root6   eth10g_clk_6, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root6   eth1g_clk_6, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_port_root7   eth10g_clk_7, eth1g_clk_7     select       1,600.00    1,600.00    pass
u_port_root7   eth10g_clk_7, scan_clk        scan_mode    1,600.00    1,600.00    pass
u_port_root7   eth1g_clk_7, scan_clk         scan_mode    4,000.00    4,000.00    pass
u_aon_root     core_aon, scan_clk (drive)    scan_mode    2,222.20    2,222.20    pass
u_aon_root     core_aon, scan_clk (parked)   scan_mode    2,222.20    2,222.20    pass
u_pcie_root    pcie_clk, scan_clk (drive)    scan_mode    1,000.00    1,000.00    pass
u_pcie_root    pcie_clk, scan_clk (parked)   scan_mode    1,000.00    1,000.00    pass
=============  ============================  ===========  ==========  ==========  =======

Every pair meets its limit exactly, since each output pulse is a whole
half period of one source clock. The check's summary line in r19 was as
follows.

.. code-block:: text

   pulse_width: PASS shortest pulse 555.55 ps at u_core_root.u_merge.u_or (core_pll/core_aon, select)
   against 555.55 ps, 31 leg pairs, 100 switches each way (netlist view)

The routed top of r17 (RTL 2d796d7) gave the same figures, and so did its
RTL view with seeds 1 to 3.

2.3 History
-----------

On the RTL of 74defce every select pair passed as above, and all 22 pairs
with scan_clk failed, down to a 9.48 ps low pulse at u_port_root7
(eth10g_clk_7 and scan_clk). The scan leg's gate took scan_mode as its
enable and each functional gate its complement, so a change of scan_mode
closed one gate and opened the other at once. Neither leg waited for the
other to stop, and the two gated clocks met in the final OR.

The scan leg is now cross-coupled with the functional legs as the Block
Specification requires in section 7.2. It has its own synchronizers,
enable flop and busy flag on scan_clk, and it opens only once every
functional leg is seen off or released. Each functional leg in turn waits
for the scan leg's busy flag to be seen low. The scan leg resets enabled,
so that a reset in shift mode keeps scan_clk at every root, and it then
needs scan_clk to run for three cycles before scan_mode rises. A first
version that reset the scan leg off passed this check but lost the first
12 bits of every top-level scan chain.

2.4 Self-Test
-------------

``make pulse_width-selftest`` runs the same harness on the RTL top with
a copy of the clock root whose functional leg enables follow the select
directly. On the RTL of dd4f3a7, which holds the changes of r16 and r17,
the copy gives short pulses on 28 of the 31 leg pairs. The select
switches of the eight port roots give low pulses of 47.97 to 1,118.19 ps
against 1,600 ps, and the check exits with status 1 as the self-test
requires.

3. Idle Power
=============

The figures of this section come from r19, on the layouts of RTL 489bbb0.
The drive-mode constraints create scan_clk, which clocks the scan legs'
flops in drive mode, so the testbench's scan_clk activity on the scan_clk
tree and on those flops counts in both figures.

3.1 Method
----------

Both figures are standard-cell power at TT on the routed netlists of both
levels, linked. The activity is the testbench's own, recorded as SAIF in
zero-delay simulation of that linked netlist and read onto every cell
pin. The SRAM macros are reported apart and are not counted. The windows
of the two runs are given in the following table.

==============  ===================  ==============  ==================================
Run             Window               Activity        Ports in the window
==============  ===================  ==============  ==================================
test=idle       6.7 to 8.5 us        1.8 us          rx*_tvalid, pcie_tx_valid and
                                                     reg_req never toggle
test=workload   22.925 to 26.725 us  3.8 us          rx*_tvalid high 100%,
                                                     pcie_tx_valid high 70.9%
==============  ===================  ==============  ==================================

Each cell pin takes the activity of the net on it. In both runs
1,455,673 of the 1,456,084 cell pins were annotated from the simulation
(99.97%), and the other 411 took the power tool's default activity.

3.2 Results
-----------

The totals are given in the following table.

================================  ==========  ==========
Quantity                          Idle        Full load
================================  ==========  ==========
Standard-cell power               4.797 mW    40.775 mW
Ratio to full load                11.77%
Limit                             15%
SRAM macros, not counted          8.216 mW    65.541 mW
================================  ==========  ==========

The power falls into the groups given in the following table.

================================  ==========  ==========
Group                             Idle        Full load
================================  ==========  ==========
Top clock trees                   1.941 mW    9.535 mW
Partition clock trees, all eight  1.557 mW    4.829 mW
Top units                         0.988 mW    14.412 mW
Partition port sides              0.300 mW    10.059 mW
Partition core sides              0.008 mW    1.837 mW
Partition other logic             0.003 mW    0.102 mW
================================  ==========  ==========

The largest idle parts are the core_pll tree ahead of the branch gates
(0.780 mW), the pcie_clk tree (0.472 mW), pcie_tx (0.355 mW), the
core_aon tree (0.210 mW), each partition's clock tree (0.195 mW) and the
clock watch (0.173 mW), which all run whether or not traffic flows. The
branch gates hold the ring banks, ingress and egress to 0.044 mW together
when idle, against 20.02 mW at full load.

The figures of r10, on the layout of RTL 0a0d59a before scan_clk clocked
the scan legs in drive mode, are compared with those of r19 and r20 in
the following table.

================================  ==========  ==========  ==========
Quantity                          r10         r19         r20
================================  ==========  ==========  ==========
Idle power                        3.977 mW    4.797 mW    4.923 mW
Full-load power                   36.465 mW   40.775 mW   41.310 mW
Ratio                             10.91%      11.77%      11.92%
================================  ==========  ==========  ==========

In r20, 1,460,589 cell pins were annotated from the simulation in each run.

4. Not Covered
==============

- Cell delays, slews and the clock tree after each root, since both
  simulations have zero delay. Glitch power is left out for the same
  reason.
- Other seeds of the bench, and of the pulse check on the routed top.
- Stopped clocks and the clock watch's release of a leg, with either
  select or scan_mode.
- A scan_clk that starts after a reset, which the harness does not drive,
  since its scan_clk runs from time 0.
- Idle power in parked mode and at corners other than TT.
