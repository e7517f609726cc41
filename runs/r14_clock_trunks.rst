..
   ==========================================================================
   r14_clock_trunks.rst : port clock trunks, roots and partition tree
   ==========================================================================

=====================================
r14 Port Clock Trunks and Roots
=====================================

The port clocks missed the specification's insertion limit of 350 ps by up
to 248 ps, and core_aon missed its 600 ps by 1.9 ps. Three attempts were
made on the layout of RTL 0a0d59a. Each was judged by the project's clock
insertion check (make clock_insertion) on the routed top with the
partition netlists flat, at SS. The starting point is the layout of the
flow of 4390f1f, routed and checked as in r11 and r12. Attempt 1a is the
flow of 0b24448. 1b differed from it only in the trunk script and was not
committed alone. 1c is the flow of 27d566d and attempt 2 that of
aee3504.

Each table splits the late arrival of the port clock, in ps at SS in drive
mode, into the west pin to the root's leg gate, the root cells (leg gate,
release AND and the two ORs), the top tree from the root to the
partition's port_clk pin, and the partition from that pin to its latest
flop. The first three come from the top's routed database with its
extracted parasitics and the partition's timing view. The last is the
check's insertion less the arrival at the pin. u_port0 and u_port4 have
the shortest trunks, u_port3 and u_port7 the longest.

1. Starting Point
=================

The tree builder ran from the west pins with stock settings. It placed
every port root and the core root near the west end of the spine, at
x = 48 to 140 um, and built a top tree from each root to its partition.
The clock insertion check reported the following.

::

   eth10g_clk_3  drive SS  9674  528.0  555.8  541.8  27.9  597.6  u_port3/u_filter.g_entry[27].entry_q[1]
   core_aon      parked SS 14193 514.5  561.7  531.8  47.2  601.9  u_write_builder.pending_entries_q[23]
   FAIL core insertion core_aon 601.9 ps against 600 ps in parked SS; port insertion eth1g_clk_3
   598.5 ps against 350 ps in parked SS (over on 16 of the port clocks)

The segments are given in the following table.

.. table::

   =========  =======  =====  ========  =========  =========
   Partition  To root  Root   Top tree  Partition  Insertion
   =========  =======  =====  ========  =========  =========
   u_port0    58.4     104.0  43.0      245.5      450.9
   u_port3    92.5     96.4   162.9     245.8      597.6
   u_port4    57.7     96.6   28.0      245.5      427.8
   u_port7    82.6     96.4   141.0     245.2      565.2
   =========  =======  =====  ========  =========  =========

The partition takes about 245 ps, against 100 ps in the plan, and the top
tree to the far partitions takes up to 163 ps, against none. The pins of
u_port3 and u_port7 are 505 and 476 um from their clock pins along the
free bands of the spine, against the 380 um that the plan assumed.

2. Attempt 1: Roots by the Partitions and Designed Trunks
=========================================================

Each port root's seven gates are placed by script in the channel beside
its partition's port_clk pin, sized to ICGx2, AND2x4 and OR2x6 in LVT, and
kept there. After the first tree, the net from each west clock pin to its
root is taken apart and rebuilt as a chain of BUFx16f_ASAP7_75t_L every
110 um along the free band between the ring banks and the partition row,
routed on M6 and M7 under a rule of double width and spacing. The tree
builder then builds only the tap nets (clock_tree_synthesis -clk_nets),
ignoring the latency behind the root gates.

A second tree call in the stock form, after the trunks, rebuilt the trunks
from the pins, and -skip_nets did not keep it off them. The order that
works is the stock tree first, then the trunks, then the taps.

The first version (1a) also ran core_aon on a trunk and put every sink
within 60 um of the leg gate on the trunk's end. The root synchronizers
mostly stand by the west pins, so their tap hung a 130 um wire on the
first trunk buffer (66 ps for that stage), and the tree builder put a
buffer of its own ahead of every leg gate. 1b takes the tap off the trunk
and leaves core_aon to the stock tree. 1c hangs the leg gate alone on the
trunk's end and every other sink on the tap by the pin; it was routed only
together with attempt 2, in section 4.

