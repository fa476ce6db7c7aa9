import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

import make_cases
import marlin_model as model


def sample_frames(generator):
    frames = []
    for sequence in range(6):
        message = model.ptp_message(sequence % 2, sequence, correction=sequence * 1000, reserved=0x1234)
        header = model.ethernet_header(bytes.fromhex("011b19000000"), bytes.fromhex("020000000001"),
                                       model.ETHERTYPE_PTP, vlan=5 if sequence % 3 == 0 else None)
        frames.append((1 + generator.randrange(5), model.pad_and_fcs(header + message)))
        size = generator.randrange(46, 300)
        payload = bytes(generator.randrange(256) for _ in range(size))
        header = model.ethernet_header(bytes.fromhex("02000000000a"), bytes.fromhex("02000000000b"), 0x0800)
        frames.append((1 + generator.randrange(5), model.pad_and_fcs(header + payload)))
    return frames


def udp_sync(checksum=True, reserved=0, correction=0):
    message = model.ptp_message(0, 77, correction=correction, reserved=reserved)
    packet = model.udp_ipv4_packet(message, bytes([10, 0, 0, 1]), bytes([224, 0, 1, 129]), 319,
                                   with_checksum=checksum)
    header = model.ethernet_header(bytes.fromhex("01005e000181"), bytes.fromhex("020000000001"), 0x0800)
    return model.pad_and_fcs(header + packet)


def udp_checksum_of(frame):
    offsets = model.classify(frame)
    udp = offsets["udp"]
    ip = frame[udp - 20:udp]
    length = int.from_bytes(frame[udp + 4:udp + 6], "big")
    return model.udp_checksum(ip[12:16], ip[16:20], frame[udp:udp + length])


