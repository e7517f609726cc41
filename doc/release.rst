..
   ==========================================================================
   release.rst : darkhan-mbx release note
   ==========================================================================

===========================
darkhan-mbx Release 1.0
===========================

1. Release
==========

Release 1.0 hands darkhan-mbx over as one hard macro, darkhan_mbx, with
eight instances of the hardened partition mbx_port and 22 SRAM macros,
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). The figures come from
the release sign-off run r19, which built both levels from a clean
checkout of commit 60b4430. The RTL and the layout scripts of 60b4430 are
those of the release commit. After the run the testbench gained two test
parts (41bf969), and the top's supply bumps were written again from the
release grid, on which the IR check was run alone. The release is
identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.0
Release commit              The commit that carries this note, with the
                            design files of 60b4430
RTL commit                  489bbb0
Sign-off run, mbx_port      r19, ``signoff run signoff/mbx_port.toml
                            --record``
Sign-off run, darkhan_mbx   r19, ``signoff run signoff/darkhan_mbx.toml
                            --record``
Verdict, mbx_port           SIGNOFF PASS, 26 passed
Verdict, darkhan_mbx        SIGNOFF FAIL, 24 passed; failed mutants,
                            ir and electrical; open size
Own checks                  r19, ``make signoff-checks``: six of seven
                            pass, clock_insertion misses
Continuous integration      ``make ci`` passed at c1652df in 17.5 minutes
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
made it. Each run is part of r19.

=======================================  ============================  ===================================  ====================
Target                                   Limit                         Measured                             Run
=======================================  ============================  ===================================  ====================
Ingress throughput (workload)            >= 80 Gb/s                    80.0 Gb/s, with the long-message     bench, test=workload
                                                                       mix
Lost messages (workload)                 0                             0                                    bench, test=workload
PCIe write gaps (workload)               0                             0                                    bench, test=workload
Partition setup and hold, every mode     >= 0                          setup +109.3 ps (drive, SS), hold    sign-off
and corner                                                             +7.6 ps (FF)
Top setup and hold, every mode and       >= 0                          setup +16.9 ps (drive, SS), hold     sign-off
corner                                                                 +4.7 ps (FF)
Flat timing across the hierarchy         >= 0, nothing unconstrained   setup +8.5 ps (drive, SS), hold      own check flat_timing
                                                                       +3.2 ps (FF), shift hold +6.9 ps
                                                                       (FF), 0 unconstrained in every
                                                                       mode
Core clock insertion / skew              <= 600 / 100 ps               604.6 ps core_pll (miss), 584.0 ps   own check
                                                                       core_aon / 51.1 ps                   clock_insertion
Port clock insertion / skew              <= 350 / 80 ps                399.8 to 576.4 ps (miss) / 23.0 ps   own check
                                                                                                            clock_insertion
Idle standard-cell power                 <= 15% of full load           11.77% (4.797 of 40.775 mW)          own check idle_power
SLVT share of cells                      <= 28%                        0.00% of 354,088 cells               own check slvt_share
Static IR drop                           <= 2.5% top, 0.5% partition   0.62% top (ir alone, bumps written    sign-off
                                                                       anew), 0.073% partition
Clock root pulse width                   >= half the faster period     every one of 31 leg pairs at its     own check
                                                                       limit, 100 switches each way         pulse_width
Scan shift through every chain           every chain                   44 of 44 chains                      own check scan_shift
No control output unknown after reset    none                          none (RTL, synthesized, routed)      own check
                                                                                                            reset_four_state
Gate-level runs from every start         no failure                    24 of 24 items at each level         sign-off
Coverage, lines / branches               >= 90%                        100 / 100% partition, 99.66 /        sign-off
                                                                       99.23% top
Mutants caught, all / control            26 of 30 / 14 of 20           27 / 16 partition, 24 / 17 top       sign-off, CI
                                                                       (miss), 26 / 17 top in CI at
                                                                       3f65ddf
Top cells                                48,000                        58,475 (miss)                        sign-off
DRC / LVS, both levels                   clean                         0 / clean partition, 0 beyond the    sign-off
                                                                       stock markers / clean top
=======================================  ============================  ===================================  ====================

4. Open Items
=============

Every miss that r19 leaves, every row of the pending list at the release
commit and every open design limit of the Block Specification, section
11, is listed in the following table.

=======================================  ============================  ==========  ==================
Item                                     Figure                        Limit       Run or section
=======================================  ============================  ==========  ==================
Top cell count                           58,475 cells                  48,000      r09, r18, r19
Port clock insertion                     399.8 to 576.4 ps             350 ps      r14, r19
Core clock insertion                     604.6 ps                      600 ps      r14, r19
Top scan pins scan_in_port[5] and        0.036 um west of u_port1 and  beside own  r19, floorplan
scan_in_port[21] (floorplan check)       u_port5                       partition   check
Unbuffered input port                    port_clk_sel[4]               a buffer    r19 electrical
                                                                       a port
Top mutants in r19                       24 of 30 (26 of 30 with the   26 of 30    r19, CI
                                         bench of 41bf969)
Top IR drop in the whole run             stale bumps; 0.62% alone      2.5%        r19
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
