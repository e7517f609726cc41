..
   ==========================================================================
   r21_partition_shift_and_answer.rst : partition shift bound, register answer
   ==========================================================================

=======================================
r21 Partition Shift and Register Answer
=======================================

Both levels were built from synthesis in an empty build folder. The
partition takes the shift arrivals of the routed top of r20 and repairs
shift hold once more on its global routes (0574315), which closes the
partition shift bound left open in r20. The first top built on it missed
setup on the register answer path; five attempts at the layout did not
close it, and the cause was removed in the RTL (30c3a0f), with a new RTL
freeze. The routed database now passes through a timing ECO stage
(8afa374). Both levels had a whole sign-off with ``--record``, and the
project's own checks ran on the final layouts.

1. Partition Shift Bound
========================

r20 left the partition's shift constraints bounding its crossings at
155.4 ps from port_clk to core_clk, while the top of r20 gave 179.4 ps. A
partition rebuilt against 178.3 ps (932c8cd) had failed its own sign-off
hold in shift at FF by 12.2 ps, since it repaired shift hold only at
placement.

``make shift-latency`` wrote the arrivals again from the routed top of r20
(port to core 179.4 ps, core to port -13.9 ps). A new partition stage
(flow/shift_groute.tcl, 7_shift) reads the shift constraints on the
global routes after the drive-mode repair and repairs hold with the usual
10 ps margin; detailed routing starts from it.

.. code-block:: text

   ---- shift at global route, before repair
   FF   core_clk      setup   3530.8  hold     10.4
   FF   port_clk      setup   3961.0  hold      8.5
   ---- shift at global route, after repair
   FF   core_clk      setup   3526.1  hold     10.8
   FF   port_clk      setup   3961.0  hold     10.8

The final top of this run gives 162.5 ps from port to core and -20.5 ps
from core to port (u_port6, SS), inside the new bound of 199.4 ps and
6.1 ps, which keeps the usual 20 ps for later builds of the top.

2. Partition Sign-off
=====================

``signoff run signoff/mbx_port.toml -j 8 --record`` on the new layout
ended ``SIGNOFF PASS mbx_port: 27 passed`` in 24 minutes.

==================================  ================================================
Figure                              Value
==================================  ================================================
Setup, drive SS                     +109.4 ps (cfg_addr[4] to u_out.cfg_rdata[0])
Hold, every mode, FF                +8.6 ps
Static IR drop                      0.073% VDD, 0.069% VSS (limit 0.5%)
Coverage, lines and branches        100%, 100%
Mutants, all and control            28 of 30, 16 of 20 (survivors 15, 18)
Gate-level runs                     24 of 24 items, seeds 1 to 3 and all ones
DRC and LVS                         0, clean
Cells                               25,401 counted
Outline                             121.292 x 66.861 um (8,109.7 um2)
==================================  ================================================

While the run was in its later checks, the ECO stage of section 4 was
added and the partition's final stage was made again from its routed
database. The ECO found the margins kept and left the layout unchanged;
the DEF it wrote equals the routed one apart from its header, and the
GDS was merged again from it. The sign-off was not repeated on those
files.

3. Top on the New Partition
===========================

The top's synthesis reads the partition's timing view, whose arcs moved by
about 1 ps, and its netlist came out different from r20's. Built from
there with the flow of 0574315, it missed setup at sign-off (``signoff run
--only slack``):

.. code-block:: text

   FAIL  slack        71 of 72 items passed
           fail setup/drive/SS: -0.046148 ns (at least 0), u_port7/cfg_ack to
           u_reg_block.resp_rdata[3]$_SDFFE_PP0P_/D; 4 of 38641 endpoints miss,
           by 0.108 ns in all

