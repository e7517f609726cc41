..
   ==========================================================================
   r31_pull_second_review.rst : repaired RTL of release 1.9 laid out
   ==========================================================================

=============================================================
r31 Repaired RTL of Release 1.9, Laid Out, Top Not Signed Off
=============================================================

The RTL of release 1.9 had two faults: an abort beat written while the
next frame's first message was already open took that message's head
entry (partition, msg_packer), and a later segment of a long message
waited for its channel's batch behind other ports' closes in the close
queue until its frame was aborted (top, egress). The mends, their tests
and a first review of the egress pull were committed before this run
(822d704 to 5fecb3d). r31 lays both levels out from the repaired RTL,
mends what a second review and the first layout found, and signs both
levels off again. The partition signed off, and the top's sign-off did
not finish.

1. First Layout
===============

``make signoff-layouts THREADS=6`` in a clean clone of 5fecb3d built
the partition with setup +96.2 ps and hold +7.8 ps at its ECO stage. The
top missed setup at every stage, as the following table gives, and the
worst paths all ran through the new egress logic: the close queue search
(search_base to pull_near_q and pull_ready_q through a 160-deep priority
chain and the distance compare) and the loads of the head and pull
registers (express_read and express_stored through the express port scan,
the pull decision and the shared read mux to head and pull_entry).

==================  ===============  ==================================
Stage               core_pll setup   Worst path
==================  ===============  ==================================
Placement           -170.3 ps        search_base to pull_near_q
Clock tree          -25.2 ps         express_read to pull_entry
Global route        -28.6 ps         express_read to pull_entry
Detailed route      -18.3 ps         (flow summary)
ECO stage           -14.7 ps         (flow summary)
==================  ===============  ==================================

2. Second Review
================

Two reviewers without part in the design reviewed the fixed pull
independently, each with a scratch bench of egress_sched alone that
copies the arbiter's report. Their findings are rows P4 to P7 of the
Design Review. Both found that a port's oldest entries were pulled one
at a time behind closes that the port's express marker had already
judged good (P4), and that a blocked pull held the pull register for
every port (P5). One found that the judged count wrapped round after 257
pending takes with no express marker of the port, so pending batches of
bad frames were sent as committed (P6). Both derived a wait beyond the
staging FIFO's room with several ports waiting (P7).

3. Mend
=======

4d2296d mends P4 to P6 as the reviews proposed and narrows P7 by
passing the arbiter's report on as soon as egress has taken a pulled
entry of the reported port or has nothing of its channel to pull. For
timing, the search has three stages (a registered mask of the read side,
lowest-set-bit trees, registered places), the head and the pull read
through muxes of their own, each port's judged and stop flags are formed
ahead of the port selects, and the express queue counts its entries of
each port instead of scanning its slots. The mask, mux and flag changes
alone left every bench log unchanged (-O0 Verilator builds of both
RTLs, logs compared line by line). The new first-set search was compared
with the old loop on 200,000 random vectors with no difference. A copy of
the RTL with both the old express port scan and the old difference of
counts beside the new logic, printing any disagreement, ran the twelve
bench runs and 200 workload draws without one.

The scratch bench of the second review gives the following waits in core
cycles on 5fecb3d and on 4d2296d. It is a model of egress alone that the
repository does not keep.

===================================================  =========  =========
Case                                                 5fecb3d    4d2296d
===================================================  =========  =========
One port, 14 of its entries ahead                    188        32
Two ports, 10 entries each                           256, 312   40, 67
Committed close behind a pull blocked 300 cycles     374        41
Express close behind another port's 12 pulls         328        213
Eight ports, two batches each (two push patterns)    216, 268   244, 268
===================================================  =========  =========

The twelve bench runs pass on 4d2296d, and the workload draws 1 to 100
of the five and the six mixes in turn pass (200 runs, ``+test=workload
+rotation=LIST +draw=N`` on an -O0 build, 14 pulls in all). On the RTL
of release 1.9 draws 22, 59 and 66 lost messages.

4. Layout
=========

``make signoff`` in a clean clone of 59af92a built both levels from RTL
to GDS with THREADS=6 (04:08 to 04:33) and then signed them off. The
layouts are the same files as those of a scratch layout of the same RTL
made before the commit.

===============================  ==================  ==================
File or figure                   mbx_port            darkhan_mbx
===============================  ==================  ==================
1_synth.v (MD5)                  f233ccea            bcf0383a
final.def (MD5)                  75f79a75            57fbe7ac
Flow setup after the ECO stage   +96.2 ps            +38.2 ps
Flow hold after the ECO stage    +7.8 ps             +7.6 ps
===============================  ==================  ==================

5. Sign-off
===========

