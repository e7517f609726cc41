# ============================================================================
# mbx_model.py : reference model of the mailbox data path
# ============================================================================
from dataclasses import dataclass, field

from mbx_crc import crc32, crc32c
from mbx_frames import (ACF_CAN, ACF_CAN_BRIEF, ACF_CAN_XL, BRIEF_HEADER_BYTES,
                        CAN_HEADER_BYTES, ETHERTYPE_AVTP, NTSCF_HEADER_BYTES,
                        SUBTYPE_NTSCF, TPID_CTAG, TPID_STAG, XL_HEADER_BYTES)

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
PORTS          = 8
LOCAL_CHANNELS = 16
CHANNELS       = 128
FILTER_ENTRIES = 32
BEAT_BYTES     = 16
RECORD_HEADER  = 8
RECORD_CRC     = 4
SEGMENT_BYTES  = 228
HELD_BYTES     = 476     # ACF messages up to this are held whole
RING_BEATS     = 32
BATCH_BEATS    = 15
POOL_ENTRIES   = 32
MIN_FRAME      = 18
MAX_FRAME      = 2048

KIND_NATIVE    = 0
KIND_CAN       = 1
KIND_CAN_BRIEF = 2
KIND_CAN_XL    = 3

# partition register words
REG_FRAMES      = 0x00
REG_BAD_FRAMES  = 0x01
REG_MESSAGES    = 0x02
REG_NO_MATCH    = 0x03
REG_TOO_LONG    = 0x04
REG_ABORTED     = 0x05
REG_UNSUPPORTED = 0x06
REG_FILTER_BASE = 0x40

# top register byte addresses
REG_ADMISSION_DROP = 0x0100
REG_QUEUE_DROP     = 0x0120
PARTITION_WINDOW   = 0x2000
PARTITION_STRIDE   = 0x400


# ----------------------------------------------------------------------------
# Messages and filter entries
# ----------------------------------------------------------------------------
@dataclass
class Message:
    kind: int
    ident: int
    flags: int
    payload: bytes

    @property
    def key(self):
        return (self.kind << 32) | self.ident


@dataclass
class FilterEntry:
    value: int = 0
    mask: int = 0
    channel: int = 0
    enable: bool = False

    def register_words(self):
        control = ((self.value >> 32) & 3) | (((self.mask >> 32) & 3) << 2)
        control |= (self.channel & 0xF) << 8
        control |= int(self.enable) << 31
        return [self.value & 0xFFFFFFFF, self.mask & 0xFFFFFFFF, control]


def filter_key(kind, ident):
    return (kind << 32) | ident


def partition_address(port, word):
    return PARTITION_WINDOW + PARTITION_STRIDE * port + 4 * word


def filter_lookup(table, message):
    for entry in table:
        if entry.enable and ((message.key ^ entry.value) & entry.mask) == 0:
            return entry.channel
    return None


# ----------------------------------------------------------------------------
# Frame check and parsing
# ----------------------------------------------------------------------------
@dataclass
class ParseResult:
    messages: list = field(default_factory=list)
    cut: Message = None
    cut_arrived: int = 0
    unsupported: int = 0


def frame_good(data, mac_error=False):
    if mac_error or len(data) < MIN_FRAME or len(data) > MAX_FRAME:
        return False
    return crc32(data[:-4]) == int.from_bytes(data[-4:], "little")


def _be16(data, pos):
    return (data[pos] << 8) | data[pos + 1]


def _parse_can(message, brief):
    header_bytes = BRIEF_HEADER_BYTES if brief else CAN_HEADER_BYTES
    id_pos = 4 if brief else 12
    flag_byte = message[2]
    pad = flag_byte >> 6
    rtr = (flag_byte >> 4) & 1
    eff = (flag_byte >> 3) & 1
    brs = (flag_byte >> 2) & 1
    fdf = (flag_byte >> 1) & 1
    esi = flag_byte & 1
    can_id = int.from_bytes(message[id_pos:id_pos + 4], "big") & 0x1FFFFFFF
    payload_end = len(message) - pad
    if payload_end < header_bytes:
        return None
    flags = (rtr << 5) | (eff << 4) | (brs << 3) | (fdf << 2) | (esi << 1)
    kind = KIND_CAN_BRIEF if brief else KIND_CAN
    return Message(kind, (eff << 31) | can_id, flags, bytes(message[header_bytes:payload_end]))


