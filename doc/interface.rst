..
   ==========================================================================
   interface.rst : darkhan-mbx ports, registers and host memory
   ==========================================================================

===================================
darkhan-mbx Interface Specification
===================================

1. Interfaces
=============

darkhan_mbx connects to eight Ethernet MACs through AXI4-Stream ports, to a
PCIe controller through a posted-write stream, and to a register master
through a request-and-acknowledge port. Each hardened partition mbx_port
connects to the top through a credit-based beat interface and a
configuration port. The function behind these interfaces is given in the
darkhan-mbx Block Specification.

Signals are active high unless their name ends in _n. A transfer happens
at a rising edge of the named clock. Widths are in bits, and P or p is a
port number from 0 to 7.

2. Top-Level Ports
==================

2.1 Clocks and Selects
----------------------

The clock inputs and clock selects of darkhan_mbx are given in the
following table.

==================  =====  =====  ======  =====================================================
Port                Dir    Width  Clock   Meaning
==================  =====  =====  ======  =====================================================
core_pll            in     1              Core clock of drive mode, 900 MHz
core_aon            in     1              Always-on clock, 225 MHz. Register port, clock watch,
                                          and core clock of parked mode
pcie_clk            in     1              PCIe controller clock, 500 MHz
scan_clk            in     1              Scan shift clock, 100 MHz
eth10g_clk_P        in     1              Port clock P of drive mode, 312.5 MHz
eth1g_clk_P         in     1              Port clock P of parked mode, 125 MHz
core_clk_sel        in     1      async   1 selects core_pll, 0 selects core_aon
port_clk_sel        in     8      async   Bit P set selects eth10g_clk_P, clear selects
                                          eth1g_clk_P
==================  =====  =====  ======  =====================================================

2.2 Resets
----------

The reset inputs are given in the following table. Each is asserted low,
asynchronously, and released through a synchronizer in its domain.

==================  =====  =====  ======  =====================================================
Port                Dir    Width  Clock   Meaning
==================  =====  =====  ======  =====================================================
core_rst_n          in     1      async   Core domain: rings, channel state, top registers,
                                          partition core sides, the PCIe FIFO's core side
aon_rst_n           in     1      async   Register port and clock watch
pcie_rst_n          in     1      async   PCIe domain and both sides of the PCIe FIFO
port_rst_n_P        in     1      async   Port domain of partition P
==================  =====  =====  ======  =====================================================

2.3 Port Streams
----------------

Each port P has one AXI4-Stream input from its MAC, clocked by port clock
P (eth10g_clk_P in drive mode, eth1g_clk_P in parked mode). Its signals
are given in the following table.

==================  =====  =====  ======  =====================================================
Port                Dir    Width  Clock   Meaning
==================  =====  =====  ======  =====================================================
rxP_tdata           in     32     port P  Frame bytes, first byte on the wire in bits 7:0
rxP_tkeep           in     4      port P  Byte enables, contiguous from bit 0
rxP_tvalid          in     1      port P  Beat valid
rxP_tlast           in     1      port P  Last beat of the frame
rxP_tuser           in     1      port P  MAC error, on the last beat only
rxP_tready          out    1      port P  Beat accepted, section 4
==================  =====  =====  ======  =====================================================

2.4 PCIe Posted-Write Stream
----------------------------

The posted-write stream to the PCIe controller is given in the following
table.

==================  =====  =====  ========  ===================================================
Port                Dir    Width  Clock     Meaning
==================  =====  =====  ========  ===================================================
pcie_tx_valid       out    1      pcie_clk  Beat valid
pcie_tx_ready       in     1      pcie_clk  Beat accepted
pcie_tx_data        out    256    pcie_clk  Write data, byte at address + k in bits 8k+7:8k
pcie_tx_first       out    1      pcie_clk  First beat of a write
pcie_tx_last        out    1      pcie_clk  Last beat of a write
pcie_tx_addr        out    64     pcie_clk  Byte address of the write
pcie_tx_len         out    4      pcie_clk  Beats in the write, 1 to 8
pcie_tx_kind        out    2      pcie_clk  0 batch data, 1 descriptor write-back
==================  =====  =====  ========  ===================================================

2.5 Register Port
-----------------

The register port is given in the following table.

==================  =====  =====  ========  ===================================================
Port                Dir    Width  Clock     Meaning
==================  =====  =====  ========  ===================================================
reg_req             in     1      core_aon  Request, a one-cycle pulse
reg_we              in     1      core_aon  Write, with reg_req
reg_addr            in     16     core_aon  Byte address, with reg_req. Bits 1:0 are ignored
reg_wdata           in     32     core_aon  Write data, with reg_req
reg_ack             out    1      core_aon  Acknowledge, a one-cycle pulse that ends the access
reg_err             out    1      core_aon  Error, with reg_ack
reg_rdata           out    32     core_aon  Read data, with reg_ack of a read without reg_err
==================  =====  =====  ========  ===================================================

2.6 Scan
--------