The flow read -17.3 ps at global route, then -595.1 ps after its design
repair (20,809 buffers on long nets and nets over the partitions), -92.3
ps after its timing repair, and -23.9 ps routed. The path ran 789 um for
310 um of distance: u_port7's acknowledge went to the centre, through an
AND that chose the 32-bit answer data, out to an AO32 placed at 381 um
beside u_port6's cfg_rdata pins, and back to the answer register at
189 um, with about 20 repeaters. In r20 the same repairs had closed at
+14.5 ps at global route.

The following attempts were made on the layout, each judged by the flow's
extraction after routing.

.. table::

   ===  ===============================================  ==================  ================
   #    Attempt                                          Setup, hold (ps)    Kept
   ===  ===============================================  ==================  ================
   a    One round of design and timing repair on the     -15.8, +9.8         as the ECO stage
        routed wires (11 cells resized)                                      (section 4)
   b    The router's own repair of routed timing, three  -12.2, +9.6         no
        rounds, two undone for too little gain
   c    Gates of late paths that go round moved to the   +10.1, +1.7         no: 26,811
        middle of their neighbours, the repeaters of                         cells changed
        those stretches taken out, repair on placement
        estimates
   d    As c, in up to five rounds of moving and repair  -44.1, then -35.9   no: stopped,
        on each round's extraction                                           not converging
   e    As c, at global route before the design repair   -139.8 at global    no: stopped
                                                         route
   ===  ===============================================  ==================  ================

Moving the select gates to the centre lengthened the partitions' data
wires into them by as much, and every neighbouring bit's select had the
same shape. The acknowledge chose the data in the RTL:
``answer_rdata = cfg_rdata[part_target]`` only when
``part_wait && cfg_ack[part_target]``, and zero on an error answer. An
error answer is read as zero at the register port
(``reg_rdata <= resp_err ? 0 : resp_rdata``), so the data that it
carries into the answer register is never seen. The answer data is now
core_read for a decoded access and cfg_rdata[part_target] otherwise, and
the acknowledge reaches only the answer's valid and error bits (30c3a0f,
reason from the sign-off report above). The twelve bench runs pass; the
RTL is frozen again at 30c3a0f (Block Specification, section 13). The
top counts 58,314 cells after synthesis, 268 fewer.

4. Timing ECO Stage
===================

Routing now saves 8_route, and flow/eco.tcl makes the final stage
(8afa374). Where setup misses 25 ps in the flow's extraction or hold
fails, up to three rounds remove the fillers, open an incremental global
route, repair design and setup (to zero, then to the margin) and hold
where that broke it, legalise only the new, moved and resized cells, put
the fill back, destroy the wires of every net whose pins changed or moved
and route them, and read the extraction back. The margin covers the
22 ps by which sign-off read the first top of section 3 worse than the
flow. A layout that keeps the margins passes through unchanged, as both
final layouts of this run did. Attempt a above was this stage's round.

5. Top after the RTL Change
===========================

The top rebuilt from synthesis on RTL 30c3a0f read, in the flow:

.. code-block:: text

   6_cts.log     after repair                SS core_pll setup  50.5  hold 30.5
   7_groute.log  after repair at global route SS core_pll setup 30.3  hold 24.8
   8_route.log   routed, extracted           SS core_pll setup  40.3  hold 12.2
                                             FF core_pll setup 347.1  hold  0.8
   9_eco.log     eco: margins kept, layout unchanged

``signoff run --only slack,electrical`` then gave setup +46.0 ps and hold
+3.0 ps, with 19 of 19 electrical items.

6. Own Checks
=============

``make signoff-checks`` on the final layouts of both levels took 16
minutes.

==================  =======  ===========================================================
Check               Verdict  Figure
==================  =======  ===========================================================
flat_timing         pass     setup +40.3 ps (drive SS), hold +0.8 ps (FF, every mode),
                             across the partition pins +21.4 ps hold (shift FF);
                             0 unconstrained endpoints in every mode
clock_insertion     miss     core_pll 537.1 ps, core_aon 535.4 ps (limit 600, skew
                             37.6 ps); port clocks 398.3 to 574.6 ps (limit 350, skew
                             20.9 ps)
