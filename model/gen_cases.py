#!/usr/bin/env python3
"""Testbench vectors computed with the reference model, one folder per scenario."""

import argparse
import dataclasses
import pathlib
import random
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY))

from model import fie_model as fm  # noqa: E402

CASES = REPOSITORY / "tests" / "cases" / "model"
SLOT_COUNT = 4

OP_LOAD = 0
OP_COMMIT = 1
OP_START = 2
OP_END = 3

FILES = ("program", "cycles", "seg_expect", "records", "counters", "count")


@dataclasses.dataclass
class Outcome:
    """Strobe mismatches planned for one copy in one window."""
    alarm_steps: tuple = ()
    functional_steps: tuple = ()
    signature: bool = False


def pack(words, width):
    value = 0
    for position, word in enumerate(words):
        value |= word << (width * position)
    return value


class Scenario:
    def __init__(self, seed, slot_count=SLOT_COUNT):
        self.rng = random.Random(seed)
        self.engine = fm.Engine(slot_count)
        self.program = []
        self.cycles = []
        self.segments = []

    # Program

    def load(self, slice_index, entries):
        self.engine.write_register(fm.LOAD_SELECT, slice_index)
        for entry in entries:
            self.engine.load(entry)
            self.program.append(OP_LOAD << 66 | slice_index << 64 | entry.encode())

    def commit(self, slice_index):
        self.engine.write_register(fm.LOAD_SELECT, slice_index)
        self.engine.write_register(fm.LOAD_COMMIT, 1)
        self.program.append(OP_COMMIT << 66 | slice_index << 64)

    def start(self):
        self.engine.write_register(fm.START, 1)
        self.program.append(OP_START << 66)

    def end_program(self):
        # The testbench would wait for load_ready forever on an entry that
        # has no open fill bank to go to.
        for piece in self.engine.slices:
            if piece.waiting:
                raise RuntimeError(f"slice {piece.index}: loads wait for a fill bank")
        self.program.append(OP_END << 66)

    # Cycles

    def cycle(self, seg_valid=False, seg_index=None, seg_step=None, seg_data=None,
              strobe_valid=False, strobe_sig=False, strobe_golden=None, strobe_copy=None):
        rng = self.rng

        # Idle fields carry random values, which the engine must ignore.
        if seg_index is None:
            seg_index = rng.getrandbits(10)
        if seg_step is None:
            seg_step = rng.getrandbits(6)
        if seg_data is None:
            seg_data = [rng.getrandbits(64) for _ in range(fm.COPIES)]
        if strobe_golden is None:
            strobe_golden = rng.getrandbits(32)
        if strobe_copy is None:
            strobe_copy = [rng.getrandbits(32) for _ in range(fm.COPIES)]

        word = (int(seg_valid) << 1596
                | seg_index << 1586
                | seg_step << 1570
                | pack(seg_data, 64) << 546
                | int(strobe_valid) << 545
                | int(strobe_sig) << 544
                | strobe_golden << 512
                | pack(strobe_copy, 32))
        self.cycles.append(word)

        output = self.engine.cycle(seg_valid=seg_valid,
                                   seg_index=seg_index,
                                   seg_step=seg_step,
                                   seg_data=seg_data,
                                   strobe_valid=strobe_valid,
                                   strobe_sig=strobe_sig,
                                   strobe_golden=strobe_golden,
                                   strobe_copy=strobe_copy)
        if output is not None:
            self.segments.append(pack(output, 64))

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def wait_refill(self):
        self.idle(self.engine.segment_ready_cycle - self.engine.cycle_count)

    def strobe_words(self, golden, outcomes, step=None):
        words = [golden] * fm.COPIES
        for copy, outcome in outcomes.items():
            difference = 0
            if step is None:
                if outcome.signature:
                    difference = self.rng.randrange(1, 1 << 32)
            else:
                if step in outcome.alarm_steps:
                    difference |= self.rng.randrange(1, 1 << 16) << 16
                if step in outcome.functional_steps:
                    difference |= self.rng.randrange(1, 1 << 16)
            words[copy] = golden ^ difference
        return words

    def play_window(self, steps, indices, outcomes, bubble_rate=0.1):
        """Segments of every index at every step, a strobe word per step, then strobe_sig."""
        rng = self.rng
        first = True
        for step in range(steps):
            order = list(indices)
            rng.shuffle(order)
            for position, index in enumerate(order):
                while not first and rng.random() < bubble_rate:
                    self.idle(1)
                first = False
                strobe = {}
                if position == 0:
                    golden = rng.getrandbits(32)
                    strobe = dict(strobe_valid=True,
                                  strobe_golden=golden,
                                  strobe_copy=self.strobe_words(golden, outcomes, step))
                data = [rng.getrandbits(64) for _ in range(fm.COPIES)]
                self.cycle(seg_valid=True, seg_index=index, seg_step=step, seg_data=data,
                           **strobe)

        self.idle(fm.SIG_AFTER_SEGMENT - 1)
        golden = rng.getrandbits(32)
        self.cycle(strobe_valid=True, strobe_sig=True, strobe_golden=golden,
                   strobe_copy=self.strobe_words(golden, outcomes))

    # Results

    def files(self):
        self.engine.drain()
        port = self.engine.result_port
        if port != self.engine.written or self.engine.buffers.drops:
            raise RuntimeError("records were dropped; the testbench drains with result_ready 1")

        counters = self.engine.observer.class_counts + self.engine.observer.histogram
        contents = {
            "program": [f"{word:017x}" for word in self.program],
            "cycles": [f"{word:0400x}" for word in self.cycles],
            "seg_expect": [f"{word:0256x}" for word in self.segments],
            "records": [f"{record.encode():016x}" for record in port],
            "counters": [f"{value:08x}" for value in counters],
        }
        contents["count"] = [f"{len(contents[name]):08x}"
                             for name in ("program", "cycles", "seg_expect", "records")]
        return contents


