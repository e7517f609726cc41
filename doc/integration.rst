..
   ==========================================================================
   integration.rst : darkhan-mbx notes for chip integration
   ==========================================================================

=============================
darkhan-mbx Integration Notes
=============================

1. Design
=========

darkhan-mbx is handed over as one hard macro, darkhan_mbx, which holds
eight instances of the hardened partition mbx_port (u_port0 to u_port7)
and 22 SRAM macros. It is built in ASAP7 and signed off at SS (0.63 V,
100 C) for a 900 MHz core clock. One netlist and one layout serve the
three modes: drive, parked and shift. The function, clocking and budgets
are given in the darkhan-mbx Block Specification, and every port and
register in the darkhan-mbx Interface Specification. The measured
switching and idle-power results are in the darkhan-mbx Switching and
Power Results.

Both levels are the layouts of r32, built by make from the repaired RTL
of 3c489a0, which carries ECO 1's gate, in the outlines of the RTL
freeze, and built again file for file in r33. The partition passes sign-off. The top's sign-off in r33 passed 21
checks and had not ended when this document was written. The
figures of this document name the runs that made them. With the own check of the port clocks' insertion missed, the
design as a whole is not signed off. The misses that
remain are listed in section 10.

2. Outline and Pins
===================

2.1 Outline
-----------

The outlines and layers of both levels are given in the following table.
The outlines are those of the RTL freeze, which the layouts of r27 keep
for the repaired RTL (Block Specification, section 13).

===========  ==================  ===============  ===============
Level        Outline (um)        Signal layers    Supply pins
===========  ==================  ===============  ===============
darkhan_mbx  575.154 x 268.110   M1 to M7         M9 straps
mbx_port     121.292 x 66.861    M1 to M5         M5 straps
===========  ==================  ===============  ===============

The partitions of the north row are placed unrotated, and those of the
south row are mirrored about the x axis (MX).

The abstract of darkhan_mbx blocks M1 to M9 over its whole outline, so
the chip routes no wire across it. M8 and M9 carry only the block's own
supply mesh.

2.2 Pin Sides
-------------

Signal pins lie on M4 on the west and east edges and on M5 on the north
and south edges. Each edge carries the pins given in the following table.

=====  =================================================================
Edge   Pins
=====  =================================================================
West   Every clock input, core_clk_sel, port_clk_sel, every reset, the
       register port, scan_mode, scan_en, scan_in_top and scan_out_top
East   The PCIe posted-write stream (pcie_tx_*)
North  Port streams 0 to 3 (rxP_t*), each over its own partition in port
       order from west to east, with that partition's scan_in_port and
       scan_out_port bits 4P to 4P + 3
South  Port streams 4 to 7 and their scan bits, in the same way
=====  =================================================================

Inside the top, each partition has its stream pins on the edge that faces
the die edge, its beat and configuration pins on the edge that faces the
spine, and its clocks, port_rst_n, core_rst_n and scan pins on its west
edge.

3. Power
========

The chip feeds M9 through a bump array. Each bump is a 16 um pad that
stands on a crossing of an M9 strap and an M8 strap of its own rail, so
its current enters both layers of the mesh at once. The grid is given in
the following table.

=======================  ==========  ==========  ===================================
Layer                    Width (um)  Pitch (um)  Use
=======================  ==========  ==========  ===================================
Bumps, each rail         16 pad      35          136 VDD and 128 VSS, VSS halfway
                                                 between VDD across the straps
M9 straps, each rail     2           35          VDD first, 6.5 um from the east
                                                 edge
M8 straps, each rail     2           8.75        The widest strap that M8 takes
M6 and M7 over the       0.288,      2.7         Joined to every M8 strap that
register-file macros     0.544                   crosses them
M6 and M7 elsewhere      0.288,      10.8
                         0.544
=======================  ==========  ==========  ===================================

The bump pitch is set by the ring bank columns, which draw about
2.85 W/mm2. The PCIe FIFO and channel state macros draw 6.4 and
7.1 W/mm2, so they have the denser M6 and M7 grid of their own. The four
PCIe FIFO macros are spread over the east strip, one in each quarter of
the die height.

