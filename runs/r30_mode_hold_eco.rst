..
   ==========================================================================
   r30_mode_hold_eco.rst : hold ECO of the top's other modes, both levels signed off
   ==========================================================================

=============================================================
r30 Hold ECO of the Top's Other Modes, Both Levels Signed Off
=============================================================

r29's top missed hold by 1.07 ps on one path in parked FF, the enable of
port root 7's 1G leg gate, and its last sign-off run also failed the
levels check, because make had written the partition's GDS again after
the partition's run had judged it. r30 repairs the hold miss in the
layout flow, lays out both levels from the same RTL (4dfc2c3) and signs
both off again in one ``make signoff``. The RTL, the constraints and the
testbench are those of r29.

1. Cause
========

The flow's constraints hold the drive-mode legs: the enable of every
port root's 1G leg gate is held at 0 by case analysis, so the gate's
clock gating check is timed only in parked mode. The placement stage
repairs hold in parked and shift mode in sessions of their own, on
estimated wires; the routed database's ECO stage read only the flow's
drive-mode constraints. On the routed top the check was therefore never
seen again.

The check is tight by the clock roots' structure (Block Specification,
sections 7.2 and 10.1). The enable flop hangs on the tap by the clock pin, and the
gate on the trunk's end. On the routed top of r29 the two clock paths
to the check came to the following figures in parked FF.

==============================  ========  ========
Clock path                      Flow      Sign-off
==============================  ========  ========
Pin to the enable flop (tap)    114.5 ps  116.4 ps
Pin to the leg gate (trunk)     168.6 ps  181.3 ps
Trunk buffers alone             163.2 ps  175.4 ps
Hold slack at the enable        +10.4 ps  -1.07 ps
==============================  ========  ========

The flow's extraction and sign-off's differed by 7.5% along the trunk,
where the tap's path differed by under 2 ps, so the gap falls on the
unshared part of the check. The database already held the kit's via
resistances, and extracting again with them gave the same flow figure;
a session that read the parasitics for each corner apart gave it too.
The cause of the gap was not found, so it was taken as measured.

2. Repair
=========

The ECO of the routed top now runs in three sessions, one mode each, as
the flow's placement stage does: parked, then shift, then drive (commits
08ca9ad and 891bd5d).

* flow/eco_modes.tcl repairs hold in parked or shift mode on the routed
  and extracted database, with the drive ECO's margin of 5 ps, in the
  incremental rounds of flow/eco_round.tcl, which both ECO stages now
  share. A layout that keeps the margin in a mode passes through
  unchanged.
* In every ECO session the port clock trunks' buffers carry a late
  derate of 1.15 in place of the constraints' 1.05 (derate_trunks), so
  that hold repair pads the enables by the trunk's measured share. Where
  launch and capture both come over a trunk, the common path's pessimism
  removal takes the derate out again, so only the enables and the few
  other paths from the taps into a gated domain see it. The partition has
  no trunk, and its ECO stage is unchanged in effect.
* The mode sessions read the mode's own constraints without the flow's
  stream hold pad of the placement stage. A first trial with that pad
  and a 15 ps margin on the r29 layout inserted 5,230 hold buffers, and a
  second without the pad, still at 15 ps, 5,091.

On the routed top of r29 the parked session padded the enable by four
buffers and left parked hold at +8.4 ps in the flow's derated view.

3. Layouts
==========

Two layouts were made, each with ``make signoff-layouts THREADS=6`` in a
clean clone. Both partitions are the file of r27 and r29 by the MD5 sums
of 1_synth.v and final.def, and both tops are r29's up to routing
(1_synth.v 3adefed1, 8_route.def ef350c54).

===============================  ==================  ==================
File or figure                   08ca9ad             bd37de8
===============================  ==================  ==================
darkhan_mbx/final.def            a41b18c0            ece29e24
Parked ECO                       625 cells new,      625 cells new,
                                 moved or resized    moved or resized
Shift ECO                        unchanged           unchanged
Drive ECO                        unchanged (hold     one round, 304
                                 +4.3 ps)            cells
Hold buffers of the ECO stages   482                 683
Top hold, sign-off slack check   +2.2 ps (drive FF)  +10.1 ps
Top setup, sign-off slack check  +44.9 ps            +44.9 ps
===============================  ==================  ==================

The layout of 08ca9ad had no derate in its drive session. A slack-only
sign-off run (``signoff run --only slack``) passed every mode, parked FF
at +4.5 ps, but read the enable of port root 7's 10G leg gate at +2.2 ps
in drive FF, the same trunk gap in the mode whose ECO had none, and
flagged the pending row of the parked miss, under which nothing failed
any more. 891bd5d gives the drive session the derate, and bd37de8 takes
the row out of signoff/pending. The slack-only run on bd37de8's layout
passed with setup +44.9 ps (drive, SS) and hold +10.1 ps.

