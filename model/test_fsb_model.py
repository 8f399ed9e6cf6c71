"""Self-test of the reference model: CRCs, counting, saturation and heavy hitters."""

import io
import random
import unittest
import zlib
from contextlib import redirect_stdout
from pathlib import Path
import tempfile

import fsb_model as m


def reflect(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def reflect_bytes(data):
    return bytes(reflect(byte, 8) for byte in data)


def entry(fingerprint, total, packets=1):
    return m.Entry(True, fingerprint, packets, total)


def lane(index, fingerprint, total, packets=1):
    return m.Lane(index, fingerprint, packets, total)


def search_key(predicate, seed=1):
    generator = random.Random(seed)
    for _ in range(200000):
        key = generator.getrandbits(128)
        if predicate(key):
            return key
    raise AssertionError("no key found")


class CrcTest(unittest.TestCase):
    CHECK = b"123456789"

    def check_value(self, width, poly, seed):
        return m.crc(int.from_bytes(self.CHECK, "big"), width, poly, seed, bits=8 * len(self.CHECK))

    def test_crc32_mpeg2(self):
        self.assertEqual(self.check_value(32, 0x04C11DB7, 0xFFFFFFFF), 0x0376E6E7)

    def test_crc32_bzip2(self):
        self.assertEqual(self.check_value(32, 0x04C11DB7, 0xFFFFFFFF) ^ 0xFFFFFFFF, 0xFC891918)

    def test_crc32c_reflected(self):
        # CRC-32C is defined bit-reflected, so we feed reflected bytes and reflect the result.
        message = int.from_bytes(reflect_bytes(self.CHECK), "big")
        value = m.crc(message, 32, 0x1EDC6F41, 0xFFFFFFFF, bits=72)
        self.assertEqual(reflect(value, 32) ^ 0xFFFFFFFF, 0xE3069283)

    def test_crc40_gsm(self):
        self.assertEqual(self.check_value(40, m.FP_POLY, 0) ^ 0xFFFFFFFFFF, 0xD4164FC646)

    def test_crc32_against_zlib(self):
        generator = random.Random(7)
        for _ in range(50):
            data = generator.getrandbits(128).to_bytes(16, "big")
            message = int.from_bytes(reflect_bytes(data), "big")
            value = m.crc(message, 32, 0x04C11DB7, 0xFFFFFFFF)
            self.assertEqual(reflect(value, 32) ^ 0xFFFFFFFF, zlib.crc32(data))

    def test_fast_crc_matches(self):
        generator = random.Random(3)
        for _ in range(200):
            key = generator.getrandbits(128)
            for poly, fast in zip(m.ROW_POLYS, m.ROW_CRCS):
                seed = generator.getrandbits(32)
                self.assertEqual(fast(key, seed), m.crc(key, 32, poly, seed))
            seed = generator.getrandbits(40)
            self.assertEqual(m.FP_CRC(key, seed), m.crc(key, 40, m.FP_POLY, seed))

    def test_zero_key_zero_seed(self):
        self.assertEqual(m.crc(0, 32, m.ROW_POLYS[0], 0), 0)
        self.assertEqual(m.crc(1, 32, m.ROW_POLYS[0], 0), m.ROW_POLYS[0])

    def test_bucket_and_bank(self):
        key = 0x0123456789ABCDEF0011223344556677
        config = m.Config()
        value = m.crc(key, 32, m.ROW_POLYS[1], config.row_seeds[1])
        self.assertEqual(m.bucket_of(key, 1, config), value & 0x1FF)
        self.assertEqual(m.bank_of(key, 1, config), value & 0x7)


class CountingTest(unittest.TestCase):
    def setUp(self):
        self.config = m.Config()
        self.key = 0x11112222333344445555666677778888

    def buckets(self, key):
        return [m.bucket_of(key, row, self.config) for row in range(m.ROWS)]

    def test_single_descriptor(self):
        block = m.Block(self.config)
        lanes = m.count_beat(block, [(0, self.key, 100)])
        for row, bucket in enumerate(self.buckets(self.key)):
            self.assertEqual(block.packets[row][bucket], 1)
            self.assertEqual(block.bytes[row][bucket], 100)
        self.assertEqual((lanes[0].packets, lanes[0].bytes), (1, 100))
        self.assertEqual(block.descriptors, 1)

    def test_length_zero_counts_a_packet(self):
        block = m.Block(self.config)
        lanes = m.count_beat(block, [(1, self.key, 0)])
        self.assertEqual((lanes[0].packets, lanes[0].bytes), (1, 0))

    def test_same_key_both_lanes_combines(self):
        block = m.Block(self.config)
        lanes = m.count_beat(block, [(0, self.key, 100), (1, self.key, 250)])
        for row, bucket in enumerate(self.buckets(self.key)):
            self.assertEqual(block.packets[row][bucket], 2)
            self.assertEqual(block.bytes[row][bucket], 350)
        self.assertEqual([(x.packets, x.bytes) for x in lanes], [(2, 350), (2, 350)])

    def test_shared_bucket_in_one_row_only(self):
        first = self.buckets(self.key)
        other = search_key(lambda k: (lambda b: b[0] == first[0] and b[1] != first[1] and b[2] != first[2])(self.buckets(k)))
        block = m.Block(self.config)
        lanes = m.count_beat(block, [(0, self.key, 100), (1, other, 200)])
        self.assertEqual(block.packets[0][first[0]], 2)
        self.assertEqual(block.bytes[0][first[0]], 300)
        self.assertEqual(block.packets[1][first[1]], 1)
        self.assertEqual([(x.packets, x.bytes) for x in lanes], [(1, 100), (1, 200)])

    def test_minima_from_different_rows(self):
        block = m.Block(self.config)
        b0, b1, b2 = self.buckets(self.key)
        block.packets[0][b0], block.bytes[0][b0] = 5, 9000
        block.packets[1][b1], block.bytes[1][b1] = 9, 700
        block.packets[2][b2], block.bytes[2][b2] = 7, 800
        lanes = m.count_beat(block, [(0, self.key, 64)])
        self.assertEqual((lanes[0].packets, lanes[0].bytes), (6, 764))

    def test_packet_count_saturates(self):
        block = m.Block(self.config)
        for row, bucket in enumerate(self.buckets(self.key)):
            block.packets[row][bucket] = m.PACKET_MAX - 1
        lanes = m.count_beat(block, [(0, self.key, 1), (1, self.key, 1)])
        for row, bucket in enumerate(self.buckets(self.key)):
            self.assertEqual(block.packets[row][bucket], 0xFFFFFF)
        self.assertEqual(lanes[1].packets, 0xFFFFFF)
        m.count_beat(block, [(0, self.key, 1)])
        self.assertEqual(block.packets[0][self.buckets(self.key)[0]], 0xFFFFFF)

    def test_byte_count_saturates(self):
        block = m.Block(self.config)
        for row, bucket in enumerate(self.buckets(self.key)):
            block.bytes[row][bucket] = m.BYTE_MAX - 100
        lanes = m.count_beat(block, [(0, self.key, 16383), (1, self.key, 16383)])
        for row, bucket in enumerate(self.buckets(self.key)):
            self.assertEqual(block.bytes[row][bucket], 0xFFFFFFFFFF)
        self.assertEqual(lanes[0].bytes, 0xFFFFFFFFFF)

    def test_descriptor_count_saturates(self):
        block = m.Block(self.config)
        block.descriptors = m.COUNT_MAX - 1
        m.count_beat(block, [(0, self.key, 1), (1, self.key + 1, 1)])
        self.assertEqual(block.descriptors, 0xFFFFFFFF)
        header = m.header_beat(0, block)
        self.assertEqual((header >> 208) & 0xFFFFFFFF, 0xFFFFFFFF)

    def test_saturated_bucket_in_stream(self):
        block = m.Block(self.config)
        bucket = self.buckets(self.key)[2]
        block.packets[2][bucket] = m.PACKET_MAX
        block.bytes[2][bucket] = m.BYTE_MAX
        beats = m.stream_of(0, block)
        word = (beats[257 + bucket // 4][0] >> (64 * (bucket % 4))) & ((1 << 64) - 1)
        self.assertEqual(word, (1 << 64) - 1)


class HeavyHitterTest(unittest.TestCase):
    def full_table(self, totals):
        return [entry(0x100 + index, total) for index, total in enumerate(totals)]

    def test_worked_example_new_flow_replaces_updated_entry(self):
        # Flow A at 1,000 bytes is the smallest; A (+64) and a new B (1,500) arrive together.
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        flow_a, flow_b = 0x103, 0xB0B
        m.track(table, [lane(0, flow_a, 1064, 2), lane(1, flow_b, 1500)], threshold=0)
        self.assertEqual(table[3], entry(flow_b, 1500))
        self.assertNotIn(flow_a, [e.fingerprint for e in table])

    def test_updated_entry_that_is_not_smallest_stays(self):
        table = self.full_table([3000, 1010, 4000, 1000, 5000, 6000, 7000, 8000])
        flow_a, flow_b = 0x103, 0xB0B
        m.track(table, [lane(0, flow_a, 1064, 2), lane(1, flow_b, 1500)], threshold=0)
        self.assertEqual(table[3], entry(flow_a, 1064, 2))
        self.assertEqual(table[1], entry(flow_b, 1500))

    def test_new_flow_not_above_updated_entry(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        m.track(table, [lane(0, 0x103, 1600, 2), lane(1, 0xB0B, 1500)], threshold=0)
        self.assertEqual(table[3], entry(0x103, 1600, 2))
        self.assertNotIn(0xB0B, [e.fingerprint for e in table])

    def test_two_lanes_both_admitting(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        m.track(table, [lane(0, 0xA, 2600), lane(1, 0xB, 2700)], threshold=0)
        # Lane 1 is larger, so it takes rank 0 (index 3) and lane 0 takes rank 1 (index 1).
        self.assertEqual(table[3], entry(0xB, 2700))
        self.assertEqual(table[1], entry(0xA, 2600))

    def test_second_candidate_loses_to_rank_one(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        m.track(table, [lane(0, 0xA, 2500), lane(1, 0xB, 2700)], threshold=0)
        self.assertEqual(table[3], entry(0xB, 2700))
        self.assertEqual(table[1], entry(0x101, 2500))

    def test_candidate_tie_lane_zero_first(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        m.track(table, [lane(0, 0xA, 2600, 3), lane(1, 0xB, 2600, 4)], threshold=0)
        self.assertEqual(table[3], entry(0xA, 2600, 3))
        self.assertEqual(table[1], entry(0xB, 2600, 4))

    def test_entry_tie_lower_index_ranks_first(self):
        table = self.full_table([3000, 1000, 4000, 1000, 5000, 6000, 7000, 8000])
        m.track(table, [lane(0, 0xA, 1200), lane(1, 0xB, 1100)], threshold=0)
        self.assertEqual(table[1], entry(0xA, 1200))
        self.assertEqual(table[3], entry(0xB, 1100))

    def test_equal_estimate_does_not_replace(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        before = list(table)
        m.track(table, [lane(1, 0xB, 1000)], threshold=0)
        self.assertEqual(table, before)

    def test_threshold(self):
        table = [m.Entry() for _ in range(8)]
        m.track(table, [lane(0, 0xA, 499), lane(1, 0xB, 500)], threshold=500)
        self.assertEqual(table[0], entry(0xB, 500))
        self.assertFalse(any(e.valid for e in table[1:]))

    def test_match_ignores_threshold(self):
        table = [entry(0xA, 100)] + [m.Entry() for _ in range(7)]
        m.track(table, [lane(0, 0xA, 150, 2)], threshold=10000)
        self.assertEqual(table[0], entry(0xA, 150, 2))

    def test_empty_table_fills_lowest_indices(self):
        table = [m.Entry() for _ in range(8)]
        m.track(table, [lane(0, 0xA, 10), lane(1, 0xB, 20)], threshold=0)
        self.assertEqual(table[0], entry(0xB, 20))
        self.assertEqual(table[1], entry(0xA, 10))

    def test_invalid_entries_rank_before_valid(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        table[6] = m.Entry()
        m.track(table, [lane(0, 0xA, 900), lane(1, 0xB, 1100)], threshold=0)
        self.assertEqual(table[6], entry(0xB, 1100))
        self.assertEqual(table[3], entry(0x103, 1000))

    def test_one_fingerprint_on_both_lanes(self):
        table = [m.Entry() for _ in range(8)]
        m.track(table, [lane(0, 0xA, 40, 1), lane(1, 0xA, 40, 2)], threshold=0)
        self.assertEqual(table[0], entry(0xA, 40, 2))
        self.assertFalse(any(e.valid for e in table[1:]))

    def test_both_lanes_match(self):
        table = self.full_table([3000, 2500, 4000, 1000, 5000, 6000, 7000, 8000])
        m.track(table, [lane(0, 0x103, 1100), lane(1, 0x106, 7100)], threshold=0)
        self.assertEqual(table[3], entry(0x103, 1100))
        self.assertEqual(table[6], entry(0x106, 7100))

    def test_match_and_new_flow_against_old_table(self):
        # Lane 0 matches entry 0; lane 1 is new and must not see lane 0 as its match.
        table = [entry(0xA, 100)] + [m.Entry() for _ in range(7)]
        m.track(table, [lane(0, 0xA, 120), lane(1, 0xB, 90)], threshold=0)
        self.assertEqual(table[0], entry(0xA, 120))
        self.assertEqual(table[1], entry(0xB, 90))


class BlockTest(unittest.TestCase):
    def test_stream_layout(self):
        model = m.FsbModel()
        key = 0x000102030405060708090A0B0C0D0E0F
        model.beat(1, key, 1500, close=True, block_id=0xCAFE0001)
        beats = model.stream
        self.assertEqual(len(beats), m.STREAM_BEATS)
        header, last = beats[0]
        self.assertFalse(last)
        self.assertEqual(header & 0xFFFFFFFF, 0xCAFE0001)
        self.assertEqual((header >> 32) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual((header >> 128) & 0xFFFFFFFFFF, 0xFFFFFFFFFF)
        self.assertEqual((header >> 168) & 0xFFFFFFFFFF, 0)
        self.assertEqual((header >> 208) & 0xFFFFFFFF, 1)
        self.assertEqual((header >> 240) & 0xFF, 1)
        self.assertEqual(header >> 248, 0)
        config = m.Config()
        for row in range(m.ROWS):
            bucket = m.bucket_of(key, row, config)
            data = beats[1 + 128 * row + bucket // 4][0]
            word = (data >> (64 * (bucket % 4))) & ((1 << 64) - 1)
            self.assertEqual(word, (1 << 40) | 1500)
        fingerprint = m.fingerprint_of(key, config)
        self.assertEqual(beats[385][0], 1500 | (1 << 40) | (fingerprint << 64) | (1 << 104))
        self.assertEqual([last for _, last in beats[385:]], [False, False, False, True])

    def test_marker_beat_belongs_to_closing_block(self):
        model = m.FsbModel()
        model.beat(3, 5, 10, 6, 20, close=True, block_id=1)
        self.assertEqual((model.stream[0][0] >> 208) & 0xFFFFFFFF, 2)

    def test_set_used_again_starts_empty(self):
        model = m.FsbModel()
        model.beat(1, 0xAA, 100, close=True, block_id=1)
        model.beat(1, 0xBB, 200, close=True, block_id=2)
        model.beat(0, close=True, block_id=3)
        third = model.stream[2 * m.STREAM_BEATS:]
        self.assertEqual((third[0][0] >> 208) & 0xFFFFFFFF, 0)
        self.assertTrue(all(data == 0 for data, _ in third[1:]))

    def test_write_applies_from_next_marker(self):
        model = m.FsbModel()
        model.beat(1, 0xAA, 100)
        model.write(m.ADDR_SEED_ROW0, 0x12345678)
        model.write(m.ADDR_THRESHOLD_HIGH, 0x1AB)
        model.beat(1, 0xAA, 100, close=True, block_id=1)
        model.beat(1, 0xAA, 100, close=True, block_id=2)
        first, second = model.stream[0][0], model.stream[m.STREAM_BEATS][0]
        self.assertEqual((first >> 32) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual((second >> 32) & 0xFFFFFFFF, 0x12345678)
        self.assertEqual((second >> 168) & 0xFFFFFFFFFF, 0xAB << 32)

    def test_held_marker_keeps_configuration(self):
        model = m.FsbModel()
        model.beat(0, close=True, block_id=1)
        model.write(m.ADDR_SEED_ROW1, 0x0BADF00D)
        model.beat(0, close=True, block_id=2, held=True)
        model.beat(0, close=True, block_id=3)
        model.beat(0, close=True, block_id=4)
        seeds = [(model.stream[i * m.STREAM_BEATS][0] >> 64) & 0xFFFFFFFF for i in range(4)]
        self.assertEqual(seeds, [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x0BADF00D])

    def test_core_reset_loads_registers(self):
        model = m.FsbModel()
        model.write(m.ADDR_SEED_ROW2, 0x11)
        model.beat(1, 0xAA, 100)
        model.reset(core=True, apb=False)
        model.beat(0, close=True, block_id=9)
        header = model.stream[0][0]
        self.assertEqual((header >> 96) & 0xFFFFFFFF, 0x11)
        self.assertEqual((header >> 208) & 0xFFFFFFFF, 0)

    def test_apb_reset_applies_at_next_marker(self):
        model = m.FsbModel()
        model.write(m.ADDR_SEED_ROW2, 0x11)
        model.beat(0, close=True, block_id=1)
        model.reset(core=False, apb=True)
        model.beat(0, close=True, block_id=2)
        model.beat(0, close=True, block_id=3)
        seeds = [(model.stream[i * m.STREAM_BEATS][0] >> 96) & 0xFFFFFFFF for i in range(3)]
        self.assertEqual(seeds, [0xFFFFFFFF, 0x11, 0xFFFFFFFF])


class RegisterTest(unittest.TestCase):
    def test_reset_values_and_masks(self):
        registers = m.Registers()
        self.assertEqual(registers.read(m.ADDR_ID), (0x46534201, False))
        self.assertEqual(registers.read(m.ADDR_SEED_FP_HIGH), (0xFF, False))
        self.assertEqual(registers.read(m.ADDR_THRESHOLD_LOW), (0, False))
        self.assertFalse(registers.write(m.ADDR_SEED_FP_HIGH, 0xFFFFFF12))
        self.assertEqual(registers.read(m.ADDR_SEED_FP_HIGH), (0x12, False))

    def test_errors(self):
        registers = m.Registers()
        self.assertTrue(registers.write(m.ADDR_ID, 1))
        self.assertTrue(registers.write(0x00C, 1))
        self.assertEqual(registers.read(0x00C), (0, True))
        self.assertEqual(registers.read(0x011), (0, True))
        self.assertEqual(registers.read(m.ADDR_ID), (0x46534201, False))


class CommandLineTest(unittest.TestCase):
    def test_stimulus_file(self):
        text = "\n".join([
            "key 0 0x1234",
            "key 1 0xabcd",
            "write 0x24 0x10",
            "beat 3 0 64 1 16383",
            "beat 0 0 0 0 0 close 0x7",
            "beat 1 1 0 0 0 close 0x8",
        ])
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "stimulus.txt"
            path.write_text(text + "\n")
            output = io.StringIO()
            with redirect_stdout(output):
                m.main([str(path)])
        lines = output.getvalue().splitlines()
        self.assertEqual(len(lines), 2 * m.STREAM_BEATS)
        self.assertTrue(all(len(line) == 65 for line in lines))
        self.assertEqual(lines[388][0], "1")
        self.assertEqual(int(lines[0], 16) & 0xFFFFFFFF, 7)
        self.assertEqual((int(lines[389], 16) >> 168) & 0xFFFFFFFFFF, 0x10)


if __name__ == "__main__":
    unittest.main()
