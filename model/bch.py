#!/usr/bin/env python3
"""Reference model of the Bauska-LLC line code.

A 512-bit line is protected by a shortened binary BCH code over GF(2^10)
that corrects four errors and detects five. The decoder follows the RTL step
for step (binary inversionless Berlekamp-Massey, then a Chien search over
positions 0 to 552), so it agrees with the hardware on every syndrome, not
only on the patterns that the code guarantees.
"""

import random

FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
FIELD_POLYNOMIAL = 0x409
ORDER = FIELD_SIZE - 1

LINE_BITS = 512
BEAT_BITS = 256
COLUMNS = 280
CHECK_BITS = 41
CODE_BITS = 553
SLOTS = 24
CORRECTABLE = 4

# field tables
EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD_SIZE
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    EXP[_power + ORDER] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLYNOMIAL


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_power(exponent):
    """alpha ** exponent, for any integer exponent"""
    return EXP[exponent % ORDER]


def _polynomial_product(left, right):
    """product of two polynomials over GF(2^10), coefficient lists low first"""
    result = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            result[i + j] ^= gf_multiply(a, b)
    return result


def _generator():
    polynomial = [1, 1]
    for base in (1, 3, 5, 7):
        for k in range(FIELD_BITS):
            root = gf_power(base << k)
            polynomial = _polynomial_product(polynomial, [root, 1])
    value = 0
    for degree, coefficient in enumerate(polynomial):
        assert coefficient in (0, 1)
        value |= coefficient << degree
    return value


GENERATOR = _generator()


def _polynomial_remainder(value, divisor):
    divisor_degree = divisor.bit_length() - 1
    while value.bit_length() - 1 >= divisor_degree:
        value ^= divisor << (value.bit_length() - 1 - divisor_degree)
    return value


def encode(data):
    """41 check bits of a 512-bit line"""
    return _polynomial_remainder(data << CHECK_BITS, GENERATOR)


def codeword(data):
    """553-bit codeword: check bits at positions 0 to 40, data above"""
    return encode(data) | (data << CHECK_BITS)


# column map
def data_column(i):
    group, offset = divmod(i, 32)
    if offset < 11:
        return 35 * group + offset
    if offset < 22:
        return 35 * group + offset + 1
    return 35 * group + offset + 2


