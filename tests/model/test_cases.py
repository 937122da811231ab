import subprocess
import sys

import pytest

from conftest import REPOSITORY
from model import fie_model as fm

CASES = REPOSITORY / "tests" / "cases" / "model"
WIDTHS = {"program": 17, "cycles": 400, "seg_expect": 256, "records": 16, "counters": 8,
          "count": 8}


def read(name, stem):
    return [int(line, 16) for line in (CASES / name / f"{stem}.hex").read_text().splitlines()]


def cycle_fields(word):
    return dict(seg_valid=word >> 1596 & 1,
                seg_index=word >> 1586 & 0x3FF,
                seg_step=word >> 1570 & 0xFFFF,
                strobe_valid=word >> 545 & 1,
                strobe_sig=word >> 544 & 1)


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("name", ["basic", "campaign"])
def test_format(name):
    folder = CASES / name
    assert sorted(path.name for path in folder.iterdir()) == sorted(f"{stem}.hex" for stem in WIDTHS)
    for stem, width in WIDTHS.items():
        lines = (folder / f"{stem}.hex").read_text().splitlines()
        assert lines and all(len(line) == width for line in lines), stem
        assert all(set(line) <= set("0123456789abcdef") for line in lines), stem

    counts = read(name, "count")
    for stem, count in zip(("program", "cycles", "seg_expect", "records"), counts):
        assert len(read(name, stem)) == count, stem
    assert len(read(name, "counters")) == 36

    cycles = read(name, "cycles")
    assert all(word >> 1597 == 0 for word in cycles)
    assert sum(word >> 1596 & 1 for word in cycles) == counts[2]
    program = read(name, "program")
    assert program[-1] >> 66 == 3 and all(word >> 66 != 3 for word in program[:-1])
    assert sum(word >> 66 == 2 for word in program) == 1


@pytest.mark.parametrize("name", ["basic", "campaign"])
def test_distances(name):
    last_segment = None
    last_sig = None
    segment_after_sig = True
    for number, word in enumerate(read(name, "cycles")):
        fields = cycle_fields(word)
        if fields["seg_valid"]:
            if last_sig is not None and not segment_after_sig:
                assert number - last_sig >= 16 + 4, number
                segment_after_sig = True
            last_segment = number
        if fields["strobe_valid"] and fields["strobe_sig"]:
            assert number - last_segment >= 8
            assert last_sig is None or number - last_sig >= 24
            last_sig = number
            segment_after_sig = False


@pytest.mark.parametrize("name", ["basic", "campaign"])
def test_records_agree_with_counters(name):
    records = [fm.Record.decode(word) for word in read(name, "records")]
    counters = read(name, "counters")
    classes = [sum(record.classification == code for record in records) for code in range(4)]
    assert counters[:4] == classes
    assert sum(counters[4:]) == sum(record.latency != fm.NO_STEP for record in records)
    assert all(word & 0xFF == 0 for word in read(name, "records"))


def test_campaign_coverage():
    records = [fm.Record.decode(word) for word in read("campaign", "records")]
    cycles = read("campaign", "cycles")
    program = [fm.Entry.decode(word & (1 << 64) - 1) for word in read("campaign", "program")
               if word >> 66 == 0]

    assert len(cycles) < 3000
    assert len(records) == 6 * 16
    assert sum(cycle_fields(word)["strobe_sig"] & cycle_fields(word)["strobe_valid"]
               for word in cycles) == 6
    assert {record.classification for record in records} == {0, 1, 2, 3}
    latencies = {record.latency for record in records if record.latency != fm.NO_STEP}
    assert len(latencies) >= 8 and max(latencies) > 31
    assert any(record.dropped for record in records)
    assert any(not record.fired for record in records)
    assert any(record.alarm and record.fired and record.latency == fm.NO_STEP for record in records)
    assert {entry.model for entry in program} == {0, 1, 2, 3}
    rates = {entry.rate for entry in program if entry.model == fm.INTERMITTENT}
    assert {0, 1, 16, 128, 255} <= rates
    assert any(entry.duration == 0 and entry.start == 0 and entry.model < 2 for entry in program)
    assert sum(word >> 66 == 1 for word in read("campaign", "program")) == 8
