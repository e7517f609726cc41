..
   ==========================================================================
   runs.rst : table of deciding runs
   ==========================================================================

=====================
darkhan-mbx Run Table
=====================

1. Runs
=======

Each row is a run that decided something. Slacks are in ps at the SS corner
in drive mode on the core clock of the level (core_clk in the partition,
core_pll at the top), and hold at the FF corner. "RTL" is the commit whose
RTL the run read; layout scripts are those of the commit that added the
record.

.. table::

   ====  ===========  ==========  ===========  ========  ======  =====  ========  =====  ===========  ==============================
   Run   Level        RTL         Stage        WNS       TNS     Hold   Overflow  DRC    Area (um2)   Record
   ====  ===========  ==========  ===========  ========  ======  =====  ========  =====  ===========  ==============================
   r01   mbx_port     acd0830     synthesis    see rec.  n/a     n/a    n/a       n/a    see record   r01_filter_entries
   r02   mbx_port     aee4ece     placement    +154.5    0       n/a    n/a       n/a    8,142 die    r02_first_placement
   r03   darkhan_mbx  28c6ade+    placement    +63.1     0       n/a    n/a       n/a    154,600 die  r02_first_placement
   r04   darkhan_mbx  28c6ade+    bench        n/a       n/a     n/a    n/a       n/a    n/a          r04_workload_queue
   r05   mbx_port     aee4ece     sign-off     +140.5    0       +7.8   0         0      8,142 die    r05_partition_signoff
   r06   darkhan_mbx  277ab63     routing      +51.1 pl  0       0      2         0      154,600 die  r06_top_route
   r07   darkhan_mbx  6d4f6a1     mutants      n/a       n/a     n/a    n/a       n/a    n/a          r07_mutants
   r08   darkhan_mbx  05fcfc5     sign-off t.  pass      0       -1.5   2         0      154,600 die  r08_top_modes
   r09   darkhan_mbx  05fcfc5     synthesis    n/a       n/a     n/a    n/a       n/a    see record   r09_top_size
   r10   both         0a0d59a     idle power   n/a       n/a     n/a    n/a       n/a    n/a          r10_idle_power
   r11   mbx_port     0a0d59a     sign-off     +75.1     0       +8.0   0         0      8,147 die    r11_final_signoff
   r11b  mbx_port     0a0d59a     sign-off     +75.1     0       +8.0   0         0      8,147 die    r11_final_signoff
   r12   darkhan_mbx  0a0d59a     sign-off     +63.3     0       +9.2   3         0      154,664 die  r11_final_signoff
   r13   darkhan_mbx  0a0d59a     IR drop      +14.7 fl  0       +1.4   0         0      154,664 die  r13_top_ir
   r14   darkhan_mbx  0a0d59a     clock trees  +18.3 ft  0       +6.7   0         0      154,664 die  r14_clock_trunks
   r15   both         0a0d59a     shift hold   +74.0     0       +8.5   0         0      8,147 die    r15_shift_crossings
   r16   both         7ef09cb     gate sim.    n/a       n/a     n/a    n/a       n/a    n/a          r16_reset_distribution
   r17   darkhan_mbx  2d796d7     pulse width  +46 sy    0       +10    0         0      154,664 die  r17_scan_handover
   r18   darkhan_mbx  88341f3     flat timing  +58.1 ft  0       +7.9   0         0      154,204 die  r18_long_messages
   r19   mbx_port     489bbb0     sign-off     +109.3    0       +7.6   0         0      8,110 die    r19_release_signoff
   r19   darkhan_mbx  489bbb0     sign-off     +16.9     0       +4.7   0         0      154,205 die  r19_release_signoff
   r20   darkhan_mbx  489bbb0     sign-off     +26.9     0       +9.7   0         0      154,205 die  r20_top_closure
   r21   mbx_port     489bbb0     sign-off     +109.4    0       +8.6   0         0      8,110 die    r21_partition_shift_and_answer
   r21   darkhan_mbx  489bbb0     sign-off s.  -46.1     -108    +9.0   0         n/a    154,205 die  r21_partition_shift_and_answer
   r21   darkhan_mbx  30c3a0f     sign-off     +46.0     0       +3.0   0         0      154,205 die  r21_partition_shift_and_answer
   r22   mbx_port     30c3a0f     sign-off     +109.4    0       +8.6   0         0      8,110 die    r22_clean_signoff
   r22   darkhan_mbx  30c3a0f     sign-off     +46.0     0       +3.0   0         0      154,205 die  r22_clean_signoff
   r23   mbx_port     30c3a0f     release      +109.4    0       +8.6   0         0      8,110 die    r23_release_signoff
   r23   darkhan_mbx  30c3a0f     release      +46.0     0       +3.0   0         0      154,205 die  r23_release_signoff
   r24   darkhan_mbx  30c3a0f+E1  ECO 1        +46.0     0       +3.0   0         0      154,205 die  r24_eco1_stream_valid
   r25   mbx_port     30c3a0f     release      +109.4    0       +8.6   0         0      8,110 die    r25_clean_release
   r25   darkhan_mbx  30c3a0f     release      +46.0     0       +3.0   0         0      154,205 die  r25_clean_release
   r25   darkhan_mbx  30c3a0f+E1  ECO 1 rel.   +46.0     0       +3.0   0         0      154,205 die  r25_clean_release
   r26   mbx_port     38096c7     release      +120.9    0       +7.7   0         0      8,748 die    r26_repaired_layout
   r26   darkhan_mbx  38096c7     record       -373.4    0       -1.0   0         0      162,319 die  r26_repaired_layout
   r27   mbx_port     38096c7     record       +84.8     0       +8.0   0         0      8,110 die    r27_frozen_outline
   r27   darkhan_mbx  38096c7     record       +49.2     0       +3.8   0         0      154,205 die  r27_frozen_outline
   r28   darkhan_mbx  0ad2db6     routing      +40.9 fl  0       +5.3   0         0      154,205 die  r29_express_queue
   r29   mbx_port     4dfc2c3     record       +84.8     0       +8.0   0         0      8,110 die    r29_express_queue
   r29   darkhan_mbx  4dfc2c3     record       +44.9     0       -1.1   0         0      154,205 die  r29_express_queue
   r30   darkhan_mbx  4dfc2c3     sign-off s.  +44.9     0       +2.2   0         n/a    154,205 die  r30_mode_hold_eco
   r30   mbx_port     4dfc2c3     record       +84.8     0       +8.0   0         0      8,110 die    r30_mode_hold_eco
   r30   darkhan_mbx  4dfc2c3     record       +44.9     0       +10.1  0         0      154,205 die  r30_mode_hold_eco
   r31   darkhan_mbx  5fecb3d     ECO stage    -14.7 fl  n/a     +9.1   0         n/a    154,205 die  r31_pull_second_review
   r31   mbx_port     4d2296d     record       +101.5    0       +5.6   0         0      8,110 die    r31_pull_second_review
   r31   darkhan_mbx  4d2296d     ECO stage    +38.2 fl  n/a     +7.6   0         n/a    154,205 die  r31_pull_second_review
   r32   mbx_port     3c489a0     record       +101.5    0       +5.6   0         0      8,110 die    r32_entry_order
   r32   darkhan_mbx  3c489a0     sign-off s.  +25.1 fl  0       -4.1   0         n/a    154,205 die  r32_entry_order
   r32   darkhan_mbx  3c489a0     sign-off s.  +28.7     0       +1.7   0         n/a    154,205 die  r32_entry_order
   r33   mbx_port     3c489a0     record       +101.5    0       +5.6   0         0      8,110 die    r33_top_verdict
   r33   darkhan_mbx  3c489a0     sign-off s.  +28.7     0       +1.7   0         n/a    154,205 die  r33_top_verdict
   ====  ===========  ==========  ===========  ========  ======  =====  ========  =====  ===========  ==============================

"fl" is the flow's own figure after routing, "ft" the flat timing
check's, "sign-off s." sign-off's slack check alone, and "sy" the timer's on the synthesized top; r15's figures are
the partition's sign-off timing group (r15c). r13 to r17 were each made on
a layout of their own change; no one layout held all five until the final
runs.

r03's die is 576.1 x 268.4 um. "pl" marks a placed figure where the routed
one was not read. r08's hold is the one parked endpoint left at FF before
the last layouts, and its DRC is the router's. The partition's cell area at
r05 is 5,700 um2 in a core of
7,733 um2 (74% after the tree and repair, from 58% at the floorplan).

"30c3a0f+E1" is that RTL with ECO 1's patch. "28c6ade+" is that commit's RTL with the top-level changes that were later
committed as 277ab63 still in progress, so r03 and r04 are not exactly
repeatable from one commit.
