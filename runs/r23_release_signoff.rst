..
   ==========================================================================
   r23_release_signoff.rst : released layouts rebuilt and signed off
   ==========================================================================

================================================
r23 Release Sign-off of the Partition and Top
================================================

The top's planned size is now 58,000 cells, partitions excluded (Block
Specification, section 9.1), so its whole sign-off was run again with
``--release`` on the released layouts. Nothing else in the limits
changed, and the RTL and testbench are those of release 1.3 (fd44fd1).

1. Layouts
==========

``make signoff-layouts THREADS=6`` rebuilt both levels from committed
files of fd44fd1 into an empty build folder in 10.4 minutes. The MD5 sums
of both levels' ``1_synth.v`` and ``final.def`` are those of r22 and r21,
so these are the released layouts.

=================================  ================================
File                               MD5
=================================  ================================
mbx_port/1_synth.v                 694ea8cdf8e9cb658775d8c324f9596b
mbx_port/final.def                 6e564b95d94504e2e455f5ffcb4f7b68
darkhan_mbx/1_synth.v              bf66039a0622d17a3601f1ba8b91c081
darkhan_mbx/final.def              7002302876458cadc4ad229374def605
=================================  ================================

2. Partition
============

``signoff run signoff/mbx_port.toml -j 8 --release`` ended

.. code-block:: text

   SIGNOFF PASS mbx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the same figures as r22: setup +109.4 ps (drive SS), hold +8.6 ps
(FF), IR 0.073% VDD and 0.069% VSS, coverage 100% of lines and branches,
mutants 28 of 30 and 16 of 20, gatesim 24 of 24, DRC 0 and LVS clean,
25,401 cells against the 69,000 bar, and the record check within 2% on
45 figures. The head of its log was overwritten by a second sign-off
command that the run's folder lock refused at once, so the verdict and
figures above are read from the run's report.json.

3. Top
======

``signoff run signoff/darkhan_mbx.toml -j 8 --release`` ended

.. code-block:: text

   PASS  size         2 of 2 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 6985 s
   PASS  drc          3 of 3 items passed, 7083 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS darkhan_mbx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 118 minutes, beside the own checks, the hand-off and testbench builds
of ECO 1 for most of its time. The size check counted 58,209 cells
against the bar of 87,000 (58,000 planned), so the item that kept r22
open passes now. The levels check read the partition's run of section
2. The record check compared 45 figures with runs/signoff.csv within
2%. The figures against r22 are given in the following table.

==================================  ====================  ====================
Figure                              r22                   r23
==================================  ====================  ====================
Verdict                             SIGNOFF OPEN (size)   SIGNOFF PASS,
                                                          ``--release``
Setup, drive SS                     +46.0 ps              +46.0 ps
Hold, every mode, FF                +3.0 ps               +3.0 ps
Static IR drop, VDD / VSS           0.767% / 0.762%       0.767% / 0.762%
Coverage, lines / branches          99.65% / 99.23%       99.65% / 99.23%
Mutants, all / control              27 of 30, 17 of 20    27 of 30, 18 of 20
Gate-level runs                     24 of 24              24 of 24
Cells counted by sign-off           58,209 (bar 48,000)   58,209 (bar 87,000)
DRC / LVS                           0 beyond 279,820      0 beyond 279,820
                                    stock markers, clean  stock markers, clean
Timing audit finished               4,920 s               6,494 s
Die area                            154,204.5 um2         154,204.5 um2
==================================  ====================  ====================

The bench's extra part of test=pcie (09efdbc) catches control mutant
107, so 18 of 20 control mutants are caught, as the mutant check alone
gave at 09efdbc. The audit took longer because other runs shared the
machine.

4. Own Checks
=============

``make signoff-checks`` on the same layouts gave the figures of r22.
Six checks pass, and clock_insertion misses on the port clocks, which
stays the listed miss of signoff/pending after the three attempts of r14.
Its cause is the floorplan's west clock pins: the far partitions' trunks
cross 476 to 505 um, and the partition's own tree adds about 216 ps.

==================  ========  ==============================================
Check               Verdict   Figure
==================  ========  ==============================================
flat_timing         pass      setup +40.3 ps (drive SS), hold +0.8 ps (FF),
                              0 unconstrained in every mode
clock_insertion     miss      port clocks 398.3 to 574.6 ps against 350 ps,
                              skew 20.9 ps; core_pll 537.1 ps, core_aon
                              535.4 ps, skew 37.6 ps
idle_power          pass      11.68% (4.787 of 40.972 mW)
slvt_share          pass      0.01%
scan_shift          pass      44 of 44 chains
reset_four_state    pass      no control output unknown (RTL, synthesized,
                              routed)
pulse_width         pass      31 leg pairs at their limits
==================  ========  ==============================================

5. Incidents
============

- A dry run of ``make signoff`` executed its recipe, because the recipe
  calls make, and started sign-off commands into the folders of the
  running ones. The partition's folder lock refused the second partition
  run. The top's ``--release`` run, queued behind the partition, was then
  refused by the same lock, because the dry run's plain top run held the
  folder. That run was stopped.
- The next top ``--release`` run failed when the disk filled: its timing
  sessions could not write their files. The own checks and the hand-off,
  which ran beside it, failed too. Old build folders were removed, and
  the top's run, the own checks and the hand-off were started again. The
  figures above are from those runs.

6. Not Checked
==============

- The three sign-off runs (partition, released top, ECO 1 in r24) were
  run one after the other by hand on one build folder that make had
  rebuilt from committed files, not as one ``make signoff`` from a clean
  checkout.
- The released top's own checks ran on the released layout and repeat
  r22's figures; clock_insertion misses as listed.
