# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================
import filecmp
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_vectors
import mbx_frames as fr
import mbx_model as mm
from mbx_crc import crc32, crc32c

CHECK_INPUT = b"123456789"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def spread():
    return [mm.FilterEntry(e, 0xF, e, True) for e in range(16)]


def frame_beats(body, table=None):
    result = mm.process_frame(fr.add_fcs(body), False, table or spread())
    return sum(record.length for record in result.records), result


class CrcTest(unittest.TestCase):

    def test_check_values(self):
        self.assertEqual(crc32(CHECK_INPUT), 0xCBF43926)
        self.assertEqual(crc32c(CHECK_INPUT), 0xE3069283)

    def test_crc32c_in_pieces(self):
        self.assertEqual(crc32c(CHECK_INPUT[4:], crc32c(CHECK_INPUT[:4])), 0xE3069283)

    def test_fcs(self):
        frame = fr.add_fcs(fr.native_body(0x88B5, bytes(46)))
        self.assertTrue(mm.frame_good(frame))
        self.assertFalse(mm.frame_good(frame, mac_error=True))
        self.assertFalse(mm.frame_good(fr.add_fcs(fr.native_body(0x88B5, bytes(46)), good=False)))


class WorkloadTest(unittest.TestCase):

    def test_canfd_mix(self):
        messages = [fr.acf_can(k, bytes(64), fdf=True) for k in range(4)]
        body = fr.ntscf_body(messages)
        self.assertEqual(len(body) + 4, 350)
        self.assertEqual(frame_beats(body)[0], 20)

    def test_native_mix(self):
        body = fr.native_body(0x88B5, bytes(101))
        self.assertEqual(len(body) + 4, 119)
        self.assertEqual(frame_beats(body)[0], 8)

    def test_classic_mix(self):
        body = fr.ntscf_body([fr.acf_can(k, bytes(8)) for k in range(60)])
        self.assertEqual(len(body) + 4, 1470)
        self.assertEqual(frame_beats(body)[0], 120)

    def test_canxl_mix(self):
        body = fr.ntscf_body([fr.acf_can_xl(1, 2, 3, bytes(400))])
        self.assertEqual(len(body) + 4, 450)
        beats, result = frame_beats(body)
        self.assertEqual(beats, 27)
        self.assertEqual([r.length for r in result.records], [15, 12])
        self.assertEqual([r.beats[0][2] for r in result.records], [228, 172])

    def test_brief_doubles(self):
        brief = fr.acf_can_brief(0x10, bytes(8))
        self.assertEqual(len(brief), 16)
        body = fr.ntscf_body([brief] * 10)
        self.assertEqual(frame_beats(body)[0] * 16, 2 * 16 * 10)


