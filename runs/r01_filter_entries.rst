..
   ==========================================================================
   r01_filter_entries.rst : partition size against FILTER_ENTRIES
   ==========================================================================

==================================
r01 Partition Size and Filter Size
==================================

The partition was synthesized alone at the SS corner with core_clk at 1,111
ps and port_clk at 3,200 ps, once for each filter size. The plan asks for the
filter size within 16 to 48 that comes nearest 23,000 cells.

.. table::

   ==============  ======  =========  ===================  ===================
   FILTER_ENTRIES  Cells   Registers  core_clk slack (ps)  port_clk slack (ps)
   ==============  ======  =========  ===================  ===================
   16              17,685  7,571      +255                 +358
   32              20,607  8,755      +328                 +448
   48              23,506  9,939      +220                 +392
   ==============  ======  =========  ===================  ===================

48 entries come nearest, so FILTER_ENTRIES is 48. The count is below the
plan's estimate at 32 entries because the staging FIFO and the filter table
are written through clock gates and need no enable multiplexers. Slacks
here are by ideal clocks and fan-out wires, before placement. The worst port
path (45 cell levels) runs from the filter's output register through the
packer's write decision into the FIFO write register.