The static IR drop limit of 3% of the SS supply (18.9 mV) is shared
between the levels, because their drops add. The shares and the macro
powers that the analysis assumes are given in the following table.

=====================================  ================  ======================
Item                                   Value             Measured (run)
=====================================  ================  ======================
IR drop inside a partition             0.5% (3.15 mV)    0.073% VDD (0.513 mV),
                                                         0.069% VSS (r21
                                                         sign-off)
IR drop at the top                     2.5% (15.75 mV)   0.77% VDD, 0.76% VSS (r21
                                                         sign-off)
Ring bank (fakeram_256x128), 16        4 mW each
Channel state (fakeregfile_128x64), 2  2 mW each
PCIe FIFO (fakeregfile_64x64), 4       1.5 mW each
=====================================  ================  ======================

In r13 the sign-off reported the top's drop as 0.62% on VDD, at a PCIe
FIFO macro, and 0.47% on VSS, at a clock leaf buffer. The drop at the
chip's bumps and package comes on top of these figures.

4. Clocks
=========

4.1 Clock Inputs
----------------

Every clock enters on the west edge. The clocks and their use in each
mode are given in the following table.

============  ===========  ===========  ================  ==================================
Clock         Frequency    Period       Modes             Source
============  ===========  ===========  ================  ==================================
core_pll      900 MHz      1.111 ns     drive             SoC PLL
core_aon      225 MHz      4.444 ns     drive, parked     Always-on PLL, asynchronous to
                                                          all others
eth10g_clk_P  312.5 MHz    3.2 ns       drive             10GBASE-T1 MAC of port P
eth1g_clk_P   125 MHz      8.0 ns       parked            1000BASE-T1 MAC of port P
pcie_clk      500 MHz      2.0 ns       drive, parked     PCIe controller
scan_clk      100 MHz      10.0 ns      shift, and the    Scan shift clock
                                        roots' scan legs
                                        in every mode
============  ===========  ===========  ================  ==================================

In drive mode core_pll clocks the core and eth10g_clk_P port P. In
parked mode core_aon clocks the core and eth1g_clk_P port P. core_aon
clocks the register port in both functional modes, and in shift mode
scan_clk clocks every domain. The clock inputs of one mode run together,
and the deselected inputs may run or stop. pcie_clk may stop only while
pcie_rst_n is asserted.

4.2 Clock Selects
-----------------

Each root passes one of its legs to its domain, as the Block
Specification gives in section 7.2. The inputs that choose the leg are
given in the following table.

============  =============================  =====================================
Input         Root                           Leg chosen
============  =============================  =====================================
core_clk_sel  u_core_root                    1 core_pll, 0 core_aon
port_clk_sel  u_port_root0 to u_port_root7   Bit P set eth10g_clk_P, clear
                                             eth1g_clk_P
scan_mode     Every root                     1 scan_clk, 0 the functional leg
============  =============================  =====================================

core_clk_sel and port_clk_sel are asynchronous. Each leg samples the
select through a two-flop synchronizer on its own clock. The old leg
closes its gate first, and the new leg opens only after it has seen the
old leg's busy flag low through its own synchronizer, so the domain sees
a pause of a few cycles of both clocks and keeps its state. A select must
stay unchanged for at least 12 cycles of the slower of its two clocks
between changes (53.3 ns for core_clk_sel, 96 ns for a bit of
port_clk_sel). A port clock is switched between frames, and rxP_tready
is low until the port root passes the new clock (section 6.3).

If the old clock has stopped, the clock watch on core_aon declares it
stopped after 16 core_aon cycles (71.1 ns) without a change and releases
its leg, and the new leg then starts. The released leg is allowed again
only after its clock has run again and its own enable has been seen low.
A register write pending during a switch completes once the new clock
runs within 64 core_aon cycles of reg_req (Interface Specification,
section 11).

