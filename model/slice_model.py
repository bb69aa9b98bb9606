#!/usr/bin/env python3
"""Behavioural model of one Bauska-LLC slice, and the writer of tests/cases.

The model follows the rules of Bauska-LLC interface, sections Cache
behaviour, Ordering, Line code and Tags (outcomes, victim choice, tree PLRU,
miss queue, tag and line errors), one message at a time and without timing.
Run it with no arguments to rewrite the testbench's input files.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bch  # noqa: E402

SETS = 1024
WAYS = 8
MISS_QUEUE = 16

READ, WRITE, FILL = 0, 1, 2
RDATA, MISS, WB, RETRY, WACK = 0, 1, 2, 3, 4
INVALID, CLEAN, DIRTY, PENDING = 0, 1, 3, 4

MASK32 = 0xFFFFFFFF


def memory_word(line, k):
    """word k (0 to 15) of the memory's first copy of a line; the bench has the same function"""
    x = (line * 0x9E3779B1 + (k + 1) * 0x85EBCA6B) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    return x


def memory_line(line):
    value = 0
    for k in range(16):
        value |= memory_word(line, k) << (32 * k)
    return value


def split(address):
    line = (address >> 8) & 0xFFFFFFFF
    return line, line & (SETS - 1), line >> 10


def line_address(tag, set_index):
    return ((tag << 10) | set_index) << 8


class Way:
    def __init__(self):
        self.state = INVALID
        self.tag = 0
        self.data = 0
        self.pending_id = None
        self.tag_errors = 0
        self.line_errors = []


