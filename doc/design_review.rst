..
   ==========================================================================
   design_review.rst : design review findings and their coverage
   ==========================================================================

=========================
darkhan-mbx Design Review
=========================

1. Scope
========

The architecture was reviewed before design work against the block
implementation specification. Each finding was shown with a concrete
case worked through the design, and the design was then corrected. Rows
R1 to R15 come from the review of the first architecture and rows S1 to
S6 from a second review of the corrected one. Row S7 is a fault of the
built design, shown in the same way. Rows L1 to L10 come from the review
of batches posted before the verdict and from the runs of the commit
model on that protocol. Row L11 is a fault that the workload run showed
in the built design. Every fix is part of the darkhan-mbx
Block Specification, and no requirement was eased. S1 is closed by the
change that rows L1 to L11 review. Rows E1 to E5 come from the review
of the express queue and of the PCIe FIFO's done pointers. E1 is fixed,
E4 is corrected in the documents, and E2, E3 and E5 are open. Rows P1
to P3 come from the review of the pull of a waiting channel's closes
(section 4.3) in its first version, and rows P4 to P7 from two
independent reviews of the fixed version, whose cases were run on a
scratch bench of egress_sched alone. P1 to P6 are fixed as the reviews
proposed, P7 is open, and the version with P4 to P7 was not reviewed
again. Row P8 is a fault that the first version of the pull brought into
the write builder, found in the built design.

2. Findings
===========