The scan ports are given in the following table. Chains are stitched in
the layout, and the RTL leaves the scan inputs unread and ties the scan
outputs to 0.

==================  =====  =====  ========  ===================================================
Port                Dir    Width  Clock     Meaning
==================  =====  =====  ========  ===================================================
scan_mode           in     1                Scan mode, selects scan_clk at every root
scan_en             in     1                Scan shift enable
scan_in_port        in     32     scan_clk  Partition chains, bits 4P to 4P+3 for partition P
scan_out_port       out    32     scan_clk  Partition chains, as scan_in_port
scan_in_top         in     8      scan_clk  Top chains
scan_out_top        out    8      scan_clk  Top chains
==================  =====  =====  ========  ===================================================

3. Partition Ports
==================

mbx_port is instantiated eight times with its default parameters. Its
ports are given in the following table. The core clock is the partition's
core_clk pin, after the top's branch gate, and the port clock is its
port_clk pin.

==================  =====  =====  ======  =====================================================
Port                Dir    Width  Clock   Meaning
==================  =====  =====  ======  =====================================================
port_clk            in     1              Port clock, selected at the top
core_clk            in     1              Core clock, after the partition's branch gate
port_rst_n          in     1      async   Port domain reset, synchronized inside
core_rst_n          in     1      async   Core domain reset, from the top's core_rst_n port,
                                          synchronized inside
core_release        in     1      core    Core domain released at the top, high once its
                                          state sweeps and the PCIe flush have ended
rx_tdata            in     32     port    As rxP_tdata
rx_tkeep            in     4      port    As rxP_tkeep
rx_tvalid           in     1      port    As rxP_tvalid
rx_tlast            in     1      port    As rxP_tlast
rx_tuser            in     1      port    As rxP_tuser
rx_tready           out    1      port    As rxP_tready
beat_valid          out    1      core    A record beat or an abort beat in this cycle
beat_data           out    128    core    Record beat, port bits of header byte 0 zero
beat_chan           out    4      core    Local channel of the record, on every beat
beat_head           out    1      core    First beat of a record
beat_len            out    4      core    Record length in beats (1 to 15), on the head beat
beat_end            out    1      core    The beat ends the frame
beat_good           out    1      core    Frame verdict, with beat_end
beat_abort          out    1      core    Abort beat, no data, ends the frame as bad
beat_credit         in     1      core    Returns one credit
cfg_req             in     1      core    Configuration request, a one-cycle pulse
cfg_we              in     1      core    Write, with cfg_req
cfg_addr            in     8      core    Word address in the partition window, with cfg_req
cfg_wdata           in     32     core    Write data, with cfg_req
cfg_ack             out    1      core    Acknowledge, a one-cycle pulse
cfg_err             out    1      core    Error, with cfg_ack
cfg_rdata           out    32     core    Read data, with cfg_ack
wake                out    1      port    Staging FIFO not empty, or the port side held in
                                          reset
scan_mode           in     1              Scan mode
scan_en             in     1              Scan shift enable
scan_in             in     4      scan    Chains 0 and 1 in the port domain, 2 and 3 in the
                                          core domain
scan_out            out    4      scan    As scan_in
==================  =====  =====  ======  =====================================================

Every beat_* output, cfg_ack, cfg_err, cfg_rdata, rx_tready and wake
comes straight from a flop. The top synchronizes wake on the ungated core
clock.

4. Port Stream
==============

A beat is taken at a rising edge of the port clock at which rxP_tvalid
and rxP_tready are both high. Frame byte 4n + i is in bits 8i+7:8i of
beat n. rxP_tkeep is 4'b1111 on every beat except the last, where it is
4'b0001, 4'b0011, 4'b0111 or 4'b1111. rxP_tuser is read only on the last
beat. Frames may follow each other without a gap.

rxP_tready is high except in the following cases, and the block applies
no other back-pressure to the MAC:

* while port domain P or the core domain is in reset,
* while port root P does not pass the next rising edge of the clock that
  port_clk_sel[P] selects, after a change of port_clk_sel[P] or once the
  clock watch has released that leg because its clock stopped,
* while scan_mode is high.

rxP_tready falls at once when port_clk_sel[P] changes, at once when the
clock watch releases the selected leg (16 core_aon cycles after that
clock stops), just after the selected source's edge at which that leg's
gate enable clears, and in a port or core reset. It rises just after the
edge at which that leg's gate enable sets, so the first edge that
samples it high is the first edge that the root passes.

When rxP_tready rises after a reset, the first beat taken starts a frame.
A MAC that resumes inside a frame sends a fragment, which fails its FCS
check and is dropped.

5. Beat Interface
=================

5.1 Credits
-----------

port_out starts with two credits (BEAT_CREDITS) when the partition's core
side leaves reset. Every beat with beat_valid high costs one credit, and
port_out asserts beat_valid only while it holds one. Each one-cycle pulse
on beat_credit returns one credit. A beat and a credit in the same cycle
leave the count unchanged. The top returns a credit when a beat leaves
its column buffer, whether the beat was written, discarded at admission
or was an abort beat, so it never returns more credits than beats taken.

