..
   ==========================================================================
   r29_express_queue.rst : express queue and descriptor ring laid out
   ==========================================================================

==================================================
r29 Express Queue and Descriptor Ring, Both Levels
==================================================

Two faults of the RTL of release 1.7 lost data or broke the descriptor
ring rule. A long message's later segment waited for ring room behind
waves of other ports' closes in the close queue, and a PCIe reset in
the first core cycles after the controller took a descriptor wrote the
next descriptor to the same entry again. r28 and r29 repair both, add a
test for each, and lay out and sign off both levels again. r28's
layout was stopped at sign-off when a review of the express queue
showed a deadlock in it. r29 carries the fix.

1. Repairs
==========

Each repair is given in the following table with the units that it
changes and its commits. The Block and Interface Specifications state
the repaired behaviour.

====  ==========================================  ========================  ==================
Item  Fault                                       Unit                      Commit
====  ==========================================  ========================  ==================
11    A PCIe reset just after the controller      pcie_fifo, pcie_tx        d159b76
      took a descriptor wrote the next
      descriptor to that entry again, and left
      the write out of the posted counters
12    A later segment of a long message waited    chan_state, egress_sched  5edbd4f, fbf4c8b,
      behind the close queue for its ring, and                              bce9af6, 3170bd7,
      the staging FIFO overflowed                                           4dfc2c3
====  ==========================================  ========================  ==================

The PCIe side of the FIFO keeps its done pointers through a PCIe reset,
and the core side judges the queued commands lost three core edges
after the reset's assertion, once a write taken before it has crossed.
An express queue of 16 entries beside the close queue carries the
closes made at a segment head and the markers of good frames, and egress
serves it first, so the batch that a later segment needs is freed
within about 0.30 us whatever the close queue holds.

2. Tests
========

Both tests were written from the specifications and the failing cases,
and fail on the RTL of fd2e62b (release 1.7) in the four-state
simulator, as the following table gives.

================  ==============  ==========================================
Test              Run             RTL of fd2e62b
================  ==============  ==========================================
descriptor_sweep  test=pcie       13 of 27 resets after a descriptor reused
                                  its entry; 7 of 14 after a batch counted
                                  it lost
Mixes in turn     test=workload   63 of 1,759 and 62 of 1,784 messages lost
                                  (4 and 3 frames aborted)
================  ==============  ==========================================

With the repaired RTL all twelve runs pass in the four-state simulator
and in Verilator, the workload at 80.0 Gb/s with 0 lost messages.

3. Review of the Express Queue
==============================

The express queue changes the architecture, so it was reviewed by
working cases through the Block Specification, as rows E1 to E5 of the
Design Review give. E1 was a deadlock shown in a unit simulation of
egress_sched: an express close of committed records that passed an
unread marker of its port was sent as pending and could take the last
place of the port's pending queue, which the marker's own frame still
needed. The fix (4dfc2c3) sends a close to the express queue only while
no marker of its port waits in the close queue. An assertion checks
that rule in every run, and it failed on a copy of the RTL that broke
it. E2 to E5 stay open (section 7).

4. Layouts
==========

r28 laid out the RTL of 0ad2db6, before the E1 fix, with ``make
gds-darkhan_mbx THREADS=6`` in 807 s. Its partition was the same file
as r27's, by the MD5 sums of 1_synth.v and final.def. Its top had
71,175 synthesized cells, passed global routing with no overflow (the
tightest tile at 141% of what detailed routing can fill) and detailed
routing with 0 violations, and ended the flow at setup +40.9 ps and hold
+5.3 ps after 464 hold buffers. Its own checks gave the figures of
section 6, and its sign-off was stopped during the partition's run,
after 24 checks had passed, when E1 was found.

r29 is one ``make signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from a clean clone of 201fbd2 (RTL of 4dfc2c3). Its figures are given in
the following table.

=================================  ================================  ==========
File or figure                     Value                             Level
=================================  ================================  ==========
mbx_port/1_synth.v                 ef4285ff112b3ac7198c4835f2a495b2  partition
mbx_port/final.def                 2d56bf99f2a9acd2a82e90af8e5765ef  partition
darkhan_mbx/1_synth.v              3adefed147bfbd5a526b9ea67e190333  top
darkhan_mbx/final.def              1641d6f50f57f1f5ccf9c82eae50aa65  top
Synthesized cells                  71,171                            top
Global route overflow              0, tightest tile at 142%          top
Detailed route violations          0                                 top
Hold buffers of the ECO stage      515                               top
Flow setup / hold                  +40.2 / +5.7 ps                   top
=================================  ================================  ==========

The partition's files are those of r27 and r28. The top grew from
66,659 to 71,171 synthesized cells, which the plan of the Block
Specification, section 9.1, now counts.

5. Sign-off
===========

The partition's sign-off ran from 19:13 to 19:39 and ended SIGNOFF PASS
with 27 checks passed: setup +84.8 ps (drive, SS), hold +8.0 ps (drive,
FF), IR drop 0.097% VDD and 0.076% VSS, coverage 100% and 99.72%,
mutants 28 of 30 and 15 of 20, gate-level runs 24 of 24, 27,854 cells,
8,109.7 um2 against the goal of 8,250, DRC 0 and LVS clean.

