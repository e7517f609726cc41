..
   ==========================================================================
   release.rst : darkhan-mbx release note
   ==========================================================================

===========================
darkhan-mbx Release 1.3
===========================

1. Release
==========

Release 1.3 hands darkhan-mbx over as one hard macro, darkhan_mbx, with
eight instances of the hardened partition mbx_port and 22 SRAM macros,
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). Both levels were built
and signed off in r22 by one ``make signoff`` from a clean checkout; the
netlists and layouts are byte for byte those of r21, in which the
partition began to repair shift hold on its global routes, the register
answer's read data stopped waiting on the partitions' acknowledge (RTL
30c3a0f) and a timing ECO stage came to follow routing at both levels.
The release is identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.3 (1.2: r21, the same layouts; 1.1: r20 top
                            on the r19 partition; 1.0: release run r19)
Release commit              The commit that carries this note
RTL commit                  30c3a0f
Sign-off runs               r22, ``make signoff THREADS=6 SIGNOFF_JOBS=8
                            SIGNOFF_FLAGS=--record`` from a clean clone of
                            cdc1382: both levels' layouts, both whole
                            sign-offs and the own checks in 147 minutes
Verdict, mbx_port           SIGNOFF PASS, 26 passed (lock not applicable
                            in the clone; ``signoff lock`` passes in the
                            working copy)
Release run, mbx_port       r22, ``signoff run signoff/mbx_port.toml
                            --release``: SIGNOFF PASS, 27 passed
Verdict, darkhan_mbx        SIGNOFF OPEN, 27 passed; open size
Own checks                  r22, ``make signoff-checks``: six of seven
                            pass, clock_insertion misses on the port
                            clocks
Continuous integration      ``make ci`` passed at 5973179 in 20.4 minutes
                            from a clean checkout with an empty HOME
==========================  ==============================================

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
made it. Every figure comes from r22, which repeated r21's.

=======================================  ============================  ===================================  ====================
Target                                   Limit                         Measured                             Run
=======================================  ============================  ===================================  ====================
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, with the long-message     r22 sign-off,
                                                                       mix                                  test=workload
Lost messages (workload)                 0                             0                                    r22 sign-off
PCIe write gaps (workload)               0                             0                                    r22 sign-off
Partition setup and hold, every mode     >= 0                          setup +109.4 ps (drive, SS), hold    r22 sign-off
and corner                                                             +8.6 ps (FF)
Top setup and hold, every mode and       >= 0                          setup +46.0 ps (drive, SS), hold     r22 sign-off
corner                                                                 +3.0 ps (FF)
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +40.3 ps (drive, SS), hold     r22 flat_timing
                                                                       +0.8 ps (FF, every mode), 0
                                                                       unconstrained in every mode
Core clock insertion / skew              <= 600 / 100 ps               537.1 ps core_pll, 535.4 ps          r22
                                                                       core_aon / 37.6 ps                   clock_insertion
Port clock insertion / skew              <= 350 / 80 ps                398.3 to 574.6 ps (miss) / 20.9 ps   r22
                                                                                                            clock_insertion
Idle standard-cell power                 <= 15% of full load           11.68% (4.787 of 40.972 mW)          r22 idle_power
SLVT share of cells                      <= 28%                        0.01% of 355,579 cells               r22 slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   0.77% top, 0.073% partition          r22 sign-off
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     r22 pulse_width
                                                                       limit, 100 switches each way
Scan shift through every chain           every chain                   44 of 44 chains                      r22 scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      r22
                                                                                                            reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level         r22 sign-off
Coverage, lines / branches               >= 90%                        100 / 100% partition, 99.65 /        r22 sign-off
                                                                       99.23% top
Mutants caught, all / control            26 of 30 / 14 of 20           27 / 17 top; 28 / 16 partition;      r22 sign-off;
                                                                       27 / 18 top with the bench of        09efdbc
                                                                       09efdbc
Top cells                                48,000                        58,209 (miss)                        r22 sign-off
DRC / LVS, both levels                   clean                         0 / clean partition, 0 beyond the    r22 sign-off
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
Top cell count                           58,209 cells                  48,000      r09, r18, r22
Port clock insertion                     398.3 to 574.6 ps             350 ps      r14, r22
Top hold margin                          +3.0 ps sign-off, +0.8 ps     >= 0        r22
                                         flat timing (met, thin)
pcie_tx_valid from an unknown start      high in the first cycles of   low in      r20 bench,
                                         a PCIe reset from one start   reset       section 11
Reset synchronizer outputs on            four, no run failed on them   none        r16
asynchronous pins
Long message after a mixed batch         whole message dropped         design      section 11
closed by short records                                                limit
Streaming message whose ring stays       frame aborted, counted in     design      section 11
full until the staging FIFO fills        ABORTED                       limit
Later segment refused at admission       records admitted before it    design      section 11
                                         removed, counted nowhere      limit
Every reset released together with       aon_rst_n must be released    design      section 11
no root running                          first                         limit
=======================================  ============================  ==========  ==================