5.2 Beats and Frames
--------------------

The beat kinds are told apart by the flags given in the following table.

======================  =========  ========  =========  ==========  ========
Beat                    beat_head  beat_end  beat_good  beat_abort  beat_len
======================  =========  ========  =========  ==========  ========
First beat of a record  1          0 or 1    verdict    0           1 to 15
Later beat of a record  0          0 or 1    verdict    0           0
Abort beat              0          1         0          1           0
======================  =========  ========  =========  ==========  ========

beat_good is meaningful only with beat_end. The beats of a partition obey
the following rules:

* The beats of a record are sent in order, head first, and the records of
  a frame follow each other without interleaving. beat_chan is the same
  on every beat of a record.
* The last beat of a frame's last record carries beat_end and the
  verdict. A frame without records sends no beat.
* An abort beat ends the frame in progress as bad. It is sent only after
  at least one beat of that frame, and it may follow any such beat,
  including one in the middle of a record. It comes after every record
  beat written before it, including the beat that the packer holds back
  (Block Specification, section 5). beat_data is undefined on it, and
  beat_chan, beat_head and beat_len are zero.
* Beats of the next frame follow only after the frame has been ended by
  beat_end or an abort beat.

6. Register and Configuration Ports
===================================

6.1 Register Port
-----------------

An access starts with a one-cycle pulse on reg_req, with reg_we,
reg_addr and reg_wdata valid in the same cycle. It ends with a one-cycle
pulse on reg_ack, which carries reg_err and, for a read without error,
reg_rdata. Only one access may be outstanding, so the next reg_req comes
at the earliest in the cycle after reg_ack.

ID and status answer from core_aon. Every other register sits in the
core domain or in a partition's port domain and is reached through a
request-and-acknowledge handshake. An access ends with reg_err in the
following cases:

* The address is not mapped.
* The register's domain is in reset or its clock is stopped, as the
  status register shows. The access then ends at once, with reg_ack two
  core_aon cycles after reg_req, as for ID and STATUS. Because a window
  access passes through the core domain, it also ends in this way while
  the core domain is in reset or its clock is stopped.
* The access has not been answered within 64 core_aon cycles of reg_req.
  The crossing into the core domain then stays busy until a core reset,
  and an answer that arrives late is ignored.
* The crossing is busy after such a timeout. Every access other than ID
  and STATUS then ends with reg_err at once, the partition windows
  included.
* The partition window still holds an access that ended at a port clock
  stop. The access then ends as soon as the core domain has decoded it,
  and the partition receives no request. The partition answers the held
  access within 21 cycles of its port clock in drive mode (eth10g_clk_p)
  and 17 in parked mode (eth1g_clk_p), counted from the core_aon cycle in
  which STATUS shows that clock running again, and the window serves
  accesses from the next core cycle on. Section 6.2 derives the bound.

A core reset during an access that crosses into the core domain ends it
with reg_err and leaves the crossing free. The core_aon side looks for
the core reset before it compares the acknowledge, and the answer's
error and data are loaded only with a real answer, so an access never
ends with data that the reset cleared. An access whose answer was given
just before the reset can end with that answer. A window access under
way when its port clock is declared stopped ends with reg_err once
STATUS shows the clock stopped, and the crossing stays free. An access
to a core register whose clock stops ends by the timeout. A write to a
read-only register is acknowledged without error and has no effect.

6.2 Partition Configuration Port
--------------------------------

The top reaches the partition window through cfg_req, with cfg_we,
cfg_addr and cfg_wdata valid in the same cycle. The partition ends the
request with a one-cycle pulse on cfg_ack, which carries cfg_err and
cfg_rdata. One request is outstanding at a time. The partition's core
side passes the request to the port domain and back by a toggle
handshake. cfg_err is set when the word is not mapped or when the port
domain is in reset. Word 0x07 (status) is answered by the core side and
works while the port domain is in reset. The partition has no timeout of
its own. The top stops waiting for cfg_ack once the clock watch declares
the port clock stopped, and the register access then ends as section 6.1
gives. The request stays open in the partition, and the top keeps its
pending flag for that window (cfg_pending) set until the partition's
cfg_ack arrives. Until then the core domain ends every access to that
window with an error and sends no request, word 0x07 included.

The partition answers the held request only after its port clock runs
again. STATUS shows the clock running once the clock watch has seen its
divided bit change, and the watch allows the clock's leg again after the
second change, one level of the divided bit later. An aon reset clears
the stopped flags, so a clock that is still stopped shows as running
until the watch declares it stopped again. The bound of section 6.1
therefore counts from the flag's clearing after the clock has restarted.
The leg then passes its first edge to the partition after its
synchronizer and enable flop. The port side takes the request through
its synchronizer and the access state, and a filter write also waits out
the first cycle of a lookup. The core side takes the toggle through its
synchronizer and the ack_event and cfg_ack flops. The longest time of
each step is given in the following table.

