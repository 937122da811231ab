import pytest

from helpers import close, engine_with, segment, strobe
from model import fie_model as fm

Entry = fm.Entry


def fault(fault_id, count=1, segment_index=900):
    return [Entry(fault_id, segment_index, number, fm.STUCK_AT_1) for number in range(count)]


def holders(engine, slice_index=0):
    return [copy.fault_id for copy in engine.slices[slice_index].copies]


def test_round_robin_from_copy_0():
    engine = engine_with({0: fault(0xA) + fault(0xB)})
    assert holders(engine) == [0xA, 0xB, None, None]

    # committed during the window, so it waits for the next refill
    engine.write_register(fm.LOAD_SELECT, 0)
    for fault_id in (0xC, 0xD, 0xE, 0xF, 0x10):
        for entry in fault(fault_id):
            engine.load(entry)
    engine.write_register(fm.LOAD_COMMIT, 1)
    assert holders(engine) == [0xA, 0xB, None, None]

    records = close(engine)
    assert [(record.copy, record.fault_id) for record in records] == [(0, 0xA), (1, 0xB)]
    assert holders(engine) == [0xE, 0xF, 0xC, 0xD]

    records = close(engine)
    assert [(record.copy, record.fault_id) for record in records] == \
        [(0, 0xE), (1, 0xF), (2, 0xC), (3, 0xD)]
    assert holders(engine) == [None, None, 0x10, None]

    records = close(engine)
    assert [(record.copy, record.fault_id) for record in records] == [(2, 0x10)]
    assert holders(engine) == [None] * 4
    assert close(engine) == []


def test_fault_longer_than_slots_drops():
    engine = engine_with({1: fault(0x21, 4, segment_index=3) + fault(0x22, 2)}, slot_count=2)
    assert engine.read_register(fm.SLICE_BASE + 0x100 + fm.DROP_COUNT) == 2
    assert engine.read_register(fm.SLICE_BASE + 0x100 + fm.SLOT_COUNT) == 2
    assert holders(engine, 1) == [0x21, 0x22, None, None]
    assert engine.last_refill_entries == 6

    # only bits 0 and 1 were loaded
    assert segment(engine, 3, 0)[4] == 0b11
    records = close(engine)
    assert [record.dropped for record in records] == [True, False]


@pytest.mark.parametrize("slot_count", [2, 3, 4, 5, 6])
def test_fault_of_exactly_slots_entries(slot_count):
    engine = engine_with({0: fault(0x30, slot_count, segment_index=3)}, slot_count=slot_count)
    assert segment(engine, 3, 0)[0] == (1 << slot_count) - 1
    assert engine.read_register(fm.SLICE_BASE + fm.DROP_COUNT) == 0
    assert not close(engine)[0].dropped


@pytest.mark.parametrize("slot_count", [1, 7])
def test_slots_out_of_range(slot_count):
    with pytest.raises(ValueError):
        fm.Engine(slot_count)


def test_new_fault_needs_an_idle_copy():
    faults = [fault(fault_id) for fault_id in (1, 2, 3, 4, 5)]
    engine = engine_with({0: [entry for item in faults for entry in item]})
    assert holders(engine) == [1, 2, 3, 4]
    assert engine.last_refill_entries == 4
    assert engine.read_register(fm.SLICE_BASE + fm.SLICE_STATUS) >> 9 & 0x1FF == 1


def test_refill_changes_to_committed_bank():
    engine = engine_with({}, start=False)
    engine.write_register(fm.LOAD_SELECT, 2)
    for entry in fault(0x41, 2):
        engine.load(entry)
    engine.write_register(fm.LOAD_COMMIT, 1)
    status = engine.read_register(fm.SLICE_BASE + 0x200)
    assert status >> 18 & 1 == 1 and status >> 19 & 1 == 0

    for entry in fault(0x42) + fault(0x43, 3):
        engine.load(entry)
    engine.write_register(fm.LOAD_COMMIT, 1)
    status = engine.read_register(fm.SLICE_BASE + 0x200)
    assert status >> 18 & 1 == 0 and status >> 19 & 1 == 1

    # no open fill bank, so this entry waits in the load buffer
    engine.load(Entry(0x44, 900, 0, fm.STUCK_AT_0))
    assert engine.slices[2].fill == []

    engine.write_register(fm.START, 1)
    assert holders(engine, 2) == [0x41, 0x42, 0x43, None]
    assert engine.slices[2].fill == [Entry(0x44, 900, 0, fm.STUCK_AT_0)]
    assert engine.read_register(fm.SLICE_BASE + 0x200) >> 18 & 1 == 1


def test_bank_limit():
    engine = engine_with({}, start=False)
    for number in range(fm.BANK_DEPTH):
        engine.load(Entry(number, 0, 0, 0))
    assert engine.read_register(fm.LOAD_COUNT) == 256
    with pytest.raises(fm.ProtocolError):
        engine.load(Entry(0, 0, 0, 0))


def test_start_restarts_late_check():
    # START begins a new window for the late check, and the model's refill
    # ends in the cycle it starts, so steps seen before START make no slot late.
    engine = engine_with({})
    for step in range(6):
        segment(engine, 1, step)
        strobe(engine)
    engine.write_register(fm.LOAD_SELECT, 0)
    engine.load(Entry(0x51, 900, 0, fm.STUCK_AT_0, start=5))
    engine.load(Entry(0x52, 900, 0, fm.STUCK_AT_0, start=6))
    engine.load(Entry(0x52, 900, 1, fm.STUCK_AT_0, start=2))
    engine.load(Entry(0x53, 900, 0, fm.STUCK_AT_0, start=6))
    engine.write_register(fm.LOAD_COMMIT, 1)
    engine.write_register(fm.START, 1)
    records = close(engine)
    assert [record.late for record in records] == [False, False, False]
    assert engine.seen_step is None or engine.seen_step < 5


def test_no_late_after_window_end():
    engine = engine_with({0: fault(0x61)})
    for step in range(30):
        segment(engine, 1, step)
    engine.write_register(fm.LOAD_SELECT, 0)
    engine.load(Entry(0x62, 900, 0, fm.STUCK_AT_0, start=0))
    engine.write_register(fm.LOAD_COMMIT, 1)
    close(engine)
    assert not close(engine)[0].late


def test_start_retires_without_records():
    engine = engine_with({0: fault(0x71), 3: fault(0x72)})
    segment(engine, 1, 0)
    engine.write_register(fm.START, 1)
    assert close(engine) == []
