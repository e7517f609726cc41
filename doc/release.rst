..
   ==========================================================================
   release.rst : darkhan-mbx release note
   ==========================================================================

============================
darkhan-mbx Release 1.10
============================

1. Release
==========

Release 1.10 hands darkhan-mbx over as one hard macro, darkhan_mbx, with
eight instances of the hardened partition mbx_port and 22 SRAM macros,
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). Both levels are laid
out from the repaired RTL in the outlines of the RTL freeze.
The
partition passes sign-off in r33. The top's sign-off in r33 had passed
21 checks and not ended when this note was written (section 4). The last
top with a SIGNOFF PASS is that of release 1.9 (r30, RTL of 4dfc2c3),
which keeps the abort beat fault and the frame loss of the mixes in turn
that items 13 and 14 mend. The RTL carries ECO 1's gate, so pcie_tx_valid is
low from the first instant of every PCIe reset (Block Specification, section
8.5), and the sixteen repairs that the following table lists. ECO 1's
patches, stage and make file stay in the tree outside the build, and run
at b65e447.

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
11     A PCIe reset just after the controller took a descriptor sends
       the next descriptor to the next ring entry, and the write counts
       as posted
12     A later segment of a long message no longer waits behind other
       ports' closes, since its batch's close takes the express queue
13     An abort beat owed at a full staging FIFO no longer takes the
       head entry of a message of the next frame that started meanwhile,
       so every delivered record keeps its header
14     A later segment whose channel still has a batch in the close
       queue is reported by the arbiter, and egress pulls the channel's
       closes out of order
15     The count of pending closes that an express marker judged good
       stops at zero, so a long run of pending closes with no express
       marker of their port is never sent as committed
16     A settled batch waits in the deferred queue while a batch of any
       port waits there, so the descriptor lists committed batches in
       the order of their data writes
=====  ================================================================

The release is identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.10 (1.9: r30; 1.8: r29; 1.7: r27; 1.6:
                            r26; 1.5: r25 with the ECO 1 top; 1.4: r23
                            and r24; 1.3: r22; 1.2: r21; 1.1: r20 top on
                            the r19 partition; 1.0: r19)
Release commit              The commit that carries this note
RTL commit                  3c489a0
Layout run                  r32: both levels built by make, the top's
                            routed database with the mode ECO of
                            1620149
Release run                 r33: both levels built again by make with
                            THREADS=8 from 4fd3db5 (r32's layouts, file
                            for file), the partition signed off with
                            ``-j 10 --record`` beside ``make
                            signoff-checks``, then the top alone with
                            ``-j 6 --record``
Verdict, mbx_port           r33: SIGNOFF PASS, 27 passed
Verdict, darkhan_mbx        r33: none yet; 21 checks passed, drc,
                            mutants and the timing audit were still
                            running
Own checks                  r33: six of seven pass, clock_insertion misses
                            on the port clocks
Continuous integration      ``make ci`` passed at c3cea8b in 38.5
                            minutes from a clean checkout with an empty
                            HOME, on the RTL of 3c489a0 and the
                            testbench that r33 read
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
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, lowest of the blended     r33 sign-off,
                                                                       window and 30 cases                  test=workload
Lost messages (workload)                 0                             0, over every case                   r33 sign-off
PCIe write gaps (workload)               0                             0, over every case                   r33 sign-off
Partition setup and hold, every mode     >= 0                          setup +101.5 ps (drive, SS), hold    r33 sign-off
and corner                                                             +5.6 ps (shift, FF)
Top setup and hold, every mode and       >= 0                          setup +28.7 ps (drive, SS), hold     r33 top sign-off
corner                                                                 +1.7 ps (drive, FF)
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +25.7 ps (drive, SS), hold     r33 flat_timing
                                                                       +8.6 ps (FF), 0 unconstrained
Core clock insertion / skew              <= 600 / 100 ps               548.6 ps core_pll, 553.6 ps          r33 clock_insertion
                                                                       core_aon / 39.0 ps