=====================  ==============================  ==========  ===========
Step                   Longest time                    Drive mode  Parked mode
=====================  ==============================  ==========  ===========
Leg allowed again      One level of the divided bit    30.0 ns     36.4 ns
                       and one core_aon cycle
First partition edge   4 port cycles                   12.8 ns     32.0 ns
Port side handshake    6 port cycles (4 for a read)    19.2 ns     48.0 ns
Acknowledge            4 core cycles                   4.4 ns      17.8 ns
Total                                                  66.5 ns     134.2 ns
Total in port cycles                                   20.8        16.8
=====================  ==============================  ==========  ===========

The totals round up to the bounds of section 6.1. A port on eth10g_clk_p
while the core runs on core_aon takes up to 79.8 ns, or 25 port cycles,
by the same sum.

7. PCIe Posted-Write Stream
===========================

A beat is taken at a rising edge of pcie_clk at which pcie_tx_valid and
pcie_tx_ready are both high. A posted write is pcie_tx_len beats long,
with pcie_tx_first on its first beat and pcie_tx_last on its last. A
write of one beat carries both. pcie_tx_addr, pcie_tx_len and
pcie_tx_kind are held from the first beat to the last. pcie_tx_valid
stays high from the first beat to the last and its beats go out on
consecutive cycles whenever pcie_tx_ready is high, because pcie_tx starts
a write only after all of its data is in the PCIe FIFO. Writes never
interleave, and pcie_tx_valid may be low for any number of cycles between
writes. The only exception to these rules is a PCIe reset, which cuts a
write at once.

pcie_tx_valid is low whenever pcie_rst_n is asserted, from the first
instant of the reset, from any start state and whether pcie_clk runs or
not. After pcie_rst_n rises it stays low for at least two pcie_clk edges
and then until the first beat of the next write is offered, so
pcie_tx_ready high in the first cycle after the reset takes no beat.
pcie_tx_first, pcie_tx_last, pcie_tx_data, pcie_tx_addr, pcie_tx_len and
pcie_tx_kind carry no meaning while pcie_tx_valid is low, and the
controller must not sample them then. The gate that holds
pcie_tx_valid low is described in the Block Specification, section 8.5.

The two kinds of write are given in the following table.

====  ======================  ======================  ===============================
Kind  Write                   pcie_tx_len             Address
====  ======================  ======================  ===============================
0     Batch data              ceil((N + 1) / 2), 1    Slot of the batch, section 9.2
                              to 8
1     Descriptor write-back   1                       Descriptor entry, section 9.3
====  ======================  ======================  ===============================

8. Register Map
===============

8.1 Top Registers
-----------------

The top registers are given in the following table, by byte address.
Every register is 32 bits wide, and bits not listed read as zero.
Counters saturate. Top counters and the core-side registers are reset
by core_rst_n.

==================  ======  ==========  ======================  ================================================
Address             Access  Reset       Name                    Meaning
==================  ======  ==========  ======================  ================================================
0x0000              RO      0x4D425801  ID                      Block identifier
0x0004              RO                  STATUS                  Domain state, section 8.2
0x0010              RW      8           FLUSH_TIMEOUT           Bits 15:0, flush timeout in ticks. Values
                                                                below 4 act as 4
0x0014              RW      900         TICK_DIVIDER            Bits 15:0, core cycles per tick. 0 acts
                                                                as 1
0x0020              RW      0           DATA_BASE_LOW           Bits 31:0 of the slot area base
0x0024              RW      0           DATA_BASE_HIGH          Bits 63:32 of the slot area base
0x0028              RW      4           SLOT_LOG2               Bits 3:0, 2^SLOT_LOG2 slots for each channel.
                                                                Values below 6 act as 6 and values above
                                                                8 as 8
0x002C              RW      0           DESC_BASE_LOW           Bits 31:0 of the descriptor ring base
0x0030              RW      0           DESC_BASE_HIGH          Bits 63:32 of the descriptor ring base
0x0034              RW      6           DESC_LOG2               Bits 3:0, 2^DESC_LOG2 descriptor entries.
                                                                0 acts as 1 and values above 12 as 12
0x0100 + 4p         RO      0           ADMISSION_DROPS_p       Records of port p refused at ring admission,
                                                                for a full ring, the guarded region or a
                                                                spoiled channel
0x0120 + 4p         RO      0           QUEUE_DROPS_p           Records of port p refused at ring admission
                                                                because their frame had already closed 20
                                                                pending batches on port p
0x0140              RO      0           BATCHES_LOST            Batches read from the rings whose data write
                                                                was not sent because of a PCIe reset
0x0144              RO      0           BATCHES_POSTED          Batch writes whose last beat the PCIe
                                                                controller has taken, including batches of
                                                                bad frames and spoiled channels that no
                                                                descriptor lists
0x0148              RO      0           DESCRIPTORS_POSTED      Descriptor writes whose beat the PCIe
                                                                controller has taken
0x2000 to 0x3FFC    RW                  Partition windows       Word w of partition p at 0x2000 + 0x400 p + 4 w,
                                                                section 8.3