The top's first sign-off run failed its slack check on one path, whose
lines are given below, and was stopped after its power check, with every
check that it had finished passed but that one. Worst slacks were setup
+44.9 ps (drive, SS) and hold +10.1 ps in every mode but parked FF.

.. code-block:: text

   FAIL  slack        71 of 72 items passed, 1520 s
           fail hold/parked/FF: -0.001074 ns (at least 0),
           u_port_root7.g_leg[1].enable_q$_DFF_PN0_/QN to
           u_port_root7.g_alternate.u_leg_gate_1.u_icg/ENA

The path is the clock gating check at the enable of port root 7's 1G
leg gate. The enable register is clocked near the pin, and the gate's
clock comes over the trunk to the east (181 ps against 116 ps). The flow
times no clock gating check at the leg gates, so its hold repair never
saw the path. A pad of 10 ps of hold uncertainty at the leg gates' clock
pins in the ECO stage (a1e1ac2) padded the registers behind the gates
instead, with 5,618 hold buffers, and a second run read the same path at
-1.05 ps. The pad was taken back (bf1dd60), and the layout was built
again by make with the MD5 sums of the table above. The miss is listed
in signoff/pending.

A third run of the top's sign-off on this layout, with the miss in the
pending list, ran from 21:22 for 6,747 s and ended SIGNOFF FAIL
darkhan_mbx with 27 checks passed. Its slack check read the same path
at -1.07 ps, which the pending row made open, and its levels check
failed: "mbx_port: no run of its own has judged this GDS". The two ECO
commits after the partition's sign-off (a1e1ac2, bf1dd60) had made make
run the partition's ECO stage again, which left final.def as it was but
wrote final.gds anew, and a GDS written again differs in its time stamp,
so the file that the top read was not the one that the partition's run
had judged. Every other check passed: setup +44.9 ps (drive, SS), IR
drop 1.09% VDD and 1.14% VSS, coverage 99.80% and 99.41%, mutants 27 of
30 and 17 of 20, gate-level runs 24 of 24, DRC 0 beyond 285,436 stock
markers, LVS clean, the timing audit, 71,000 cells against 87,000 and
154,204.5 um2 against the goal of 156,300. Its figures are in
runs/signoff.csv. r30 repairs the hold miss in the flow.

6. Own Checks
=============

The own checks ran beside the sign-off runs in r29, and beside the
stopped sign-off in r28. Their results are given in the following table.

==================  ======  ===================================  ===================================
Check               Result  r29                                  r28
==================  ======  ===================================  ===================================
flat_timing         pass    setup +40.2 ps (drive SS), hold      setup +40.9 ps (drive SS), hold
                            +8.5 ps (FF), 0 unconstrained        +6.5 ps (FF), 0 unconstrained
clock_insertion     miss    ports 378.9 to 565.9 ps, skew 17.1   ports 378.8 to 559.8 ps, skew 17.1
                            ps; core_pll 550.3, core_aon 552.1   ps; core_pll 568.2, core_aon 575.4
                            ps, skew 35.9 ps                     ps, skew 54.0 ps
idle_power          pass    11.27% (5.291 of 46.960 mW)          11.20% (5.239 of 46.755 mW)
slvt_share          pass    0.01% of 398,610 cells               0.02% of 392,879 cells
scan_shift          pass    44 of 44 chains                      44 of 44 chains
reset_four_state    pass    none unknown                         none unknown
pulse_width         pass    31 leg pairs at their limits         31 leg pairs at their limits
==================  ======  ===================================  ===================================

``make handoff`` passed on both layouts. The pcie_tx_valid arc was
778.8, 559.7 and 435.3 ps at SS, TT and FF in r29 (564.4, 419.3 and
337.3 ps in r28), and beat_valid 265.7, 188.8 and 145.2 ps on the
partition. clock_insertion stays the listed miss of signoff/pending.

7. Open and Unchecked
=====================

* The top's hold at the enable of port root 7's 1G leg gate misses by
  1.07 ps in parked FF (signoff/pending at the time). r30 repairs it.
* The port clocks' insertion misses its limit (378.9 to 565.9 ps
  against 350 ps), the listed row of signoff/pending, so the design as a
  whole is not signed off.
* Design Review rows E2 to E5 are open: the express bound leaves out the
  deferred queue's halt, a PCIe reset that finds a pending queue full
  stops egress, the restore hold can have 151 entries ahead, and a push
  in the cycle of a PCIe reset's assertion can be miscounted.
* A long message whose channel still has a batch of earlier records in
  the close queue waits for it at its second segment. With pcie_tx_ready
  high in 80% of cycles, the five mixes in turn lost 4 messages in a
  scratch run that the testbench does not keep.
* Top mutants 0, 10 and 110 of the r29 draw survived. Tests for 0 and
  110 were added to test=single after the sign-off (21fc50a), and 10 has
  none (Own Sign-off Checks, sections 9.2 and 9.3).
* The protocol models and the reference model do not include the
  express queue.
* No ``--release`` run was made on r29.
