..
   ==========================================================================
   checks.rst : the project's own sign-off checks
   ==========================================================================

===============================
darkhan-mbx Own Sign-off Checks
===============================

The sign-off command judges most of the design, and the checks below
measure the targets of the darkhan-mbx Block Specification that it does
not. Each check is a script of the project's own with a make target, which
``make signoff`` runs through ``SIGNOFF_CHECKS``. A check that misses its
limit writes its figure as a row of ``signoff/pending`` and exits with
status 1. A check that cannot measure its figure writes a row saying so and
exits with status 2, and it never passes on missing data. Each check also
has a self-test on a bad case, listed in ``CHECK_SELFTESTS``, which must
see the check fail.

1. Idle Power
=============

1.1 Measurement
---------------

The check compares the standard-cell power of the whole design in drive
mode, with the links up and no traffic, against its standard-cell power at
full load. Idle power must be at most 15% of full-load power (darkhan-mbx
Block Specification, section 7.4). Both figures are taken from the
testbench's own activity: ``+test=idle`` after its traffic has drained, and
``+test=workload +part=blended`` inside its 80 Gb/s throughput window. The
blended part holds the window, so the workload's cases of one mix each,
which follow it, are not run. The SRAM macros are reported apart and are
not counted.

1.2 Method
----------

The bench runs on the routed netlists, not on the RTL. The top netlist is
linked with the partition netlist under u_port0 to u_port7, with the kit's
cell models and the project's SRAM models, in a zero-delay simulation that
starts from unknown register values. This gives every cell pin of the
clock trees, hold buffers and branch gates as built its own recorded
activity, so no combinational activity is estimated by propagation.

Each test runs twice. The first run goes to the end of the test, must end
with ``BENCH PASS`` and gives the bounds of the test's steady part from its
``FIGURE`` lines. The second run stops at the end of that part and records
the switching activity of every net from the start of the window. Because
the window is read from the netlist's own run, a change of the bench's
timing moves the window with it. The bench sources are copied once per
check, so that both runs see the same bench.

The windows are given in the following table. The window starts 200 ns
after the test's own start mark, so that the branch gates and queues have
settled.

=========  ==================================================  ==========  ===========
Test       Window                                              Length      Core cycles
=========  ==================================================  ==========  ===========
idle       idle_start_ns + 200 ns to idle_end_ns               1.8 us      1,620
workload   window_start_ns + 200 ns to window_end_ns           3.8 us      3,420
=========  ==================================================  ==========  ===========

The simulator records nets, while the power tool matches pins, so each cell
pin takes the activity of the net on it (``sim/power/activity.py``). Power
is then computed with OpenROAD's ``report_power`` on the hierarchical
netlist (``flow/checks/idle_power.tcl``). The design is timed with the
drive-mode constraints after the clock tree, with propagated clocks, and
with the routed parasitics of the top and of the partition under each
u_portN. The corner is TT (0.7 V, 25 C), at which average power is
quoted. The extraction holds one RC model, which serves that corner.

Each standard cell is charged to one group, and the report lists the
groups by idle power. The groups are defined in the following table.

====================  ==============================================================
Group                 Cells
====================  ==============================================================
clock tree CLOCK      Top cells on a clock path from a clock port, named after the
                      port or after the branch gate above them (u_ring_gate,
                      u_ingress_gate, u_egress_gate, g_port_gate[p].u_gate)
Top unit              Top registers by their first name level (u_chan_state,
                      g_column[k] and so on), with the logic that feeds them
to u_portN            Top logic that feeds a partition's inputs only
u_portN clock tree    Clock cells inside the partition
u_portN port side     Partition registers on port_clk, with the logic that feeds them
u_portN core side     Partition registers on core_clk, with the logic that feeds them
other                 Logic that feeds only output ports, and tie cells
====================  ==============================================================

Logic is charged to the register, SRAM or partition that it feeds, and
logic that feeds several of them is charged to the first in name order.
Two more tables sum the same cells by kind of group (for example the port
sides of all eight partitions) and by the clock branch that runs them. In
the branch table each partition's core side is counted under the top's
branch gate that drives its core_clk pin.

1.3 Inputs
----------

The check reads the files below. The folders are make variables, so the
check can be pointed at any complete flow.

===================================  ===========================================
Input                                Default
===================================  ===========================================
Top netlist and parasitics           ``$(TOP_DIR)/final.v``, ``final.spef``
Partition netlist and parasitics     ``$(PORT_DIR)/final.v``, ``final.spef``
Bench                                ``tb/``, ``rtl/mbx_pkg.sv``
SRAM models                          ``rtl/models/fake*.sv``
Cell models and Liberty              the kit's RVT models and TT Liberty views
Drive-mode constraints               ``constraints/darkhan_mbx_drive.sdc``
Limit                                ``POWER_LIMIT`` = 15 (percent)
===================================  ===========================================

1.4 Results and Failures
------------------------

The check prints the ten largest idle groups and one summary line with
both totals, the ratio and the limit. The full report,
``$(BUILD)/checks/idle_power/idle_power.rpt``, holds every group, the
branch table and the SRAM power. The outcomes are listed in the following
table.

==========================================================  ======  ==============================
Condition                                                   Status  Row in signoff/pending
==========================================================  ======  ==============================
Ratio within the limit, idle window quiet, load full        0       removed
Ratio above the limit                                       1       ratio, totals, largest groups
Traffic on rx*_tvalid, pcie_tx_valid or reg_req when idle   1       the active ports
A stream under 90% valid in the full-load window            1       the ports short of load
Missing input, a failed or timed-out run, no bench pass     2       not measured, and why
Under 99% of pins annotated, an unparsed table, zero load   2       not measured, and why
==========================================================  ======  ==============================

1.5 Running
-----------

``make idle_power`` runs the check on the level build folders, and
``make PORT_DIR=... TOP_DIR=... idle_power`` on another flow.
``POWER_PENDING=FILE`` sends the row elsewhere. On the snapshot layouts the
check took 3 minutes 8 seconds with four threads, and 4 minutes 16 seconds
with a cold simulator cache. On the release layouts of r19 it took
4 minutes 31 seconds. The two tests run side by side with two
threads each, and the power run then takes 2.3 GB.

``make idle_power-selftest`` runs the check on ``tests/cases/idle_power``.
The case is a small linked netlist whose idle activity was taken from a
workload window, so idle power is 98% of full load and every stream is
busy. The self-test passes only when the check exits with status 1, names
the limit in its miss and writes its row to a list in the build folder.

1.6 Not Covered
---------------

- Glitch power. The simulation has zero delay, so a net switches at most
  once in each evaluation.
- The SRAM macros, whose power is reported but not judged.
- Parked mode, the other corners and other bench seeds.
- Idle periods longer than the bench's idle phase, which lasts 2 us. Work
  that recurs less often than that is not seen.

2. Scan Shift
=============

2.1 Measurement
---------------

The check shifts a pseudo-random pattern through every scan chain of the
routed netlists and compares what leaves each scan output with what
entered its scan input. Every chain must deliver its whole pattern, after
exactly as many shift cycles as it has scan flops in the netlist
(darkhan-mbx Block Implementation Specification, Verification and
sign-off). The chains are checked at both levels, as given in the
following table.

==========  ======================================  ======  ========================================
Level       Netlists                                Chains  Ports
==========  ======================================  ======  ========================================
Partition   mbx_port ``final.v``                    4       scan_in[3:0] to scan_out[3:0]
Top         darkhan_mbx ``final.v`` with mbx_port   40      scan_in_top[7:0] to scan_out_top[7:0],
            ``final.v`` under u_port0 to u_port7            scan_in_port[31:0] to scan_out_port[31:0]
==========  ======================================  ======  ========================================

2.2 Method
----------

The harness sets shift mode as the shift constraints do. scan_mode and
scan_en are 1 from the start, every reset is pulsed once, and the
selects stay at their drive-mode values. At the top every root then
passes scan_clk (100 MHz). In the partition run, port_clk and core_clk
are both scan_clk, as the top gives them in shift mode.

The functional clocks run at their drive-mode rates on the roots'
synchronizers and the clock watch for 512 shift cycles, starting when the
longest chain has filled. In that window every flop of every chain holds
a bit that is compared later, so a functional clock that reached a chain
would show as a mismatch. Outside the window they are held low, because
at full length they took 2.5 to 9 minutes of a top run that otherwise takes
about one.

Each chain gets its own 32-bit LFSR sequence. A new bit is applied at
every falling edge of scan_clk, where the scan outputs are recorded too.
A run lasts 2L + 512 cycles, where L is the longest chain of the level, so
at least L + 256 bits of every chain are compared after it has filled.
The simulation is four-state and starts from X, and an output that is
still unknown counts as a mismatch.

ASAP7's scan flop (SDFHx1 to SDFHx4) has only the inverted output QN, and
the layout may put inverters into a chain, so a chain delivers either the
pattern or its complement. The check therefore traces each chain backward
through the netlist, from the scan output through buffers, inverters and
the SI pin of each scan flop to a scan input. At the top the trace crosses
a partition through that partition's own traced chain. A chain inverts
when its flops and inverters add up to an odd number. The measured length
is the lag at which the recorded output equals the applied pattern, or its
complement, in every compared bit. A chain passes only when that lag
equals its traced flop count and the polarity found equals its traced
parity. A trace that ends anywhere but at the chain's own scan input, or
passes any other cell, is a miss too.

