..
   ==========================================================================
   r02_first_placement.rst : first placement of both levels
   ==========================================================================

========================================
r02 First Placement of Partition and Top
========================================

Both levels were synthesized, floorplanned, gridded, scan-swapped, stitched
and placed at 900 MHz with the flow's SDC (scan inputs free), then timed at
SS in drive mode with OCV derates, uncertainty and placement parasitics.

.. table::

   ===========  ===========  =========  ==============  ===================  ==============
   Level        Synth cells  Registers  Placed cells    Outline (um)         WNS (ps)
   ===========  ===========  =========  ==============  ===================  ==============
   mbx_port     25,575       9,976      26,697 + 964    121.5 x 67.0, 58%    core +154.5,
                                        taps                                 port +340.8
   darkhan_mbx  51,545       12,549     73,719 + 30     576.1 x 268.4        core_pll +63.1,
                                        macros                               pcie +209.6
   ===========  ===========  =========  ==============  ===================  ==============

Both levels meet setup at placement, which the trial netlist asked to come
within about 5% of the period. The placed partition netlist was proved equal
to its RTL, and the early sign-off checks passed on both levels (partition
on its placed DEF, top on its synthesized netlist).

The top synthesizes to 51,545 cells, over the 48,000 that the size check
allows (1.5 times the planned 32,000). Two causes dominate: the eight
per-port batch queues in egress_sched (about 15,000 cells) and one inverter
per register (about 13,000), because every ASAP7 flop has only a QN output
and synthesis keeps register polarity for the equivalence proof. A
non-collapsing queue with valid bits was tried and came out larger (15,784
against 15,324 cells), so the collapsing queue stays. The miss is listed.

The scan chains are unbalanced (partition chains of 4,827, 4,826, 143 and
142 flops), because each chain is tied to one clock domain. That is left for
the scan work.
