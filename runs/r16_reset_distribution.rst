..
   ==========================================================================
   r16_reset_distribution.rst : core reset distribution and random starts
   ==========================================================================

============================
r16 Reset Distribution
============================

The gate-level check of the top in r12 (inputs at 6545a2a) failed from
every random start. Each run stopped at about 127 ns, at the first core
clock edges after the roots start, on the staging FIFO's read-side
Gray-step assertion:

.. code-block:: text

   test=resets seed=1
   [127000] %Error: stage_fifo.sv:267: Assertion failed in darkhan_mbx_tb.dut.u_u_port1.u_fifo: 'assert' failed.
   %Error: /work/main/rtl/stage_fifo.sv:267: Verilog $stop

The runs from all ones passed. The partition's core reset was the output
of the top's u_core_domain_reset, whose own asynchronous pin took
core_hold_n, the AND of two flops (u_core_reset's output and core_up).
Inside the partition this signal cleared u_core_reset and
u_core_reset_port on their asynchronous pins, and u_core_reset_port's
output in turn cleared the release synchronizer. An event-driven simulator
applies an asynchronous reset only when the pin falls. A synchronizer
output that starts low never falls, so the flops behind it keep their
start values until their first clock edge. The partition's core_ok then
read high at that first edge, rd_clear was low, and the assertion compared
a random rd_gray with a random rd_pointer. In silicon the reset acts by
level, so the fault lay in the structure and not in the chip.

1. Audit
========

Every asynchronous reset pin of both levels was traced back to the reset
ports. The following table lists each one with what stands between it and
the ports.

.. table::

   ==========================================  ===========================  ==========================  =========
   Asynchronous pin                            Driven by                    Between it and the ports    After r16
   ==========================================  ===========================  ==========================  =========
   Top u_core_reset                            core_rst_n                   nothing                     as before
   Top u_pcie_reset, u_pcie_down_reset         pcie_rst_n                   nothing                     as before
   Top u_core_domain_reset                     core_hold_n                  u_core_reset output and     fixed
                                                                            core_up
   u_reg_block u_aon_reset, u_core_aon_reset   aon_rst_n                    nothing                     as before
   u_pcie_fifo u_pcie_up                       pcie_rst_n                   nothing                     as before
   u_pcie_tx u_core_up                         core_hold_n                  u_core_reset output and     open
                                                                            core_up
   Clock roots, u_leg_reset                    aon_rst_n OR domain reset    gates only                  as before
   Clock roots, leg flops enable_q, busy_q     u_leg_reset output           one synchronizer            open
   u_clock_watch u_aon_reset, u_divider_reset  aon_rst_n                    nothing                     as before
   u_clock_watch u_release_reset               aon_rst_n OR domain reset    gates only                  as before
   u_clock_watch divider                       u_divider_reset output       one synchronizer            open
   u_clock_watch release_q                     u_release_reset output       one synchronizer            open
   Partition u_port_reset                      port_rst_n_p                 nothing                     as before
   Partition u_core_reset, u_core_reset_port   top core_domain_rst_n        u_core_domain_reset output  fixed
   Partition release synchronizer              u_core_reset_port output     two synchronizers in a row  fixed
   ==========================================  ===========================  ==========================  =========

No clock watch condition enters a reset synchronizer. The open rows lie in
pcie_tx, clock_root and clock_watch. The flops behind them keep their
start values only until the first edge of their own clock after the reset
ports fall, and none of them caused a failure in the runs of section 3.

2. Change
=========

A new wrapper, reset_release, is a reset synchronizer whose first stage
takes a release input on its data pin. Its asynchronous pin takes a reset
port. The three rows marked fixed now use it, and the partition gains a
pin:

* the top's u_core_domain_reset takes core_rst_n, with core_hold_n as the
  release input,
* the partition gets a core_release input, driven by the top's
  u_core_domain_reset, while its core_rst_n pin now comes straight from
  the top's core_rst_n port,
* the partition's u_core_reset and u_core_reset_port take core_rst_n, with
  core_release as the release input,
* the partition's release synchronizer (u_release_sync) takes core_rst_n,
  with the core side's port release, qualified by u_core_reset_port's
  output, as the release input.

Assertion is unchanged, since each former derived reset fell only after
core_rst_n had fallen, through asynchronous clears alone. Release is
unchanged too. Each first stage now loads 1 at the first edge after the
condition that used to release its pin holds, which is the edge at which
it loaded 1 before, so every output still rises two edges after that
condition. The
specification's section 8.4 and the partition port table of the Interface
Specification describe the new port and the synchronizers.

3. Results
==========

The change was checked on the inputs of 7ef09cb with the bench, the four-state reset
check, and the sign-off's gate-level check of each level alone. Both levels
were synthesized and laid out again, and the partition's views were
rebuilt, because the partition has a new pin.

.. code-block:: text

   test=resets              pass    16.7 s
   reset_four_state: PASS 0 unknown control outputs after reset (limit 0), 13 outputs in runs rtl:1, synth:1, final:1, final:2, final:3
   signoff 1.6d: mbx_port (block, asap7)
   PASS  gatesim      24 of 24 items passed, 1359 s
   signoff 1.6d: darkhan_mbx (block, asap7)
   FAIL  gatesim      24 of 25 items passed, 2321 s
           fail pending/*: nothing fails under the pending row darkhan_mbx:gatesim: remove the row

The gate-level runs are counted in the following table. Each of the 12
bench runs is repeated from three random starts and from all ones, on the
synthesized and on the final netlist, which makes 96 runs and 24 items a
level.

.. table::

   ========================  ==================  ===========
   Check                     Before (r12, r11b)  After (r16)
   ========================  ==================  ===========
   Top gatesim, runs         24 of 96            96 of 96
   Top gatesim, items        0 of 24             24 of 24
   Partition gatesim, runs   96 of 96            96 of 96
   Partition gatesim, items  24 of 24            24 of 24
   Bench, RTL                12 of 12            12 of 12
   reset_four_state          pass                pass
   Top design and bench      pass                pass
   ========================  ==================  ===========

Before the change, the top passed only its runs from all ones. Its one
failing item after the change is the pending row of r12, under which
nothing fails any more.

Synthesis gave the partition 26,776 cells against 25,609 at 6545a2a, with
the same 9,977 registers, and the top 49,408 against 49,046. The partition's
growth is almost all single inverters (5,851 to 6,916) at QN-only
registers, and it follows from the AND on the release synchronizer's input.
Without that AND the partition came to 25,577 cells, but its port side could
then leave a core reset up to two port clock edges sooner than before, so
the exact behaviour was kept. Timing, area and the other sign-off checks of
the new layouts were not judged.

4. Open Items
=============

The crossings check, run alone on the new layouts, fails at both levels
until the new pin is listed. The partition passes 7 of 9 items, and the
top 9 of 13:

.. code-block:: text

   fail unlisted/drive: 2 crossings with no [[crossing]] entry: core_release (asynchronous) to u_core_reset.reset_stage1 (core_clk), core_release (asynchronous) to u_core_reset_port.reset_stage1 (port_clk).
   fail reset/core_rst_n: core_rst_n reaches u_port0.core_rst_n, which is no flip-flop, ... and 5 more

With core_release listed as a synchroniser input of the partition, and
with core_rst_n and core_release added to the top's entry for the
partitions' reset pins, copies of the two configurations passed 10 of 10
and 13 of 13 items. The configurations in the repository are not changed
here.

core_release also needs its constraint in the partition's port budgets.
Without it, the partition's placement report fails on two unconstrained
endpoints, u_core_reset.reset_stage1$_DFF_PN0_/D and
u_core_reset_port.reset_stage1$_DFF_PN0_/D. With core_release added to the
reset inputs there, which bounds it like core_rst_n, the report passed in
a trial run, and the constraint file was then left as it is. The four open rows of the audit still take
a synchronizer output on an asynchronous pin. They did not fail any
gate-level run here. Section 8.4 of the specification covers only the
synchronizers of the core and port domains, so these rows lie outside it,
but the structure is the same weakness and can be mended in the same way.