The chains of the release layouts (r19, RTL 489bbb0) are given in the
following table. All 44 of them passed. Every partition instance gives
the same figures at the top.

==============================  ======  ==========  =========  ========
Chains                          Flops   Inverters   Polarity   Measured
==============================  ======  ==========  =========  ========
scan_out[0], port domain        4,822   0           true       4,822
scan_out[1], port domain        4,822   0           true       4,822
scan_out[2], core domain        143     0           inverted   143
scan_out[3], core domain        142     8           true       142
scan_out_top[0] to [4]          2,591   0           inverted   2,591
scan_out_top[5]                 2,586   0           true       2,586
scan_out_top[6], core_aon       297     0           inverted   297
scan_out_top[7], pcie_clk       642     0           true       642
==============================  ======  ==========  =========  ========

The top's core chains grew from 1,948 and 1,943 flops on the layouts of
RTL 0a0d59a with the RTL changes up to 489bbb0.

2.3 Inputs
----------

The check reads the files below. The folders are make variables, so the
check can be pointed at any complete flow.

============================  ================================================
Input                         Default
============================  ================================================
Partition netlist             ``$(PORT_DIR)/final.v``
Top netlist                   ``$(TOP_DIR)/final.v``
Cell models                   the kit's ``verilog/stdcell`` models, copied to
                              ``$(BUILD)/checks_sim/cells`` with LVT and SLVT
                              names added, fill, tap and decap cells empty
SRAM models                   ``rtl/models/fake*.sv``
Harnesses                     ``sim/checks/scan_shift_port_tb.sv``,
                              ``scan_shift_top_tb.sv``, ``scan_shifter.sv``
============================  ================================================

2.4 Results and Failures
------------------------

The check prints one line for every failing chain and one summary line
with the number of chains that shift through against the number
checked. The table of every chain is in
``$(BUILD)/checks/scan_shift/report.txt``. The outcomes are listed in the
following table.

==================================================  ======  ==============================
Condition                                           Status  Row in signoff/pending
==================================================  ======  ==============================
Every chain shifts through at its traced length     0       removed
A chain's output differs from its pattern           1       failing chains, first reason
A length or polarity that differs from the trace    1       failing chains, first reason
A broken trace (tie, other cell, wrong scan input)  1       failing chains, first reason
Missing netlist, a failed or timed-out run, an      2       not measured, and why
unreadable or short record
==================================================  ======  ==============================

2.5 Running
-----------

``make scan_shift`` runs the check on the level build folders, and
``make PORT_DIR=... TOP_DIR=... scan_shift`` on another flow. On the
layouts of the last complete flow the whole check took 65 seconds with
four threads, the partition run 2 seconds of it.

``make scan_shift-selftest`` copies the partition netlist and swaps the SI
connections of two scan flops, one in the middle of chain 0 and one a
third of the way along chain 1. It runs the partition level on the copy
and passes only when the check exits with status 1 and reports that the
pattern of scan_out[0] does not arrive. The row goes to a list in the
build folder.

2.6 Not Covered
---------------

- Capture. scan_en stays at 1, so no capture cycle and no test pattern
  is simulated.
- Timing of the chain links, which the shift-mode timing sign-off covers.
  The simulation has zero delay.
- Flops left out of every chain, such as the synchronizer stages and the
  flops with asynchronous reset. Only the stitched chains are checked.

Note that the same partition netlist, run with zero delay in Verilator,
measured its chains at 40% to 61% of their length. This points to a race
between the leaves of the clock tree, in which a flop takes data that the
flop before it has already changed on the same edge. The lengths from the
four-state simulator agree with the netlist trace.

3. Four-State Reset
===================

3.1 Measurement
---------------

The check applies every reset with all clocks running in drive mode,
from a start in which every register is unknown, and reads the top's
control outputs after the release. No control output may be unknown (X or
Z) once the resets have been released (darkhan-mbx Block Implementation
Specification, Verification and sign-off). The outputs are given in the
following table, with the clock on whose falling edge each is sampled.

=================================================  ==========  ===========================================
Outputs                                            Clock       Checked
=================================================  ==========  ===========================================
reg_ack, reg_err                                   core_aon    always
pcie_tx_valid, pcie_tx_first, pcie_tx_last         pcie_clk    always
rx0_tready to rx7_tready                           eth10g_clk  always
reg_rdata                                          core_aon    while reg_ack is 1
pcie_tx_data, pcie_tx_addr, pcie_tx_len,           pcie_clk    while pcie_tx_valid is 1
pcie_tx_kind
=================================================  ==========  ===========================================

The RTL runs with its own assertions. No traffic is applied, so an
assertion that fails after the release can only have been caused by
unknown state, and it counts as a miss.

3.2 Method
----------

Every run uses the same harness on a different view of the design, as
given in the following table. The seed sets each clock's phase at random
within one period.

=======  ======================================================  =====
View     Design                                                  Seeds
=======  ======================================================  =====
rtl      the RTL of ``design.json`` with the models in           1
         ``rtl/models``
synth    the synthesized netlists of both levels (``1_synth.v``  1
         of the top and of the partition)
final    the routed netlists of both levels (``final.v``)        1, 2, 3
=======  ======================================================  =====

The netlists run with the kit's cell models and no specify blocks, and
the partition netlist is linked in under u_port0 to u_port7. The clocks
run at their drive-mode periods (core_pll 1.111 ns, core_aon 4.444 ns,
pcie_clk 2 ns, eth10g_clk 3.2 ns, eth1g_clk 8 ns, scan_clk 10 ns), with
core_clk_sel at 1, port_clk_sel at 8'hFF, and scan_mode and scan_en at 0.

Every reset (core_rst_n, aon_rst_n, pcie_rst_n, port_rst_n_0 to
port_rst_n_7) is driven high at time 0 and low at 1 ns. In an
event-driven simulator a reset that is low from time 0 gives no falling
edge, so the asynchronous resets of the reset synchronizers, roots and
clock watch would never act. aon_rst_n is released at 201 ns and the
domain resets 200 ns later. A root stays off while aon_rst_n and its own
domain's reset are both asserted, and a domain reset counts only while its
clock runs (Block Specification, section 8.1), so this order gives every
domain reset its minimum length on a running clock. The outputs are
sampled from the domain release on, and judged from 300 ns after it for
another 300 ns. That window starts after the core domain's state sweep of
128 core cycles.

The results on the layouts of the reset change (r16, RTL 7ef09cb) and of
the cross-coupled scan leg (r17, RTL 2d796d7) are given in the following
table. Both gave the same results.

=======  =====  ========================================================
View     Seed   Result
=======  =====  ========================================================
rtl      1      outputs known at every sample after the release
synth    1      outputs known at every sample after the release
final    1-3    outputs known at every sample after the release
=======  =====  ========================================================

With every reset released together (plusarg +together), which the
specification does not allow because no root runs during the reset, the
RTL run fails the assertion at ``rtl/pcie_tx.sv`` line 274 about 5 ns after
the release. The PCIe domain then leaves reset before its synchronized copy
of the command write pointer has been clocked, so pcie_tx reads an unknown
pointer for two cycles. This is a known limit of the design and is listed
in the specification's open limits.

3.3 Inputs
----------

The check reads the files below.

============================  ================================================
Input                         Default
============================  ================================================
Netlists                      ``$(PORT_DIR)/1_synth.v``, ``final.v`` and
                              ``$(TOP_DIR)/1_synth.v``, ``final.v``
RTL                           the files of ``design.json``
Cell and SRAM models          as for the scan shift check
Harness                       ``sim/checks/reset_four_state_tb.sv``
Runs                          ``RESET_RUNS`` = rtl:1 synth:1 final:1 final:2
                              final:3
============================  ================================================

3.4 Results and Failures
------------------------

The check prints one line for every unknown output or failed assertion,
and one summary line with their number against the limit of 0. The
report, ``$(BUILD)/checks/reset_four_state/report.txt``, gives for each
run and output the last time it was unknown after the release, or the
first and last unknown sample in the window. The outcomes are listed in
the following table.

======================================================  ======  ==============================
Condition                                               Status  Row in signoff/pending
======================================================  ======  ==============================
Every control output known in every run                 0       removed
A control output unknown in the window                  1       count, first output and time
Data unknown while its valid is 1                       1       count, first output and time
A failed assertion of the RTL                           1       count, file and line
Missing netlist, a failed or timed-out run, no summary  2       not measured, and why
======================================================  ======  ==============================

3.5 Running
-----------

``make reset_four_state`` runs the check on the level build folders, and
``make PORT_DIR=... TOP_DIR=... reset_four_state`` on another flow. On the
layouts of the last complete flow the five runs took 13 seconds in all.

``make reset_four_state-selftest`` copies ``rtl/pcie_tx.sv`` without the
line that clears pcie_tx_valid in the PCIe reset, and runs the RTL view
with the copy. It passes only when the check exits with status 1 and
reports pcie_tx_valid as unknown. The row goes to a list in the build
folder.

3.6 Not Covered
---------------

- Each reset alone, resets during traffic and the first access after a
  reset, which the testbench covers.
- Parked and shift mode.
- Unknown state that reaches no control output within 600 ns of the
  release.
- Unknowns that the RTL hides. An RTL ``if`` on an unknown condition takes
  its else branch, so the netlist runs are the stronger evidence.

4. Clock Root Pulse Width
=========================

4.1 Measurement
---------------

