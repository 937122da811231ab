"""Reference model of fie_top at its ports and registers, one clk_emu cycle at a time."""

import collections
import dataclasses
import pathlib
import sys
from copy import deepcopy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scripts"))
import seeds  # noqa: E402

SLICES = 4
COPIES_PER_SLICE = 4
COPIES = SLICES * COPIES_PER_SLICE
SLOTS_MIN = 2
SLOTS_MAX = 6
BANK_DEPTH = 256
BUFFER_DEPTH = 256
HISTOGRAM_BINS = 32
NO_STEP = 0xFFFF
SEGMENT_LATENCY = 7
ENGINE_ID = 0x52460001

# fabric distances, in clk_emu cycles
SIG_AFTER_SEGMENT = 8
SEGMENT_AFTER_SIG = 16
SIG_SPACING = 24

# a window end reaches the refill this many cycles after strobe_sig
WINDOW_END_DELAY = 4

STUCK_AT_0 = 0
STUCK_AT_1 = 1
SINGLE_FLIP = 2
INTERMITTENT = 3

SAFE = 0
DETECTED = 1
RESIDUAL = 2
LATENT = 3

# register addresses
ID = 0x0000
LOAD_SELECT = 0x0002
LOAD_COMMIT = 0x0003
LOAD_COUNT = 0x0004
START = 0x0005
STEP = 0x0006
SLICE_BASE = 0x1000
SLICE_STATUS = 0x00
SLICE_CONFIG = 0x01
DROP_COUNT = 0x02
SLOT_COUNT = 0x03
OBS_STATUS = 0x2000
OBS_CONTROL = 0x2001
RECORD_DROPS = 0x2002
CLASS_COUNT = 0x2010
HISTOGRAM = 0x2020


class ProtocolError(Exception):
    """The inputs broke a rule that the fabric or the host must keep."""