class RecordTest(unittest.TestCase):

    def test_beat_counts(self):
        self.assertEqual(mm.message_beat_count(64), 5)
        self.assertEqual(mm.message_beat_count(8), 2)
        self.assertEqual(mm.message_beat_count(0), 1)
        self.assertEqual(mm.record_beat_count(228, last_segment=False), 15)
        self.assertEqual(mm.message_beat_count(476), 32)
        self.assertEqual(mm.message_beat_count(1450), 96)
        self.assertEqual(mm.message_beat_count(1500), 99)

    def test_record_layout(self):
        payload = bytes(range(1, 21))
        message = mm.Message(mm.KIND_CAN, (1 << 31) | 0x1ABCDE, 0x14, payload)
        (record,) = mm.message_records(message, 9, port=3)
        image = b"".join(record.beats)
        self.assertEqual(len(image), 32)
        self.assertEqual(image[0], 0x39)
        self.assertEqual(image[1], 0x54)
        self.assertEqual(image[2], 20)
        self.assertEqual(image[3], 0x08)
        self.assertEqual(int.from_bytes(image[4:8], "little"), 0x801ABCDE)
        self.assertEqual(image[8:28], payload)
        self.assertEqual(int.from_bytes(image[28:32], "little"), crc32c(payload))

    def test_segment_crc_covers_message(self):
        payload = bytes(i & 0xFF for i in range(300))
        message = mm.Message(mm.KIND_NATIVE, 0x88B5, 0, payload)
        first, last = mm.message_records(message, 0)
        self.assertEqual(first.beats[0][3], 0x00)
        self.assertEqual(last.beats[0][3], 0x18)
        self.assertEqual(int.from_bytes(last.beats[-1][-4:], "little"), crc32c(payload))

    def test_parse_can_fields(self):
        body = fr.ntscf_body([fr.acf_can(0x123, bytes(3), eff=False, brs=True, fdf=True, esi=True)])
        (message,) = mm.parse_frame(fr.add_fcs(body)).messages
        self.assertEqual((message.kind, message.ident, message.flags), (mm.KIND_CAN, 0x123, 0x0E))
        self.assertEqual(len(message.payload), 3)

    def test_parse_vlan(self):
        body = fr.native_body(0x88B5, bytes(5), (fr.vlan_tag(1, fr.TPID_STAG), fr.vlan_tag(2)))
        (message,) = mm.parse_frame(fr.add_fcs(body)).messages
        self.assertEqual((message.kind, message.ident, len(message.payload)), (mm.KIND_NATIVE, 0x88B5, 5))

    def test_cut_message_counts(self):
        first = fr.acf_can(0x5, bytes(8))
        cut = fr.acf_can(0x6, bytes(8), length_quadlets=40)
        body = fr.ntscf_body([first, cut], data_length=400)
        header_end = len(body) - len(cut) + fr.CAN_HEADER_BYTES
        counters = mm.PortCounters()
        for end, messages in ((header_end, 2), (header_end - 4, 1)):
            data = fr.add_fcs(body[:end])
            result = mm.process_frame(data, False, spread())
            mm.count_frame(counters, data, False, result)
            self.assertEqual(len(result.records), 1)
            self.assertEqual(result.unsupported, 1)
            self.assertEqual(len(result.messages) + (result.cut is not None), messages)
        self.assertEqual(counters.messages, 3)


class RunTest(unittest.TestCase):

    def test_bad_frame_reaches_no_host(self):
        frames = [fr.Frame(0, fr.add_fcs(fr.native_body(0x88B1, bytes(20)), good=False)),
                  fr.Frame(0, fr.add_fcs(fr.native_body(0x88B1, bytes(20))))]
        result = mm.run(frames, {0: spread()})
        self.assertEqual(len(result.host[1]), 2)
        self.assertEqual(len(result.port_beats[0]), 4)
        self.assertEqual([(b.end, b.good) for b in result.port_beats[0]],
                         [(False, False), (True, False), (False, False), (True, True)])

    def test_ring_frees_during_the_frame(self):
        body = fr.ntscf_body([fr.acf_can(0x400, bytes(8)) for _ in range(20)])
        result = mm.run([fr.Frame(2, fr.add_fcs(body))], {2: spread()})
        self.assertEqual(len(result.host[32]), 40)
        self.assertEqual(result.admission_drops[2], 0)
        self.assertEqual(result.pending[2], 2)

    def test_batch_rules(self):
        message = mm.Message(mm.KIND_CAN, 0x5, 0, bytes(8))
        beats = [mm.with_port(b, 1) for b in mm.message_records(message, 5)[0].beats] * 3
        trailer = mm.batch_trailer(7, 21, beats)
        self.assertEqual(mm.check_batch(21, 7, beats + [trailer]), mm.split_records(beats))
        self.assertEqual(len(mm.batch_write_beats(beats, trailer)), 4)
        self.assertEqual(mm.batch_address(0x1000, 21, 4, 18), 0x1000 + ((21 << 4) + 2) * 256)
        self.assertEqual(mm.descriptor_entry(21, 6, 3, 7), 0x95630007)
        self.assertEqual(mm.descriptor_write([0x95630007, 0x80000001]), (0x80000001 << 32) | 0x95630007)
        self.assertEqual(mm.descriptor_address(0x8000, 6, 65), 0x8000 + 32)


def guard_frames(port, tail, good=True):
    """A frame that leaves an open batch of 8 beats on channel 0, then one
    whose 4 records close it as a mixed batch, followed by tail."""
    first = fr.ntscf_body([fr.acf_can(0x400, bytes(8)) for _ in range(4)])
    second = fr.ntscf_body([fr.acf_can(0x400, bytes(8)) for _ in range(4)] + tail)
    return [fr.Frame(port, fr.add_fcs(first)), fr.Frame(port, fr.add_fcs(second, good))]


