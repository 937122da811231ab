from model import fie_model as fm


def test_swap_when_full_and_drop():
    buffers = fm.ResultBuffers()
    for number in range(fm.BUFFER_DEPTH):
        buffers.write(number)
        assert buffers.tick(ready=False, writing=True) is None
    assert len(buffers.draining) == fm.BUFFER_DEPTH and not buffers.active

    for number in range(fm.BUFFER_DEPTH, 2 * fm.BUFFER_DEPTH + 3):
        buffers.write(number)
        buffers.tick(ready=False, writing=True)
    assert buffers.drops == 3 and buffers.record_drop

    leaving = []
    while not buffers.empty:
        record = buffers.tick(ready=True, writing=False)
        if record is not None:
            leaving.append(record)
    assert leaving == list(range(2 * fm.BUFFER_DEPTH))


def test_swap_waits_for_writer_and_drain():
    buffers = fm.ResultBuffers()
    buffers.write("a")
    buffers.flush()
    assert buffers.tick(ready=True, writing=True) is None
    assert buffers.tick(ready=True, writing=False) == "a"
    buffers.write("b")
    buffers.write("c")
    assert buffers.tick(ready=True, writing=False) == "b"
    buffers.write("d")
    assert buffers.tick(ready=True, writing=False) == "c"
    assert buffers.tick(ready=True, writing=False) == "d"
    assert buffers.empty


def test_flush_of_empty_buffer_does_nothing():
    buffers = fm.ResultBuffers()
    buffers.flush()
    assert not buffers.flush_pending


def test_clear_resets_record_drops():
    engine = fm.Engine()
    engine.buffers.drops = 5
    engine.buffers.record_drop = True
    assert engine.read_register(fm.RECORD_DROPS) == 5
    assert engine.read_register(fm.OBS_STATUS) == 0x2
    engine.write_register(fm.OBS_CONTROL, 0x2)
    assert engine.read_register(fm.RECORD_DROPS) == 0
    assert engine.read_register(fm.OBS_STATUS) == 0


def test_records_leave_in_order_across_windows():
    engine = fm.Engine()
    engine.write_register(fm.LOAD_SELECT, 0)
    for fault_id in range(1, 9):
        engine.load(fm.Entry(fault_id, 900, 0, fm.STUCK_AT_0))
    engine.write_register(fm.LOAD_COMMIT, 1)
    engine.write_register(fm.START, 1)
    for _ in range(2):
        for _ in range(30):
            engine.cycle()
        engine.cycle(strobe_valid=True, strobe_sig=True)
    engine.drain()
    assert [record.fault_id for record in engine.result_port] == list(range(1, 9))
    assert engine.result_port == engine.written


def test_id_register():
    assert fm.Engine().read_register(fm.ID) == 0x52460001
    assert fm.Engine().read_register(0x0FFF) == 0
