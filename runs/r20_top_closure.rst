..
   ==========================================================================
   r20_top_closure.rst : port buffers, core clock head and shift holds
   ==========================================================================

=====================================
r20 Top Closure
=====================================

The top was built again from synthesis with the flow of 02c052d and the
partition of r19, whose layout and views are unchanged (RTL 489bbb0). The
run closes three of the top's misses of r19: the unbuffered input port,
the core clock insertion and the two scan pins of the floorplan check. It
also takes the bench of 1817664, with two new test parts, and the protocol
models' resets. The layouts were judged by the project's own checks
(``make signoff-checks``) and by a whole sign-off of the top
(``signoff run signoff/darkhan_mbx.toml --record``); the partition keeps
its sign-off of r19.

1. Port Buffers
===============

r19's sign-off found port_clk_sel[4] driving three synchronizer flops
with no buffer. The placed database of r19 already showed the port's net
on a rebuffer and one flop, so timing repair in placement had taken the
buffer that buffer_ports had given it, although the input buffers were
dont_touch.

After each timing repair of the top (placement, the tree, the two hold
modes and global route), every data input whose net meets a cell other
than a buffer now gets a buffer of its own by its pin again, with
insert_buffer, and is kept dont_touch. On this build the repairs left no
such port, and sign-off's port_buffers item passes.

2. Core Clock Insertion
=======================

r19 read core_pll 604.6 ps against 600 ps at the write builder's east-end
registers. The latest path was split at the core root's leg gate, the
root's output, and the egress gate's input and output, from the routed
database with its extracted parasitics at SS (late arrival at
u_write_builder.reserved_batches_q[2], drive mode, without derates).

.. table::

   ======  ===========  =====  ==============  ===========  ==========  =======
   Layout  To leg gate  Root   To egress gate  Egress gate  Below gate  Arrival
   ======  ===========  =====  ==============  ===========  ==========  =======
   r19     93.7         77.7   96.9            22.7         229.9       521.0
   r20     61.2         70.6   106.5           25.6         200.0       463.9
   ======  ===========  =====  ==============  ===========  ==========  =======

The three stages from the core_pll pin to the leg gate and the root's four
gates took a third of the path, on LVT. SLVT cells are about 15% faster at
SS (BUFx16f, 20 ps input slew, 46 fF: 46.2 against 54.4 ps). After the
tree, the buffers from the core_pll and core_aon pins to the core root and
the root's functional leg gates (ICG, AND and the OR that merges the two
legs) are swapped to their SLVT twins, 57 cells in all, and kept
dont_touch. The root's last OR and everything below it also carry scan_clk
in shift and keep their flavour, so the partitions' clock pins in shift
are not moved by the swap. The top now reads the SLVT views, LEF and GDS,
fills SLVT rows with SLVT fill, and the idle power check's cell models
have SLVT copies.

The tree below the root was built again on the new placement and came
out 30 ps shorter below the egress gate; the swap itself gave 40 ps. The
check gives core_pll 555.7 ps and core_aon 559.4 ps against 600 ps, with
37.2 ps of skew. The SLVT share is 0.02% of the cells.

The port clocks were not worked on. They stay at 400.0 to 575.9 ps
against 350 ps after the three attempts of r14.

3. Floorplan Pins
=================

The stream and scan pin regions followed the nominal column x, while the
partitions stand on the placement grid, so scan_in_port[5] and [21] lay
0.036 um west of u_port1 and u_port5. The regions now take each
partition's placed edges, and the top floorplan check passes.

4. Hold in Shift
================

The first build with these changes (2ef2085) passed flat timing in shift
with +0.1 ps at FF. The second, whose partition had been built against
shift arrivals written again from the first (section 5), missed by 1.7 ps:

.. code-block:: text

   flat_timing: FAIL hold -1.7 ps in shift FF (9 endpoints,
   u_pcie_tx.pcie_tx_data[24]$_DFFE_PP_/QN to pcie_tx_data[24], top)

The port budgets count from the mean arrival of scan_clk. The flow's
session takes that mean over the top's own registers, with the
partitions as timing views, while flat timing also counts the partitions'
about 80,000 flops, which arrive later. The reference register of the failing
path was a staging FIFO flop of u_port2, clocked at 315.1 ps at FF, and
the output's flop at 251.8 ps.

A shift hold margin of 25 ps for the whole top put 11,400 hold buffers on
the scan chains, and that build was stopped. The flow's shift session now
gives the top's ports with budgets 15 ps more minimum delay, in that
session only; the mode files are unchanged. That build added 829 hold
buffers in shift and passes flat timing in every mode.

5. Partition Shift Arrivals
===========================

The partition's shift constraints bound its crossings by the top's worst
difference between its two clock pins, written by make shift-latency, plus
20 ps for later builds of the top. The new top reads 179.4 ps from port to
core (u_port4, SS) against the partition's 135.4 ps, 24 ps beyond the
margin, since scan_clk's tree to the core root moved with the placement.

The arrivals were written again (932c8cd) and the partition rebuilt
against 178.3 ps. Its sign-off then failed hold in shift at FF by 12.2 ps
(u_fifo.wr_gray[5] to u_write_sync.sync_stage1[5], 8 endpoints): the
partition repairs shift hold only before routing, and the wider bound
left it 10.3 ps at placement. The same run also failed DRC and LVS, since
its GDS and DEF came from different builds after a stopped make. The
change was reverted (1148b76), and the partition of r19 stays.

