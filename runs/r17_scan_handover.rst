..
   ==========================================================================
   r17_scan_handover.rst : cross-coupled scan leg at every clock root
   ==========================================================================

=========================
r17 Scan Leg Handover
=========================

The clock root pulse check (darkhan-mbx Own Sign-off Checks, section 4)
hands every root between its functional legs and scan_clk by toggling
scan_mode 100 times each way with all clocks running. On the RTL of
74defce all 9 select pairs passed at exactly half the faster period, and
all 22 pairs with scan_clk failed. The RTL view and the synthesized top
gave the same figures with seed 1:

.. code-block:: text

   u_port_root7  eth10g_clk_7/scan_clk  scan_mode,drive   11 pulses shorter than 1600.00 ps, shortest 9.48 ps
   u_core_root   core_pll/scan_clk      scan_mode,drive   12 pulses shorter than 555.55 ps, shortest 147.56 ps
   pulse_width: MISS 22 of 31 leg pairs at the clock root outputs (rtl view) give a pulse shorter than half the faster clock

1. Cause
========

The scan leg's gate took scan_mode directly as its enable, and each
functional gate took the complement. A change of scan_mode therefore
closed one gate and opened the other at once, with no wait for the old
leg to stop, and the two gated clocks met in the final OR. This broke the
cross-coupling that the darkhan-mbx Block Specification requires in
section 7.2.

2. Fix
======

The scan leg now has its own reset synchronizer, a two-flop synchronizer
of scan_mode and of every functional leg's busy flag and release, and an
enable flop and a busy flag, all on scan_clk. It enables once scan_mode
is seen high and every functional leg is seen off or released. Each
functional leg also waits for the scan leg's busy flag to be seen low.
The AND with scan_mode stays in every gate's enable, so the modes' case
analysis on scan_mode alone still selects the legs.

The first version (793ad30) reset the scan leg off. It passed the pulse
check, but on a layout of it the scan shift check failed on the 40
chains of the top level, because no root passed scan_clk during the
harness's 100 ns reset or until the fourth scan_clk edge after it. The
first 12 bits of each chain came out unknown (157 bits differed on
scan_out_top[6]), while the partition's own 4 chains passed:

.. code-block:: text

   scan_shift: MISS scan_out_top[0] (top): pattern does not arrive (12 of 8218 bits differ at best lag 1948)
   scan_shift: MISS scan_out_port[0] (top): pattern does not arrive (12 of 5339 bits differ at best lag 4827)

The scan leg now resets enabled with its busy flag low (2d796d7), as the
functional leg of the core_aon and pcie_clk roots does, and scan_mode in
each gate's enable keeps exactly one of the two open during a reset. A
busy flag stays low while scan_mode, as seen on the leg's own clock,
holds its gate closed. A reset in shift mode therefore keeps scan_clk at
every root, and neither a stopped scan_clk in the functional modes nor a
stopped functional clock in shift mode holds another leg.

The enabled reset state needs scan_clk to run for three cycles after a
reset before scan_mode rises, so that the scan leg has turned off. A
root-level harness outside the project, with scan_clk started after the
reset, measured the shortest level at both kinds of root over 40 entries
into shift mode each:

.. table::

   ===========================  ==============================  ============================
   scan_clk cycles before       Three-leg root (limit 1.6 ns)   Two-leg root (limit 2.222 ns)
   scan_mode rises
   ===========================  ==============================  ============================
   0                            0.305 ns                        0.862 ns
   3                            1.600 ns                        2.222 ns
   12                           1.600 ns                        2.222 ns
   ===========================  ==============================  ============================

The Interface Specification (section 10) asks for 12 cycles.

With scan_clk held at 0 in drive and parked mode, the new flops left 146
register clock pins unclocked and 142 more endpoints unconstrained in
those modes. Both mode files now create scan_clk and bound its pairs with
every functional clock (d6065f8). The case analysis on scan_mode closes
every scan gate, so scan_clk reaches only the 84 endpoints of the scan
legs, and every functional clock keeps its endpoints through the roots.

3. Results
==========

The per-pair results of the pulse check are given in the following
table. Each pass is at exactly the limit, since every pulse is a whole
half period of one source. 2d796d7 was run on the RTL view with seeds 1
to 3 and on its routed top through ``make pulse_width``. 793ad30 gave the
same passes on the RTL view (seeds 1 to 6), its synthesized top and its
routed top.

