import math

import pytest

import seeds
from helpers import close, engine_with, segment
from model import fie_model as fm


def within_binomial(count, trials, rate):
    probability = rate / 256
    spread = math.sqrt(trials * probability * (1 - probability))
    return abs(count - trials * probability) <= 5 * spread + 1


@pytest.mark.parametrize("rate", [1, 16, 128, 255])
@pytest.mark.parametrize("slot", [0, 37, 95])
def test_decision_rate(rate, slot):
    trials = 1 << 17
    state = seeds.slot_seeds()[slot]
    count = 0
    for _ in range(trials):
        count += seeds.top_byte(state) < rate
        state = seeds.advance_cycle(state)
    assert within_binomial(count, trials, rate), count


@pytest.mark.parametrize("rate", [1, 16, 128, 255])
def test_engine_firing_rate(rate):
    trials = 12000
    fault = fm.Entry(0x80, 7, 21, fm.INTERMITTENT, start=0, duration=0, rate=rate)
    engine = engine_with({3: [fm.Entry(0x7F, 900, 0, fm.STUCK_AT_0), fault]})
    flips = 0
    for step in range(trials):
        output = segment(engine, 7, step)
        flips += output[13] >> 21 & 1
        assert output[13] & ~(1 << 21) == 0
    assert within_binomial(flips, trials, rate), flips
    assert close(engine)[1].fired


def test_rate_0_never_fires():
    fault = fm.Entry(0x90, 7, 5, fm.INTERMITTENT, start=0, duration=0, rate=0)
    engine = engine_with({1: [fault]})
    for step in range(8000):
        assert segment(engine, 7, step, 0)[4] == 0
    assert not close(engine)[0].fired


def test_full_period_probability():
    # Over the whole period each top byte value comes 2^23 times, less the zero state.
    for rate in (1, 16, 128, 255):
        acting = rate * (1 << 23) - 1
        assert abs(acting / seeds.PERIOD - rate / 256) < 2 ** -23