scan_mode hands every root over in the same way. The scan leg samples
scan_mode and the functional legs' busy flags on scan_clk, and each
functional leg waits for the scan leg's busy flag to be seen low. The
chip must keep core_aon and scan_clk running around every change of
scan_mode, let scan_clk run after a reset before scan_mode rises, and
stop scan_clk low. The cycle counts and the other scan_mode rules are
given in the Interface Specification, section 10.

The handover of both selects and of scan_mode was measured at every root
with no pulse under half the faster clock's period (r19, darkhan-mbx
Switching and Power Results, section 2).

4.3 Insertion Delay
-------------------

The clock insertion delays inside the block are part of its Liberty
views, which count from the clock pins. Both skew limits and the core
clock's insertion limit of 600 ps are met, and every port clock misses its
limit of 350 ps. The figures at SS measured in r21 are given in the
following table, in ps.

==================  ============  ============  ======  ==========
Clock               Drive         Parked        Skew    Limit
==================  ============  ============  ======  ==========
core_pll, core_aon  537.1         535.4         37.6    600, 100
Port clocks, worst  572.1 (p7)    574.6 (p7)    20.9    350, 80
Port clocks, best   398.3 (p4)    398.8 (p4)    20.9    350, 80
==================  ============  ============  ======  ==========

The buffers from the core_pll and core_aon pins to the core root and the
root's functional leg gates are SLVT cells (r20). The port clocks stayed
over their limit after three attempts (r14). Each port clock's insertion
is made up as given in the following table, for the partitions with the
shortest (u_port0, u_port4) and longest (u_port3, u_port7) trunks, in ps
at SS in drive mode. The parts come from r14, and the last column gives
the insertion of r21.

=========  ================  ==========  ========  =========  =========  =========
Partition  West pin to root  Root cells  Top tree  Partition  Insertion  Insertion
                                                              (r14)      (r21)
=========  ================  ==========  ========  =========  =========  =========
u_port0    96.1              84.5        0.6       227.7      408.9      423.7
u_port3    229.7             84.4        0.6       227.7      542.4      564.7
u_port4    73.0              84.7        0.6       227.8      386.1      398.3
u_port7    246.9             84.6        0.6       227.7      559.8      572.1
=========  ================  ==========  ========  =========  =========  =========

Every clock enters on the west edge, and each port root stands beside its
own partition's port_clk pin at the end of a buffered trunk. The pins of
the far partitions lie 476 to 505 um from their clock pins along the
spine, so their trunks alone take 230 to 247 ps. The partition's own tree
takes about 216 ps (228 ps in r14), because its port clock drives 9,664 flops, nearly
all of them behind 113 clock gates. The far partitions cannot meet
350 ps in this floorplan.

5. Resets
=========

Each clock domain has its own reset, asserted low and asynchronously and
released through a reset synchronizer in that domain. Every reset must
stay asserted for at least 16 cycles of each clock that it clears, and a
clock that is stopped does not count. The minimum lengths are given in
the following table, from the Block Specification, section 8.1.

============  ==========================================  ========  ========
Reset         Clocks that it clears                       Drive     Parked
============  ==========================================  ========  ========
aon_rst_n     core_aon                                    71.1 ns   71.1 ns
port_rst_n_P  Port clock P and the core clock             51.2 ns   128.0 ns
core_rst_n    Core clock, pcie_clk and every port clock   51.2 ns   128.0 ns
pcie_rst_n    pcie_clk and the core clock                 32.0 ns   71.1 ns
============  ==========================================  ========  ========

A clock root resets only while aon_rst_n and the reset of its own domain
are both asserted. The order at power-on is therefore as follows:

#. Assert every reset, with every clock input of the mode running.
#. Release aon_rst_n first. The roots then leave reset and start their
   selected legs while the domain resets are still asserted.
#. Keep each domain reset asserted until its root has run for the
   minimum length above, then release it. The domain leaves reset only
   after its synchronizer has seen two edges of its running clock.