==================  ======  ==========  ======================  ================================================

Each RW register reads back the value written to its bits, including a
value that acts as another. Bits 7:0 of DATA_BASE_LOW and bits 4:0 of DESC_BASE_LOW read
as zero and are ignored, so the slot area starts on a multiple of 256
and the descriptor ring on a multiple of 32. FLUSH_TIMEOUT, TICK_DIVIDER,
the bases and the log2 sizes are written while no traffic runs, normally
after a core reset and before the first frame. ID and STATUS answer in
every state of the core domain. Every other address below 0x2000 that
the table does not list is unmapped.

BATCHES_POSTED and DESCRIPTORS_POSTED count a write once the core domain
has seen that its last beat was taken, about 3 core cycles after it was
sent. A write whose last beat was taken before pcie_rst_n was asserted
is counted as posted, also when that count reaches the core domain
during the reset. A PCIe reset counts in BATCHES_LOST each batch read
from the rings whose last beat the controller has not taken. Whenever
no batch is in flight between the rings and the PCIe stream,
BATCHES_POSTED plus BATCHES_LOST equals the batches read from the rings
since the core reset.

8.2 Status
----------

The fields of STATUS are given in the following table. A clock counts as
stopped while the clock watch declares the source selected for that
domain stopped. A port domain counts as in reset while its synchronized
port_rst_n_p is asserted, or while the partition's own rx_tready is low
once the core domain has been out of reset for 16 core_aon cycles, which
covers the port side's wait for its core side after a port reset. A
clock handover that holds rxP_tready low does not show as a reset.

=======  ============================================================
Bits     Meaning
=======  ============================================================
0        Core domain in reset
1        Core clock stopped
2        PCIe domain in reset
3        PCIe clock stopped
15:8     Bit 8 + p, port domain p in reset
23:16    Bit 16 + p, port clock p stopped
=======  ============================================================

8.3 Partition Window
--------------------

The words of a partition window are given in the following table, by
word address w (cfg_addr). The counters are 32 bits wide, saturate, and
are cleared by the port reset. The counters and the filter entries are
kept through a core reset. Every word that the table does not list is
unmapped.

==========  ======  ===================  ========================================================
Word        Access  Name                 Meaning
==========  ======  ===================  ========================================================
0x00        RO      FRAMES               Frames received, good and bad, of any length
0x01        RO      BAD_FRAMES           Frames with a bad FCS or a MAC error, shorter than 18
                                         bytes or longer than 2,048 bytes
0x02        RO      MESSAGES             Messages parsed, including those of bad frames and those
                                         later dropped. A CAN, CAN Brief or CAN-XL message counts
                                         once its header has arrived whole, even if the frame
                                         ends inside its payload. Such a cut message is still
                                         looked up in the filter, but is never delivered. A
                                         message whose acf_msg_length is zero, shorter than its
                                         header or past ntscf_data_length is not counted, and
                                         counts once in UNSUPPORTED instead.
0x03        RO      NO_MATCH             Messages dropped without a filter match
0x04        RO      TOO_LONG             Reads zero, since messages have no length limit
0x05        RO      ABORTED              Frames aborted because the staging FIFO was full, frames
                                         cut by a core reset as given below, and frames ended by
                                         an abort beat because a streaming message was cut short
                                         after its first segment. An ACF message cut in this way
                                         counts the frame in UNSUPPORTED as well
0x06        RO      UNSUPPORTED          Frames of another AVTP subtype, ACF messages of another
                                         type, and frames with malformed ACF lengths, including
                                         a frame that ends inside an ACF message
0x07        RO      PORT_STATUS          Bit 0, port domain in reset
0x40 + 4e   RW      FILTER_VALUE_e       Entry e, value bits 31:0
0x41 + 4e   RW      FILTER_MASK_e        Entry e, mask bits 31:0
0x42 + 4e   RW      FILTER_CONTROL_e     Entry e: bits 1:0 kind value (value bits 33:32), bits
                                         3:2 kind mask (mask bits 33:32), bits 11:8 channel,
                                         bit 31 enable
0x43 + 4e   RO      (reserved)           Reads as zero
==========  ======  ===================  ========================================================

Entry e runs from 0 to FILTER_ENTRIES - 1, which is 47, so the entries
fill words 0x40 to 0xFF. A port reset disables every entry. The value,
mask and channel fields have no defined value after it until they are
written.

Frames cut at 2,048 bytes count once in FRAMES and once in BAD_FRAMES. A
frame that ends before its EtherType counts in FRAMES and BAD_FRAMES
only. After a staging FIFO abort, the frame's later messages still count
in MESSAGES and UNSUPPORTED, but not in NO_MATCH.

FRAMES and BAD_FRAMES take only the port reset, so a frame whose last
beat was taken just before a core reset is still counted. A core reset
counts in ABORTED the frame open on the stream, unless the staging FIFO
has already aborted it, and a frame whose records the packer holds
without their end mark, unless that frame owes an abort beat. ABORTED
can therefore step by up to 3 in one cycle. The following cases are not
counted exactly:

* A frame whose end mark is already in the staging FIFO is not counted
  in ABORTED, although the reset clears its unread entries.
* A frame with no record written yet counts in FRAMES only.
* A frame longer than 2,048 bytes that meets a core reset within about
  6 port cycles of its cut may count twice in ABORTED.

9. Host Memory and Data Layouts
===============================

9.1 Byte Order
--------------

Every layout is little-endian. Byte k of a posted write is at address
pcie_tx_addr + k, in bits 8k+7:8k of its beat. Byte i of a record or
trailer beat is in bits 8i+7:8i of the 128-bit beat, and the 256-bit beat
j of a batch write holds batch beats 2j in bits 127:0 and 2j + 1 in bits
255:128.

9.2 Slot Area
-------------

The slot area starts at data_base = {DATA_BASE_HIGH, DATA_BASE_LOW}. Each
global channel g = 16p + c owns 2^s consecutive slots of 256 bytes, used
round robin, where s is SLOT_LOG2 limited to the range 6 to 8. The batch
with sequence tag seq is written to

   data_base + ((g << s) + (seq mod 2^s)) x 256

The area takes 128 x 2^s x 256 bytes, 2 MiB after reset. A slot holds
the N record beats in ring order, then the trailer, 16 bytes each. When
N + 1 is odd, the 16 bytes after the trailer are written with zero.
Bytes of the slot past the write keep their earlier contents.

A slot is valid only through a descriptor entry that lists it. Batches
are written before their frame's verdict, so a slot can hold the records
of a bad frame or of a spoiled channel with a well-formed trailer and a
correct batch CRC, and such a batch is never listed. Its tag is used
again by the channel's next batch. A batch whose entry was lost to a PCIe
reset is never listed either, and no later descriptor names it. The host
must therefore read slots only as descriptors list them, and never scan
the slot area by trailer.

9.3 Descriptor Ring
-------------------

The descriptor ring starts at desc_base = {DESC_BASE_HIGH,
DESC_BASE_LOW} and holds 2^DESC_LOG2 entries of 32 bytes, 2 KiB after
reset. Descriptor write dseq, counted from 0 after a core reset, goes to

   desc_base + (dseq mod 2^DESC_LOG2) x 32

A PCIe reset sets dseq back to the number of descriptor writes that the
controller took before pcie_rst_n was asserted, counted modulo 2^12. The
first descriptor after the reset therefore goes to the entry after the
last one taken, and the entries of descriptors dropped unsent are used
by the descriptors that follow.

Each descriptor write lists one to eight batches. An entry is added when
the batch's data write has been pushed, or, for a batch that held records
of a frame still in progress, when that frame's good verdict has reached
the write builder. The entries are therefore in the order of the data
writes, except that such a batch follows the batches sent while it waited.
The batches of one channel are always listed in sequence tag order, and
a descriptor never lists a batch that holds a record of a bad frame. The
block never clears an entry, so the host clears the valid bits of a
descriptor once it has taken its batches.

9.4 Record
----------

The bytes of a record are given in the following table, where L is the
record's payload length and B its beat count.

========================  ======  ==============================================================
Bytes                     Bits    Field
========================  ======  ==============================================================
0                         7       Zero
0                         6:4     Port p. The partition sends zero and the top fills in p
0                         3:0     Local channel c
1                         7:6     Kind: 0 native, 1 ACF CAN, 2 ACF CAN Brief, 3 ACF CAN-XL
1                         5:0     Flags {rtr, eff, brs, fdf, esi, sec}
2                         7:0     L, payload bytes of this record, 0 to 228
3                         7:4     Segment number, from 0
3                         3       Last segment of the message
3                         2:0     Zero
4 to 7                            Message ID
8 to 7 + L                        Payload
8 + L to 16 B - 5                 Zero
16 B - 4 to 16 B - 1              CRC-32C of the whole message's payload on the last segment,
                                  zero on other segments
========================  ======  ==============================================================

9.5 Trailer
-----------

The bytes of a batch trailer are given in the following table.

==========  ============================================================
Bytes       Field
==========  ============================================================
0 to 1      Sequence tag seq[15:0]
2           Bit 7 zero, bits 6:0 global channel g
3           N, record beats in the batch, 1 to 15
4           Records in the batch
5 to 11     Zero
12 to 15    Batch CRC-32C over the 16 N record bytes
==========  ============================================================

9.6 Descriptor Write
--------------------

A descriptor write is 32 bytes, with entry i in bytes 4i to 4i + 3
(bits 32i+31:32i of the beat). Unused entries are zero. The fields of an
entry are given in the following table.

=======  ============================================================
Bits     Field
=======  ============================================================
31       Valid
30:24    Global channel g
23:20    N, record beats of the batch
19:16    Records in the batch
15:0     Sequence tag seq of the batch
=======  ============================================================

10. Resets and Clocks at the Ports
==================================

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each interface is given in the following table.

