..
   ==========================================================================
   r25_clean_release.rst : one clean make signoff of all three layouts
   ==========================================================================

======================================================
r25 Clean Release Sign-off of Partition, Top and ECO 1
======================================================

Release 1.5 rests on one ``make signoff`` from a clean checkout that
builds and signs off the partition, the released top and the ECO 1 top.
Until r24 the three sign-off runs had been made one after the other by
hand on a build folder that make had rebuilt, and the ECO had no
``--release`` run.

The command was

.. code-block:: text

   make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

in a fresh clone of 7adcf48 beside the working copy, with an empty build
folder. The RTL is 30c3a0f, and the ECO's patches are those of r24. In
7adcf48 the own checks run beside the sign-off runs, which still follow
one another, so a clean run takes about 40 minutes less.

1. Layouts
==========

make built both released levels from synthesis to GDS and the ECO 1
layout on the released top in 12 minutes (09:40 to 09:52). The files
have the MD5 sums of r22 and r24, so the layouts are the released ones
and the ECO of r24.

=================================  ================================
File                               MD5
=================================  ================================
mbx_port/1_synth.v                 694ea8cdf8e9cb658775d8c324f9596b
mbx_port/final.def                 6e564b95d94504e2e455f5ffcb4f7b68
darkhan_mbx/1_synth.v              bf66039a0622d17a3601f1ba8b91c081
darkhan_mbx/final.def              7002302876458cadc4ad229374def605
darkhan_mbx_eco1/1_synth.v         b76b0cfb40bc11ce43dd8f88527aa3cc
darkhan_mbx_eco1/final.def         bcb3c77d25a92ddf3dc2bd293c4cb242
=================================  ================================

2. Sign-off
===========

Each level ran ``signoff run signoff/LEVEL.toml -j 8 --release``, one
after the other. The verdicts are given in the following table, and the
check lines are in runs/excerpts/.

==================  =====================================================  ==========
Level               Verdict                                                Time
==================  =====================================================  ==========
mbx_port            SIGNOFF PASS, 28 passed; not applicable: frozen,       27 min
                    macros, antenna, rebuilt, levels, faults
darkhan_mbx         SIGNOFF PASS, 30 passed; not applicable: frozen,       99 min
                    antenna, rebuilt, faults
darkhan_mbx_eco1    SIGNOFF PASS, 31 passed; not applicable: antenna,      98 min
                    rebuilt, faults
==================  =====================================================  ==========

Every ``--release`` run compared its figures with those recorded in
runs/signoff.csv (r22 for the two released levels, r24 for the ECO) and
found them within 2%. The ECO's 31 checks are the 30 of r24 and the
record check, which its first run could only write. The lock check
compared the limits with the locked copy. The figures of the three levels are given in the following
table.

==================================  ====================  ====================  ====================
Figure                              mbx_port              darkhan_mbx           darkhan_mbx_eco1
==================================  ====================  ====================  ====================
Setup, drive SS                     +109.4 ps             +46.0 ps              +46.0 ps
Hold, every mode, FF                +8.6 ps               +3.0 ps               +3.0 ps
Static IR drop, VDD / VSS           0.073% / 0.069%       0.767% / 0.762%       0.767% / 0.762%
Coverage, lines / branches          100% / 100%           99.65% / 99.23%       99.65% / 99.23%
Mutants, all / control              28 of 30, 16 of 20    27 of 30, 18 of 20    27 of 30, 18 of 20
Gate-level runs                     24 of 24              24 of 24              24 of 24
Cells counted by sign-off           25,401 (bar 69,000)   58,209 (bar 87,000)   58,307 (bar 87,000)
DRC / LVS                           0, clean              0 beyond 279,820      0 beyond 279,825
                                                          stock markers, clean  stock markers, clean
Frozen table / goals                not applicable        not applicable        0 changes on all six
                                                                                / 1 added, 0 removed,
                                                                                0 moved, 4 rerouted
Timing audit finished               959 s                 5,243 s               5,135 s
==================================  ====================  ====================  ====================

3. Own Checks
=============

The own checks of the released top and of the ECO 1 layout, and the ECO
copy's 38 runs from random starts, ran beside the partition's and the
top's sign-off (09:52 to 10:42). They repeat the figures of r23 and r24,
as the following table gives for each top.

==================  =======================  =======================  ==================================================
Check               Released top             ECO 1 top                Figure (both)
==================  =======================  =======================  ==================================================
flat_timing         pass                     pass                     setup +40.3 ps (drive SS), hold +0.8 ps (FF),
                                                                      0 unconstrained in every mode
clock_insertion     miss                     miss                     port clocks 398.3 to 574.6 ps against 350 ps,
                                                                      skew 20.9 ps; core_pll 537.1 ps, core_aon
                                                                      535.4 ps, skew 37.6 ps
idle_power          pass                     pass                     11.68% (4.787 of 40.972 mW)
slvt_share          pass                     pass                     0.01%
scan_shift          pass                     pass                     44 of 44 chains
reset_four_state    pass                     pass                     no control output unknown (RTL, synthesized,
                                                                      routed)
pulse_width         pass                     pass                     31 leg pairs at their limits
eco1-random         not applicable           38 of 38                 test=single and test=resets at seed 4, and the
                                                                      twelve runs from three random starts
==================  =======================  =======================  ==================================================

clock_insertion stays the listed miss of signoff/pending after the three
attempts of r14 (cause: every clock pin is on the west edge, so the far
partitions' trunks cross 476 to 505 um and the partition's own tree
adds about 216 ps). The check wrote its row again in the clone's
pending list with the same figures. ``make signoff`` therefore ended
with exit status 2, after 14,199 s (3 hours 57 minutes), and the design
as a whole is not signed off.

During the top's sign-off, ``make handoff`` in the same clone built the
views of the partition and of the ECO 1 top in 167 seconds and passed.
The top's clock to pcie_tx_valid is 797.3, 576.0 and 447.4 ps at SS, TT
and FF, as in r24.

4. Notes
========

- The top's sign-off shared the machine with a CI run of 7dcdd2c for 22
  minutes and with the hand-off build for 3 minutes. Its timing audit
  finished in 5,243 s, against 6,494 s in r23 and 4,920 s in r22.
- The commits after 7adcf48 change documents and records only, so its
  runs stand for the release commit.
- The seed that fails release 1.3 at RTL was also run by hand on the
  routed netlists, outside make, with the gate-level builds that the two
  top sign-offs of this run had made (``+test=single`` and
  ``+test=resets`` with ``+verilator+seed+4 +verilator+rand+reset+2``).
  All four runs passed: on the ECO 1 netlist with the watch on
  pcie_tx_valid, and on the released netlist with the release 1.3 bench.
  A netlist draws other start states from the same seed, so the seed
  does not repeat the RTL failure there. Sign-off's gate-level check ran
  the ECO bench, with its watch, from three random starts and all ones on
  both netlists of the ECO (24 of 24).