The check hands every clock root between its legs many times and
measures every high and low pulse at the root's output. No pulse may be
shorter than half the faster period of the two legs, over 100 switches
each way in netlist simulation (darkhan-mbx Block Implementation
Specification, Targets, and darkhan-mbx Block Specification, section
7.2). The roots, the leg pairs of each and their limits are given in the
following table.

================  =============================  ===============  ===========
Root              Leg pair                       Switched by      Limit (ps)
================  =============================  ===============  ===========
u_core_root       core_pll, core_aon             core_clk_sel     555.55
u_core_root       core_pll, scan_clk             scan_mode        555.55
u_core_root       core_aon, scan_clk             scan_mode        2,222.2
u_port_root0..7   eth10g_clk_p, eth1g_clk_p      port_clk_sel[p]  1,600
u_port_root0..7   eth10g_clk_p, scan_clk         scan_mode        1,600
u_port_root0..7   eth1g_clk_p, scan_clk          scan_mode        4,000
u_aon_root        core_aon, scan_clk             scan_mode        2,222.2
u_pcie_root       pcie_clk, scan_clk             scan_mode        1,000
================  =============================  ===============  ===========

The single-source roots of core_aon and pcie_clk are measured twice, with
the drive and with the parked legs selected at the other roots, which
makes 31 leg pairs. The output measured is the net driven by the root's
last merge gate (``u_merge.u_or``), which the check finds by name in the
netlist. A clone of that gate would be measured as well.

4.2 Method
----------

The routed top netlist runs alone, with an empty partition module, since
no partition logic reaches a root. The clocks run at their drive-mode
periods from time 0, each with a random phase of up to 10 ns taken from
the seed. Every reset is pulsed for 200 ns, and 1 us later the first
phase starts. The three phases are given in the following table.