class Slice:
    """One slice. Responses are tuples (opcode, id, address, data, err)."""

    def __init__(self):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.waiting = []
        self.memory = {}
        self.counters = dict(corrected_lines=0, corrected_bits=0, uncorrectable_lines=0,
                             tag_corrections=0, tag_uncorrectable=0, last_uncorrectable=0)

    # tree PLRU
    def plru_way(self, set_index):
        b = self.plru[set_index]
        w2 = b & 1
        w1 = (b >> (1 + w2)) & 1
        w0 = (b >> (3 + 2 * w2 + w1)) & 1
        return (w2 << 2) | (w1 << 1) | w0

    def plru_use(self, set_index, way):
        w2, w1, w0 = (way >> 2) & 1, (way >> 1) & 1, way & 1
        b = self.plru[set_index]
        for bit, value in ((0, w2), (1 + w2, w1), (3 + 2 * w2 + w1, w0)):
            b = (b & ~(1 << bit)) | ((value ^ 1) << bit)
        self.plru[set_index] = b

    def victim(self, set_index):
        ways = self.sets[set_index]
        for number, way in enumerate(ways):
            if way.state == INVALID:
                return number
        choice = self.plru_way(set_index)
        if ways[choice].state != PENDING:
            return choice
        for number, way in enumerate(ways):
            if way.state != PENDING:
                return number
        return None

    def read_memory(self, line):
        return self.memory.get(line, memory_line(line))

    # lookup with tag SEC-DED
    def lookup(self, set_index, tag):
        lost = False
        for way in self.sets[set_index]:
            if way.tag_errors == 1:
                self.counters["tag_corrections"] += 1
            elif way.tag_errors >= 2:
                self.counters["tag_uncorrectable"] += 1
                way.state = INVALID
                lost = True
            way.tag_errors = 0
        hit = None
        pending = None
        for number, way in enumerate(self.sets[set_index]):
            if way.tag == tag and way.state in (CLEAN, DIRTY):
                hit = number
            if way.tag == tag and way.state == PENDING:
                pending = number
        return hit, pending, lost

    def read_line(self, set_index, number):
        """data and err of a read of a valid way, counting its line errors"""
        way = self.sets[set_index][number]
        wrong = len(way.line_errors)
        if wrong == 0:
            return way.data, 0
        if wrong <= 4:
            self.counters["corrected_lines"] += 1
            self.counters["corrected_bits"] += wrong
            way.line_errors = []
            return way.data, 0
        self.counters["uncorrectable_lines"] += 1
        self.counters["last_uncorrectable"] = (1 << 31) | (number << 10) | set_index
        data = way.data
        for position in way.line_errors:
            if position >= bch.CHECK_BITS:
                data ^= 1 << (position - bch.CHECK_BITS)
        return data, 1

    def waiting_count(self):
        pending = sum(1 for ways in self.sets for way in ways if way.state == PENDING)
        return pending + len(self.waiting)

    def request(self, opcode, ident, address, data=0):
        line, set_index, tag = split(address)
        address = line << 8
        ways = self.sets[set_index]
        if any(way.state == PENDING and way.tag == tag for way in ways):
            if self.waiting_count() >= MISS_QUEUE:
                return [(RETRY, ident, address, 0, 0)]
            self.waiting.append((opcode, ident, address, data))
            return []
        hit, _, lost = self.lookup(set_index, tag)
        if hit is not None:
            self.plru_use(set_index, hit)
            if opcode == READ:
                value, err = self.read_line(set_index, hit)
                return [(RDATA, ident, address, value, err)]
            ways[hit].data = data
            ways[hit].state = DIRTY
            ways[hit].line_errors = []
            return [(WACK, ident, address, 0, 0)]
        if opcode == READ and lost:
            return [(RDATA, ident, address, 0, 1)]
        if opcode == READ and self.waiting_count() >= MISS_QUEUE:
            return [(RETRY, ident, address, 0, 0)]
        number = self.victim(set_index)
        if number is None:
            return [(RETRY, ident, address, 0, 0)]
        way = ways[number]
        responses = []
        if way.state == DIRTY:
            victim_line = (way.tag << 10) | set_index
            self.memory[victim_line] = way.data
            responses.append((WB, ident, victim_line << 8, way.data, 0))
        way.tag = tag
        way.line_errors = []
        self.plru_use(set_index, number)
        if opcode == READ:
            way.state = PENDING
            way.pending_id = ident
            responses.append((MISS, ident, address, 0, 0))
        else:
            way.state = DIRTY
            way.data = data
            responses.append((WACK, ident, address, 0, 1 if lost else 0))
        return responses

    def fill(self, ident, address, data):
        line, set_index, tag = split(address)
        address = line << 8
        for number, way in enumerate(self.sets[set_index]):
            if way.state == PENDING and way.tag == tag and way.pending_id == ident:
                way.state = CLEAN
                way.data = data
                way.pending_id = None
                self.plru_use(set_index, number)
                responses = [(RDATA, ident, address, data, 0)]
                held = [entry for entry in self.waiting if split(entry[2])[0] == line]
                self.waiting = [entry for entry in self.waiting if split(entry[2])[0] != line]
                for entry in held:
                    responses += self.request(*entry)
                return responses
        return []

    def inject_line(self, address, positions):
        line, set_index, tag = split(address)
        for way in self.sets[set_index]:
            if way.tag == tag and way.state in (CLEAN, DIRTY):
                way.line_errors = list(positions)
                return True
        return False


# test inputs
HEADER = "// Generated by model/slice_model.py: do not edit. {what}\n"


