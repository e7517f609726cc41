..
   ==========================================================================
   r33_top_verdict.rst : sign-off of release 1.10's layouts to a verdict
   ==========================================================================

=========================================================
r33 Sign-off of Release 1.10's Layouts to a Verdict
=========================================================

Release 1.10 hands over both levels laid out from the RTL of 3c489a0 in
r32, but r32's last top sign-off had not ended, so the top had no
verdict. Since then the testbench's test=resets has gained the
sweep_wave part. r33 builds both levels again by make from 4fd3db5,
whose RTL, constraints and layout scripts are those of r32, and signs
both off on the testbench as it now stands, one run at a time.

1. Layout
=========

Both levels were built by make with THREADS=8 from 06:17 to 06:41
(``make build/mbx_port/final.gds build/mbx_port/routed.png``, then
``make views-mbx_port build/darkhan_mbx/final.gds
build/darkhan_mbx/routed.png bumps-darkhan_mbx``). Both layouts are
those of r32, file for file, as the following table gives.

===============================  ============  ============
File                             mbx_port      darkhan_mbx
===============================  ============  ============
final.def (MD5), r32             75f79a75      e3141bfa
final.def (MD5), r33             75f79a75      e3141bfa
===============================  ============  ============

2. Sign-off
===========

The partition's sign-off (``signoff run signoff/mbx_port.toml -j 10
--record``) ran from 06:41 to 07:39, beside the own checks, and ended
SIGNOFF PASS with 27 checks passed. Every figure equals r32's, and
runs/signoff.csv did not change: setup +101.5 ps (drive, SS), hold +5.6
ps (shift, FF), IR drop 0.088%, coverage 100% and 99.72%, mutants 28 of
30 and 16 of 20 with survivors 17, 21 and control 99, 101, 102 and 108,
gate-level runs 24 of 24, 27,836 cells in synthesis, DRC 0 beyond the
stock markers and LVS clean. Its bench ran the top's twelve runs with
the sweep_wave part (16 of 16 items, 235 s).

The top's sign-off (``signoff run signoff/darkhan_mbx.toml -j 6
--record``) read the same files alone from 07:39, at up to 44.2 GB of
the machine's 48. By 9,908 s it had passed lock, size, structure,
placement, design, grid, equiv, crossings, rtl, coverage, lvs, bench (34
of 34), parasitics, electrical, slack (72 of 72), corners, power, ir,
gatesim (24 of 24), macros and routing, with setup +28.7 ps (drive, SS)
and hold +1.7 ps (drive, FF) as in r32, and IR drop 1.13% on VDD and
1.12% on VSS. DRC, mutants and the timing audit were still running at
12:10, when this record was written, and the run was ended there to
close the session, so the top has no verdict in r33.

The timing audit is the longest check at the top. It runs one process
for each mode at SS: drive SS ran from 09:27 to 11:17 and parked SS
from 09:31 to 12:00. Shift SS began only at 11:17, when the drive audit
freed its slot, and had not ended at 12:10. The mutants' bench runs had
all ended by then, but the check had not written its result. The audit is slow, not stalled, since
its output grew throughout. With ``-j 6`` the top's run therefore needs
more than four and a half hours alone; r30's top, on ``-j 14``, took
6,112 s. At ``-j 8`` r32's top reached 47.7 GB of the machine's 48.3, so
more jobs put the run at risk of the memory limit.

3. Own Checks
=============

``make signoff-checks THREADS=4`` ran beside the partition's sign-off on
the same layouts. Every figure equals r32's, as the following table
gives.

==================  ======  =================================================
Check               Result  r33
==================  ======  =================================================
flat_timing         pass    setup +25.7 ps (drive SS), hold +8.6 ps (FF), 0
                            unconstrained
clock_insertion     miss    ports 386.2 to 568.9 ps, skew 18.3 ps; core_pll
                            548.6, core_aon 553.6 ps, skew 39.0 ps
idle_power          pass    11.19% (5.565 of 49.730 mW)
slvt_share          pass    0.01% of 417,011 cells
scan_shift          pass    44 of 44 chains
reset_four_state    pass    none unknown
pulse_width         pass    31 leg pairs at their limits
==================  ======  =================================================

clock_insertion stays the listed miss of signoff/pending.

4. Open and Unchecked
=====================

* The top has no verdict in this record (drc, mutants and the shift
  mode's timing audit had not ended).
* The port clocks' insertion misses its limit, the listed row of
  signoff/pending, so the design as a whole is not signed off.
* Top hold at port root 7's 10G leg gate enable is +1.7 ps in drive FF.
* ``make handoff`` was not run again; the layouts are r32's, on which
  it passed.