Port clock insertion / skew              <= 350 / 80 ps                386.2 to 568.9 ps (miss) / 18.3 ps   r33 clock_insertion
Idle standard-cell power                 <= 15% of full load           11.19% (5.565 of 49.730 mW)          r33 idle_power
SLVT share of cells                      <= 28%                        0.01%                                r33 slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   1.13% top, 0.088% partition          r33 sign-off
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     r33 pulse_width
                                                                       limit, 100 switches each way
Scan shift through every chain           every chain                   44 of 44 chains                      r33 scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      r33 reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level         r33 sign-off
Coverage, lines / branches               >= 90%                        100 / 99.72% partition, top          r33 sign-off
                                                                       passed, figures not written
Mutants caught, all / control            26 of 30 / 14 of 20           28 / 16 partition, top not done      r33 sign-off
Top cells                                70,500 planned (87,000 bar)   size check passed, count not         r33 top sign-off
                                                                       written
Outline (goal)                           8,250 / 156,300 um2           8,109.7 partition, 154,204.5 top     r33 sign-off
DRC / LVS, every level                   clean                         partition 0 / clean, top not done /  r33 sign-off
                                                                       clean
=======================================  ============================  ===================================  ====================

4. Open Items
=============

Every miss of the release runs, every row of the pending list at the
release commit and every open design limit of the Block Specification,
section 11, is listed in the following table.

=======================================  ============================  ==========  ==================
Item                                     Figure                        Limit       Run or section
=======================================  ============================  ==========  ==================
Top sign-off verdict                     r33 passed every check it     SIGNOFF     r33
                                         had finished; drc, mutants    PASS
                                         and the timing audit not
                                         done
Hold at port root 7's 10G leg gate       +1.7 ps in drive FF           0           r32, r33
enable
Port clock insertion                     386.2 to 568.9 ps, cause:     350 ps      r14, r33
                                         the west clock pins
Partition utilization at the floorplan   62.9% in the frozen outline   58%         r30, section 13
                                         with the repaired RTL
Later segment with several ports         about 260 core cycles with    staging     Design Review P7,
waiting                                  eight ports waiting for two   FIFO room   section 10.5
                                         batches each; a held          of about
                                         message's express close can   270 core
                                         pass 270 behind other ports'  cycles
                                         pulls
Judged count of express markers          mended, no test reaches the   none        Design Review P6
                                         wrap
PCIe reset released before the root      batches counted as posted     reset       section 8.1, 11
runs again after pcie_clk stopped        and never sent                hold of
                                                                       section
                                                                       8.1
Entry order in every bench run           checked only for batches      none        r32
                                         whose frames ended 10 us
                                         before their data write
Reset synchronizer outputs on            four, no run failed on them   none        r16
asynchronous pins
Register answer and core reset           separate synchronizers for    none        reasoning
                                         core_in_reset and the
                                         acknowledge toggle
Protocol and reference models            not updated for the repairs,  none        section 12
                                         the express queue, the pull
                                         or the deferred queue
Mutants without a killing test           partition 17, 21, 99, 101,    none        Own Sign-off
                                         102, 108; top not known in                Checks, 9.3
                                         r32
Express queue review E2, E3 and E5       a pending close of a port     none        Design Review
                                         with a deferred batch waits
                                         up to about 360 core cycles,
                                         more often since P8; a PCIe
                                         reset with a full
                                         pending queue stops egress;
                                         a push at a PCIe reset's
                                         assertion can be miscounted
Held message of 461 to 476 bytes after   frame aborted, counted in     design      section 11
a record of another message              ABORTED                       limit
Long message after a mixed batch         whole message dropped         design      section 11
closed by short records                                                limit
Streaming message whose ring stays       frame aborted, counted in     design      section 11
full until the staging FIFO fills        ABORTED                       limit
Later segment refused at admission       records admitted before it    design      section 11
                                         removed, counted nowhere      limit
All-Brief load                           about 28 Gb/s sustained,      design      section 10.4
                                         41.0 Gb/s in the 3-us         limit
                                         run
Every reset released together with       aon_rst_n must be released    design      section 11
no root running                          first                         limit
=======================================  ============================  ==========  ==================
