#!/usr/bin/env python3
"""Seeds of the 96 slot LFSRs, written as the package rtl/slice/fie_seed_pkg.sv."""

import argparse
import functools
import pathlib
import sys

WIDTH = 31
MASK = (1 << WIDTH) - 1
PERIOD = MASK
SLOT_COUNT = 96
SPACING = PERIOD // SLOT_COUNT
# Offsets start half a spacing in: state 1 and the states near 2^29 and 2^30
# steps from it hold few ones, and the top byte then stays near zero for
# hundreds of thousands of cycles.
FIRST_OFFSET = SPACING // 2
EARLY_CYCLES = 1 << 16
EARLY_RATES = (1, 16)
EARLY_SPREAD = 4.0
STEPS_PER_CYCLE = 8
TOP_LSB = 23

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
PACKAGE_PATH = REPOSITORY / "rtl" / "slice" / "fie_seed_pkg.sv"


def step(state):
    feedback = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & MASK) | feedback


def advance_cycle(state):
    # The eight feedback bits of a cycle only read bits 30..20, which no
    # earlier step of the same cycle has written, so they come out in one go.
    feedback = ((state >> 23) ^ (state >> 20)) & 0xFF
    return ((state << STEPS_PER_CYCLE) & MASK) | feedback


def top_byte(state):
    return state >> TOP_LSB


def slot_number(slice_index, copy_in_slice, slot):
    return 24 * slice_index + 6 * copy_in_slice + slot


# GF(2) matrices are lists of 31 row masks: bit i of M*s is parity(M[i] & s)

def parity(value):
    return bin(value).count("1") & 1


def identity():
    return [1 << row for row in range(WIDTH)]


def step_matrix():
    rows = [(1 << 30) | (1 << 27)]
    rows += [1 << (row - 1) for row in range(1, WIDTH)]
    return rows


def apply(matrix, state):
    result = 0
    for row in range(WIDTH):
        result |= parity(matrix[row] & state) << row
    return result


def multiply(left, right):
    product = []
    for row_mask in left:
        row = 0
        column = 0
        while row_mask:
            if row_mask & 1:
                row ^= right[column]
            row_mask >>= 1
            column += 1
        product.append(row)
    return product


def power(matrix, exponent):
    result = identity()
    square = matrix
    while exponent:
        if exponent & 1:
            result = multiply(result, square)
        square = multiply(square, square)
        exponent >>= 1
    return result


STEP = step_matrix()
STEP_BACK = power(STEP, PERIOD - 1)
CYCLE = power(STEP, STEPS_PER_CYCLE)


def jump(state, steps):
    return apply(power(STEP, steps % PERIOD), state)


def rank(rows):
    pivots = {}
    for row in rows:
        while row:
            lead = row.bit_length() - 1
            if lead not in pivots:
                pivots[lead] = row
                break
            row ^= pivots[lead]
    return len(pivots)


# Independence of two slots' firing decisions

def top_rows(matrix):
    return matrix[TOP_LSB:WIDTH]


def decision_rows(matrix):
    """Top-byte functionals of a slot whose seed is matrix * 1, in a cycle and one cycle later."""
    return top_rows(matrix), top_rows(multiply(CYCLE, matrix))


def pair_independent(rows_a, rows_b):
    now_a, next_a = rows_a
    now_b, next_b = rows_b
    for first, second in ((now_a, now_b), (next_a, now_b), (now_a, next_b)):
        if rank(first + second) != 2 * len(first):
            return False
    return True


def candidates(nominal):
    """Offsets around nominal in the order +0, +1, -1, +2, -2, ... with their matrices."""
    base = power(STEP, nominal % PERIOD)
    yield nominal % PERIOD, base
    ahead = base
    behind = base
    distance = 1
    while True:
        ahead = multiply(STEP, ahead)
        yield (nominal + distance) % PERIOD, ahead
        behind = multiply(STEP_BACK, behind)
        yield (nominal - distance) % PERIOD, behind
        distance += 1


def nominal_offset(slot):
    return FIRST_OFFSET + slot * SPACING


def early_firing_even(seed):
    """The slot's decisions over its first EARLY_CYCLES cycles lie within EARLY_SPREAD deviations of rate/256."""
    counts = dict.fromkeys(EARLY_RATES, 0)
    state = seed
    for _ in range(EARLY_CYCLES):
        byte = top_byte(state)
        for rate in EARLY_RATES:
            counts[rate] += byte < rate
        state = advance_cycle(state)
    for rate, count in counts.items():
        probability = rate / 256
        expected = EARLY_CYCLES * probability
        spread = (EARLY_CYCLES * probability * (1 - probability)) ** 0.5
        if abs(count - expected) > EARLY_SPREAD * spread:
            return False
    return True


def choose_offsets(count=SLOT_COUNT):
    offsets = []
    chosen_rows = []
    for slot in range(count):
        for offset, matrix in candidates(nominal_offset(slot)):
            rows = decision_rows(matrix)
            if not all(pair_independent(rows, other) for other in chosen_rows):
                continue
            if early_firing_even(apply(matrix, 1)):
                break
        offsets.append(offset)
        chosen_rows.append(rows)
    return offsets


def seeds_from_offsets(offsets):
    return [jump(1, offset) for offset in offsets]


@functools.cache
def slot_seeds():
    return tuple(seeds_from_offsets(choose_offsets()))


# Package text

def package_text(seed_values):
    lines = [
        "// Generated by scripts/seeds.py, do not edit",
        "package fie_seed_pkg;",
        "",
        f"  localparam logic [30:0] SEED [0:{len(seed_values) - 1}] = '{{",
    ]
    for index, seed in enumerate(seed_values):
        if index % 24 == 0:
            lines.append(f"    // slice {index // 24}")
        separator = "," if index < len(seed_values) - 1 else ""
        lines.append(f"    31'h{seed:08x}{separator}")
    lines += [
        "  };",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="recompute and fail if the package differs")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    arguments = parser.parse_args()

    offsets = choose_offsets()
    seed_values = seeds_from_offsets(offsets)
    text = package_text(seed_values)

    print(" slot      nominal       offset  shift  seed")
    for slot, (offset, seed) in enumerate(zip(offsets, seed_values)):
        nominal = nominal_offset(slot)
        print(f"{slot:5d} {nominal:12d} {offset:12d} {offset - nominal:+6d}  {seed:08x}")

    if arguments.check:
        if not arguments.output.is_file():
            print(f"error: {arguments.output} is missing", file=sys.stderr)
            return 1
        if arguments.output.read_text() != text:
            print(f"error: {arguments.output} differs from the computed seeds",
                  file=sys.stderr)
            return 1
        print(f"{arguments.output} matches")
        return 0

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
