#!/usr/bin/env python3
"""Reference model of the Jhelum-FSB sketch builder.

Beats are applied in acceptance order. Each block is counted into a fresh
copy of the sketch and a fresh heavy-hitter set, and its 389-beat stream is
produced when its marker is applied. The model keeps no timing: whether a
marker passed while an earlier one waited is given with the marker, and a
register write applies from the first marker that follows it in the order.
"""

import argparse
import sys
from dataclasses import dataclass, field

ROW_POLYS = (0x04C11DB7, 0x1EDC6F41, 0x741B8CD7)
FP_POLY = 0x0004820009
FP_WIDTH = 40
KEY_BITS = 128

ROWS = 3
BUCKETS = 512
BANKS = 8
HH_ENTRIES = 8
STREAM_BEATS = 389
FORMAT_VERSION = 1

PACKET_MAX = (1 << 24) - 1
BYTE_MAX = (1 << 40) - 1
COUNT_MAX = (1 << 32) - 1
LENGTH_MAX = (1 << 14) - 1

# Register map
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_BLOCKS_CLOSED = 0x008
ADDR_SEED_ROW0 = 0x010
ADDR_SEED_ROW1 = 0x014
ADDR_SEED_ROW2 = 0x018
ADDR_SEED_FP_LOW = 0x01C
ADDR_SEED_FP_HIGH = 0x020
ADDR_THRESHOLD_LOW = 0x024
ADDR_THRESHOLD_HIGH = 0x028

ID_VALUE = 0x46534201

RW_REGISTERS = {
    ADDR_SEED_ROW0: (0xFFFFFFFF, 0xFFFFFFFF),
    ADDR_SEED_ROW1: (0xFFFFFFFF, 0xFFFFFFFF),
    ADDR_SEED_ROW2: (0xFFFFFFFF, 0xFFFFFFFF),
    ADDR_SEED_FP_LOW: (0xFFFFFFFF, 0xFFFFFFFF),
    ADDR_SEED_FP_HIGH: (0x000000FF, 0x000000FF),
    ADDR_THRESHOLD_LOW: (0x00000000, 0xFFFFFFFF),
    ADDR_THRESHOLD_HIGH: (0x00000000, 0x000000FF),
}
RO_REGISTERS = (ADDR_ID, ADDR_STATUS, ADDR_BLOCKS_CLOSED)


# Hashing

def crc(key, width, poly, seed, bits=KEY_BITS):
    mask = (1 << width) - 1
    value = seed
    for bit in range(bits - 1, -1, -1):
        feedback = ((value >> (width - 1)) ^ (key >> bit)) & 1
        value = (value << 1) & mask
        if feedback:
            value ^= poly
    return value


class FastCrc:
    """Byte-wise form of crc() for 128-bit keys, equal to it bit for bit."""

    def __init__(self, width, poly):
        self.width = width
        self.mask = (1 << width) - 1
        self.table = []
        for byte in range(256):
            value = byte << (width - 8)
            for _ in range(8):
                if value >> (width - 1):
                    value = ((value << 1) & self.mask) ^ poly
                else:
                    value = (value << 1) & self.mask
            self.table.append(value)

    def __call__(self, key, seed):
        shift = self.width - 8
        value = seed
        for byte in key.to_bytes(KEY_BITS // 8, "big"):
            value = ((value << 8) & self.mask) ^ self.table[((value >> shift) ^ byte) & 0xFF]
        return value


ROW_CRCS = tuple(FastCrc(32, poly) for poly in ROW_POLYS)
FP_CRC = FastCrc(FP_WIDTH, FP_POLY)


@dataclass(frozen=True)
class Config:
    row_seeds: tuple = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF)
    fp_seed: int = 0xFFFFFFFFFF
    threshold: int = 0


def bucket_of(key, row, config):
    return ROW_CRCS[row](key, config.row_seeds[row]) & (BUCKETS - 1)


def bank_of(key, row, config):
    return bucket_of(key, row, config) & (BANKS - 1)


def fingerprint_of(key, config):
    return FP_CRC(key, config.fp_seed)


