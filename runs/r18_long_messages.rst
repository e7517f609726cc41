..
   ==========================================================================
   r18_long_messages.rst : messages longer than a ring, size and workload
   ==========================================================================

=====================================
r18 Messages Longer Than a Ring
=====================================

Up to RTL 0a0d59a every message with more than 476 bytes of payload was
dropped whole in the partition and counted as TOO_LONG, because a frame's
records for one channel waited for the verdict in a ring of 32 beats
(design review row S1). The change lets such a message reach the host
whole. Closed batches are posted as they close, and only their descriptor
entries wait for the frame's verdict (Block Specification, sections 3 and
4). The partition passes a long message on segment by segment.

1. Review and Models
====================

The changed specification was given to a reviewer with no part in it,
together with the change alone. Nine faults were shown, two of them high:
a shared pool of 32 pending entries lost messages in the classic CAN mix,
and a channel could post more unlisted batches than it has host slots.
The Murphi commit model, updated to the new rule, gave four
counterexamples, three of them the same faults by other paths. Each fault
is a row of the design review table (L1 to L10) with its fix. The fixes
were per-port pending queues of 20 entries, a SLOT_LOG2 floor of 6, the
arbiter's hold after every end beat, a deferred queue that keeps a port's
entries in tag order, and entries counted until they join a descriptor.

The commit model (two ports, two channels, a ring of four beats, messages
of one beat and of three segments) found no error in 2,652,767 states
after the fixes. The pipeline model chan_pipe.m still describes the
earlier protocol, in which batches were held until the verdict, and was
not updated.

2. Tests
========

Each new test part was run on the RTL of 0a0d59a, where it fails for the
intended reason, and on the changed RTL. The parts are given in the
following table.

==========================  ==============================================  ==========================================
Part (run)                  Case                                            On RTL 0a0d59a
==========================  ==============================================  ==========================================
native (formats)            one 1,500-byte native message                   0 of 7 records listed, TOO_LONG = 1
canxl (formats)             one 1,450-byte CAN-XL message                   dropped as too long
bad (formats)               a bad long message, then a good one on the      the bad message's batches are never
                            same channel and slots                          posted ahead of its verdict
spoiled (formats)           a later segment refused at admission            the channel's other records are listed
cut_stream (formats)        a frame cut inside a streaming message          no streaming message to cut
all_ports (formats)         2,030-byte messages on all eight ports at       72 records outstanding
                            once, 8 pending batches each
flush (flush)               a long message while the flush timer closes     dropped as too long
                            the port's other channels
port_reset, core_reset      a reset in the middle of a long message         dropped as too long
(resets)
long mix (workload)         1,500-byte native and 1,450-byte CAN-XL         4 messages lost (dropped by design)
                            messages as a fifth mix
==========================  ==============================================  ==========================================

3. Workload
===========

On the RTL of 88341f3 with the bench merged after it (2a82cef), 11 of the
12 bench runs pass (make bench, 13 minutes with the build). The workload
run fails:

.. code-block:: text

   MISS 32281.1 ns: port 4 dropped records: admission 3, batch queue 0, aborted frames 0
   1 messages lost in the workload
   FIGURE ingress_gbps 80.000
   FIGURE pcie_write_gaps 0

A later segment of a 1,500-byte native message on channel 72 found its
ring full. The ring holds two segments, the closed batch k - 1 waiting in
egress and the open segment k. The head of segment k + 1 follows about
170 core cycles later and is admitted only if egress has read batch k - 1
by then. The close queue is served in order and reached about 45 entries
at full load, so the read came too late. Without the long mix the
workload loses nothing (80.0 Gb/s, 0 lost, 0 gaps). The all-Brief run
delivers 38.4 Gb/s, against 37.0 Gb/s on RTL 0a0d59a.

The fix (001f024, review row L11) lets the arbiter hold a streaming
message's next segment head until its ring has room for a whole segment,
while the beats wait in the column buffer and the staging FIFO. An
assertion in chan_state now stops a run in which a segment after segment
0 is refused for the ring; with the hold removed in a copy, the workload
run stops at it at 24,565 ns. The figures before and after are given in
the following table (make bench-one TEST=workload).

=================  ===========  ===========
Figure             2a82cef      489bbb0
=================  ===========  ===========
ingress_gbps       80.000       80.000
lost_messages      1            0
pcie_write_gaps    0            0
Messages           875 of 876   876 of 876
=================  ===========  ===========

All 12 bench runs pass on 489bbb0.

4. Size
=======

The top's synthesized cell count is given in the following table, from
the synthesis log of each attempt. The bar is 48,000 cells.

===============================================  =======  =========
Attempt                                          Cells    Registers
===============================================  =======  =========
RTL 0a0d59a with clock gate inference (r09)      48,968   n/a
Shared pool of 96, close queue of 64             52,660   15,702
Per-port queues of 20, shifting                  57,004   n/a
Removals counted one edge late                   56,963   17,073
Registered append (reverted)                     57,595   17,125
16 entries a port (below the sizing, not taken)  53,814   16,041
Final (83db02a)                                  57,486   17,069
Frozen RTL with the streaming hold (489bbb0)     58,582   17,312
===============================================  =======  =========

Each queue entry costs about 100 cells, most of it the 16-bit sequence
tag, and every mapped register comes with an inverter, since the scan
flops have only QN. The bar is missed, and the row stays in
signoff/pending.

5. Layout
=========

The merged RTL was built from synthesis to GDS in 7.5 minutes (both
levels, 8 threads), before the core tree change of r14 attempt 4. The
flat timing check gave setup +58.1 ps in drive at SS and hold +7.9 ps at
FF, with the worst setup path in the write builder's pending queue. The
whole sign-off of the final layout is recorded in r19.
