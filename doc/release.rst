..
   ==========================================================================
   release.rst : darkhan-mbx release note
   ==========================================================================

===========================
darkhan-mbx Release 1.6
===========================

1. Release
==========

Release 1.6 hands darkhan-mbx over as one hard macro, darkhan_mbx, with
eight instances of the hardened partition mbx_port and 22 SRAM macros,
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). Both levels are laid
out anew from the repaired RTL. The RTL carries ECO 1's gate, so
pcie_tx_valid is low from the first instant of every PCIe reset (Block
Specification, section 8.5), and the ten repairs of r26, which the
following table lists. ECO 1's patches, stage and make file stay in the
tree outside the build, and run at b65e447.

=====  ================================================================
Item   Repair
=====  ================================================================
1      A record that follows a long held message no longer overflows
       the staging FIFO; only a held message of 461 to 476 bytes after
       a record of another message still fills it
2      The close queue holds the waves of batch closes of every
       reference mix at 80 Gb/s (160 entries, grants held at 144), and
       pending-queue room is held at its head
3      rxP_tready is low while the port root does not pass the selected
       clock's next edge, after a stop or a switch
4      A PCIe reset sets the descriptor sequence back to the writes
       that the controller took, so no ring entry is skipped
5      A core reset during a register access ends it with reg_err, or
       with the register's value where the answer was complete
6      reg_ack is low from the first instant of the aon reset
7      Every flush timeout up to 0xFFFF is met within one tick and two
       sweeper rounds
8      A frame that ends before its EtherType counts no message
9      A frame that ends just before a core reset counts in FRAMES, and
       in ABORTED when its records were dropped
10     A core reset released by a PCIe reset counts no write as posted
       or lost
=====  ================================================================

The release is identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.6 (1.5: r25 with the ECO 1 top; 1.4: r23
                            and r24; 1.3: r22; 1.2: r21; 1.1: r20 top on
                            the r19 partition; 1.0: release run r19)
Release commit              The commit that carries this note
RTL and layout commit       38096c7
Release run                 r26: ``make gds-darkhan_mbx THREADS=6`` and
                            ``signoff run signoff/LEVEL.toml -j 6
                            --release`` for the partition and then the
                            top, with the own checks beside them
