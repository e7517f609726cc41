..
   ==========================================================================
   r22_clean_signoff.rst : make signoff as one command from a clean checkout
   ==========================================================================

==========================================
r22 Clean-Checkout Sign-off of Both Levels
==========================================

A fresh clone of cdc1382 (RTL 30c3a0f, flow 8afa374 and the make variables
of cdc1382) with an empty build folder ran

.. code-block:: text

   make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

which builds both levels from synthesis to GDS, runs the whole sign-off of
the partition, then of the top, then every own check. It took 8,835 s
(147 minutes) and exited 2, because the own check clock_insertion missed
(its row stays in signoff/pending). Apart from the two short synthesis runs
of section 6 (under a minute each), nothing else ran on the machine
during the build and the top's sign-off.

1. Layouts
==========

Both levels went from synthesis to GDS in 8.5 minutes (partition
22:00 to 22:01, its views to 22:01, top to 22:08). The synthesized
netlists and the final DEF of both levels are byte for byte those of r21
(same MD5 sums for ``1_synth.v`` and ``final.def`` of mbx_port and
darkhan_mbx). So the stages held by make's ``-o`` in r21 gave no other
layout than a clean build, and r21's hand-off files, pictures and shift
latency figures stand for these layouts.

2. Partition Sign-off
=====================

``SIGNOFF PASS mbx_port: 26 passed``, in 25.9 minutes. The lock check
was not applicable in the clone, which had no locked copy to compare with
at its location; ``signoff lock`` in the project's working copy passed
(2 of 2 files). The record check wrote its 43 figures to
runs/signoff.csv; they equal the committed r21 rows, so the file did not
change.

==================================  ================================================
Figure                              Value
==================================  ================================================
Setup, drive SS                     +109.4 ps
Hold, every mode, FF                +8.6 ps
Static IR drop                      0.073% (limit 0.5%)
Coverage, lines and branches        100%, 100%
Mutants, all / control              28 of 30, 16 of 20
Gate-level runs                     24 of 24
DRC / LVS                           0 / clean
Cells counted by sign-off           25,401
Die area                            8,109.7 um2 (goal 8,250)
==================================  ================================================

3. Top Sign-off
===============

``SIGNOFF OPEN darkhan_mbx (not signed off): 27 passed; open: size``, in
99.6 minutes. Every check but the cell count passed in this one run,
levels among them (it read the partition's passing report of section 2).
The timing audit that sdc, exceptions, clocks and constrained share
finished at 4,920 s. The top is not signed off: the size check stays open
(section 6).

==================================  ================================================
Figure                              Value
==================================  ================================================
Setup, drive SS                     +46.0 ps
Hold, every mode, FF                +3.0 ps
Static IR drop                      0.767% VDD, 0.762% VSS (limit 2.5%)
Electrical                          19 of 19
Coverage, lines and branches        99.65%, 99.23%
Mutants, all / control              27 of 30, 17 of 20 (2 and 2 others proved
                                    equivalent); survivors 0, 7, 23 and 96,
                                    107, 108
Gate-level runs                     24 of 24
DRC / LVS                           0 beyond 279,820 stock markers / clean
Cells counted by sign-off           58,209 against 48,000 (open)
Die area                            154,204.5 um2 (goal 156,300)
Workload                            80.0 Gb/s, 0 lost, 0 write gaps; all-Brief
                                    load 38.4 Gb/s delivered, 864 lost
==================================  ================================================

The excerpt of both runs is in runs/excerpts/.

4. Own Checks
=============

``make signoff-checks`` ran on the same layouts after both sign-offs.

==================  =======  ===========================================================
Check               Result   Figure
==================  =======  ===========================================================
idle_power          pass     11.68% (4.787 of 40.972 mW), limit 15%
scan_shift          pass     44 of 44 chains
reset_four_state    pass     no unknown control output (RTL, synthesized, routed)
pulse_width         pass     31 leg pairs, shortest pulse 555.55 ps against 555.55 ps
flat_timing         pass     setup +40.3 ps (drive SS), hold +0.8 ps (FF), +21.4 ps
                             hold across partition pins (shift FF)
clock_insertion     miss     port clocks 398.3 to 574.6 ps against 350 (eth1g_clk_7,
                             parked SS); core_pll 537.1 ps, core_aon 535.4 ps, skew
                             37.6 ps and 20.9 ps pass
slvt_share          pass     0.01% of 355,579 cells
==================  =======  ===========================================================

The clock_insertion check wrote its short row into signoff/pending in the
clone; the committed row keeps the cause and the attempts.

5. Partition Release Run
========================

After the run, ``signoff run signoff/mbx_port.toml -j 8 --release`` on
the same clone and layout ended ``SIGNOFF PASS mbx_port: 27 passed`` in
28 minutes: nothing is open at the partition, and the record check
passed, with the run's figures within 2% of runs/signoff.csv. The top
was not run with ``--release`` (section 7).

6. Where the Top's Cells Are
============================

No new attempt at the cell count was made in this run. To tell the next
attempt where the count comes from, ``python3 flow/cell_owners.py
build/darkhan_mbx/1_synth.v darkhan_mbx`` gives every gate of the
synthesized top to the first register group that it leads to (registers,
their clock gates and the gates in front of them). The largest groups:

.. code-block:: text

   group                                                cells registers inverters
   g_column[].u_column                                  10110      3412      2199
   u_write_builder.g_queue[]                             5548      4480        27
   u_write_builder.pending_entries_q[]                   4005       256       253
   u_egress_sched.queue[][]                              3369      1408       114
   u_write_builder.queue_dead[]                          3251       160       958
   u_chan_state.occupancy[]                              3017       768       971
   (unowned)                                             1721         0         0
   u_write_builder.part_crc[]                            1569        32        74
   u_clock_watch.g_watch[]                               1051       334       199
   u_pcie_tx.pcie_tx_data[]                              1044       256       269
   all row cells                                        58284     17312     10151

The write builder's pending queues (the rings of 8 x 20 entries of 28 bits,
the read path into the descriptor entries, and the verdict marking of
each entry by its channel's keep bit) take about 14,300 cells, and the
four ring columns' buffers 10,110. 10,151 of the 58,284 cells are
inverters, most of them behind registers: the scan flops have only an
inverted output, and synthesis keeps each register's stored polarity.
Synthesizing the same RTL without the polarity rule, and also under the
free register policy, gave the same inverter count (10,605 and 10,774 of
the tool's count; scratch runs, not committed), so the inverters are not
a setting. Dropping the 16-bit sequence tag from the queue entries would
save about 2,600 registers and their read path, and is the next
structural attempt; it needs the tag to be rebuilt per channel at the
take and was not started.

7. Not Checked
==============

- The top was not run with ``--release``: its cell count is open, so the
  run would fail on it.
- ``make handoff`` was not run again: its inputs are byte for byte those
  of r21, whose hand-off passed.
- CI is recorded in the README with its own commit.