===================  ================================================================
Interface            While the logic behind it is in reset
===================  ================================================================
Port stream P        rxP_tready low while port domain P or the core domain is in
                     reset, and while port root P passes no edge of the selected
                     clock (section 4)
Beat interface       No beat, since the top holds each partition's core_release low
                     until the core domain has left reset. Two credits on leaving
                     reset
Register port        reg_ack low from the instant aon_rst_n is asserted, from any
                     start state. Requests to a domain in reset end with reg_err
PCIe stream          pcie_tx_valid low from the instant pcie_rst_n is asserted,
                     with or without pcie_clk, until the first beat after the
                     reset. During a core reset alone, a write already
                     started is finished
===================  ================================================================

The minimum length of each reset and the moment each domain leaves reset
are given in the Block Specification, section 8. pcie_clk may stop only
while pcie_rst_n is asserted, and that reset is then held as the Block
Specification gives in section 8.1.

core_clk_sel, port_clk_sel and scan_mode are asynchronous. Each must stay
unchanged between changes for at least 12 cycles of the slower of the two
clocks that it switches between, because a root cannot follow a change
that reverses faster. The minimum times are given in the following table.

============  =====================================  ====================
Input         Clocks switched                        Time between changes
============  =====================================  ====================
core_clk_sel  core_pll, core_aon                     53.3 ns
port_clk_sel  eth10g_clk_p, eth1g_clk_p (each bit)   96 ns
scan_mode     every functional clock, scan_clk       120 ns
============  =====================================  ====================

The root turns the old clock off before it turns the new one on, so the
domain sees a pause of a few cycles of both clocks, no pulse shorter than
half the faster period, and keeps its state. When an old functional clock
has stopped, the clock watch frees its leg after 16 cycles of the
register clock without a change, and the handover then goes on. A port clock is
switched between frames, since the MAC changes its rate then.

scan_mode has the following further rules, because neither core_aon nor
scan_clk is watched:

* scan_mode changes only while core_aon and scan_clk run. scan_clk must
  have run for at least 12 cycles since the last reset of any root ended,
  and both clocks keep running for 12 scan_clk cycles after the change.
* Otherwise scan_mode is set before a reset of every root (aon_rst_n and
  every domain reset asserted together), and held through it and for 12
  scan_clk cycles after it.
* scan_clk stops low, so that a scan gate never holds a root output high.
* The first scan_clk pulse reaches every domain within 12 scan_clk cycles
  after scan_mode rises, and shifting that must reach the flops starts
  after that. A root whose functional clock has stopped reaches scan_clk
  only after the clock watch has released that leg, within 24 scan_clk
  cycles.
* In shift mode every root passes scan_clk through a reset.