=====  ==============================  ===========================  ==========
Phase  Toggled, 100 times each way     Selects held                 Gaps (ns)
=====  ==============================  ===========================  ==========
1      core_clk_sel                    scan_mode low                60 to 250
1      each bit of port_clk_sel        scan_mode low                100 to 400
2      scan_mode                       drive legs (1 and 8'hFF)     150 to 400
3      scan_mode                       parked legs (0 and 8'h00)    150 to 400
=====  ==============================  ===========================  ==========

In the first phase each select switches at its own random times. The
gaps fall at random points of both legs' cycles, and 1 us passes between
phases with the pulses not counted. The shortest gaps keep the minimum
times between changes of the Interface Specification, section 10, which
are 53.3 ns for core_clk_sel, 96 ns for a bit of port_clk_sel and 120 ns
for scan_mode. scan_clk runs from time 0, so it has run through the whole
first phase before scan_mode first rises, and core_aon and scan_clk run
throughout, as that section requires.

A pulse is the time between two changes of the output net, and only
pulses that begin inside a phase are counted. The harness runs with a
precision of 1 fs, so that the core_pll half period of 555.55 ps is kept
exactly, and judges the widths in femtoseconds.

The simulation has zero delay, so every width is a difference between
edges of the source clocks. A glitch made by unequal delays inside the
root, or a pulse narrowed by slew, is not seen. Two changes of the net in
the same time step give a pulse of 0 ps, which fails.

On the routed top of r17 (RTL 2d796d7) every leg pair did 100 switches
each way and its shortest pulse was exactly its limit, a whole half
period of the faster leg. The figures of every pair are given in the darkhan-mbx
Switching and Power Results, section 2. With select gaps below the
minimum time between changes (10 ns and 20 ns upward), the RTL port roots
gave low pulses as short as 328 ps, so that rule is needed.

4.3 Inputs
----------

The check reads the files below.

============================  ================================================
Input                         Default
============================  ================================================
Top netlist                   ``$(TOP_DIR)/final.v``
Cell and SRAM models          as for the scan shift check
Partition                     ``sim/checks/mbx_port_stub.sv``
Harness                       ``sim/checks/pulse_width_tb.sv``
Seed                          ``PULSE_SEED`` = 1
============================  ================================================

4.4 Results and Failures
------------------------

The check prints one line for every failing leg pair and one summary line
with the shortest pulse against its limit. The report,
``$(BUILD)/checks/pulse_width/report.txt``, gives the switches, pulse
counts and shortest high and low pulse of every leg pair, and the first
five short pulses of each with their times. The outcomes are listed in
the following table.

======================================================  ======  ==============================
Condition                                               Status  Row in signoff/pending
======================================================  ======  ==============================
No pulse under the limit at any leg pair                0       removed
A pulse under the limit                                 1       pairs, count, shortest pulse
An unknown value on a root output while switching       1       pairs and count
Fewer than 100 switches each way, or too few pulses     1       pairs and counts
No merge gate found, a failed or timed-out run          2       not measured, and why
======================================================  ======  ==============================

4.5 Running
-----------

``make pulse_width`` runs the check on the top's build folder, and
``make TOP_DIR=... pulse_width`` on another flow.

``make pulse_width-selftest`` copies ``rtl/clock_root.sv`` with each
functional leg's enable taken straight from the select, so that neither
the synchronizers nor the wait for the other legs remain, and runs the
three phases on the RTL top with the copy. It passes only when the check
exits with status 1 and reports a select pair of a port root with pulses
under the limit. The row goes to a list in the build folder. On the RTL
of dd4f3a7 the copy fails 28 of the 31 leg pairs, with low pulses of 47.97
to 1,118.19 ps at the port roots' select pairs, and the self-test takes
about 4 seconds.

4.6 Not Covered
---------------

- Cell delays, slews and the clock tree after the root.
- Selects and scan_mode changes that come faster than their minimum time
  between changes.
- Stopped clocks and the clock watch's release of a leg, including a
  change of scan_mode while a functional clock is stopped.
- A stopped core_aon or scan_clk, and a scan_clk that starts only after a
  reset, which the Interface Specification, section 10, rules out.

5. Flat Timing
==============

5.1 Measurement
---------------

The sign-off command times the top with the partition's Liberty view in
place of each partition instance. This check times the top's routed
netlist with every instance (u_port0 to u_port7) linked to the partition's
routed netlist instead, so that a path across a partition pin is timed
through the cells and wires on both sides of the pin. Setup, hold,
recovery and removal slack must not be negative in any of the three modes
at SS and FF (darkhan-mbx Block Implementation Specification, Targets),
and no endpoint may be unconstrained (the same specification, Verification
and sign-off).

5.2 Method
----------

Each mode (drive, parked, shift) is timed in a layout tool session of its
own, with both corners loaded. The SRAM macros keep their Liberty views.
The top's SPEF is read for each corner, and the partition's SPEF once for
each instance under its instance path (``read_spef -path u_portN``). A
driver whose net has loads but no parasitics stops the session, because
its delays would be estimates.

The session reads the top's SDC of its mode, ``darkhan_mbx_<mode>.sdc``,
as the flow reads it after the clock tree (``clock_tree_built`` set and
every clock propagated), so the port budgets count from the mean clock
arrival at the registers. That SDC sets the 5% OCV derates on cells and
nets and 10% on the SRAM views, which the check keeps. Recovery, removal
and clock gating checks are enabled. The top's SPEF is read once more
after the SDC, since the timer keeps the nets that it reduced for the
SDC's arrival queries, and the output loads come later.

The check lists for each mode and corner the worst setup and hold slack
with the total negative slack and its endpoint count, the ten worst paths
of each, and the ten worst of the paths through partition pins. The
partition's clock pins are left out of that set. Each path is shown with
the levels of its start and end, such as ``u_port4 > top``.

In shift both clock pins of a partition carry scan_clk through different
roots of the top, so the paths between its core and port domains are
timed here as paths of one clock, with the skew of the routed top. The
partition's own shift constraints bound that skew for every instance
(darkhan-mbx Block Specification, section 10.2), and this check confirms
the bound.

An endpoint that the timer lists as unconstrained is sorted as given in
the following table. Only the last kind counts against the limit.

=============================  ===================================================
Standing                       Endpoint
=============================  ===================================================
bounded by set_max_delay       A synchronizer's first stage behind an asynchronous
                               input or a crossing, which a timed path reaches
held at 0 or 1                 A pin that the mode's case analysis holds constant
unread input                   An input port that no cell reads (reg_addr[1:0])
unconstrained                  Any other
=============================  ===================================================

5.3 Inputs
----------

The check reads the files below. The folders are make variables, so the
check can be pointed at any complete flow.

===================================  ===========================================
Input                                Default
===================================  ===========================================
Top netlist and parasitics           ``$(TOP_DIR)/final.v``, ``final.spef``
Partition netlist and parasitics     ``$(PORT_DIR)/final.v``, ``final.spef``
Mode constraints                     ``constraints/darkhan_mbx_<mode>.sdc``
Liberty                              the kit's RVT, LVT and SLVT views at SS and
                                     FF, and the three SRAM views
===================================  ===========================================

5.4 Results and Failures
------------------------

The check prints the review figures below and one summary line. The
reports are in ``$(BUILD)/checks/flat_timing``, as given in the following
table.

=====================================  =====================================================
File                                   Contents
=====================================  =====================================================
``summary.txt``                        Slack, TNS and endpoint counts by mode and corner,
                                       and the review figures
``<mode>/<corner>_<side>_worst.txt``   The ten worst setup or hold paths
``<mode>/<corner>_<side>_across.txt``  The ten worst setup or hold paths through partition
                                       pins
``<mode>/*_paths.txt``                 Those paths in full, with nets, loads and slews
``<mode>/unconstrained.txt``           Every endpoint that the timer lists, with its standing
``<mode>/session.log``                 The session's log
=====================================  =====================================================

Two review figures are printed for every run. For each mode the count of
unconstrained endpoints is given (review item R10). In parked and shift
the worst setup and hold slack of the paths from the rx3_* inputs and to
rx3_tready is given at each corner (review item R4). In shift the scan
flops take their SI input, so no path from the stream inputs is timed
there.

The outcomes are listed in the following table.

=========================================================  ======  ==================================
Condition                                                  Status  Row in signoff/pending
=========================================================  ======  ==================================
No negative slack and no unconstrained endpoint            0       removed
Negative setup, hold, recovery or removal slack            1       worst setup and hold miss, with
                                                                   mode, corner, endpoints and path
An unconstrained endpoint                                  1       count and first endpoint by mode
Missing netlist or SPEF, a session error, a loaded net     2       not measured, and why
without parasitics, a mode without figures
=========================================================  ======  ==================================

5.5 Running
-----------

``make flat_timing`` runs the check on the level build folders, and
``make PORT_DIR=... TOP_DIR=... flat_timing`` on another flow. A mode is
timed again only when one of its inputs or the folders have changed. The
modes run one after another, or side by side under ``make -j``. With
four threads on a shared machine, drive and parked took 2 to 4.5 minutes
each and shift 5 to 7 minutes, most of it in the SDC's arrival queries.
A session held about 2.5 GB.

``make flat_timing-selftest`` runs two bad cases in drive mode at SS. The
first adds ``tests/cases/flat_timing/tight_core.sdc``, which sets half the
core period as setup uncertainty on core_pll, and passes only when the
check exits with status 1 and reports negative setup slack in drive at SS.
The second keeps only the first net of a copy of the partition's SPEF, and
passes only when the check exits with status 2 because loaded nets have no
parasitics. Both rows go to a list in the build folder.

5.6 Not Covered
---------------

- Crosstalk. The SPEF's coupling capacitance counts as grounded.
- The TT corner, clock slew, pulse width and the port skew rule, which
  the sign-off command judges.
- A second RC model. The extraction holds one, which serves both corners.

6. Clock Insertion and Skew
===========================

6.1 Measurement
---------------

The check measures the clock latency at every register and SRAM clock pin
of the core clock and of each port clock, in the top and inside every
partition. Core clock insertion must be at most 600 ps with skew within
100 ps, and port clock insertion at most 350 ps with skew within 80 ps
(darkhan-mbx Block Specification, section 10.1). The clocks are given in
the following table.

=======  ===========  ======================  =================================
Mode     Core clock   Port clock of port p    Judged
=======  ===========  ======================  =================================
drive    core_pll     eth10g_clk_p            at SS, the specification's corner
parked   core_aon     eth1g_clk_p             at SS
=======  ===========  ======================  =================================

6.2 Method
----------

The drive and parked sessions of the flat timing check write every sink
of these clocks, with the early and late arrival of its active edge at SS
and FF. Insertion counts from the clock's source port and includes the
SDC's OCV derates. A clock gate is a node of the tree, not a sink, so its
own clock pin is left out. The sinks behind it are counted.

A sink belongs to the clock's domain when it lies inside a partition, or
when it lies at the top and the tree behind the leg gates of the clock's
root reaches it (u_core_root for the core clock, u_port_rootN for port
clock N). The root's own leg synchronizers and the clock watch sample the
source clock ahead of the root, and in parked mode core_aon also clocks the
register port through its own root. These sinks are reported apart and
not judged, because they exchange data with the domain only through
synchronizers.

The latency of a sink is taken midway between its early and late arrival.
For each clock, mode and corner the report gives the sink count, the
least, greatest and mean latency, the skew, which is the spread of the
latencies over the domain, and the insertion, which is the latest late
arrival, with the sink that has it. Insertion is judged against the late
arrival, so the late derate counts against the limit.

Two review figures are printed. R6 is the latency of eth10g_clk_3 at
u_port3's stream registers, the flops that capture the rx3_* inputs. R7
splits the core_pll sinks into partition flops, top flops and SRAMs, with
each group's range and mean and the skew over all of them.

6.3 Inputs
----------

The check reads ``sinks_drive.tsv`` and ``sinks_parked.tsv`` in
``$(BUILD)/checks/clock_insertion``, which the flat timing sessions write
from the inputs of section 5.3.

6.4 Results and Failures
------------------------

The check prints the review figures and one summary line. The report,
``$(BUILD)/checks/clock_insertion/report.txt``, gives the figures of every
clock at both corners and of the sinks outside the domains. The outcomes
are listed in the following table.

=========================================================  ======  ==================================
Condition                                                  Status  Row in signoff/pending
=========================================================  ======  ==================================
Every clock within its limits at SS in both modes          0       removed
Insertion or skew over a limit                             1       worst core and port miss, with
                                                                   clock, mode, sink and clock count
A missing or unreadable sink table, a clock with no sink   2       not measured, and why
=========================================================  ======  ==================================

6.5 Running
-----------

``make clock_insertion`` runs the drive and parked sessions where they
are out of date and judges their tables. ``make clock_insertion-selftest``
judges the small tables in ``tests/cases/clock_insertion``, in which one
partition flop of core_pll arrives at 642 ps late, and passes only when
the check exits with status 1 and names that sink.

6.6 Not Covered
---------------

- pcie_clk, scan_clk and the register port's tree of core_aon.
- Skew and insertion at FF, which are reported but not judged.
- Clock latency inside the SRAM macros beyond their clock pins.

7. SLVT Share
=============

7.1 Measurement
---------------

The check counts the standard cells of the routed netlists by threshold
flavour, from the suffix of the kit's cell names (_R, _L and _SL). SLVT
cells must be at most 28% of all cells (darkhan-mbx Block Implementation
Specification, Targets). The partition's cells count once for each
instance of mbx_port in the top netlist. Fill, tap and decap cells carry no
logic, so they are listed apart and not counted, and neither are the SRAM
macros.

7.2 Inputs
----------

The check reads ``$(TOP_DIR)/final.v`` and ``$(PORT_DIR)/final.v``.

7.3 Results and Failures
------------------------

The check prints one summary line. The report,
``$(BUILD)/checks/slvt_share/report.txt``, gives the count of each flavour
at each level and every cell listed apart. The outcomes are listed in the
following table.

=========================================================  ======  ==================================
Condition                                                  Status  Row in signoff/pending
=========================================================  ======  ==================================
SLVT share at most 28%                                     0       removed
SLVT share over 28%                                        1       share, counts by level
A missing netlist or module, no partition instance, a      2       not measured, and why
cell that is no kit cell, SRAM or partition
=========================================================  ======  ==================================

7.4 Running
-----------

``make slvt_share`` runs the check on the level build folders, and
``make PORT_DIR=... TOP_DIR=... slvt_share`` on another flow. It takes
about two seconds. ``make slvt_share-selftest`` runs the check on the two
netlists in ``tests/cases/slvt_share``, a top with two partition instances
and a partition in which four of seven cells are SLVT, and passes only
when the check exits with status 1 at a share of 44.44%.

7.5 Not Covered
---------------

- Area and leakage. The share is counted in cells.

8. Floorplan and Outline
========================

The floorplan check (``flow/checks/floorplan_check.py``) holds each placed
level to the floorplan and scan targets: the partition's outline, which
must be the one set at the RTL freeze (121.292 x 66.861 um, whose core
held the synthesized cells of the freeze at 58%, Block Specification
sections 9.1 and 13), its placed utilization (at most 76%), the
channels between partitions (at most 12 um), the top's aspect ratio and
macro halos, pin sides, macro orientation, scan chains by clock domain and
the routing layers. ``make floorplan-check-mbx_port`` and
``make floorplan-check-darkhan_mbx`` run it on the placed DEF. CI runs the
partition's check and a bad case with a stream pin on the wrong edge,
which it must reject. It does not write rows in the pending list, since a
floorplan that misses a target stops the flow instead.

On the layouts of 0a0d59a both levels passed. On the placed layouts of
r19 (RTL 489bbb0) the partition passes and the top fails, as given in the
following table.

===========  =======  ===========================================  ==============================
Level        Verdict  Figures                                      Faults
===========  =======  ===========================================  ==============================
mbx_port     pass     58.2% at the floorplan, 69.7% placed,        none
                      chains of 4,822, 4,822, 143 and 142 flops
darkhan_mbx  fail     chains of 2,591 (five), 2,586, 297 and 642   scan_in_port[5] and
                      flops                                        scan_in_port[21] not beside
                                                                   u_port1 and u_port5
===========  =======  ===========================================  ==============================

Both faulty pins lie at x = 151.308 um, 0.036 um west of the west edge of
u_port1 and u_port5 (151.344 um). The check was run on the placed
databases after r19, since ``make signoff`` does not run it.

On the placed layouts of r27 (RTL 38096c7, outline of the freeze) both
levels pass. The partition starts at 62.9% and is placed at 75.1%, with
chains of 5,125, 5,125, 143 and 142 flops, and the top's chains hold
2,997 flops each (six on core_pll), 297 and 642. The same check rejects
the partition of r26, whose outline of 126.009 x 69.423 um was sized at
58% of the repaired RTL's cells.

9. Mutants
==========

9.1 Draw
--------

The sign-off command's mutant check draws 30 mutants over all modules of
a level and 20 more in control logic, and the testbench must catch at
least 26 and 14 of them. The draw follows each expression's own text, so
it is the same on every run. At the partition level a mutant is simulated
in all eight instances of mbx_port, and at the top in the instance that it
names.

9.2 Tests Added for Survivors
-----------------------------

The survivors of the release runs r19, r26 and r29 that an outcome at
the top's ports can show were answered with the tests given in the
following table. Each test was seen to fail with its mutant and to pass
without it. Mutants 0 and 110 are those of the r29 draw, and the last
row's mutant 3 is of the draw on the RTL of 7cd0f0d, which also left
mutant 110. On the RTL of 4d2296d the mutant check of CI at c1385f3,
with both tests, left top survivors 1, 8, 23 and control 92 and 110,
where 110 is the inverted acknowledge condition of port 6's register
answer (r30's 109); neither mutant of the table survived. The check of
CI at c3cea8b, on the RTL of 3c489a0 with the sweep_wave part, left the
same survivors and caught 27 of 30 and 18 of 20. The row
marked "by hand" is a fault given on the RTL of 84728e5, outside the
draw, that passed every run of the bench before its part was added.

=====  ======  ===============================  ==========================================================
Level  Mutant  Change                           Test and outcome checked
=====  ======  ===============================  ==========================================================
Top    3       u_port5.u_packer: commit_last    test=formats. A held CAN-XL message of 470 bytes on port
               stuck at 1 in !commit_last, so   5 is cut by its frame end 4 bytes before, at and 4 bytes
               patch_inner is never set         after its second segment boundary. A held message cut
                                                short is taken back whole (Block Specification, section
                                                5), so none of its records may reach the host, and the
                                                message after it must arrive whole.
Port   10      u_core_reset_port: first stage   test=resets. A core reset in drive mode with port 2's
               stuck at 1                       clock paused across the core domain's release. The clock
                                                stops 120 core cycles after core_rst_n rises, before the
                                                state sweep of 128 writes can have ended, and starts
                                                again once rx3_tready has risen. u_core_reset_port and
                                                then u_release_sync each release two edges after their
                                                condition (Block Specification, section 8.4), so
                                                rx2_tready must stay low for the first three port clock
                                                edges after the restart.
Port   11      u_packer: !full stuck at 0 in    test=single. Port 1 takes a held CAN-XL message of 476
               room_build, so a beat that       bytes and an 8-byte CAN message in one frame while the
               finds the skid in use is         core clock is stopped. The first message fills the
               refused                          staging FIFO, and both beats of the second wait in the
                                                write skid, which is neither full nor behind a message
                                                that is not yet passed on (Block Specification, section
                                                5). The frame must arrive whole, and ABORTED must not
                                                move.
Top    97      u_port7.u_packer: the packer's   test=single. With the core clock stopped, port 7 takes
               term of the port-side branch     a frame with an 8-byte CAN record on channel 3 and then
               gate enable inverted             a frame with another such record and a held CAN-XL
                                                message of 470 bytes. The CAN-XL message fills the
                                                staging FIFO and aborts the second frame, whose abort
                                                beat is still owed when the clock returns and the port
                                                is quiet. Owed packer work opens the port-side gate
                                                (Block Specification, section 7.4), so the abort beat
                                                ends the frame, and the batch that the first frame's
                                                record shares with it closes by its deadline (section
                                                3.2). That record must be listed within 10 us, with no
                                                access to the port meanwhile, and ABORTED must move by
                                                one.
Top    0       u_port3.u_packer.skid bit 185,   test=single. Port 3 takes a held CAN-XL message of 476
               data bit 25 of skid slot 1,      bytes, an 8-byte CAN message and a 4-byte Brief message in
               inverted                         one frame while the core clock is stopped. The three beats
                                                behind the held message wait in the write skid (Block
                                                Specification, section 5), so the CAN message's second
                                                beat waits in slot 1 and the Brief beat passes through it.
                                                The case runs twice, with the core clock restarted 20 and
                                                then 21 port clock cycles after the frame. Both frames
                                                must arrive whole, and ABORTED must not move.
Top    110     u_chan_state: op_port == port    test=single. PCIe is held off, and five ports fill the
               inverted in the update of        PCIe FIFO. Port 2 then sends CAN-XL messages of 229 bytes
               owned, so a close of one port    on local channels 1 to 7, whose second segment heads close
               sets the ownership flags of the  batches into the express queue 0.2 us apart. Port 2 + m
               other ports                      closes seven 8-byte Brief records of local channel m into
                                                the close queue, where they stay unread, and the head of
                                                its own CAN-XL message closes the next batch about 0.1 us
                                                after port 2's close on that channel (m from 1 to 7, port
                                                number modulo 8). Port 2 takes the same turn on local
                                                channel 8, after a close of port 3 there. An express
                                                close passes only closes of other channels (Block
                                                Specification, section 4.3), so every frame must arrive
                                                whole and each channel's records in order.
Top    3       u_egress_sched: search_valid &&  test=single. PCIe is held off while four ports fill the
               head_valid stuck at 1 in         PCIe FIFO, and port 4's CAN-XL message of 476 bytes,
               head_first, so a stale head      alone in its frame, waits at its third segment head. Port
               register of the last reported    4 is thus the last port reported to egress, and its
               port holds the express queue     batches are the last entries of the close queue. Port 6
                                                then sends a CAN-XL message of 400 bytes with the close
                                                queue empty and the flush timeout at 4 us. The express
                                                close at its second segment head is freed within about
                                                0.30 us (Block Specification, section 4.3), so the batch
                                                of the first segment must be posted within 1 us of the
                                                frame's end.
Top    by      u_chan_state: push_valid not     test=resets, part sweep_wave. Every channel holds one open
       hand    cleared in the reset branch, so  batch, and the flush timeout drops to one tick, so the
               it keeps its value through a     sweeper closes 128 batches in consecutive core cycles.
               core reset                       core_rst_n falls once the first of them has been written
                                                over PCIe. A core reset empties the close queue (Block
                                                Specification, section 8.2). PCIe is then held off while
                                                five ports fill the PCIe FIFO, and port 0's frame closes
                                                a pending batch of local channel 1 and ends good after
                                                the seven other ports have closed pending batches behind
                                                it. No marker of port 0 waits, so its marker takes the
                                                express queue and the pending batch is sent as committed
                                                (section 4.3). It must get its descriptor entry ahead of
                                                the other ports' batches written after it (section 3.3).
=====  ======  ===============================  ==========================================================

The pause must stay under 16 core_aon cycles, since the clock watch frees
a leg that has been quiet that long and the root then holds back the next
edges. With partition mutant 10, rx2_tready rose at the second port clock
edge after the restart, and at the fourth without it. Top mutants 12
and 27 of r19 are caught by the parts of test=formats that cut frames at
2,048 bytes and send bad frames over two channels on every port.

With partition mutant 11, the CAN message's second beat was refused, the
frame was aborted, ABORTED moved by one and none of the four records was
listed. The test adds 2.1 us to test=single. It also fails with the core
clock running, since the read pointer comes back only after both beats,
but the stopped clock keeps the skid in use whatever the clock ratio.

With top mutant 97, the gate stayed shut once the stream had ended, and
the first frame's record was still not listed after 10 us. It was listed
only after the read of ABORTED had opened the gate for the abort beat.
The test adds 2.0 us to test=single.

With top mutant 0 of r29, the records of the CAN message and the Brief
message reached the host with bit 25 of a beat inverted in the first
round, and the Brief record in the second, so they matched no expected
record. The run also failed with the inversion applied only when the
slot loads a new beat, and with it applied to slot 2 instead of slot 1.
The test adds 3.8 us to test=single.

The mutant check changes one bit of one cell, and Yosys unrolls the loop
over the ports into one compare for each port, so top mutant 110 inverts
the compare of a single port k. The close of another port then updates
port k's ownership flag, and port k's own closes leave it alone. The
first part for this mutant set the flag of port 5 alone. It caught the
by-hand mutant, which inverts all eight compares, but the drawn one only
for k = 5. With the compare inverted for one port at a time, in a copy of
the RTL that takes k from a plusarg, the first part failed in Verilator
only for k = 5. The present part gives every port its turn as the
victim, and it failed for each k from 0 to 7 and passed without the
mutant. With k = 3, port 3's close at its segment head took the express
queue after port 2's close on local channel 1, the batch of the eighth
record was listed ahead of the first seven, and the run ended with 15
misses, the first being::

   channel 49: a record of frame 15, ended at 16337.0 ns, was lost or overtaken by frame 15

The victims' frames are timed against port 2's stream, since a close
made before port 2's close on the same channel, or after its next one,
finds the flag on another channel. The last beat of each CAN-XL message
is held back until the next record beat has been written, so port 2's
close on a channel follows the end of its next message, and a message of
one segment ends port 2's frame to release the seventh close. The flush
timeout is raised to 200 ticks for the part, because a sweep close on a
victim's channel would clear that flag. The part takes 8.0 us of
test=single, 3.7 us more than the first, and the filter writes of the
eight ports take about 3.7 us of it.

With top mutant 3 of the draw on 7cd0f0d, applied by hand to the RTL of
4d2296d as well, egress kept the head register's
stale entry of port 4 ahead of the express queue, since port 4 was still
the reported port, and took nothing while the close queue was empty.
Port 6's first batch waited for the sweeper to close the second one, and
the run failed with::

   express close alone: no batch of channel 100 posted within 1000 ns of the frame's end

Without the mutant the batch was posted 133 ns after the frame's end.
The mutant failed the part from a start of zeros and from a start of all
ones. The part adds about 4 us to test=single.

With the fault of the last row, a push set in the cycle before a core
reset stays set through the reset, and egress takes it in the first
cycle after the reset as an entry of the reset's own making: a marker
of port 0 that restores nothing and keeps nothing. Egress then counts
one marker of port 0 taken that chan_state never counted as pushed, so
port 0's later markers and segment-head closes find the two counts
unequal while no marker of the port waits, and take the close queue.
Without the part, every PCIe beat, pcie_tx_valid and rxP_tready change
and register answer, with its time, was the same as without the fault
in all twelve runs of the bench (Verilator, -O0 build, start of zeros),
and the 22 core resets of test=resets ahead of the part all fell in
cycles without a push. In the part the reset fell 22 core cycles into
the wave, with the flag set. Port 0's marker took the close queue and released the pending
batch only after the other ports' seven batches had been listed, and
test=resets failed with 7 misses, the first being::

   sweep wave: channel 17 (write 2057) listed ahead of channel 1 (write 2056), whose marker took the express queue

The sign-off command's bench check on the RTL with the fault
(``--only bench``) failed test=resets alone, with the same 7 misses, and
passed its 33 other items. Without the fault the run passes, in
Verilator and in the four-state simulator. In the four-state simulator the fault also shows from
power-up, where push_valid stays unknown through the first reset and
the assertions of egress_sched and chan_state fail at 269 ns (part
sweep_wave run alone); the other runs were not repeated there with the
fault. Sign-off and CI run the bench in Verilator from a start of
zeros, where power-up shows nothing. The part adds about 24 us to
test=resets (92 to 116 us), most of it the filter writes that give
every port 16 channels.

9.3 Survivors Left
------------------

The survivors of r26 given in the following table change no outcome that
a simulation can reach through the top's ports and registers. Each was
applied by hand to the RTL, and all twelve runs of the bench passed with
it in the four-state simulator. Top mutant 7 is the exception noted below
the table. The RTL of r29 draws the same partition mutants and survivors.
At the top its sign-off drew survivors 0, 1, 10, 23, 92, 109 and 110,
and caught top mutant 7. Mutants 0 and 110 have the tests of section 9.2,
added after the r29 sign-off, and mutant 10 is given after the table.
r30's sign-off, on the same RTL with those tests, left survivors 1, 10,
23, 92, 109 and 110, so it caught mutant 0 and not mutant 110. The
first part for 110 covered only one of the eight ports that the mutant
can fall on, and section 9.2 gives the part that replaced it.

=====  ======  ===============================  ==========================================================
Level  Mutant  Change                           Reason
=====  ======  ===============================  ==========================================================
Top    1       QUEUE_DROPS_6 bit 29 stuck at 0  The bit is set only after 2^29 refused records. The
                                                counters are read-only and saturate, so the host can
                                                neither load nor wrap them.
Top    7       settle_count cleared while the   After the release the count stays at 0, so every branch
               core domain is out of reset      gate of the core clock stays open. A branch gate changes
               instead of in it                 only clock activity, which no port or register shows.
                                                Within the reset the count runs for its first 15
                                                cycles, and every branch takes its synchronous reset
                                                then. The mutant shows in idle power, which the idle
                                                power check judges and the bench does not.
Top    23      u_port0.u_core_reset: first      The stage loads core_release, which is low from the
               stage without its reset          moment core_rst_n falls, at every core edge of the
                                                reset. Only a core reset through which the core clock
                                                does not run, as in a reset of the core root (aon_rst_n
                                                and core_rst_n together), leaves the stage at 1. It
                                                then releases partition 0's core side for the first
                                                core cycle after the clock restarts. In that cycle
                                                port_out starts from its reset state and stays in its
                                                flush state, since its synchronized copy of the port
                                                domain's state still reads running, so no beat, port
                                                release or configuration acknowledge leaves the
                                                partition. test=resets applies every reset at once,
                                                and the mutant passes it.
Top    92      u_port0.u_packer: the payload    The block sets req_low of a record beat. Held at 1, it
               word block entered for req_low   can change req_low only in a cycle without a payload
               in every cycle                   word of an open message. A record beat written in such
                                                a cycle is a record without payload or an abort beat,
                                                which set req_low themselves, or a CRC beat. A CRC beat
                                                comes in the cycle after its message's last word. The
                                                lane is then 0, no word or message end arrives, and the
                                                segment holds 4k + 2 words, never the 56 at which the
                                                block closes a segment. No beat completes in the block,
                                                and req_low keeps its value of 1.
Top    109     u_port6.u_out.cfg_rdata loads    The port domain writes resp_rdata once for each request,
               resp_rdata in every cycle        before its acknowledge toggle, which passes two
               except that of the acknowledge   synchronizer stages and one more register before
                                                ack_event. cfg_rdata so takes the same value one cycle
                                                earlier, and a status read (word 0x07) still loads it
                                                first. The register block reads partition data only with
                                                an acknowledge without error, and between acknowledges
                                                the value is not used.
Port   17      u_packer.segment bit 1 inverted  A start that the filter does not match keeps the
               on the no-match path, for the    segment and word count of the message in progress,
               header patch                     which are read only while a message is open. The parser
                                                sends a message start at least two cycles after the
                                                previous message's last word, and a frame end closes or
                                                takes back an open message. No start meets an open
                                                message or its CRC beat, and the next matched start
                                                overwrites both registers.
Port   21      u_packer.seg_words bit 5 stuck   As mutant 17.
               at 1 on the no-match path
Port   95      u_packer.end_good loads the      end_good is read only as the verdict of a frame end mark,
               frame's verdict also at the end  which is written in the first or second cycle after a
               of a frame cut at 2,048 bytes    frame ends normally, and every normal frame end loads it
                                                again. A cut frame ends at least 512 cycles after the
                                                frame before it, so its value is overwritten before any
                                                mark can read it.
Port   99      u_parser.msg_id loaded by every  The last header word loads the register again in the
               header word of an ACF CAN        cycle of the message start, and the filter and the packer
               message, not only by its last    take the ID only with a start. Between starts the other
                                                values reach the filter key, but the filter's hit is low
                                                then and its channel is not used. A frame that ends
                                                inside the header sends no start, and CAN-XL and Brief
                                                messages are not affected.
Port   101     u_packer.msg_channel loads the   As mutant 17. The channel is read only for the records
               filter's channel on the          and header patch of an open message, and the next matched
               no-match path                    start loads it.
Port   102     u_packer.crc loads the CRC seed  As mutant 17. The CRC is read only for an open message
               on the no-match path             and its CRC beat.
Port   108     u_packer.req_abort: !req_write   room_build and room_done are low while an abort beat is
               stuck at 1 in the abort beat's   owed, so no record beat is written in that cycle, and
               condition                        req_write is low wherever the term is read. The mutant
                                                is equivalent.
=====  ======  ===============================  ==========================================================

In the four-state simulator, top mutant 7 fails test=brief, where a batch
trailer counted 7 records of a batch of 8. With the clear moved out of
the reset, the count stays unknown through the first core reset, and so
do the branch gate enables. With the count started at 0 the run passes.
From any known value the count reaches 15 within 15 cycles of the reset,
so the failure comes only from the unknown start.

Top mutant 8 of the draws on 7cd0f0d and 4d2296d is the same change as top
mutant 7 (u_core_domain_reset.reset_stage2 inverted as the condition of
the clear of settle_count), and it is left for the same reason. The
count feeds only the branch gate enables, which it can only hold open,
and the one rule that it breaks is the idle power of the Block
Specification, section 7.4, which no port or register shows. With the
mutant applied by hand, all twelve runs of the bench with the tests of
section 9.2 passed in Verilator from a start of zeros, and test=brief,
test=idle and test=single passed from a start of all ones.

With partition mutants 17 and 21, numbered 15 and 18 in the draw of
section 9.4, every beat of the eight partitions, every rxP_tready
transition, PCIe beat and register answer was the same as without them in
all twelve runs of the bench. With partition mutants 95, 99, 101 and 102,
replayed from the mutant check's own netlist, every change of every
output of the eight partitions and of the top, with its time, was the
same as without them in all twelve runs. The same held for the top's
outputs with top mutant 109, numbered 108 there. On the bench with the
tests of section 9.2, checks added to a copy of the RTL saw no
unmatched start meet an open message, a CRC beat, a commit or a record
write, no acknowledge whose resp_rdata had changed in the cycle before or
followed a status read, and no record beat whose req_low top mutant 92
would change.

Top mutant 10 of the r29 draw writes the second slot of the express
queue whenever the first is written (u_egress_sched, express_push[1]
stuck at 1 in the compare with 2'b11). The extra write goes to the slot
behind the write pointer, which the next push writes again before the
read pointer reaches it. Only with 15 entries in use is that slot the
oldest entry, which the extra write would spoil, and no run fills the
express queue so far. The bench has no test that does, so the mutant
stands as a weakness of the bench.

9.4 Results
-----------

The mutant check of each level was run with ``signoff run ... --only
mutants`` on the bench of 09efdbc, with the results given in the
following table. Both levels pass their bars, and every run passed with no
mutant on.

=====  ============  ==============  ==============  ==============================
Level  Time          All modules     Control logic   Survivors, all / control
=====  ============  ==============  ==============  ==============================
Top    1,328 s       27 of 30        18 of 20        0, 7, 23 / 96, 108
Port   690 s         28 of 30        16 of 20        15, 18 / 95, 99, 101, 102
=====  ============  ==============  ==============  ==============================

Against r22 the top gains mutant 107. test=pcie now resets port 7 while
PCIe is held off and a further segment head of a long message waits for
ring room, so port_out enters its flush state inside a frame and without
a credit. A port reset must end that frame with an abort beat (Block
Specification, section 8.2), and the long message sent after the reset
must then arrive whole. With the mutant, port_out left the flush state
without the abort beat, the frame stayed open at the top, and the next
message was never listed. The run takes about 3 s longer. The partition
level ran with -j 4 and the top with -j 6.

9.5 Tests of ECO 1
------------------

The gate of ECO 1 (Block Specification, section 8.5) is tested by a watch
that every run of the bench carries and by the parts of test=pcie_reset,
which test=pcie also runs. The watch judges pcie_tx_valid whenever pcie_rst_n, pcie_tx_valid or its
count of pcie_clk edges changes, not at a clock edge, so it also holds
while pcie_clk is stopped. It starts at the first fall of pcie_rst_n,
1 ns into every run. A value that settles within its time step is
zero-delay logic, and a state that outlasts its time step is a miss,
reported 1 ps after it began.

The outcomes compared by the watch and by each part of the ECO tests
are given in the following table, with the result of the same bench on
the RTL of release 1.3.

===============  ==========================================  ==========================================
Test             Outcome checked                             Release 1.3 RTL
===============  ==========================================  ==========================================
Watch, every     pcie_tx_valid is 0 while pcie_rst_n is 0,   Fails test=single and test=resets with
run              and until two pcie_clk rising edges have    +verilator+seed+4 +verilator+rand+reset+2
                 passed after pcie_rst_n rises               at 1.0 ns
Power-up of      The bench powers up with pcie_clk stopped,  Fails from a start with every flop at 1
test=pcie and    releases aon_rst_n first and reads STATUS   (+verilator+rand+reset+1) at 1.0 ns.
                 bits 2 and 3 set. pcie_clk then starts,     Passes from a start of zeros, where the
test=pcie_reset  and each reset is held for its minimum      valid register starts low
                 from the moment the PCIe root runs again.
                 Traffic on every port then loses no
                 message, and BATCHES_POSTED and
                 DESCRIPTORS_POSTED equal the writes seen
Part cut_write   Port 2 sends four batches of one 13-beat    Fails. pcie_tx_valid stays 1 until
                 record each while pcie_tx_ready is low.     pcie_clk returns
                 The first write gives up one beat, then
                 pcie_rst_n falls and pcie_clk stops at
                 once for 300 ns. pcie_tx_valid must fall
                 at the assertion. BATCHES_POSTED then
                 moves by the batch writes seen whole,
                 BATCHES_LOST by at least one, and the two
                 together by four. The next frame's write
                 is whole and listed
Part             Six PCIe resets under load, with            Fails at every assertion, since
first_cycle      pcie_tx_ready low for 200 ns before each    pcie_tx_valid stays 1 until the first
                 and high from its end, released at 0.35 ns  pcie_clk edge of the reset
                 steps of pcie_clk phase. No beat is taken
                 before the third pcie_clk edge, the first
                 write carries pcie_tx_first and ends whole
                 without an idle cycle, and the posted
                 counters equal the writes seen
===============  ==========================================  ==========================================

The clock watch turns off the leg of a pcie_clk that it has declared
stopped, and the root passes the clock again only after the watch has
seen it run (Block Specification, section 7.3). A reset held for 16
pcie_clk cycles counted from the restart of pcie_clk therefore ends
before the root runs again, which section 8.1 does not allow. With such a
reset the core side was seen to count four batch writes and three
descriptor writes as posted that were never sent. The bench waits until
STATUS shows pcie_clk running and 16 more core_aon cycles before it
counts the reset's minimum length.

test=pcie carries the ECO tests among the twelve runs. It powers up with pcie_clk
stopped, runs its own parts unchanged and then checks that the
scoreboard is drained. No record may be listed as due, no write may be
open, and no beat may arrive for 2 us with pcie_tx_ready high, because
the cut write compares the posted and lost counters with the writes it
sees. The tick, the flush timeout and two filters a port are then set as
in test=pcie_reset, and parts cut_write and first_cycle follow. Ports 1
and 7 keep the drops that the stalled queue and the held port reset
allow, so lost messages of those two ports are judged only in
test=pcie_reset. That run remains for direct use, and +part= selects one
of the two parts in either test.

The random starts were run by the make file of ECO 1, which stays outside
the build and applies to commit b65e447. It ran test=single and
test=resets from +verilator+seed+4 +verilator+rand+reset+2, where
release 1.3 fails, and every run of the bench from
+verilator+rand+reset+2 with seeds 1 to 3, 38 runs in all. No target of
the build runs them now.

Run r25 repeated the 38 random starts within its sign-off from a clean
checkout, and all passed again. The results of run r24 are given in the
following table. The release 1.3 rows ran the patched bench on an
unpatched copy of the RTL, and the drained check was seen to fail on a
copy of the patched bench that sends one more frame just before it.

==========================================  ============  ================================================
Run                                         Verdict       First miss
==========================================  ============  ================================================
Bench, ECO 1 copy                           12 of 12      none
Random starts, ECO 1 copy                   38 of 38      none
test=pcie, release 1.3 RTL                  fail          41,091.8 ns: pcie_tx_valid 1 in PCIe reset (27
                                                          misses)
test=single, seed 4, release 1.3 RTL        fail          1.0 ns: pcie_tx_valid 1 in PCIe reset
test=resets, seed 4, release 1.3 RTL        fail          1.0 ns: pcie_tx_valid 1 in PCIe reset
test=pcie, one frame before the drain       fail          34,961.1 ns: test=pcie not drained
==========================================  ============  ================================================

9.6 Tests of the Repairs
------------------------

Each functional repair made since ECO 1 is tested in one of the twelve
runs, because sign-off allows no more runs. A test named in lower case is
a part of its run and can be run alone with +part=NAME. The tests are given in the following table, with
the run that carries each, the outcome it checks and the first miss that
the same bench printed in the four-state simulator on the RTL of commit
bada7f4, before the repairs. Every test passes on the repaired RTL in the
same simulator.

===============  ==============  ==========================================  ============================================
Test             Run             Outcome checked                             RTL of bada7f4
===============  ==============  ==========================================  ============================================
held_next        test=formats    Seven frames on port 5 with a held CAN-XL   58,282.7 ns: frame [CAN-XL 460, CAN 8] on
                                 message of 204 to 460 bytes and records     port 5 moved ABORTED by 1, expected 0
                                 after it: [CAN-XL 460, CAN 8], one, two or
                                 four CAN messages ahead of CAN-XL 456 with
                                 one or two after, and [Brief 7, CAN-XL
                                 204, CAN-XL 428, Brief 0, Brief 8]. No
                                 frame moves ABORTED, and every frame
                                 arrives whole
runts            test=formats    Runts of 1, 5 and 13 bytes on port 5, each  74,598.1 ns: a native frame and a 1-byte
                                 after a native frame and after an NTSCF     runt moved port 5 MESSAGES by 2, expected 1
                                 frame of one message. Each pair moves
                                 FRAMES by 2, BAD_FRAMES and MESSAGES by 1,
                                 and neither NO_MATCH nor UNSUPPORTED
last_beat        test=resets     Eight rounds in which every port ends a     63,838.7 ns: frame aborted at the staging
                                 frame within one port clock cycle and       FIFO on port 0, core reset 0.82 ns after its
                                 core_rst_n falls 0.2 to 1,500 ns after the  last beat: FRAMES moved by 0, expected 1
                                 last beat. Every frame moves FRAMES by 1.
                                 A frame aborted at the staging FIFO or cut
                                 in a streaming message moves ABORTED by 1,
                                 and a good frame whose records were all
                                 listed before the reset leaves it alone
stalled_write    test=resets     Eight core resets 10 to 20 ns after one or  78,896.5 ns: core domain freed after 100 ns:
                                 two writes of a stalled backlog were let    BATCHES_LOST 4, BATCHES_POSTED 1,
                                 through, each freed by a PCIe reset 0.1 to  DESCRIPTORS_POSTED 0
                                 1.5 us later at one of eight pcie_clk
                                 phases. STATUS shows the core domain held
                                 in reset, and BATCHES_LOST, BATCHES_POSTED
                                 and DESCRIPTORS_POSTED then read 0
Port clocks      test=modes      A 218-byte frame on port 0 offered from     44,529.8 ns: frame from the first edge of
                                 the first rising edge of its clock: with    eth10g_clk_0 after a stop of 1 us: 1 records
                                 eth10g_clk_0 running, after it stopped for  still outstanding after 5000 ns
                                 1 us, after a switch to eth1g_clk_0, and
                                 after a switch to an eth1g_clk_0 that
                                 starts with it. Beats are judged by
                                 rx0_tready at the rising edge. Each frame
                                 arrives whole and moves FRAMES by 1 and
                                 BAD_FRAMES by 0
Ack in reset     test=registers  reg_ack is judged at every change while     1.0 ns: reg_ack x in aon reset since 1.000
                                 aon_rst_n is low, from the power-up reset   ns
                                 on, and aon_rst_n is asserted inside five
                                 reg_ack pulses. reg_ack is 0 throughout
                                 every aon reset, and ID reads correctly
                                 after each
Cut accesses     test=registers  24 accesses cut by a core reset, with       65,134.2 ns: read of 0x0014 with core_rst_n
                                 either state of the request toggle: reads   0.5 ns after core_aon edge 2 from reg_req:
                                 of TICK_DIVIDER at 900 and 0xFFFF, 2 to 5   acknowledged without reg_err with
                                 core_aon edges after the edge that took     0x00000000, the register held 0x00000384
                                 reg_req, and writes of a filter value word
                                 of port 3, 0 to 3 edges after it. A read
                                 without reg_err returns the value before
                                 the reset, a write without it has landed,
                                 and the next read is served
timeout_wrap     test=flush      TICK_DIVIDER 1 and FLUSH_TIMEOUT 0xFFF0,    110,293.1 ns: channel 16: no batch posted
                                 set after the tick count has run for a      84.4 us after its frame, deadline 72.8 us
                                 random time, and one ACF CAN message to an
                                 idle channel of ports 1, 3, 5 and 7. Each
                                 batch is posted no earlier than its
                                 deadline and within one tick, two
                                 full-load sweeper rounds and 1 us after it
descriptor_ring  test=pcie       Six PCIe resets, each taken while one       52,503.8 ns: first descriptor after a PCIe
                                 frame of every port has batch writes and    reset at 0x0000004020000680, expected
                                 descriptors queued in the PCIe FIFO behind  0x0000004020000640 after the last one
                                 pcie_tx_ready low. The first descriptor     written
                                 written after the reset takes the ring
                                 entry after the last one written, and the
                                 next frame arrives whole
Mixes alone      test=workload   After the blended mixes, each mix of the    56,210.7 ns: channel 0: a record of frame
                                 Block Specification, section 10.4, alone    630, ended at 51971.2 ns, was lost or
                                 on all eight ports from the same instant,   overtaken by frame 0
                                 with pcie_tx_ready always high and high at
                                 random 3 points above the mix's PCIe load,
                                 each at a flush timeout of 4 and of 0xFFFF
                                 ticks, then classic CAN from staggered
                                 starts and CAN FD at 80% ready (26 cases).
                                 No case loses a message or leaves a gap
                                 inside a posted write, and every case
                                 carries at least 80 Gb/s of ingress in its
                                 window
===============  ==============  ==========================================  ============================================

On the RTL of bada7f4 the cases of test=workload with classic CAN and CAN
FD lost 5,296 messages in all, every one of them in an aborted frame, and
the other cases lost none. The cases that lost messages are given in the
following table.

=================================  ==============  ==============
Case                               Lost messages   Frames aborted
=================================  ==============  ==============
CAN FD, 65% ready, flush 4         228 of 768      57
CAN FD, 65% ready, flush 0xFFFF    236 of 768      59
Classic CAN, each of four cases    960 of 1,920    16
Classic CAN, staggered starts      900 of 1,920    15
CAN FD, 80% ready, flush 4         92 of 768       23
=================================  ==============  ==============

Two further tests check cases that the RTL of fd2e62b fails. They are
given in the following table, with the first miss that the four-state
simulator printed on that RTL.

================  ==============  ==========================================  ============================================
Test              Run             Outcome checked                             RTL of fd2e62b
================  ==============  ==========================================  ============================================
descriptor_sweep  test=pcie       41 PCIe resets of minimum length, each      61,678.9 ns: PCIe reset 0.05 ns after the
                                  after one frame with one 8-byte CAN         pcie_clk edge that took the descriptor at
                                  message on the ports in turn. 27 fall       0x00000040200005a0: BATCHES_POSTED moved by
                                  0.05 to 3.95 ns after the pcie_clk edge     1, DESCRIPTORS_POSTED by 0 and BATCHES_LOST
                                  that took the frame's descriptor, in        by 0, the controller took 1 batch and 1
                                  steps of 0.15 ns, and 14 fall 0.05 to       descriptor writes
                                  3.95 ns after the edge that took the last
                                  beat of its batch write, in steps of 0.3
                                  ns, while pcie_tx_ready holds the
                                  descriptor back. The first descriptor
                                  after each reset takes the entry after
                                  the last descriptor taken (Interface
                                  Specification, section 9.3), and
                                  BATCHES_POSTED and DESCRIPTORS_POSTED
                                  move by the writes taken while
                                  BATCHES_LOST stays (section 8.1)
Mixes in turn     test=workload   After the cases above, every port sends     217,068.8 ns: channel 66: a record of frame
                                  the mixes of the Block Specification,       3223, ended at 216121.6 ns, was lost or
                                  section 10.4, in turn, one frame of each,   overtaken by frame 3225
                                  from the same instant and from its own
                                  fixed place in the list, for 15 us with
                                  pcie_tx_ready always high. Case
                                  five_in_turn.always.8 sends CAN FD,
                                  CAN-XL 400, native 1,500, CAN-XL 1,450
                                  and classic CAN with FLUSH_TIMEOUT and
                                  TICK_DIVIDER at their reset values, and
                                  six_in_turn.always.65535 adds native 101
                                  after CAN FD, with both at 0xFFFF. No
                                  message is lost, no drop counter or
                                  ABORTED moves, and each case carries at
                                  least 80 Gb/s of ingress in its window
================  ==============  ==========================================  ============================================

descriptor_sweep holds both rules with no exception for a write taken
within about 3 core cycles before the reset. On the RTL of fd2e62b, 13 of
the 27 resets after a descriptor (0.05 to 1.70 ns and 2.00 ns after the
edge) sent the next descriptor to the same entry again and left the
descriptor out of DESCRIPTORS_POSTED, and 7 of the 14 resets after a
batch write (0.05 to 1.85 ns) counted the batch in BATCHES_LOST instead of
BATCHES_POSTED. The other resets passed both checks.

The places in the list put the long messages of some ports beside the
close waves of classic CAN frames on others. Port p starts at place 1, 2,
2, 0, 4, 3, 0, 1 of the five mixes and at place 1, 2, 3, 4, 2, 0, 1, 5 of
the six, for p from 0 to 7. The losses on the RTL of fd2e62b are given in
the following table. Both cases lost the same messages when started at
five different phases of the port clocks against the core clock.

========================  ==============  ======================
Case                      Lost messages   Frames aborted
========================  ==============  ======================
five_in_turn.always.8     63 of 1,759     4 (ports 1, 2, 4, 5)
six_in_turn.always.65535  62 of 1,784     3 (ports 2, 3, 7)
========================  ==============  ======================

descriptor_sweep adds 14.6 us of simulated time to test=pcie (75.8 us in
all) and about 3.2 s to its run in Verilator. The two cases add 37.7 us
to test=workload (244.1 us in all) and about 6.0 s in Verilator, where
they failed as in the four-state simulator.

An assertion in egress_sched, checked in every run, holds that no close
in the express queue has an unread marker of its port ahead of it in the
close queue (Block Specification, section 4.3). It was seen to fail on a
copy of the RTL in which markers never took the express queue and closes
took it without waiting for their port's markers: test=workload stopped
at it at 24,885.8 ns in the four-state simulator. With the RTL as it is,
all twelve runs pass it.

A further test checks the descriptor entry order that the RTL of 0eb294d
breaks. It is given in the following table, with the first miss that
Verilator printed on that RTL.

===========  ===========  ==========================================  ============================================
Test         Run          Outcome checked                             RTL of 0eb294d
===========  ===========  ==========================================  ============================================
entry_order  test=single  Every port leaves a committed open batch    49,838.1 ns: entry order: channel 1 (data
                          of 14 beats on each of local channels 1 to  write 71) listed ahead of channel 65 (data
                          15, a CAN-XL message of 212 bytes each, in  write 69), whose data was sent first
                          two frames. Ports 0, 2, 4 and 6 then send
                          126 Brief messages of 8 bytes on channel 0
                          and right behind them one Brief message on
                          each of channels 1 to 15, whose records
                          close the 14-beat batches at once.
                          pcie_tx_ready is always high. The entries
                          of committed batches are listed in the
                          order of their data writes (Interface
                          Specification, section 9.3), and every
                          frame arrives whole
===========  ===========  ==========================================  ============================================

The part knows which batches are pending from the way it builds them.
The first 17 batches of channel 0 on each even port close at the
frame's own records and are pending (Block Specification, section 4.3).
Every other batch of the part is closed by the first record of a later
frame or by the sweeper and holds committed records only, and these must
appear in the descriptors in the order of their data writes. The miss
names both channels and their data writes, counted from the part's
start. The bench's order check of every run counts a batch as committed
only when all its frames ended 10 us before its data write, which none
of these batches meets, so it does not see the fault.

On the RTL of 0eb294d the part alone ended with four misses and
test=single with five, every one of this kind. A committed batch of
port 0 got its entry at once while an earlier committed batch of another
port waited in the deferred queue behind released entries of its own
port. On the RTL of 3c489a0 the part passes, with 184 committed batches
checked. It adds 27 us to test=single (56 us in all), most of it in the
filter writes of the eight ports, and about 27 s to its run in an
unoptimized Verilator build (53 s in all).