class LongMessageTest(unittest.TestCase):

    def check_segments(self, body, lengths, beats):
        count, result = frame_beats(body)
        (message,) = result.messages
        self.assertEqual([r.beats[0][2] for r in result.records], lengths)
        self.assertEqual([r.length for r in result.records], beats)
        self.assertEqual([r.beats[0][3] >> 4 for r in result.records], list(range(len(lengths))))
        self.assertEqual([bool(r.beats[0][3] & 0x08) for r in result.records],
                         [False] * (len(lengths) - 1) + [True])
        crc = int.from_bytes(result.records[-1].beats[-1][-4:], "little")
        self.assertEqual(crc, crc32c(message.payload))
        run = mm.run([fr.Frame(1, fr.add_fcs(body))], {1: spread()})
        (g,) = [g for g, beats in run.host.items() if beats]
        self.assertEqual(len(run.host[g]), count)
        self.assertEqual(run.admission_drops[1], 0)
        self.assertEqual(run.counters[1].too_long, 0)
        return run

    def test_native_1500(self):
        body = fr.native_body(0x88B5, bytes(i & 0xFF for i in range(1500)))
        run = self.check_segments(body, [228] * 6 + [132], [15] * 6 + [9])
        self.assertEqual(run.pending[1], 6)

    def test_canxl_1450(self):
        message = fr.acf_can_xl(0x12, 1, 2, bytes(i * 7 & 0xFF for i in range(1450)))
        self.check_segments(fr.ntscf_body([message]), [228] * 6 + [82], [15] * 6 + [6])

    def test_largest_native(self):
        body = fr.native_body(0x88B5, bytes(2030))
        self.assertEqual(len(fr.add_fcs(body)), mm.MAX_FRAME)
        self.check_segments(body, [228] * 8 + [206], [15] * 8 + [14])

    def test_refused_later_segment_drops_message(self):
        tail = [fr.acf_can(0x401, bytes(8)), fr.acf_can_xl(0x400, 0, 0, bytes(400)),
                fr.acf_can(0x400, bytes(8))]
        run = mm.run(guard_frames(0, tail), {0: spread()})
        self.assertEqual(len(run.host[0]), 8)
        self.assertEqual(len(run.host[1]), 2)
        self.assertEqual(run.admission_drops[0], 2)
        self.assertEqual(run.guarded, [(0, [0])])

    def test_refused_short_record_keeps_the_rest(self):
        tail = [fr.acf_can(0x400, bytes(8))] * 10
        run = mm.run(guard_frames(0, tail), {0: spread()})
        self.assertEqual(run.admission_drops[0], 2)
        self.assertEqual(len(run.host[0]), 8 + 2 * 12)

    def test_split_ends_the_guard(self):
        first = fr.ntscf_body([fr.acf_can(0x400, bytes(8)) for _ in range(4)])
        second = fr.ntscf_body([fr.acf_can(0x400, bytes(8)), fr.acf_can_xl(0x400, 0, 0, bytes(1000))])
        frames = [fr.Frame(0, fr.add_fcs(first)), fr.Frame(0, fr.add_fcs(second))]
        run = mm.run(frames, {0: spread()})
        self.assertEqual(run.admission_drops[0], 0)
        self.assertEqual(len(run.host[0]), 8 + 2 + mm.message_beat_count(1000))

    def test_drain_gap_clears_the_guard(self):
        tail = [fr.acf_can_xl(0x400, 0, 0, bytes(400))]
        frames = guard_frames(0, tail)
        frames[0].gap = 8192
        run = mm.run(frames, {0: spread()}, drain_gap=8192)
        self.assertEqual(run.admission_drops[0], 0)
        self.assertEqual(len(run.host[0]), 8 + 8 + 27)

    def test_bad_frame_restores_the_open_batch(self):
        tail = [fr.acf_can_xl(0x400, 0, 0, bytes(1000))]
        frames = guard_frames(0, tail, good=False)
        frames.append(fr.Frame(0, fr.add_fcs(fr.ntscf_body([fr.acf_can(0x400, bytes(8))]))))
        run = mm.run(frames, {0: spread()})
        self.assertEqual(len(run.host[0]), 8 + 2)
        records = mm.process_frame(frames[1].data, False, spread()).records
        channels = {0: mm.ChannelState(8)}
        outcome = mm.admit_frame(records, False, channels)
        self.assertEqual((outcome.delivered, channels[0].open_beats), ({}, 8))

    def test_cut_streaming_message_aborts(self):
        first = fr.acf_can(0x5, bytes(8))
        cut = fr.acf_can_xl(0x6, 0, 0, bytes(600))
        for arrived, aborted, records in ((300, True, 0), (200, False, 1)):
            body = fr.ntscf_body([first, cut])
            body = body[:len(body) - len(cut) + fr.XL_HEADER_BYTES + arrived]
            run = mm.run([fr.Frame(4, fr.add_fcs(body))], {4: spread()})
            self.assertEqual(run.counters[4].aborted, int(aborted))
            self.assertEqual(run.counters[4].unsupported, 1)
            self.assertEqual(run.port_beats[4][-1].abort, aborted)
            self.assertEqual(sum(len(b) for b in run.host.values()), 2 * records)

    def test_workload_rows(self):
        rows = [
            ([fr.ntscf_body([fr.acf_can(k, bytes(64), fdf=True) for k in range(4)])], 20, 10.833, 568, 308),
            ([fr.ntscf_body([fr.acf_can(k, bytes(8)) for k in range(60)])], 120, 69.643, 815, 473),
            ([fr.native_body(0x88B0 + k, bytes(1500)) for k in range(16)], 99, 53.875, 651, 354),
            ([fr.ntscf_body([fr.acf_can_xl(k, 1, 2, bytes(1450))]) for k in range(16)], 96, 52.875, 638, 352),
        ]
        for bodies, beats, writes, arbiter, pcie in rows:
            load = mm.mix_load([fr.add_fcs(b) for b in bodies], spread())
            self.assertEqual(load.record_beats, beats)
            self.assertAlmostEqual(load.write_beats, writes, places=3)
            self.assertEqual(round(load.arbiter_rate / 1e6), arbiter)
            self.assertEqual(round(load.pcie_rate / 1e6), pcie)

    def test_pending_batches_of_a_frame(self):
        classic = [fr.add_fcs(fr.ntscf_body([fr.acf_can(k, bytes(8)) for k in range(60)]))]
        native = [fr.add_fcs(fr.native_body(0x88B0 + k, bytes(1500))) for k in range(16)]
        self.assertEqual(mm.mix_load(classic, spread()).pending, 12)
        self.assertEqual(mm.mix_load(native, spread()).pending, 6)