4. Sign-off
===========

r30 is one ``make signoff THREADS=6 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in the clone of bd37de8 whose layouts are those
of section 3; make found them up to date and rebuilt nothing, so both
sign-off runs judged the files that the top reads.

The partition's sign-off ran from 06:03 to 06:35 and ended SIGNOFF PASS
with 27 checks passed, with the figures of r29: setup +84.8 ps (drive,
SS), hold +8.0 ps (drive, FF), IR drop 0.097% VDD and 0.076% VSS,
coverage 100% and 99.72%, mutants 28 of 30 and 15 of 20, gate-level
runs 24 of 24, 27,854 cells, 8,109.7 um2 against the goal of 8,250, DRC
0 and LVS clean.

The top's sign-off ran for 6,112 s and ended SIGNOFF PASS darkhan_mbx
with 29 checks passed: setup +44.9 ps (drive, SS), hold +10.1 ps (drive,
FF), IR drop 1.09% VDD and 1.14% VSS, coverage 99.80% and 99.41%,
mutants 27 of 30 and 17 of 20, gate-level runs 24 of 24, DRC 0 beyond
285,459 stock markers, LVS clean, the timing audit (clocks, exceptions,
constrained, sdc), 71,000 cells against 87,000, 154,204.5 um2 against
the goal of 156,300, the workload at 80.0 Gb/s with 0 lost messages and
0 gaps, and the levels check, which read the partition's verdict on the
same GDS. Both runs wrote their figures to runs/signoff.csv; the
all-Brief run delivered 41.7 Gb/s with 784 messages lost, as in r29. The
check lines are in runs/excerpts/.

``make signoff`` ended with status 2, from the own check clock_insertion
alone (section 5). CI (``.ci/run`` from a clean clone of 2afaf87 with an
empty HOME) passed beside it in 4,918 s at the lowest scheduling
priority.

5. Own Checks
=============

The own checks ran beside the sign-off runs in r30. Their results are
given in the following table, with r29's for comparison.

==================  ======  ===================================  ===================================
Check               Result  r30                                  r29
==================  ======  ===================================  ===================================
flat_timing         pass    setup +40.2 ps (drive SS), hold      setup +40.2 ps (drive SS), hold
                            +8.5 ps (FF), 0 unconstrained        +8.5 ps (FF), 0 unconstrained
clock_insertion     miss    ports 378.9 to 566.0 ps, skew 17.1   ports 378.9 to 565.9 ps, skew 17.1
                            ps; core_pll 550.3, core_aon 552.1   ps; core_pll 550.3, core_aon 552.1
                            ps, skew 35.9 ps                     ps, skew 35.9 ps
idle_power          pass    11.27% (5.291 of 46.968 mW)          11.27% (5.291 of 46.960 mW)
slvt_share          pass    0.01% of 398,778 cells               0.01% of 398,610 cells
scan_shift          pass    44 of 44 chains                      44 of 44 chains
reset_four_state    pass    none unknown                         none unknown
pulse_width         pass    31 leg pairs at their limits         31 leg pairs at their limits
==================  ======  ===================================  ===================================

``make handoff`` passed in the same clone, beside the sign-off. The
pcie_tx_valid arc was 778.8, 559.7 and 435.3 ps at SS, TT and FF, and
beat_valid 265.7, 188.8 and 145.2 ps on the partition, as in r29.
clock_insertion stays the listed miss of signoff/pending.

6. Open and Unchecked
=====================

* The port clocks' insertion misses its limit (378.9 to 566.0 ps
  against 350 ps), the listed row of signoff/pending, so the design as a
  whole is not signed off.
* The cause of the 7.5% gap between the flow's and sign-off's delays
  along the port clock trunks was not found. The trunk derate of the ECO
  stages stands for it as measured on the r29 top, and a layout whose
  trunks change needs the gap measured again.
* Design Review rows E2 to E5 are open, as in r29.
* A long message whose channel still has a batch of earlier records in
  the close queue waits for it at its second segment (4 messages lost at
  80% ready in a scratch run that the testbench does not keep).
* Top mutants 1, 10, 23 and control 92, 109 and 110 survived. Mutant 0
  of r29's draw is caught by the test added in 21fc50a, and mutant 110 is
  not, although that test caught it in the four-state simulator. The
  test depends on when the PCIe FIFO fills; why it misses the mutant in
  Verilator, where sign-off runs the bench, was not examined (Own
  Sign-off Checks, section 9.3). A test that catches it there is open,
  and so is one for mutant 10.
* The protocol models and the reference model do not include the
  express queue.
* No ``--release`` run was made on r30.