Flat timing judges the crossings against the top's actual arrivals, and
passes in shift with +7.9 ps of hold at FF (+13.5 ps across the partition
pins). The partition's own bound stays below the top's difference, and
this is listed as open. The fix is a shift hold repair of the partition
after global route, then the arrivals written again.

6. Bench and Models
===================

Two test parts were added for r19's surviving mutants, each seen to fail
on its mutant: a held three-segment CAN-XL message on port 5 cut by its
frame end at and around its second segment boundary (test=formats), and
port 2's clock paused across the core release (test=resets). The mutant
checks ran alone on the bench of 1817664.

.. table::

   =========  =======  ===================  ====================  =====================
   Level      Time     All modules          Control logic         Survivors (all)
   =========  =======  ===================  ====================  =====================
   Partition  438 s    28 of 30 (was 27)    16 of 20              15, 18
   Top        1,177 s  27 of 30 (was 26)    17 of 20              0, 7, 23
   =========  =======  ===================  ====================  =====================

The reasons why no test at the ports or registers can catch the survivors
are given in the checks document, section 9.3.

The commit model now has the port, core and PCIe resets, and the pipeline
model follows the current protocol (Block Specification, section 12).
make model at 2 threads took 4 minutes 15 seconds: commit.m 2,707,624
states, chan_pipe.m 3,666,353 states, no error. Each new switch fails
when set wrong, except the pipeline model's guard at two records a frame.

A run with +verilator+seed+4 +verilator+rand+reset+2 fails test=single
and test=resets at 5.8 ns: pcie_tx_valid is high in the first cycles of a
PCIe reset from that start, since its register takes the synchronized
reset at a pcie_clk edge. It fails the same way on the bench before this
run; sign-off's own starts pass. It is listed in the Block Specification,
section 11.

7. Own Checks
=============

The project's own checks on the routed top of 02c052d and the partition
of r19 gave the following.

==================  =======  ===========================================================
Check               Verdict  Figure
==================  =======  ===========================================================
flat_timing         pass     setup +25.2 ps (drive SS), hold +7.9 ps (FF, every mode),
                             0 unconstrained endpoints in every mode
clock_insertion     miss     core_pll 555.7 ps, core_aon 559.4 ps (limit 600, skew
                             37.2 ps); port clocks 400.0 to 575.9 ps (limit 350, skew
                             23.0 ps)
slvt_share          pass     0.02% of 356,330 cells
idle_power          pass     11.92% (4.923 of 41.310 mW)
scan_shift          pass     44 of 44 chains
reset_four_state    pass     0 unknown control outputs in rtl, synthesized and routed
pulse_width         pass     31 leg pairs at their limits, 100 switches each way
floorplan check     pass     both levels
==================  =======  ===========================================================

8. Top Sign-off
===============

Two whole runs of ``signoff run signoff/darkhan_mbx.toml --record -j 8``
were made on the same layouts, with the levels check reading the
partition's passing run of r19. The first (r20a) took 88 minutes and
ended SIGNOFF FAIL. Every check that it finished passed, but the timing
audit of parked SS, which the sdc, exceptions, clocks and constrained
checks share, was stopped at its time-out with three quarters of its
table written:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 4666 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples
           every time-out); see .../timing/parked/SS/audit.log
   SIGNOFF FAIL darkhan_mbx (not signed off): 24 passed; failed: clocks, sdc,
   constrained, exceptions; open: size

The same audit had taken 50 minutes in r19. The machine carried other
runs at the time, and the configuration now sets a patience of 4
(bfad26c). The second run (r20b) gave:

the same passes up to the audit, whose table had then reached the rx4
inputs, the point where the first run was stopped. It had run 58 minutes
of its 80, at about a hundredth of its earlier rate, and was stopped by
hand with DRC and the mutant check still running; those had passed in
the first run on the same layout. On r19's layout the whole audit wrote
81,604 lines in 50 minutes; here it had written 40,374. The reference
registers of the stream ports moved with the new placement (rx3 now
counts from a clock watch divider flop, rx4 from a root synchronizer
flop), and the cause of the slow queries is not found. The four checks
have no verdict, and the top's sign-off is SIGNOFF FAIL.

The figures of the first run are given in the following table.

==================================  ================================================
Figure                              Value
==================================  ================================================
Setup, drive SS                     +26.9 ps (u_reg_block.desc_log2_reg[2] to
                                    u_write_builder.desc_addr_q[63])
Hold, every mode, FF                +9.7 ps
Static IR drop                      0.89% VDD, 0.79% VSS at the core_pll tree
                                    beside the core root (limit 2.5%)
Electrical                          19 of 19 items, every port buffered
Coverage, lines and branches        99.66%, 99.23%
Mutants, all and control            27 of 30, 17 of 20 (survivors 0, 7, 23)
Gate-level runs                     24 of 24 items, seeds 1 to 3 and all ones
DRC and LVS                         0 beyond the stock markers, clean
Cells                               58,475 counted, 58,552 synthesized
Outline                             575.154 x 268.110 um (154,204.5 um2)
==================================  ================================================

The IR drop rose from 0.62% to 0.89% on VDD. Its worst point is now a
core_pll tree buffer beside the core root, one of the SLVT cells of
section 2, where r19's was a PCIe FIFO macro.

9. Not Checked
==============

The partition's whole sign-off was not repeated, since its layout, views
and constraints are those of r19. make handoff ran on the new layouts and
passed (top clock to pcie_tx_valid 787.9, 571.6 and 449.4 ps at SS, TT
and FF).
