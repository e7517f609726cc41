..
   ==========================================================================
   specification.rst : darkhan-mbx block specification
   ==========================================================================

===============================
darkhan-mbx Block Specification
===============================

1. Design
=========

darkhan-mbx is the message mailbox engine of a zonal gateway. It receives
Ethernet frames from eight zone links, takes out the CAN-XL, CAN FD,
classic CAN and native Ethernet messages that they carry, sorts each
message into one of 128 channel rings and posts the rings to host memory
over PCIe in batches. It is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C). The top level, darkhan_mbx, holds eight instances of one
hardened partition, mbx_port (u_port0 to u_port7), and 22 SRAM macros. The
planned size is 23,000 cells in each partition and 70,500 cells at the top,
partitions excluded (section 9.1).

Partition p receives frames on a 32-bit AXI4-Stream in its port clock
domain. It checks the FCS, parses the Ethernet, VLAN and IEEE 1722 headers
and turns every message into a record, which is an 8-byte header, the
payload and a CRC-32C, laid out in 16-byte beats. A filter table held in
flops assigns each message to one of the port's 16 local channels. Records
cross to the core clock through a 32-beat staging FIFO. A message whose
records fit the FIFO is passed on once its last segment has been written,
and a longer message segment by segment, so records leave the partition
on its beat interface ahead of the frame's end. The last record beat of a
frame carries the frame's FCS verdict, so the verdict costs no beat of its
own.

At the top, each port's beats wait in a two-beat column buffer in the
spine below the partition. The ingress arbiter grants one beat per core
cycle, round robin over the ports. The channel-state pipeline gives the
granted beat its ring slot, and the beat is written into its ring bank
four core cycles after the column buffer captured it. Port p's local
channel c is global channel g = 16p + c, whose ring holds 32 beats
(512 bytes). The records of a frame become final with its verdict. A good
verdict commits them. A bad verdict, or an abort beat, removes them by
restoring the state of every channel that the frame touched, so no record
of a bad frame is ever listed to the host.

The coalescing scheduler groups each channel's records into batches of up
to 15 record beats. A batch closes when the next record of its channel
would not fit or when its flush timeout expires. The write builder reads a
closed batch two ring beats at a time, appends a 16-byte trailer with the
channel's sequence tag and a batch CRC-32C, and sends the batch as one
posted write of up to 256 bytes into the channel's next host slot. A
batch is posted as soon as it closes, also while the frame whose records
it holds still waits for its verdict, so a message longer than a ring
streams through it. A 32-byte descriptor write-back then lists up to eight
finished batches in a descriptor ring in host memory. The entry of a batch
that holds records of a frame in progress waits for that frame's good
verdict. After a bad verdict the channel's sequence tag returns to the
first dropped batch, so later batches overwrite its slots and no
descriptor ever lists them. Descriptors pass through the same PCIe FIFO as
the data, behind it, so the host never sees a descriptor before the data
that it lists.

Registers are reached through a request-and-acknowledge port on the
always-on clock core_aon. The block sustains 80 Gb/s of ingress for the
traffic defined in section 10.5, and it sends one 256-bit beat per
pcie_clk cycle within each posted write. The signals, register map and
host memory layout are given in the darkhan-mbx Interface Specification.

2. Message Formats
==================

2.1 Frames
----------

A frame on the port stream runs from the destination MAC address to the
FCS, without preamble. The FCS is the Ethernet CRC-32 of every byte ahead
of it. A frame is bad when its FCS is wrong, when rx_tuser is asserted on
its last beat, when it is shorter than 18 bytes or when it is longer than
2,048 bytes, and every such frame is counted as bad. A bad frame delivers
nothing to the host.

A frame longer than 2,048 bytes is cut at that length and the rest of it
is discarded up to its last beat. A held message that the cut falls in is
taken back whole, while a streaming one keeps the segments that it has
already passed on (section 5). If records of the frame were already
written to the staging FIFO, the frame ends with an abort beat, which
removes them at the top. Otherwise it sends nothing.

Up to two VLAN tags (TPID 0x8100 or 0x88A8, in any order) may follow the
source address. The EtherType after them selects the parser. EtherType
0x22F0 (IEEE 1722) is parsed for tunneled CAN messages. Any other
EtherType makes the frame one native message, whose payload is every byte
after the EtherType up to the FCS and whose message ID is the EtherType.
A frame that ends before its EtherType carries no message and counts in
neither MESSAGES nor UNSUPPORTED.

2.2 IEEE 1722 Messages
----------------------

The byte after EtherType 0x22F0 is the AVTP subtype. Only NTSCF (0x82) is
parsed. A frame with any other subtype carries no message and is counted
as unsupported. The NTSCF header is 12 bytes long. Its 11-bit
ntscf_data_length (bits 2:0 of header byte 1, then byte 2) gives the
number of bytes of ACF messages that follow, back to back.

Every ACF message begins with a two-byte common header. Byte 0 holds
acf_msg_type in bits 7:1 and bit 8 of acf_msg_length in bit 0, and byte 1
holds acf_msg_length bits 7:0. acf_msg_length counts 4-byte quadlets of
the whole ACF message, header included. The three parsed message types
are listed in the following table, where L is acf_msg_length and pad is
the 2-bit pad field of header byte 2.

=============  ============  ============  =====  ======================
Type           acf_msg_type  Header bytes  Kind   Payload bytes
=============  ============  ============  =====  ======================
ACF CAN        0x01          16            1      4 L - 16 - pad
ACF CAN Brief  0x02          8             2      4 L - 8 - pad
ACF CAN-XL     0x0F          20            3      4 L - 20 - pad
=============  ============  ============  =====  ======================

The type code 0x0F for CAN-XL is this project's own assignment. The
fields of the three headers are placed as given in the next table. Byte
numbers count from the first byte of the ACF message, and multi-byte
fields are big-endian.

=================  ===============  ===============  ========================
Field              ACF CAN          ACF CAN Brief    ACF CAN-XL
=================  ===============  ===============  ========================
pad[1:0]           Byte 2, 7:6      Byte 2, 7:6      Byte 2, 7:6
mtv                Byte 2, bit 5    Byte 2, bit 5    Byte 2, bit 5
rtr                Byte 2, bit 4    Byte 2, bit 4
sec                                                  Byte 2, bit 4
eff                Byte 2, bit 3    Byte 2, bit 3
brs                Byte 2, bit 2    Byte 2, bit 2
fdf                Byte 2, bit 1    Byte 2, bit 1
esi                Byte 2, bit 0    Byte 2, bit 0
can_bus_id[4:0]    Byte 3, 4:0      Byte 3, 4:0      Byte 3, 4:0
message_timestamp  Bytes 4 to 11                     Bytes 4 to 11
can_identifier     Bytes 12 to 15,  Bytes 4 to 7,
                   bits 28:0        bits 28:0
prio_id[10:0]                                        Bytes 12 and 13
sdt                                                  Byte 14
vcid                                                 Byte 15
acceptance field                                     Bytes 16 to 19, not used
=================  ===============  ===============  ========================

A message of any other type is skipped by its length and counted as
unsupported. A message with acf_msg_length zero, a length that runs past
ntscf_data_length or past the frame, or a length shorter than its own
header ends the parsing of the frame and is counted once as unsupported.
The messages ahead of it are kept, unless the frame ends inside a
streaming message after its first segment was written. That frame
ends with an abort beat instead, none of its messages reaches the host,
and it is also counted in ABORTED (section 5).

2.3 Message Fields
------------------

Each parsed message has a kind, a 32-bit message ID and six flag bits.
The message ID is formed as given in the following table.