def hex_width(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def write_lines(path, what, words, bits):
    with open(path, "w") as handle:
        handle.write(HEADER.format(what=what))
        for word in words:
            handle.write(hex_width(word, bits) + "\n")


def codec_vectors(generator):
    """data, check bits and both beats of a few lines, for the bench's own encoder"""
    words = []
    patterns = [0, (1 << 512) - 1, 1, 1 << 511]
    patterns += [generator.getrandbits(512) for _ in range(12)]
    for data in patterns:
        beat0, beat1 = bch.beats(data)
        word = data | (bch.encode(data) << 512) | (beat0 << 576) | (beat1 << 856)
        words.append(word)
    return words


def sequence(generator, count=320):
    """Requests sent one at a time, each after the previous one's final response.

    A READ that misses is answered by the bench with a FILL of the memory's
    copy at once, so the model sees the FILL right after the MISS.
    Word layout: op 1:0, id 15:8, address 63:24, data 575:64, then the
    expected WB flag 576, WB address 655:616, WB data 1167:656, final opcode
    1170:1168, final err 1171, MISS flag 1172, final data 1695:1184.
    """
    model = Slice()
    sets = [3, 77, 512, 1023]
    tags = {s: [generator.getrandbits(22) for _ in range(12)] for s in sets}
    words = []
    for n in range(count):
        set_index = generator.choice(sets)
        tag = generator.choice(tags[set_index][: 9 + (n // 80)])
        address = line_address(tag, set_index) | generator.getrandbits(8)
        opcode = WRITE if generator.random() < 0.45 else READ
        data = generator.getrandbits(512) if opcode == WRITE else 0
        ident = n & 0xFF
        responses = model.request(opcode, ident, address, data)
        if any(r[0] == MISS for r in responses):
            line = split(address)[0]
            responses += model.fill(ident, line << 8, model.read_memory(line))
        word = opcode | (ident << 8) | ((address & (2 ** 40 - 1)) << 24) | (data << 64)
        final = responses[-1]
        for r in responses:
            if r[0] == WB:
                word |= (1 << 576) | ((r[2] >> 8) << 624) | (r[3] << 656)
            if r[0] == MISS:
                word |= 1 << 1172
        word |= (final[0] << 1168) | (final[4] << 1171) | (final[3] << 1184)
        words.append(word)
    return words


def error_patterns(generator):
    """Flipped columns of a line and the outcome that the interface gives.

    Word layout: columns 8n+7:8n as {beat, column} in 12-bit fields from
    bit 0 (up to 8), count of flips 103:96, coded wrong bits 111:104,
    expected outcome 113:112 (0 clean, 1 corrected, 2 uncorrectable).
    """
    spare = [(beat, column) for beat in (0, 1) for column in range(bch.COLUMNS)
             if bch.COLUMN_POSITIONS[beat][column] is None]
    cases = []
    for wrong in (1, 2, 3, 4, 5):
        cases.append(generator.sample(range(bch.CODE_BITS), wrong))
    cases.append([0, 40])
    cases.append([21, 40, 41, 552])
    cases.append([0, 1, 2, 3, 20])
    cases.append([552, 551, 300, 41, 7])
    # four errors with S3 = S1^3, so the locator reaches degree 4 at step 2
    cases.append([7, 30, 207, 486])
    words = []
    for positions in cases:
        flips = [bch.POSITION_COLUMN[p] for p in positions]
        words.append(pack_flips(flips, len(positions)))
    for extra in ([], [5], [100, 480], [9, 230, 231, 232]):
        flips = [generator.choice(spare)] + [bch.POSITION_COLUMN[p] for p in extra]
        words.append(pack_flips(flips, len(extra)))
    return words


def pack_flips(flips, wrong):
    word = 0
    for n, (beat, column) in enumerate(flips):
        word |= ((beat << 11) | column) << (12 * n)
    outcome = 0 if wrong == 0 else (1 if wrong <= 4 else 2)
    return word | (len(flips) << 96) | (wrong << 104) | (outcome << 112)


def check_patterns(words):
    """decode every pattern with the codec and compare with the stated outcome"""
    generator = random.Random(7)
    for word in words:
        count = (word >> 96) & 0xFF
        outcome = (word >> 112) & 3
        data = generator.getrandbits(512)
        beat0, beat1 = bch.beats(data)
        read = [beat0, beat1]
        for n in range(count):
            field = (word >> (12 * n)) & 0xFFF
            read[field >> 11] ^= 1 << (field & 0x7FF)
        value, bits, uncorrectable = bch.decode(read[0], read[1])
        seen = 2 if uncorrectable else (1 if bits else 0)
        assert seen == outcome, (hex(word), seen, outcome)


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(root, exist_ok=True)
    generator = random.Random(2024)
    write_lines(os.path.join(root, "codec_vectors.hex"),
                "Line data 511:0, check bits 552:512, beat 0 855:576, beat 1 1135:856.",
                codec_vectors(generator), 1136)
    write_lines(os.path.join(root, "sequence.hex"),
                "One request a line with the responses that the model expects.",
                sequence(generator), 1696)
    patterns = error_patterns(generator)
    check_patterns(patterns)
    write_lines(os.path.join(root, "error_patterns.hex"),
                "Flipped eDRAM columns of a line with the outcome of its read.",
                patterns, 116)


if __name__ == "__main__":
    main()