class TranscodeTest(unittest.TestCase):
    def test_round_trip(self):
        generator = random.Random(1)
        blocks = model.encode_stream(sample_frames(generator))
        blocks += [model.idle_block()] * (-len(blocks) % 4)
        values = model.transcode_stream(blocks)
        self.assertEqual(len(values), len(blocks) // 4)
        self.assertTrue(all(value >> 257 == 0 for value in values))
        self.assertEqual(model.reverse_transcode_stream(values), blocks)

    def test_all_data_layout(self):
        blocks = [model.make_block(model.SYNC_DATA, bytes([i] * 8)) for i in range(4)]
        value = model.transcode(blocks)
        self.assertEqual(value & 1, 1)
        self.assertEqual((value >> 1) & 0xFF, 0x00)
        self.assertEqual((value >> 193) & 0xFF, 0x03)

    def test_first_control_loses_low_nibble(self):
        blocks = [model.make_block(model.SYNC_DATA, bytes(8)), model.idle_block(),
                  model.local_fault_block(), model.make_block(model.SYNC_DATA, bytes([0xFF] * 8))]
        value = model.transcode(blocks)
        self.assertEqual(value & 0x1F, 0b10010)
        self.assertEqual((value >> 69) & 0xF, model.TYPE_IDLE >> 4)
        self.assertEqual(model.reverse_transcode(value), blocks)


class ScramblerTest(unittest.TestCase):
    def test_round_trip(self):
        generator = random.Random(2)
        blocks = model.encode_stream(sample_frames(generator))
        scrambled = model.scramble_blocks(blocks, state=0x2AAAAAAAAAAAAAA)
        self.assertNotEqual(scrambled, blocks)
        self.assertEqual(model.descramble_blocks(scrambled, state=0x2AAAAAAAAAAAAAA), blocks)

    def test_self_synchronising(self):
        generator = random.Random(3)
        blocks = model.encode_stream(sample_frames(generator))
        scrambled = model.scramble_blocks(blocks, state=12345)
        recovered = model.descramble_blocks(scrambled, state=0)
        self.assertEqual(recovered[1:], blocks[1:])

    def test_taps(self):
        scrambler = model.Scrambler(1 << 38)
        self.assertEqual(scrambler.payload(0) & 1, 1)
        scrambler = model.Scrambler(1 << 57)
        self.assertEqual(scrambler.payload(0) & 1, 1)
        scrambler = model.Scrambler(1 << 20)
        self.assertEqual(scrambler.payload(0) & 1, 0)


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_differential_update_keeps_error(self):
        frame = udp_sync()
        bad = frame[:-1] + bytes([frame[-1] ^ 0x01])
        stamped = model.ingress_stamp(bad, 0x12345678)
        self.assertFalse(model.fcs_good(stamped))
        self.assertTrue(model.fcs_good(model.ingress_stamp(frame, 0x12345678)))
        good = model.ingress_stamp(frame, 0x12345678)
        self.assertEqual(int.from_bytes(stamped[-4:], "little") ^ int.from_bytes(good[-4:], "little"), 0x01 << 24)


class ChecksumTest(unittest.TestCase):
    def test_rfc1624_against_recomputation(self):
        generator = random.Random(4)
        for _ in range(200):
            frame = udp_sync(reserved=generator.randrange(1 << 32), correction=generator.randrange(-(1 << 40), 1 << 40))
            stamped = model.ingress_stamp(frame, generator.randrange(model.QUARTERS_PER_SECOND))
            offsets = model.classify(stamped)
            checksum = int.from_bytes(stamped[offsets["checksum"]:offsets["checksum"] + 2], "big")
            self.assertEqual(checksum, udp_checksum_of(stamped))
            corrected = model.egress_correct(stamped, generator.randrange(model.QUARTERS_PER_SECOND))
            checksum = int.from_bytes(corrected[offsets["checksum"]:offsets["checksum"] + 2], "big")
            self.assertEqual(checksum, udp_checksum_of(corrected))
            self.assertTrue(model.fcs_good(corrected))

    def test_rfc1624_example(self):
        self.assertEqual(model.rfc1624_update(0xDD2F, [0x5555], [0x3285]), 0x0000)
        self.assertEqual(model.checksum_update(0xDD2F, [0x5555], [0x3285]), 0xFFFF)

    def test_zero_checksum_stays_zero(self):
        frame = udp_sync(checksum=False)
        stamped = model.ingress_stamp(frame, 0x7654321)
        self.assertIsNone(model.classify(stamped)["checksum"])
        self.assertEqual(stamped[40:42], b"\x00\x00")


class ResidenceTest(unittest.TestCase):
    def test_across_second_boundary(self):
        ingress = 4 * 999_999_990 + 2
        egress = 4 * 390 + 1
        self.assertEqual(model.residence_quarters(egress, ingress), 4 * 400 - 1)
        self.assertEqual(model.corrected(1 << 16, egress, ingress), (1 << 16) + ((4 * 400 - 1) << 14))

    def test_within_second(self):
        self.assertEqual(model.residence_quarters(4 * 1000, 4 * 600), 4 * 400)

    def test_arrival_conversion_wraps(self):
        stamp = ((0xFFFF << 2) | 1)
        reserved = model.arrival_reserved(5, 0, 3, stamp)
        self.assertEqual(reserved, (4 * 5 - (4 * 4 - 1)) % model.QUARTERS_PER_SECOND)
        reserved = model.arrival_reserved(2, 0, 0x10, 0x10 << 2)
        self.assertEqual(reserved, 8)
        reserved = model.arrival_reserved(1, 0, 0x20, (0x20 - 3) << 2)
        self.assertEqual(reserved, model.QUARTERS_PER_SECOND - 8)

    def test_arrival_rounds_time_of_day(self):
        self.assertEqual(model.tod_quarters(10, 0x1FFFFFFF), 40)
        self.assertEqual(model.tod_quarters(10, 0x20000000), 41)
        # 999,999,999.9375 ns rounds to a whole second, and the age brings it back into the second
        reserved = model.arrival_reserved(999_999_999, 0xF0000000, 0x100, (0x100 << 2) - 1)
        self.assertEqual(reserved, model.QUARTERS_PER_SECOND - 1)

    def test_residence_example(self):
        ingress = 4 * 999_999_800
        egress = 4 * ((999_999_800 + 1_000) % model.NS_PER_SECOND)
        self.assertEqual(model.residence_quarters(egress, ingress), 4 * 1_000)
        self.assertEqual(model.corrected(0, egress, ingress), (4 * 1_000) << 14)

    def test_departure_prediction(self):
        self.assertEqual(model.PAYLOAD_OFFSET_FINE, 131)
        # five blocks are 64 ns exactly
        self.assertEqual(model.block_distance_fine(5), 64 * 256)
        self.assertEqual(model.block_distance_fine(1), 3277)
        # pair at count 100.25 ns, block 5 later, time of day 1000 ns at count 90
        value = model.egress_reserved(4 * 100 + 1, 5, 90, 1000, 0)
        self.assertEqual(value, 4 * (1000 + 10 + 64) + 1 + 2)
        # the count wraps between the pair and the sample, and the time of day crosses a second
        value = model.egress_reserved(((0xFFFF << 2) | 3), 2, 3, 999_999_999, 0)
        # the pair lies 3.25 ns before the sample, so payload bit 0 leaves 22.74 ns after it, at 21.74 ns
        self.assertEqual(value, 87)

    def test_correction_through_both_directions(self):
        frame = udp_sync(correction=-5 << 16)
        ingress = 4 * 999_999_999 + 3
        stamped = model.ingress_stamp(frame, ingress)
        corrected = model.egress_correct(stamped, 4 * 2 + 1)
        offsets = model.classify(corrected)
        correction = int.from_bytes(corrected[offsets["correction"]:offsets["correction"] + 8], "big", signed=True)
        self.assertEqual(correction, (-5 << 16) + ((4 * 3 - 2) << 14))
        self.assertEqual(corrected[offsets["reserved"]:offsets["reserved"] + 4], bytes(4))


class LaneTest(unittest.TestCase):
    def test_ethernet_lanes_with_skew(self):
        generator = random.Random(5)
        blocks = model.encode_stream(sample_frames(generator) * 4) + [model.idle_block()] * 3000
        spacing = 64
        words = model.ethernet_transmit(blocks, spacing)
        skewed = [[generator.randrange(1 << 64) for _ in range(skew)] + partition
                  for skew, partition in zip((0, 7, 3, 11), words)]
        received, bip_errors = model.ethernet_receive(skewed, spacing)
        self.assertEqual(bip_errors, 0)
        recovered = model.descramble_blocks(received)
        self.assertEqual(recovered[1:], blocks[1:len(recovered)])
        self.assertGreater(len(recovered), len(blocks) // 2)

    def test_bip_detects_error(self):
        generator = random.Random(6)
        blocks = model.encode_stream(sample_frames(generator)) + [model.idle_block()] * 4000
        words = model.ethernet_transmit(blocks, 64)
        words[2][200] ^= 1 << 17
        _, bip_errors = model.ethernet_receive(words, 64)
        self.assertEqual(bip_errors, 1)

    def test_otn_lanes_and_blocks(self):
        frames = [model.otn_frame(llm, llm, bytes([llm] * 64)) for llm in range(7, 30)]
        values = model.otn_blocks(frames)
        self.assertEqual(len(values), 510 * len(frames))
        self.assertEqual(model.otn_frames_from_blocks(values), frames)
        words = model.otn_transmit(frames)
        skewed = [[0] * skew + partition for skew, partition in zip((5, 0, 9, 2), words)]
        received = model.otn_receive(skewed)
        self.assertGreaterEqual(len(received), 1)
        first = frames.index(received[0])
        self.assertEqual(received, frames[first:first + len(received)])


class ClassifyTest(unittest.TestCase):
    def test_rules(self):
        self.assertIsNotNone(model.classify(udp_sync()))
        message = model.ptp_message(0, 1, length=34)
        header = model.ethernet_header(bytes(6), bytes(6), model.ETHERTYPE_PTP)
        self.assertIsNone(model.classify(model.pad_and_fcs(header + message)))
        message = model.ptp_message(8, 1)
        self.assertIsNone(model.classify(model.pad_and_fcs(header + message)))
        message = model.ptp_message(1, 1, version=1)
        self.assertIsNone(model.classify(model.pad_and_fcs(header + message)))


class CasesTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        here = os.path.dirname(os.path.abspath(__file__))
        committed = os.path.join(here, "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(here, "make_cases.py"), "--out", directory], check=True)
            names = sorted(os.listdir(directory))
            self.assertTrue(names)
            _, mismatch, errors = filecmp.cmpfiles(directory, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_cases_survive_both_directions(self):
        here = os.path.dirname(os.path.abspath(__file__))
        committed = os.path.join(here, "..", "tests", "cases")
        names = [build.__name__ + ".frames" for build in make_cases.CASES]
        self.assertTrue(names)
        for name in names:
            with open(os.path.join(committed, name)) as frames_file:
                frames = [line.split() for line in frames_file if not line.startswith("#")]
            with open(os.path.join(committed, name[:-7] + ".expect")) as expect_file:
                expects = [line.split() for line in expect_file if not line.startswith("#")]
            self.assertEqual(len(frames), len(expects))
            for (_, gap, text), expect in zip(frames, expects):
                frame = bytes.fromhex(text)
                kind, reserved, correction, checksum, good = (int(field) for field in expect)
                self.assertGreaterEqual(int(gap), 1)
                self.assertEqual(int(model.fcs_good(frame)), good)
                stamped = model.ingress_stamp(frame, 0x3B9AC9FF)
                out = model.egress_correct(stamped, 0x00000010)
                self.assertEqual(model.fcs_good(out), bool(good))
                if not kind:
                    self.assertEqual(out, frame)
                    continue
                self.assertEqual(out[reserved:reserved + 4], bytes(4))
                value = int.from_bytes(out[correction:correction + 8], "big", signed=True)
                before = int.from_bytes(frame[correction:correction + 8], "big", signed=True)
                self.assertEqual(value - before, (0x00000010 + model.QUARTERS_PER_SECOND - 0x3B9AC9FF) << 14)
                if checksum >= 0 and good:
                    self.assertEqual(int.from_bytes(out[checksum:checksum + 2], "big"), udp_checksum_of(out))


if __name__ == "__main__":
    unittest.main()
