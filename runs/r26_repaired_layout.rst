..
   ==========================================================================
   r26_repaired_layout.rst : repaired RTL laid out and signed off
   ==========================================================================

=================================================
r26 Repaired RTL, New Layout of Both Levels
=================================================

Release 1.5 handed over the partition of RTL 30c3a0f and the top as its
ECO 1 layout. Ten functional faults were then found in that RTL, each of
which loses data, breaks a protocol or miscounts. r26 takes ECO 1's gate
into the RTL (bada7f4), repairs the ten faults, adds a testbench test for
each, reworks the workload run so that each reference mix runs alone on
all eight ports, and builds and signs off both levels from the repaired
RTL with one layout run.

1. Repairs
==========

Each repair is given in the following table with the unit that it
changes and its commit. The Block and Interface Specifications state
the repaired behaviour.

====  ==========================================  ========================  ==================
Item  Fault                                       Unit                      Commit
====  ==========================================  ========================  ==================
1     A record that follows a long held message   msg_packer                dac5087
      in its frame overflows the staging FIFO
2     Waves of batch closes at 80 Gb/s fill the   chan_state, egress_sched  067af0a, bedaab6
      close queue and stop every grant
3     The first frame after a port clock          clock_root, darkhan_mbx   bea3cf9
      restart or switch is lost while
      rx_tready stays high
4     A PCIe reset leaves descriptor ring         write_builder             4799b51
      entries unwritten
5     A core reset during a register access       reg_block                 e7d99e9
      ends it as a success with data 0
6     reg_ack high in the first cycle of the      reg_block                 4ba298f
      power-up aon reset
7     A flush timeout near 0xFFFF misses its      chan_state                b9bae50, ab5d01d
      deadline by whole wraps of the tick count
8     A frame of 1 to 13 bytes counts a message   rx_parser                 6caf6ec
      of the frame before
9     A frame that ends just before a core        mbx_port, rx_intake,      c8fb1ec
      reset is missing from FRAMES or ABORTED     msg_packer
10    A core reset behind a stalled write,        pcie_fifo                 69ff03a
      released by a PCIe reset, counts writes
      that never happened
====  ==========================================  ========================  ==================

The close queue has 160 entries with grants held at 144 (64 and 48
before), and pending-queue room is held at the queue's head instead of
being counted from the close. The first try of item 7 wrote the new
stamp bits into 256 flops straight from the pipeline's decision, which
put the top's worst synthesis slack at -419.7 ps; writing them one edge
later from a two-bit register (ab5d01d) brought it back to -145.9 ps.

2. Tests
========

