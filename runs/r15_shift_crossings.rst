..
   ==========================================================================
   r15_shift_crossings.rst : partition crossings in shift, flat timing
   ==========================================================================

=====================================
r15 Partition Crossings in Shift Mode
=====================================

The flat timing check on the layouts of r11 and r12 failed in shift only.
The partition was then rebuilt three times from the RTL of 0a0d59a, with
the constraints of 76b9b17 (r15a), 18a2e5b (r15b) and 2ea9457 (r15c). The
top was rebuilt from synthesis on the views of r15a and of r15b. After
each build the flat timing check ran on both levels, and the partition's
sign-off ran its timing group alone.

1. Failing Paths
================

Before the change, hold failed on 90 endpoints at FF and 16 at SS. All of
them are synchronizer first stages inside the partitions on the crossing
from port_clk to core_clk (port_running, the staging FIFO's write pointer
and the acknowledge toggle). The worst path at FF is shown below.

.. code-block:: text

   Startpoint: u_port2/port_running$_SDFF_PP0_ (clocked by scan_clk)
   Endpoint: u_port2/u_out.u_sync.sync_stage1[1]$_DFF_P_ (clocked by scan_clk)
   163.4 ^ clkbuf_leaf_0__017114_/Y          last top buffer before port_clk
   279.0 ^ u_port2/port_running$_SDFF_PP0_/CLK
   327.6   data arrival time
   255.2 ^ g_port_gate[2].u_gate.u_icg/GCLK   branch gate before core_clk
   337.5 ^ u_port2/u_out.u_sync.sync_stage1[1]$_DFF_P_/CLK
   353.8   data required time
   -26.2   slack (VIOLATED)

2. Cause
========

In shift both clock pins of the partition carry scan_clk, core_clk through
the core root at the spine centre and a branch gate, and port_clk through
the port root beside the partition. On the r12 top core_clk arrived 75 to
154 ps after port_clk at every instance (late against early). The
partition's constraints took hold off between its two clocks in every
mode, since they are asynchronous in drive and parked, so its shift hold
repair never saw these paths and its own sign-off passed them. Only the
flat check, which times the top's single scan_clk through both roots,
found them.

3. Fix
======

In shift the partition keeps the hold check between core_clk and port_clk
and is given the top's skew between its pins (darkhan-mbx Block
Specification, section 10.2). flow/shift_latency.tcl measures the early
and late scan_clk arrival at both pins of all eight instances on the
routed top, at SS and FF, and writes constraints/mbx_port_shift_latency.sdc.
The shift constraints set the midpoint of the worst differences as
core_clk's source latency and cover the rest with a hold uncertainty
between the two clocks, so the one view is repaired against the worst
instance in both directions. Hold on the crossings into scan flops' D
pins is cut in shift, as SE holds those flops on SI, so that the staging
FIFO's read path is not padded. The drive and parked constraints are
unchanged.

r15a took its bound from the r12 top (153.7 ps port to core, -16.3 ps
core to port). On the r11 partition these constraints show the fault,
with hold from port_clk to core_clk at -96.9 ps at FF and -27.5 ps at SS
(8 and 7 endpoints) and from core_clk to port_clk at -16.6 ps at FF. The rebuilt partition passed alone and flat, but two
faults remained. The full false path at the scan D pins also took away
the set_max_delay bound of 286 crossing endpoints, which the sign-off's
constrained check failed:

.. code-block:: text

   FAIL  constrained  25 of 26 items passed
         fail crossings/shift: core_clk to port_clk: no bound on the paths to
         resp_err$_DFFE_PP_/D, resp_rdata[0]$_DFFE_PP_/D and 111 more; port_clk
         to core_clk: no bound on the paths to u_out.beat_abort$_SDFF_PP0_/D,
         u_out.beat_chan[0]$_SDFF_PP0_/D and 171 more

