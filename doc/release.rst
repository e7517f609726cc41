..
   ==========================================================================
   release.rst : darkhan-mbx release note
   ==========================================================================

===========================
darkhan-mbx Release 1.1
===========================

1. Release
==========

Release 1.1 hands darkhan-mbx over as one hard macro, darkhan_mbx, with
eight instances of the hardened partition mbx_port and 22 SRAM macros,
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). The RTL is that of
release 1.0 (489bbb0), and so is the partition's layout, signed off in
r19. The top was built again in r20 with the flow of 02c052d: the core
clock's head in SLVT, a buffer restored at every input port after each
timing repair, the scan pins placed beside their partitions, and 15 ps
more hold at the ports in the flow's shift session. The release is
identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.1 (1.0: release run r19)
Release commit              The commit that carries this note
RTL commit                  489bbb0
Sign-off run, mbx_port      r19, ``signoff run signoff/mbx_port.toml
                            --record`` on a clean checkout of 60b4430
Sign-off run, darkhan_mbx   r20, ``signoff run signoff/darkhan_mbx.toml
                            --record``
Verdict, mbx_port           SIGNOFF PASS, 26 passed
Verdict, darkhan_mbx        SIGNOFF FAIL, 24 passed; sdc, exceptions,
                            clocks and constrained without a verdict (the
                            timing audit did not finish); open size
Own checks                  r20, ``make signoff-checks``: six of seven
                            pass, clock_insertion misses on the port
                            clocks
Continuous integration      ``make ci`` passed at db9c1b3 in 17.4 minutes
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
made it. The partition's figures come from r19, the top's from r20.

=======================================  ============================  ===================================  ====================
Target                                   Limit                         Measured                             Run
=======================================  ============================  ===================================  ====================
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, with the long-message     r20 bench,
                                                                       mix                                  test=workload
Lost messages (workload)                 0                             0                                    r20 bench
PCIe write gaps (workload)               0                             0                                    r20 bench
Partition setup and hold, every mode     >= 0                          setup +109.3 ps (drive, SS), hold    r19 sign-off
and corner                                                             +7.6 ps (FF)
Top setup and hold, every mode and       >= 0                          setup +26.9 ps (drive, SS), hold     r20 sign-off
corner                                                                 +9.7 ps (FF)
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +25.2 ps (drive, SS), hold     r20 flat_timing
                                                                       +7.9 ps (FF, every mode), 0
                                                                       unconstrained in every mode
Core clock insertion / skew              <= 600 / 100 ps               555.7 ps core_pll, 559.4 ps          r20
                                                                       core_aon / 37.2 ps                   clock_insertion
Port clock insertion / skew              <= 350 / 80 ps                400.0 to 575.9 ps (miss) / 23.0 ps   r20
                                                                                                            clock_insertion
Idle standard-cell power                 <= 15% of full load           11.92% (4.923 of 41.310 mW)          r20 idle_power
SLVT share of cells                      <= 28%                        0.02% of 356,330 cells               r20 slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   0.89% top, 0.073% partition          r20, r19 sign-off
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     r20 pulse_width
                                                                       limit, 100 switches each way
Scan shift through every chain           every chain                   44 of 44 chains                      r20 scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      r20
                                                                                                            reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level         r20, r19 sign-off
Coverage, lines / branches               >= 90%                        100 / 100% partition, 99.66 /        r19, r20 sign-off
                                                                       99.23% top
Mutants caught, all / control            26 of 30 / 14 of 20           27 / 17 top; 28 / 16 partition       r20 sign-off; mutant
                                                                                                            check at 1817664
Top cells                                48,000                        58,475 (miss)                        r20 sign-off
DRC / LVS, both levels                   clean                         0 / clean partition, 0 beyond the    r19, r20 sign-off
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
Top cell count                           58,475 cells                  48,000      r09, r18, r20
Port clock insertion                     400.0 to 575.9 ps             350 ps      r14, r20
Partition shift bound below the top's    179.4 ps at the top, 155.4    inside the  r20
difference between its clock pins        ps in the partition's         bound
                                         constraints; flat timing
                                         passes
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
