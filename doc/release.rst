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
Verdict, mbx_port           @PORT_VERDICT@
Verdict, darkhan_mbx        @TOP_VERDICT@
Own checks                  @OWN_VERDICT@
Continuous integration      @CI_VERDICT@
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
made it. r25 signed off the partition, the released top and the ECO 1
top and ran the own checks of both tops. Where the two tops differ, both
figures are given.

=======================================  ============================  ===================================  ====================
Target                                   Limit                         Measured                             Run
=======================================  ============================  ===================================  ====================
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, with the long-message     r25 sign-off,
                                                                       mix                                  test=workload
Lost messages (workload)                 0                             0                                    r25 sign-off
PCIe write gaps (workload)               0                             0                                    r25 sign-off
Partition setup and hold, every mode     >= 0                          setup +109.4 ps (drive, SS), hold    r25 sign-off
and corner                                                             +8.6 ps (FF)
Top setup and hold, every mode and       >= 0                          setup +46.0 ps (drive, SS), hold     r25 sign-off
corner                                                                 +3.0 ps (FF), both tops
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +40.3 ps (drive, SS), hold     r25
                                                                       +0.8 ps (FF, every mode), both       flat_timing
                                                                       tops, 0 unconstrained
Core clock insertion / skew              <= 600 / 100 ps               537.1 ps core_pll, 535.4 ps          r25
                                                                       core_aon / 37.6 ps                   clock_insertion
Port clock insertion / skew              <= 350 / 80 ps                398.3 to 574.6 ps (miss) / 20.9 ps   r25
                                                                                                            clock_insertion
Idle standard-cell power                 <= 15% of full load           11.68% (4.787 of 40.972 mW)          r25 idle_power
SLVT share of cells                      <= 28%                        0.01%                                r25 slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   0.77% both tops, 0.073% partition    r25 sign-off
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     r25
                                                                       limit, 100 switches each way         pulse_width
Scan shift through every chain           every chain                   44 of 44 chains                      r25 scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      r25
                                                                                                            reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level and     r25 sign-off
                                                                       on the ECO 1 top
Coverage, lines / branches               >= 90%                        100 / 100% partition, 99.65 /        r25 sign-off
                                                                       99.23% both tops
Mutants caught, all / control            26 of 30 / 14 of 20           28 / 16 partition, 27 / 18 tops      r25 sign-off
Top cells                                58,000 planned (87,000 bar)   58,209 released, 58,307 ECO 1        r25 sign-off
ECO 1 size (goal)                        1 added, 0 removed, 0         1 / 0 / 0 / 4                        r25 sign-off
                                         moved, 4 nets rerouted
DRC / LVS, every level                   clean                         0 / clean partition, 0 beyond the    r25 sign-off
                                                                       stock markers / clean tops
=======================================  ============================  ===================================  ====================

4. Open Items
=============

Every miss of the release runs, every row of the pending list at the
release commit and every open design limit of the Block Specification,
section 11, is listed in the following table.

=======================================  ============================  ==========  ==================
Item                                     Figure                        Limit       Run or section
=======================================  ============================  ==========  ==================
Port clock insertion                     398.3 to 574.6 ps, cause:     350 ps      r14, r25
                                         the west clock pins
Top hold margin                          +3.0 ps sign-off, +0.8 ps     >= 0        r25
                                         flat timing (met, thin)
pcie_tx_valid from an unknown start,     high in the first cycles of   low in      r20 bench,
released top of 1.3                      a PCIe reset; closed in the   reset       section 11
                                         ECO 1 top
PCIe reset released before the root      batches counted as posted     reset       section 8.1, 11
runs again after pcie_clk stopped        and never sent                hold of
                                                                       section
                                                                       8.1
Reset synchronizer outputs on            four, no run failed on them   none        r16
asynchronous pins
Long message after a mixed batch         whole message dropped         design      section 11
closed by short records                                                limit
Streaming message whose ring stays       frame aborted, counted in     design      section 11
full until the staging FIFO fills        ABORTED                       limit
Later segment refused at admission       records admitted before it    design      section 11
                                         removed, counted nowhere      limit
All-Brief load                           about 28 Gb/s sustained,      design      section 10.4
                                         38.4 Gb/s in the 3-us run     limit
Every reset released together with       aon_rst_n must be released    design      section 11
no root running                          first                         limit
=======================================  ============================  ==========  ==================
