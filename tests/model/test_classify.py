from helpers import close, engine_with, segment, strobe
from model import fie_model as fm

Entry = fm.Entry
ALARM = 0x0001_0000
FUNCTIONAL = 0x0000_0001


def four_faults(start=0):
    return {0: [Entry(0x100 + copy, 1, copy, fm.STUCK_AT_1, start=start) for copy in range(4)]}


def run(engine, steps, mismatches, signatures, segment_steps=None):
    """mismatches maps step to {copy: difference}."""
    for step in range(steps):
        if segment_steps is None or step in segment_steps:
            segment(engine, 1, step)
        strobe(engine, golden=0x5A5A_0000 + step, differences=mismatches.get(step))
    return close(engine, golden=0x1234_5678, differences=signatures)


def test_each_class():
    engine = engine_with(four_faults())
    mismatches = {2: {1: FUNCTIONAL << 3}, 4: {1: ALARM << 15, 2: FUNCTIONAL << 15},
                  5: {4: ALARM, 5: FUNCTIONAL}}
    records = run(engine, 10, mismatches, signatures={2: 1 << 31, 3: 1})
    assert [record.copy for record in records] == [0, 1, 2, 3]
    assert [record.fault_id for record in records] == [0x100, 0x101, 0x102, 0x103]

    safe, detected, residual, latent = records
    assert safe == fm.Record(0x100, 0, fm.SAFE, fired=True)
    assert detected == fm.Record(0x101, 1, fm.DETECTED, first_mismatch=2, latency=4,
                                 fired=True, functional=True, alarm=True)
    assert residual == fm.Record(0x102, 2, fm.RESIDUAL, first_mismatch=4, fired=True,
                                 functional=True, signature=True)
    assert latent == fm.Record(0x103, 3, fm.LATENT, fired=True, signature=True)
    assert [engine.read_register(fm.CLASS_COUNT + code) for code in range(4)] == [1, 1, 1, 1]
    assert engine.read_register(fm.HISTOGRAM + 4) == 1
    assert sum(engine.read_register(fm.HISTOGRAM + number) for number in range(32)) == 1


def test_alarm_with_equal_signature_and_functional():
    engine = engine_with(four_faults())
    mismatches = {3: {0: ALARM | FUNCTIONAL}}
    records = run(engine, 6, mismatches, signatures={0: 0x10})
    assert records[0].classification == fm.DETECTED
    assert records[0].signature and records[0].functional and records[0].alarm


def test_latency_needs_firing_first():
    # the faults fire at step 5; copy 0's alarm comes before that
    engine = engine_with(four_faults(start=5))
    mismatches = {3: {0: ALARM}, 5: {1: ALARM}, 9: {2: ALARM}}
    records = run(engine, 12, mismatches, signatures={})
    assert [record.latency for record in records[:3]] == [fm.NO_STEP, 0, 4]
    assert [record.first_mismatch for record in records] == [3, 5, 9, fm.NO_STEP]
    assert engine.observer.histogram[0] == 1 and engine.observer.histogram[4] == 1


def test_unfired_fault_has_no_latency():
    engine = engine_with({0: [Entry(0x200, 1, 0, fm.STUCK_AT_0, start=50)]})
    records = run(engine, 8, {2: {0: ALARM}}, signatures={})
    assert records[0].classification == fm.DETECTED
    assert not records[0].fired and records[0].latency == fm.NO_STEP
    assert sum(engine.observer.histogram) == 0


def test_histogram_shift_and_last_bin():
    engine = engine_with(four_faults())
    engine.write_register(fm.OBS_CONTROL, 1 << 8)
    assert engine.read_register(fm.OBS_CONTROL) == 1 << 8
    mismatches = {3: {0: ALARM}, 40: {1: ALARM}, 69: {2: ALARM}}
    records = run(engine, 70, mismatches, signatures={})
    assert [record.latency for record in records[:3]] == [3, 40, 69]
    histogram = [engine.read_register(fm.HISTOGRAM + number) for number in range(32)]
    assert histogram[1] == 1 and histogram[20] == 1 and histogram[31] == 1
    assert sum(histogram) == 3


def test_step_counter_restarts_each_window():
    engine = engine_with(four_faults())
    run(engine, 7, {}, signatures={})
    assert engine.read_register(fm.STEP) == 0
    engine.write_register(fm.LOAD_SELECT, 0)
    engine.load(Entry(0x300, 1, 0, fm.STUCK_AT_1, start=0))
    engine.write_register(fm.LOAD_COMMIT, 1)
    close(engine)
    records = run(engine, 4, {2: {0: ALARM}}, signatures={})
    assert records[0].first_mismatch == 2 and records[0].latency == 2


def test_clear():
    engine = engine_with(four_faults())
    run(engine, 6, {1: {0: ALARM}}, signatures={})
    assert sum(engine.observer.class_counts) == 4
    engine.write_register(fm.OBS_CONTROL, 0x2)
    assert [engine.read_register(fm.CLASS_COUNT + code) for code in range(4)] == [0] * 4
    assert sum(engine.read_register(fm.HISTOGRAM + number) for number in range(32)) == 0


def test_fabric_distances():
    engine = engine_with(four_faults())
    segment(engine, 1, 0)
    for _ in range(fm.SIG_AFTER_SEGMENT - 2):
        engine.cycle()
    try:
        engine.cycle(strobe_valid=True, strobe_sig=True)
        raise AssertionError("strobe_sig 7 cycles after a segment was taken")
    except fm.ProtocolError:
        pass

    engine = engine_with(four_faults())
    close(engine)
    for _ in range(fm.SIG_SPACING - 17):
        engine.cycle()
    try:
        engine.cycle(strobe_valid=True, strobe_sig=True)
        raise AssertionError("strobe_sig 23 cycles after the previous one was taken")
    except fm.ProtocolError:
        pass


def test_refill_gap():
    engine = engine_with({})
    engine.write_register(fm.LOAD_SELECT, 1)
    for number in range(6):
        engine.load(Entry(0x400 + number // 2, 1, number, fm.STUCK_AT_0))
    engine.write_register(fm.LOAD_COMMIT, 1)
    for _ in range(8):
        engine.cycle()
    engine.cycle(strobe_valid=True, strobe_sig=True)
    sig_cycle = engine.cycle_count - 1
    assert engine.last_refill_entries == 6
    while engine.cycle_count < sig_cycle + 16 + 6 - 1:
        engine.cycle()
    try:
        segment(engine, 1, 0)
        raise AssertionError("segment 21 cycles after strobe_sig was taken")
    except fm.ProtocolError:
        pass
    engine.cycle()
    assert engine.cycle_count == sig_cycle + 16 + 6
    segment(engine, 1, 0)
