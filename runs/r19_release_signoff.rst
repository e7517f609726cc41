..
   ==========================================================================
   r19_release_signoff.rst : whole sign-off of the frozen RTL, release 1.0
   ==========================================================================

=====================================
r19 Release Sign-off
=====================================

Both levels were built from a clean checkout of f7aa1c7 (RTL 489bbb0) by
``make signoff THREADS=8``. The flows of both levels took 13 minutes. The
partition's sign-off then failed only its record check, since the frozen
RTL moved seven of the figures recorded in runs/signoff.csv. The top's
sign-off could not read its netlist and stopped its DRC on a full disk.
The checkout was then moved to 60b4430, which changes only the top's
clock trunk script, and the top was built again from placement. Both
levels were signed off again on those layouts, each with ``--record``,
and the project's own checks ran on them (``make signoff-checks``).

1. Failures of the First Run
============================

The netlist that the top's flow wrote named 85 trunk buffers and their
output nets alike. A Verilog module keeps nets and instances in one name
space, so the sign-off's reader stopped:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 24 s
           error run: yosys exited with 1: .../layout/final.v:292270: ERROR: Cannot add cell
           `\clock_near_eth10g_clk_0' because a signal with the same name was already created

The trunk script now names each output net with the suffix ``_out``
(60b4430), and the rebuilt netlist has no name in both spaces. The DRC
windows ran out of disk space (``errno=28``), which was freed before the
second run. The partition's record check failed on figures that the
change of RTL moved:

.. code-block:: text

   fail bench_brief_delivered_gbps: 38.4, recorded as 37 (within 0.74)
   fail power_mw: 0.61214, recorded as 0.55784 (within 0.0112)
   fail setup_slack_ns: 0.10928, recorded as 0.07506 (within 0.0222)

2. Partition
============

``signoff run signoff/mbx_port.toml --record`` on the partition's layout
ended ``SIGNOFF PASS mbx_port: 26 passed``. Its main figures are given in
the following table.

==================================  ================================================
Figure                              Value
==================================  ================================================
Setup, drive SS                     +109.3 ps (cfg_addr[4] to u_out.cfg_rdata[0])
Hold, every mode, FF                +7.6 ps
Static IR drop                      0.073% VDD, 0.069% VSS (limit 0.5%)
Coverage, lines and branches        100%, 100%
Mutants, all and control            27 of 30, 16 of 20
Gate-level runs                     24 of 24 items from seeds 1 to 3 and all ones
Cells                               25,407 synthesized, 30,366 placed
Outline                             121.292 x 66.861 um (8,109.7 um2)
DRC and LVS                         0 violations, clean
==================================  ================================================

3. Own Checks
=============

The project's own checks ran on the second layouts of both levels. Their
results are given in the following table.

==================  =======  ===========================================================
Check               Verdict  Figure
==================  =======  ===========================================================
flat_timing         pass     setup +8.5 ps (drive SS), hold +3.2 ps (FF), shift hold
                             +6.9 ps (FF), 0 unconstrained endpoints in every mode
clock_insertion     miss     core_pll 604.6 ps (limit 600, skew 51.1 ps), core_aon
                             584.0 ps; port clocks 399.8 to 576.4 ps (limit 350, skew
                             23.0 ps)
slvt_share          pass     0.00% of 354,088 cells
idle_power          pass     11.77% (4.797 of 40.775 mW), 1,455,673 pins annotated
scan_shift          pass     44 of 44 chains
reset_four_state    pass     0 unknown control outputs in rtl, synthesized and routed
pulse_width         pass     31 leg pairs at their limits, 100 switches each way
==================  =======  ===========================================================

The core clock passed at 550.9 ps on the layout of r14's fourth attempt,
before the long-message RTL. The write builder grew with that change, and
its latest register at the east end is now clocked 4.6 ps past the limit.
The port clocks stay over their limit after three attempts (r14).

4. Top
======

``signoff run signoff/darkhan_mbx.toml --record`` on the top's second
layout took 70 minutes and ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1018 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: port_clk_sel[4]
   ERROR ir           0 of 2 items passed, 1208 s
           error drop/VDD: power.sources: ['M9', 569.83, 267.309] lies on no wire of VDD
   FAIL  mutants      1 of 2 items passed, 4191 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL darkhan_mbx (not signed off): 24 passed; failed: mutants, ir, electrical; open: size

Every timing check passed in all modes and corners (setup +16.9 ps in
drive at SS, hold +4.7 ps at FF), as did DRC (0 beyond the stock
markers), LVS, equivalence, the RTL comparison, crossings, the gate-level
runs (24 of 24 items), coverage (99.66% of lines, 99.23% of branches) and
the levels check on the partition's passing run. The die is 575.154 x
268.110 um (154,204.5 um2, goal 156,300), and the count is 58,475 cells
against the bar of 48,000, an open row.

The three failures have these causes:

* IR drop. The bumps in signoff/darkhan_mbx_bumps.toml were made from the
  grid of the earlier, 0.27 um taller die, so the top row of bumps lay
  off the straps. They were written again from the release grid (make
  bumps-darkhan_mbx), and make signoff now writes them from the layout it
  signs off. The IR check alone on the same layout then passed:
  0.618% on VDD (4.33 mV at u_pcie_fifo.g_data_ram[1]) and 0.448% on VSS.
* Electrical. buffer_ports gave port_clk_sel[4] an input buffer, which
  timing repair in placement replaced by a rebuffer beside a direct load,
  and the repair after the tree removed. The dont_touch on the input
  buffers did not hold through that. A scripted ECO stage that buffers
  every such port on the routed database is the fix, and it is not built.
* Mutants. The bench of this run caught 24 of 30. Two test parts added
  afterwards (41bf969, over_limit and bad_two of test=formats) catch
  mutants 12 and 27, and CI at 3f65ddf counts 26 of 30 and 17 of 20. The
  survivors 0 (bit 29 of a drop counter), 3, 7 and 23 have no test yet.

The whole top run was not repeated with the new bumps and the new bench.

5. Hand-off Views
=================

``make handoff`` on the release layouts passed in 2 minutes. It wrote
every view of both levels and found each Liberty view written at one
corner:

.. code-block:: text

   handoff: mbx_port     clock to beat_valid     SS   281.25  TT   200.45  FF   154.43 ps
   handoff: darkhan_mbx  clock to pcie_tx_valid  SS   766.14  TT   559.07  FF   441.24 ps
   handoff: every view of both levels is present, one corner a view
