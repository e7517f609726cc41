..
   ==========================================================================
   r32_entry_order.rst : descriptor entry order mended, both levels laid out
   ==========================================================================

==============================================================
r32 Descriptor Entry Order Mended, Both Levels Laid Out Again
==============================================================

r31 laid out the RTL of 4d2296d, whose abort beat and egress pull mends
close two faults of release 1.9, but its top's sign-off did not finish.
That RTL also lists a committed batch of one port ahead of an earlier
deferred batch of another port, against the Interface Specification,
section 9.3. r32 mends the order in the write builder, adds a test for
it and lays out and signs off both levels from the RTL that holds all
three mends.

1. Cause
========

The first version of the pull (7cd0f0d) narrowed the deferred queue: a
settled batch waited there only while its own port had a deferred batch
or released entries waiting. A committed batch of another port then got
its entry at once, while an earlier batch still waited behind released
entries of its port. Release 1.9 deferred every settled batch while the
queue held any entry, and listed in data order.

The case that shows it is the following. Every port leaves 14-beat
committed open batches on channels 1 to 15, and ports 0, 2, 4 and 6 each
send a 126-message CAN Brief frame on channel 0, whose batches are
pending, and right behind it a frame whose first records close the
14-beat batches. A batch of port 2 is deferred behind the released
entries of its Brief frame, and a batch of port 0 whose data follows it
is listed first. Native frames of every size and the mixes of section
10.4 in turn show the same order.

2. Mend and Tests
=================

3c489a0 defers a settled batch while the deferred queue holds a batch of
any port or released entries of its own port wait (Block Specification,
section 3.3). The egress stop of a port with a deferred batch is kept.
Section 10.5's wait for a pending close of such a port (Design Review,
row E2) counts every port whose deferred batch is ahead, so its bound of
about 360 core cycles stands; more ports now hold a deferred batch at a
time, so the stop is met more often. The change adds row P8 to the Design
Review. It was not reviewed apart from that row.

The entry_order part of test=single (3551e01 and 98b4247) drives the
case above and checks that the entries of committed batches follow
their data writes (Own Sign-off Checks, section 9.6). Each of the three
mends has a test that fails without it and passes with it, on -O0
Verilator builds of the following RTL, as the following table gives.

==============  =============  ================================  ==========================================
Mend            Test           RTL without the mend              First miss without the mend
==============  =============  ================================  ==========================================
Abort beat      test=brief     3c489a0, msg_packer of 822d704^   6,283.8 ns: channel 32 seq 6 record header
(822d704)                                                        0 at beat 10 is not whole (4 misses)
Egress pull     test=workload  4dfc2c3 (release 1.9),            37,951.8 ns: channel 107 record of frame
(7cd0f0d to                    msg_packer of 3c489a0             120 lost or overtaken (26 misses, 3 lost,
4d2296d)                                                         draws five 22 and six 59)
Entry order     test=single    0eb294d                           49,838.1 ns: channel 1 (data write 71)
(3c489a0)                                                        listed ahead of channel 65 (data write 69)
==============  =============  ================================  ==========================================

With every mend, the three runs pass, and the entry_order part checks
184 committed batches. Eleven of the twelve runs passed within the 300 s
limit of ``make bench`` on the -O0 build, and test=workload, cut off
there with no miss, passed when run without the limit. Draws 1 to 40 of
the five and the six mixes in turn lost no message (80 runs). The
bench's own order check of every run, which counts a batch as committed
only when its frames ended 10 us before its data write, does not see
this case, and no sounder general rule could be drawn from the
specification, since the PCIe stream does not show when a batch closed.

3. Layout
=========

Both levels were built by make in a clean clone with THREADS=8: the
partition from 0eb294d (02:29 to 02:35) and the top from 3c489a0 (02:35
to 02:59). The partition's RTL is the same at both commits, and its
layout is that of r31, file for file.

The top was laid out twice from the same routed database, the second
time with the mode ECO of section 4. Both layouts are given in the
following table.