Verdict, mbx_port           r26, ``--release``: SIGNOFF FAIL, 26 passed; failed: goals (outline), record (r22's figures)
Verdict, darkhan_mbx        r26, ``--record``: SIGNOFF FAIL, 25 passed; failed: slack, exceptions, levels (section 4); open: goals (outline); 43 figures recorded
Own checks                  r26: six of seven pass, clock_insertion misses on the port clocks
Continuous integration      ``make ci`` passed at 002c68f in 32.0 minutes from a clean checkout with an empty HOME
==========================  ==============================================

The design as a whole is not signed off, because the own check
clock_insertion misses on the port clocks (section 4).

2. Delivered Views
==================

The views are built by ``make handoff`` from the routed databases of the
release commit, as the darkhan-mbx Integration Notes give in section 9.
They are not kept in the repository. The views of each level are given
in the following table.

==============================  ===========================================
View                            Files
==============================  ===========================================
Layout                          LEVEL.gds
Abstract                        LEVEL.lef
Routed netlist                  LEVEL.v
Timing, drive mode              LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
Parasitics                      LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
Constraints                     LEVEL_drive.sdc, LEVEL_parked.sdc,
                                LEVEL_shift.sdc, constraints/
==============================  ===========================================

3. Results
==========

Every target of the specification is given in the following table with
its limit, the figure measured on the release layouts and the run that
made it.

=======================================  ============================  ===================================  ====================
Target                                   Limit                         Measured                             Run
=======================================  ============================  ===================================  ====================
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, lowest of the blended     r26 sign-off,
                                                                       window and 26 cases of one mix       test=workload
Lost messages (workload)                 0                             0, over every case                   r26 sign-off
PCIe write gaps (workload)               0                             0, over every case                   r26 sign-off
Partition setup and hold, every mode     >= 0                          setup +120.9 ps (drive, SS), hold    r26 sign-off
and corner                                                             +7.7 ps (FF)
Top setup and hold, every mode and       >= 0                          setup -373.4 ps (drive, SS), hold    r26 sign-off, slack
corner                                                                 -1.0 ps (drive, FF), both missed;    check alone
                                                                       setup +38.3 ps with 393dc00
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +27.5 ps (drive, SS), hold     r26 flat_timing
                                                                       +5.4 ps (parked, FF), 0
                                                                       unconstrained
Core clock insertion / skew              <= 600 / 100 ps               523.8 ps core_pll, 530.3 ps          r26 clock_insertion
                                                                       core_aon / 34.7 ps
Port clock insertion / skew              <= 350 / 80 ps                394.5 to 573.9 ps (miss) / 16.4 ps   r26 clock_insertion
Idle standard-cell power                 <= 15% of full load           11.71% (5.462 of 46.638 mW)          r26 idle_power
SLVT share of cells                      <= 28%                        0.01%                                r26 slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   1.37% VDD, 1.02% VSS top, 0.095%     r26 sign-off
                                                                       partition
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     r26 pulse_width
                                                                       limit, 100 switches each way
Scan shift through every chain           every chain                   44 of 44 chains                      r26 scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      r26 reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level         r26 sign-off
Coverage, lines / branches               >= 90%                        100 / 99.72% partition, 99.80 /      r26 sign-off, CI at
                                                                       99.38% top                           002c68f
Mutants caught, all / control            26 of 30 / 14 of 20           27 / 15 partition, 27 / 17 top       r26 sign-off
Top cells                                66,000 planned (87,000 bar)   65,491 synthesized                   r26 synthesis
Outline (goal)                           8,250 / 156,300 um2           8,747.9 partition, 162,319.3 top     r26 sign-off
                                                                       (both missed)
DRC / LVS, every level                   clean                         0 / clean partition; 0 beyond the    r26 sign-off
                                                                       stock markers / clean top
=======================================  ============================  ===================================  ====================

4. Open Items
=============

Every miss of the release runs, every row of the pending list at the
release commit and every open design limit of the Block Specification,
section 11, is listed in the following table.

=======================================  ============================  ==========  ==================
Item                                     Figure                        Limit       Run or section
=======================================  ============================  ==========  ==================
Port clock insertion                     394.5 to 573.9 ps, cause:     350 ps      r14, r26
                                         the west clock pins
Outline of both levels (goals)           8,747.9 um2 partition,        8,250 and   r26
                                         162,319.3 top top, cause:     156,300
                                         the repairs' cells at 58%     um2
                                         utilization
Partition record                         9 of 45 figures differ from   2%          r26
                                         r22's record; no --record
                                         run of the partition yet
Top setup from port_clk_sel              -373.4 ps through the         >= 0        r26
through the rx_tvalid mask               rx_tvalid mask; +38.3 ps
                                         with 393dc00
Top hold at rx5_tdata[29]                -1.0 ps at FF; needs a hold   >= 0        r26
                                         buffer and a new layout
Top exceptions and levels checks         one reason read at the wrong  PASS        r26
                                         line of a file changed in
                                         the run; partition FAIL
PCIe reset released before the root      batches counted as posted     reset       section 8.1, 11
runs again after pcie_clk stopped        and never sent                hold of
                                                                       section
                                                                       8.1
Reset synchronizer outputs on            four, no run failed on them   none        r16
asynchronous pins
Register answer and core reset           separate synchronizers for    none        reasoning
                                         core_in_reset and the
                                         acknowledge toggle
Protocol and reference models            not updated for the repairs   none        section 12
Later segment behind a wave of closes    a frame can be aborted        design      section 10.5, 11
                                                                       limit
Held message of 461 to 476 bytes after   frame aborted, counted in     design      section 11
a record of another message              ABORTED                       limit
Long message after a mixed batch         whole message dropped         design      section 11
closed by short records                                                limit
Streaming message whose ring stays       frame aborted, counted in     design      section 11
full until the staging FIFO fills        ABORTED                       limit
Later segment refused at admission       records admitted before it    design      section 11
                                         removed, counted nowhere      limit
All-Brief load                           about 28 Gb/s sustained,      design      section 10.4
                                         44.3 Gb/s in the 3-us run     limit
Every reset released together with       aon_rst_n must be released    design      section 11
no root running                          first                         limit
=======================================  ============================  ==========  ==================