def field(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def check_width(name, value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")


@dataclasses.dataclass(frozen=True)
class Entry:
    fault_id: int
    segment: int
    bit: int
    model: int
    start: int = 0
    duration: int = 0
    rate: int = 0

    def encode(self):
        check_width("fault_id", self.fault_id, 12)
        check_width("segment", self.segment, 10)
        check_width("bit", self.bit, 6)
        check_width("model", self.model, 2)
        check_width("start", self.start, 16)
        check_width("duration", self.duration, 10)
        check_width("rate", self.rate, 8)
        return (self.fault_id << 52
                | self.segment << 42
                | self.bit << 36
                | self.model << 34
                | self.start << 18
                | self.duration << 8
                | self.rate)

    @classmethod
    def decode(cls, word):
        return cls(fault_id=field(word, 63, 52),
                   segment=field(word, 51, 42),
                   bit=field(word, 41, 36),
                   model=field(word, 35, 34),
                   start=field(word, 33, 18),
                   duration=field(word, 17, 8),
                   rate=field(word, 7, 0))

    def matches(self, index, step):
        if index != self.segment or step < self.start:
            return False
        return self.duration == 0 or step < self.start + self.duration


@dataclasses.dataclass(frozen=True)
class Record:
    fault_id: int
    copy: int
    classification: int
    first_mismatch: int = NO_STEP
    latency: int = NO_STEP
    fired: bool = False
    dropped: bool = False
    late: bool = False
    signature: bool = False
    functional: bool = False
    alarm: bool = False
    burst: int = 0

    def encode(self):
        check_width("fault_id", self.fault_id, 12)
        check_width("copy", self.copy, 4)
        check_width("classification", self.classification, 2)
        check_width("first_mismatch", self.first_mismatch, 16)
        check_width("latency", self.latency, 16)
        check_width("burst", self.burst, 2)
        return (self.fault_id << 52
                | self.copy << 48
                | self.classification << 46
                | self.first_mismatch << 30
                | self.latency << 14
                | int(self.fired) << 13
                | int(self.dropped) << 12
                | int(self.late) << 11
                | int(self.signature) << 10
                | int(self.functional) << 9
                | int(self.alarm) << 8
                | self.burst << 6)

    @classmethod
    def decode(cls, word):
        return cls(fault_id=field(word, 63, 52),
                   copy=field(word, 51, 48),
                   classification=field(word, 47, 46),
                   first_mismatch=field(word, 45, 30),
                   latency=field(word, 29, 14),
                   fired=bool(field(word, 13, 13)),
                   dropped=bool(field(word, 12, 12)),
                   late=bool(field(word, 11, 11)),
                   signature=bool(field(word, 10, 10)),
                   functional=bool(field(word, 9, 9)),
                   alarm=bool(field(word, 8, 8)),
                   burst=field(word, 7, 6))


class Slot:
    def __init__(self, seed):
        self.state = seed
        self.entry = None
        self.used = False

    def load(self, entry):
        self.entry = entry
        self.used = False

    def retire(self):
        self.entry = None
        self.used = False

    def decide(self, index, step):
        """Whether the slot acts on this segment, before INJECT_ENABLE."""
        entry = self.entry
        if entry is None or not entry.matches(index, step):
            return False

        # A single-cycle flip spends its one chance on the first matching
        # segment even when INJECT_ENABLE holds it off.
        if entry.model == SINGLE_FLIP:
            first = not self.used
            self.used = True
            return first

        if entry.model == INTERMITTENT:
            return seeds.top_byte(self.state) < entry.rate
        return True

    def advance(self):
        self.state = seeds.advance_cycle(self.state)


class Copy:
    def __init__(self, slots):
        self.slots = slots
        self.retire()

    def retire(self):
        for slot in self.slots:
            slot.retire()
        self.fault_id = None
        self.filled = 0
        self.fired = False
        self.fire_step = None
        self.late = False
        self.dropped = False

    @property
    def loaded(self):
        return self.fault_id is not None

    def apply(self, data, index, step, inject_enable):
        force_enable = 0
        force_value = 0
        flip = 0
        for slot in self.slots:
            if not (slot.decide(index, step) and inject_enable):
                continue
            mask = 1 << slot.entry.bit
            if slot.entry.model == STUCK_AT_0:
                force_enable |= mask
            elif slot.entry.model == STUCK_AT_1:
                force_enable |= mask
                force_value |= mask
            else:
                flip |= mask
            if not self.fired:
                self.fired = True
                self.fire_step = step
        return (data & ~force_enable | force_value & force_enable) ^ flip


COMMIT = "commit"


class Slice:
    def __init__(self, index, slot_count):
        self.index = index
        self.slot_count = slot_count
        self.copies = []
        for copy_in_slice in range(COPIES_PER_SLICE):
            slots = []
            for slot in range(slot_count):
                seed = seeds.slot_seeds()[seeds.slot_number(index, copy_in_slice, slot)]
                slots.append(Slot(seed))
            self.copies.append(Copy(slots))
        self.pointer = COPIES_PER_SLICE - 1
        self.inject_enable = True
        self.drop_count = 0

        # refill
        self.refilling = False
        self.loading = False
        self.previous_id = None
        self.refill_taken = 0

        # fault queue
        self.drain = collections.deque()
        self.committed = None
        self.fill = []
        self.fill_open = True
        self.waiting = collections.deque()
        self.since_commit = 0

    # Load side

    def load(self, entry):
        if self.since_commit >= BANK_DEPTH:
            raise ProtocolError(f"slice {self.index}: more than {BANK_DEPTH} entries "
                                "without a commit")
        self.since_commit += 1
        self.waiting.append(entry)
        self.settle()

    def commit(self):
        self.since_commit = 0
        self.waiting.append(COMMIT)
        self.settle()

    def settle(self):
        """Swap banks and move waiting loads into the fill bank while possible."""
        while True:
            if not self.drain and self.committed is not None:
                self.drain = self.committed
                self.committed = None
                self.fill = []
                self.fill_open = True
            if not self.waiting or not self.fill_open:
                return
            item = self.waiting.popleft()
            if item is COMMIT:
                self.committed = collections.deque(self.fill)
                self.fill = []
                self.fill_open = False
            else:
                self.fill.append(item)

    # Refill

    @property
    def kept(self):
        """The copy that a running refill is loading, which a window end leaves as it is."""
        if self.refilling and self.loading:
            return self.copies[self.pointer]
        return None

    def begin_refill(self):
        """Retire every copy but the kept one, which starts the next window afresh."""
        kept = self.kept
        for copy in self.copies:
            if copy is kept:
                copy.fired = False
                copy.fire_step = None
                copy.late = False
            else:
                copy.retire()
        self.refilling = True
        self.loading = kept is not None
        self.refill_taken = 0

    def refill_step(self, seen_step):
        """One cycle of a running refill: take the next entry, or end the refill."""
        if not self.refilling:
            return
        self.settle()
        if not self.drain:
            self.end_refill()
            return
        entry = self.drain[0]

        current = self.copies[self.pointer]
        if self.loading and entry.fault_id == self.previous_id:
            if current.filled < self.slot_count:
                self.load_slot(current, entry, seen_step)
            else:
                current.dropped = True
                self.drop_count = (self.drop_count + 1) & 0xFFFF
        else:
            idle = self.next_idle_copy()
            if idle is None:
                self.end_refill()
                return
            self.pointer = idle
            current = self.copies[idle]
            current.fault_id = entry.fault_id
            self.load_slot(current, entry, seen_step)
            self.loading = True

        self.drain.popleft()
        self.previous_id = entry.fault_id
        self.refill_taken += 1

    def end_refill(self):
        self.refilling = False
        self.loading = False
        self.settle()

    def finish_refill(self, seen_step):
        """Run the refill to its end; returns the entries that it took."""
        while self.refilling:
            self.refill_step(seen_step)
        return self.refill_taken

    def refill(self, seen_step):
        """A whole refill at once; returns the entries taken."""
        self.begin_refill()
        return self.finish_refill(seen_step)

    def next_idle_copy(self):
        for offset in range(1, COPIES_PER_SLICE + 1):
            number = (self.pointer + offset) % COPIES_PER_SLICE
            if not self.copies[number].loaded:
                return number
        return None

    @staticmethod
    def load_slot(copy, entry, seen_step):
        copy.slots[copy.filled].load(entry)
        copy.filled += 1
        if seen_step is not None and seen_step >= entry.start:
            copy.late = True

    # Segment path

    def segment(self, index, step, data):
        output = []
        for copy, word in zip(self.copies, data):
            output.append(copy.apply(word, index, step, self.inject_enable))
        for copy in self.copies:
            for slot in copy.slots:
                slot.advance()
        return output

    def status(self):
        holding = sum(1 << number for number, copy in enumerate(self.copies) if copy.loaded)
        return (len(self.fill)
                | len(self.drain) << 9
                | int(self.fill_open) << 18
                | int(self.committed is not None) << 19
                | holding << 21)


class Observer:
    def __init__(self):
        self.hist_shift = 0
        self.clear()
        self.open_window()

    def clear(self):
        self.class_counts = [0] * 4
        self.histogram = [0] * HISTOGRAM_BINS

    def open_window(self):
        self.step = 0
        self.first_any = [None] * COPIES
        self.first_alarm = [None] * COPIES
        self.functional = [False] * COPIES

    def strobe(self, golden, words):
        for copy, word in enumerate(words):
            difference = word ^ golden
            if difference and self.first_any[copy] is None:
                self.first_any[copy] = self.step
            if difference & 0xFFFF:
                self.functional[copy] = True
            if difference >> 16 and self.first_alarm[copy] is None:
                self.first_alarm[copy] = self.step
        self.step = (self.step + 1) & 0xFFFF

    def close(self, golden, words, copies, kept=()):
        """Classify every loaded copy but the kept ones; returns the records in copy order."""
        records = []
        for number, (word, copy) in enumerate(zip(words, copies)):
            if not copy.loaded or copy in kept:
                continue
            alarm = self.first_alarm[number] is not None
            functional = self.functional[number]
            signature = word != golden
            if alarm:
                classification = DETECTED
            elif functional:
                classification = RESIDUAL
            elif signature:
                classification = LATENT
            else:
                classification = SAFE

            latency = NO_STEP
            if alarm and copy.fired and copy.fire_step <= self.first_alarm[number]:
                latency = self.first_alarm[number] - copy.fire_step

            first_any = self.first_any[number]
            records.append(Record(fault_id=copy.fault_id,
                                  copy=number,
                                  classification=classification,
                                  first_mismatch=NO_STEP if first_any is None else first_any,
                                  latency=latency,
                                  fired=copy.fired,
                                  dropped=copy.dropped,
                                  late=copy.late,
                                  signature=signature,
                                  functional=functional,
                                  alarm=alarm))
        self.open_window()
        return records

    def count(self, record):
        counts = self.class_counts
        counts[record.classification] = (counts[record.classification] + 1) & 0xFFFFFFFF
        if record.latency != NO_STEP:
            selected = min(record.latency >> self.hist_shift, HISTOGRAM_BINS - 1)
            self.histogram[selected] = (self.histogram[selected] + 1) & 0xFFFFFFFF


class ResultBuffers:
    def __init__(self):
        self.active = []
        self.draining = collections.deque()
        self.flush_pending = False
        self.drops = 0
        self.record_drop = False

    def write(self, record):
        if len(self.active) >= BUFFER_DEPTH:
            self.drops = (self.drops + 1) & 0xFFFF
            self.record_drop = True
            return
        self.active.append(record)

    def flush(self):
        if self.active:
            self.flush_pending = True

    def tick(self, ready, writing):
        """Swap if due, then offer one record; returns the record that left, if any."""
        if not self.draining and self.active:
            full = len(self.active) >= BUFFER_DEPTH
            if not writing or full or (self.flush_pending and not writing):
                self.draining = collections.deque(self.active)
                self.active = []
                self.flush_pending = False
        if ready and self.draining:
            return self.draining.popleft()
        return None

    @property
    def empty(self):
        return not self.active and not self.draining


class Engine:
    """fie_top from the state right after reset."""

    def __init__(self, slot_count=4):
        if not SLOTS_MIN <= slot_count <= SLOTS_MAX:
            raise ValueError(f"SLOTS must be {SLOTS_MIN} to {SLOTS_MAX}, not {slot_count}")
        self.slot_count = slot_count
        self.slices = [Slice(index, slot_count) for index in range(SLICES)]
        self.observer = Observer()
        self.buffers = ResultBuffers()
        self.load_select = 0

        self.cycle_count = 0
        self.valid_segments = 0
        self.seen_step = None
        self.last_segment_cycle = None
        self.last_sig_cycle = None
        self.segment_ready_cycle = 0
        self.last_refill_entries = 0
        self.refill_cycle = None

        self.writing = collections.deque()
        self.written = []
        self.result_port = []

    @property
    def copies(self):
        return [copy for piece in self.slices for copy in piece.copies]

    # Host side

    def load(self, entry):
        if isinstance(entry, int):
            entry = Entry.decode(entry)
        self.slices[self.load_select].load(entry)

    def refill(self):
        """A refill of every slice at once, as START gives it."""
        taken = [piece.refill(self.seen_step) for piece in self.slices]
        self.last_refill_entries = max(taken)
        self.refill_cycle = None
        return taken

    def run_refills(self, last_cycle):
        """The refill steps of every cycle up to last_cycle, one entry per slice and cycle."""
        while self.refill_cycle is not None and self.refill_cycle <= last_cycle:
            for piece in self.slices:
                piece.refill_step(self.seen_step)
            taken = max(piece.refill_taken for piece in self.slices)
            self.last_refill_entries = max(self.last_refill_entries, taken)
            self.segment_ready_cycle = max(self.segment_ready_cycle,
                                           self.last_sig_cycle + SEGMENT_AFTER_SIG + taken)
            self.refill_cycle += 1
            if not any(piece.refilling for piece in self.slices):
                self.refill_cycle = None

    def write_register(self, address, data):
        if address == LOAD_SELECT:
            self.load_select = data & 0x3
        elif address == LOAD_COMMIT:
            self.slices[self.load_select].commit()
        elif address == START:
            self.seen_step = None
            self.refill()
        elif address == OBS_CONTROL:
            if data & 0x1:
                self.buffers.flush()
            if data & 0x2:
                self.observer.clear()
                self.buffers.drops = 0
                self.buffers.record_drop = False
            self.observer.hist_shift = field(data, 11, 8)
        elif SLICE_BASE <= address < SLICE_BASE + 0x100 * SLICES:
            piece = self.slices[(address - SLICE_BASE) >> 8]
            if address & 0xFF == SLICE_CONFIG:
                piece.inject_enable = bool(data & 0x1)

    def read_register(self, address):
        if address == ID:
            return ENGINE_ID
        if address == LOAD_SELECT:
            return self.load_select
        if address == LOAD_COUNT:
            return self.slices[self.load_select].since_commit
        if address == STEP:
            return self.observer.step
        if SLICE_BASE <= address < SLICE_BASE + 0x100 * SLICES:
            piece = self.slices[(address - SLICE_BASE) >> 8]
            offset = address & 0xFF
            if offset == SLICE_STATUS:
                return piece.status()
            if offset == SLICE_CONFIG:
                return int(piece.inject_enable)
            if offset == DROP_COUNT:
                return piece.drop_count
            if offset == SLOT_COUNT:
                return self.slot_count
            return 0
        if address == OBS_STATUS:
            return int(self.buffers.record_drop) << 1
        if address == OBS_CONTROL:
            return self.observer.hist_shift << 8
        if address == RECORD_DROPS:
            return self.buffers.drops
        if CLASS_COUNT <= address < CLASS_COUNT + 4:
            return self.observer.class_counts[address - CLASS_COUNT]
        if HISTOGRAM <= address < HISTOGRAM + HISTOGRAM_BINS:
            return self.observer.histogram[address - HISTOGRAM]
        return 0

    # Fabric side

    def cycle(self, seg_valid=False, seg_index=0, seg_step=0, seg_data=None,
              strobe_valid=False, strobe_sig=False, strobe_golden=0, strobe_copy=None,
              result_ready=True):
        """One clk_emu cycle; returns the 16 output words of a valid segment, else None."""
        now = self.cycle_count
        output = None
        self.run_refills(now)

        if seg_valid:
            if now < self.segment_ready_cycle:
                raise ProtocolError(f"cycle {now}: segment before the refill gap "
                                    f"ends at cycle {self.segment_ready_cycle}")
            data = seg_data if seg_data is not None else [0] * COPIES
            output = []
            for piece in self.slices:
                first = piece.index * COPIES_PER_SLICE
                words = data[first:first + COPIES_PER_SLICE]
                output += piece.segment(seg_index, seg_step, words)
            self.valid_segments += 1
            self.last_segment_cycle = now
            if self.seen_step is None or seg_step > self.seen_step:
                self.seen_step = seg_step

        if self.writing:
            record = self.writing.popleft()
            self.observer.count(record)
            self.buffers.write(record)
            self.written.append(record)

        if strobe_valid:
            words = strobe_copy if strobe_copy is not None else [strobe_golden] * COPIES
            if strobe_sig:
                self.close_window(now, strobe_golden, words)
            else:
                self.observer.strobe(strobe_golden, words)

        leaving = self.buffers.tick(result_ready, bool(self.writing))
        if leaving is not None:
            self.result_port.append(leaving)

        self.cycle_count += 1
        return output

    def close_window(self, now, golden, words):
        if self.last_segment_cycle is not None and now - self.last_segment_cycle < SIG_AFTER_SEGMENT:
            raise ProtocolError(f"cycle {now}: strobe_sig {now - self.last_segment_cycle} "
                                "cycles after the last segment")
        if self.last_sig_cycle is not None and now - self.last_sig_cycle < SIG_SPACING:
            raise ProtocolError(f"cycle {now}: strobe_sig {now - self.last_sig_cycle} "
                                "cycles after the previous one")

        # The records show the copies as the window end finds them at the slices,
        # after the refill steps of the cycles before it.
        self.run_refills(now + WINDOW_END_DELAY - 1)
        kept = [piece.kept for piece in self.slices]
        self.writing.extend(self.observer.close(golden, words, self.copies, kept))
        self.seen_step = None

        for piece in self.slices:
            piece.begin_refill()
        self.refill_cycle = now + WINDOW_END_DELAY + 1
        self.last_refill_entries = max(deepcopy(piece).finish_refill(None) for piece in self.slices)
        self.segment_ready_cycle = now + SEGMENT_AFTER_SIG + self.last_refill_entries
        self.last_sig_cycle = now
        self.last_segment_cycle = None

    def drain(self, limit=10000):
        """Flush and run idle cycles until every record has left; returns those records."""
        first = len(self.result_port)
        self.write_register(OBS_CONTROL, 0x1 | self.observer.hist_shift << 8)
        for _ in range(limit):
            if not self.writing and self.buffers.empty:
                break
            self.cycle()
        else:
            raise ProtocolError("records still waiting after the drain limit")
        return self.result_port[first:]