def _parse_can_xl(message):
    flag_byte = message[2]
    pad = flag_byte >> 6
    sec = (flag_byte >> 4) & 1
    prio_id = _be16(message, 12) & 0x7FF
    sdt = message[14]
    vcid = message[15]
    payload_end = len(message) - pad
    if payload_end < XL_HEADER_BYTES:
        return None
    ident = (vcid << 19) | (sdt << 11) | prio_id
    return Message(KIND_CAN_XL, ident, sec, bytes(message[XL_HEADER_BYTES:payload_end]))


ACF_HEADER_BYTES = {ACF_CAN: CAN_HEADER_BYTES, ACF_CAN_BRIEF: BRIEF_HEADER_BYTES,
                    ACF_CAN_XL: XL_HEADER_BYTES}


def _parse_acf(msg_type, message):
    if msg_type not in ACF_HEADER_BYTES or len(message) < ACF_HEADER_BYTES[msg_type]:
        return None
    if msg_type == ACF_CAN_XL:
        return _parse_can_xl(message)
    return _parse_can(message, brief=(msg_type == ACF_CAN_BRIEF))


def parse_frame(data):
    result = ParseResult()
    if len(data) < MIN_FRAME:
        return result
    body = data[:-4]

    # Ethernet and VLAN header
    pos = 12
    ethertype = _be16(body, pos)
    tags = 0
    while ethertype in (TPID_CTAG, TPID_STAG) and tags < 2 and pos + 6 <= len(body):
        pos += 4
        tags += 1
        ethertype = _be16(body, pos)
    pos += 2

    # native message
    if ethertype != ETHERTYPE_AVTP:
        result.messages.append(Message(KIND_NATIVE, ethertype, 0, bytes(body[pos:])))
        return result

    # NTSCF header
    if pos >= len(body) or body[pos] != SUBTYPE_NTSCF or pos + NTSCF_HEADER_BYTES > len(body):
        result.unsupported += 1
        return result
    data_length = ((body[pos + 1] & 0x07) << 8) | body[pos + 2]
    limit = pos + NTSCF_HEADER_BYTES + data_length
    pos += NTSCF_HEADER_BYTES

    # ACF messages
    while pos < limit:
        if pos + 2 > min(limit, len(body)):
            result.unsupported += 1
            break
        msg_type = body[pos] >> 1
        length = (((body[pos] & 1) << 8) | body[pos + 1]) * 4
        end = pos + length
        if length == 0 or end > limit:
            result.unsupported += 1
            break
        known = msg_type in ACF_HEADER_BYTES

        # A message whose header arrived in full is parsed even when the frame
        # ends inside its payload. It is filtered but never delivered, and the
        # cut counts as unsupported.
        if end > len(body):
            if known and pos + ACF_HEADER_BYTES[msg_type] <= len(body):
                result.cut = _parse_acf(msg_type, body[pos:end].ljust(length, bytes(1)))
                result.cut_arrived = len(body) - pos - ACF_HEADER_BYTES[msg_type]
            result.unsupported += 1
            break

        parsed = _parse_acf(msg_type, body[pos:end])
        if known and parsed is None:
            result.unsupported += 1
            break
        if parsed is None:
            result.unsupported += 1
        else:
            result.messages.append(parsed)
        pos = end
    return result


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def record_beat_count(length, last_segment=True):
    total = RECORD_HEADER + length + (RECORD_CRC if last_segment else 0)
    return (total + BEAT_BYTES - 1) // BEAT_BYTES


def segment_lengths(payload_len):
    if payload_len == 0:
        return [0]
    lengths = []
    remaining = payload_len
    while remaining > 0:
        lengths.append(min(remaining, SEGMENT_BYTES))
        remaining -= lengths[-1]
    return lengths


def message_beat_count(payload_len):
    lengths = segment_lengths(payload_len)
    return sum(record_beat_count(n, k == len(lengths) - 1) for k, n in enumerate(lengths))


def streams(message):
    return message.kind == KIND_NATIVE or len(message.payload) > HELD_BYTES


def record_header(port, channel, message, length, segment, last_segment):
    header = bytes([((port & 7) << 4) | (channel & 0xF),
                    ((message.kind & 3) << 6) | (message.flags & 0x3F),
                    length,
                    ((segment & 0xF) << 4) | (int(last_segment) << 3)])
    return header + message.ident.to_bytes(4, "little")


