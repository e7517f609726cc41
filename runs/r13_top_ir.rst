..
   ==========================================================================
   r13_top_ir.rst : static IR drop of the top and the east strip
   ==========================================================================

=====================================
r13 Static IR Drop of the Top
=====================================

1. Starting Point
=================

The top's whole sign-off r12 (RTL 0a0d59a, layout scripts of 4390f1f,
unchanged up to 6545a2a) read a static drop of 4.04% on VDD and 3.38% on VSS, against the top's
2.5% share of the specification's 3% (section 9.3). Both were worst at the
PCIe FIFO macro u_pcie_fifo.g_data_ram[1]:

.. code-block:: text

   fail drop/VDD: 4.0311 % (at most 2.5), 28.2 mV at u_pcie_fifo.g_data_ram[1].u_ram.u_ram (556.492, 147.072)
   fail drop/VSS: 3.38 % (at most 2.5), 23.7 mV at u_pcie_fifo.g_data_ram[1].u_ram.u_ram (556.492, 147.072)
   note: static, with ideal supplies: VDD at the 640 points of power.sources; VSS at the 595 points of power.sources

The ring banks read up to 13.8 mV, the state macros 17.9 mV (VDD) and
18.6 mV (VSS), and the partitions' pins 2.6 mV.

2. Cause
========

The current of each segment in the r12 analysis (ir/VDD.current.csv)
gives the drop along the path from the worst FIFO macro to its bump,
layer by layer.

.. table::

   ============================  ==========  =====================================
   Path segment                  Drop (mV)   Reason
   ============================  ==========  =====================================
   M9, bump to M8 crossing       about 9     Pad midway between two M8 straps
   M8                            about 4     4 mA from one crossing
   M7                            up to 10    M8 of the rail up to 17.5 um away
   V5 (M5 to M6)                 about 5     Two cuts, 0.8 mA a via
   M4, V4, M5 in the macro       about 4     Pins 0.096 um wide
   ============================  ==========  =====================================

The bump generator put each pad 8 um above the low end of its strap and
repeated it every 35 um, so every pad stood between two M8 straps of its
own rail, 9 to 17 um from either. The PCIe FIFO and state macros draw
6.4 and 7.1 W/mm2, about 2.5 times a ring bank column, and reached the
mesh only through the core's M6 and M7 straps, 10.8 um apart for each
rail. The last VDD strap of M9 stood 24 um from the east edge, beside the
four FIFO macros, which were stacked at the spine in 8 x 118 um.

3. Fix
======

Each bump now stands on a crossing of its own rail's M9 and M8 straps
(flow/bumps.py, a8bdb32), and the generator stops where pads of the two
rails would overlap. M9 keeps the 35 um bump pitch with VSS halfway, so
pads of the two rails stand 17.5 um apart across the straps. M8 repeats
every 8.75 um for each rail, and both layers have straps of 2 um, the
widest that M8 takes (927c469). VDD comes first on both layers, which
puts a VDD strap of M9 6.5 um from the east edge. The state and FIFO
macros have a grid of their own with M6 and M7 straps every 2.7 um,
joined to the M8 straps that cross every one of them (6c31625). The four
FIFO macros are spread over the east strip, one in each quarter of the
die height, so two of them stand in the strip's corners beside u_port3
and u_port7 (86da950). The outline stays 576.288 x 268.380 um
(154,664 um2).

M8 and M9 both at 17.5 um for each rail, VDD and VSS 8.75 um apart, were
tried first. Their pads of the two rails would overlap, and the new check
in the generator stops on that grid:

.. code-block:: text

   bumps.py: 128 VDD and VSS pads overlap, first at (561.08, 263.58) and (569.83, 254.83)

4. Attempts
===========

Each attempt was first judged by the sign-off's own drop script, run
again in OpenROAD on a copy of a routed database whose grid was torn up
and rebuilt by the candidate grid script, with the per-instance power of
the sign-off run before it and the bumps that flow/bumps.py made from the
new grid. Signal wiring was left as it was, so these copies are no
layouts. For the moved FIFO macros, the cells under them and the rows
beside them were removed. The runs r13a and r13b rebuilt the top from its
floorplan (make gds-darkhan_mbx THREADS=4), from the synthesized netlist
of r12 and the partition of r11b, and ran the sign-off's drop
check alone (signoff run --only ir, which runs the power check first).
The figures are given in the following table, in percent of 0.7 V.

