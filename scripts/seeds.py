#!/usr/bin/env python3
"""Seeds of the slot LFSRs, written as the package rtl/slice/fie_seed_pkg.sv."""

import argparse
import bisect
import functools
import pathlib
import sys

WIDTH = 31
MASK = (1 << WIDTH) - 1
PERIOD = MASK
STEPS_PER_CYCLE = 8
TOP_LSB = 23

# The table holds six slots per copy, the most that SLOTS allows, so a build
# with fewer slots uses the first SLOTS seeds of each copy's six.
SLICES = 4
COPIES_PER_SLICE = 4
SLOTS_MAX = 6
SLOT_COUNT = SLICES * COPIES_PER_SLICE * SLOTS_MAX
SPACING = PERIOD // SLOT_COUNT
FIRST_OFFSET = SPACING // 2

# A state with SPARSE_ONES ones or fewer starts a stretch in which the register
# stays nearly empty, because each one spreads only through the taps, and a
# slot then fires well above its rate for hundreds of cycles. Such states lie
# near state 1 and near many offsets of the form m * 2^k, odd multiples of 2^25
# among them, so every seed keeps CLEARANCE steps from them on both sides: no
# slot starts in such a stretch or meets one in its first 4,096 cycles.
SPARSE_ONES = 4
CLEARANCE = 1 << 15
SEARCH_REACH = 1 << 18

# early firing
EARLY_DECISIONS = (256, 4096, 65536)
EARLY_RATES = (1, 16)
EARLY_SPREAD = 4.0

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
    return (slice_index * COPIES_PER_SLICE + copy_in_slice) * SLOTS_MAX + slot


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


def nominal_offset(slot):
    return FIRST_OFFSET + slot * SPACING


# Output stream
#
# Bit p of a stream is bit 30 - p of its first state for p below 31, and
# from there on the bit that the register shifts in at step p - 30. The state
# after t steps is then bits t to t + 30, its top byte is bits t to t + 7 with
# bit t as the MSB, and the n-th decision reads the byte at bit 8n.

def stream(state, length):
    bits = int(format(state, "031b")[::-1], 2)
    known = WIDTH

    # Bit q is bit q - 31 XOR bit q - 28, and squaring the polynomial gives
    # the same rule at distances 31 * 2^j and 28 * 2^j, so each pass extends
    # the stream by 28 * 2^j bits at once.
    while known < length:
        scale = 0
        while WIDTH << (scale + 1) <= known:
            scale += 1
        block = 28 << scale
        new = (bits >> (known - (WIDTH << scale))) ^ (bits >> (known - block))
        bits |= (new & ((1 << block) - 1)) << known
        known += block
    return bits & ((1 << length) - 1)


def sparse_steps(bits, states):
    """Steps t < states after which the state holds SPARSE_ONES ones or fewer."""
    # Bit-sliced sum of the 31 bits of every state at once
    total = [0] * WIDTH.bit_length()
    for position in range(WIDTH):
        carry = bits >> position
        for level, value in enumerate(total):
            total[level] = value ^ carry
            carry &= value

    above = 0
    equal = (1 << states) - 1
    for level in reversed(range(len(total))):
        if SPARSE_ONES >> level & 1:
            equal &= total[level]
        else:
            above |= equal & total[level]
            equal &= ~total[level]
    sparse = ~above & ((1 << states) - 1)

    steps = []
    while sparse:
        lowest = sparse & -sparse
        steps.append(lowest.bit_length() - 1)
        sparse ^= lowest
    return steps


# Early firing

def reversed_byte(value):
    return int(format(value, "08b")[::-1], 2)


# Stream bytes come out LSB first, so the tables look up the reversed byte.
FIRES = {rate: bytes(int(reversed_byte(value) < rate) for value in range(256))
         for rate in EARLY_RATES}


def firing_from_stream(bits, first):
    """Firings at each early rate within each early horizon, reading from stream bit first."""
    decisions = EARLY_DECISIONS[-1]
    octets = ((bits >> first) & ((1 << (8 * decisions)) - 1)).to_bytes(decisions, "little")
    return {(horizon, rate): octets[:horizon].translate(FIRES[rate]).count(1)
            for horizon in EARLY_DECISIONS for rate in EARLY_RATES}


def firing_counts(seed):
    return firing_from_stream(stream(seed, 8 * EARLY_DECISIONS[-1]), 0)


def deviation(count, decisions, rate):
    probability = rate / 256
    expected = decisions * probability
    spread = (decisions * probability * (1 - probability)) ** 0.5
    return (count - expected) / spread


def even(counts):
    return all(abs(deviation(count, decisions, rate)) <= EARLY_SPREAD
               for (decisions, rate), count in counts.items())


def early_firing_even(seed):
    return even(firing_counts(seed))


# Offset search

class Neighbourhood:
    """The stream from SEARCH_REACH + CLEARANCE steps before a nominal offset."""

    def __init__(self, nominal):
        self.origin = SEARCH_REACH + CLEARANCE
        states = 2 * self.origin + 1
        length = states + 8 * EARLY_DECISIONS[-1] + WIDTH
        self.bits = stream(jump(1, nominal - self.origin), length)
        self.sparse = sparse_steps(self.bits, states)

    def clear(self, shift):
        position = self.origin + shift
        nearest = bisect.bisect_left(self.sparse, position - CLEARANCE)
        return nearest == len(self.sparse) or self.sparse[nearest] > position + CLEARANCE

    def firing(self, shift):
        return firing_from_stream(self.bits, self.origin + shift)


def search_shifts():
    """Shifts from the nominal offset in the order +0, +1, -1, +2, -2, ..."""
    yield 0
    for distance in range(1, SEARCH_REACH + 1):
        yield distance
        yield -distance


def place(nominal, chosen_rows):
    around = Neighbourhood(nominal)
    for shift in search_shifts():
        if not around.clear(shift) or not even(around.firing(shift)):
            continue
        offset = (nominal + shift) % PERIOD
        rows = decision_rows(power(STEP, offset))
        if all(pair_independent(rows, other) for other in chosen_rows):
            return offset, rows
    raise RuntimeError(f"no seed within {SEARCH_REACH} steps of offset {nominal}")


@functools.cache
def choose_offsets():
    offsets = []
    chosen_rows = []
    for slot in range(SLOT_COUNT):
        offset, rows = place(nominal_offset(slot), chosen_rows)
        offsets.append(offset)
        chosen_rows.append(rows)
    return tuple(offsets)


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