# Registers

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (reset, _) in RW_REGISTERS.items()}

    def write(self, address, data):
        """Returns pslverr."""
        if address in RW_REGISTERS:
            self.values[address] = data & RW_REGISTERS[address][1]
            return False
        return True

    def read(self, address, status=0, blocks_closed=0):
        """Returns (prdata, pslverr)."""
        if address in RW_REGISTERS:
            return self.values[address], False
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_STATUS:
            return status, False
        if address == ADDR_BLOCKS_CLOSED:
            return blocks_closed & 0xFFFFFFFF, False
        return 0, True

    def config(self):
        values = self.values
        return Config(
            row_seeds=(values[ADDR_SEED_ROW0], values[ADDR_SEED_ROW1], values[ADDR_SEED_ROW2]),
            fp_seed=(values[ADDR_SEED_FP_HIGH] << 32) | values[ADDR_SEED_FP_LOW],
            threshold=(values[ADDR_THRESHOLD_HIGH] << 32) | values[ADDR_THRESHOLD_LOW],
        )


# Sketch and heavy-hitter set of one block

@dataclass
class Entry:
    valid: bool = False
    fingerprint: int = 0
    packets: int = 0
    bytes: int = 0


@dataclass
class Lane:
    lane: int
    fingerprint: int
    packets: int
    bytes: int


@dataclass
class Block:
    config: Config
    packets: list = field(default_factory=lambda: [[0] * BUCKETS for _ in range(ROWS)])
    bytes: list = field(default_factory=lambda: [[0] * BUCKETS for _ in range(ROWS)])
    entries: list = field(default_factory=lambda: [Entry() for _ in range(HH_ENTRIES)])
    descriptors: int = 0


def track(entries, lanes, threshold):
    """Applies one beat's lanes to a heavy-hitter set, in place."""
    if len(lanes) == 2 and lanes[0].fingerprint == lanes[1].fingerprint:
        lanes = [lanes[1]]

    # Matches against the set as it stood before the beat
    matches = []
    for lane in lanes:
        found = None
        for index, entry in enumerate(entries):
            if entry.valid and entry.fingerprint == lane.fingerprint:
                found = index
                break
        matches.append(found)

    updated = [Entry(e.valid, e.fingerprint, e.packets, e.bytes) for e in entries]
    candidates = []
    for lane, found in zip(lanes, matches):
        if found is not None:
            updated[found] = Entry(True, lane.fingerprint, lane.packets, lane.bytes)
        elif lane.bytes >= threshold:
            candidates.append(lane)

    # Rank the updated set, invalid entries first
    ranks = sorted(
        range(HH_ENTRIES),
        key=lambda i: (updated[i].valid, updated[i].bytes if updated[i].valid else 0, i),
    )
    candidates.sort(key=lambda lane: (-lane.bytes, lane.lane))
    decided = list(updated)
    for position, lane in enumerate(candidates[:2]):
        target = ranks[position]
        entry = updated[target]
        if not entry.valid or lane.bytes > entry.bytes:
            decided[target] = Entry(True, lane.fingerprint, lane.packets, lane.bytes)

    entries[:] = decided


def count_beat(block, descriptors):
    """Counts one beat into a block. descriptors: list of (lane, key, length)."""
    config = block.config
    buckets = {lane: [bucket_of(key, row, config) for row in range(ROWS)] for lane, key, _ in descriptors}
    lengths = {lane: length for lane, _, length in descriptors}

    # Combine per row, then add with saturation
    for row in range(ROWS):
        updates = {}
        for lane, _, _ in descriptors:
            bucket = buckets[lane][row]
            packets, total = updates.get(bucket, (0, 0))
            updates[bucket] = (packets + 1, total + lengths[lane])
        for bucket, (packets, total) in updates.items():
            block.packets[row][bucket] = min(block.packets[row][bucket] + packets, PACKET_MAX)
            block.bytes[row][bucket] = min(block.bytes[row][bucket] + total, BYTE_MAX)

    block.descriptors = min(block.descriptors + len(descriptors), COUNT_MAX)

    lanes = []
    for lane, key, _ in descriptors:
        packets = min(block.packets[row][buckets[lane][row]] for row in range(ROWS))
        total = min(block.bytes[row][buckets[lane][row]] for row in range(ROWS))
        lanes.append(Lane(lane, fingerprint_of(key, config), packets, total))
    track(block.entries, lanes, config.threshold)
    return lanes


# Stream layout