.. table::

   ======  ==========  ============================================  ======  ======  ==================
   Run     Layout      Grid and floorplan                            VDD     VSS     Worst instance
   ======  ==========  ============================================  ======  ======  ==================
   r12     r12         As at RTL freeze                              4.04    3.38    FIFO 1
   a       r12 copy    Bumps on crossings                            2.74    2.46    FIFO 1
   b       r12 copy    a, M8 and M9 at 17.5, register-file grid      1.98    1.50    FIFO 0, pads clash
   c       r12 copy    b, FIFO macros spread                         1.73    1.44    FIFO 3, pads clash
   d       r12 copy    c, bump columns counted from the east         1.23    1.44    FIFO 3, pads clash
   e       r12 copy    a, M9 VDD first, register-file grid, spread   failed  failed  FIFO 0 and 1 open
   f       r12 copy    M8 at 17.5, M9 at 35, register-file grid,     1.89    1.23    FIFO 1
                       spread
   g       r12 copy    f without the spread                          1.69    1.30    FIFO 2
   r13a    rebuilt     f (86da950)                                   1.88    1.23    FIFO 1
   h       r13a copy   f, M8 3.2 um wide                             failed  failed  PDN-0107
   h2      r13a copy   f, M8 2 um at 8.75, M9 2 um                   0.63    0.47    FIFO 0
   r13b    rebuilt     h2 (927c469)                                  0.62    0.47    FIFO 0, clock leaf
   ======  ==========  ============================================  ======  ======  ==================

Attempt e left two FIFO macros that no M8 strap of VDD crossed cut off
from the grid, since their own M7 straps had nothing to join:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 2 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

M8 takes straps of at most 2 um (PDN-0107 for h). The spread of the FIFO
macros gained nothing in drop once each macro had its own grid (f against
g), and it is kept because it uses the east strip's corners with no
change of outline. The r13a layout, and the copy of h2 on it, show where
the rest of the drop lay, in mV of VDD.

.. table::

   ==================  ======  ======  ======
   Place               r12     r13a    h2
   ==================  ======  ======  ======
   FIFO macros         28.25   13.16   4.38
   State macros        17.92   7.19    2.91
   Ring banks          13.76   5.48    3.27
   Cells, east strip   21.13   3.84    1.86
   ==================  ======  ======  ======

At the worst FIFO macro of r13a, 6 mV lay on M8 between the M9 strap and
the macro, and 2.4 mV on M9 between its bump and that M8 strap.

5. Result
=========

The rebuilt top r13b reads 0.62% on VDD and 0.47% on VSS, a quarter of
the top's 2.5% share. The drop items pass, and the check fails only on
the two pending rows under which nothing fails any more:

.. code-block:: text

   drop/VDD  pass  0.62443 % (at most 2.5), 4.37 mV at u_pcie_fifo.g_data_ram[0].u_ram.u_ram (556.492, 234.816)
   drop/VSS  pass  0.46729 % (at most 2.5), 3.27 mV at clkbuf_leaf_172__017126_ (445.338, 176.58)
   fail pending/drop/VDD: nothing fails under the pending row darkhan_mbx:ir:drop/VDD: remove the row
   note: static, with ideal supplies: VDD at the 680 points of power.sources; VSS at the 640 points of power.sources

The worst figures of r13b by place are given in the following table, in
mV.

.. table::

   ==================  ======  ======
   Place               VDD     VSS
   ==================  ======  ======
   FIFO macros         4.37    2.76
   State macros        2.91    1.82
   Ring banks          3.26    3.05
   Cells, east strip   2.18    1.62
   Cells elsewhere     3.74    3.27
   ==================  ======  ======

The excerpt is in runs/excerpts/darkhan_mbx_ir.txt.

The router left no violations in either rebuild, and the flow's own
timing after routing stayed positive at both corners:

.. table::

   ======  ==============  ==============  ==============
   Run     core_pll setup  pcie_clk setup  core_pll hold
           (SS)            (SS)            (FF)
   ======  ==============  ==============  ==============
   r12     +54.7 ps        +147.6 ps       +9.2 ps
   r13a    +73.3 ps        +173.9 ps       +10.1 ps
   r13b    +14.7 ps        +169.2 ps       +1.4 ps
   ======  ==============  ==============  ==============

These are the flow's figures. Hold at FF in r13b is thinner than in
r12, with the same timing scripts, and the sign-off's own timing must
confirm it. The sign-off's timing, DRC and the rest of
its checks were not run on r13a or r13b. The two ir rows of the pending
list no longer fail and must be removed (the ir check fails on them for
that alone). The die keeps 576.288 x 268.380 um.
