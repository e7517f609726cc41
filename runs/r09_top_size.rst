..
   ==========================================================================
   r09_top_size.rst : top cell count against the size bar
   ==========================================================================

========================
r09 Top Cell Count
========================

The sign-off size check counts the top's synthesized cells, buffers and
ties aside, against 48,000 (1.5 times the 32,000 planned). It read 54,484.
Of those, 13,267 are registers and about 12,000 are inverters: every
register is a QN-only flop (DFFHQN, swapped to SDFH for scan), and
synthesis keeps each register's polarity for the equivalence checks, so
most registers drive an inverter. The batch queues of egress_sched (8
queues of 20 entries, 4,216 registers) and the ring column buffers (3,396
registers) account for more than half of the registers, and each queue bit
also has a three-way multiplexer (shift, append, hold).

Three attempts were made, each synthesized with the same RTL and
constraints.

.. table::

   ===  =============================================  ========  ==================================
   Try  Change                                         Cells     Outcome
   ===  =============================================  ========  ==================================
   0    as r06                                         54,484    size miss
   1    fractional-drive cells allowed (xp33, xp5)     51,194    clock missed by 63 ps in the
                                                                 synthesis estimate; not taken
   2    clock gate inference (ICGx1) for shared        48,945    taken (c3d6632): 968 gates for
        enables                                                  5,423 register bits
   3    2 and fractional-drive cells together          46,242    routed with 622 violations left
                                                                 (spacing at pins); not taken
   ===  =============================================  ========  ==================================

The top stays 945 cells (2%) over the bar with attempt 2, which is listed in
signoff/pending. 2,749 register bits keep their hold multiplexers because
synthesis finds their enables late or untimed (most in pcie_tx, whose
output stage loads on pcie_tx_ready). A cheaper batch queue (entries that
stay in place, with an order kept apart) is the remaining way to meet the
bar and was not attempted here.