The partition's sign-off ran from 04:33 to 05:37 and ended SIGNOFF PASS
with 26 checks passed: setup +101.5 ps (drive, SS), hold +5.6 ps
(shift, FF), IR drop 0.088%, coverage 100% and 99.72%, mutants 28 of 30
and 16 of 20, gate-level runs 24 of 24, 27,830 cells, 8,109.7 um2
against the goal of 8,250, DRC 0 and LVS clean. The lock check printed
N/A, because the clone in /var/cache has no sign-off limits beside it;
``signoff run --only lock`` from the main checkout passed for both
levels.

The top's run within ``make signoff`` was ended by the machine's memory
limit at 05:42, after equiv, two minutes after a CI run had started
beside it (the sign-off process held 11.9 GB). The same command, run
again alone on the same files with ``-j 14`` from 06:23, was ended the
same way at 06:34 (13.2 GB). A third run with ``-j 8`` from 07:04 reached a peak of 43.4 GB of
the machine's 47 GB at 07:24 and had passed placement, design, grid,
equiv and crossings at 07:27, when the machine stopped. Its report and
build folder were lost with the machine.

r31 therefore has no verdict for the top. The descriptor entry order
fault found after this run (a committed batch of another port listed
ahead of an earlier deferred batch, Block Specification, section 3.3) is
in the RTL of 59af92a, so its top is not signed off again. r32 lays out
and signs off both levels from the RTL with that mend as well.

6. Own Checks
=============

The own checks ran beside the partition's sign-off. Their results are
given in the following table, with r30's for comparison.

==================  ======  ===================================  ===================================
Check               Result  r31                                  r30
==================  ======  ===================================  ===================================
flat_timing         pass    setup +45.2 ps (drive SS), hold      setup +40.2 ps (drive SS), hold
                            +8.6 ps (FF), 0 unconstrained        +8.5 ps (FF), 0 unconstrained
clock_insertion     miss    ports 386.6 to 581.5 ps, skew 18.3   ports 378.9 to 566.0 ps, skew 17.1
                            ps; core_pll 552.3, core_aon 555.4   ps; core_pll 550.3, core_aon 552.1
                            ps, skew 62.6 ps                     ps, skew 35.9 ps
idle_power          pass    10.73% (5.254 of 48.982 mW)          11.27% (5.291 of 46.968 mW)
slvt_share          pass    0.01% of 415,432 cells               0.01% of 398,778 cells
scan_shift          pass    44 of 44 chains                      44 of 44 chains
reset_four_state    pass    none unknown                         none unknown
pulse_width         pass    31 leg pairs at their limits         31 leg pairs at their limits
==================  ======  ===================================  ===================================

``make handoff`` passed in the same clone. The pcie_tx_valid arc was
587.0, 432.5 and 344.6 ps at SS, TT and FF, and beat_valid 246.3, 177.4
and 138.7 ps on the partition. clock_insertion stays the listed miss of
signoff/pending, with the figure of this layout, so ``make signoff``
ended with status 2.

``.ci/run`` from a clean clone of c1385f3 with an empty HOME passed in
2,579 s, beside the top's first run and ``make handoff``. Its top mutant check, with the
tests of section 7, left survivors 1, 8, 23 and control 92 and 110 (the
inverted acknowledge condition of port 6's register answer); its try of
the survivors for equivalence was ended by the memory limit, which the
check reports as a note.

7. Tests of Surviving Mutants
=============================

c01db44 and 17a38fc add two parts to test=single, after this layout's
sign-off had started, so the sign-off's mutant check ran without them.
The first gives every port its turn as the port whose batch an express
close of another port must not pass, which catches top mutant 110 of the
r29 and r30 draws for every port that the mutant's unrolled compare can
land on. The second sends an express close while the close queue is
empty and requires its batch within 1 us of the frame's end, which
catches the mutant of head_first that survived on 7cd0f0d (Own Sign-off
Checks, section 9.3). Top mutant 8 of that draw changes only the idle
power of the gated branches and has no test.

8. Open and Unchecked
=====================

* The port clocks' insertion misses its limit, the listed row of
  signoff/pending, so the design as a whole is not signed off.
* Design Review row P7: with all eight ports waiting for two batches
  each the wait is about 260 core cycles against a room of about 270,
  and a held message's express close can pass 270 cycles with other
  ports' pulls ahead of it. Row E2: a pending close of a port with a
  deferred batch waits up to about 360 cycles with eight ports. Rows E3
  and E5 are open.
* The version with rows P4 to P7 mended was not reviewed again, and the
  protocol models do not include the pull.
* P6 has no test in the bench; the scratch comparison above covers only
  the runs in which no wrap occurs.