def fault_id(window, copy):
    return (0x0A5 + 37 * (window * fm.COPIES + copy)) % 4096


# Scenario basic: one window, each model once

def build_basic():
    scenario = Scenario(seed=1)
    indices = (0, 5, 77, 512, 1023)
    entry = fm.Entry

    faults = {
        # permanent stuck-at-0, alarm two steps after it starts
        0: [entry(fault_id(0, 0), 5, 3, fm.STUCK_AT_0, start=4, duration=10)],
        # stuck-at-1 to the end of the window
        1: [entry(fault_id(0, 1), 77, 63, fm.STUCK_AT_1, start=0)],
        # single-cycle flip, seen only in the signature
        2: [entry(fault_id(0, 2), 512, 0, fm.SINGLE_FLIP, start=20)],
        # intermittent flip at rate 64
        4: [entry(fault_id(0, 4), 1023, 31, fm.INTERMITTENT, start=5, duration=30, rate=64)],
        # stuck-at-0 and stuck-at-1 on one bit, flipped afterwards from step 10
        5: [entry(fault_id(0, 5), 0, 10, fm.STUCK_AT_0, start=2, duration=20),
            entry(fault_id(0, 5), 0, 10, fm.STUCK_AT_1, start=6, duration=8),
            entry(fault_id(0, 5), 0, 10, fm.INTERMITTENT, start=10, duration=12, rate=255)],
        # a segment that never comes, so the fault never fires
        8: [entry(fault_id(0, 8), 300, 17, fm.STUCK_AT_1, start=0)],
    }
    outcomes = {
        0: Outcome(alarm_steps=(6,), functional_steps=(8,)),
        1: Outcome(functional_steps=(12, 13)),
        2: Outcome(signature=True),
        4: Outcome(alarm_steps=(30,), signature=True),
        5: Outcome(),
        8: Outcome(alarm_steps=(3,)),
        # copies without a fault give no record, whatever their strobes
        12: Outcome(alarm_steps=(1,), functional_steps=(2,), signature=True),
        15: Outcome(functional_steps=(40,)),
    }

    for slice_index in range(fm.SLICES):
        entries = [item for copy in sorted(faults) if copy // 4 == slice_index
                   for item in faults[copy]]
        if entries:
            scenario.load(slice_index, entries)
            scenario.commit(slice_index)
    scenario.start()
    scenario.end_program()

    scenario.play_window(steps=48, indices=indices, outcomes=outcomes)
    scenario.idle(24)
    return scenario


# Scenario campaign: six windows back to back, every copy loaded

CAMPAIGN_WINDOWS = 6
CAMPAIGN_INDICES = (0, 9, 130, 257, 640, 1023)
ABSENT_INDEX = 700
RATES = (1, 16, 128, 255, 200, 0, 40, 96)
LATENCIES = (0, 1, 2, 3, 4, 6, 9, 14, 20, 27, 31, 33, 45)
RECIPES = ("stuck_at_0", "stuck_at_1", "flip", "intermittent", "permanent",
           "intermittent", "long", "absent")
INTENTS = ("detected", "detected", "detected", "detected_functional", "detected_signature",
           "detected_early", "residual", "residual", "residual_signature", "latent",
           "latent", "latent", "safe", "safe", "safe", "detected")


