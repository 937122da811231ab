import functools
import random
import subprocess
import sys

import pytest

import seeds
from conftest import REPOSITORY

SCRIPT = REPOSITORY / "scripts" / "seeds.py"


def plain_rank(rows):
    rows = list(rows)
    rank = 0
    for bit in reversed(range(seeds.WIDTH)):
        pivot = next((row for row in rows if row >> bit & 1), None)
        if pivot is None:
            continue
        rows.remove(pivot)
        rows = [row ^ pivot if row >> bit & 1 else row for row in rows]
        rank += 1
    return rank


@functools.cache
def top_functionals(offset):
    matrix = seeds.power(seeds.STEP, offset % seeds.PERIOD)
    return tuple(matrix[23:31])


def independent(offset_a, offset_b):
    for shift_a, shift_b in ((0, 0), (8, 0), (0, 8)):
        rows = top_functionals((offset_a + shift_a) % seeds.PERIOD)
        rows += top_functionals((offset_b + shift_b) % seeds.PERIOD)
        if plain_rank(rows) != 16:
            return False
    return True


# LFSR stepping

def test_step_follows_polynomial():
    rng = random.Random(3)
    for _ in range(200):
        state = rng.randrange(1, 1 << 31)
        bits = [state >> position & 1 for position in range(31)]
        expected = sum(bit << (position + 1) for position, bit in enumerate(bits[:30]))
        expected |= bits[30] ^ bits[27]
        assert seeds.step(state) == expected


def test_cycle_is_eight_steps():
    rng = random.Random(4)
    for _ in range(200):
        state = rng.randrange(1, 1 << 31)
        stepped = state
        for _ in range(8):
            stepped = seeds.step(stepped)
        assert seeds.advance_cycle(state) == stepped
        assert seeds.apply(seeds.CYCLE, state) == stepped


def test_jump_matches_stepping():
    state = 0x1234567
    stepped = state
    for count in range(300):
        assert seeds.jump(state, count) == stepped
        stepped = seeds.step(stepped)


def test_maximal_length():
    # 2^31 - 1 is prime, so A^(2^31-1) = I with A != I gives the full period
    assert seeds.power(seeds.STEP, seeds.PERIOD) == seeds.identity()
    assert seeds.STEP != seeds.identity()
    assert seeds.multiply(seeds.STEP, seeds.power(seeds.STEP, seeds.PERIOD - 1)) == seeds.identity()


# Stream, sparse states and firing counts

@pytest.mark.parametrize("length", [31, 32, 59, 200, 1000, 5000])
def test_stream_matches_stepping(length):
    rng = random.Random(length)
    for _ in range(5):
        state = rng.randrange(1, 1 << 31)
        bits = seeds.stream(state, length)
        assert bits < 1 << length
        for step in range(length - 30):
            window = bits >> step & seeds.MASK
            assert int(format(window, "031b")[::-1], 2) == state, (length, step)
            state = seeds.step(state)


def test_sparse_steps_match_stepping():
    # The stretch passes 31'h00008081, 2^25 - 1 steps from state 1, at step 5,000.
    first = seeds.jump(1, (1 << 25) - 1 - 5000)
    states = 40000
    found = seeds.sparse_steps(seeds.stream(first, states + 30), states)
    expected = []
    state = first
    for step in range(states):
        if bin(state).count("1") <= seeds.SPARSE_ONES:
            expected.append(step)
        state = seeds.step(state)
    assert found == expected
    assert 5000 in found


def test_firing_counts_match_stepping():
    for seed in (seeds.slot_seeds()[7], 0x00008081):
        counts = dict.fromkeys(seeds.firing_counts(seed), 0)
        state = seed
        for decision in range(seeds.EARLY_DECISIONS[-1]):
            byte = seeds.top_byte(state)
            for horizon, rate in counts:
                counts[horizon, rate] += decision < horizon and byte < rate
            state = seeds.advance_cycle(state)
        assert counts == seeds.firing_counts(seed)


def test_early_check_rejects_sparse_states():
    for offset in (0, 1 << 29, 1 << 30, 3 << 29):
        state = seeds.jump(1, offset)
        assert bin(state).count("1") <= seeds.SPARSE_ONES
        assert not seeds.early_firing_even(state)


def test_early_check_rejects_state_near_2_to_25():
    # Slot 1's nominal point holds three ones. A slot starting there fires 47
    # times in its first 256 decisions at rate 16, 8 deviations above 16,
    # while over 65,536 decisions it stays within 4.
    assert seeds.jump(1, seeds.nominal_offset(1)) == 0x00008081
    counts = seeds.firing_counts(0x00008081)
    assert counts[256, 1] == 9
    assert counts[256, 16] == 47
    assert counts[4096, 1] == 25
    assert counts[4096, 16] == 316
    assert abs(seeds.deviation(counts[65536, 16], 65536, 16)) < seeds.EARLY_SPREAD
    assert not seeds.even(counts)


