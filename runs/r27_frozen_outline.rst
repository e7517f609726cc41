..
   ==========================================================================
   r27_frozen_outline.rst : both levels in the outlines of the RTL freeze
   ==========================================================================

==================================================
r27 Frozen Outlines, Top Hold at the Stream Inputs
==================================================

r26 laid out the repaired RTL of 38096c7 with the partition sized at 58%
of its synthesized cells, so both outlines grew past the goals that the
outlines of the RTL freeze set, and the top's sign-off missed hold by
1.0 ps at one stream input. r27 lays out the same RTL again in the
outlines of the freeze, pads hold at the top's stream inputs in the
flow, and signs off both levels.

1. Outline
==========

The partition's floorplan now takes the outline of the freeze
(121.292 x 66.861 um) instead of sizing the core at 58% of the cells.
The repaired RTL starts in it at 62.9% and is placed at 75.1% with a
placement density of 0.78, five points above the utilization, where the
stock 0.70 would lie below it. The top's outline follows the
partitions. The floorplan check holds the partition to the frozen
outline and to at most 76% placed, and rejects r26's partition. The
figures before and after are given in the following table.

================================  ====================  ====================
Figure                            r26                   r27
================================  ====================  ====================
Partition outline                 126.009 x 69.423 um   121.292 x 66.861 um
Partition die area                8,747.9 um2           8,109.7 um2
Partition utilization, start      58.0%                 62.9%
Partition utilization, placed     69.5%                 75.1%
Partition utilization, groute     74.9%                 80.3%
Partition flow setup / hold       +119.1 / +8.5 ps      +84.0 / +8.5 ps
Partition routing violations      0                     0
Top outline                       594.054 x 273.240 um  575.154 x 268.110 um
Top die area                      162,319.3 um2         154,205.0 um2
================================  ====================  ====================

The partition's global route left no overflow, and its tightest tile
stood at 102% of what detailed routing can fill (94% in r26). The
detailed router finished with 0 violations.

2. Top Hold at the Stream Inputs
================================

r26's sign-off read hold at FF in drive mode from rx5_tdata[29] to
u_port5/rx_tdata[29] at -1.0 ps, where the flow's routed figure was
+4.2 ps over all paths. The path already carried eight hold buffers,
and the partition's Liberty view asks for 74.6 ps of hold at its pin:

.. code-block:: text

   0.2100   data required time
  -0.2090   data arrival time
  -0.0010   slack (VIOLATED)

The flow now keeps 15 ps more hold than the sign-off's constraints at
every stream input into the partitions (darkhan_mbx_stream_hold.sdc,
which also holds the 360-ps pad at rx_tready). A sign-off run of the
slack check alone on the new top passed at setup +49.2 ps and hold
+3.8 ps.

3. Layout
=========

Both levels were built by ``make gds-darkhan_mbx`` from the RTL of
38096c7. A second make of the top from the same inputs wrote the same
files, as the MD5 sums of the following table give with the flow's own
figures.

=================================  ================================  ==========
File or figure                     Value                             Level
=================================  ================================  ==========
mbx_port/1_synth.v                 ef4285ff112b3ac7198c4835f2a495b2  partition
mbx_port/final.def                 2d56bf99f2a9acd2a82e90af8e5765ef  partition
darkhan_mbx/1_synth.v              7cb1da6272088c95e70856ede8caf51e  top
darkhan_mbx/final.def              b13a50a4a80c8ad3e4964f2df4f45290  top
Flow setup / hold                  +84.0 / +8.5 ps                   partition
Flow setup / hold                  +42.7 / +5.9 ps                   top
Synthesized cells                  66,689                            top
=================================  ================================  ==========

4. Sign-off
===========

Both levels were signed off with ``--record`` on the r27 layouts, first
the partition (``-j 10``, 09:37 to 10:11) and then the top (``-j 12``,
11:12 to 13:02, 110 minutes). Both end SIGNOFF PASS, and their figures
are in runs/signoff.csv. An earlier plain run of the partition failed
only its goals check, on the outline row that the pending list still
held then. The verdicts and main figures are given in the following
table.

==========================  ===============================  ===============================
Figure                      mbx_port                         darkhan_mbx
==========================  ===============================  ===============================
Verdict                     SIGNOFF PASS, 27 passed          SIGNOFF PASS, 29 passed
Setup, worst                +84.8 ps (drive, SS)             +49.2 ps (drive, SS)
Hold, worst                 +8.0 ps (drive, FF)              +3.8 ps (drive, FF)
Static IR drop, VDD / VSS   0.097% / 0.075%                  1.23% / 0.99%
Coverage, lines / branches  100% / 99.72%                    99.80% / 99.38%
Mutants, all / control      28 of 30 / 15 of 20              27 of 30 / 18 of 20
Gate-level runs             24 of 24                         24 of 24
Cells counted               27,854                           66,564
Die area                    8,109.7 um2 (goal 8,250)         154,204.5 um2 (goal 156,300)
DRC                         0                                0 beyond 283,456 stock markers
LVS                         clean                            clean
Levels                      not applicable                   pass
==========================  ===============================  ===============================

The top's run ended with the timing audit (exceptions, clocks,
constrained and sdc) at 6,630 s, and its DRC check at 4,680 s. The
bench figures of both runs are those of CI: 80.0 Gb/s, 0 lost messages
and 0 write gaps over every workload case.

.. code-block:: text

   SIGNOFF PASS mbx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS darkhan_mbx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5. Own Checks
=============

The own checks ran on the r27 layouts with ``make signoff-checks`` at
aa76a53.
Their results are given in the following table.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
flat_timing         pass    setup +40.9 ps (drive SS), hold +8.5 ps (FF), 0
                            unconstrained in every mode
clock_insertion     miss    port clocks 378.8 to 566.1 ps against 350 ps,
                            skew 17.1 ps; core_pll 558.6 ps, core_aon
                            558.6 ps, skew 33.9 ps
idle_power          pass    11.63% (5.302 of 45.589 mW)
slvt_share          pass    0.01% of 392,453 cells
scan_shift          pass    44 of 44 chains
reset_four_state    pass    no control output unknown (RTL, synthesized,
                            routed)
pulse_width         pass    31 leg pairs at their limits
==================  ======  ==================================================

clock_insertion stays the listed miss of signoff/pending after the three
attempts of r14.

6. Open and Unchecked
=====================

* The port clocks' insertion misses its limit (378.8 to 566.1 ps
  against 350 ps), the listed row of signoff/pending, so the design as a
  whole is not signed off.
* The partition starts at 62.9% in the outline of the freeze, where the
  specification gives 58%. The outline goal, which the freeze set, is
  kept instead.
* Top hold stays thin at +3.8 ps (sign-off) and +8.5 ps (flat timing).
* No ``--release`` run was made on r27. The ``--record`` runs write the
  figures that later release runs compare with.
* The hand-off views were built by ``make handoff`` and passed its
  check. The pcie_tx_valid arc is 700.9, 511.0 and 403.5 ps at SS, TT
  and FF.