==================  ======================================================
Kind                Message ID
==================  ======================================================
0, native           {16'b0, EtherType}
1, ACF CAN          {eff, 2'b0, can_identifier[28:0]}
2, ACF CAN Brief    {eff, 2'b0, can_identifier[28:0]}
3, ACF CAN-XL       {5'b0, vcid[7:0], sdt[7:0], prio_id[10:0]}
==================  ======================================================

The flags are {rtr, eff, brs, fdf, esi, sec}, bit 5 to bit 0. Native
messages carry zero flags. CAN messages leave sec at zero, and CAN-XL
messages carry only sec.

2.4 Filter
----------

The filter key is {kind[1:0], message ID[31:0]}, 34 bits. Each partition
holds FILTER_ENTRIES = 48 entries in flops, the largest table that the
block implementation specification allows (section 9.1). An entry has a
34-bit value, a 34-bit mask in which a 1 marks a compared bit, a 4-bit
local channel and an enable. The lowest-numbered enabled entry with
((key ^ value) & mask) == 0 gives the message its channel. A message that
matches no entry is dropped and counted as no-match. Changes of the table
during traffic follow the Interface Specification, section 11.

2.5 Records and Segments
------------------------

A record is an 8-byte header, the payload bytes of the record, zero
padding, and on the last segment of a message a 4-byte CRC-32C in the
last four bytes of its last beat. Record byte i is byte i mod 16 of beat
i div 16. The header holds the channel and port, the kind and flags, the
record's payload length, the segment number with a last-segment flag, and
the message ID. Its byte layout is given in the Interface Specification,
section 9.4.

A message with more than 228 bytes of payload is cut into segments of 228
bytes, numbered from 0, and the last segment holds the remaining 1 to 228
bytes and the CRC. A record is at most 15 beats long. The CRC-32C
(Castagnoli, reflected polynomial 0x82F63B78, initial value and final XOR
0xFFFFFFFF) covers the payload of all segments of the message. The beat
count of a record is:

* ceil((8 + length + 4) / 16) for a last segment, and
* ceil((8 + length) / 16) for any other segment, which is 15 beats for
  228 bytes.

Messages have no length limit of their own. The frame limit of 2,048
bytes caps a native payload at 2,030 bytes and a CAN-XL payload at 1,998
bytes. The record header's 4-bit segment number and 8-bit length hold every
such message, since 2,048 bytes make segments 0 to 8 and no record carries
more than 228 bytes. The partition's TOO_LONG counter therefore stays at
zero. The following table gives the record beats of common messages.

=================================  ============  ==========================
Message                            Records       Record beats
=================================  ============  ==========================
Classic CAN, 8 bytes               1             2
CAN FD, 64 bytes                   1             5
Native, 101 bytes                  1             8
CAN-XL, 400 bytes                  2             15 + 12
Any kind, 476 bytes                3             15 + 15 + 2
CAN-XL, 1,450 bytes                7             6 x 15 + 6 = 96
Native, 1,500 bytes                7             6 x 15 + 9 = 99
Native, 2,030 bytes                9             8 x 15 + 14 = 134
=================================  ============  ==========================

A message of more than 476 bytes takes more beats than its channel's ring
holds. Its batches are posted and read while the frame still arrives, and
the ring slots that they free take its later segments (section 3.1).

3. Rings, Batches and Host Writes
=================================

3.1 Rings
---------

Each global channel g = 16p + c has a ring of 32 beats, with ring index k
from 0 to 31. Beat k sits in ring bank 2p + (k mod 2) at address
16c + (k div 2), so port p owns banks 2p and 2p + 1 and a 256-bit read of
ring beats k and k + 1 (mod 32) takes one beat from each bank of the pair.

The occupancy of each ring (0 to 32 beats) is kept in flops and counts
beats as they are written. It rises by one with every admitted beat and
falls by a batch's beats when egress has read the batch, also when that
batch holds records of a frame that still waits for its verdict. A
restore sets it (section 4.2). Admitted beats are written at the
channel's write pointer, in order.

A record is admitted at its head beat when both of the following hold,
which leaves a slot for every later beat of the record:

* Occupancy + record beats <= 32.
* The record stays clear of the guarded region. While a frame is in
  progress on a channel whose committed copy (section 4.1) holds an open
  batch of P > 0 beats starting at ring index S, the region is
  [S, S + P) mod 32. The frame's beats on that channel are written from
  S + P onwards, so a record of B beats is admitted only when the frame's
  beats already written there plus B are at most 32 - P. The first record
  of a frame on a channel always meets this, since P and B are at most 15.

Otherwise the whole record is refused and counted for its port in
ADMISSION_DROPS_p, and its later beats are discarded as they arrive. A
further segment of a message with several segments is not granted before
its ring has room for it (section 6), so it is never refused for the
ring. The
guard is kept on ring pointers rather than on occupancy, because egress
frees the beats of a posted batch that holds the committed records before
the verdict, and a bad verdict then needs those beats again (section 4.2).

Egress gives a batch's beats back once it has read them. The free
reaches the occupancy flops one edge late, after the admission checks of
the cycle in which it is reported, so a record that fits only with the
beats freed in that cycle is refused.

3.2 Batches
-----------

A batch holds whole records of one channel, N record beats with N from 1
to 15, and one 16-byte trailer, so it is at most 16 beats or 256 bytes. A
batch closes when one of the following happens:

* A record head arrives on the channel whose beats would make N larger
  than 15. The batch closes before that record joins it, and the record
  opens the next batch.
* The head of segment 0 of a message with further segments (last flag
  clear) arrives on a channel whose open batch is mixed, that is it holds
  committed records of earlier frames followed by records of the frame in
  progress. The open batch closes as two batches, first the committed
  records and then the frame's records (section 4.3). Every other open
  batch already closes at such a head, which is 15 beats long, by the
  first rule.
* The flush sweeper finds the batch's deadline passed. The deadline is the
  arrival time of the batch's first record plus the flush timeout.

The segment number and last flag are read from byte 3 of the record
header on the head beat. The flush timeout is counted in ticks of a
programmable number of core cycles (900 after reset, 1 us in drive mode).
Values below 4 ticks act as 4 ticks. In parked mode the tick divider must
be set to 225 to keep 1-us ticks.

The flush sweeper is part of chan_state and uses its pipeline. While any
batch is open, every tick starts one round of the sweeper over the 128
channels, one channel in each pipeline cycle that carries neither a
granted beat nor a restore. The arbiter leaves at least one cycle in 32
free, so a round takes 128 core cycles when ingress is idle and at most
128 x 32 = 4,096 core cycles (4.55 us in drive mode) at full load. A tick
during a round starts no second round. The flush stamps and the tick
count are 17 bits, one more than FLUSH_TIMEOUT, so an expired batch stays
expired for at least 65,537 ticks, far longer than a round. A batch whose
deadline has passed is therefore closed within one tick and two rounds
after its deadline, for every FLUSH_TIMEOUT up to 0xFFFF. State macro 0
has no spare bit, so bit 16 of both stamps of each channel is kept in
flops beside it, which the bypass covers as well.

The sweeper leaves a batch open, for a later round, in the following
cases:

* The port's frame in progress has touched the channel, or a restore of
  the channel is still to come (section 4.2). The sweeper thus never
  closes a batch that holds an uncommitted record or a record still
  arriving.
* The close queue has 144 or more entries in use (section 4.3).

A batch closed by the sweeper is closed in both the working and the
committed copy of the channel's state, so no later restore can reopen
it.

3.3 Posted Writes and Descriptors
---------------------------------

Every channel has 2^s host slots of 256 bytes, used round robin, where s
is the value of SLOT_LOG2 limited to the range 6 to 8. The batch with sequence tag seq
of channel g is written to data_base + ((g << s) + (seq mod 2^s)) x 256,
as a posted write of ceil((N + 1) / 2) 256-bit beats. The write holds the
N record beats in ring order and then the trailer, 16 bytes each in
address order. When N + 1 is odd, the last 16 bytes of the write are
zero.

The trailer holds the sequence tag, the global channel, N, the record
count and the batch CRC-32C over the 16 N record bytes, using the CRC of
section 2.5. The sequence tag of each channel is 16 bits wide and is held
in state macro 1. It starts at 0 after a core reset and advances by one
for each batch that egress reads from the ring, whether or not the batch
is then posted. A bad verdict sets it back (section 4.3).

A descriptor write-back is one 32-byte write to
desc_base + (dseq mod 2^d) x 32, where d is the value of DESC_LOG2
limited to the range 1 to 12 and dseq counts descriptor writes from 0
after a core reset, modulo 2^12. A PCIe reset sets it back
(section 8.2). It lists up to eight batches as 32-bit entries, with each
unused entry zero. An entry holds a valid bit, g, N, the record count
and seq. The write builder adds an entry to the descriptor being filled
at one of two moments:

* A batch that holds no record of a frame in progress gets its entry
  when its data has been pushed into the PCIe FIFO, unless a released
  entry of its port or a deferred batch of any port still waits to join.
  It then waits in the deferred queue of 8 entries, in order, until it
  heads the queue and no released entry of its port is left. A batch of
  another port therefore never gets its entry ahead of a deferred batch
  whose data came first. The released entries of the port whose
  batch heads that queue are taken first. Egress starts no pending batch
  of a port that has a batch in the deferred queue, or a committed batch
  started in the last ceil(N / 2) + 10 cycles, which is the time it takes
  to reach the write builder, since the pending batch's release would
  pass it. Egress starts no batch at all while the deferred queue lacks
  room for every batch already started.
* A pending batch (section 4.3) gets its entry when its frame's good
  verdict reaches the write builder, after its data. The entries of
  pending batches join in the order in which their data was sent, one in
  each core cycle in which no other entry is added.

The entries of a descriptor are therefore in data order, except that a
pending batch's entry follows the entries of batches whose data was sent
while it waited for its verdict. The batches of one channel are still
listed in the order of their sequence tags, because a channel's later
batch never gets its entry ahead of a released entry of that channel's
port. A
descriptor is pushed into the PCIe FIFO behind the data of every batch
that it lists, as soon as it holds eight entries, or holds seven while
further released entries wait to join, or egress has no further batch
ready and neither a released entry nor a deferred entry waits. An entry
that still waits for its verdict never holds a descriptor back.

A slot is written again only after 2^s later batches of its channel, so
a descriptor lists the slot's own batch as long as no channel has more
than 2^s batches posted whose entries have not yet been pushed. A
channel's batches in that state are those of its port's pending queue
(at most 20, section 4.3), those in the deferred queue (at most 8) and
those of the descriptor being filled (at most 8). That makes at most
36, and the lower limit of SLOT_LOG2 gives 64 slots. 32 slots would
hold the entries of one frame, but not in every case those of two
frames and the deferred queue as well. The 126-message frame of section
4.3 alone leaves 17 pending batches of one channel, which the 16 slots
of the reset value would not hold.

The byte layouts of the trailer and the descriptor entry are
given in the Interface Specification, sections 9.5 and 9.6. The host must
keep up with its slots, since the block has no flow control from the
host.

4. Frame Commit and Batch Release
=================================

4.1 Lazy Commit
---------------

State macro 0 holds two copies of each channel's ingress state, a working
copy and a committed copy. Each holds the write pointer and the open
batch (record beats, record count and flush time stamp). The word also
holds the guard room, the number of beats that the frame in progress may
still write on the channel before it reaches the guarded region of
section 3.1, and a flag that the open batch is mixed. Each port has one
frame in progress at a time at the top, with a 16-bit mask of the local
channels that the frame has touched. A record refused at admission still
counts as a touch.

A commit costs no pipeline operation. When a frame first touches a
channel, the pipeline copies the working state to the committed state
before it applies the beat. If that first record closes the channel's
batch, the copy is taken after the close, so the committed copy then
holds no open batch. This is safe because every earlier frame of that
port has been resolved by then, since a port's beats arrive in order and
the verdict rides on the last beat of each frame. A good verdict clears
the port's mask.

4.2 Restore
-----------

A bad verdict or an abort beat restores every channel that the frame
touched, and a good verdict restores every channel that the frame
spoiled (section 4.4). Whether a good frame needs a restore is known only
once its end beat has been admitted, because the end beat itself can
spoil its channel. The arbiter therefore grants the port nothing in the
cycle after the grant of every end beat, in which chan_state decides,
and from then on holds the port while a restore follows. The restore
starts once the frame's
verdict marker has passed egress, that is once every batch closed ahead
of it has been read from its ring and freed. It then takes one pipeline
operation for each channel. Each operation copies the committed state
back into the working state and sets the ring occupancy to the beats of
the committed copy's open batch, which are the only beats of that
channel left in its ring. Occupancy never counted the beats that were not
written, such as the rest of a record cut by an abort, so nothing of them
remains.

While the port waits for its marker, the other ports' beats are granted
as before. While restore operations are in progress they take every
pipeline slot, so no beat of any port is granted and the sweeper waits.
The held beats wait in their column buffers. The port is granted again
once the pipeline has computed its last restore. The hold thus covers
the close queue ahead of the marker and up to 16 restore operations.
Grants stop at 144 entries in use, but the four operations still on
their way can push eight more, so a restore marker can find 150 entries
in the queue and one in the head register ahead of it. At most 11 core
cycles each (a batch of 15 record beats), the hold lasts at most
151 x 11 + 16 = 1,677 core cycles, or 1.86 us in drive mode. While the
PCIe stream binds, such a batch takes 14.4 core cycles (8 write beats at
500 MHz), and the hold lasts up to 151 x 14.4 + 16 = 2,190 core cycles
(2.43 us). Egress takes the express queue (section 4.3) first, so
the hold also grows by the express batches of other ports taken while
the marker waits, at most one for each 228 bytes that a port streams. A
staging FIFO fills in about 0.41 us of a full stream, so a bad frame
that meets a wave of closes (section 4.3) can lose its port's next
frames as aborted. An abort beat that arrives while
its port has no frame in progress at the top ends nothing.

The guard of section 3.1 keeps the committed records of a mixed batch in
the ring after egress has posted and freed that batch. The restore
reopens them from the ring as the open batch, and they are posted again
later, in the same slot and with the same sequence tag.

4.3 Close Queues and Pending Entries
------------------------------------

chan_state passes every batch close and every frame end that needs a
marker to egress_sched, in the order of its pipeline operations, through
the close queue of 160 entries or the express queue of 16 entries. A
close entry names the port, local channel, start index, N, record count
and whether the batch is pending, that is whether it holds a record of
the frame in progress. A verdict marker names the port, the
channels whose pending batches the frame keeps, and whether a restore
waits for it. A beat that ends a frame pushes one marker when the frame
has closed a pending batch or a restore waits for its verdict, and no
marker otherwise. One
operation pushes at most two entries, two closes for a split batch or a
close and the marker of a frame's last beat, in that order. Whether a
close is pending follows from what closed the batch, as given in the
following table.

==========================================  ======================  ===================================
Closed by                                   Batch holds             Pending
==========================================  ======================  ===================================
The sweeper                                 Committed records       No
A frame's first record on the channel       Committed records       No, and the committed copy is
                                                                    saved with the batch already closed
A later record of the frame, while the       Committed records       No, and the committed copy's open
open batch holds no record of the frame                             batch is emptied
(earlier ones were refused)
Segment 0 of a longer message, on a mixed   Committed records       No, and the committed copy's open
batch (first of two closes)                                         batch is emptied, which ends the
                                                                    guard
Segment 0 of a longer message, on a mixed   Records of the frame    Yes
batch (second of two closes)
Any other record of the frame               Records of the frame,   Yes
                                            after any committed
                                            ones
==========================================  ======================  ===================================

chan_state counts the close queue's entries in use from the pushes that
have left it and the pops that egress reports, so the count can only run
ahead. While 144 or more are in use, the arbiter grants no beat and the
sweeper closes nothing. Up to four operations can still be on their way
when the hold takes effect, and their eight pushes find room in the 16
entries left. The queue's head is a register of its own, and an entry
counts as popped once it has moved there, so a close pushed into an
empty queue reaches egress one cycle later than it would without the
register.

The depth is set by the waves of closes that the reference mixes of
section 10.4 cause when the channels of every port fill their batches at
about the same time. A wave occupies the queue with its closes and
markers, less the batches that the PCIe stream carries while they
arrive. In the classic CAN mix, 128 closes arrive within 0.29 us with up
to 16 markers. The following table gives the derived worst case of each
mix alone on all eight ports, with every port started at the same
instant.

============================================  ==========
Mix                                           Entries
============================================  ==========
Classic CAN, 60 x 8 bytes                     125
CAN FD, 4 x 64 bytes                          60 to 85
CAN-XL, 400 bytes                             32
Native, 101 bytes                             16
Native, 1,500 bytes, and CAN-XL, 1,450 bytes  24
============================================  ==========

The figures count the markers, although the markers of good frames take
the express queue. The threshold of 144 covers the classic CAN wave. The
CAN FD figures depend on the share of cycles with pcie_tx_ready high. When many batches
expire together, such as all 128 once traffic stops, the sweeper alone
can fill the queue to 144 and hold the grants of ports that are still
busy.

The express queue carries the closes made at the head of a segment of a
message with several segments, and the markers of frames that restore
nothing. Such an entry takes the express queue when all of the
following hold, and the close queue otherwise:

* Every close of its channel that egress has not yet freed went into the
  express queue. chan_state finds this from the channel's occupancy,
  which then equals the beats of the open batch, or from the last
  channel of the port whose close took the express queue.
* No marker of its port waits in the close queue. chan_state counts
  each port's markers pushed into the close queue, and egress gives its
  count of those that it has taken.
* At most 12 entries of the express queue are in use, counted as for
  the close queue, which leaves room for the operation on its way and
  the current one.

egress_sched takes the head of the express queue first, and the head of
the close queue only while the express queue is empty. Each queue keeps
its own order. A close starts a batch read as in section 6, whether it
is pending or not, so every closed batch is posted while its frame still
arrives. A marker is taken in a cycle in which no batch read is issued
and passes through the read pipeline behind the batches ahead of it. A
marker whose frame waits for a restore is reported back to chan_state
once the last batch ahead of it has been freed. Such a marker always
takes the close queue, behind every batch of its port.

An express close passes only closes of other channels, so the batches of
a channel are read in the order in which they closed. No express entry
passes a marker of its port that could judge it, so each pending batch
reaches the write builder between the marker of the frame before and its
own. A committed close that passed an unread marker of its port would
need a place in the port's pending queue that no frame's limit counts,
and with that queue full egress would wait for good, so such a close
keeps its place in the close queue.

A marker in the express queue may pass pending closes of its own frame
that still wait in the close queue. Its frame is good, so egress sends
each of them as a committed batch once the marker has gone, behind the
entries that the marker released. The marker carries the number of its
port's pending closes pushed into the close queue before it. When egress
takes the marker, it keeps for the port the number of those not yet
taken, and each pending close of the port taken from the close queue
while that number is above zero is sent as committed and lowers it by
one. The number stops at zero, so a long run of pending closes with no
express marker of their port between them is never sent as committed.

A close in the express queue has at most 16 entries ahead of it: 12 in
use, the two of the operation before, the head register and the first
close of its own operation. Each of them posts at most 8 write beats.
Egress starts a batch only while the PCIe FIFO has 11 beats of room
beyond those reserved, so the FIFO then holds at most 53. At most
64 + 16 x 8 - 53 = 139 beats, and up to 3 descriptor beats, leave the
FIFO before the close starts, 0.28 us with pcie_tx_ready high. The
batch is read and freed within 16 more core cycles. A close is therefore
freed at most about 0.30 us after it was pushed, unless egress pulls
closes of a waiting channel meanwhile (below), a full pending queue
holds a pending express head, or the head is a pending close of a port
with a deferred batch (section 3.3).

A later segment of a long message whose channel still has a batch in
the close queue would wait for every close ahead of that batch. The
arbiter reports such a wait (section 6), and egress then pulls the
channel's oldest close out of the close queue and starts it ahead of
both queues. A pulled close passes closes of other channels and
committed closes of its own port, but never a marker of its port or a
pending close of its port when it is pending itself. A pending close
that an express marker has already judged good counts as committed
here, as long as every pending close of the port in the close queue is
so judged, and a marker that was pulled and taken no longer lies ahead.
Where a marker or a pending close of the port lies ahead, the port's
oldest entry is pulled instead, marker or close, so the port's entries
leave in their own order until the channel's close is free. No pull
passes an entry of its port in the express queue or in the close
queue's head register, and nothing of its port passes a pulled entry.
A close that would be sent as pending is pulled only while its port's
pending batches can start, that is while the port's pending queue has
room and the port has no batch deferred or on its way to the write
builder (section 3.3). Once it is pulled no batch of its port starts
before it, so none of these can arise, and a pulled entry waits only
for the batch in progress and for room in the PCIe FIFO. An entry
within four entries of the head is left to the head, which then goes
ahead of the express queue, as does a head of the waiting port, unless
that would pass an express entry of the head's port. A head-first
close that cannot start, a pending one whose port cannot start pending
batches, leaves the queues to their usual order meanwhile. The queue
keeps a pulled entry in place, marked, and the head passes over it when
it gets there, so chan_state's count of entries in use covers it until
then. The channel's batches are thus read in the order in which they
closed, and every rule of section 4.5 holds.

The search runs in three pipeline stages: the first compares every
entry with the reported port and channel, the second finds the first
match of each kind from the read side, and the third picks the entry.
The pull then reads its entry in the next cycle, so at most three
entries leave the queue between the search and the read, and an entry
four or more places from the head is still in the queue.

The write builder holds the entries of pending batches in a pending
queue of 20 entries for each port, in data order. An entry holds the
local channel, N, the record count and the sequence tag, and its port
follows from its queue. One entry leaves the queues at most every second
cycle, taken from the head of a port's queue once its verdict has come,
so a frame that waits on one port never holds back another port. A
verdict marker reaches the write builder after the last data of every
batch closed ahead of the marker. For each pending entry of the marker's
port, the channel is kept when the verdict is good and the channel was
not spoiled, and the entry is then released. A released entry joins the
descriptor (section 3.3). Otherwise the entry is dropped, its batch is
never listed, and the channel's sequence tag returns to the tag of the
first batch dropped on that channel, so later batches of the channel
reuse those tags and slots.

Room in the pending queues is kept in two places. chan_state counts the
pending closes of each port's frame in progress, and the count starts
again at every frame end of the port. A record whose close would be the
frame's 21st pending close is refused whole, counted for its port in
QUEUE_DROPS_p, and its batch stays open. egress_sched counts for each
port the pending batches that it has started less the entries that have
left the port's pending queue, and it holds a pending close at the head
of either queue while that count may have reached 20. Every close
behind it waits as well, and every close queue entry while the close
waits in the express queue. The entries ahead of it belong to frames
whose markers have passed or to its own frame, which has fewer than 20
there, so the hold always ends.

The pending queue size follows from the frames that leave the most
pending batches. The worst is a frame of 126 ACF CAN Brief messages of 8
bytes on one channel (2,046 bytes), whose batches of 7 records leave 17
pending batches at the verdict. A classic CAN frame of the workload
leaves up to 16 (one on each channel) and a 2,030-byte native message 8.
When all eight ports end such frames together, the last port's 17th
entry joins after at most 8 x 17 x 2 = 272 core cycles, in which its
stream brings at most 378 bytes. A next frame of the same kinds fills at
most 3 batches of its own records in that time (47 record beats at 8
stream bytes a beat), so 17 + 3 = 20 entries hold these frames on all
eight ports at once. A next frame that instead closes many mixed batches
early, one short record after another on many channels, can find its
port's queue full, and its pending close then waits at the head of the
close queue until entries leave. A frame left open on
one port (a port clock switch) fills only that port's queue.

4.4 Spoiled Channels
--------------------

A record that belongs to a message with several segments (a segment
number above 0, or segment 0 with the last flag clear) and is refused at
admission, for the ring, the guard or its frame's pending limit, spoils
its channel for the frame. Every later record of the frame on a spoiled
channel is refused and counted in ADMISSION_DROPS_p. At the frame's
verdict a spoiled channel is restored even when the verdict is good, and
its pending batches are dropped, so no part of the cut message reaches
the host. The frame's other records on that channel are lost with it
(section 11). The other channels of a good frame are committed as usual.

4.5 Order Rules
---------------

The following rules hold for every traffic pattern:

* The records of one channel reach the host in the order in which they
  arrived on the stream, less the records of bad frames, the records
  dropped by the filter, admission, the pending limit or a spoiled
  channel, and the batches lost to a PCIe reset.
* The batches of one channel are posted in the order in which they
  closed, with consecutive sequence tags. A bad verdict or a spoiled
  channel sets the tag back to its first dropped batch, whose slot a later
  batch then overwrites. A tag is skipped only for a batch lost to a PCIe
  reset (section 8.2).
* A descriptor write follows the data writes of every batch that it
  lists, and lists only batches whose records are all committed.
* The order between channels, and between ports, is free. It is the
  order in which egress takes closes from its two queues (section 4.3)
  and the arbiter grants beats.

5. Partition mbx_port
=====================

The partition is built from the units given in the following table, each
in its own file.

============  ======  ==============================================================
Unit          Clock   Function
============  ======  ==============================================================
rx_intake     port    Stream intake, FCS check over 32 bits a cycle, frame length
rx_parser     port    Ethernet and VLAN headers, NTSCF with ACF messages, native
                      messages
id_filter     port    FILTER_ENTRIES entries in flops, first match wins, pipelined
msg_packer    port    32-bit to 128-bit beats, record header, CRC-32C, segments,
                      write skid, verdict on the last beat
stage_fifo    both    32 beats of flops, Gray pointers that step by one
port_out      core    Output register, credit counter, abort beat, configuration
                      handshake
============  ======  ==============================================================

The partition applies no back-pressure to the MAC beyond the cases of
the Interface Specification, section 4. rx_tready is low while the port
domain or the core domain is in reset, while the port root passes no
edge of the selected clock (after a change of port_clk_sel or a stop of
that clock) and while scan_mode is high, and high otherwise.

The packer writes a message's records into the staging FIFO as it builds
them. An ACF message of up to 476 bytes of payload, whose records fit the
FIFO, is held whole: none of its records is passed to the core side
until its last segment has been written, so such a message cut short by
the end of its frame is taken back whole. Every native message and every
ACF message of more than 476 bytes streams instead. Each of its segments
is passed on once it has been written and its header patched, while the
next segment is built. The packer also holds back the last record beat
passed on so far and releases it when the next record beat comes or,
marked as the frame's end with its verdict, when the frame ends. A frame
without records sends no beat.

A streaming message that the end of its frame cuts short after its first
segment was written cannot be taken back. The segment being built is
discarded, the frame ends with an abort beat instead of its verdict, and
the frame is counted once in ABORTED. The top then removes every record
of the frame, also those of the messages ahead of the cut one. An ACF
message cut in this way has a length that runs past the frame, so the
parser also counts the frame once in UNSUPPORTED (section 2.2). A streaming message cut before its first segment was
written is taken back whole, as a held one is. A frame cut at 2,048
bytes ends with an abort beat as before and counts only as bad.

The staging FIFO only matches rates. A record beat whose FIFO entry is
still taken waits in a write skid of four slots, in order, as long as the
entry's occupant has already been passed on and will therefore be read.
The read pointer returns about eight port cycles after a held message is
passed on, and the skid holds the next message's beats meanwhile. A
header patch or end mark for a waiting beat is merged into its slot.
While beats wait, entries are passed on only up to the limit that held
when the first of them entered the skid, because later entries may not
yet be written. An abort beat waits until the skid is empty.

The FIFO counts as full when a beat finds its entry taken by a message
not yet passed on, or finds the skid full. The message being written is
then taken back, as far as its segments have not been passed on, the
rest of the frame is dropped, and the frame is counted as aborted. It
ends with an abort beat if records of it had been written, and with no
beat otherwise. Because a held message waits whole and the previous
message's last beat is held back, a held ACF message of 461 to 476 bytes
of payload (32 beats) that follows a record of another message in the
same frame fills the FIFO, and that frame is aborted. Such a message
first in its frame, and one of 457 to 460 bytes (31 beats) after a
record, are delivered.

port_out sends beats against two credits, which the top returns as the
beats leave its column buffer (Interface Specification, section 5.1).
The partition's counters and filter table sit in the port domain and are
reached through a request-and-acknowledge handshake from the core side. A
filter write waits one port-clock cycle while a lookup starts, so that
every lookup sees one entry whole.

6. Top darkhan_mbx
==================

The top keeps beat data in the spine column below its partition and sends
only control to the centre. Its units are given in the following table.

===============  ===================  ================================================
Unit             Place                Function
===============  ===================  ================================================
clock_root (10)  core at the centre,  Gated-leg clock roots and the clock watch
                 ports beside each
                 partition, others
                 at the west end
reg_block        west end             Register port, handshakes into the core clock,
                                      configuration bus to the partitions
ring_column (4)  below each           Column buffers of ports k and k + 4 (two beats
                 partition column     each), requests with the segment flags of each
                                      head beat, bank write steering, four ring banks,
                                      read mux stage
ingress_arbiter  centre               Request queue for each port, round robin, one
                                      grant a core cycle, port hold after an end beat,
                                      during a restore and at a segment head that its
                                      ring has no room for
chan_state       centre               Pipeline on state macro 0 with bypass, commit
                                      and restore, ring occupancy, admission and
                                      guard, flush sweeper, choice and counts of
                                      the close queues, pending limit of each frame
egress_sched     centre               Close queue of 160 entries and express queue
                                      of 16, each with a head register, pending
                                      queue room, sequence tags in state macro 1
                                      with their set-back, ring reads
write_builder    east end             Trailer with sequence tag and batch CRC,
                                      pending queue of 20 entries for each port,
                                      deferred queue, coalesced descriptor
                                      write-backs
pcie_fifo        east end             Four two-clock data macros, a command FIFO of
                                      eight entries in flops, Gray pointers
pcie_tx          east end             Posted-write stream on pcie_clk
===============  ===================  ================================================

The macros are used as given in the following table. Each sits behind a
wrapper.

==============  =====  ==================  ==================================================
Macro           Count  Kit cell            Contents
==============  =====  ==================  ==================================================
Ring bank       16     fakeram_256x128     Rings of port p in banks 2p and 2p + 1
Channel state   2      fakeregfile_128x64  Macro 0 holds ingress state (section 4.1). Macro 1
                                           holds the sequence tag of each channel and the
                                           tag that a bad verdict returns to
PCIe FIFO       4      fakeregfile_64x64   64 data entries of 256 bits, written on the core
                                           clock and read on pcie_clk
==============  =====  ==================  ==================================================

Only chan_state writes state macro 0 and only egress_sched writes state
macro 1. The channel-state read-modify-write completes in every core
cycle for back-to-back beats on one channel, through a bypass of the
previous cycle's update.

egress_sched requests a ring read in cycle t. The banks are read at edge
t + 3, and the data leaves a flop of the column at edge t + 4. A beat
picked by the arbiter in cycle t is written at the same edge t + 3, so
the arbiter grants no beat of the port that the read names in that cycle.
The read wins, and the beat waits in its column buffer. The write builder
pushes a write's command after its last data beat, and pcie_tx starts a
posted write only when it pops that command, so a started write never
waits for data.

The arbiter also holds a port at a segment head of the message that the
port streams. For each port it keeps the channel of the last head that it
granted, and whether that head belongs to a message with several segments.
chan_state returns for each port a registered flag, set while that
channel's occupancy is at most 15 beats. A head of a message with several
segments on that channel is granted only while the flag is set, and never
in the cycle after the port's previous head grant, because the flag then
still describes the earlier channel. The limit leaves room for a 15-beat
record beside the two beats of the port that can be written between the
occupancy read and the head's admission. Frees only lower the occupancy,
so a flag a cycle old can hold a head that would have fitted but never
grants one that is refused. The end beat of a frame clears the port's
channel.

While a head waits, the port's later beats back up into its column buffer
and its staging FIFO, and the other ports and the sweeper take the slots.
The wait ends when egress frees a closed batch of the channel. Egress
reads every closed batch without waiting for ingress beats, and a
channel's open batch holds at most 15 beats, so the flag is always set
again. The batch that the head waits for was closed at the head of the
segment before, which puts it in the express queue (section 4.3) unless
an earlier batch of the channel is still unread in the close queue.
The arbiter reports a waiting head's port and channel to egress, which
then frees that channel's batches first (section 4.3). With several
ports waiting, the report moves to the next waiting port in turn as
soon as egress has taken a pulled entry of the reported port, or finds
none of its channel's closes to pull while the close queue's head
register holds no entry of the port, and after 16 cycles at the latest.
It moves at once when the reported port stops waiting. A wait longer
than the staging FIFO covers, about 0.41 us of a full stream, aborts
the frame at the partition (section 11).

egress_sched reads a batch's sequence tag from state macro 1 with the
batch's first ring read and writes it back two cycles later. For each
channel it keeps two flags in flops: a pending batch of the frame in
progress has been read, and the tag has been set back. The first pending
batch of a channel in a frame saves its own tag as the tag to return to.
A marker that drops the channel's pending batches sets the second flag,
and the channel's next batch then takes the saved tag instead of the
current one. A batch that is not pending saves its successor, so both
tags move together. The flags are read and written in the stage in which
the tag arrives from the macro, where markers and batches pass in queue
order.

7. Clocks and Modes
===================

7.1 Modes
---------

The three modes run on one netlist and one layout. Their clocks are given
in the following table.

=======  =================  ==================  =================  ================
Mode     Core clock         Port clock p        Register port      PCIe side
=======  =================  ==================  =================  ================
drive    core_pll, 900 MHz  eth10g_clk_p,       core_aon, 225 MHz  pcie_clk, 500 MHz
                            312.5 MHz
parked   core_aon, 225 MHz  eth1g_clk_p,        core_aon, 225 MHz  pcie_clk, 500 MHz
                            125 MHz
shift    scan_clk, 100 MHz  scan_clk            scan_clk           scan_clk
=======  =================  ==================  =================  ================

core_aon, the port clocks and pcie_clk are asynchronous to each other and
to core_pll. Parked mode serves partial networking with the links
downshifted. core_clk_sel and port_clk_sel[p] choose the functional
source, and scan_mode chooses scan_clk.

7.2 Clock Roots
---------------

Every clock root is one level of gated legs. Each source has its own
clock gate, and one OR (a tree of two for three legs) merges the legs.
The clock watch's release follows each functional leg's gate. Each leg
has an enable flop and a busy flag on its own clock. The busy flag is set
with the enable and falls one cycle after it, when the gate output is
already low. Where scan_mode, as seen through the leg's synchronizer,
already holds the gate closed, the flag falls with the enable flop and
stays low. The legs are cross-coupled, so a leg enables only after it
has seen the busy flags of the other legs low through a two-flop
synchronizer on its own clock. No pulse at a root output is then shorter
than half the faster clock's period. The conditions for each enable flop,
all sampled through that leg's synchronizer, are given in the following
table.

==============  ==================================================  ============================
Leg             Enable flop set while                               Gate enable
==============  ==================================================  ============================
Functional leg  its select value is seen, its release is high,      enable flop and not
                scan_mode is low, the scan leg's busy flag is low,  scan_mode
                and the other functional leg's busy flag or
                release is low
Scan leg        scan_mode is high, and for every functional leg     enable flop and scan_mode
                the busy flag or the release is low
==============  ==================================================  ============================

A leg that the clock watch has released counts as off, so a functional
clock that stopped cannot hold the root. scan_mode also enters every
gate's enable directly, so a change of scan_mode closes the old leg's
gate within one cycle of its clock, and case analysis on scan_mode alone
separates the scan leg from the functional legs.

The roots are the following:

* the core root (core_pll, core_aon, scan_clk) at the spine centre,
* one port root for each partition (eth10g_clk_p, eth1g_clk_p, scan_clk),
  a top-level cell beside the partition's port_clk pin, so the hardened
  partition sees one port clock whose period changes only with the mode,
* a two-leg root for core_aon (core_aon, scan_clk) and one for pcie_clk
  (pcie_clk, scan_clk), at the west end.

A root resets only while aon_rst_n and the reset of its own domain are
both asserted, so an aon reset alone never pauses a running domain and a
domain reset alone never stops its clock. The root's flops are non-scan
and reset asynchronously. Their reset state is given in the following
table.

=====================================  ============  ==========
Leg                                    Enable flop   Busy flag
=====================================  ============  ==========
Functional leg, core_aon and pcie_clk  1             0
Functional legs, core and port roots   0             0
Scan leg, every root                   1             0
=====================================  ============  ==========

The functional legs of the single-source roots and every scan leg start
enabled, and scan_mode in each gate's enable keeps exactly one of them
open. In the functional modes the core_aon and pcie_clk domains, and in
shift mode every domain, therefore keep a clock through every reset.
Every busy flag starts low, so a leg whose clock is stopped holds no
other leg in a reset. A scan_clk that is stopped in the functional modes
leaves the scan leg enabled behind its closed gate, and scan_clk must
then run for three cycles after the reset ends before scan_mode rises,
so that the scan leg has seen scan_mode low and turned off. Without
that, the scan gate would open with the next scan_clk edge after
scan_mode, next to the last pulse of the functional leg.

A root hands over in a few cycles of each leg's clock. The old leg sees
the change within two cycles of its clock, and its busy flag falls two
cycles later. The new leg sees that within two cycles of its own clock,
sets its enable flop at the next edge, and its gate passes the edge
after. A handover therefore takes at most four cycles of each of the two
clocks, 72 ns between eth1g_clk_p and scan_clk. A select or a scan_mode
change that reverses faster than that can leave both legs off, so the
selects and scan_mode have a minimum time between changes, which the
Interface Specification gives in section 10 with the rules for stopped
clocks.

Each port root also gives select_open, the gate enable and release of
the leg that port_clk_sel[p] names, ANDed with the inverse of scan_mode.
port_clk_sel[p] picks the leg through a mux without a synchronizer, so
select_open falls as soon as the select changes, and it is high exactly
while the selected leg passes its next rising edge. At the top,
rxP_tready is the partition's rx_tready ANDed with select_open, and
rxP_tvalid is ANDed with it on its way into the partition. The partition
therefore never samples the stream on an edge of the other source during
a handover, and the MAC sees no beat accepted while the root holds the
port clock off. STATUS reads the partition's own rx_tready. The
Interface Specification gives in section 4 when rxP_tready is low.

Each mode's constraints propagate the selected clock through the root by
holding the deselected legs' enables at 0, so no clock is created on a
root output. In drive and parked mode scan_mode is held at 0, which holds
every scan gate off, and scan_clk is still created for the scan legs'
own flops. No constraint holds a clock gate's enable or test enable at
1, because the timer then passes no rising edge through the gate. The
flow's constraints leave scan_en and scan_mode free, and the sign-off
constraints of each mode may hold them by case analysis.

7.3 Clock Watch
---------------

The clock watch runs on core_aon. Each watched input drives a
free-running divider in its own domain, and the divider's top bit is
sampled on core_aon through a two-flop synchronizer. When the sampled bit
has not changed for 16 core_aon cycles, the input is declared stopped.
The watch then turns that leg off through an AND after its clock gate,
driven by a non-scan flop with asynchronous reset, so the other legs can
start even when the old clock stopped high or low. The leg is allowed
again only after the watch has seen the divided bit change twice, so the
input runs again, and has seen the leg's own busy flag low. The dividers
are chosen so that every level of a running clock's divided bit lasts at
least two core_aon cycles, as given in the following table. An undivided
toggle would fail here, because a 450 MHz toggle of core_pll sampled at
exactly 225 MHz never changes.

============  =========  =======  ===========  ======================
Input         Frequency  Divider  Level        Level in core_aon
                                               cycles
============  =========  =======  ===========  ======================
core_pll      900 MHz    16       8.9 ns       2.0
eth10g_clk_p  312.5 MHz  16       25.6 ns      5.8
eth1g_clk_p   125 MHz    8        32.0 ns      7.2
pcie_clk      500 MHz    16       16.0 ns      3.6
============  =========  =======  ===========  ======================

Every level is far shorter than the 16-cycle limit, so a running clock is
never declared stopped. STATUS shows a domain's clock stopped while the
watch declares the source selected for that domain stopped. core_aon is
not watched, so the core clock counts as stopped only while core_pll is
selected and declared stopped. The stopped flags are cleared by
aon_rst_n, and each leg's release flop is reset only with its root.

The watch runs on the register clock, which is scan_clk in shift mode. A
functional leg that it has released counts as off for the scan leg too,
so scan_mode can rise while core_pll, a port clock or pcie_clk is
stopped, and that root's handover then waits for the release. Neither
core_aon nor scan_clk is watched. A stopped core_aon would keep the busy
flag of the core_aon root's functional leg high, and a stopped scan_clk
that of every scan leg, so the Interface Specification (section 10)
allows scan_mode to change only while both run or across a reset.

7.4 Branch Gates and Idle Power
-------------------------------

In drive mode with the links up and no traffic, the standard-cell power
must stay at or below 15% of its full-load value. The core clock is
therefore gated close to its root by the branch gates given in the
following table, one for each partition's core side and one for each of
three top-level groups. Each partition also gates its port-side logic
behind one branch gate on its port clock. Each enable opens its gate
before the work reaches the gated flops.

===================  ==============================================================
Branch gate          Enable
===================  ==============================================================
Partition core side  The partition's wake output synchronized on the ungated core
                     clock, or credits outstanding, or a configuration request
                     pending, or the partition's core reset not finished
Ingress              A beat in a column buffer or request queue, a restore or a
                     sweep round in progress, or a free from egress
Egress               Work in egress, the write builder or the PCIe FIFO, or any
                     ingress work, which can send it a close or a verdict
Ring banks           A bank write or read issued
Partition port side  A beat offered on the stream (rx_tvalid), a frame open on the
                     stream, work in flight in the intake, parser, filter, packer
                     or staging FIFO write stage, a configuration request or
                     access, or the port domain in reset
===================  ==============================================================

The wake output is a port-domain flop of the partition. It is asserted
while the staging FIFO is not empty or the port side is held in reset,
for example while a port reset waits for its acknowledge, so an idle
partition can always open its own core branch gate. On the port side,
each staging FIFO entry and each filter entry has its own clock gate,
which opens only for a write to it, and for a filter entry also during
a port reset.

The port-side enable is the OR of the terms in the table, registered in
one flop on the ungated port clock, and the gate latches that flop's
output. The flop samples rx_tvalid at the same edge that captures the
beat into the intake's input register, which stays on the ungated clock.
The gate is therefore open for the next edge, the first at which the
beat reaches a gated flop, and every beat is taken at full rate with no
added latency. Every other term is raised by the edge before its work
needs a gated edge, so the enable flop's one cycle of delay never costs
an edge. The work in flight covers a valid bit in any pipeline stage, a
counter pulse, a staging FIFO write, a beat waiting in the write skid, a
header patch or frame end mark still to be written, an owed abort beat
and an entry ready to publish. A frame or message that is open and waits
for its next beat keeps its state without a clock edge, but the gate is
still held open for the whole of a frame on the stream, so that it does
not switch in the gaps between beats. The gate is open while the port
domain is in reset, whether from the port reset, the core reset or a
release not yet given by the core side, so every synchronous clear takes
effect. A reset lasts at least 16 port clock cycles, so it covers the
enable flop's delay at its start.

Logic that must run while the port side is idle stays on the ungated port
clock. The following table lists the port-domain registers of one
partition by clock, as counted in the synthesized netlist with 48 filter
entries before the write skid of section 5 was added. The skid adds
about 600 registers behind the port-side branch gate.

=============================  =========  ==================================================
Clock                          Registers  Contents
=============================  =========  ==================================================
Ungated port clock                    85  Reset and release synchronizers, request and
                                          read-pointer synchronizers, decoded read pointer,
                                          staging FIFO write pointer, stream input register,
                                          configuration responder, frame tracking, wake and
                                          the gate's enable flop
Port-side branch gate              1,669  Intake after its input register, parser, filter
                                          staging register and lookup pipeline, packer,
                                          staging FIFO write stage and end marks, counters
                                          and configuration response
Filter entry gates (48)            3,504  Filter entries
Staging FIFO entry gates (64)      4,416  Staging FIFO entries
Total                              9,674
=============================  =========  ==================================================

A synchronizer must never sit behind the branch gate, because a request
that it carries is what opens the gate. The entry gates take the ungated
port clock rather than the branch clock, to keep one gate level in the
port clock tree.

8. Resets
=========

8.1 Minimum Lengths
-------------------

Each clock domain has its own reset, asserted low and asynchronously and
released through a reset synchronizer in that domain. Ordinary flops use
synchronous reset on the synchronized signal, since no ASAP7 scan flop
has an asynchronous one. Only the reset synchronizers, the clock roots
and the clock watch reset asynchronously. Every reset must stay asserted
for at least 16 cycles of each clock that it clears, as given in the
following table.

============  ===========================================  ========  ========
Reset         Minimum assertion                            Drive     Parked
============  ===========================================  ========  ========
port_rst_n_p  16 port-clock cycles and 16 core cycles      51.2 ns   128.0 ns
core_rst_n    16 core cycles, 16 pcie_clk cycles and 16    51.2 ns   128.0 ns
              cycles of every port clock
pcie_rst_n    16 pcie_clk cycles and 16 core cycles        32.0 ns   71.1 ns
aon_rst_n     16 core_aon cycles                           71.1 ns   71.1 ns
============  ===========================================  ========  ========

A clock that is stopped does not count. A domain's reset is held until
its clock has run for the synchronizer's two edges.

Once the clock watch has declared pcie_clk stopped, the PCIe root passes
the clock again only after the watch has seen it run, and STATUS shows
pcie_clk stopped until then. A PCIe reset held through such a stop must
stay asserted until STATUS shows pcie_clk running, and then for 16 more
core_aon cycles (71.1 ns). The 16 pcie_clk cycles counted from the
clock's own restart are not enough (section 11).

8.2 Each Reset Alone
--------------------

The effect of each reset asserted alone is as follows:

* A port reset (port_rst_n_p) clears the port domain of partition p,
  including its counters and filter table, in which every entry is
  disabled. If a frame is in progress on the beat interface, the
  partition's core side ends it with an abort beat, so the top restores
  the frame's channels. It then empties the staging FIFO, clears its
  pointer and acknowledges, and the port domain stays in reset until that
  acknowledge has arrived. Other ports are not affected.
* A core reset (core_rst_n) empties every ring and all channel state,
  the close queue and the pending and deferred queues, clears the core-side registers
  and counters and resets the partitions'
  core sides. The state macros are cleared by a sweep of 128 writes after
  the reset, and the domain counts as in reset until the sweep ends. The
  partitions hold rx_tready low and drop any frame in progress, counting
  it as aborted as the Interface Specification gives in section 8.3.
  Their counters and filter entries are kept. On the PCIe side, pcie_tx
  finishes a posted write that it has started, since its data is in the
  data macros. It then drops the queued commands, clears its pointers and
  acknowledges. The core domain stays in reset until that acknowledge, or
  until pcie_rst_n is asserted. After a core reset the PCIe FIFO counts
  no write until it has seen the PCIe domain out of reset, so when a
  PCIe reset ends the core reset, the PCIe side's count from before it
  enters neither BATCHES_POSTED nor BATCHES_LOST.
* A PCIe reset (pcie_rst_n) empties both sides of the PCIe FIFO and
  holds pcie_tx_valid low from the instant that it is asserted
  (section 8.5). A write in progress is cut. Egress goes on reading every closed
  batch during the reset, so the rings keep draining, and every batch
  read from a ring whose data write is not sent is counted as lost. Its
  sequence tag is not used again, so the host sees a gap in the
  channel's tags, unless the batch was pending and its frame's bad
  verdict sets the tag back. The descriptor being filled and the
  deferred entries are dropped, so a batch posted just before the reset
  may be listed in no descriptor. dseq is set back to the descriptor
  writes that the controller took before the reset, so the next
  descriptor goes to the entry after the last one taken. Every entry
  in the pending queues is
  marked as dropped, and once the reset ends these entries leave the
  queues one every second cycle as dropped entries do, each counted back
  to egress_sched, so its pending counts return to the entries that
  remain. A pending batch that egress reads while the reset lasts is
  lost and counted back in the same way. A later marker
  judges only the entries that arrived after the reset. A good verdict
  for a message whose earlier segments were lost therefore lists its
  later segments alone. The host finds segment 0 missing behind the gap
  in the channel's tags and discards the message. Since the tags have 16
  bits, a reset that loses a multiple of 65,536 batches of one channel
  leaves no gap, and only BATCHES_LOST shows the loss.
* An aon reset (aon_rst_n) clears the register port and the clock watch.
  An access in progress gets no acknowledge. reg_ack is the acknowledge
  flop ANDed with the synchronized aon reset, so it is low from the first
  instant of the reset from any start state, as pcie_tx_valid is in a
  PCIe reset (section 8.5). Every other domain goes on.

The PCIe FIFO is emptied without losing the count of writes already
sent. pcie_tx keeps its done pointers, which count the beats and writes
that the controller took, and sets its read pointers to them. The core
side waits three core edges after pcie_rst_n is asserted, so that a
write taken just before the assertion has passed the done pointer's
synchronizer and is counted as posted. It then counts the commands still
queued as lost and sets its write pointers to the done pointers. The
done pointers are cleared only by a core reset, at pcie_tx's flush or at
a pcie_clk edge of a PCIe reset while the core domain is in reset.

Register accesses to a domain in reset, or to a domain whose clock is
stopped, end with reg_err as the Interface Specification gives in
section 6.1. Resets asserted together act as each alone, and each domain
leaves reset on its own.

8.3 Leaving Reset
-----------------

The register port serves every request sampled from the third core_aon
rising edge after aon_rst_n rises. The core domain leaves reset after its
synchronizer releases, the state sweep has ended and pcie_tx has
acknowledged. The port domain of partition p leaves reset after its
synchronizer releases and the core side's acknowledge has arrived. The
status register shows each domain in reset until it has left it, and
every access made after its bit reads 0 is served. rx_tready rises when
both the port domain and the core domain have left reset, and rxP_tready
once the port root also passes the selected clock (section 7.2).

8.4 Reset Distribution
----------------------

The asynchronous reset pin of every reset synchronizer in the core and
port domains is driven from the reset ports through gates only. A
condition held in flops never reaches such a pin. It enters the
synchronizer's first stage as a synchronous release input instead, so
assertion still follows the reset port at once, and release still comes
two edges after the condition is met. The rule also serves simulation,
because an event-driven simulator applies an asynchronous reset only when
its pin falls. A reset port falls at the start of every run, but a flop
output can start low and never fall, and the flops behind it would then
keep their start values until their first clock edge.

The synchronizers with a release input are given in the following table.

=========  ===================  =====  ==========  ==========================================
Level      Synchronizer         Clock  Reset pin   Release input
=========  ===================  =====  ==========  ==========================================
Top        u_core_domain_reset  core   core_rst_n  core_rst_n synchronized, both state sweeps
                                                   ended, and pcie_tx's flush acknowledged or
                                                   the PCIe domain in reset
Partition  u_core_reset         core   core_rst_n  core_release
Partition  u_core_reset_port    port   core_rst_n  core_release
Partition  u_release_sync       port   core_rst_n  The core side's port release, while
                                                   u_core_reset_port is released
=========  ===================  =====  ==========  ==========================================

The top drives each partition's core_rst_n pin straight from its
core_rst_n port, and its core_release pin from u_core_domain_reset. The
partition's core side therefore leaves reset two core edges after the
top's core domain. The port domain's own synchronizer, u_port_reset, takes port_rst_n_p and has no
release input, since the core side's release reaches the port domain
through u_release_sync.

8.5 Stream Valid in a PCIe Reset
--------------------------------

pcie_tx_valid is low whenever pcie_rst_n is asserted, from the first
instant of the reset, from any start state and whether pcie_clk runs or
not. After pcie_rst_n rises it stays low for at least the two pcie_clk
edges of the PCIe reset synchronizer, and then until the first beat of
the next posted write is offered. An access in the first pcie_clk cycle
after the reset ends, with pcie_tx_ready high, therefore takes no beat.
pcie_tx_first, pcie_tx_last, pcie_tx_data, pcie_tx_addr, pcie_tx_len and
pcie_tx_kind carry no meaning while pcie_tx_valid is low. They can hold
the values of a cut write, or start values, throughout the reset.

The stream's valid register in pcie_tx takes the synchronized PCIe reset
only at a pcie_clk edge, and the PCIe root holds pcie_clk off while
aon_rst_n and pcie_rst_n are both asserted. The output pcie_tx_valid is
therefore the valid register ANDed with the output of the PCIe reset
synchronizer u_pcie_reset, which falls without a clock when pcie_rst_n
falls. The synchronizer releases two edges after pcie_rst_n rises, and the
valid register takes the synchronous reset at the first of them, so the
gate never shows a valid register that the reset has not yet cleared. The
gate drives no reset pin, so it adds nothing to scan or to the
reset-domain rules of section 8.4. The gate adds the synchronizer's output to the output path
of pcie_tx_valid, a path inside pcie_clk that takes the port's output
budget of 1.0 ns.

9. Floorplan
============

9.1 Outline
-----------

The first outline follows from the partition's planned size at 58%
utilization. The figures in the following table are first estimates, to
be replaced by the synthesized cell areas.

================================  ================  ==========================================
Item                              First estimate    Derivation
================================  ================  ==========================================
Partition scan flops              about 8,900       Staging FIFO 32 x 140 bits = 4,480, filter
                                                    48 x 73 bits = 3,504, parser, packer,
                                                    counters and handshakes about 880
Flop area                         3,240 um2         0.365 um2 each (SDFHx1, 1.35 x 0.27 um)
Other cells                       1,320 um2         About 14,600 cells at 0.09 um2
Partition cell area               4,560 um2         23,506 cells in all, from synthesis
Partition outline                 120 x 65 um       7,800 um2, 58.5% utilization, aspect
                                                    ratio 116 : 63
Channels between partitions       at most 12 um
Row width                         516 um            4 x 120 + 3 x 12
Spine height                      96 um             Ring banks upright (16.72 x 84 um) with
                                                    6 um halos
Die height                        about 260 um      2 x 65 + 96 + 2 x 12 channels, and edge
                                                    margins of about 4.5 um
Die                               520 x 260 um      2.0 : 1
================================  ================  ==========================================

FILTER_ENTRIES moves the partition most, by about 180 cells an entry. The
first synthesis of mbx_port gave the cell counts in the following table.
The block implementation specification estimates 23,000 cells with 32
entries and allows 16 to 48. The 48-entry table comes nearest that size,
so FILTER_ENTRIES is 48.

==============  =======================
FILTER_ENTRIES  Partition cells
==============  =======================
16              17,685
32              20,607
48              23,506
==============  =======================

The top's first estimate was 16,000 cells, but the top holds about
19,700 registers, so the plan takes the top as built after the
long-message change and adds the close queue of 160 entries, the
express queue and the later repairs. Its planned size is 70,500 cells,
partitions excluded.
Sign-off allows 1.5 times the plan for synthesis settings. The following
table derives the figure from the synthesized top of r22, in which every
gate is given to the first register group that it leads to
(flow/cell_owners.py). The close queue's share is scaled from 64 to 160
entries of 22 bits, and its head register is added. The later repairs
add 288 registers, 268 of them for bit 16 of the flush stamps (section
3.2), and the plan gives them the rest of the growth that synthesis
measured. The express queue (section 4.3) with its per-port counts of
markers and pending closes, and the PCIe FIFO's done pointers that hold
through a PCIe reset (section 8.2), are taken as the growth of the
synthesized top from 66,659 to 71,175 cells.

======================================================  ======  =========  =========
Register group                                          Cells   Registers  Inverters
======================================================  ======  =========  =========
Ring column buffers (four columns, two beats a port)    10,110  3,412      2,199
Write builder queues and pending entries                14,741  5,296      1,721
Egress close queue, 160 entries and head                8,445   3,542      285
Channel occupancy                                       4,211   780        1,030
Rest of write builder, egress_sched and chan_state      14,535  3,358      2,816
pcie_tx, pcie_fifo, register block, arbiter, clock      11,318  3,058      2,271
watch, clock roots and branch gates
Later repairs, mostly flush stamp bit 16                2,400   288
Express queue and its per-port counts                   4,516   1,030      291
Top                                                     70,276  20,764     10,613
======================================================  ======  =========  =========

The inverters are counted in the plan. Most of them sit behind
registers, because the scan flops have only an inverted output and
synthesis keeps each register's stored polarity. The partitions are
counted at their own level, against their own plan of 23,000 cells
(25,401 cells in r22).

9.2 Placement
-------------

Ports 0 to 3 form the north row and ports 4 to 7 the south row, west to
east in port order. The south row uses mirrored copies (MX), so each
partition's stream pins face its die edge and its beat and configuration
pins face the spine. core_clk and port_clk enter on each partition's west
edge, and its port-side logic is placed by the port_clk pin.

The spine has four columns below the partition columns. Each column holds
the two bank pairs of its ports, four banks upright in 67 um of width,
with the pins of each pair facing a shared logic channel. The spine has
500 x 96 um, of which the macros take about 24,000 um2. The top's cells
fill the rest of the spine, the east strip and the channels. The arbiter, chan_state, egress_sched, the
two state macros and the core root sit at the centre. The write builder,
the PCIe FIFO macros and pcie_tx sit in the 40 um east strip by the PCIe
pins on the east edge. The four FIFO macros stand in one column, one in
each quarter of the die height, so two of them use the strip's corners
beside u_port3 and u_port7, and their current spreads over four separate
stretches of the M8 and M9 mesh. The register block and the clock roots
of core_aon and pcie_clk sit at the west end, by the clock and register
pins on the west edge. Fakeram inputs need about 50 ps of hold at every
corner, so every pin channel leaves room for hold buffers.

9.3 Layers and Power
--------------------

Partitions route signals up to M5 and the top up to M7. M8 and M9 carry
power. The partition grid ends in M5 straps, which the top joins from M6.
The SoC feeds M9 through a bump array with 35 um between bumps of one
rail, each fed as a 16 um pad. The static IR drop limit of 3% (18.9 mV)
is split into 0.5% (3.15 mV) inside a partition and 2.5% (15.75 mV) at the
top, because the drops of the two levels add. The analysis uses 4 mW for
each ring bank, 2 mW for each state macro and 1.5 mW for each PCIe FIFO
macro. Four ring banks of a column draw 16 mW on 67 x 84 um, about
2.85 W/mm2, and set the bump pitch.

The top's grid is given in the following table. Each strap set holds one
VDD and one VSS strap, and the pitch is that of one rail.

===================  =====  =======  ========  ==============================
Straps               Layer  Width    Pitch     Extent
===================  =====  =======  ========  ==============================
Rails                M1,M2  0.018    row       Cell rows
Core                 M5     0.12     5.4       Between macros
Core                 M6     0.288    10.8      Whole core, over partitions
Core                 M7     0.544    10.8      Whole core
Mesh                 M8     2.0      8.75      Whole core, VDD first
Mesh, bumps          M9     2.0      35.0      Whole core, VDD first
Ring banks           M5     0.12     2.16      Over each bank
Register files       M5     0.12     2.16      Over each state and FIFO
                                               macro
Register files       M6     0.288    2.7       Over each state and FIFO
                                               macro
Register files       M7     0.544    2.7       Over each state and FIFO
                                               macro
===================  =====  =======  ========  ==============================

Each bump stands on a crossing of its own rail's M9 and M8 straps, so
that its current enters both layers at once rather than running along
M9 first. The VSS straps of M9 lie halfway between those of VDD, so the
pads of the two rails are 17.5 um apart across the straps and never
touch.

A state macro draws 2 mW on 8.36 x 33.6 um and a FIFO macro 1.5 mW on
8.36 x 28 um, 7.1 and 6.4 W/mm2, about 2.5 times a bank column. The core's
M6 and M7 straps, 10.8 um apart, reach such a macro at one or two points,
so these macros have M6 and M7 straps of their own. M8 at 8.75 um, at
the layer's widest strap of 2 um, crosses every macro taller than 11 um
with straps of both rails, which the macro's M7 straps join, and no M7
strap runs more than 4.4 um to M8 of its rail.

10. Budgets
===========

10.1 Clock Insertion
--------------------

Every clock pin is on the west edge, so the trunks to the east are long.
Core clock insertion must stay within 600 ps at every flop and macro,
partitions included, with all sinks within 100 ps. Port clock insertion
must stay within 350 ps with skew within 80 ps. The budgets at SS are
given in the following table in ps.

=====================================  ====================  ======================  ======================
Segment                                Core clock            Port clock, east        Port clock, u_port7
                                                             partitions              as built
=====================================  ====================  ======================  ======================
West pin to root                       120 (to the spine     160 (380 um)            247 (476 um, six
                                       centre)                                       BUFx16f)
Root legs, OR and branch gates         100                   60                      85 (four cells)
Top tree                               180 to a partition    0                       1
                                       pin, 300 to a top
                                       flop or macro
Inside the partition                   120                   100                     228
Sum                                    520 at every sink     320                     560
Limit                                  600                   350                     350
=====================================  ====================  ======================  ======================

The two targets of the top tree put partition flops and top flops at the
same 520 ps, so the beat and credit paths between port_out and the
column buffers see little skew. The trunks from the west pins run on
double-width M7 with large repeaters. The SRAM clock pins hang on the tree
slightly ahead of their launching flops, which saves hold buffers at
their inputs.

10.2 Port Budgets
-----------------

Setup uncertainty is 3% of each clock's period and hold uncertainty 10
ps. Every input is captured by a flop near its pin and every output
leaves a flop, except that rxP_tready and the rxP_tvalid input also pass
an AND and the port root's select mux (section 7.2). The enable flops
sit ahead of the port tree, so rxP_tready can change as early as the
root's own flops see the edge, while its budget counts from the
partition's registers. The layout flow pads hold at rxP_tready by the
partition's insertion from the root, which the top's own timing view
does not include, and flat timing checks the result. The paths from
port_clk_sel, scan_mode and the clock watch's releases to rxP_tready
carry no budget, because these change only between frames, in a mode
change or while the leg's clock is stopped. The top-level budgets are
given in the following table in ns, where the outside share is the
external delay.

=====================  ============  ======  ===========  ===========  ======
Interface              Clock         Period  Outside      Uncertainty  Inside
=====================  ============  ======  ===========  ===========  ======
Port streams, drive    eth10g_clk_p  3.2     1.44 (45%)   0.096        1.66
Port streams, parked   eth1g_clk_p   8.0     3.60 (45%)   0.240        4.16
PCIe stream            pcie_clk      2.0     1.00         0.060        0.94
Register port          core_aon      4.444   1.78         0.133        2.53
=====================  ============  ======  ===========  ===========  ======

The partition's own budget splits each path at its pins, as given in the
following table. The top keeps 5% of the port period for the short wire
from its die-edge pin and the port root's offset. On the core side the
top keeps 60% of the period for about 60 ps of clock-to-output, 150 ps of
channel wire with two repeaters, 100 ps of skew and the uncertainty, and
the partition keeps 40%.

=================================  =========  =========  =========================
Partition pins                     Clock      Top share  Partition share
=================================  =========  =========  =========================
Stream, rx_tready and wake         port_clk   50%        50%, less the uncertainty
Beat, credit and configuration     core_clk   60%        40%, less the uncertainty
Reset assertion                    core_clk   60%        40%
=================================  =========  =========  =========================

The inputs carry a minimum external delay of 0, so the capture clock's
insertion must be met with hold buffers at the input flops.

In drive and parked the partition's core_clk and port_clk are
asynchronous, and the crossings between them carry only their one-period
bound. In shift both pins carry scan_clk, core_clk through the core root
at the spine centre and port_clk through the port root beside the
partition, so the crossings are synchronous and their hold must be met
inside the partition. The top's early and late arrival at both pins of
every instance, at SS and FF, is measured on the routed top and written
into a generated constraint file. One hardened view serves all eight
instances, so the bound is the worst difference over the instances and
both corners in each direction. The partition is built before the top
that it goes into, and the worst differences moved by up to 18 ps between
two builds of the top, so each direction carries 20 ps of margin. The
shift constraints give core_clk a source latency at the midpoint of the
two bounds and a hold uncertainty between the two clocks that covers the
rest, as given in the following table in ps. The constraints cannot vary
by corner, so FF is held to the SS difference, about 64 ps more than it
needs. The file must be written again when the top's clock tree changes,
and the flat timing check confirms the bound on every new top.

================================================  ===================  =====
Quantity                                          Worst on the top     Bound
================================================  ===================  =====
Port to core, core_clk late less port_clk early   135.4 (u_port7, SS)  155.4
Core to port, port_clk late less core_clk early   -2.8 (u_port7, FF)   17.2
Source latency of core_clk                                             69.1
Hold uncertainty between the two clocks                                96.3
================================================  ===================  =====

10.3 Beat Latency
-----------------

Without contention, a beat must reach its ring bank at most 5 core
cycles after it leaves a partition's output register. The pipeline takes
4, as given in the following table.

=======  ======================  ======================================================
Edge     Place                   Action
=======  ======================  ======================================================
1        Column buffer           Beat captured, one-cycle request to the centre with its
                                 channel, head flag and length
2        State macro 0           Channel registered as read address, after the request
                                 joined its port's queue and the arbiter picked a port
3        Centre                  Bank address and grant registered, after the increment,
                                 admission, batch-end compare and bypass
4        Ring bank               Beat written, the column writing its beats in grant order
=======  ======================  ======================================================

The fifth cycle is kept for a repeater stage on the grant, and no further
stage can be added to the bus across the top.

10.4 Throughput
---------------

The arbiter grants 900 M beats/s less one cycle in 32 for the sweeper,
which leaves 871 M beats/s. The PCIe stream carries 500 M beats/s. The
demand of the six reference mixes at 80 Gb/s of ingress is given in the
following table. Each port's stream is full, so a frame takes
ceil(bytes / 4) cycles at 312.5 MHz. A posted write rounds up to whole
256-bit beats, and a descriptor counts one eighth of a beat for each
batch.

==========================  ======  ======  ======  ============  ======  ============
Mix                         Frame   Stream  Record  Arbiter       PCIe    PCIe
                            bytes   cycles  beats   M beats/s     beats   M beats/s
==========================  ======  ======  ======  ============  ======  ============
CAN FD, 4 x 64 bytes        350     88      20      568 (65.2%)   10.83   308 (61.6%)
Native, 101 bytes           119     30      8       667 (76.5%)   5.13    427 (85.4%)
Classic CAN, 60 x 8 bytes   1,470   368     120     815 (93.5%)   69.64   473 (94.6%)
CAN-XL, 400 bytes           450     113     27      597 (68.5%)   15.25   337 (67.5%)
Native, 1,500 bytes         1,518   380     99      651 (74.8%)   53.88   354 (70.9%)
CAN-XL, 1,450 bytes         1,502   376     96      638 (73.3%)   52.88   352 (70.3%)
==========================  ======  ======  ======  ============  ======  ============

The batches of the mixes hold three CAN FD records (15 beats), one native
record (8 beats), seven classic CAN records (14 beats), and either
CAN-XL segment alone, which makes 8, 5, 8, and 8 or 7 write beats.

Egress starts a batch of N record beats ceil(N / 2) + 3 core cycles after
the previous one, which leaves the write builder the idle cycles that it
needs for the trailer and a descriptor beat. In drive mode a batch of 1,
2, 3 or 5 record beats therefore takes longer in egress than its
ceil((N + 1) / 2) beats take on the PCIe stream. At full load every mix
closes its batches by size at 8 beats or more, so such short batches come
only from flush closes or from a long record that follows short ones on a
channel. A verdict marker takes an egress cycle in which no ring read is
issued, and every batch leaves at least three such cycles, so markers
cost the PCIe stream nothing.

Classic CAN in the ACF CAN Brief format doubles on its way into records,
since an 8-byte message takes 16 bytes on the stream and 32 bytes (2
beats) as a record. Frames of ninety such messages (1,470 bytes) need
1,223 M record beats/s at 80 Gb/s. The testbench's all-Brief run
(test=brief) sends every port back-to-back frames of 278 bytes (70 stream
cycles or 224 ns), each with fifteen 8-byte messages and one without
payload on two channels. A frame thus brings 248 bytes of messages and
31 record beats, and closes batches of 14 and 15 record beats of 8 write
beats each. The load of eight such ports, 70.9 Gb/s of messages, is given
in the following table.

===================  =================  ======  ======
Limit                Capacity           Demand  Load
===================  =================  ======  ======
Arbiter              871.9 M beats/s    1,107   127%
PCIe stream          500 M beats/s      621     124%
Egress batch starts  86.0 M batches/s   76.5    89%
===================  =================  ======  ======

The arbiter binds. Each port's share is 24.4 grants in the 224 ns of a
frame against the 31 beats that the frame brings, so the beat count
alone would carry 78.8% of the load (55.8 Gb/s of messages). The excess
is mostly not shed record by record, however. A port's staging FIFO fills, and
the frame in progress is aborted and lost whole. The messages of it that
were already complete in the FIFO still take their grants, followed by
the abort beat, and its restore takes one pipeline operation for each of
its two channels, in which no beat is granted. The FIFO fills at any
point of a frame with about equal chance, so an aborted frame takes from
3 to 31 beats, 18.0 on average in a 30-us run of the same load. That run
was a scratch copy of test=brief with its traffic time lengthened from
3 us and a monitor of the arbiter's grants, which the testbench does not
keep. It was made before the write skid of section 5 was added, so the
18.0 beats and the figures of the 30-us run below can't be repeated from
the repository. An aborted frame thus costs 20 arbiter slots against 31
for a delivered frame. The share f of frames delivered is found from one
port's slots in a frame time, as given in the following table.

=====================================  ==================================
Quantity                               Value
=====================================  ==================================
Slots for each port and frame          871.9 M/s x 224 ns / 8 = 24.4
Delivered frame                        31 beats
Aborted frame                          18.0 beats + 2 restore slots = 20.0
Balance                                31 f + 20.0 (1 - f) = 24.4
Frames delivered                       f = 40%
Messages carried                       0.40 x 70.9 = 28.4 Gb/s
=====================================  ==================================

A sustained all-Brief load of these frames was therefore carried at
about 28 Gb/s before the skid. The 30-us run delivered 29.1 Gb/s, and
39.8% of its frames after the first 2 us. The PCIe stream, egress and
the close queue do not bind, since they carry at most the arbiter's
beats (489 M write beats/s, 98% of the stream), and the close queue
stayed below 20 entries, far from the 144 at which grants stop. A
record that finds its channel's ring full is refused and counted in
ADMISSION_DROPS_p (section 3.1). Every other lost message belongs to an
aborted frame, counted in ABORTED. Nothing that is
delivered is corrupted. For the 1,470-byte frames a port's deficit is
about 52 beats a frame, more than the staging FIFO holds, so they fare
worse, and no figure is given for them.

The all-Brief run of the testbench delivers 1,008 of 1,792 messages (63
of 112 frames), 41.7 Gb/s. It is higher than the sustained estimate
because the run offers traffic for only 3 us and starts with empty
staging FIFOs, and because the estimate was made before the skid. The
run also divides by its 3.0 us of traffic, while the 14 frames of each
port take 3.14 us of stream.

10.5 Sustained Traffic
----------------------

80 Gb/s of ingress is sustained without a lost message for traffic that
meets every condition below:

* Averaged over the load, a frame brings at most 0.349 record beats and
  0.2 PCIe write beats for each stream cycle it occupies (871 M and 500 M
  against 2,500 M stream cycles a second). The six mixes of section 10.4
  meet it, and the all-Brief load does not.
* No ACF message of 461 to 476 bytes of payload follows a record of
  another message in its frame (section 5).
* No channel is given record beats faster than egress frees its ring,
  and no frame gives a channel more than 32 - P record beats, where P is
  the beat count of the channel's committed open batch (section 3.1).
  Admission then never refuses a record. A message of more than 476 bytes
  is not sent on a channel on which short records of the same frame have
  already closed a mixed batch (section 11). Each port's messages in the
  workload run go to its 16 channels in turn.
* Each later segment of a message of more than 476 bytes is admitted
  only after egress has read the batch two segments before it, since the
  ring holds two 15-beat segments, and the arbiter holds the segment head
  until then (section 6). That batch closes at the head of the segment
  before, and its close takes the express queue, which frees it within
  about 0.30 us (270 core cycles) however many closes wait in the close
  queue, later only by the batches that egress pulls meanwhile for other
  waiting ports (section 4.3). The head of a streaming message's next
  segment arrives about 60 stream cycles (170 core cycles) after that
  close, so it waits at most about 100 core cycles. The segments of a
  held message arrive together and wait up to 270 core cycles, about as
  long as the staging FIFO's room beside the waiting segment lasts at a
  full stream of long messages, so a held message's wait has no margin
  when other ports' pulls come on top (design review, row P7). The second segment also needs the channel's batches
  closed before the message. When one of them still waits in the close
  queue, the close at the first segment's head takes the close queue
  behind it, and egress pulls both out of order once the arbiter reports
  the wait (section 4.3). A pulled batch starts after the report's three
  search cycles and its load, the batch in progress (at most 10 cycles)
  and the room of one batch in the PCIe FIFO (14.4 cycles while the
  stream binds), and is freed 16 cycles later. The first batch is thus
  freed about 45 core cycles after the report and each further one
  about 14.4 cycles later. With n ports waiting at once, each for b
  batches, the pulls share the PCIe stream, and the last port waits
  about 45 + 14.4 (n b - 1) core cycles, plus the express batches taken
  between the pulls. Two batches on each of the eight ports come to
  about 260 core cycles, close to the staging FIFO's room. Where a
  marker of the port, or a pending close of the port that no express
  marker has judged, lies ahead of the channel's close, the port's
  entries are pulled in their order and the wait grows by 14.4 core
  cycles for each of them. A close that would be sent as pending is not
  pulled while its port has a deferred batch, until the released entries
  of that port and of every port whose deferred batch is ahead have
  joined, at most 20 entries or about 45 cycles for each such port, and
  up to about 360 cycles with all eight ports (design review, row E2).
* No frame closes more than 20 pending batches on its port
  (section 4.3). A classic CAN frame of the workload closes at most one
  pending batch on each of its 16 channels, a 2,030-byte message leaves
  8, and the other mixes leave at most one a frame.
* The flush timeout is at least 4 ticks of 1 us. At 80 Gb/s the
  classic CAN, CAN FD and 101-byte native mixes, even spread over all 128
  channels, fill a batch in less than 4 us, so their batches close by
  size. The last segment of a CAN-XL or 1,500-byte message leaves a batch
  that waits for the channel's next message (5.8 us in the 400-byte
  CAN-XL mix and about 19 us in the long mixes), so it closes by the
  flush timeout, one such batch for each message.
* pcie_tx_ready is high in a larger share of cycles than the PCIe load,
  and the host keeps up with its slots.

The workload run offers all eight ports at full rate. It first blends the
mixes, each port at its own point of their rotation, and then sends each
mix alone on all eight ports from the same instant. Every mix alone runs
with pcie_tx_ready always high and with it high at random in a share of
cycles 3 points above the mix's PCIe load (rounded up to a whole
percent), each at a flush timeout of 4 ticks and of 0xFFFF ticks. Two
more cases send the classic CAN mix with each port starting up to one
frame after the others, and the CAN FD mix with pcie_tx_ready high in
80% of cycles. A case lasts until its first closes on all 128 channels
have passed the PCIe stream. The traffic then stops, and the flush
timeout is shortened so that the batches left open are posted before
the next case starts.

The run prints the figures ingress_gbps, lost_messages and
pcie_write_gaps. ingress_gbps is the lowest ingress of the blended
window and of the cases, and must be at least 80. lost_messages and
pcie_write_gaps are summed over the run, and both must be 0.
pcie_write_gaps counts the pcie_clk cycles inside a write in which
pcie_tx_ready is high and pcie_tx_valid low.

11. Limits
==========

The limits of the design are given in the following table. Each is
dropped and counted where the table says so, and never delivered cut
short, except as stated.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Limit
     - Behaviour
     - Status
   * - One ring (32 beats, 512 bytes) of unread records per channel
     - A record that does not fit beside the beats not yet read is refused
       whole at admission and counted in ADMISSION_DROPS_p. Beats are
       freed as egress reads each batch, also during the frame.
     - Fixed
   * - Guarded region of a mixed batch
     - While a frame is in progress on a channel whose committed copy holds
       an open batch of P beats, the frame may write at most 32 - P beats
       there. A record beyond that is refused and counted in
       ADMISSION_DROPS_p.
     - Fixed
   * - A message of more than 476 bytes after short records of the same
       frame closed a mixed batch on its channel
     - The guard stays for the rest of the frame, so the message cannot
       stream. The segment that meets the guard is refused, the channel is
       spoiled, and the whole message is dropped (section 4.4).
     - Open
   * - Segments of 228 bytes
     - Longer messages are cut into segments, and the host joins them by
       segment number.
     - Fixed
   * - ACF messages of 461 to 476 bytes of payload after a record of
       another message in the same frame
     - The staging FIFO fills, and the frame is aborted and counted in
       ABORTED.
     - Fixed
   * - A segment of a message with several segments refused at admission,
       for the guard, the frame's pending limit, or at segment 0 for the
       ring
     - The channel is spoiled for the frame and restored at the verdict,
       so no part of the message reaches the host. The refused record is
       counted in ADMISSION_DROPS_p or QUEUE_DROPS_p and each later record
       of the frame on that channel in ADMISSION_DROPS_p. The records that
       the frame had already admitted on that channel are removed with it
       and counted nowhere.
     - Open
   * - 20 pending closes for each frame
     - A record whose close would be its frame's 21st pending close on its
       port is refused whole and counted in QUEUE_DROPS_p. A pending close
       whose port's pending queue may be full waits at the head of the
       close queue.
     - Fixed
   * - Close queue of 160 entries
     - While 144 entries are in use the arbiter grants no beat and the
       sweeper closes nothing, so beats wait in the column buffers. A wait
       long enough to fill a staging FIFO aborts frames, counted in
       ABORTED. Batches that expire together, such as all 128 once
       traffic stops, can fill the queue to 144 and hold busy ports.
     - Fixed
   * - A later segment of a streaming message whose ring still holds the
       batch two segments back
     - The arbiter holds the segment head until egress has read that
       batch, and the port's beats wait in the column buffer and the
       staging FIFO. A wait long enough to fill the staging FIFO aborts
       the frame, counted in ABORTED, and none of its messages reaches
       the host.
     - Fixed
   * - A later segment of a long message behind a wave of closes from
       other ports
     - The close of the batch two segments back takes the express queue,
       which egress serves ahead of the close queue, and the batch is
       freed within about 0.30 us (section 4.3). A batch of the channel
       closed before the message and still unread in the close queue is
       pulled ahead of both queues once the arbiter reports the waiting
       segment (section 10.5). The wait has little or no margin against
       the staging FIFO's room when all eight ports wait for two batches
       each, when a held message's express close has other ports' pulls
       ahead of it, and while deferred batches of several ports join
       (design review, rows P7 and E2).
     - Open in the cases named
   * - A streaming message cut short by the end of its frame after its
       first segment
     - The frame ends with an abort beat and is counted in ABORTED, and
       none of its records reaches the host. An ACF message cut in this
       way also counts the frame in UNSUPPORTED.
     - Fixed
   * - ACF CAN Brief load
     - The testbench's all-Brief load of 70.9 Gb/s of messages was carried
       at about 28 Gb/s when sustained before the write skid, as computed
       in section 10.4. The testbench run delivers 41.7 Gb/s over 3 us
       that start with empty staging FIFOs. A frame aborted at a full
       staging FIFO is dropped whole and counted in ABORTED.
     - Fixed
   * - Frames longer than 2,048 bytes
     - Bad, cut at 2,048 bytes and ended with an abort beat if records of
       them were written.
     - Fixed
   * - No host flow control
     - Slots are reused round robin, and the host must keep up.
     - Fixed
   * - Every reset released together, with no root running during the
       reset
     - Outside section 8.1, which counts a reset only while its clock
       runs. The PCIe domain then reads its synchronized command write
       pointer before that has been clocked, for two pcie_clk cycles.
       aon_rst_n must be released first.
     - Open
   * - A PCIe reset released before the PCIe root runs again after
       pcie_clk was stopped
     - The core side of the PCIe FIFO follows pcie_rst_n, not the PCIe
       domain's synchronized reset, so it leaves reset while the PCIe side
       has not yet been clocked. In a testbench run with the reset
       held 16 pcie_clk cycles from the clock's restart, 4 batches and 3
       descriptors were counted as posted and never sent. The reset must
       be held as section 8.1 gives.
     - Open
   * - pcie_tx_valid at power-up in a PCIe reset
     - The stream output registers take the synchronized PCIe reset only at
       a pcie_clk edge, so from an unknown start the valid register can be
       high in the first pcie_clk cycles of the reset. The gate of section
       8.5 holds pcie_tx_valid low from the first instant of the reset. The
       testbench start that showed the register high is +verilator+seed+4
       +verilator+rand+reset+2 (test=single and test=resets, at 5.8 ns).
     - Closed

12. Protocol Models
===================

The frame commit and restore protocol with its ring, batch and descriptor
order, and the chan_state pipeline with its bypass, were model-checked in
Murphi. Both models check the same properties:

* Ownership. A ring slot is taken only when it is free, and a free gives
  back only taken slots.
* Data and order. The host sees the records of each channel in order, and
  after a drain it has seen exactly the committed records and every ring
  is empty.
* Occupancy. The occupancy flops always equal the slots taken.
* Deadlock. Every state has a step other than stuttering, and the models
  start again from reset only at a drained state.

commit.m also checks the resets of section 8.2. After a port or core reset
no record of the frame that the reset cut reaches the host. A channel's
tag always equals the host's next tag plus the channel's batches still to
be listed and those lost to a PCIe reset. A slot left by a dropped batch
is therefore never listed, and the channel's next batch takes it again.
The host meets a gap in a channel's tags only where a PCIe reset lost the
batch.

12.1 Models
-----------

The two models are described in the following table. Both work at the
smallest size at which requests collide.

==============  ===============================================================
Model           Contents
==============  ===============================================================
commit.m        Records, verdicts, closes, posted batches, pending entries and
                descriptors, with batches posted before the verdict, and the
                port, core and PCIe resets. 2 ports with 2 channels each,
                rings of 4 beats, batches of up to 2 record beats, a close
                queue of 4 entries and a pool of 2 pending entries shared by
                the ports, 4 host slots a channel, descriptors of 2 entries
                and tags counted modulo 16. A message is one 1-beat record
                or three segments of 2, 2 and 1 beats on one channel, more
                than a ring holds. Port 0 sends 2 frames of up to 4 records
                and port 1 one frame of 1 record between drained states. Any
                frame may end good, bad or with an abort at any point, and a
                port reset may replace the record that the top has not yet
                taken. One core or PCIe reset may come before port 0 starts
                its second frame, and it takes that frame's place. A PCIe
                reset lasts any number of steps. The sweeper may close any
                open batch of an untouched channel at any time, which covers
                every timer value. The host checks every descriptor as it
                goes out: each listed slot must hold the listed batch, a
                channel's tags must come in order with gaps only for lost
                batches, and each listed record must be the next committed
                record of its channel that was not lost.
chan_pipe.m     The chan_state pipeline cycle by cycle, with batches posted
                before the verdict. 2 ports with 1 channel each, rings of 4
                beats, batches of up to 3 beats, records of 1 or 2 beats,
                column buffers of 2 beats and a close queue of 3 entries
                shared by the ports. Port 0 sends 2 frames of up to 2 records
                and port 1 one frame between drained states. The arbiter may
                grant any port or leave the cycle free, egress may take the
                head of the close queue in any cycle after its last read, and
                a macro word written at the edge of its read reads as
                unknown, so no result depends on the macro's
                read-during-write behaviour. A pending batch's records reach
                the host only with its frame's good marker. A restore waits
                for the marker, then reopens the committed open batch that
                the guard kept in the ring.
==============  ===============================================================

12.2 Results
------------

``make model`` builds each verifier with Rumur, compiles it with -O2 and
-mcx16 and runs it on the threads given, with a limit of 300 s. A
counterexample, a deadlock or the limit fails the target. The runs of the
models as they stand, on 2 threads, gave the results in the following
table.

============  ============  =============  ======  ===============
Model         States        Rules fired    Time    Result
============  ============  =============  ======  ===============
commit.m      2,707,624     8,918,086      90 s    No error found
chan_pipe.m   3,666,353     20,959,749     125 s   No error found
============  ============  =============  ======  ===============

Runs of commit.m in which a reset could also come during port 0's second
frame did not finish within the limit. With resets offered through both
frames, the run stopped at 10.3 million states and 284 s on a tag space
of 8 that one long PCIe reset had wrapped, so the tags are now counted
modulo 16. With resets offered only during the second frame, it had
explored 7.4 million states at 204 s, with 0.9 million still queued, when
it was stopped.

12.3 Decisions
--------------

The RTL follows the rules below except rules 2, 15 and 17. In their
place chan_state limits each frame to 20 pending closes on its port, and
egress_sched holds a pending close while its port's pending queue may be
full, counting a pending batch from its start in egress until its entry
leaves the queue (section 4.3). The models do not check this form. The
models passed only with the rules in the following table, each stated in
full in the section given.

==  ==================================================================  =======
No  Rule                                                                Section
==  ==================================================================  =======
1   The committed copy is taken after a close that the frame's first    4.1
    record on the channel causes
2   A record whose close would be pending while its port's pending      4.3
    queue is full is refused whole, and its batch stays open
3   An abort with no frame in progress at the top ends nothing          4.2
4   The arbiter holds a port from the grant of its bad end beat or      4.2
    abort until its last restore
5   Occupancy counts beats as written, and admission at the head        3.1
    checks occupancy plus the record length
6   Frees reach the occupancy flops after the admission of the same     3.1
    edge
7   A channel has more host slots than the batches of that channel      3.3
    that can be posted between a batch and the descriptor that lists
    it. SLOT_LOG2 acts as at least 6
8   No beat of a frame is written into the committed copy's open batch  3.1
    while the frame is in progress, checked on ring pointers
9   A restore waits until the frame's verdict marker has passed         4.2
    egress, then sets occupancy to the beats of the reopened batch
10  Segment 0 of a longer message splits a mixed batch, and the         3.2
    committed part is released at once
11  Closes and markers share one queue in pipeline order, and a         4.3
    pending entry is released or dropped only by its frame's marker
12  A bad verdict sets each channel's tag back to its first dropped     4.3
    batch, applied in the same stage as a batch's tag read
13  The arbiter holds a port after every end beat until chan_state has  4.2
    decided whether a restore follows
14  A batch that holds no pending record gets its descriptor entry      3.3
    only when no released entry of its channel waits to join. The RTL
    waits for every released entry of the port and every deferred
    batch, in the deferred queue
15  chan_state counts a pending entry until it has joined the           4.3
    descriptor or has been dropped, since a released entry keeps its
    place in its queue until it joins
16  A port reset ends the frame in progress with an abort beat, and a   8.2
    core reset makes every partition drop its frame in progress
17  A pending batch that egress reads during a PCIe reset is counted    8.2
    back to chan_state at once, as a dropped entry is. Section 8.2
    states the count only for entries already in the pending queues
18  Egress keeps the tag to return to for each channel from the first   4.3,
    pending batch it reads, so a bad verdict sets the tag back also     8.2
    where a PCIe reset has dropped the frame's pending entries
==  ==================================================================  =======

12.4 Counterexamples
--------------------

Each model was also run with the first version of a rule to see the check
fail. The counterexamples are given in the following table with the
length of the shortest trace and the test that follows from each.

==  ==========================================================  =====  =====================
No  Failing case                                                Steps  Test
==  ==========================================================  =====  =====================
1   The committed copy taken before the close (earlier          9      test=vectors, case
    protocol). A frame's first 2-beat record on a channel              commit_restore
    closes a batch of committed records, which is released.
    The frame is bad, the restore reopens the released batch,
    the sweeper closes it again and the host receives it
    twice.
2   chan_pipe.m with the hold starting at the verdict. A        5      A 1-beat bad frame
    1-beat bad frame is followed at once by a new frame, whose         followed at once by a
    head is granted in the cycle of the verdict and reaches            frame on its channel
    cycle 2 while the restore is still to come.                        (planned)
3   chan_pipe.m with occupancy reserved at the head (earlier    15     test=resets, port 3
    protocol). An abort after the first beat of a 2-beat               reset in each cycle
    record leaves the unwritten beat counted, and the ring             of a 15-beat record
    never drains. With the restore that sets occupancy, the
    run finds no error (3,922,626 states).
4   commit.m with the hold decided at the grant (rule 13        11     A good frame whose last
    off). A frame's 3-segment message finds the ring full at           segment is refused,
    its last segment, which ends the frame good, so the                followed at once by a
    channel is spoiled by the end beat itself. The port is not         frame on the same
    held, its next frame touches the channel and saves the             channel (planned)
    spoiled working state as its committed copy, and the
    restore then reopens the spoiled segment as committed.
5   commit.m with entries added at once (rule 14 off). A good   11     A good frame whose last
    frame's last record closes a pending batch (tag T), and            record closes a pending
    the sweeper closes the last record's batch (tag T + 1)             batch, with the
    behind the marker. Tag T + 1 gets its entry before the             lowest flush timeout
    released entry of tag T joins, so the descriptor lists             (planned)
    T + 1 first.
6   commit.m with a released entry counted off at its release   14     Pending entries
    (rule 15 off). Two released entries wait to join, and the          released while the
    next frame's pending batch finds the pool full.                    PCIe FIFO is full
                                                                       (planned)
7   commit.m with 2 host slots a channel, as many as a          14     SLOT_LOG2 = 3 and a
    descriptor has entries. A frame's first record closes the          2,030-byte native
    channel's committed batch (tag T, listed at once), and its         message after a batch
    3-segment message posts T + 1 and T + 2 before the                 of its channel
    verdict. The descriptor holding T waits while pending              (planned)
    entries wait, and T + 2 overwrites T's slot. A descriptor
    pushed whenever egress is idle fails the same way (13
    steps).
8   chan_pipe.m with the restore started at the verdict (rule   9      A bad frame right
    9 off). The sweeper closes a good frame's 1-beat batch,            behind a batch that
    and a 1-beat bad frame follows. Its restore sets                   the sweeper closed,
    occupancy to the empty committed batch while egress still          with egress busy
    reads the swept batch, whose free then takes more beats            (planned)
    than the ring holds.
9   chan_pipe.m with the guard removed (rule 8 off), at 3       16     test=vectors, case
    records a frame. A good frame leaves a 1-beat open batch.          ring_overflow
    The next frame's records of 1, 2 and 1 beats close the
    mixed batch as pending, egress posts and frees it, and the
    last record is written over the committed beat, which the
    bad verdict's restore then reopens.
10  commit.m with a port reset that sends no abort (rule 16     5      test=resets, part
    off). The staging FIFO is emptied after a frame's first            port_reset
    record, the frame stays open at the top, and the port's
    next frame starts inside it.
11  commit.m with a core reset that leaves the partitions'      5      test=resets, part
    frames open (rule 16 off). A partition goes on with its            core_reset
    frame after the reset, and chan_state receives a frame
    without its first record.
12  commit.m with a lost pending batch left counted (rule 17    6      A PCIe reset while a
    off). A 3-segment message's pending batch is read during a         long message posts
    PCIe reset, and the pending count keeps an entry that no           pending batches
    queue holds, so the pool fills for good.                           (planned)
13  commit.m with no tag set-back. A bad frame's pending batch  8      test=long, a bad long
    is read (tag T), and its marker leaves the channel at              message before a good
    T + 1 with no batch of T to list, a gap that no PCIe reset         one
    made.
==  ==========================================================  =====  =====================

Runs with the spoil removed and the restore's occupancy set to zero also
failed, as a cut message committed and an occupancy that differs from the
slots taken. Runs with the bypass removed, with admission one beat too
generous, with the sweeper removed and with the hold never released failed
in chan_pipe.m as stale state, a slot written while taken, an undrained
ring and a deadlock. Those runs were made on the versions before the
resets and before chan_pipe.m posted batches before the verdict.

12.5 Not Covered
----------------

In commit.m a core or PCIe reset comes only before port 0 starts its
second frame and takes that frame's place, so no reset meets a committed
open batch left by an earlier frame of the port. A restore that reopens committed records whose posted batch
a PCIe reset lost is therefore not reached. The PCIe FIFO is not modelled.
A batch reaches its host slot when egress reads it, and the pending
entries that a PCIe reset drops leave the pool at once instead of one
every second cycle. Neither model covers bank read and write conflicts or
the one-in-32 sweeper cycle. commit.m has no beat timing and no round
robin, and checks no latency, so a descriptor held back without end is
not an error there. Its port 1 sends one single-record frame, because two
frames ran past the limit at 15.6 million states, so only port 0 can fill
the pool.

chan_pipe.m has one channel a port and messages of one segment, so the
split, spoiled channels, the pending pool, descriptors and the hold after
a good end beat are checked only at the level of commit.m. Its arbiter
holds on the pushes of the operation in cycle 2 and of the one it grants,
where the RTL holds at a fixed count of 144 that covers four operations
in flight. At its sizes the guard never refuses a record that occupancy
admits, and the run with the guard removed found no error (3,666,353
states). The guard decides only from frames of 3 records on
(counterexample 9), and the model at that size ran past the limit (10.4
million states at 305 s, 2.0 million still queued, no error found by
then). chan_pipe.m has no reset other than the abort. These parts rely on
the testbench.

Neither model has the express queue, the deferred queue of the write
builder or the pull of a waiting channel's closes (section 4.3), so the
order rules of section 4.5 under a pull, and the judged count of the
express markers, rest on the design review and on the testbench's
workload draws alone.

13. RTL Freeze
==============

The RTL of release 1.3 was frozen at commit 30c3a0f, and the layouts and
sign-off runs r21 to r25 were made from it. During the freeze an RTL
change needed a reason from a sign-off report, a review finding or a
failing test, and its commit message gave that reason.

ECO 1 (section 8.5) and the repairs listed in the release note lifted the
freeze. The gate of ECO 1 is part of the RTL of darkhan_mbx, so there is
no separate ECO layout. The next layout of both levels is built in one
layout run from the repaired RTL. The patches, layout stage and sign-off
configuration of ECO 1 stay in the tree outside the build and apply to
commit b65e447.

The outlines of both levels are those of the freeze, so that the top's
floorplan and the chip's do not move. At the freeze the partition's core
held its synthesized cells at 58%. The repaired RTL has more cells (the
staging FIFO's write skid, the close queue of 160 entries), and fills
the same outline further. The following table gives the outlines and the
partition's utilization at the floorplan, for the freeze's RTL and for
the repaired RTL, and after placement of the repaired RTL.

===========  ====================  ==========  ============  ===========
Level        Outline               Freeze      Repaired RTL  Placed
===========  ====================  ==========  ============  ===========
mbx_port     121.292 x 66.861 um   58%         62.9%         75.1%
darkhan_mbx  575.154 x 268.110 um  n/a         n/a           n/a
===========  ====================  ==========  ============  ===========

The top's utilization is not given, since its core holds the partitions
and macros at fixed places.