.. table::

   =============  ============================  ===========  ==========  ==========  ==========
   Root           Pair                          Switched by  Limit (ps)  74defce     2d796d7
   =============  ============================  ===========  ==========  ==========  ==========
   u_core_root    core_pll / scan_clk           scan_mode    555.55      147.56      555.55
   u_core_root    core_aon / scan_clk           scan_mode    2,222.20    439.73      2,222.20
   u_port_root0   eth10g_clk_0 / scan_clk       scan_mode    1,600.00    332.82      1,600.00
   u_port_root0   eth1g_clk_0 / scan_clk        scan_mode    4,000.00    1,695.29    4,000.00
   u_port_root1   eth10g_clk_1 / scan_clk       scan_mode    1,600.00    110.96      1,600.00
   u_port_root1   eth1g_clk_1 / scan_clk        scan_mode    4,000.00    1,782.49    4,000.00
   u_port_root2   eth10g_clk_2 / scan_clk       scan_mode    1,600.00    234.12      1,600.00
   u_port_root2   eth1g_clk_2 / scan_clk        scan_mode    4,000.00    1,618.52    4,000.00
   u_port_root3   eth10g_clk_3 / scan_clk       scan_mode    1,600.00    233.82      1,600.00
   u_port_root3   eth1g_clk_3 / scan_clk        scan_mode    4,000.00    1,881.79    4,000.00
   u_port_root4   eth10g_clk_4 / scan_clk       scan_mode    1,600.00    399.16      1,600.00
   u_port_root4   eth1g_clk_4 / scan_clk        scan_mode    4,000.00    1,694.24    4,000.00
   u_port_root5   eth10g_clk_5 / scan_clk       scan_mode    1,600.00    262.45      1,600.00
   u_port_root5   eth1g_clk_5 / scan_clk        scan_mode    4,000.00    1,454.08    4,000.00
   u_port_root6   eth10g_clk_6 / scan_clk       scan_mode    1,600.00    91.92       1,600.00
   u_port_root6   eth1g_clk_6 / scan_clk        scan_mode    4,000.00    958.18      4,000.00
   u_port_root7   eth10g_clk_7 / scan_clk       scan_mode    1,600.00    9.48        1,600.00
   u_port_root7   eth1g_clk_7 / scan_clk        scan_mode    4,000.00    727.68      4,000.00
   u_aon_root     core_aon / scan_clk (drive)   scan_mode    2,222.20    718.93      2,222.20
   u_aon_root     core_aon / scan_clk (parked)  scan_mode    2,222.20    439.73      2,222.20
   u_pcie_root    pcie_clk / scan_clk (drive)   scan_mode    1,000.00    196.34      1,000.00
   u_pcie_root    pcie_clk / scan_clk (parked)  scan_mode    1,000.00    196.34      1,000.00
   Nine roots     functional legs               select       half        at limit    at limit
   =============  ============================  ===========  ==========  ==========  ==========

.. code-block:: text

   pulse_width: PASS shortest pulse 555.55 ps at u_core_root.u_merge.u_or (core_pll/core_aon, select)
   against 555.55 ps, 31 leg pairs, 100 switches each way (netlist view)
   pulse_width-selftest: pass, the unsynchronized root is rejected
   scan_shift: PASS 44 of 44 scan chains shift their pattern through (levels port, top, 142 to 4827 flops)

Two changed copies of the root show what the pulse check sees. Without
the functional legs' wait for the scan busy flag, core_pll / scan_clk
fails with a 520.19 ps pulse. Without the scan leg's wait for the
functional busy flags, the check still passes, because the scan leg
already needs two scan_clk cycles to see scan_mode, while scan_mode
closes the old functional gate within one cycle of its own clock. The
wait protects a handover from a functional clock that stopped high or
whose cycle is longer than two scan_clk cycles, which the check does not
drive.

The other runs on 2d796d7 and d6065f8 are given in the following table.
The constraint rows come from the timer's setup check on the synthesized
top with the slow corner's views, and the routed top is a layout of this
RTL with the partition's current layout.

.. table::

   ========================  ===========================================================
   Run                       Result
   ========================  ===========================================================
   Testbench                 all 12 runs pass
   Scan shift, routed        44 of 44 chains pass
   Four-state reset          0 unknown control outputs (rtl:1, synth:1, final:1 to 3)
   Drive and parked modes    no unclocked register, 43 unconstrained endpoints as on
                             74defce, every functional clock's endpoints unchanged
   Shift mode                74 unconstrained endpoints as on 74defce
   Stopped clocks            scan_clk at each stopped root 164 to 204 ns after scan_mode
                             rose
   ========================  ===========================================================

The stopped-clock run is an RTL harness outside the project. It stopped
eth10g_clk_0 high, core_pll low and pcie_clk high with the drive legs
selected, and then raised scan_mode. Each of the three roots waited for
the clock watch's release, which then counts on scan_clk, and passed
scan_clk with no level shorter than its 5 ns half period and no unknown
value. On the layout of 2d796d7 the parked hold repair started from
-53.7 ps and inserted buffers until hold was met, and the route ended
with no setup or hold miss in the flow's own report.

The sign-off crossing search on that layout found every crossing listed
but the 21 new ones in each functional mode, all between a root's busy
flags and the other legs' synchronizers:

.. code-block:: text

   fail unlisted/drive: 21 crossings with no [[crossing]] entry: u_aon_root.g_leg[0].busy_q (core_aon)
   to u_aon_root.u_scan_sync.sync_stage1[1] (scan_clk), u_aon_root.scan_busy_q (scan_clk) to ...
   scheme = "synchroniser"; from = ["u_aon_root.g_leg[0].busy_q", "u_aon_root.scan_busy_q",
   "u_core_root.scan_busy_q", "u_pcie_root.scan_busy_q", "u_port_root*.scan_busy_q"]

A sign-off run of the constraint checks on the same layout was stopped
by its 25-minute time limit before its verdict. Its timing sessions had
ended, with no negative slack in any mode at SS or FF. The worst setup
slack was 46 ps (drive, SS), the worst hold slack 10 ps (FF), and the
scan legs' own paths kept at least 12 ps.

4. Not Run
==========

Gate-level runs, equivalence, mutants, coverage and the verdicts of
timing sign-off on the new layout were not run. The idle power check reads the drive-mode
constraints, in which scan_clk is now a clock, so the testbench's
scan_clk activity on the scan_clk tree and the scan legs' flops now
counts in both of its figures, which were not measured again. scan_mode
falling while a functional clock is stopped, and a stopped core_aon or
scan_clk, which the Interface Specification (section 10) rules out, were
not simulated.