@dataclass
class Record:
    channel: int
    beats: list
    segment: int
    last_segment: bool

    @property
    def length(self):
        return len(self.beats)

    @property
    def multi(self):
        return self.segment > 0 or not self.last_segment

    @property
    def opens(self):
        return self.segment == 0 and not self.last_segment


def message_records(message, channel, port=0):
    lengths = segment_lengths(len(message.payload))
    crc = crc32c(message.payload)
    records = []
    offset = 0
    for segment, length in enumerate(lengths):
        last = segment == len(lengths) - 1
        beats = record_beat_count(length, last)
        image = bytearray(beats * BEAT_BYTES)
        image[0:RECORD_HEADER] = record_header(port, channel, message, length, segment, last)
        image[RECORD_HEADER:RECORD_HEADER + length] = message.payload[offset:offset + length]
        if last:
            image[-RECORD_CRC:] = crc.to_bytes(4, "little")
        offset += length
        chunks = [bytes(image[i:i + BEAT_BYTES]) for i in range(0, len(image), BEAT_BYTES)]
        records.append(Record(channel, chunks, segment, last))
    return records


def with_port(beat, port):
    return bytes([beat[0] | ((port & 7) << 4)]) + beat[1:]


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
@dataclass
class PortBeat:
    channel: int
    data: bytes
    head: bool
    length: int
    end: bool = False
    good: bool = False
    abort: bool = False


@dataclass
class FrameResult:
    good: bool
    messages: list
    records: list
    no_match: int = 0
    too_long: int = 0
    unsupported: int = 0
    cut: Message = None
    aborted: bool = False


@dataclass
class PortCounters:
    frames: int = 0
    bad_frames: int = 0
    messages: int = 0
    no_match: int = 0
    too_long: int = 0
    aborted: int = 0
    unsupported: int = 0

    def by_word(self):
        return {REG_FRAMES: self.frames, REG_BAD_FRAMES: self.bad_frames,
                REG_MESSAGES: self.messages, REG_NO_MATCH: self.no_match,
                REG_TOO_LONG: self.too_long, REG_ABORTED: self.aborted,
                REG_UNSUPPORTED: self.unsupported}


def process_frame(data, mac_error, table):
    good = frame_good(data, mac_error)
    parsed = parse_frame(data) if len(data) <= MAX_FRAME else ParseResult()
    result = FrameResult(good, parsed.messages, [], unsupported=parsed.unsupported, cut=parsed.cut)
    for message in parsed.messages:
        channel = filter_lookup(table, message)
        if channel is None:
            result.no_match += 1
            continue
        result.records.extend(message_records(message, channel))

    # A cut message is taken back whole, unless it streams and its segment 0
    # has already been passed on. The frame then ends with an abort beat.
    if parsed.cut:
        channel = filter_lookup(table, parsed.cut)
        if channel is None:
            result.no_match += 1
        elif streams(parsed.cut) and parsed.cut_arrived >= SEGMENT_BYTES:
            written = parsed.cut_arrived // SEGMENT_BYTES
            result.records.extend(message_records(parsed.cut, channel)[:written])
            result.aborted = True
    return result


def partition_beats(result):
    beats = []
    for record in result.records:
        for index, data in enumerate(record.beats):
            beats.append(PortBeat(record.channel, data, index == 0,
                                  record.length if index == 0 else 0))
    if result.aborted:
        beats.append(PortBeat(0, bytes(BEAT_BYTES), False, 0, abort=True))
    elif beats:
        beats[-1].end = True
        beats[-1].good = result.good
    return beats


def count_frame(counters, data, mac_error, result):
    counters.frames += 1
    if not frame_good(data, mac_error):
        counters.bad_frames += 1
    counters.messages += len(result.messages) + (result.cut is not None)
    counters.no_match += result.no_match
    counters.too_long += result.too_long
    counters.aborted += int(result.aborted)
    counters.unsupported += result.unsupported


# ----------------------------------------------------------------------------
# Top: admission, guard, spoiled channels and per-channel host streams
# ----------------------------------------------------------------------------
def global_channel(port, channel):
    return LOCAL_CHANNELS * port + channel


@dataclass
class ChannelState:
    open_beats: int = 0      # open batch, all of it committed between frames


@dataclass
class FrameAdmission:
    delivered: dict = field(default_factory=dict)
    admission_drops: int = 0
    spoiled: set = field(default_factory=set)
    guarded: set = field(default_factory=set)
    pending: int = 0