===============================  ============  ============  ============
File or figure                   mbx_port      top, first    top, final
===============================  ============  ============  ============
1_synth.v (MD5)                  f233ccea      94258f44      94258f44
final.def (MD5)                  75f79a75      d3e7297b      e3141bfa
Flow setup after the ECO stage   +96.2 ps      +25.1 ps      +25.7 ps
Flow hold after the ECO stage    +7.8 ps       +6.0 ps       +5.2 ps
===============================  ============  ============  ============

4. Sign-off
===========

The partition's sign-off (``signoff run signoff/mbx_port.toml -j 10
--record``) read the files of 3c489a0 from 03:00 to 04:00 and ended
SIGNOFF PASS with 27 checks passed, the lock comparison among them.
Every figure is that of r31, since the layout and the bench runs that
the partition's checks read are the same: setup +101.5 ps (drive, SS),
hold +5.6 ps (shift, FF), IR drop 0.088%, coverage 100% and 99.72%,
mutants 28 of 30 and 16 of 20 with the same survivors, gate-level runs
24 of 24, 27,830 cells, DRC 0 and LVS clean. Its bench did not yet have
the entry_order part of test=single, which drives the top's write
builder and not the partition.

The top's first sign-off (``signoff run signoff/darkhan_mbx.toml -j 8
--record``) read the files of 4dac468 alone from 04:12. A CI run that had
shared the machine was ended at 04:24, when the memory in use reached
43.1 GB, and the sign-off alone then reached 47.7 of the machine's 48.3
GB, which has no swap, at 04:27 in its equivalence and timing checks. By
5,054 s every check had passed up to the timing group but slack, which
missed hold in parked FF on one path of 48,471 endpoints.

.. code-block:: text

   FAIL  slack        71 of 72 items passed, 5051 s
           fail hold/parked/FF: -0.004065 ns (at least 0), u_port_root7.g_leg[1].enable_q$_DFF_PN0_/QN
           to u_port_root7.g_alternate.u_leg_gate_1.u_icg/ENA; 1 of 48471 endpoints miss

It is the check of r29 and r30 (runs/r30_mode_hold_eco.rst): the enable
of port root 7's 1G leg gate, launched from the tap by the clock pin and
captured at the trunk's end. The flow's parked session had it at +6.8 ps
with the trunk derate of 1.15, above its 5 ps margin, so it padded
nothing. The two readings of the clock paths at FF are given in the
following table.

==============================  ===============  ========  ========
Clock path                      Flow, derate     Flow,     Sign-off
                                1.15             SDC only
==============================  ===============  ========  ========
Pin to the enable flop (tap)    116.9 ps         116.9 ps  119.9 ps
Pin to the leg gate (trunk)     172.5 ps         162.8 ps  185.9 ps
Hold slack at the enable        +6.8 ps          +16.5 ps  -4.1 ps
==============================  ===============  ========  ========

Sign-off read the trunk 14% slower than the flow, where r30 found 7.5%.
The run was stopped there, and 1620149 gives the parked and shift
sessions of the routed top's mode ECO a trunk derate of 1.25 (Repair in
the record of r30). That stage and the ones after it were built again
from the same routed database, and the partition was not touched.

``make`` rebuilt the top's mode ECO, drive ECO, GDS and picture from
8_route.odb (MD5 of 8_route.def 1e9a6004) in seven minutes. The parked
session began at -2.7 ps in its derated view and inserted 447 hold
buffers (600 cells new, moved or resized, 1,111 nets routed again),
which left it at +8.4 ps. The shift session kept its margin. The drive
ECO then mended setup from +8.4 to +24.8 ps in two rounds. The new
final.def has the MD5 sum e3141bfa, and the flow gives setup +25.7 ps
(SS) and hold +5.2 ps (FF). On this layout the flow reads the enable
above at +65.2 ps with the constraints' derate alone, which is +44.6
ps if the sign-off's gap of 20.6 ps stays.