.. table::

   =========  =====  =======  =====  ========  =========  =========
   Partition  Run    To root  Root   Top tree  Partition  Insertion
   =========  =====  =======  =====  ========  =========  =========
   u_port0    start  58.4     104.0  43.0      245.5      450.9
   u_port0    1a     156.2    86.4   0.5       244.5      487.6
   u_port0    1b     159.8    86.3   0.6       244.5      491.2
   u_port3    start  92.5     96.4   162.9     245.8      597.6
   u_port3    1a     282.6    84.6   0.6       244.5      612.3
   u_port3    1b     234.6    84.5   0.7       244.5      564.3
   u_port4    start  57.7     96.6   28.0      245.5      427.8
   u_port4    1a     127.8    86.2   0.6       244.4      459.0
   u_port4    1b     132.8    86.1   0.6       244.5      464.0
   u_port7    start  82.6     96.4   141.0     245.2      565.2
   u_port7    1a     284.1    84.4   0.7       244.5      613.7
   u_port7    1b     246.6    84.5   0.6       244.5      576.2
   =========  =====  =======  =====  ========  =========  =========

1a moved every port clock 6 to 66 ps later and core_aon to 609.1 ps. In
the same layout core_pll came out 70 ps earlier (522.8 ps, skew 72.4 ps),
from a core tree that placement and the stock tree builder changed on
their own; the cause was not traced.

1b brought the worst port clock from 598.5 to 576.2 ps (eth10g_clk_7) and
the far north partition from 597.6 to 564.3 ps. The near partitions came
out about 40 ps later, since their roots had stood about 80 um from the
pins and now stand 130 um away, still behind a buffer of the tree builder.
The core clock passes in both modes: core_pll 534.9 ps and core_aon
550.9 ps, with 33.1 ps of skew (start: 593.2 and 601.9 ps, 47.2 ps). Flat
timing of 1b passes in drive and parked at SS and FF (setup +67.6 ps,
hold +2.0 ps at FF, against +54.7 and +6.7 ps at the start).

::

   clock_insertion: FAIL port insertion eth10g_clk_7 576.2 ps against 350 ps in drive SS
   at u_port7/u_filter.g_entry[27].entry_q[1] (over on 16 of the port clocks)
   core_pll      drive SS     14193  465.2  498.3  479.9  33.1  534.9
   core_aon      parked SS    14193  480.6  513.7  495.2  33.1  550.9

3. Attempt 2: The Partition's Port Tree
=======================================

The partition's port clock drives 9,674 flops. All but 85 of them sit
behind 113 clock gates (48 filter entries, 64 staging FIFO halves and the
branch gate), and the tree builder made six to seven levels of it. The settings
in the following table were tried on the placed partition. Latency is the
tree builder's report at SS after the tree, before routing.

