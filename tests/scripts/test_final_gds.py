"""scripts/final_gds.py on small streams that the test writes: kept, copied, and refused."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "final_gds.py"


def record(kind, data_type, payload=b""):
    return (4 + len(payload)).to_bytes(2, "big") + bytes([kind, data_type]) + payload


def stream(stamp, width=100):
    """A library with one structure holding one box, with the given time stamp in both headers."""
    date = b"".join(v.to_bytes(2, "big") for v in (2026, 12, 24, 10, 0, stamp) * 2)
    box = b"".join(v.to_bytes(4, "big", signed=True) for v in (0, 0, width, 0, width, 50, 0, 50, 0, 0))
    return b"".join([
        record(0x00, 0x02, (600).to_bytes(2, "big")),          # HEADER
        record(0x01, 0x02, date),                              # BGNLIB
        record(0x02, 0x06, b"LIB\0"),                          # LIBNAME
        record(0x05, 0x02, date),                              # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                          # STRNAME
        record(0x08, 0x00),                                    # BOUNDARY
        record(0x0D, 0x02, (1).to_bytes(2, "big")),            # LAYER
        record(0x0E, 0x02, (0).to_bytes(2, "big")),            # DATATYPE
        record(0x10, 0x03, box),                               # XY
        record(0x11, 0x00),                                    # ENDEL
        record(0x07, 0x00),                                    # ENDSTR
        record(0x04, 0x00),                                    # ENDLIB
    ])


def run(source, final):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(final)],
                          capture_output=True, text=True)


def test_same_layout_other_stamp_is_kept(tmp_path):
    source, final = tmp_path / "new.gds", tmp_path / "final.gds"
    source.write_bytes(stream(stamp=30))
    final.write_bytes(stream(stamp=10))
    result = run(source, final)
    assert result.returncode == 0, result.stderr
    assert "kept" in result.stdout
    assert final.read_bytes() == stream(stamp=10)


def test_other_layout_is_copied(tmp_path):
    source, final = tmp_path / "new.gds", tmp_path / "final.gds"
    source.write_bytes(stream(stamp=30, width=120))
    final.write_bytes(stream(stamp=10))
    result = run(source, final)
    assert result.returncode == 0, result.stderr
    assert "copied" in result.stdout
    assert final.read_bytes() == source.read_bytes()


def test_missing_final_is_copied(tmp_path):
    source, final = tmp_path / "new.gds", tmp_path / "final.gds"
    source.write_bytes(stream(stamp=30))
    result = run(source, final)
    assert result.returncode == 0, result.stderr
    assert final.read_bytes() == source.read_bytes()


def test_truncated_source_fails_and_copies_nothing(tmp_path):
    source, final = tmp_path / "new.gds", tmp_path / "final.gds"
    source.write_bytes(stream(stamp=30)[:-3])
    final.write_bytes(stream(stamp=10, width=120))
    result = run(source, final)
    assert result.returncode == 1
    assert final.read_bytes() == stream(stamp=10, width=120)


def test_source_without_endlib_fails(tmp_path):
    source, final = tmp_path / "new.gds", tmp_path / "final.gds"
    source.write_bytes(stream(stamp=30)[:-4])
    result = run(source, final)
    assert result.returncode == 1
    assert not final.exists()


def test_broken_old_final_is_replaced(tmp_path):
    source, final = tmp_path / "new.gds", tmp_path / "final.gds"
    source.write_bytes(stream(stamp=30))
    final.write_bytes(b"\x00\x05\x01")
    result = run(source, final)
    assert result.returncode == 0, result.stderr
    assert final.read_bytes() == source.read_bytes()
