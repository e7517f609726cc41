..
   ==========================================================================
   r06_top_route.rst : top level from placement to GDS
   ==========================================================================

===========================
r06 Top Level Routed to GDS
===========================

The top was synthesized with the partition as a hard block (its LEF and
one Liberty view per corner from r05), placed, given its clock trees,
repaired, routed and merged to GDS. The RTL was that of 277ab63.

.. table::

   ==========================  =====================================
   Figure                      Value
   ==========================  =====================================
   Synthesized cells           51,515
   Placed cells                74,422, 17,810 taps, 30 macros
   Die                         576.1 x 268.4 um
   Placed WNS, core_pll        +51.1 ps (SS, drive)
   Placed WNS, pcie_clk        +249.1 ps
   Placed WNS, port clocks     +572 ps or more
   Routed WNS / TNS, setup     0 / 0 (the flow's own report, SS)
   Routed WNS / TNS, hold      0 / 0
   Global route overflow       2 tracks on 2 edges (60 before repair)
   Router DRC                  0 (2,757 in the first pass)
   Antenna violations          0
   ==========================  =====================================

Global routing started with heavy overflow (44,232 tracks on the first
routes), nearly all of it across the spine, where the ring bank columns
and the centre logic share the channel between the two partition rows.
It fell to 2 tracks after rip-up, and the detailed router ended clean, so
the run went on to GDS. The spine is the first place to widen if later
changes add wiring.

The first whole sign-off of the top was run on this layout and stopped
during its DRC pass, after 145 of 314 windows. Its verdict per check is
kept in excerpts/darkhan_mbx_signoff.txt. Placement, grid, equivalence
with the synthesized netlist, the RTL comparison, LVS, parasitics,
electrical rules, macros, power, routing, constraints and exceptions
passed. The misses are listed in signoff/pending with their figures.

.. table::

   ===================  ================================================
   Check                Miss
   ===================  ================================================
   size                 54,661 cells against 48,000
   slack, drive/parked  -239 ps setup, reg_req into reg_block (18 ends)
   slack, parked        -17 ps hold, reg_block acknowledge synchronizer
   slack, shift         -490 ps hold and -433 ps removal on synchronizer
                        first stages, where every domain runs on scan_clk
   ir                   4.01 % VDD, 3.37 % VSS at the PCIe FIFO macros
   clocks               508 ps port skew on scan_clk in shift (500)
   gatesim              a staging FIFO assertion fires from a random
                        start state
   crossings            8 stopped-clock flags not yet listed (now listed)
   structure            reg_addr[1:0] unread (now listed with a reason)
   ===================  ================================================

The setup miss comes from hold buffers that the flow put on the register
port inputs while it timed core_aon's arrival at a core_pll register. The
shift-mode hold misses follow from timing every crossing as one clock in
shift mode. The drop is at the east strip, where four FIFO macros stand
side by side under a sparse macro grid. Flat timing across both levels was
not run.