The second run (``-j 6 --record``) read the mended layout from 05:51,
alone at first and later beside the own checks. It passed lock, size,
placement, structure, design, grid, equiv, crossings, lvs, coverage,
rtl, parasitics, electrical, slack (72 of 72), corners, power, macros,
bench (34 of 34), ir and gate-level runs (24 of 24) by 8,246 s. Its
reports give setup +28.7 ps (drive, SS) and hold +1.7 ps (drive, FF),
the latter at the enable of port root 7's 10G leg gate, the same trunk
gap under the drive session's derate of 1.15. IR drop was 1.13% on VDD
and 1.12% on VSS, and the workload ran at 80.0 Gb/s with 0 lost
messages and 0 gaps (all-Brief run 41.0 Gb/s, 800 lost). DRC, routing,
mutants and the timing audit were still running at 08:30, with 13 of
the mutants run, so the top has no verdict in this record.

5. Own Checks
=============

``make signoff-checks THREADS=8`` ran first on the layouts of 3c489a0
beside the partition's sign-off, and again with THREADS=6 on the final
top from 06:13, beside the top's second sign-off once its memory use
had come down. The later commits change the bench's test=single and the
mode ECO, and the own checks run no test=single. The results on the
final layouts are given in the following table, with r31's for
comparison. On the first top the figures differed only in flat setup
(+25.1 ps), the port insertion's top (568.6 ps) and the cells counted
(417,069).

==================  ======  ===================================  ===================================
Check               Result  r32                                  r31
==================  ======  ===================================  ===================================
flat_timing         pass    setup +25.7 ps (drive SS), hold      setup +45.2 ps (drive SS), hold
                            +8.6 ps (FF), 0 unconstrained        +8.6 ps (FF), 0 unconstrained
clock_insertion     miss    ports 386.2 to 568.9 ps, skew 18.3   ports 386.6 to 581.5 ps, skew 18.3
                            ps; core_pll 548.6, core_aon 553.6   ps; core_pll 552.3, core_aon 555.4
                            ps, skew 39.0 ps                     ps, skew 62.6 ps
idle_power          pass    11.19% (5.565 of 49.730 mW)          10.73% (5.254 of 48.982 mW)
slvt_share          pass    0.01% of 417,011 cells               0.01% of 415,432 cells
scan_shift          pass    44 of 44 chains                      44 of 44 chains
reset_four_state    pass    none unknown                         none unknown
pulse_width         pass    31 leg pairs at their limits         31 leg pairs at their limits
==================  ======  ===================================  ===================================

clock_insertion stays the listed miss of signoff/pending, with the
figure of this layout.

``make handoff`` passed on both final layouts, with the pcie_tx_valid
arc at 673.5, 492.1 and 389.5 ps (SS, TT, FF) and beat_valid at 246.3,
177.4 and 138.7 ps.

``.ci/run`` was started twice from clean clones with an empty HOME, at
4dac468 beside the top's first sign-off and at 9df0a39 beside its
second. A guard ended each CI run when the memory in use passed 42 GB,
at 04:24 and 06:43, to keep the sign-off alive. No whole CI run has
passed on the RTL of 3c489a0. The last one passed at c1385f3.

6. Open and Unchecked
=====================

* The port clocks' insertion misses its limit, the listed row of
  signoff/pending, so the design as a whole is not signed off.
* Design Review rows P7, E2, E3 and E5 stay open, and P6 has no test.
  The versions with rows P4 to P8 mended were not reviewed again, and
  the protocol models include neither the pull nor the deferred queue.
* No general check of entry order runs in every bench run; the
  entry_order part covers the directed case alone.
* The mend's bench runs and draws were made on -O0 Verilator builds
  only.
* The top's second sign-off had not ended (drc, routing, mutants,
  timing audit), so the top has no verdict.
* Top hold at port root 7's 10G leg gate enable is +1.7 ps in drive FF.
* The top's sign-off at ``-j 8`` came within 0.6 GB of the machine's
  memory, and at ``-j 6`` reached 42.5 GB; CI cannot share the machine
  with it.
