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
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C). The fields marked
"[final sign-off]" are filled in from the final sign-off run of both
levels. The release is identified in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Release                     1.0
Release commit              [final sign-off]
RTL commit                  [final sign-off]
Sign-off run, mbx_port      [final sign-off]
Sign-off run, darkhan_mbx   [final sign-off]
Verdict, mbx_port           [final sign-off]
Verdict, darkhan_mbx        [final sign-off]
Own checks                  [final sign-off]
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
its limit. The measured figure and the run that made it are filled in
from the final sign-off and the own checks run on the same layout.

=======================================  ============================  ==================  ==================
Target                                   Limit                         Measured            Run
=======================================  ============================  ==================  ==================
Ingress throughput (workload)            >= 80 Gb/s                    [final sign-off]    [final sign-off]
Lost messages (workload)                 0                             [final sign-off]    [final sign-off]
PCIe write gaps (workload)               0                             [final sign-off]    [final sign-off]
Partition setup and hold, every mode     >= 0                          [final sign-off]    [final sign-off]
and corner
Top setup and hold, every mode and       >= 0                          [final sign-off]    [final sign-off]
corner
Flat timing across the hierarchy         >= 0, nothing unconstrained   [final sign-off]    [final sign-off]
Core clock insertion / skew              <= 600 / 100 ps               [final sign-off]    [final sign-off]
Port clock insertion / skew              <= 350 / 80 ps                [final sign-off]    [final sign-off]
Idle standard-cell power                 <= 15% of full load           [final sign-off]    [final sign-off]
SLVT share of cells                      <= 28%                        [final sign-off]    [final sign-off]
Static IR drop                           <= 2.5% top, 0.5% partition   [final sign-off]    [final sign-off]
Clock root pulse width                   >= half the faster period     [final sign-off]    [final sign-off]
Scan shift through every chain           every chain                   [final sign-off]    [final sign-off]
No control output unknown after reset    none                          [final sign-off]    [final sign-off]
Gate-level runs from every start         no failure                    [final sign-off]    [final sign-off]
Coverage, lines / branches               >= 90%                        [final sign-off]    [final sign-off]
Mutants caught, all / control            26 of 30 / 14 of 20           [final sign-off]    [final sign-off]
Top cells                                48,000                        [final sign-off]    [final sign-off]
DRC / LVS, both levels                   clean                         [final sign-off]    [final sign-off]
=======================================  ============================  ==================  ==================

4. Open Items
=============

Every miss that the final sign-off leaves, every row of the pending list
at the release commit and every design limit of the Block Specification,
section 11, is listed in the following table.

=======================================  ====================  ==========  ====================
Item                                     Figure                Limit       Run or section
=======================================  ====================  ==========  ====================
[final sign-off]                         [final sign-off]      [final      [final sign-off]
                                                               sign-off]
=======================================  ====================  ==========  ====================
