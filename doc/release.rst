..
   ==========================================================================
   release.rst : darkhan-mbx release note
   ==========================================================================

===========================
darkhan-mbx Release 1.9
===========================

1. Release
==========

Release 1.9 hands darkhan-mbx over as one hard macro, darkhan_mbx, with
eight instances of the hardened partition mbx_port and 22 SRAM macros,
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). Both levels are laid
out from the repaired RTL in the outlines of the RTL freeze, and both
pass sign-off. The RTL carries ECO 1's gate, so pcie_tx_valid is low
from the first instant of every PCIe reset (Block Specification, section
8.5), and the twelve repairs that the following table lists. ECO 1's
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
=====  ================================================================

The release is identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.9 (1.8: r29; 1.7: r27; 1.6: r26; 1.5: r25
                            with the ECO 1 top; 1.4: r23 and r24; 1.3:
                            r22; 1.2: r21; 1.1: r20 top on the r19
                            partition; 1.0: r19)
Release commit              The commit that carries this note
RTL commit                  4dfc2c3
Release run                 r30: ``make signoff THREADS=6 SIGNOFF_JOBS=14
                            SIGNOFF_FLAGS=--record`` in a clean clone of
                            bd37de8, after ``make signoff-layouts`` built
                            both levels there; it signed off the
                            partition and then the top, and ran the own
                            checks beside them
Verdict, mbx_port           r30: SIGNOFF PASS, 27 passed
Verdict, darkhan_mbx        r30: SIGNOFF PASS, 29 passed
Own checks                  r30: six of seven pass, clock_insertion misses
                            on the port clocks
Continuous integration      ``make ci`` passed at 2afaf87 in 82.0 minutes
                            from a clean checkout with an empty HOME,
                            beside the top's sign-off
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
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, lowest of the blended     r30 sign-off,
                                                                       window and 28 cases                  test=workload
Lost messages (workload)                 0                             0, over every case                   r30 sign-off
PCIe write gaps (workload)               0                             0, over every case                   r30 sign-off
Partition setup and hold, every mode     >= 0                          setup +84.8 ps (drive, SS), hold     r30 sign-off
and corner                                                             +8.0 ps (drive, FF)
Top setup and hold, every mode and       >= 0                          setup +44.9 ps (drive, SS),                    r30 sign-off
corner                                                                 hold +10.1 ps (drive, FF)
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +40.2 ps (drive, SS), hold     r30 flat_timing
                                                                       +8.5 ps (FF), 0 unconstrained
Core clock insertion / skew              <= 600 / 100 ps               550.3 ps core_pll, 552.1 ps          r30 clock_insertion
                                                                       core_aon / 35.9 ps
Port clock insertion / skew              <= 350 / 80 ps                378.9 to 566.0 ps (miss) / 17.1 ps   r30 clock_insertion
Idle standard-cell power                 <= 15% of full load           11.27% (5.291 of 46.968 mW)          r30 idle_power
SLVT share of cells                      <= 28%                        0.01%                                r30 slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   1.09% VDD, 1.14% VSStop,                         r30 sign-off
                                                                       0.097% partition
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     r30 pulse_width
                                                                       limit, 100 switches each way
Scan shift through every chain           every chain                   44 of 44 chains                      r30 scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      r30 reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level         r30 sign-off
Coverage, lines / branches               >= 90%                        100 / 99.72% partition,              r30 sign-off
                                                                       99.80 / 99.41%top
Mutants caught, all / control            26 of 30 / 14 of 20           28 / 15 partition, 27 / 17 top       r30 sign-off
Top cells                                70,500 planned (87,000 bar)   71,000 counted by sign-off           r30 sign-off
Outline (goal)                           8,250 / 156,300 um2           8,109.7 partition, 154,204.5         r30 sign-off
                                                                       top
DRC / LVS, every level                   clean                         0 / clean at each level              r30 sign-off
=======================================  ============================  ===================================  ====================

4. Open Items
=============

Every miss of the release runs, every row of the pending list at the
release commit and every open design limit of the Block Specification,
section 11, is listed in the following table.

=======================================  ============================  ==========  ==================
Item                                     Figure                        Limit       Run or section
=======================================  ============================  ==========  ==================
Port clock insertion                     378.9 to 566.0 ps, cause:     350 ps      r14, r30
                                         the west clock pins
Partition utilization at the floorplan   62.9% in the frozen outline   58%         r30, section 13
                                         with the repaired RTL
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
Mutants without a killing test           partition 17, 21, 95, 99,     none        Own Sign-off
                                         101, 102, 108; top 1, 10,                 Checks, 9.3
                                         23, 92, 109, 110
Second segment behind a wave of closes   a frame can be aborted; 4     design      section 10.5
                                         messages lost at 80% ready    limit
                                         in a scratch run
Express queue review E2 to E5            deferred-queue halt beyond    none        Design Review
                                         the express bound; a PCIe
                                         reset with a full pending
                                         queue stops egress; restore
                                         hold miscounted; a push at a
                                         PCIe reset's assertion
Held message of 461 to 476 bytes after   frame aborted, counted in     design      section 11
a record of another message              ABORTED                       limit
Long message after a mixed batch         whole message dropped         design      section 11
closed by short records                                                limit
Streaming message whose ring stays       frame aborted, counted in     design      section 11
full until the staging FIFO fills        ABORTED                       limit
Later segment refused at admission       records admitted before it    design      section 11
                                         removed, counted nowhere      limit
All-Brief load                           about 28 Gb/s sustained,      design      section 10.4
                                         41.7 Gb/s in the 3-us run     limit
Every reset released together with       aon_rst_n must be released    design      section 11
no root running                          first                         limit
=======================================  ============================  ==========  ==================