def admit_frame(records, good, channels):
    """Admission of one frame's records at the top, and its verdict.

    channels maps local channel to ChannelState and is updated. Egress is
    taken to keep up, so a closed batch has left its ring before the next
    record arrives, and only the guarded region of a mixed batch refuses a
    record. The pool is taken never to be full.
    """
    outcome = FrameAdmission()
    committed = {}
    written = {}
    fresh = {}
    kept = {}
    for record in records:
        c = record.channel
        state = channels.setdefault(c, ChannelState())
        beats = record.length

        # lazy commit at the first touch, after a close that the record makes
        if c not in committed:
            if state.open_beats and state.open_beats + beats > BATCH_BEATS:
                state.open_beats = 0
            committed[c] = state.open_beats
            written[c] = 0
            fresh[c] = True
            kept[c] = []
            first = True
        else:
            first = False
        if c in outcome.spoiled:
            outcome.admission_drops += 1
            continue

        # close by size, split of a mixed batch at segment 0, guard
        closing = state.open_beats > 0 and state.open_beats + beats > BATCH_BEATS
        mixed = fresh[c] and 0 < committed[c] < state.open_beats
        split = closing and not first and record.opens and mixed
        if committed[c] and not split and written[c] + beats > RING_BEATS - committed[c]:
            outcome.admission_drops += 1
            outcome.guarded.add(c)
            if record.multi:
                outcome.spoiled.add(c)
            continue
        if split:
            committed[c] = 0
            outcome.pending += 1
        elif closing and not first:
            outcome.pending += 1
        if closing:
            state.open_beats = 0
            fresh[c] = False
        state.open_beats += beats
        written[c] += beats
        kept[c].append(record)

    # verdict: a bad frame and a spoiled channel go back to the committed copy
    for c in committed:
        if good and c not in outcome.spoiled:
            outcome.delivered[c] = kept[c]
        else:
            channels[c].open_beats = committed[c]
    return outcome


@dataclass
class RunResult:
    host: dict
    port_beats: dict
    counters: dict
    admission_drops: dict
    pending: dict = field(default_factory=dict)
    guarded: list = field(default_factory=list)


def run(frames, tables, drain_gap=None):
    """Frames in stream order per port; tables maps port to its filter entries.

    Open batches stay open from frame to frame and close only by size or at
    a gap of at least drain_gap cycles, where the flush timeout closes them.
    """
    host = {g: [] for g in range(CHANNELS)}
    port_beats = {p: [] for p in range(PORTS)}
    counters = {p: PortCounters() for p in range(PORTS)}
    drops = {p: 0 for p in range(PORTS)}
    pending = {p: 0 for p in range(PORTS)}
    guarded = []
    channels = {p: {} for p in range(PORTS)}

    for frame in frames:
        table = tables.get(frame.port, [])
        result = process_frame(frame.data, frame.mac_error, table)
        count_frame(counters[frame.port], frame.data, frame.mac_error, result)
        port_beats[frame.port].extend(partition_beats(result))

        outcome = admit_frame(result.records, result.good and not result.aborted,
                              channels[frame.port])
        drops[frame.port] += outcome.admission_drops
        pending[frame.port] = max(pending[frame.port], outcome.pending)
        if outcome.guarded:
            guarded.append((frame.port, sorted(outcome.guarded)))
        for c, records in outcome.delivered.items():
            g = global_channel(frame.port, c)
            for record in records:
                host[g].append(with_port(record.beats[0], frame.port))
                host[g].extend(record.beats[1:])
        if drain_gap is not None and frame.gap >= drain_gap:
            channels[frame.port] = {}
    return RunResult(host, port_beats, counters, drops, pending, guarded)


def frame_channel_beats(result):
    beats = [0] * LOCAL_CHANNELS
    for record in result.records:
        beats[record.channel] += record.length
    return beats


# ----------------------------------------------------------------------------
# Batches and descriptors
# ----------------------------------------------------------------------------
def split_records(beats):
    """Record boundaries in a list of record beats, from the header lengths."""
    records = []
    index = 0
    while index < len(beats):
        header = beats[index]
        length = header[2]
        last = bool(header[3] & 0x08)
        count = record_beat_count(length, last)
        records.append(beats[index:index + count])
        index += count
    if index != len(beats):
        raise ValueError("batch ends inside a record")
    return records


def batch_crc(record_beats):
    return crc32c(b"".join(record_beats))


