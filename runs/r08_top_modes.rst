..
   ==========================================================================
   r08_top_modes.rst : top timing in parked and shift modes
   ==========================================================================

==============================
r08 Top Timing in Every Mode
==============================

The first whole sign-off of the top (r06) missed timing in all three modes.
Three causes were found in the reports and the flow's own logs, and each
was fixed in the flow and constraints (c3d6632). Runs a and b are the
top's sign-off timing groups on layouts routed from the same RTL (9bc0f55's
parent for the partition); run c adds clock gating at the top.

.. table::

   =========================  ============  ============  ============  ============
   Check (worst, ps)          r06           r08a          r08b          r08c
   =========================  ============  ============  ============  ============
   setup, drive, SS           -239          pass          pass          pass
   setup, parked, SS          -221          pass          pass          pass
   hold, parked, FF           -17           pass          -1.5          see r10
   hold, shift, SS            -490 (766)    -240 (129)    pass          see r10
   removal, shift, SS         -433          -149          pass          see r10
   port buffers               pass          2 missing     pass          pass
   =========================  ============  ============  ============  ============

Register port setup. In the layout tool, the mean arrival of core_aon was
taken at a core_pll register behind the core root's held-off core_aon leg,
which has no core_aon latency. The register port's input delay was then
counted from time zero, so hold repair put 17 buffers (about 1.6 ns) on
each input, and setup failed. The flow's constraints now name a register
of the register block as the port's reference:

.. code-block:: text

   before   0.0    0.0 ^ outstanding[6]$_DFF_P_/CLK   (reference, no core_aon arrival)
   after  380.5  380.5 ^ input external delay          (u_reg_block.request_we)

Parked and shift hold. The flow's constraints hold the drive-mode legs, so
no hold repair saw the parked and shift clocks. Hold is now repaired in a
session of its own for each of the two modes after the tree
(flow/hold_modes.tcl), which put 79 buffers in parked and 47 in shift. In
shift the worst endpoints were scan inputs of the partitions and reset
synchronizers, whose scan_clk reached the roots through chains of slew
buffers (about 1 ns to the port roots' scan gates), since the flow did not
create scan_clk. The flow now creates it, exclusive with the functional
clocks, and the tree builder buffers it to the roots. Paths into scan
flops' D pins are cut in shift, since SE at 1 deselects D (the Liberty
next state reduces to !SI).

Port buffers. Buffer removal during repair took the input buffers of
port_clk_sel[0] and [1]; the port buffers are now kept with dont_touch.

One parked hold endpoint at FF (resp_rdata[30] to reg_rdata[30], -1.5 ps)
was left in r08b. A hold margin of 20 ps in the mode sessions put 3,495
buffers into the spine and the router then left 841 violations, so the
margin stays at 10 ps.
