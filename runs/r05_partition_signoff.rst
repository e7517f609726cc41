..
   ==========================================================================
   r05_partition_signoff.rst : first whole sign-off of mbx_port
   ==========================================================================

=========================================
r05 First Whole Sign-off of the Partition
=========================================

The partition was taken from its placed database through the clock tree,
timing repair with the constraints read again after the tree, global and
detailed routing, antenna repair, fill and the GDS merge, and then signed
off whole in all three modes. The RTL was that of aee4ece. The verdict was
SIGNOFF FAIL. The report's verdict per check is kept in
excerpts/mbx_port_signoff.txt (written from the run's report.json).

Every layout and timing check passed. The table gives the main figures.

.. table::

   ==================================  ==================  ==================
   Figure                              Measured            Limit
   ==================================  ==================  ==================
   Setup slack, drive, SS              +140.5 ps           0
   Hold slack, worst corner (FF)       +7.8 ps             0
   Setup slack, parked / shift, SS     +1,374 / +3,429 ps  0
   Clock latency (both clocks)         233 ps              350 (port clock)
   Clock skew                          29 ps               80
   Port register skew, core_clk        2.0 ps              55.6
   Clock pin slew, TT                  30.8 ps             60
   Utilization after repair            74.1%               none
   DRC, LVS                            0, clean            0
   ==================================  ==================  ==================

The misses and their causes follow.

* design, bench, coverage, mutants, gatesim, power and ir could not run,
  because the partition's design file had no bench. It now takes the top's
  bench with u_port0 as its instance, which the next run will use.
* structure: rx_tkeep[0] and scan_mode are read by no cell. Both are now
  listed with their reasons.
* record: runs/signoff.csv has no row yet. It is written by a run with
  --record once the run passes.

The clock latency of 233 ps is the partition's share. The top adds its
root and tree to it, and flat timing of both levels, which would measure
the whole insertion, was not run.
