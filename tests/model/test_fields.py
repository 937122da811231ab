import pytest

from model import fie_model as fm

ENTRY_FIELDS = {
    "fault_id": (0xFFF, 0xFFF0_0000_0000_0000),
    "segment": (0x3FF, 0x000F_FC00_0000_0000),
    "bit": (0x3F, 0x0000_03F0_0000_0000),
    "model": (0x3, 0x0000_000C_0000_0000),
    "start": (0xFFFF, 0x0000_0003_FFFC_0000),
    "duration": (0x3FF, 0x0000_0000_0003_FF00),
    "rate": (0xFF, 0x0000_0000_0000_00FF),
}

RECORD_FIELDS = {
    "fault_id": (0xFFF, 0xFFF0_0000_0000_0000),
    "copy": (0xF, 0x000F_0000_0000_0000),
    "classification": (0x3, 0x0000_C000_0000_0000),
    "first_mismatch": (0xFFFF, 0x0000_3FFF_C000_0000),
    "latency": (0xFFFF, 0x0000_0000_3FFF_C000),
    "fired": (True, 0x2000),
    "dropped": (True, 0x1000),
    "late": (True, 0x0800),
    "signature": (True, 0x0400),
    "functional": (True, 0x0200),
    "alarm": (True, 0x0100),
    "burst": (0x3, 0x00C0),
}

RECORD_ZERO = dict(fault_id=0, copy=0, classification=0, first_mismatch=0, latency=0)


@pytest.mark.parametrize("name", ENTRY_FIELDS)
def test_entry_field_position(name):
    value, mask = ENTRY_FIELDS[name]
    fields = dict(fault_id=0, segment=0, bit=0, model=0)
    fields[name] = value
    word = fm.Entry(**fields).encode()
    assert word == mask
    assert getattr(fm.Entry.decode(word), name) == value


@pytest.mark.parametrize("name", RECORD_FIELDS)
def test_record_field_position(name):
    value, mask = RECORD_FIELDS[name]
    fields = dict(RECORD_ZERO)
    fields[name] = value
    word = fm.Record(**fields).encode()
    assert word == mask
    assert getattr(fm.Record.decode(word), name) == value


def test_record_reserved_bits():
    union = 0
    for _, mask in RECORD_FIELDS.values():
        assert union & mask == 0
        union |= mask
    assert union == 0xFFFF_FFFF_FFFF_FFC0


def test_record_example():
    record = fm.Record(fault_id=0xABC, copy=13, classification=fm.RESIDUAL,
                       first_mismatch=0x1234, latency=0xFFFF, fired=True, late=True,
                       functional=True)
    assert record.encode() == 0xABCD_848D_3FFF_EA00
    assert fm.Record.decode(record.encode()) == record


def test_entry_rejects_wide_field():
    with pytest.raises(ValueError):
        fm.Entry(fault_id=0x1000, segment=0, bit=0, model=0).encode()
    with pytest.raises(ValueError):
        fm.Entry(fault_id=0, segment=0, bit=64, model=0).encode()