def batch_trailer(seq, g, record_beats, record_count=None):
    if record_count is None:
        record_count = len(split_records(record_beats))
    trailer = bytearray(BEAT_BYTES)
    trailer[0:2] = (seq & 0xFFFF).to_bytes(2, "little")
    trailer[2] = g & 0x7F
    trailer[3] = len(record_beats)
    trailer[4] = record_count
    trailer[12:16] = batch_crc(record_beats).to_bytes(4, "little")
    return bytes(trailer)


def batch_address(data_base, g, slot_log2, seq):
    slot = (g << slot_log2) + (seq % (1 << slot_log2))
    return (data_base + slot * 256) & 0xFFFFFFFFFFFFFFFF


def batch_write_beats(record_beats, trailer):
    """256-bit beats of a posted batch write, as integers."""
    halves = list(record_beats) + [trailer]
    if len(halves) % 2:
        halves.append(bytes(BEAT_BYTES))
    return [int.from_bytes(halves[i] + halves[i + 1], "little")
            for i in range(0, len(halves), 2)]


def descriptor_entry(g, beats, records, seq):
    return (1 << 31) | ((g & 0x7F) << 24) | ((beats & 0xF) << 20) | ((records & 0xF) << 16) | (seq & 0xFFFF)


def descriptor_address(desc_base, desc_log2, dseq):
    return (desc_base + (dseq % (1 << desc_log2)) * 32) & 0xFFFFFFFFFFFFFFFF


def descriptor_write(entries):
    if not 1 <= len(entries) <= 8:
        raise ValueError("a descriptor lists 1 to 8 batches")
    value = 0
    for index, entry in enumerate(entries):
        value |= entry << (32 * index)
    return value


def check_batch(g, seq, batch_beats):
    """Checks one posted batch (record beats and trailer, 16 bytes each)."""
    record_beats, trailer = batch_beats[:-1], batch_beats[-1]
    if not 1 <= len(record_beats) <= BATCH_BEATS:
        raise ValueError(f"batch of {len(record_beats)} record beats")
    records = split_records(record_beats)
    for record in records:
        if record[0][0] & 0xF != g % LOCAL_CHANNELS or (record[0][0] >> 4) & 7 != g // LOCAL_CHANNELS:
            raise ValueError("record of another channel in the batch")
    expected = batch_trailer(seq, g, record_beats, len(records))
    if trailer != expected:
        raise ValueError(f"trailer {trailer.hex()} expected {expected.hex()}")
    return records


# ----------------------------------------------------------------------------
# Workload load at 80 Gb/s
# ----------------------------------------------------------------------------
STREAM_CYCLES_PER_S = 8 * 312.5e6
ARBITER_BEATS_PER_S = 871e6
PCIE_BEATS_PER_S    = 500e6


@dataclass
class MixLoad:
    frame_bytes: float
    stream_cycles: float
    record_beats: float
    write_beats: float
    pending: int

    @property
    def arbiter_rate(self):
        return self.record_beats * STREAM_CYCLES_PER_S / self.stream_cycles

    @property
    def pcie_rate(self):
        return self.write_beats * STREAM_CYCLES_PER_S / self.stream_cycles


def mix_load(frames, table, rounds=840):
    """Steady-state load of one port's frames, repeated, at full stream rate.

    Batches close by size only, and a descriptor counts one eighth of a beat
    for each batch, as the specification's throughput table counts them. The
    first round fills the open batches and is not counted.
    """
    records = [process_frame(data, False, table).records for data in frames]
    open_beats = {}
    write_beats = 0
    batches = 0
    pending = 0
    for turn in range(rounds + 1):
        if turn == 1:
            write_beats = 0
            batches = 0
        for frame_records in records:
            touched = set()
            frame_pending = 0
            for record in frame_records:
                c = record.channel
                beats = open_beats.get(c, 0)
                if beats and beats + record.length > BATCH_BEATS:
                    write_beats += (beats + 2) // 2
                    batches += 1
                    frame_pending += c in touched
                    beats = 0
                touched.add(c)
                open_beats[c] = beats + record.length
            pending = max(pending, frame_pending)
    count = rounds * len(frames)
    frame_bytes = sum(len(d) for d in frames) / len(frames)
    stream_cycles = sum((len(d) + 3) // 4 for d in frames) / len(frames)
    record_beats = sum(r.length for frame_records in records for r in frame_records) / len(frames)
    return MixLoad(frame_bytes, stream_cycles, record_beats,
                   (write_beats + batches / 8) / count, pending)
