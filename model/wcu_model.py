#!/usr/bin/env python3
"""Bowfin-WCU reference model."""

import argparse
import random
import sys

SLICES = 4
LINES = 256
POSITIONS = 16
SLOTS = LINES * POSITIONS
DESCRIPTORS = 64
WEIGHTS_PER_SLICE = 32
ENTRIES_PER_BEAT = 16
STATUS_OVER_LENGTH = 1 << 4
BUFFER_WORDS = 256


def descriptor(base, length, tile=0):
    return (tile & 0xF) << 24 | (length & 0xFFF) << 12 | (base & 0xFFF)


def descriptor_fields(value):
    return value & 0xFFF, (value >> 12) & 0xFFF


def compact_group(values, bits):
    """Return the two (value, position) entries of a group and its illegal flag."""
    kept = [p for p in range(4) if bits >> p & 1]
    illegal = len(kept) > 2
    entries = [(values[p], p) for p in kept[:2]]

    # Fill missing survivors with zero at the lowest unset positions
    unset = [p for p in range(4) if not bits >> p & 1]
    while len(entries) < 2:
        entries.append((0, unset.pop(0)))
    entries.sort(key=lambda entry: entry[1])
    return entries, illegal


def compact_slice(values, mask):
    """Turn 32 weights and their mask bits into 16 entries."""
    entries = []
    illegal = False
    for group in range(8):
        group_entries, group_illegal = compact_group(values[4 * group:4 * group + 4], mask >> (4 * group) & 0xF)
        entries.extend(group_entries)
        illegal |= group_illegal
    return entries, illegal


def split_beat(data, mask):
    """Split a 2048-bit beat and its 128-bit mask word into per-slice weights and mask bits."""
    weights = [data >> (16 * i) & 0xFFFF for i in range(128)]
    return [(weights[32 * s:32 * s + 32], mask >> (32 * s) & 0xFFFFFFFF) for s in range(SLICES)]


