#!/usr/bin/env python3
"""Write the codec unit test's cases from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import bch  # noqa: E402


def line_case(data, positions, spare=()):
    beat0, beat1 = bch.flip_positions(*bch.beats(data), positions)
    for beat, column in spare:
        if beat == 0:
            beat0 ^= 1 << column
        else:
            beat1 ^= 1 << column
    syndrome = bch.syndrome(beat0, beat1)
    uncorrectable, roots = bch.locate(syndrome) if syndrome else (False, [])
    if len(set(positions)) <= bch.CORRECTABLE:
        assert not uncorrectable and roots == sorted(set(positions))
    elif len(positions) == bch.CORRECTABLE + 1:
        assert uncorrectable
    return f"L {beat0:070x} {beat1:070x} {syndrome:011x} {result_fields(uncorrectable, roots)}"


def syndrome_case(syndrome):
    uncorrectable, roots = bch.locate(syndrome)
    return f"S {syndrome:011x} {result_fields(uncorrectable, roots)}"


def positions_syndrome(positions):
    """syndrome word of errors at any positions of the full-length code"""
    word = (len(positions) & 1) << 40
    for position in positions:
        for field, j in enumerate((1, 3, 5, 7)):
            word ^= bch.gf_power(j * position) << (10 * field)
    return word


def result_fields(uncorrectable, roots):
    padded = roots + [0] * (4 - len(roots))
    return f"{int(uncorrectable)} {len(roots)} " + " ".join(f"{p:03x}" for p in padded)


def main(path, seed=2024):
    generator = random.Random(seed)
    spare = [(beat, column) for beat in (0, 1) for column in range(bch.COLUMNS)
             if bch.COLUMN_POSITIONS[beat][column] is None]
    cases = []

    # encoder
    for data in [0, (1 << 512) - 1, 1, 1 << 511] + [generator.getrandbits(512) for _ in range(200)]:
        cases.append(f"E {data:0128x} {bch.encode(data):011x}")

    # clean lines and spare columns
    for _ in range(40):
        cases.append(line_case(generator.getrandbits(512), []))
    for beat, column in spare:
        cases.append(line_case(generator.getrandbits(512), [], [(beat, column)]))

    # chosen positions: ends, check bits, the beat boundary
    chosen = [[0], [552], [0, 552], [40], [41], [296], [297], [0, 40, 41, 552], [5, 20, 21, 40],
              [20, 21], [296, 297], [551, 552], [0, 1, 2, 3], [549, 550, 551, 552], [0, 1, 551, 552],
              [0, 1, 2, 551, 552], [20, 21, 40, 41, 296]]
    for positions in chosen:
        cases.append(line_case(generator.getrandbits(512), positions))

    # random errors, some with spare columns flipped as well
    for count in (1, 2, 3, 4, 5):
        for trial in range(80):
            positions = generator.sample(range(bch.CODE_BITS), count)
            flipped = generator.sample(spare, trial % 3)
            cases.append(line_case(generator.getrandbits(512), positions, flipped))
    for check_count in (1, 2, 3, 4):
        for _ in range(20):
            positions = generator.sample(range(bch.CHECK_BITS), check_count)
            cases.append(line_case(generator.getrandbits(512), positions))

    # S1 = 0, where the solver skips a growth step and relies on its shifted correction term
    for count in (3, 4):
        made = 0
        while made < 20:
            positions = generator.sample(range(bch.CODE_BITS), count - 1)
            total = 0
            for position in positions:
                total ^= bch.gf_power(position)
            last = bch.LOG[total] if total else bch.ORDER
            if last < bch.CODE_BITS and last not in positions:
                cases.append(line_case(generator.getrandbits(512), positions + [last]))
                made += 1

    # beyond the code's reach the hardware must still agree with the model
    for _ in range(40):
        positions = generator.sample(range(bch.CODE_BITS), generator.randint(6, 12))
        cases.append(line_case(generator.getrandbits(512), positions))

    # syndromes straight to the corrector, some with roots past position 552
    for syndrome in [0, 1 << 40, (1 << 41) - 1] + [generator.getrandbits(41) for _ in range(100)]:
        cases.append(syndrome_case(syndrome))
    for positions in [[553], [555], [559], [560], [575], [600], [1022], [10, 560], [3, 4, 575],
                      [0, 300, 552, 553], [556, 557], [553, 554, 555, 556]]:
        syndrome = positions_syndrome(positions)
        assert bch.locate(syndrome)[0]
        cases.append(syndrome_case(syndrome))

    with open(path, "w") as output:
        output.write("\n".join(cases) + "\n")
    print(f"{len(cases)} cases written to {path}")


if __name__ == "__main__":
    main(sys.argv[1])