11. Contention and Order
========================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, every order listed
is correct and the testbench must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register write to a filter entry during traffic
     - The write changes one word of the entry in a single port-clock
       cycle, and waits one cycle if a lookup starts in that cycle. A
       message looked up after the write's reg_ack sees the new word. A
       message in the lookup pipeline during the write sees the entry
       either wholly as before the write or wholly as after it.
       Between the writes of one entry's words, messages see the words
       written so far, so an entry in use is changed by clearing its
       enable first, then writing value and mask, then writing the
       control word with the enable set.
   * - Flush closure and a record on one channel in the same cycle
     - The sweeper uses the pipeline only in cycles without a granted
       beat, so the beat goes first and the sweep of that channel waits
       for a later free cycle. A sweep of channel c followed by the first
       record of a frame on c is forwarded through the bypass. The closed
       batch is released at once and the record opens the next batch.
       The sweeper skips a channel that the frame in progress has
       touched, so a batch never closes between the beats of a record,
       and it skips every channel while the close queue is nearly full.
       A skipped batch closes in a later round.
   * - Egress read and ingress write on one bank pair
     - Only port p writes banks 2p and 2p + 1, and egress reads them. The
       read wins. The arbiter learns of the read three cycles before it
       reaches the banks and grants port p no beat that would be written
       at that edge, so the beat waits in its column buffer. Neither is
       lost, and admission keeps a write off every beat not yet read.
   * - Beats of two ports in one cycle at the arbiter
     - One beat is granted per core cycle, round robin from the port
       after the last one granted. The other beat waits in its column
       buffer. A port is not granted in the cycle after its frame's last
       beat was granted. The order of beats within a port is kept, and
       the order between ports is free.
   * - Ring admission and a ring free on one channel in the same cycle
     - The admission is checked against the occupancy before the free,
       and the free reaches the occupancy one edge later. A record that
       fits only with the freed beats is dropped and counted. The moment
       of a free is not visible at the ports, so for a record that
       arrives while its channel's batch is read, both outcomes are
       correct.
   * - Verdict of a frame and the next frame's beats from the same port
     - A good verdict takes effect before the next frame's first beat.
       The port gets no grant in the cycle after its end beat, while the
       top decides whether a restore follows. A bad verdict, an abort or
       a good verdict with a spoiled channel then holds the port's
       further beats in the column buffer until the frame's marker has
       passed egress and every channel to restore has been restored.
       That wait covers the close queue ahead of the marker and lasts at
       most 1,677 core cycles (1.86 us in drive mode), or 2,190 (2.43 us)
       while the PCIe stream binds, and longer by the express batches of
       other ports taken meanwhile (Block Specification, section 4.2), so
       full-rate frames that follow at once can fill the staging FIFO and
       be aborted.
       While a restore runs, the beats of every other port wait as well.
       An abort beat with no frame in progress at the top ends nothing.
   * - Sweeper close and a bad verdict of another frame of the same port
     - A batch closed by the sweeper holds only committed records and is
       never dropped by a bad verdict or an abort. Every closed batch is
       posted at once. A bad verdict or an abort drops the entries of the
       batches that the frame's own records closed, so those batches are
       posted but never listed. A sweeper close of a channel whose
       released entries still wait to join gets its entry after them.
   * - Counter read while the counter counts
     - The read returns the value before or after the count, never a mix
       of the two.
   * - Reset during a register access
     - aon_rst_n: the access gets no reg_ack. A write whose request had
       reached its domain may have taken effect, and no access begun
       before the reset is answered after it. core_rst_n: an access to a
       core register ends with reg_err, or with its answer if that was
       given before the reset, and every core register takes its reset
       value, while the partition windows keep their counters and
       filter entries. port_rst_n_p: an access to window p ends with reg_err,
       except word 0x07, and the window's counters and filter entries
       take their reset state whether or not a write landed. pcie_rst_n:
       register accesses are not affected.
   * - Register access in the first cycle after a reset
     - aon_rst_n: a reg_req sampled at the third core_aon rising edge
       after aon_rst_n rises, or later, is served. core_rst_n and
       port_rst_n_p: an access sent while STATUS shows the domain in
       reset ends with reg_err at once, and an access sent after the bit
       reads 0 is served normally. An access that meets the domain just
       as it leaves reset ends either with reg_err or with a correct
       answer.
   * - PCIe stream in the first cycle after a PCIe reset
     - No beat is offered, so pcie_tx_ready high in that cycle takes
       nothing. pcie_tx_valid stays low for at least two pcie_clk edges
       after pcie_rst_n rises. The next write is whole, with
       pcie_tx_first on its first beat.
   * - PCIe reset during a posted write
     - pcie_tx_valid falls as pcie_rst_n is asserted, without a pcie_clk
       edge, and the write is cut. The controller shares pcie_rst_n and
       discards it. Both sides of the PCIe FIFO are emptied, and every batch read
       from the rings and not counted in BATCHES_POSTED is counted in
       BATCHES_LOST, also those read during the reset. Sequence tags of
       lost batches are not used again, so the host sees a gap.
       Descriptors not yet sent are dropped, so a batch posted just
       before the reset may be listed in no descriptor.
   * - Core reset during a posted write
     - pcie_tx finishes the write that it has started, at one beat per
       cycle while pcie_tx_ready is high, because its data is already in
       the data macros. It drops the queued commands, clears its pointers
       and acknowledges. The core domain stays in reset until then, or
       until pcie_rst_n is asserted. Batches whose descriptor was dropped
       are never listed, and seq and dseq start again from 0.
   * - Port reset during a record transfer
     - The partition's core side ends the frame with an abort beat after
       the last beat that it has sent, even in the middle of a record.
       The top restores the frame's channels, so none of its records
       reaches the host. The staging FIFO is emptied and the port domain
       stays in reset until the core side has acknowledged. Other ports
       are not affected.
   * - Core reset during a frame on the stream
     - rxP_tready falls, and the partition drops the rest of the frame
       and counts it in ABORTED. MESSAGES, NO_MATCH and UNSUPPORTED may
       or may not count the messages of the cut frame. The rings and
       channel state are emptied.
       After the core domain leaves reset, the first beat taken starts a
       frame.
   * - Clock switch with a register write pending
     - The write's handshake waits while the root switches and completes
       once, with reg_ack, when the new clock runs within 64 core_aon
       cycles of reg_req. This holds when the old clock has stopped,
       since the clock watch frees its leg after 16 cycles. Otherwise the
       access ends with reg_err, the write may or may not have taken
       effect, and the crossing stays busy until a core reset.
   * - Port clock switch in the middle of a frame
     - The frame stays open at the top and its channels are not swept.
       It ends when the MAC ends it, with rxP_tuser set on its last beat
       and so as bad, or with a port reset.
   * - ACF message of 461 to 476 bytes after a record of another message
       in a frame
     - The staging FIFO fills, the frame ends with an abort beat and is
       counted in ABORTED, and none of its records reaches the host. The
       same message first in its frame is delivered, as is one of 457 to
       460 bytes after a record. Longer messages stream and are not
       affected.
   * - Descriptor and the data it lists
     - A descriptor write is pushed after the data writes of every batch
       that it lists and leaves through the same FIFO, so it is always
       sent after them.
   * - Two register requests
     - Only one access is outstanding. A reg_req before the previous
       reg_ack is ignored.