def campaign_fault(rng, window, copy, recipe, start, rate_turn):
    """Entries of one fault; the first entry sets when the fault can first fire."""
    identifier = fault_id(window, copy)
    index = rng.choice(CAMPAIGN_INDICES)
    bit = rng.getrandbits(6)
    duration = rng.choice((0, 0, 5, 12, 30))

    if recipe == "stuck_at_0":
        first = fm.Entry(identifier, index, bit, fm.STUCK_AT_0, start, duration)
    elif recipe == "stuck_at_1":
        first = fm.Entry(identifier, index, bit, fm.STUCK_AT_1, start, duration)
    elif recipe == "flip":
        first = fm.Entry(identifier, index, bit, fm.SINGLE_FLIP, start, duration)
    elif recipe == "permanent":
        first = fm.Entry(identifier, index, bit, rng.choice((fm.STUCK_AT_0, fm.STUCK_AT_1)), 0, 0)
    elif recipe == "absent":
        first = fm.Entry(identifier, ABSENT_INDEX, bit, fm.STUCK_AT_1, start, 0)
    else:
        rate = RATES[rate_turn % len(RATES)]
        first = fm.Entry(identifier, index, bit, fm.INTERMITTENT, start, duration, rate)

    count = SLOT_COUNT + 2 if recipe == "long" else rng.randrange(1, SLOT_COUNT + 1)
    entries = [first]
    for _ in range(count - 1):
        index = ABSENT_INDEX if recipe == "absent" else rng.choice(CAMPAIGN_INDICES)
        entries.append(fm.Entry(identifier, index, rng.getrandbits(6), rng.getrandbits(2),
                                start + rng.randrange(0, 20), rng.choice((0, 3, 9, 25)),
                                rng.choice(RATES)))
    return entries


def campaign_outcome(rng, intent, start, steps, latency):
    alarm = min(start + latency, steps - 1)
    if intent == "detected":
        return Outcome(alarm_steps=(alarm, min(alarm + 3, steps - 1)))
    if intent == "detected_functional":
        return Outcome(alarm_steps=(alarm,), functional_steps=(max(alarm - 2, 0),))
    if intent == "detected_signature":
        return Outcome(alarm_steps=(alarm,), signature=True)
    if intent == "detected_early":
        return Outcome(alarm_steps=(max(start - 1 - rng.randrange(0, 3), 0),))
    if intent == "residual":
        return Outcome(functional_steps=(rng.randrange(0, steps),))
    if intent == "residual_signature":
        return Outcome(functional_steps=(rng.randrange(0, steps),), signature=True)
    if intent == "latent":
        return Outcome(signature=True)
    return Outcome()


def build_campaign():
    scenario = Scenario(seed=2)
    rng = random.Random(20)
    steps_per_window = [rng.randrange(50, 58) for _ in range(CAMPAIGN_WINDOWS)]

    # Faults and outcomes per window
    queues = [[] for _ in range(fm.SLICES)]
    window_outcomes = []
    turn = 0
    for window, steps in enumerate(steps_per_window):
        intents = list(INTENTS)
        rng.shuffle(intents)
        recipes = [RECIPES[(window + copy) % len(RECIPES)] for copy in range(fm.COPIES)]
        outcomes = {}
        for copy in range(fm.COPIES):
            start = rng.randrange(1, 16) if recipes[copy] != "permanent" else 0
            latency = LATENCIES[turn % len(LATENCIES)]
            queues[copy // 4].append(campaign_fault(rng, window, copy, recipes[copy], start, turn))
            outcomes[copy] = campaign_outcome(rng, intents[copy], start, steps, latency)
            turn += 1
        window_outcomes.append(outcomes)

    # The first 14 faults of a slice go into one bank and the rest into the
    # other, so the fourth refill changes banks half way through.
    split = 14
    for slice_index, faults in enumerate(queues):
        scenario.load(slice_index, [entry for fault in faults[:split] for entry in fault])
        scenario.commit(slice_index)
        scenario.load(slice_index, [entry for fault in faults[split:] for entry in fault])
        scenario.commit(slice_index)
    scenario.start()
    scenario.end_program()

    for steps, outcomes in zip(steps_per_window, window_outcomes):
        scenario.wait_refill()
        scenario.play_window(steps=steps, indices=CAMPAIGN_INDICES, outcomes=outcomes)
    scenario.idle(24)
    return scenario


SCENARIOS = {
    "basic": build_basic,
    "campaign": build_campaign,
}


def write_cases(root, names):
    for name in names:
        folder = root / name
        folder.mkdir(parents=True, exist_ok=True)
        contents = SCENARIOS[name]().files()
        for stem in FILES:
            (folder / f"{stem}.hex").write_text("".join(line + "\n" for line in contents[stem]))
        yield name, {stem: len(lines) for stem, lines in contents.items()}


def compare(committed, fresh):
    differences = []
    for folder in sorted(fresh.iterdir()):
        expected = {path.name for path in folder.iterdir()}
        present = {path.name for path in (committed / folder.name).glob("*")}
        for name in sorted(expected | present):
            new = folder / name
            old = committed / folder.name / name
            if not old.is_file():
                differences.append(f"{old} is missing")
            elif not new.is_file():
                differences.append(f"{old} is not generated")
            elif old.read_bytes() != new.read_bytes():
                differences.append(f"{old} differs")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail on any difference")
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as temporary:
            fresh = pathlib.Path(temporary)
            for name, counts in write_cases(fresh, arguments.scenarios):
                print(f"{name}: {counts}")
            differences = compare(CASES, fresh)
        for line in differences:
            print(f"error: {line}", file=sys.stderr)
        return 1 if differences else 0

    for name, counts in write_cases(CASES, arguments.scenarios):
        print(f"{name}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
