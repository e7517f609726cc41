..
   ==========================================================================
   r24_eco1_stream_valid.rst : ECO 1, pcie_tx_valid in a PCIe reset
   ==========================================================================

==========================================
r24 ECO 1: pcie_tx_valid in a PCIe Reset
==========================================

ECO 1 makes pcie_tx_valid low from the first instant of every PCIe reset
(Block Specification, section 8.5). It is built by make on the released
top's routed database of run r23, whose synthesized netlist and final DEF
have the MD5 sums of r22, and it is signed off by its own configuration,
signoff/darkhan_mbx_eco1.toml, under the same locked limits.

1. Failing Case
===============

pcie_tx_valid is the output of the stream's valid register in pcie_tx,
which takes the synchronized PCIe reset only at a pcie_clk edge. At
power-up the PCIe root holds pcie_clk off while aon_rst_n and pcie_rst_n
are both asserted, so from an unknown start the register can show a beat
through the first part of the reset. The released testbench shows it from
one random start:

.. code-block:: text

   Vdarkhan_mbx_tb +test=single +verilator+seed+4 +verilator+rand+reset+2
   MISS 5.8 ns: pcie_tx_valid not low in PCIe reset
   BENCH FAIL: 1 misses in test=single

test=resets fails in the same way. A PCIe controller that shares
pcie_rst_n would take such a beat, so the stream accepted a transfer while
the logic behind it was in reset.

2. Patch
========

eco/eco1_rtl.patch changes rtl/darkhan_mbx.sv alone. pcie_tx's valid
output is renamed pcie_tx_offered at the top, and the port becomes

.. code-block:: systemverilog

   assign pcie_tx_valid = pcie_tx_offered && pcie_domain_rst_n;

pcie_domain_rst_n is the output of the PCIe reset synchronizer
u_pcie_reset, which falls without a clock as pcie_rst_n falls and rises
two pcie_clk edges after it rises. The valid register takes the
synchronous reset at the first of those edges. No flop changes, so scan
and the reset rules of the Block Specification, section 8.4, are as
before. pcie_tx itself is not changed, so every register keeps its name.

The testbench changes are eco/eco1_tb.patch: a watch in every run that
pcie_tx_valid is low whenever pcie_rst_n is low and for two pcie_clk edges
after it rises, checked at every change, and the parts of the ECO in the
run test=pcie. The checks document, section 9.5, gives them, each with
its failure on the released RTL.

3. ECO Stage
============

flow/eco1.tcl reads the released top's final.odb and its extraction. It
finds the output buffer of pcie_tx_valid (output37471, BUFx3) from the
port, and the nets of u_pcie_reset's tree that carry the synchronizer's
own polarity, through buffers and inverters from the flop's inverted
output. It takes the one driven nearest the port buffer, adds one
AND2x2_ASAP7_75t_R between the buffer and its input net, takes out the
fill within 8 um and two rows of the buffer, legalizes the gate with
every other cell locked, fills again and routes the three changed nets
incrementally. The timing ECO stage flow/eco.tcl then runs on the result
as it does on every routed level. Its log lines:

.. code-block:: text

   eco1: port buffer output37471 (BUFx3_ASAP7_75t_L), valid net net37471
   eco1: reset net net35144, driven 141.4 um from the port buffer
   eco1: gate eco1_valid_gate placed at (571.266, 161.460) um, 42 fill cells taken out
   eco1: route pass 1, 0 markers on 0 signal nets
   eco1: antenna violations 0
   eco1: 1 cells added beside fill, nets routed anew: net37471 net35144 eco1_valid_gated
   eco1: after, setup 40.3 ps, hold 0.8 ps
   eco: margins kept, layout unchanged

The nearest gap wide enough for the gate lay 2.4 um west of the port
buffer, since the rows by the east edge are full of port and hold
buffers. A first trial with fill taken out within 3 um failed to legalize
the gate (DPL-0036) and was not kept.

4. Before and After
===================

``signoff run signoff/darkhan_mbx_eco1.toml -j 8 --record`` ended

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 3891 s
   PASS  mutants      2 of 2 items passed, 6232 s
   PASS  drc          3 of 3 items passed, 6400 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darkhan_mbx_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

in 107 minutes, beside a CI run for its first 24. Its first run writes
the ECO's figures to runs/signoff.csv, and sign-off refuses ``--record``
together with ``--release``, so a ``--release`` run of the ECO is still
to be made against these figures. The before-and-after figures are
given in the following table.

==================================  ======================  ======================
Figure                              Released top (r23)      ECO 1 (r24)
==================================  ======================  ======================
Verdict                             SIGNOFF PASS,           SIGNOFF PASS, 30
                                    ``--release``, 30       passed
                                    passed
Setup, drive SS / hold, FF          +46.0 ps / +3.0 ps      +46.0 ps / +3.0 ps
pcie_tx_valid output, setup / hold  +437.8 / +175.1 ps      +404.9 / +189.2 ps
(flow, SS and FF)
Static IR drop, VDD / VSS           0.767% / 0.762%         0.767% / 0.762%
Cells added / removed / resized /   none                    1 / 0 / 0 / 0
moved (frozen)
Nets rerouted (frozen)              none                    4 (goal at most 4)
Frozen ports, pins, pin order,      none                    0 changes each
outline, clock tree, placement
DRC / LVS                           0 beyond the stock      0 beyond the stock
                                    markers, clean          markers, clean
Gate-level runs from random starts  24 of 24                24 of 24, with the
                                                            watch in every run
Coverage, lines / branches          99.65% / 99.23%         99.65% / 99.23%
Mutants, all / control              27 of 30, 18 of 20      27 of 30, 18 of 20
Cells counted by sign-off           58,209                  58,307 (resynthesized
                                                            RTL)
Flat timing, setup / hold           +40.3 / +0.8 ps         +40.3 / +0.8 ps
Port clock insertion                398.3 to 574.6 ps       398.3 to 574.6 ps
                                    (miss)                  (miss)
Idle power                          11.68%                  11.68%
==================================  ======================  ======================

The size check counts the netlist that the patched RTL synthesizes to
(files.synth), which the equivalence check compares with the ECO layout,
so it differs from the released count by more than the one gate.
The own checks of the ECO layout (``make signoff-eco1-checks``) pass but
for clock_insertion, with the figures of the released top, and ``make
eco1-random`` passed 38 of 38 runs. ``make handoff`` built the views of
the partition and of the ECO 1 top and passed; the top's clock to
pcie_tx_valid is 797.3, 576.0 and 447.4 ps at SS, TT and FF.

5. Not Checked
==============

- A ``--release`` run of the ECO layout, which needs the figures that
  this run recorded.
- One ``make signoff`` from a clean checkout that builds and signs off
  the partition, the released top and the ECO in one command. The three
  runs were made one after the other on one build folder that make had
  rebuilt from committed files.
- No picture of the gate's neighbourhood was kept. The whole ECO layout
  looks as the released top's (runs/darkhan_mbx_routed.png).