Inside the block, each partition's core_rst_n pin comes straight from
the top's core_rst_n port, and its core_release pin from the top's core
domain reset synchronizer (u_core_domain_reset). The partition's core
side therefore leaves reset two core clock edges after the top's core
domain (Block Specification, section 8.4). Every reset synchronizer of
the core and port domains takes a reset port on its asynchronous pin,
and a condition held in flops enters its first stage as a release input
instead.

Releasing every reset together with no root running is outside the
specification. The PCIe domain then reads its synchronized command
pointer before it has been clocked (Block Specification, section 11).

The register port serves every request sampled from the third core_aon
rising edge after aon_rst_n rises. The status register shows each other
domain in reset until it has left it, and rxP_tready rises only when
port domain P and the core domain have both left reset. Each reset
asserted alone acts as the Block Specification gives in section 8.2.

6. Interfaces at the Pins
=========================

6.1 Register Port
-----------------

The register port runs on core_aon. An access is a one-cycle pulse on
reg_req, with reg_we, reg_addr and reg_wdata valid in the same cycle, and
it ends with a one-cycle pulse on reg_ack, which carries reg_err and the
read data. Only one access may be outstanding. An access ends with reg_err
at an unmapped address, in a domain in reset or with a stopped clock, at
the register port's timeout and while the crossing stays busy after it,
and in a partition window that still holds an access from a port clock
stop. The register map and the error cases are given in the Interface
Specification, sections 6.1 and 8.

6.2 PCIe Posted-Write Stream
----------------------------

The stream runs on pcie_clk with valid and ready. A posted write is
pcie_tx_len beats of 256 bits (1 to 8), marked by pcie_tx_first and
pcie_tx_last, with pcie_tx_addr, pcie_tx_len and pcie_tx_kind held over
the write. Its beats go out in consecutive cycles whenever pcie_tx_ready
is high, writes never interleave, and a descriptor write-back
(pcie_tx_kind 1) always follows the data that it lists. A PCIe reset cuts
a write at once. The controller shares pcie_rst_n and discards the cut
write. pcie_tx_valid is low from the instant that pcie_rst_n is
asserted, with or without pcie_clk, and for at least two pcie_clk edges
after it is released. The other stream outputs carry no meaning while
pcie_tx_valid is low. The host memory layout is given in the Interface
Specification, sections 7 and 9.

6.3 Port Streams
----------------

Each port stream is an AXI4-Stream input from its MAC on the port clock
of the mode. rxP_tready is low while port domain P or the core domain is
in reset, while scan_mode is high, and while port root P passes no edge
of the selected clock, after a change of port_clk_sel[P] or a stop of
that clock (Interface Specification, section 4). The block does not
back-pressure the MAC otherwise.

7. Scan
=======

The block has 40 scan chains: 8 of the top's own logic and 4 in each
partition. Every chain starts at a scan input port and ends at the scan
output port of the same index. The chains are given in the following
table, as the scan shift check measured them on the routed top in r19,
where 44 of 44 chains of both levels shift through.

===========================  ======  ==========  ========================  ========
Chain                        Flops   Polarity    Domain in function        Chains
===========================  ======  ==========  ========================  ========
scan_in_top[0] to [4]        2,591   inverted    Core                      5
scan_in_top[5]               2,586   true        Core                      1
scan_in_top[6]               297     inverted    core_aon                  1
scan_in_top[7]               642     true        pcie_clk                  1
scan_in_port[4P]             4,822   true        Port P                    8
scan_in_port[4P + 1]         4,822   true        Port P                    8
scan_in_port[4P + 2]         143     inverted    Core side of partition P  8
scan_in_port[4P + 3]         142     true        Core side of partition P  8
===========================  ======  ==========  ========================  ========