def slot_column(slot):
    return 35 * (slot // 3) + (11, 23, 34)[slot % 3]


def slot_position(beat, slot):
    """codeword position of a slot, or None for a spare column"""
    if beat == 0:
        return slot if slot < 21 else None
    return 21 + slot if slot < 20 else None


def column_positions(beat):
    """codeword position of each column of a beat, None for spare columns"""
    positions = [None] * COLUMNS
    for i in range(BEAT_BITS):
        positions[data_column(i)] = CHECK_BITS + BEAT_BITS * beat + i
    for slot in range(SLOTS):
        positions[slot_column(slot)] = slot_position(beat, slot)
    return positions


COLUMN_POSITIONS = (column_positions(0), column_positions(1))
POSITION_COLUMN = {}
for _beat in (0, 1):
    for _column, _position in enumerate(COLUMN_POSITIONS[_beat]):
        if _position is not None:
            POSITION_COLUMN[_position] = (_beat, _column)


def beats_of_codeword(word):
    """split a 553-bit codeword into two 280-bit beats, spare columns 0"""
    result = [0, 0]
    for position in range(CODE_BITS):
        if (word >> position) & 1:
            beat, column = POSITION_COLUMN[position]
            result[beat] |= 1 << column
    return result[0], result[1]


def beats(data):
    return beats_of_codeword(codeword(data))


def codeword_of_beats(beat0, beat1):
    word = 0
    for beat, value in ((0, beat0), (1, beat1)):
        for column, position in enumerate(COLUMN_POSITIONS[beat]):
            if position is not None and (value >> column) & 1:
                word |= 1 << position
    return word


def flip_positions(beat0, beat1, positions):
    """beats with the given codeword positions inverted"""
    result = [beat0, beat1]
    for position in positions:
        beat, column = POSITION_COLUMN[position]
        result[beat] ^= 1 << column
    return result[0], result[1]


# syndromes
def syndrome_of_codeword(word):
    """41-bit syndrome word: S1, S3, S5, S7 in 10-bit fields, parity in bit 40"""
    values = [0, 0, 0, 0]
    parity = 0
    for position in range(CODE_BITS):
        if (word >> position) & 1:
            parity ^= 1
            for field, j in enumerate((1, 3, 5, 7)):
                values[field] ^= gf_power(j * position)
    result = parity << 40
    for field, value in enumerate(values):
        result |= value << (10 * field)
    return result


def syndrome(beat0, beat1):
    return syndrome_of_codeword(codeword_of_beats(beat0, beat1))


# key equation
def solve(syndrome_word):
    """error locator coefficients 0 to 4 (scaled) and the register length L"""
    odd = [(syndrome_word >> (10 * field)) & 0x3FF for field in range(4)]
    s = [0] * 8
    s[1], s[3], s[5], s[7] = odd
    s[2] = gf_multiply(s[1], s[1])
    s[4] = gf_multiply(s[2], s[2])
    s[6] = gf_multiply(s[3], s[3])

    # The first step is taken at once: it only depends on S1.
    locator = [1, s[1], 0, 0, 0]
    if s[1]:
        correction = [0, 1, 0, 0]
        gamma = s[1]
        length = 1
    else:
        correction = [0, 0, 1, 0]
        gamma = 1
        length = 0

    for step in range(1, CORRECTABLE):
        delta = 0
        for i in range(5):
            index = 2 * step + 1 - i
            if index >= 1:
                delta ^= gf_multiply(locator[i], s[index])
        updated = [gf_multiply(gamma, locator[i]) for i in range(5)]
        for i in range(1, 4):
            updated[i + 1] ^= gf_multiply(delta, correction[i])
        if delta and length <= step:
            correction = [0] + locator[0:3]
            gamma = delta
            length = 2 * step + 1 - length
        else:
            correction = [0, 0] + correction[0:2]
        locator = updated
    return locator, length


def chien(locator):
    """positions 0 to 552 whose alpha^-p is a root of the locator, ascending"""
    roots = []
    for position in range(CODE_BITS):
        value = 0
        for k, coefficient in enumerate(locator):
            value ^= gf_multiply(coefficient, gf_power(-k * position))
        if value == 0:
            roots.append(position)
    return roots


def locate(syndrome_word):
    """(uncorrectable, wrong positions) as the corrector reports them"""
    locator, length = solve(syndrome_word)
    roots = chien(locator)
    parity = (syndrome_word >> 40) & 1
    uncorrectable = length > CORRECTABLE or len(roots) != length or (length & 1) != parity
    if uncorrectable:
        return True, []
    return False, roots


def decode(beat0, beat1):
    """(512-bit data, corrected bit count, uncorrectable) of a read line"""
    word = codeword_of_beats(beat0, beat1)
    syndrome_word = syndrome_of_codeword(word)
    if syndrome_word == 0:
        return word >> CHECK_BITS, 0, False
    uncorrectable, positions = locate(syndrome_word)
    if uncorrectable:
        return word >> CHECK_BITS, 0, True
    for position in positions:
        word ^= 1 << position
    return word >> CHECK_BITS, len(positions), False


def _self_check(trials=300, seed=1):
    generator = random.Random(seed)
    assert GENERATOR.bit_length() - 1 == CHECK_BITS
    assert _polynomial_remainder((1 << ORDER) | 1, GENERATOR) == 0
    assert sorted(POSITION_COLUMN) == list(range(CODE_BITS))
    assert COLUMN_POSITIONS[0].count(None) == 3 and COLUMN_POSITIONS[1].count(None) == 4
    assert COLUMN_POSITIONS[1][46] == 24
    spare = [(beat, column) for beat in (0, 1) for column in range(COLUMNS) if COLUMN_POSITIONS[beat][column] is None]

    for trial in range(trials):
        data = generator.getrandbits(LINE_BITS)
        beat0, beat1 = beats(data)
        assert syndrome(beat0, beat1) == 0
        assert decode(beat0, beat1) == (data, 0, False)

        count = trial % 6
        positions = generator.sample(range(CODE_BITS), count)
        if trial % 7 == 0 and count:
            positions[0] = (0, CODE_BITS - 1)[trial % 2]
            positions = list(set(positions))
            count = len(positions)
        read0, read1 = flip_positions(beat0, beat1, positions)
        beat, column = generator.choice(spare)
        if beat == 0:
            read0 ^= 1 << column
        else:
            read1 ^= 1 << column
        result = decode(read0, read1)
        if count <= CORRECTABLE:
            assert result == (data, count, False), (positions, result)
            if count:
                assert locate(syndrome(read0, read1)) == (False, sorted(positions))
        else:
            assert result[2], positions
    return trials


if __name__ == "__main__":
    count = _self_check()
    print(f"generator 0x{GENERATOR:011x}, degree {GENERATOR.bit_length() - 1}")
    print(f"{count} lines encoded, decoded with 0 to 5 errors")
    print(f"{count} passed, 0 failed")
