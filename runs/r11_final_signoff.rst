..
   ==========================================================================
   r11_final_signoff.rst : whole sign-off of both levels at RTL freeze
   ==========================================================================

===========================================
r11 and r12 Whole Sign-off at RTL Freeze
===========================================

Both levels were built from RTL 0a0d59a with the flow of 4390f1f and run
through the whole sign-off, the partition as r11 and the top as r12, each
with --record (runs/signoff.csv). The own checks of doc/checks.rst ran on
the same layouts. Excerpts of both sign-off logs are in runs/excerpts/.

1. Partition (r11)
==================

Every check passed but two. The figures are given in the following table.

.. table::

   ============================  =====================================
   Figure                        Value
   ============================  =====================================
   Synthesized cells             25,609 (9,977 registers)
   Die, utilization              121.559 x 67.006 um, 74.0% routed
   Setup, worst of all modes     +75.1 ps (drive, SS)
   Hold, worst of all modes      +8.0 ps (FF)
   Clock latency, skew           217 ps, 28 ps
   IR drop                       0.05%
   DRC, LVS                      0 beyond the stock markers, clean
   Coverage, lines / branches    99.66% / 99.69%
   ============================  =====================================

The mutant check caught 25 of 30 over all modules (26 needed). Three new
bench steps (0dc1a2f) catch three of the survivors. The gate-level runs
from an all-ones start failed at time 0, where the bench judged reg_ack
before any reset; the bench now judges it only after its first release of
aon_rst_n (14ac5e0). The three random starts passed.

The whole run was repeated on the same layout with that bench (r11b) and
ended SIGNOFF PASS: 28 of 30 mutants over all modules and 17 of 20 in
control logic, 24 of 24 gate-level runs, and every other check as in r11.
The top's levels check, run again on r11b, passes.

2. Top (r12)
============

The top passed every timing check in all three modes at all corners, and
placement, grid, structure, crossings, equivalence, the RTL comparison,
bench, coverage, mutants, power, routing, DRC and LVS. The coverage, slack,
clocks and DRC checks failed only on pending rows under which nothing
failed any more (register port setup, parked and shift hold and removal,
shift output hold and port skew, top coverage, the earlier DRC stop); those
rows are removed. Its levels check read r11, which had failed; run again
after r11b, it passes.

.. table::

   ============================  =====================================
   Figure                        Value
   ============================  =====================================
   Cells, by the size check      48,968 (bar 48,000, a miss)
   Placed cells                  88,339 (with taps, buffers, tree)
   Die, utilization              576.2 x 268.4 um, 66.5%
   Setup, worst of all modes     +63.3 ps (drive, SS)
   Hold, worst of all modes      +9.2 ps (FF)
   Clock latency, skew           619 ps, 83 ps (sign-off's clocks check)
   IR drop                       4.04% VDD, 3.38% VSS (bar 2.5%)
   DRC, LVS                      0 beyond the stock markers, clean
   Mutants, all / control        26 of 30, 16 of 20
   Power, workload               120.5 mW
   ============================  =====================================

The drop is worst at the PCIe FIFO macros in the east strip, whose last
VDD strap of the M8 and M9 mesh stands 24 um from the die edge; the cells
beside them read about 3%. It was not attempted in this pass.

The gate-level runs of the synthesized top, with the partitions as RTL,
fail from the three random starts at about 127 ns, at the first core clock
edges after the roots start. The partitions' core reset comes from a reset
synchronizer of the top, whose output can start low and so never falls in
an event-driven simulator; the partition's own synchronizer then keeps its
random start value until its first clock edge, where the staging FIFO's
read-side Gray-step assertion already judges it. In silicon the reset acts
by level. The all-ones start passed.


3. Own Checks
=============

The own checks on the same layouts gave the results in the following
table.

.. table::

   ================  =======  ==============================================
   Check             Result   Figure
   ================  =======  ==============================================
   idle_power        pass     10.91% of full load (3.977 of 36.465 mW)
   scan_shift        pass     44 of 44 chains
   reset_four_state  pass     no unknown control output (RTL, synthesized,
                              routed)
   pulse_width       pass     shortest pulses exactly half the faster period
   slvt_share        pass     0%
   flat_timing       miss     shift hold -26.2 ps at FF, 90 endpoints, from
                              port_running to the core-side synchronizer in
                              each partition; drive and parked pass; no
                              unconstrained endpoint in any mode
   clock_insertion   miss     core_pll 593.2 ps, skew 47.2 ps (pass);
                              core_aon 601.9 ps in parked (600); port clocks
                              428 to 598 ps (350), skew 27.9 ps
   ================  =======  ==============================================

In shift, the partition's port and core clocks come from different roots
of the top, so flat timing sees the skew between the partition's two clock
pins on the crossing into its synchronizers; the partition alone, with one
scan clock at both pins, passes. The port clocks enter at the west edge and
run to roots beside each partition, so the eastern partitions' port clocks
come latest (u_port3 at 598 ps).
