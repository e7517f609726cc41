..
   ==========================================================================
   r10_idle_power.rst : port-side branch gate and idle power
   ==========================================================================

===========================
r10 Idle Power
===========================

The idle power check (doc/checks.rst, section 1) first ran on the layouts
of r06 and measured idle standard-cell power at 27.8% of full load, against
the specification's 15%. The branch gates of the top closed as planned
(under 0.011 mW behind each), but the port side of every partition ran on
the free port clock: 0.67 mW a partition, and 3.35 mW in the partitions'
port clock trees.

The plan gates the port side on tvalid. The partition now has a port-side
branch gate (9bc0f55) whose enable flop samples rx_tvalid at the capturing
edge and stays set for a frame, an abort, a configuration access, a reset
or any pipeline work. 1,669 registers moved behind it. The top was clock
gated in synthesis as well (r09), which gates a further 5,423 register bits
on their enables. The check on the layouts of 0a0d59a:

.. code-block:: text

   clock tree core_pll          0.7564 mW idle   0.7564 mW load
   u_pcie_tx                    0.3555           0.5020
   clock tree pcie_clk          0.3465           0.3498
   idle_power: idle 3.977 mW, full load 36.465 mW, ratio 10.91 % against at most 15 %: pass

.. table::

   ==================  ==========  =========  ======
   Layouts             Idle        Full load  Ratio
   ==================  ==========  =========  ======
   r06 (277ab63)       11.361 mW   40.802 mW  27.84%
   0a0d59a             3.977 mW    36.465 mW  10.91%
   ==================  ==========  =========  ======

The figure is from zero-delay netlist runs at TT, so glitch power is left
out. Parked mode and other seeds were not measured.