class WcuModel:
    """Descriptor table, line store and error status as seen at the ports."""

    def __init__(self):
        self.descriptors = [None] * DESCRIPTORS
        self.status = 0

        # Entry per slice, line and position; None until written
        self.lines = [[[None] * POSITIONS for _ in range(SLICES)] for _ in range(LINES)]

    def write_descriptor(self, index, value):
        self.descriptors[index] = value & 0xFFFFFFF

    def read_descriptor(self, index):
        return self.descriptors[index]

    def read_status(self):
        return self.status

    def clear_status(self, bits):
        self.status &= ~bits & 0x1F

    def core_reset(self):
        self.status = 0

    def _write_slot(self, slot, per_slice):
        line, position = divmod(slot % SLOTS, POSITIONS)
        for s in range(SLICES):
            self.lines[line][s][position] = per_slice[s]

    def run_row(self, index, beats):
        """Apply one row of (data, mask) beats through descriptor index; return the lines it covers."""
        value = self.descriptors[index]
        if value is None:
            raise ValueError(f"descriptor {index} was never written")
        base, length = descriptor_fields(value)

        # Place every entry of every beat, or drop it past the length
        for beat, (data, mask) in enumerate(beats):
            per_slice = []
            for s, (values, bits) in enumerate(split_beat(data, mask)):
                entries, illegal = compact_slice(values, bits)
                per_slice.append(entries)
                if illegal:
                    self.status |= 1 << s
            for j in range(ENTRIES_PER_BEAT):
                offset = ENTRIES_PER_BEAT * beat + j
                if offset < length:
                    self._write_slot(base + offset, [per_slice[s][j] for s in range(SLICES)])
                else:
                    self.status |= STATUS_OVER_LENGTH

        # Pad the rest of the row
        for offset in range(ENTRIES_PER_BEAT * len(beats), length):
            self._write_slot(base + offset, [(0, 0)] * SLICES)

        return sorted({(base + offset) % SLOTS // POSITIONS for offset in range(length)})

    def line_word(self, line):
        """Return the 1152-bit fetch response of a line and the mask of its known positions."""
        word = 0
        known = 0
        for position in range(POSITIONS):
            if all(self.lines[line][s][position] is not None for s in range(SLICES)):
                known |= 1 << position
        for s in range(SLICES):
            for position in range(POSITIONS):
                entry = self.lines[line][s][position]
                if entry is None:
                    continue
                value, group_position = entry
                word |= value << (288 * s + 16 * position)
                word |= group_position << (288 * s + 256 + 2 * position)
        return word, known


class MaskStaging:
    """Two staging buffers that the mask port fills in turn and ingress drains in order."""

    def __init__(self):
        self.written = [0, 0]
        self.taken = [0, 0]
        self.closed = [False, False]
        self.write_buffer = 0
        self.words = []

    def reset(self):
        self.__init__()

    def _free_if_drained(self, buffer):
        if self.closed[buffer] and self.taken[buffer] == self.written[buffer]:
            self.written[buffer] = 0
            self.taken[buffer] = 0
            self.closed[buffer] = False

    def mask_ready(self):
        """The port is held only while the buffer in turn has closed and still holds untaken words."""
        return not self.closed[self.write_buffer]

    def untaken(self):
        return len(self.words)

    def write(self, word, last):
        if not self.mask_ready():
            raise ValueError("mask word written while mask_ready is low")
        buffer = self.write_buffer
        self.words.append((word, buffer))
        self.written[buffer] += 1

        # Close after mask_last or the 256th word
        if last or self.written[buffer] == BUFFER_WORDS:
            self.closed[buffer] = True
            self.write_buffer = 1 - buffer

    def pair(self):
        """Return the mask word of the next beat, or None when no word is waiting."""
        if not self.words:
            return None
        word, buffer = self.words.pop(0)
        self.taken[buffer] += 1
        self._free_if_drained(buffer)
        return word


def beat_from_slices(values, masks):
    """Build a beat from four lists of 32 weights and four 32-bit masks."""
    data = 0
    mask = 0
    for s in range(SLICES):
        for i, value in enumerate(values[s]):
            data |= (value & 0xFFFF) << (16 * (32 * s + i))
        mask |= (masks[s] & 0xFFFFFFFF) << (32 * s)
    return data, mask


def entry_of(word, s, position):
    value = word >> (288 * s + 16 * position) & 0xFFFF
    group_position = word >> (288 * s + 256 + 2 * position) & 0x3
    return value, group_position


def self_test():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        if got == expected:
            print(f"  ok    {name}")
        else:
            failures += 1
            print(f"  FAIL  {name}: got {got!r}, expected {expected!r}")

    # Check the group rules
    print("checking group rules")
    values = [0x11, 0x22, 0x33, 0x44]
    check("two survivors", compact_group(values, 0b0101), ([(0x11, 0), (0x33, 2)], False))
    check("two survivors high", compact_group(values, 0b1100), ([(0x33, 2), (0x44, 3)], False))
    check("three survivors keep lowest", compact_group(values, 0b1110), ([(0x22, 1), (0x33, 2)], True))
    check("four survivors", compact_group(values, 0b1111), ([(0x11, 0), (0x22, 1)], True))
    check("one survivor at 2", compact_group(values, 0b0100), ([(0, 0), (0x33, 2)], False))
    check("one survivor at 0", compact_group(values, 0b0001), ([(0x11, 0), (0, 1)], False))
    check("one survivor at 1", compact_group(values, 0b0010), ([(0, 0), (0x22, 1)], False))
    check("no survivor", compact_group(values, 0b0000), ([(0, 0), (0, 1)], False))

    # Check a slice beat keeps every group in its place
    print("checking slice beats")
    slice_values = list(range(0x100, 0x120))
    entries, illegal = compact_slice(slice_values, 0x8000_0003)
    check("beat entries", len(entries), 16)
    check("group 0", entries[0:2], [(0x100, 0), (0x101, 1)])
    check("group 1 empty", entries[2:4], [(0, 0), (0, 1)])
    check("group 7", entries[14:16], [(0, 0), (0x11F, 3)])
    check("beat legal", illegal, False)
    check("beat illegal", compact_slice(slice_values, 0x0000_0700)[1], True)

    # Check an aligned full row
    print("checking rows")
    model = WcuModel()
    model.write_descriptor(0, descriptor(base=32, length=32, tile=5))
    check("descriptor read", model.read_descriptor(0), descriptor(32, 32, 5))
    values = [[(s << 8) | i for i in range(32)] for s in range(SLICES)]
    beats = [beat_from_slices(values, [0x5555_5555] * 4), beat_from_slices(values, [0xAAAA_AAAA] * 4)]
    check("row lines", model.run_row(0, beats), [2, 3])
    word, known = model.line_word(2)
    check("line 2 known", known, 0xFFFF)
    check("slice 0 position 0", entry_of(word, 0, 0), (0x000, 0))
    check("slice 3 position 3", entry_of(word, 3, 3), (0x306, 2))
    word, known = model.line_word(3)
    check("slice 1 position 1 of second beat", entry_of(word, 1, 1), (0x103, 3))
    check("status clean", model.read_status(), 0)

    # Check a row that starts and ends inside a line keeps the other slots
    model.write_descriptor(1, descriptor(base=36, length=8))
    zero_values = [[0x7000 | i for i in range(32)] for _ in range(SLICES)]
    model.run_row(1, [beat_from_slices(zero_values, [0x3333_3333] * 4)])
    word, known = model.line_word(2)
    check("partial line known", known, 0xFFFF)
    check("slot before row kept", entry_of(word, 2, 3), (0x206, 2))
    check("first slot of row", entry_of(word, 2, 4), (0x7000, 0))
    check("last slot of row", entry_of(word, 2, 11), (0x700D, 1))
    check("slot after row kept", entry_of(word, 2, 12), (0x218, 0))
    check("short row sets over-length", model.read_status(), STATUS_OVER_LENGTH)
    model.clear_status(STATUS_OVER_LENGTH)
    check("status cleared", model.read_status(), 0)

    # Check padding and dropping
    model.write_descriptor(2, descriptor(base=100, length=40))
    model.run_row(2, [beat_from_slices(values, [0x5555_5555] * 4)])
    word, known = model.line_word(7)
    check("padded line known", known, 0xFFFF)
    check("pad slot", entry_of(word, 0, 4), (0, 0))
    word, known = model.line_word(8)
    check("pad line partial", known, 0x0FFF)
    check("long row not over-length", model.read_status(), 0)
    model.write_descriptor(3, descriptor(base=200, length=20))
    model.run_row(3, [beat_from_slices(values, [0x5555_5555] * 4)] * 2)
    word, known = model.line_word(13)
    check("dropped tail leaves slot unwritten", known, 0x0FFF)
    check("over-length flagged", model.read_status(), STATUS_OVER_LENGTH)

    # Check illegal groups flag their slice
    model.core_reset()
    check("core reset clears status", model.read_status(), 0)
    model.write_descriptor(4, descriptor(base=512, length=16))
    model.run_row(4, [beat_from_slices(values, [0, 0x0000_00F0, 0, 0x7000_0000])])
    check("illegal slices 1 and 3", model.read_status(), 0b01010)
    word, _ = model.line_word(32)
    check("illegal group keeps lowest two", entry_of(word, 1, 2), (0x104, 0))

    # Check a row wrapping past line 255
    model.write_descriptor(5, descriptor(base=4088, length=24))
    lines = model.run_row(5, [beat_from_slices(values, [0x5555_5555] * 4)] * 2)
    check("wrapped lines", lines, [0, 255])
    word, known = model.line_word(255)
    check("line 255 tail", known, 0xFF00)
    check("line 255 position 8", entry_of(word, 0, 8), (0x000, 0))
    word, known = model.line_word(0)
    check("line 0 head", known, 0xFFFF)
    check("line 0 position 0", entry_of(word, 0, 0), (0x010, 0))

    # Check the staging buffers: the open one takes words while the closed one drains
    print("checking mask staging")
    staging = MaskStaging()
    for number in range(BUFFER_WORDS):
        staging.write(number, False)
    check("first buffer closes at 256 words", staging.closed, [True, False])
    check("open buffer takes words while the first drains", staging.mask_ready(), True)
    for number in range(BUFFER_WORDS - 1):
        staging.write(BUFFER_WORDS + number, False)
    staging.write(2 * BUFFER_WORDS - 1, True)
    check("port held with both buffers closed", staging.mask_ready(), False)
    check("words paired in order", [staging.pair() for _ in range(3)], [0, 1, 2])
    check("port still held with words left", staging.mask_ready(), False)
    for _ in range(BUFFER_WORDS - 4):
        staging.pair()
    check("port held until the last word is paired", staging.mask_ready(), False)
    check("last word of the first buffer", staging.pair(), BUFFER_WORDS - 1)
    check("port free once the first buffer drains", staging.mask_ready(), True)
    check("second buffer still closed", staging.closed, [False, True])
    staging.write(1000, True)
    check("one-word buffer closes while the other drains", staging.mask_ready(), False)
    for _ in range(BUFFER_WORDS):
        staging.pair()
    check("port free after the second buffer drains", staging.mask_ready(), True)
    staging.write(1001, True)
    check("two mask_last words in a row fill both buffers", staging.mask_ready(), False)
    check("word of the first one-word buffer", staging.pair(), 1000)
    check("port free after a one-word buffer drains", staging.mask_ready(), True)
    check("word of the second one-word buffer", staging.pair(), 1001)
    check("nothing waiting", staging.pair(), None)
    staging.write(2000, False)
    check("ingress reads the open buffer", staging.pair(), 2000)
    staging.write(2001, True)
    check("closed after its last word", staging.closed, [True, False])
    check("last word paired", staging.pair(), 2001)
    check("buffer freed once drained", staging.closed, [False, False])
    staging.reset()
    check("reset empties the buffers", (staging.untaken(), staging.mask_ready()), (0, True))

    print(f"self-test {'PASS' if failures == 0 else 'FAIL'}: {failures} failures")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