The top rebuilt on r15a's partition also moved the worst core to port
difference to -2.8 ps, outside the bound. r15b therefore cut only hold at
the scan D pins, took its bound from the r15a top, and added 20 ps to
each direction for the next top build. The top rebuilt on r15b came
within that bound by 30.1 ps (port to core, 125.3 ps) and 28.4 ps (core
to port, -11.2 ps). The hold cut at every scan D pin, however, also cut
the hold of the partition's ports in shift:

.. code-block:: text

   FAIL  constrained  25 of 26 items passed
         fail port_hold: 81 ports are timed against a clock for setup, with
         hold cut (give an asynchronous one a set_max_delay): beat_credit,
         cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3] and 76 more

r15c cuts hold at a scan D pin only from the other domain's clock. Its
partition came out identical to r15b's (routed DEF, netlist, parasitics
and the three timing views), so the r15b top and its flat timing stand
for r15c.

4. Results
==========

The flat timing summary before and after is given in the following table,
as worst slack in ps with the count of failing endpoints.

.. table::

   ======  ======  ==========  ==========  ========  =======  ==========  =========
   Mode    Corner  Setup, r12  Hold, r12   Setup, a  Hold, a  Setup, b/c  Hold, b/c
   ======  ======  ==========  ==========  ========  =======  ==========  =========
   drive   SS      +54.7       +31.8       +61.8     +32.2    +5.3        +27.4
   drive   FF      +324.3      +6.7        +328.6    +9.3     +347.3      +7.1
   parked  SS      +202.0      +31.8       +181.1    +32.2    +186.1      +27.4
   parked  FF      +562.6      +8.4        +531.7    +9.3     +526.7      +7.1
   shift   SS      +800.0      -16.8 (16)  +798.8    +22.1    +799.9      +27.4
   shift   FF      +949.8      -26.2 (90)  +949.2    +5.2     +949.8      +7.1
   ======  ======  ==========  ==========  ========  =======  ==========  =========

The r15b drive setup figure is a path of the top's own (chan_state's
state macro, read data to write data), which had +54.7 ps on the r12 top
and +61.8 ps on r15a's, so it moves with the top's build and not with the
partition. After the change the worst shift hold paths are the top's own
output and scan paths, not crossings. No endpoint was unconstrained in any run.

The partition's shift hold repair found no violation on r11 and now
repairs the crossings, as given in the following table. Cells exclude
fillers and taps.

.. table::

   =============================  ======  ======  ============
   Partition                      r11     r15a    r15b and c
   =============================  ======  ======  ============
   Shift endpoints before repair  0       16      16
   Hold buffers, shift session    0       79      103
   Hold buffers, routed           2,009   2,085   2,111
   Cells, routed                  29,898  29,974  30,000
   =============================  ======  ======  ============

The partition's sign-off timing group (corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, with the port budgets) gave
the results in the following table.

.. table::

   ===========  ===================  ===================  ===================
   Check        r15a                 r15b                 r15c
   ===========  ===================  ===================  ===================
   slack        pass, setup +74.4,   pass, setup +74.0,   pass, setup +74.0,
                hold +8.3 ps         hold +8.5 ps         hold +8.5 ps
   constrained  fail, crossings      fail, port_hold      pass, 26 items
   exceptions   pass                 pass                 pass, 11 exceptions
   others       pass                 pass                 pass
   ===========  ===================  ===================  ===================

In r15c every mode passes at SS, TT and FF. Shift holds +32.0 ps at SS
and +8.5 ps at FF, and its worst path is no crossing. Timed with the
routed partition's own parasitics under the shift bound, the crossings
hold +14.0 ps from port_clk to core_clk and +22.3 ps from core_clk to
port_clk at FF.

5. Not Checked
==============

The whole sign-off of either level was not run. The bound holds for the
tops built here. A new top tree, such as one from changes to the clock
tree or floorplan scripts, calls for the latency file to be written again,
and for the partition to be rebuilt if the new figures lie outside the
bound. FF is held to the SS difference plus the margin, 73 to 84 ps more
than the two tops needed there, which costs some of the 103 buffers.