Every repair has a test in the testbench, in one of the twelve runs
(darkhan-mbx Own Sign-off Checks, section 9.6). The same bench was run
on the RTL of bada7f4 (ECO 1's gate, before the repairs) and on the
repaired RTL in the four-state simulator. Every changed run failed on
the old RTL and passes on the repaired one, as the following table
gives with the first miss of each.

===============  ========================================================================
Run              First miss on the RTL of bada7f4
===============  ========================================================================
test=formats     frame [CAN-XL 460, CAN 8] on port 5 moved ABORTED by 1, expected 0;
                 a native frame and a 1-byte runt moved port 5 MESSAGES by 2, expected 1
test=resets      frame aborted at the staging FIFO on port 0, core reset 0.82 ns after
                 its last beat: FRAMES moved by 0, expected 1; core domain freed after
                 100 ns: BATCHES_LOST 4, BATCHES_POSTED 1, DESCRIPTORS_POSTED 0
test=modes       frame from the first edge of eth10g_clk_0 after a stop of 1 us: FRAMES
                 moved by 1 and BAD_FRAMES by 1, expected 1 and 0
test=registers   reg_ack 1 in aon reset; read of 0x0014 with core_rst_n 0.5 ns after
                 core_aon edge 2 from reg_req: acknowledged without reg_err with
                 0x00000000, the register held 0x00000384
test=flush       channel 16: no batch posted 84.4 us after its frame, deadline 72.8 us
test=pcie        first descriptor after a PCIe reset at 0x0000004020000680, expected
                 0x0000004020000640 after the last one written
test=workload    5,296 messages lost: classic CAN alone 960 of 1,920 in each of four
                 settings, classic CAN from staggered starts 900, CAN FD at 65% ready
                 228 and 236 of 768, CAN FD at 80% ready 92
===============  ========================================================================

The workload run now sends the blended mixes and then 26 cases of one
mix each on all eight ports (Block Specification, section 10.5). It
simulates 208 us against 27 us before, and the twelve runs took 124 s
in Verilator against about 85 s.

3. Layout
=========

Both levels were built from the repaired RTL by ``make gds-darkhan_mbx``.
Four tries of the top were read before the one that was signed off, each
stopped for a cause that the next one mended, as the following table
gives.

=====  ==================================================  ==============================================
Try    Finding                                             Mend
=====  ==================================================  ==============================================
1      Worst path scan_mode to rx3_tready, -948 ps at      The select, scan_mode and clock-watch release
       the tree: the new rx_tready mask is timed from      paths to rx_tready carry no budget (f774450)
       asynchronous inputs
2      Routed at setup +63.0 ps, hold +5.3 ps, but flat    A falling-edge copy of the root's enable
       timing missed hold by up to 118.5 ps at rx2_tready  drives rx_tready (d57b886)
       in parked mode: the root's enable flops sit ahead
       of the port tree
3      The falling-edge copy missed setup by about 200 ps  Copy taken out again (8d7efa1); the flow pads
       at the tree, against the top's own mean arrival,    hold at rx_tready by 360 ps, the partitions'
       which counts only the roots' flops                  insertion from the root, which its view lacks
4      Routed at setup +32.9 ps, hold +6.2 ps; flat        No bound through the rx_tvalid mask from
       timing passed hold, but missed setup by 79.0 ps     port_clk_sel, scan_mode or the release
       from port_clk_sel[7] through the rx_tvalid mask to  (38096c7, 8238490)
       u_port7/frame_open
5      Signed off (section 4)
=====  ==================================================  ==============================================

The partition was built once (its flow took the change of the mode hold
stage, which does not act on it, and gave the same figures). The flow's
own figures and the MD5 sums of the signed-off files are given in the
following table.

=================================  ================================  ==========================
File or figure                     Value                             Level
=================================  ================================  ==========================
mbx_port/1_synth.v                 ef4285ff112b3ac7198c4835f2a495b2  partition
mbx_port/final.def                 dda0c42445826e8bea07b16723db95d7  partition
darkhan_mbx/1_synth.v              b2fdc907eb01d0d175a2faeebc709720  top
darkhan_mbx/final.def              58affac6dfa4b463460e342668b9b5f6  top
Flow setup / hold                  +119.1 / +8.5 ps                  partition
Flow setup / hold                  +27.5 / +4.2 ps                   top
Synthesized cells                  65,491 (58,408 before)            top
=================================  ================================  ==========================

The top was laid out at 38096c7, whose constraints held the unbounded
paths through the rx_tvalid mask in the port constraints. 8238490 moved
them to a file of their own, which the flow and the flat timing check
read and sign-off's mode files do not, because sign-off's own view ends
those paths at the partition pins and wants the asynchronous inputs'
and crossings' bounds there. The flow therefore reads the same
exceptions as before, but make sees changed constraints and builds the
top again from synthesis on the next run.

4. Sign-off
===========

The partition ran ``signoff run signoff/mbx_port.toml -j 6 --release``
(04:02 to 05:15) and the top ``signoff run signoff/darkhan_mbx.toml -j 10
--record`` after it, so that the top's figures are written to
runs/signoff.csv for later ``--release`` runs. The check lines are in
runs/excerpts/. The verdicts are given in the following table.

==================  =====================================================  ==========
Level               Verdict                                                Time
==================  =====================================================  ==========
mbx_port            SIGNOFF FAIL, 26 passed; failed: goals (die area       74 min
                    8,747.9 um2 against 8,250), record (9 of 45 figures
                    differ from r22's record); not applicable: frozen,
                    macros, antenna, rebuilt, levels, faults
darkhan_mbx         SIGNOFF FAIL, 25 passed; failed: slack,                116 min
                    exceptions, levels; open: goals (die area); 43
                    figures written to runs/signoff.csv
==================  =====================================================  ==========

The partition's record check compares with the figures that r22
recorded for RTL 30c3a0f, so it fails on every figure that the repairs
move (cells, areas, wire length, power, and the all-Brief run's 44.3
Gb/s against 38.4). The outline goal is listed in signoff/pending. A
first run of the top was stopped after its crossings check failed on 16
crossings of the new stream mask in each functional mode, which its
configuration did not list; 002c68f lists them with their reason, and
the top was run again. The figures of both levels are given in the
following table.

==================================  ====================  ====================
Figure                              mbx_port              darkhan_mbx
==================================  ====================  ====================
Setup, worst mode and corner        +120.9 ps (drive SS)  -373.4 ps (drive SS)
Hold, worst mode and corner         +7.7 ps (FF)          -1.0 ps (drive FF)
Static IR drop, VDD / VSS           0.089% / 0.095%       1.37% / 1.02%
Coverage, lines / branches          100% / 99.72%         passed; 99.80% / 99.38% in CI
Mutants, all / control              27 of 30, 15 of 20    27 of 30, 17 of 20
Gate-level runs                     24 of 24              24 of 24
Cells counted by sign-off           27,854 (bar 69,000)   65,491 synthesized
Die area                            8,747.9 um2           162,319.3 um2
DRC / LVS                           0, clean              0 beyond 293,241
                                                          stock markers, clean
==================================  ====================  ====================

5. Own Checks
=============

The own checks ran on the layouts of 38096c7 beside the partition's
sign-off (``make signoff-own`` from 04:28, and ``make signoff-checks``
again at 8238490 from 04:53, after the flat check's constraints and the
idle power run changed). Their results are given in the following
table.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
flat_timing         pass    setup +27.5 ps (drive SS), hold +5.4 ps (parked
                            FF), 0 unconstrained in every mode
clock_insertion     miss    port clocks 394.5 to 573.9 ps against 350 ps,
                            skew 16.4 ps; core_pll 523.8 ps, core_aon
                            530.3 ps, skew 34.7 ps
idle_power          pass    11.71% (5.462 of 46.638 mW)
slvt_share          pass    0.01%
scan_shift          pass    44 of 44 chains
reset_four_state    pass    no control output unknown (RTL, synthesized,
                            routed)
pulse_width         pass    31 leg pairs at their limits
==================  ======  ==================================================

The first idle power run on the netlist stopped at its 1,200-s limit
inside the workload's one-mix cases, after the window that it needs;
since 8238490 it runs the blended part alone. clock_insertion stays the
listed miss of signoff/pending after the three attempts of r14.

6. Open and Unchecked
=====================

The top's slack check failed on two paths. Setup missed by 373.4 ps
in drive SS from port_clk_sel[7] to u_port7/rx_tvalid: the bound of one
core period from an asynchronous input also held the path through the
new rx_tvalid mask, which the flow left untimed. 393dc00 bounds that
path by one port period; a sign-off run of the slack check alone on the
same layout then gave setup +38.3 ps, and a ``--early`` run of the
constraints passed. Hold missed by 1.0 ps in drive FF from rx5_tdata[29]
to u_port5/rx_tdata[29], where the flow had seen +4.2 ps; it needs a
hold buffer, so a new layout, which this run did not make.

The following was not done or not finished in this run:

- The top's exceptions check failed on one false path (the hold cut of
  the asynchronous inputs) whose reason it looked for at the wrong line,
  because 393dc00 inserted lines above it in the port constraints while
  the run was going. The ``--early`` run of 393dc00's constraints passed
  that check; a whole run at the release commit was not made.
- The top's levels check fails while the partition's verdict is FAIL.
- The partition's figures were not recorded with ``--record``, so its
  ``--release`` comparison with r22 fails (9 of 45 items).
- The outline goals of both levels are missed, listed in
  signoff/pending. The frozen outlines at a higher starting utilization
  were not tried.
- The top is not rebuilt by make from the release commit to the same
  files: 8238490 and 393dc00 changed its constraints after the layout.
- The protocol models and the reference model were not updated for the
  repairs.