slvt_share          pass     0.01% of 355,579 cells
idle_power          pass     11.68% (4.787 of 40.972 mW)
scan_shift          pass     44 of 44 chains
reset_four_state    pass     0 unknown control outputs in rtl, synthesized and routed
pulse_width         pass     31 leg pairs at their limits, 100 switches each way
==================  =======  ===========================================================

Flat timing's hold of +0.8 ps at FF lies inside the top (across the
partition pins the least is +21.4 ps); the flow's own extraction of the
routed top reads the same +0.8 ps, and sign-off's +3.0 ps. It is thin, and
listed.

7. Top Sign-off
===============

``signoff run signoff/darkhan_mbx.toml -j 8 --record`` on the final top
took 103 minutes, with only the project's own checks and the hand-off run
beside it in its first and last quarter. It ended:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mbx_port: build/signoff/mbx_port/report.json says PASS, but changed
           since: rtl/reg_block.sv
   SIGNOFF FAIL darkhan_mbx (not signed off): 27 passed; failed: levels; open: size

The timing audit that the sdc, exceptions, clocks and constrained checks
share finished in every mode and corner, and all four passed; the parked
SS audit wrote its port table at its usual rate this time. The levels
check failed because the partition's passing run of section 2 was made
before the RTL change of 30c3a0f, which touches only a top file; the
partition's sign-off was run again on the same layout for it (section 8).
The figures of the run are given in the following table.

==================================  ================================================
Figure                              Value
==================================  ================================================
Setup, drive SS                     +46.0 ps (u_chan_state.u_state_ram.u_ram
                                    rdata_out[13] to wdata_in[18])
Hold, every mode, FF                +3.0 ps
Static IR drop                      0.77% VDD, 0.76% VSS at a core_pll leaf buffer
                                    (270.4, 160.1 um; limit 2.5%)
Electrical                          19 of 19 items
Coverage, lines and branches        99.65%, 99.23%
Mutants, all and control            27 of 30, 17 of 20 (2 others proved equivalent;
                                    survivors 0, 7, 23)
Gate-level runs                     24 of 24 items, seeds 1 to 3 and all ones
DRC and LVS                         0 beyond the stock markers, clean
Cells                               58,209 counted, 58,284 synthesized
Outline                             575.154 x 268.110 um (154,204.5 um2)
==================================  ================================================

``make handoff`` on the final layouts passed (clock to beat_valid 279.7,
199.2 and 153.5 ps, clock to pcie_tx_valid 780.1, 557.9 and 432.7 ps at
SS, TT and FF).

8. Partition Again, and the Levels Check
========================================

The partition's whole sign-off was run again with ``--record`` on the same
layout after 30c3a0f. It ended ``SIGNOFF PASS mbx_port: 27 passed`` in
30 minutes, with the figures of section 2 unchanged (setup +109.4 ps, hold
+8.6 ps, IR 0.073%, mutants 28 of 30 and 16 of 20). ``signoff run
signoff/darkhan_mbx.toml --only levels`` then passed on the top (1 of 1
items). The top's whole sign-off was not repeated after it, since a run
takes 103 minutes; so no single whole run of the top has passed every
check but the open cell count, and the top stays SIGNOFF FAIL on record.

``make ci`` from a clean clone of cf88d78 with an empty HOME passed in
21.4 minutes, beside the partition's second sign-off (top mutants 27 of
30 and 17 of 20, 2 others proved equivalent).

9. Not Checked
==============

The layouts were built from an empty build folder but not from a clean
checkout, and ``make signoff`` as one command was not run. The partition
stages of the ECO (section 4) and the top's stages after the RTL change
were made with the partition's earlier stages held by make's ``-o``, so
its layout files are those of the first build. Every stage is expected to
give the same content again from the same inputs and thread count (the
top's stages did so once in this run, from synthesis to the tree), but a
clean rebuild of both levels was not checked against these files. No ``--release`` run was made, since the top does not pass.