A chain marked inverted delivers the complement of its input pattern.
The flops with asynchronous reset (reset synchronizers, clock roots and
the clock watch's release flops) and the synchronizer stages are in no
chain. The levels of scan_mode and scan_en in each mode are given in the
following table.

======================  =========  =======  ==========================================
Mode                    scan_mode  scan_en  Clocks
======================  =========  =======  ==========================================
drive, parked           0          0        The functional clocks of the mode
shift                   1          1        scan_clk at every root
capture                 1          0        scan_clk at every root
======================  =========  =======  ==========================================

scan_en also holds every clock gate outside the roots open, so each scan
flop sees every scan_clk edge. Capture timing is not part of the sign-off
modes. The drive and parked constraints create scan_clk as well, because
it clocks the roots' scan legs in every mode. Their case analysis on
scan_mode closes every scan gate, so scan_clk reaches only the scan legs'
flops there.

8. Port Timing Budgets
======================

Every budget counts from the mean clock arrival at the block's own
registers of that clock, which the constraints name as a reference pin.
Inputs carry a minimum external delay of 0, and outputs drive 10 fF. The
external delays of each mode are given in the following table in ns, from
the top's port constraints.

===================================================  ========  =========  =========  =====
Ports                                                Clock     Drive      Parked     Shift
===================================================  ========  =========  =========  =====
Port streams, rxP_t* in and rxP_tready out           Port P    1.44       3.60       4.50
PCIe stream, pcie_tx_ready in and pcie_tx_* out      PCIe      1.00       1.00       1.00
Register port, reg_* in and out                      Register  1.78       1.78       1.78
Partition chains 4P and 4P + 1, scan in and out      Port P    1.28       3.20       4.00
Partition chains 4P + 2 and 4P + 3, scan in and out  Core      0.44       1.78       4.00
Top chains 0 to 5, scan in and out                   Core      0.56       2.22       5.00
Top chain 6, scan in and out                         Register  2.22       2.22       5.00
Top chain 7, scan in and out                         PCIe      1.00       1.00       5.00
scan_en in                                           scan_clk  held at 0  held at 0  5.00
===================================================  ========  =========  =========  =====

The register clock is core_aon, and the core clock is core_pll in drive
mode and core_aon in parked mode. In shift mode every clock of the table
is scan_clk. The port streams take 45% of the port period, the
partition chains 40% of their domain's period and the top chains 50%.

The asynchronous inputs (core_clk_sel, port_clk_sel, scan_mode and every
reset) carry no input delay. Each must reach its synchronizers within
one core clock period (1.11 ns in drive, 4.44 ns in parked and 10 ns in
shift), and it has no hold check. port_clk_sel and scan_mode also reach
rxP_tready through an AND and the port root's select mux, a path without
a budget, since they change only between frames or in a mode change.
scan_mode is held at 0 in drive and parked mode.

9. Hand-off Files
=================

``make handoff`` builds every view of both levels from their routed
databases into ``build/handoff/LEVEL/``, where LEVEL is mbx_port or
darkhan_mbx. Nothing built is kept in the repository. The files of each
level are given in the following table.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
LEVEL.gds                       Layout, with the cell and partition layouts merged in. The
                                SRAMs are black boxes of the kit
LEVEL.lef                       Abstract, pins and supply straps, every layer blocked
LEVEL.v                         Routed netlist, with partitions and SRAMs as instances
LEVEL_SS.lib, _TT.lib, _FF.lib  Timing view of one corner each, drive mode
LEVEL_SS.spef, _TT, _FF         Parasitics of the routed layout
LEVEL_MODE.sdc                  Constraints of drive, parked and shift, written flat at SS
                                with every query and reference pin resolved on this layout
constraints/                    The constraint files of each mode as sign-off reads them
logs/                           One log for each session that wrote a view
==============================  ==============================================================

Each timing view is written in a session with its corner alone, so the
fast view carries the fast clock-to-output. The views are written from
constraints without input drivers or derates, which the chip applies
itself. They leave out path exceptions with ``-through`` or ``-to``,
which can make an arc tighter than the constraints ask. The top's view
models drive mode. The partition's view is the same in every mode,
because its port clock comes from the top's root.

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same extraction. Sign-off extracts the layout again with its
own via resistances. The source constraints need the sign-off command's
helper for the mean clock arrival, which the flat files have already
resolved. In the flat files of the top the register port counts from its
own request register, as in the layout flow.

The target checks that every file is present and not empty, and that the
clock-to-output arc of one output (beat_valid for mbx_port, pcie_tx_valid
for darkhan_mbx) falls from SS through TT to FF, the FF arc below 80% of
the SS arc. It fails otherwise. The arcs are given in the following table,
in ps, from ``make handoff`` on the layouts of r32, which passed.

===========  ===============  ======  ======  ======  ======
Level        Arc              SS      TT      FF      Run
===========  ===============  ======  ======  ======  ======
mbx_port     beat_valid       246.3   177.4   138.7   r32
darkhan_mbx  pcie_tx_valid    673.5   492.1   389.5   r32
===========  ===============  ======  ======  ======  ======

``make handoff-selftest`` runs the same check on a copy with the
partition's SS view in place of its FF view and one mode file removed,
and passes only when the check rejects both.

10. Known Limits and Open Items
===============================

The items that stay open are given in the following table, each with its
figure and the run that measured it. The port clock insertion is the row
of the pending list at the release.

.. list-table::
   :header-rows: 1
   :widths: 30 30 15 25

   * - Item
     - Figure
     - Limit
     - Run
   * - Port clock insertion
     - 386.2 to 568.9 ps after three attempts. Every clock pin is on the
       west edge, so the far partitions' trunks take 230 to 247 ps (r21),
       and the partition's tree adds about 216 ps (section 4.3)
     - 350 ps
     - r14 and r33 own check clock_insertion
   * - A PCIe reset released before the PCIe root runs again after
       pcie_clk stopped
     - The core side of the PCIe FIFO leaves reset ahead of the PCIe
       side, and batches were counted as posted that were never sent.
       Hold the reset until STATUS shows pcie_clk running and 16 more
       core_aon cycles
     - section 8.1 of the Block Specification
     - Testbench
   * - Reset synchronizer outputs on asynchronous pins
     - Four, in pcie_tx, the clock roots and the clock watch. No run
       failed on them
     - none
     - r16
   * - A message of more than 476 bytes after short records of the same
       frame closed a mixed batch on its channel
     - The segment that meets the guard is refused, the channel is
       spoiled, and the whole message is dropped
     - design limit
     - Block Specification, section 11
   * - A streaming message whose ring stays full until the staging FIFO
       fills
     - The frame is aborted and counted in ABORTED, and none of its
       messages reaches the host
     - design limit
     - Block Specification, section 11
   * - A later segment that waits for its channel's batches while other
       ports wait too
     - Egress pulls the waiting channel's batches out of the close queue,
       but the pulls of all waiting ports share the PCIe stream. With all
       eight ports waiting for two batches each the last waits about 260
       core cycles against the staging FIFO's room of about 270, and a
       held message's express close can wait past 270 behind other ports'
       pulls, which aborts its frame
     - open
     - Block Specification, section 10.5; Design Review, row P7
   * - Express queue findings of the design review (rows E2, E3 and E5)
     - A pending close of a port with a deferred batch waits up to about
       360 core cycles, which happens more often since every settled batch
       waits while the deferred queue holds a batch of any port (row P8),
       a PCIe reset that finds a pending queue full stops egress
       until it ends, and a batch pushed in the core cycle of a PCIe
       reset's assertion can be miscounted
     - open
     - darkhan-mbx Design Review
   * - Flush closes of many batches at once
     - When traffic stops, all 128 batches can expire together, and the
       sweeper can fill the close queue to 144 and hold the grants of
       ports that are still busy
     - design limit
     - Block Specification, section 4.3
   * - A later segment refused at admission
     - No part of the message reaches the host. The records that the
       frame had already admitted on that channel are removed with it and
       counted nowhere
     - design limit
     - Block Specification, section 11
   * - Every reset released together with no root running
     - The PCIe domain reads an unclocked pointer, so aon_rst_n must be
       released first
     - design limit
     - Block Specification, section 11