# Seeds

def test_seeds_distinct_and_nonzero():
    values = seeds.slot_seeds()
    assert len(values) == 96
    assert len(set(values)) == 96
    assert all(0 < value < 1 << 31 for value in values)


def test_offsets_spaced():
    offsets = seeds.choose_offsets()
    for slot, offset in enumerate(offsets):
        assert abs(offset - seeds.nominal_offset(slot)) <= seeds.SEARCH_REACH
        assert seeds.slot_seeds()[slot] == seeds.jump(1, offset)
    assert list(offsets) == sorted(offsets)
    assert seeds.SPACING == (2**31 - 1) // 96


def test_seeds_clear_of_sparse_states():
    for slot, seed in enumerate(seeds.slot_seeds()):
        state = seeds.jump(seed, -seeds.CLEARANCE)
        for step in range(2 * seeds.CLEARANCE + 1):
            assert bin(state).count("1") > seeds.SPARSE_ONES, (slot, step - seeds.CLEARANCE)
            state = seeds.step(state)


def test_seeds_fire_evenly():
    for slot, seed in enumerate(seeds.slot_seeds()):
        assert seeds.early_firing_even(seed), slot


def test_offsets_move_least():
    # No offset closer to its nominal point, in the search order, would do.
    offsets = seeds.choose_offsets()
    for slot in range(1, len(offsets)):
        nominal = seeds.nominal_offset(slot)
        around = seeds.Neighbourhood(nominal)
        for shift in seeds.search_shifts():
            if (nominal + shift) % seeds.PERIOD == offsets[slot]:
                break
            usable = around.clear(shift) and seeds.even(around.firing(shift))
            assert not usable or not all(independent(nominal + shift, other)
                                         for other in offsets[:slot]), (slot, shift)


def test_pairs_independent():
    offsets = seeds.choose_offsets()
    for first in range(len(offsets)):
        for second in range(first):
            assert independent(offsets[first], offsets[second]), (first, second)


def test_check_catches_dependent_pairs():
    # One cycle apart the top bytes coincide, one step apart they overlap.
    assert not independent(0, 8)
    assert not independent(0, 1)
    assert not seeds.pair_independent(seeds.decision_rows(seeds.power(seeds.STEP, 0)),
                                      seeds.decision_rows(seeds.power(seeds.STEP, 8)))

    # The uniform spacing alone has dependent pairs for x^31 + x^28 + 1.
    uniform = [slot * seeds.SPACING for slot in range(96)]
    dependent = [(first, second) for first in range(12) for second in range(first)
                 if not independent(uniform[first], uniform[second])]
    assert dependent


def test_dependent_pair_is_correlated():
    # Slots one cycle apart repeat each other's decisions, which the check must reject.
    state = seeds.slot_seeds()[5]
    lead = state
    lag = seeds.jump(state, 8)
    agree = 0
    for _ in range(1000):
        lead = seeds.advance_cycle(lead)
        agree += seeds.top_byte(lead) == seeds.top_byte(lag)
        lag = seeds.advance_cycle(lag)
    assert agree == 1000


# Package

def test_package_is_current():
    result = subprocess.run([sys.executable, str(SCRIPT), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_check_fails_on_edited_package(tmp_path):
    edited = tmp_path / "fie_seed_pkg.sv"
    text = seeds.package_text(seeds.slot_seeds())
    first = f"31'h{seeds.slot_seeds()[0]:08x}"
    other = f"31'h{seeds.slot_seeds()[0] ^ 1:08x}"
    assert first in text
    edited.write_text(text.replace(first, other, 1))
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--output", str(edited)],
                            capture_output=True, text=True)
    assert result.returncode != 0

    missing = tmp_path / "absent.sv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--output", str(missing)],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_package_format():
    text = (REPOSITORY / "rtl" / "slice" / "fie_seed_pkg.sv").read_text()
    lines = text.splitlines()
    assert "scripts/seeds.py" in lines[0] and "not edit" in lines[0]
    assert "package fie_seed_pkg;" in lines
    assert "localparam logic [30:0] SEED [0:95] = '{" in text
    values = [int(line.strip().rstrip(",")[4:], 16) for line in lines
              if line.strip().startswith("31'h")]
    assert tuple(values) == seeds.slot_seeds()


@pytest.mark.parametrize("slice_index, copy, slot, number",
                         [(0, 0, 0, 0), (0, 3, 5, 23), (1, 0, 0, 24), (3, 3, 5, 95), (2, 1, 3, 57)])
def test_slot_number(slice_index, copy, slot, number):
    assert seeds.slot_number(slice_index, copy, slot) == number