The findings are given in the following table. Testbench runs are named
by their +test argument (test=formats and so on). A check that is not
written yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A frame with more than 16 record beats was dropped whole. Four
       64-byte CAN FD messages in a 350-byte frame make 20 beats, and
       sixty classic CAN messages in 1,470 bytes make 120.
     - High
     - Records leave the partition when complete and the last beat
       carries the verdict. Channel state has working and committed
       copies, with lazy commit and restore. Holding a whole frame in the
       partition (about 31,700 flops) was rejected.
     - test=workload, test=formats (bad frames after several records),
       commit.m in make model
   * - R2
     - A commit moved a Gray pointer by several steps. stage_fifo going
       from 5 to 21 changes two bits, so a capture between them reads 26.
       pcie_fifo did the same at each write.
     - High
     - stage_fifo no longer commits. pcie_fifo passes each finished write
       as one entry of a two-clock command FIFO. Every pointer steps by
       one.
     - Gray-step assertions in stage_fifo, pcie_fifo and pcie_tx, checked
       in every testbench run
   * - R3
     - Port 3 reset after beat 6 of a 15-beat record. The top still
       expected 8 beats and took the next frame's beats as the rest.
     - High
     - The partition's core side ends the frame with an abort beat, and
       the port domain stays in reset until the staging FIFO is empty and
       acknowledged.
     - test=resets
   * - R4
     - With the port clock mux inside the partition, the per-corner
       Liberty view could not tell the modes apart. In parked mode
       rx3_tdata on eth1g_clk_3 met an arc written for the 10G clock.
     - High
     - Each port clock root is a top-level cell beside its partition,
       which has one port_clk pin and one view for every mode.
     - Flat timing check (doc/checks.rst, section 5): rx3_* inputs in
       parked at SS have 3,746 ps of setup and 84.7 ps of hold slack
       (27.8 ps at FF); in shift only rx3_tready is timed (374.7 ps hold)
   * - R5
     - eth10g_clk_5 stopped before port_clk_sel[5] changed. The 10G leg's
       enable could not fall without a 10G edge, so the 1G leg never
       started, and a pending register write later took the next
       access's acknowledge.
     - High
     - The clock watch frees a stopped leg. An access to a stopped or
       reset domain ends at once with reg_err, and a timed-out crossing
       stays busy until a core reset.
     - test=modes
   * - R6
     - The port clock root took 123 to 151 ps against its 60 ps, which
       put u_port3 at 413 to 457 ps against the 350 ps limit.
     - High
     - One level of gated legs with scan in the enables and one OR,
       east trunks on double-width M7, and port-side logic by the
       port_clk pin. The budget sums to 320 ps.
     - Clock insertion check (doc/checks.rst, section 6): eth10g_clk_3
       reaches u_port3's flops at up to 597.6 ps at SS, still over the
       350 ps limit, and listed open
   * - R7
     - With one 230 ps top-tree target, partition flops were clocked at
       570 ps and column buffers at 450 ps, 120 ps of skew on the beat and
       credit paths. A four-cell root pushed partition flops to 618 ps.
     - High
     - The gated-leg root and two tree targets, 180 ps to partition pins
       and 300 ps to top flops and macros, put every core sink at about
       520 ps.
     - Clock insertion check: core_pll sinks of the top, the partitions
       and the SRAMs lie between 505.6 and 552.9 ps at SS, 47.2 ps of
       skew, latest late arrival 593.2 ps
   * - R8
     - 119-byte native frames make one 8-beat record a batch. Five data
       beats and one descriptor beat a frame filled every pcie_clk cycle.
     - High
     - One descriptor lists up to eight batches, and the budget counts
       whole 256-bit beats. The case now needs 85.4% of the stream.
     - test=pcie
   * - R9
     - Under full load, the sweeper closed a batch between the beats of a
       6-beat record admitted 40 ns before the channel's deadline.
     - High
     - The sweeper skips every channel that the port's frame in progress
       has touched.
     - test=flush
   * - R10
     - Case analysis that held a clock gate's enable at 1 left every
       register behind the selected leg unclocked, because the timer
       passes no rising edge through such a gate.
     - High
     - The constraints hold only the deselected legs at 0, and the
       flow's constraints leave scan_en and scan_mode free.
     - Flat timing check: no unconstrained endpoint in drive, parked or
       shift
   * - R11
     - Port 3 alone sent two 1-beat records to one channel. The column
       held its request until the grant came back at edge 4, so beat A
       was granted three times.
     - Medium
     - The column sends a one-cycle valid for each captured beat, the
       centre queues requests by port, and the column writes in grant
       order.
     - test=single
   * - R12
     - Classic CAN over 16 channels with a 1 us flush timeout closed
       batches at 6 to 10 beats, which needs about 134 Gb/s of PCIe.
     - Medium
     - The flush timeout has a floor of 4 ticks (4 us in drive mode), so
       batches close by size at full load.
     - test=workload, with the flush timeout at its floor
   * - R13
     - Four ring banks at 16 mW on 67 x 84 um reach 2.85 W/mm2. Bumps 50
       um apart gave 4.8% with point feeds and 2.3% with pad feeds before
       the column's own cells, against 2.5% at the top.
     - Medium
     - The bump array has 35 um between bumps of one rail, each fed as a
       16 um pad. The bank columns set the pitch.
     - ir in the top's sign-off, with the specification's macro powers
       (runs/r11_final_signoff.rst)
   * - R14
     - The top came to about twice its 16,000 cells. Four-beat column
       buffers for eight ports are 4,096 flops, and five hold buffers on
       each of 16 x 138 ring bank inputs add 11,040.
     - Medium
     - Column buffers hold two beats. SRAM clock pins sit ahead of their
       launching flops on the tree. Hold buffers from placement are
       recorded apart from the synthesized count.
     - Top cell counts in runs/r09_top_size.rst: 48,968 by the sign-off
       size check, over the 48,000 bar
   * - R15
     - An 8-byte ACF CAN Brief message takes 16 bytes on the stream and
       32 as a record, so eight ports of it need about 1,220 M beats/s
       against the arbiter's 871 M.
     - Medium
     - None to capacity, since the beat size and rates are fixed by the
       block implementation specification. The testbench's all-Brief load
       is carried at about 28 Gb/s when sustained (38.4 Gb/s measured in
       the 3-us run r22), and the excess is dropped whole frames at a time
       and counted in ABORTED (Block Specification, section 10.4).
     - test=brief
   * - S1
     - A 1,500-byte native message makes 99 record beats for one channel.
       Its batches wait for the verdict, so only two 15-beat segments fit
       the 32-beat ring and the host received a cut message.
     - High
     - Closed batches are posted before the frame's verdict and only their
       descriptor entries wait for it (Block Specification, sections 3 and
       4). The partition passes a long message on segment by segment, so
       its batches free the ring while the frame still arrives.
     - test=formats (parts native and canxl), test=workload (long mix)
   * - S2
     - The sweeper closed a committed batch of channel 3. A bad frame that
       touched only channel 5 then dropped it, since an abort dropped
       every waiting batch of the port.
     - High
     - A batch closed by the sweeper goes to egress at once. An abort
       drops only the batches closed by the aborted frame's own records.
     - test=flush
   * - S3
     - Two 400-byte CAN-XL messages close together on one channel. A's
       12-beat batch, closed by B's first segment, waited for B's
       verdict, so B's second segment needed 39 beats of a 32-beat ring.
     - High
     - A batch closed by a frame's first record on its channel while it
       holds only committed records is released at once, and the
       committed copy is saved with that batch already closed.
     - test=formats, test=vectors (case commit_restore)
   * - S4
     - A core reset alone broke or corrupted the PCIe writes in progress.
     - High
     - pcie_tx finishes the started write from the data macros, drops
       the queued commands, clears its pointers and acknowledges. The
       core domain stays in reset until then.
     - test=resets
   * - S5
     - The clock watch declared a running core_pll stopped, because a
       450 MHz toggle sampled at exactly 225 MHz never changes.
     - High
     - Each watched clock is divided before it is sampled, core_pll,
       eth10g_clk_p and pcie_clk by 16 and eth1g_clk_p by 8. Every level
       then lasts at least two core_aon cycles, and a running clock shows
       a change well within the 16-cycle limit.
     - test=modes
   * - S6
     - An idle partition could not open its gated core clock, so data in
       its staging FIFO or a port reset waiting for its acknowledge was
       never served.
     - High
     - The partition's wake output, synchronized at the top on the
       ungated core clock, keeps its branch gate open until the core side
       is idle.
     - test=idle
   * - S7
     - A frame carries two 64-byte CAN FD messages and then a 400-byte
       CAN-XL message, all for one channel. The CAN FD records take 10
       ring beats, and the 15-beat first CAN-XL segment closes their
       batch, which waits for the verdict. The 12-beat last segment,
       which carries the CRC, would bring the ring to 37 beats and is
       dropped at admission. The good frame delivers the first segment
       without the last, an incomplete message.
     - Medium
     - The first CAN-XL segment's batch is posted at once, so the last
       segment finds room. A later segment refused at admission spoils
       the channel, and the whole message is dropped and counted, so no
       incomplete message is listed.
     - A directed run with that frame (planned); the spoil rule is run by
       test=formats (part spoiled)
   * - L1
     - A shared pool of 32 pending entries lost messages. A classic CAN
       frame can end holding 16 pending batches, so two ports fill the
       pool and a third port's closing record is refused. A 1,500-byte
       native message leaves 6 pending batches and a 2,030-byte one 8, so
       long messages on several ports spoil their channels.
     - High
     - Each port has its own pending queue of 20 entries, derived from
       the 126-message ACF CAN Brief frame on one channel (17 pending
       batches) and the next frame's batches while eight ports' entries
       join. An entry holds no port, which its queue gives.
     - test=formats (part all_ports)
   * - L2
     - A host slot was overwritten before the descriptor that lists it.
       With SLOT_LOG2 at 4, one frame of 126 ACF CAN Brief messages on
       one channel posts 17 pending batches, and the 17th lands in the
       slot of the first before the good verdict lists it.
     - High
     - SLOT_LOG2 acts as at least 6. Section 3.3 of the Block
       Specification bounds a channel's posted and unlisted batches at
       36.
     - commit.m, counterexample 7. Bench test to follow (SLOT_LOG2 = 3
       and a 2,030-byte message)
   * - L3
     - A good frame spoiled a channel with its own end beat, and its port
       was not held. The next frame's first touch saved the spoiled
       working state as committed, and the later restore overwrote that
       frame's state.
     - Medium-high
     - The arbiter grants the port nothing in the cycle after every end
       beat, while chan_state decides whether a restore follows, and
       holds it from then on while one does.
     - commit.m, counterexample 4. Bench test to follow
   * - L4
     - Host memory holds bad frames' batches with well-formed trailers
       and correct CRCs, so a host that checks slots by trailer accepts
       them.
     - Medium
     - The Interface Specification, section 9.2, states that a slot is
       valid only through a descriptor entry, and that a batch lost to a
       PCIe reset is never listed.
     - Text only
   * - L5
     - One channel's batches were listed out of tag order. A sweeper
       close of a channel behind its frame's marker got its entry before
       the frame's released entries of that channel had joined.
     - Medium
     - A batch without pending records waits in a deferred queue while a
       released entry of its port waits to join, and egress starts no
       batch meanwhile.
     - commit.m, counterexample 5. Bench test to follow (lowest flush
       timeout)
   * - L6
     - Released entries kept their places until they joined but were
       counted off at the marker, so the next frame's pending batch found
       a full pool.
     - Medium
     - chan_state counts an entry until it joins a descriptor or is
       dropped.
     - commit.m, counterexample 6
   * - L7
     - The idle push rule held back partial descriptors while any entry
       waited for a verdict, so one open frame stopped every port's
       partial descriptor.
     - Medium
     - Only released entries that have not joined, and deferred entries,
       hold back a partial descriptor.
     - Bench test to follow
   * - L8
     - Sections 2.2 and 5 of the Block Specification gave two outcomes
       for a message cut by the frame end after segments were passed on.
     - Low-medium
     - One outcome. The frame ends with an abort beat, none of its
       messages is delivered, and the frame counts in ABORTED and, for an
       ACF message, in UNSUPPORTED.
     - test=formats (part cut_stream)
   * - L9
     - A PCIe reset dropped pending entries without a marker, so the
       pending count could leak. A later good verdict could list only the
       later segments of a message.
     - Low-medium
     - Entries are marked dropped at the reset and leave the queues
       afterwards, each counted back. The host discards a message without
       segment 0 behind a tag gap.
     - Bench test to follow (PCIe reset with pending entries)
   * - L10
     - Stale text. The 2,048-byte row of the record table, the sweeper
       row of the interface's contention table, BATCHES_POSTED and the
       bad-frame hold.
     - Low
     - Row replaced by a 2,030-byte native message of 134 beats, the
       contention rows rewritten, BATCHES_POSTED said to include unlisted
       batches, and the hold bounded at 544 core cycles.
     - Text only
   * - L11
     - The workload run at 80 Gb/s lost a 1,500-byte native message on
       channel 72. Its ring holds two 15-beat segments, the closed
       batch that waits in egress and the open one. The head of the next segment
       arrives about 170 core cycles after the previous head, and egress,
       serving a close queue of about 45 entries in order, had not yet
       read the older batch. The segment was refused for the full ring,
       the channel was spoiled, and the whole message was dropped
       (ADMISSION_DROPS_4 at 3).
     - High
     - chan_state returns for each port a registered flag that the ring
       of the port's streaming channel holds at most 15 beats. The
       arbiter holds a further segment head on that channel until the
       flag is set, so the port's beats wait in its column buffer and
       staging FIFO instead of being refused. The flag is not used in the
       cycle after the port's head grant, when it still describes the
       previous channel.
     - test=workload, and an assertion in chan_state that no further
       segment is refused for the ring, checked in every testbench run
   * - E1
     - A held express close can take the last slot of a pending queue
       that its port's unread marker still needs. Port 0 ends a frame
       with the 20 pending closes that the limit allows. Closes P1 to P16
       have been read, P17 to P20 wait in the close queue behind closes
       of other ports, and the frame's marker follows them there because
       the express queue had 13 entries in use when it was pushed. The
       next frame's first segment head closes a batch of committed
       records on channel 8 into the express queue. Egress sends it as
       pending, because the marker is unread, which makes 17 entries in
       port 0's pending queue. P17 to P19 fill the queue, and P20 then
       waits at the head of the close queue for room that only the
       marker behind it can free. The close queue is never taken again,
       fills to 144 entries, and the arbiter holds every port until a
       PCIe or core reset. A frame with fewer pending closes deadlocks in
       the same way once enough committed closes of later frames are held
       (four for the 17 pending batches of 126 ACF CAN Brief messages).
     - High
     - A close takes the express queue only while no marker of its port
       waits in the close queue, so egress never sends an express close
       as pending and no close takes a pending place outside a frame's
       limit.
     - An assertion in egress_sched, checked in every testbench run, that
       no express close has an unread marker of its port ahead of it
   * - E2
     - The bound of about 0.30 us on an express close leaves out the halt
       of egress while the deferred queue holds an entry (section 3.3).
       Ports 0 to 3 end frames of 126 ACF CAN Brief messages together,
       17 pending batches each, and their markers take the express queue.
       A committed batch of the port whose entries join last is read
       meanwhile and deferred, and the 68 released entries join at one
       every second cycle, about 146 core cycles with their 10
       descriptors. A close of port 7
       pushed then has the 16 batches of 8 write beats ahead of it that
       the bound allows. The PCIe FIFO drains during the halt, so egress
       then issues the 16 batches at one every 11 core cycles, and the
       close is freed about 146 + 16 x 11 + 16 = 338 core cycles
       (0.38 us) after its push. With 20 released entries on every port
       the halt alone lasts about 343 core cycles. A later segment of a
       held message then waits longer than the 270 core cycles of
       section 10.5, and its frame can be aborted.
     - Low-medium
     - Narrowed. The deferred queue now stops only the pending batches
       of a port that has a batch in it, and every batch only while the
       queue lacks room for the batches started, so the case above no
       longer holds port 7's close. Seven deferred batches still stop
       egress, so the worst case stands and the row stays open
     - none
   * - E3
     - A PCIe reset that finds a pending queue full stops egress for the
       rest of the reset. Port 0's queue holds the 20 entries of section
       4.3 (17 of a frame of 126 ACF CAN Brief messages and 3 of the next
       frame) when pcie_rst_n is asserted. The entries are marked dropped
       but leave only after the reset. The next pending close of port 0
       at the head of the express queue waits for room, and egress takes
       neither queue meanwhile, although section 8.2 states that the
       rings keep draining. The close queue fills to 144 entries, the
       arbiter holds every port, and each staging FIFO that fills aborts
       its frame until the reset ends. The same close at the head of the
       close queue stops only that queue.
     - Low
     - Open
     - none
   * - E4
     - Section 4.2 bounds the restore hold with at most 144 close queue
       entries ahead of the marker. The four operations on their way when
       the grants stop can push eight more, so a restore marker pushed
       last has 150 entries in the queue and one in the head register
       ahead of it. The hold is then up to 151 x 11 + 16 = 1,677 core
       cycles (1.86 us), or 151 x 14.4 + 16 = 2,190 (2.43 us) while the
       PCIe stream binds, instead of 1,600 and 2,090, before the express
       batches of other ports. The Interface Specification, section 11,
       repeats the smaller figures.
     - Low
     - Block Specification, section 4.2, and the Interface
       Specification, section 11, give the bound of 151 entries, 1,677
       and 2,190 core cycles. No design change
     - none, a correction of the documents
   * - E5
     - The core side of the PCIe FIFO sees pcie_rst_n fall at once, not
       at a core edge, and in that cycle the same signal selects both the
       next command write pointer and the count of lost batches. When a
       batch command is pushed in the core cycle in which pcie_rst_n
       falls just before the edge, the pointer flops and the count flop
       can take different values. The batch is then counted lost twice
       (at once and again among the queued commands three edges later)
       or not at all, and a pointer that takes some bits of each value
       miscounts several. BATCHES_POSTED plus BATCHES_LOST then differs
       from the batches read (Interface Specification, section 8.1). The
       four-state simulator cannot show such a capture.
     - Low
     - Open
     - none
   * - P1
     - The pull took only the waiting channel's first close and refused
       it while a pending close of its port lay ahead, even one that an
       express marker had already judged committed. A classic CAN frame
       closes pending batches on channels 7 and 10 of port 2 into the
       close queue, its marker takes the express queue, and the port's
       400-byte CAN-XL message on channel 10 then waits at its second
       segment. The channel-10 batch can't be pulled while the channel-7
       batch is queued, and the frame behind it is aborted as before.
       A marker of the port ahead of the close refused it in the same
       way.
     - High
     - Where the channel's close can't be pulled, the port's oldest
       entry is pulled instead, markers included, so the port's entries
       leave in their own order until the close is free
     - test=workload, the mixes in turn from drawn starting points
   * - P2
     - A pending batch started in the cycles between a committed batch's
       start and its deferral could be released ahead of it. Port 2's
       classic CAN frame F1 ends with its marker in the close queue, a
       CAN FD frame closes a committed batch Y and then a pending batch
       Z on channel 10, and Y is deferred behind F1's released entries
       one cycle after Z has started. Z's release joins first, and the
       descriptor lists channel 10's tag t + 1 before tag t. The earlier
       global halt had the same one-cycle window.
     - Medium
     - Egress starts no pending batch of a port while a committed batch
       of that port is on its way to the write builder (ceil(N / 2) + 10
       cycles)
     - none
   * - P3
     - A pulled or head-first pending close whose port's pending queue is
       full stopped both queues, also for the whole of a PCIe reset in
       the case of row E3.
     - Low
     - A pulled or head-first close that cannot start leaves the queues
       to their usual order, and nothing of its port passes it. Row P5
       completes the fix for a pulled close
     - none
   * - P4
     - The port's oldest entry was pulled whenever a close of the port
       marked pending lay ahead, even one that the port's express marker
       had already judged good, and behind a marker that had been pulled
       and taken. All eight ports end classic CAN frames together, each
       closing a pending batch on all 16 channels, and each frame's
       marker takes the express queue. Each port's next frame is a
       1,500-byte message whose channel's wave close is the 13th of its
       port's closes. The second segment waits while the port's twelve
       closes ahead are pulled one at a time, 194 core cycles with one
       port waiting and 821 to 1,105 with eight, far over the staging
       FIFO's room.
     - High
     - While every pending close of the port in the close queue is below
       the count of its last express marker, the search counts none of
       them as pending, and a pulled marker no longer lies ahead. On the
       scratch bench the port waits 32 instead of 188 core cycles with 14
       of its entries ahead, and 40 and 67 instead of 256 and 312 with two
       ports
     - test=workload, the mixes in turn from drawn starting points
   * - P5
     - A pulled pending close that could not start held the pull
       register, so no other waiting port could pull, and its port's
       entries at the heads of the two queues stopped them. Port 1's
       pulled close waits 300 core cycles on its deferred batch, and
       port 2's committed close, 40 entries back, is freed 374 core
       cycles after its segment starts to wait, instead of 41.
     - Medium
     - A close that would be sent as pending is pulled only while its
       port can start pending batches, and once pulled none of those
       conditions can arise, so a pulled entry never waits on its port.
       On the scratch bench port 2 waits 41 core cycles
     - none
   * - P6
     - The count of a port's pending closes that an express marker
       judged good was the difference of two 9-bit counts, read as
       positive below 256. After 257 pending closes of a port taken from
       the close queue with no express marker of the port between them,
       for instance 33 bad classic CAN frames of 1,470 bytes in a row,
       whose restore markers take the close queue, the difference wrapped
       round, and the next 255 pending batches were sent as committed and
       listed to the host, records of bad frames among them.
     - High
     - Egress keeps the number of judged closes still to come for each
       port, loaded when the express marker is taken and stopping at
       zero (Block Specification, section 4.3)
     - none; a scratch comparison of the new count with the old
       difference found no disagreement in the twelve testbench runs
   * - P7
     - Section 10.5 gave a port's report after at most 7 x 16 cycles and
       about 45 cycles for each pulled batch, which holds only when all
       of a port's pulls fit into one 16-cycle turn. A turn was also lost
       whenever the pull register held another port's entry. With eight
       ports each waiting for two batches the derived wait was 285 core
       cycles, and a held message's express close with another port's
       twelve pulls ahead of it was freed 328 core cycles after its push.
     - Medium
     - Narrowed. The report moves on once egress has taken a pulled
       entry of the reported port, or finds nothing of its channel to
       pull, and rows P4 and P5 shorten the pulls. On the scratch bench
       the express close is freed after 213 core cycles, and with eight
       ports waiting for two batches each the last is freed after 230 to
       268 core cycles. The pulls share the PCIe stream, so that case
       keeps about 45 + 14.4 x 15 = 260 core cycles against the staging
       FIFO's room of about 270, and a held message's express close can
       still pass 270 with other ports' pulls ahead of it. Open
     - none
   * - P8
     - The deferred queue held a settled batch only while its own port
       had a deferred batch or released entries waiting, so a committed
       batch of another port could be listed ahead of a deferred batch
       whose data came first. Every port leaves 14-beat committed open
       batches on channels 1 to 15, and ports 0, 2, 4 and 6 each send a
       126-message CAN Brief frame on channel 0 and then a frame that
       closes those batches. Port 2's batch of channel 33 (data write
       71) is deferred behind its released entries, and port 0's batch
       of channel 3 (data write 72) is listed first, against section 9.3
       of the Interface Specification.
     - Low
     - A settled batch waits in the deferred queue while that queue
       holds a batch of any port or released entries of its own port
       wait (Block Specification, section 3.3). The egress stop of a
       port with a deferred batch is kept, and section 10.5's wait for
       it (row E2) already counts every port whose deferred batch is
       ahead
     - test=single, entry_order part