def header_beat(block_id, block):
    config = block.config
    data = block_id & 0xFFFFFFFF
    data |= config.row_seeds[0] << 32
    data |= config.row_seeds[1] << 64
    data |= config.row_seeds[2] << 96
    data |= config.fp_seed << 128
    data |= config.threshold << 168
    data |= block.descriptors << 208
    data |= FORMAT_VERSION << 240
    return data


def entry_bits(entry):
    if not entry.valid:
        return 0
    return entry.bytes | (entry.packets << 40) | (entry.fingerprint << 64) | (1 << 104)


def stream_of(block_id, block):
    """Returns the block's stream as a list of (tdata, tlast)."""
    beats = [(header_beat(block_id, block), False)]
    for row in range(ROWS):
        for k in range(BUCKETS // 4):
            data = 0
            for j in range(4):
                bucket = 4 * k + j
                word = (block.packets[row][bucket] << 40) | block.bytes[row][bucket]
                data |= word << (64 * j)
            beats.append((data, False))
    for m in range(HH_ENTRIES // 2):
        data = entry_bits(block.entries[2 * m]) | (entry_bits(block.entries[2 * m + 1]) << 128)
        beats.append((data, m == HH_ENTRIES // 2 - 1))
    assert len(beats) == STREAM_BEATS
    return beats


# Whole block

class FsbModel:
    def __init__(self):
        self.registers = Registers()
        self.stream = []
        self.closed_ids = []
        self.core_reset()

    def core_reset(self):
        self.config = self.registers.config()
        self.block = Block(self.config)
        self.blocks_closed = 0
        self.markers = 0

    def apb_reset(self):
        self.registers.reset()

    def reset(self, core, apb):
        if apb:
            self.apb_reset()
        if core:
            self.core_reset()

    def write(self, address, data):
        return self.registers.write(address, data)

    def read(self, address, status=0):
        return self.registers.read(address, status, self.blocks_closed)

    def beat(self, lanes, key0=0, length0=0, key1=0, length1=0, close=False, block_id=0, held=False):
        """Applies one accepted beat. Returns the lanes' estimates."""
        descriptors = []
        if lanes & 1:
            descriptors.append((0, key0, length0 & LENGTH_MAX))
        if lanes & 2:
            descriptors.append((1, key1, length1 & LENGTH_MAX))
        estimates = count_beat(self.block, descriptors) if descriptors else []

        if close:
            self.stream.extend(stream_of(block_id, self.block))
            self.closed_ids.append(block_id)
            self.blocks_closed = (self.blocks_closed + 1) & 0xFFFFFFFF
            self.markers += 1
            if not held:
                self.config = self.registers.config()
            self.block = Block(self.config)
        else:
            assert not held, "only a marker can be held"
        return estimates


# Stimulus files
#
#   key <index> <hex>
#   beat <lanes> <key0> <len0> <key1> <len1> [close <block_id> [held]]
#   write <address> <data>
#   reset core|apb|both
#
# Keys in beats are indices into the key lines. Numbers are decimal unless
# they start with 0x.

def run_stimulus(lines, model=None):
    model = model or FsbModel()
    keys = {}
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        try:
            kind = words[0]
            if kind == "key":
                keys[int(words[1], 0)] = int(words[2], 16)
            elif kind == "beat":
                lanes, key0, length0, key1, length1 = (int(word, 0) for word in words[1:6])
                close = len(words) > 6 and words[6] == "close"
                block_id = int(words[7], 0) if close else 0
                held = close and len(words) > 8 and words[8] == "held"
                model.beat(lanes, keys[key0], length0, keys[key1], length1, close, block_id, held)
            elif kind == "write":
                model.write(int(words[1], 0), int(words[2], 0))
            elif kind == "reset":
                model.reset(words[1] in ("core", "both"), words[1] in ("apb", "both"))
            else:
                raise ValueError(f"unknown record {kind}")
        except (IndexError, KeyError, ValueError) as error:
            raise SystemExit(f"stimulus line {number}: {error}: {raw.rstrip()}")
    return model


def format_beat(data, last):
    return f"{int(last):01x}{data:064x}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Predicts the sketch stream of a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output", help="expected stream, one beat a line (default: stdout)")
    args = parser.parse_args(argv)

    with open(args.stimulus) as handle:
        model = run_stimulus(handle)
    text = "".join(format_beat(data, last) + "\n" for data, last in model.stream)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
