from model import fie_model as fm


def engine_with(queues, slot_count=4, start=True):
    """An engine whose slices hold the given entries, committed, and started."""
    engine = fm.Engine(slot_count)
    for slice_index, entries in queues.items():
        engine.write_register(fm.LOAD_SELECT, slice_index)
        for entry in entries:
            engine.load(entry)
        engine.write_register(fm.LOAD_COMMIT, 1)
    if start:
        engine.write_register(fm.START, 1)
    return engine


def segment(engine, index, step, data=None):
    if data is None:
        data = [0] * fm.COPIES
    elif isinstance(data, int):
        data = [data] * fm.COPIES
    return engine.cycle(seg_valid=True, seg_index=index, seg_step=step, seg_data=data)


def strobe(engine, golden=0, differences=None):
    words = [golden] * fm.COPIES
    for copy, difference in (differences or {}).items():
        words[copy] ^= difference
    engine.cycle(strobe_valid=True, strobe_golden=golden, strobe_copy=words)


def close(engine, golden=0, differences=None):
    """End the window at the earliest allowed cycle; returns the records it wrote."""
    for _ in range(fm.SIG_AFTER_SEGMENT):
        engine.cycle()
    first = len(engine.written)
    words = [golden] * fm.COPIES
    for copy, difference in (differences or {}).items():
        words[copy] ^= difference
    engine.cycle(strobe_valid=True, strobe_sig=True, strobe_golden=golden, strobe_copy=words)
    while engine.cycle_count < engine.segment_ready_cycle or engine.writing:
        engine.cycle()
    return engine.written[first:]
