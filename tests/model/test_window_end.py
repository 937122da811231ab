from helpers import engine_with
from model import fie_model as fm

Entry = fm.Entry


def fault(fault_id, count=1, segment_index=900):
    return [Entry(fault_id, segment_index, number, fm.STUCK_AT_1) for number in range(count)]


def windows(engine, spacings):
    """strobe_sig now and after each spacing, with no segment; returns the records of each window."""
    marks = []
    sig_cycle = engine.cycle_count
    for spacing in [0] + spacings:
        sig_cycle += spacing
        while engine.cycle_count < sig_cycle:
            engine.cycle()
        marks.append(len(engine.written) + len(engine.writing))
        engine.cycle(strobe_valid=True, strobe_sig=True)
    while engine.writing:
        engine.cycle()
    marks.append(len(engine.written))
    return [[(record.copy, record.fault_id) for record in engine.written[first:last]]
            for first, last in zip(marks, marks[1:])]


def test_window_end_keeps_the_copy_being_loaded():
    # four faults of six entries take 24 cycles, from the 5th after strobe_sig on
    engine = engine_with({0: [entry for number in range(8) for entry in fault(0x10 + number, 6)]},
                         slot_count=6)
    found = windows(engine, [24, 60, 60])
    assert found[0] == [(0, 0x10), (1, 0x11), (2, 0x12), (3, 0x13)]
    assert found[1] == [(0, 0x14), (1, 0x15), (2, 0x16)]
    assert found[2] == [(3, 0x17)]
    assert found[3] == []
    assert engine.read_register(fm.SLICE_BASE + fm.DROP_COUNT) == 0


def test_kept_fault_has_every_slot():
    engine = engine_with({0: [entry for number in range(8) for entry in fault(0x20 + number, 6, 3)]},
                         slot_count=6)
    windows(engine, [24])
    while engine.cycle_count < engine.segment_ready_cycle:
        engine.cycle()
    output = engine.cycle(seg_valid=True, seg_index=3, seg_step=0, seg_data=[0] * fm.COPIES)
    assert output[:4] == [0, 0, 0, 0x3F]


def test_long_fault_meets_the_next_window_end():
    # a fault of 22 entries and seven of one, with strobe_sig 24 to 30 cycles apart
    for spacing in range(24, 31):
        queue = fault(0x30) + fault(0x31, 22) + [entry for number in range(7) for entry in fault(0x40 + number)]
        engine = engine_with({0: queue}, slot_count=6)
        found = windows(engine, [spacing, 80, 80, 80])
        recorded = [fault_id for window in found for _, fault_id in window]
        assert sorted(recorded) == [0x30, 0x31] + [0x40 + number for number in range(7)]
