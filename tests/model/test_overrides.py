import seeds
from helpers import close, engine_with, segment
from model import fie_model as fm

Entry = fm.Entry
ONES = (1 << 64) - 1


def test_stuck_at_0_within_duration():
    engine = engine_with({0: [Entry(1, 3, 5, fm.STUCK_AT_0, start=2, duration=3)]})
    for step in range(8):
        output = segment(engine, 3, step, ONES)
        expected = ONES & ~(1 << 5) if 2 <= step < 5 else ONES
        assert output[0] == expected, step
        assert output[1:] == [ONES] * 15
    assert segment(engine, 4, 3, ONES)[0] == ONES


def test_stuck_at_1_to_window_end():
    engine = engine_with({1: [Entry(2, 1023, 63, fm.STUCK_AT_1, start=4, duration=0)]})
    for step in (0, 3, 4, 5, 100, 65535):
        output = segment(engine, 1023, step, 0)
        assert output[4] == (1 << 63 if step >= 4 else 0), step
        assert output[:4] == [0] * 4 and output[5:] == [0] * 11


def test_single_flip_acts_once():
    engine = engine_with({0: [Entry(3, 3, 0, fm.SINGLE_FLIP, start=1, duration=0)]})
    data = 0x00F0
    assert segment(engine, 4, 1, data)[0] == data
    assert segment(engine, 3, 0, data)[0] == data
    assert segment(engine, 3, 1, data)[0] == data ^ 1
    assert segment(engine, 3, 1, data)[0] == data
    assert segment(engine, 3, 2, data)[0] == data


def test_stuck_at_1_wins_and_flip_follows():
    fault = [Entry(4, 9, 7, fm.STUCK_AT_0, start=0),
             Entry(4, 9, 7, fm.STUCK_AT_1, start=2, duration=2),
             Entry(4, 9, 7, fm.SINGLE_FLIP, start=3)]
    engine = engine_with({0: fault})
    bit = 1 << 7
    expected = {0: 0, 1: 0, 2: bit, 3: 0, 4: 0}
    for step, value in expected.items():
        assert segment(engine, 9, step, ONES)[0] & bit == value, step


def test_flips_on_one_bit_do_not_cancel():
    fault = [Entry(5, 9, 12, fm.SINGLE_FLIP, start=2),
             Entry(5, 9, 12, fm.SINGLE_FLIP, start=2)]
    engine = engine_with({0: fault})
    assert segment(engine, 9, 2, 0)[0] == 1 << 12


def test_inject_disable_blocks_every_model():
    fault = [Entry(6, 9, 1, fm.STUCK_AT_0), Entry(6, 9, 2, fm.STUCK_AT_1),
             Entry(6, 9, 3, fm.SINGLE_FLIP), Entry(6, 9, 4, fm.INTERMITTENT, rate=255)]
    engine = engine_with({2: fault})
    engine.write_register(fm.SLICE_BASE + 0x200 + fm.SLICE_CONFIG, 0)
    assert engine.read_register(fm.SLICE_BASE + 0x200 + fm.SLICE_CONFIG) == 0
    for step in range(5):
        assert segment(engine, 9, step, 0x1A)[8] == 0x1A
    records = close(engine)
    assert len(records) == 1 and not records[0].fired


def expected_decisions(seed, count):
    state = seed
    decisions = []
    for _ in range(count):
        decisions.append(seeds.top_byte(state))
        for _ in range(8):
            state = seeds.step(state)
    return decisions


def test_intermittent_follows_its_lfsr():
    # copy 1 of slice 2 is engine copy 9; its slot 0 is LFSR slot 54
    dummy = Entry(10, 900, 0, fm.STUCK_AT_0)
    fault = Entry(11, 7, 40, fm.INTERMITTENT, start=0, rate=128)
    engine = engine_with({2: [dummy, fault]})
    top_bytes = expected_decisions(seeds.slot_seeds()[54], 400)
    for number, top in enumerate(top_bytes):
        # bubbles must not advance the register
        if number % 7 == 3:
            engine.cycle(seg_index=7, seg_step=number)
        output = segment(engine, 7, number, 0)
        assert output[9] == ((1 << 40) if top < 128 else 0), number


def test_lfsr_runs_while_unloaded():
    # copy 2 of slice 3 is engine copy 14; its slot 1 is LFSR slot 85
    engine = engine_with({})
    for number in range(50):
        segment(engine, 1, number, 0)
    engine.write_register(fm.LOAD_SELECT, 3)
    for fault_id in (20, 21):
        engine.load(Entry(fault_id, 900, 0, fm.STUCK_AT_0))
    engine.load(Entry(22, 900, 0, fm.STUCK_AT_0))
    engine.load(Entry(22, 5, 9, fm.INTERMITTENT, rate=100))
    engine.write_register(fm.LOAD_COMMIT, 1)
    close(engine)

    top_bytes = expected_decisions(seeds.slot_seeds()[85], 250)
    for number in range(50, 250):
        output = segment(engine, 5, number, 0)
        assert output[14] == ((1 << 9) if top_bytes[number] < 100 else 0), number


def test_first_firing_step():
    engine = engine_with({0: [Entry(7, 3, 0, fm.STUCK_AT_0, start=6)]})
    for step in range(10):
        segment(engine, 2, step)
        segment(engine, 3, step)
    assert engine.copies[0].fired and engine.copies[0].fire_step == 6
