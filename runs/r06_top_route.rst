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

The whole sign-off of the top was started on this layout. It had not
finished (its DRC pass runs in windows over the full die) when this record
was written, so its verdict is not part of this record. Flat timing across
both levels, which is the only way to see the partition flops' clock
arrival against the top's, was not run.