def read_stream(path):
    frames = []
    data = bytearray()
    for line in path.read_text().splitlines()[1:]:
        value = int(line, 16)
        kind = value >> 44
        if kind == 0xF:
            break
        if kind == 1:
            frames.append(bytes(data))
            data.clear()
            continue
        keep = (value >> 32) & 0xF
        data += (value & 0xFFFFFFFF).to_bytes(4, "little")[:keep.bit_length()]
    return frames


class VectorTest(unittest.TestCase):

    def test_stream_round_trip(self):
        case = make_vectors.case_mix_canfd()
        with tempfile.TemporaryDirectory() as folder:
            make_vectors.write_case(case, Path(folder))
            frames = read_stream(Path(folder) / case.name / "port3.hex")
        self.assertEqual(frames, [f.data for f in case.frames if f.port == 3])

    def test_committed_vectors_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            for make in make_vectors.CASES:
                case = make()
                make_vectors.write_case(case, Path(folder))
                names = sorted(p.name for p in (Path(folder) / case.name).iterdir())
                match, mismatch, errors = filecmp.cmpfiles(Path(folder) / case.name,
                                                           CASES_DIR / case.name, names, shallow=False)
                self.assertEqual(mismatch + errors, [], case.name)


class BrokenInputTest(unittest.TestCase):

    def test_broken_batch_fails(self):
        message = mm.Message(mm.KIND_CAN, 0x5, 0, bytes(8))
        beats = mm.message_records(message, 5)[0].beats
        trailer = bytearray(mm.batch_trailer(0, 5, beats))
        trailer[12] ^= 1
        with self.assertRaises(ValueError):
            mm.check_batch(5, 0, beats + [bytes(trailer)])

    def test_cut_record_fails(self):
        message = mm.Message(mm.KIND_NATIVE, 0x88B5, 0, bytes(40))
        beats = mm.message_records(message, 0)[0].beats
        with self.assertRaises(ValueError):
            mm.split_records(beats[:-1])


if __name__ == "__main__":
    unittest.main()