.. table::

   ==============================================  ==========  =======  =========
   Settings                                        Latency     Skew     Buffers
   ==============================================  ==========  =======  =========
   BUFx4 to BUFx12, 24 sinks a leaf (the flow's)   117 - 260   25.6     798
   BUFx12 and BUFx16f, 40 sinks a leaf             117 - 243   18.8     533
   the same, gates copied (-clone_clock_gates)     114 - 244   16.7     135
   48 sinks a leaf, 60 um, 60 ps slew              123 - 257   15.3     446
   gates copied, 40 sinks, 60 um, 60 ps slew       114 - 243    9.9     111
   own taps: pin, centre, 2 x 4 regions            117 - 280   n/a      n/a
   own taps: pin, centre, 2 x 2 regions            127 - 284   n/a      n/a
   ==============================================  ==========  =======  =========

The second row was kept, since it saves a level on most paths without
copying gates. Routed, the partition's port clock latency fell from 252.3
to 235.5 ps at SS, with setup +393.0 ps and hold +6.7 ps at FF on the port
clock (r11: +398.0 and +8.6 ps). Hand-built taps made it later, because the
tree builder balances each tap's gates and flops afresh below them.

Placing the port-side logic by the port_clk pin does not apply here, since
the port clock serves 97% of the partition's flops. The partition's timing
view already carries the port clock's insertion (max_clock_tree_path), so
the top balances against it without a change.

4. Attempts 1c and 2 Together
=============================

The top was built again from synthesis against the new partition views,
with the trunks of 1c. The tree builder no longer puts a buffer ahead of
the leg gates, so the near partitions gain most. The segments are given in
the following table, against the start.

.. table::

   =========  =====  =======  =====  ========  =========  =========
   Partition  Run    To root  Root   Top tree  Partition  Insertion
   =========  =====  =======  =====  ========  =========  =========
   u_port0    start  58.4     104.0  43.0      245.5      450.9
   u_port0    1c+2   96.1     84.5   0.6       227.7      408.9
   u_port3    start  92.5     96.4   162.9     245.8      597.6
   u_port3    1c+2   229.7    84.4   0.6       227.7      542.4
   u_port4    start  57.7     96.6   28.0      245.5      427.8
   u_port4    1c+2   73.0     84.7   0.6       227.8      386.1
   u_port7    start  82.6     96.4   141.0     245.2      565.2
   u_port7    1c+2   246.9    84.6   0.6       227.7      559.8
   =========  =====  =======  =====  ========  =========  =========

The best figures of the three attempts come from this layout. They are
given by clock in the following table, in ps at SS.

.. table::

   ==================  =============  =============  =======  =========
   Clock               Drive          Parked         Skew     Limit
   ==================  =============  =============  =======  =========
   core_pll, core_aon  544.2          550.8          44.2     600, 100
   Port clocks, worst  559.8 (p7)     560.7 (p7)     20.4     350, 80
   Port clocks, best   386.1 (p4)     388.3 (p4)     20.4     350, 80
   ==================  =============  =============  =======  =========

::

   clock_insertion: FAIL port insertion eth1g_clk_7 560.7 ps against 350 ps in parked SS
   at u_port7/u_filter.g_entry[25].entry_q[34] (over on 16 of the port clocks)
   flat_timing: PASS no negative setup or hold slack and no unconstrained endpoint
   in drive, parked at SS, FF

Flat timing gives setup +18.3 ps in drive at SS and hold +6.7 ps at FF.
The worst setup path is still the channel-state read-modify-write through
state macro 0 (start +54.7 ps), whose tree was rebuilt with the top. The root's synchronizers now take their clock from the tap
by the pin, up to 250 ps ahead of the leg gate, and the flow's hold repair
made up the enable paths (no hold miss at the tree or after routing). The
router left no DRC fault. The core clock passes in both modes and the
port clocks stay over by 36 to 211 ps. The far partitions cannot meet
350 ps in this floorplan: their trunks alone take 230 to 247 ps, the
partition 228 ps. Along the routed trunk of eth10g_clk_7 each stage takes
30 to 33 ps in its BUFx16f and 11 to 16 ps in its 110 um of wire, so a
longer or shorter step would change the trunk by a few ps only.

5. Attempt 3: One Gate Level Less
=================================

This attempt changes the RTL, which was not edited here. Folding the
partition's port-side branch gate into the root's leg gate removes one
ICGx8DC (19 to 25 ps at SS) from the paths behind that gate, but the
latest sinks are the filter entries and the staging FIFO, whose gates are
not behind the branch gate. The judged insertion would fall by a few ps
at most. Merging the root's two ORs into one three-input OR would take
10 to 20 ps from every port clock sink. Neither brings the far partitions
within 350 ps.

6. Not Checked
==============

Flat timing in shift mode was run once on the layout of section 4. It
misses hold by 20.3 ps at SS and 21.6 ps at FF (24 and 104 endpoints), on
the staging FIFO's pointer synchronizers inside the partitions, against
16.8 and 26.2 ps (16 and 90 endpoints) at the start. Those paths belong to
the shift-mode constraints and were not worked on here. The whole
sign-off, GDS, DRC and LVS of these layouts were not run. 1c was routed only with the partition of attempt 2,
so its gain alone is not measured. The partition settings were compared
at the tree on the placed partition only; the kept setting was also
routed. The trunks were priced by the layout tool's estimate at the tree
and by extraction after routing; their routed layers and widths were not
read back from the database.

7. Attempt 4: Core Tree on the Integrated Layout
================================================

The integrated layout of RTL 4acc4eb, with the reset distribution of r16,
the top grid and east-strip macro placement of r13, the trunks of section
4 and the partition's shift constraints of r15, was built from synthesis
with the flow of 4acc4eb. It failed the clock insertion check on the core
clock, while flat timing passed in every mode. Every check of this section
used the constraints of 6678075.

::

   core_pll      drive SS     14193  510.1  568.8  547.9  58.8  611.4  u_write_builder.pending_entries_q[139]
   core_aon      parked SS    14193  500.2  558.9  538.0  58.8  599.7  u_write_builder.pending_entries_q[139]
   eth10g_clk_7  drive SS      9674  519.4  539.9  528.6  20.5  580.1  u_port7/u_fifo.g_entry[12].lower_q[28]

7.1 Cause
---------

The latest sinks are the write builder's flops on the east strip, behind
the egress branch gate. Their late clock path was read from the routed
database with its extracted parasitics and split at the core root's leg
gate, the root's output, and the egress gate's input and output. The
segments are given in the following table in ps at SS in drive mode,
against the r12 layout (RTL 0a0d59a, latest sink
u_write_builder.pending_entries_q[23]).

.. table::

   ==========  ===========  =====  ==============  ===========  ==========  =========
   Layout      To leg gate  Root   To egress gate  Egress gate  Below gate  Insertion
   ==========  ===========  =====  ==============  ===========  ==========  =========
   r12         64.5         92.5   162.8           25.2         248.2       593.2
   start       71.2         105.7  157.8           27.7         249.0       611.4
   list alone  68.0         92.4   131.0           27.4         237.8       556.6
   attempt 4   68.2         92.4   130.5           27.5         232.3       550.9
   ==========  ===========  =====  ==============  ===========  ==========  =========

Against r12 the root grew by 13 ps. Repair after the tree had left the
core root's leg gate and release AND at ICGx1 and AND2x4 in RVT, where r12
had ICGx2 and AND2x4 in LVT, so the root's size depends on the build. The
tree itself did not grow, but it was already the larger part. The core
root stands at x = 90 um by the west clock pins, and the egress gate at
x = 397 um drives 6,059 flops of the egress scheduler, the write builder
and the PCIe FIFO between x = 218 and 552 um. Below the gate the path to
the latest flop passed five buffers and a synthesized clock gate, among
them a BUFx6f driving 11 loads (59 ps slew) and BUFx4 leaves of 33 to
43 ps. The tree builder balances the rest of the tree to that branch, so
every top flop came out between 568 and 611 ps. The last two rows are the
fixes of section 7.2, at u_write_builder.batch_beats[3] and at
pending_entries_q[139].

7.2 Fix
-------

The top's tree list was BUFx4, BUFx6f, BUFx8 and BUFx12. It now takes
BUFx6f, BUFx8, BUFx12 and BUFx16f. The list holds for the whole core tree,
so it does not depend on where the egress and write-builder logic is
placed. The settings in the following table were compared on the placed
start layout, by the tree builder's report at SS before routing.

.. table::

   =================================================  ==============  =======
   Settings                                           Latency         Buffers
   =================================================  ==============  =======
   BUFx4 to BUFx12 (start)                            445.9 - 630.9   744
   the same, core root in LVT before the tree         455.3 - 638.5   744
   the same, core root at the spine centre            498.9 - 681.5   744
   BUFx8, BUFx12, BUFx16f                             448.3 - 616.5   632
   BUFx6f to BUFx16f                                  389.9 - 563.3   596
   BUFx6f to BUFx16f, core root in LVT before it      388.2 - 566.1   596
   =================================================  ==============  =======

The core root at the spine centre, where the plan puts it, was 50 ps
later. The east end is no nearer the west pin by it, and the 280 um from
the pin to the root then need buffers of their own.

The tree alone moved setup on the core clock from +58.8 to +12.2 ps in
drive at SS and hold from +5.9 to +0.3 ps at FF (flow of c50d675). The
data paths of the write builder's CRC update and of the register block to
the write builder's address adder came out 45 and 58 ps longer than at
the start, and on the second the write builder's capture clock came 61 ps
earlier while the register block's launch came 40 ps earlier. The repair
after the tree had read +39.3 ps of setup and +10.1 ps of hold, so routing
took about 27 and 10 ps. At the top this repair therefore aims at 40 ps
of setup and 15 ps of hold, where it aimed at 0 and 10 ps. The partition
keeps 0 and 10 ps.

Sizing the core root's gates to ICGx2, AND2x4 and OR2x6 in LVT before the
tree was also routed with the new list. It gave core_pll 549.7 ps and
core_aon 553.7 ps, but flat timing failed hold in shift at FF by 2.0 ps
(scan_in_port[15] to u_port3/u_out.beat_data[124], 1 endpoint) and setup
at SS was +12.1 ps, so it was not kept. In that build repair had already
chosen those sizes on its own.

7.3 Result
----------

The start layout's placement was kept and the top was rebuilt from the
tree with the new list and margins (flow of 862d8b0). The checks gave the
following, in ps at SS for insertion and setup, at FF for hold.

.. table::

   ================================  =========  ==========  =========
   Figure                            Start      List alone  Attempt 4
   ================================  =========  ==========  =========
   core_pll insertion, drive         611.4      556.6       550.9
   core_aon insertion, parked        599.7      561.6       555.3
   Core skew                         58.8       56.5        50.6
   Port clocks, worst                580.1      575.4       580.0
   Setup, drive                      +58.8      +12.2       +44.9
   Setup across partition pins       +84.8      +29.5       +69.3
   Hold, drive and parked            +5.9       +0.3        +2.7
   Hold, shift                       +2.4       +4.9        +5.6
   ================================  =========  ==========  =========

::

   core_pll      drive SS   14193  460.5  511.1  490.9  50.6  550.9  u_write_builder.pending_entries_q[139]
   core_aon      parked SS  14193  465.2  515.8  495.7  50.6  555.3  u_write_builder.pending_entries_q[139]
   clock_insertion: FAIL port insertion eth1g_clk_7 580.0 ps against 350 ps in parked SS
   at u_port7/u_fifo.g_entry[12].lower_q[28] (over on 16 of the port clocks)
   flat_timing: PASS no negative setup or hold slack and no unconstrained endpoint in
   drive, parked, shift at SS, FF

The core clock meets its 600 ps with 45 to 49 ps in hand in both modes.
The port clocks were not worked on. Their trunks and roots read the same
at the tree stage within 0.3 ps, but after routing single port clocks
moved by up to 10 ps either way (eth1g_clk_7 570.0 to 580.0 ps, eth1g_clk_6
515.6 to 510.9 ps), from the routes of the trunks, and the worst stays at
580 ps. Setup and hold keep positive slack in every mode but stay below
the start by 14 ps and 3 ps. The router left no DRC fault.

7.4 Not Checked
---------------

The fix was routed on one placement only, so the spread between builds of
the new list is not known. The whole sign-off, GDS checks, IR drop and
idle power of this layout were not run. The new list builds 148 buffers
fewer but larger ones, and its effect on the idle power of r10 was not
measured.
