#!/usr/bin/env python3
"""Hold a placed partition to its floorplan and scan targets."""

import argparse
import copy
import math
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# Targets by level. Pin rules are tried in order; the first whose pattern
# matches the port decides its edge and layers.
# Utilization is that of the final netlist: standard cells, taps included and
# fill and decap cells left out, over the core less the SRAMs. A placed
# layout is held to it less the growth that the clock tree and hold repair
# bring after placement, as the routed partitions measured it.
UTILIZATION_TOLERANCE = 2.5
DROP_UTILIZATION = 55.0
DROP_TOLERANCE = 0.5
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP)")
SRAM_EAST_GAP_UM = 2.0
SRAM_HALO_UM = 2.0
SCAN_CHAIN_SPREAD = 2
SUPPLY_LAYER = "M6"

TARGETS = {
    "fie_slice": {
        "utilization": 52.0,
        "growth": 2.7,
        "macros": 2,
        "pins": [
            (r"seg_in_data\[", "west", {"M4"}),
            (r"seg_out_data\[", "east", {"M6"}),
            (r"(seg_in_|ql_|win_|rb_|rst_emu_n$|clk_emu$|slice_id)", "west", {"M4", "M6"}),
            (r"obs_", "south", {"M5"}),
            (r"(scan_in\[|scan_en$)", "north", {"M5"}),
            (r"scan_out\[", "south", {"M5"}),
        ],
    },
    "fie_observer": {
        "utilization": 53.5,
        "growth": 4.3,
        "macros": 2,
        "pins": [
            (r"strobe_copy\[", "west", {"M4"}),
            (r"(strobe_|rb_|rst_emu_n$|clk_emu$)", "west", {"M4", "M6"}),
            (r"result_", "east", {"M6"}),
            (r"obs_", "north", {"M5"}),
            (r"(scan_in\[|scan_en$)", "north", {"M5"}),
            (r"scan_out\[", "south", {"M5"}),
        ],
    },
}

ORIENTATIONS = {
    # (x, y) of a point in the master's frame, mapped into the placed frame
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


# Readers

def read_lef(paths):
    """Size and class of each macro, and the centres of block pins."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                pin = "supply"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin not in (None, "supply") and masters[name]["class"] == "BLOCK":
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                masters[name]["pins"].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2, layer))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def def_statements(lines, start):
    """Statements of a DEF section from the line after its head to END."""
    text = []
    for line in lines[start + 1:]:
        if line.startswith("END "):
            break
        text.append(line)
    body = " ".join(text)
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


def read_def(path):
    lines = open(path).read().splitlines()
    layout = {"units": 1000.0, "die": None, "rows": [], "pins": {}, "components": {}, "nets": {}}
    heads = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(v) for v in re.findall(r"-?\d+", line)]
            layout["die"] = numbers
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count, step = int(words[7]), float(words[11])
            layout["rows"].append((x, y, x + count * step))
        elif words[0] in ("PINS", "COMPONENTS", "NETS") and len(words) == 3:
            heads[words[0]] = index
    units = layout["units"]
    layout["die"] = [v / units for v in layout["die"]]
    layout["rows"] = [(x / units, y / units, end / units) for x, y, end in layout["rows"]]

    for statement in def_statements(lines, heads["COMPONENTS"]):
        words = statement.split()
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "origin": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            entry["status"] = placed.group(1)
            entry["origin"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            entry["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            entry["halo"] = tuple(int(v) / units for v in halo.groups())
        layout["components"][name] = entry

    for statement in def_statements(lines, heads["PINS"]):
        name = statement.split()[1]
        entry = {"use": "SIGNAL", "shapes": [], "placed": None}
        use = re.search(r"\+ USE (\S+)", statement)
        if use:
            entry["use"] = use.group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            origin = (int(placed.group(2)), int(placed.group(3)))
            entry["placed"] = placed.group(4)
            for layer, x0, y0, x1, y1 in shapes:
                corners = [ORIENTATIONS[placed.group(4)](float(x), float(y), 0.0, 0.0)
                           for x, y in ((x0, y0), (x1, y1))]
                xs = sorted((origin[0] + c[0]) / units for c in corners)
                ys = sorted((origin[1] + c[1]) / units for c in corners)
                entry["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
        layout["pins"][name] = entry

    for statement in def_statements(lines, heads["NETS"]):
        name = statement.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layout["nets"][name] = members
    return layout


def read_settings(config):
    """export NAME = value lines of the level's flow settings and of the file it includes."""
    settings = {}
    files = [Path(config).resolve().parent.parent / "partition.mk", Path(config)]
    for path in files:
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# Checks

class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("  ok    " if passed else "  FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def macro_boxes(layout, masters):
    boxes = {}
    for name, entry in layout["components"].items():
        master = masters.get(entry["master"])
        if master and master["class"] == "BLOCK":
            width, height = master["size"]
            if entry["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = entry["origin"] or (math.nan, math.nan)
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_utilization(layout, masters, target, final, revision, report):
    x0, y0, x1, y1 = core_box(layout)
    macros = macro_boxes(layout, masters)
    free = (x1 - x0) * (y1 - y0) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    cells = 0.0
    for entry in layout["components"].values():
        if PHYSICAL_ONLY.match(entry["master"]):
            continue
        master = masters.get(entry["master"])
        if master is None:
            report.check(False, f"no LEF view of {entry['master']}")
            return
        if master["class"] != "BLOCK":
            cells += master["size"][0] * master["size"][1]
    utilization = 100.0 * cells / free
    stage = "final" if final else "placed"
    figure = f"utilization {utilization:.1f}% (cells {cells:.0f} um2 over {free:.0f} um2)"

    # The base lands near its own figure. The drop is the final netlist, which
    # fills the outline to 55% within half a point. The base's growth from
    # placement predicts that only to about half a point (the drop's observer
    # grew 3.8 points, the base's 4.3), so a placed drop is held under 55%
    # alone and the final layout decides.
    if revision == "drop" and final:
        report.check(abs(utilization - DROP_UTILIZATION) <= DROP_TOLERANCE,
                     f"{figure}, {DROP_UTILIZATION:.1f}% +- {DROP_TOLERANCE} final for the drop")
        return
    if revision == "drop":
        report.check(utilization <= DROP_UTILIZATION,
                     f"{figure}, at most {DROP_UTILIZATION:.1f}% placed for the drop")
        return
    goal = target["utilization"] if final else target["utilization"] - target["growth"]
    report.check(abs(utilization - goal) <= UTILIZATION_TOLERANCE,
                 f"{figure}, target {goal:.1f}% +- {UTILIZATION_TOLERANCE} {stage}")


def check_macros(layout, masters, count, report):
    x0, y0, x1, y1 = core_box(layout)
    boxes = macro_boxes(layout, masters)
    report.check(len(boxes) == count, f"{len(boxes)} SRAMs, {count} expected")
    for name, box in sorted(boxes.items()):
        entry = layout["components"][name]
        master = masters[entry["master"]]
        report.check(entry["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed ({entry['status']})")
        gap = x1 - box[2]
        report.check(abs(gap - SRAM_EAST_GAP_UM) <= 0.06,
                     f"{name} stands {gap:.3f} um inside the east edge, {SRAM_EAST_GAP_UM} um expected")
        report.check(box[1] >= y0 and box[3] <= y1 and box[0] >= x0, f"{name} lies inside the core")

        # Signal pins must all face west once the orientation is applied.
        width, height = master["size"]
        sides = set()
        for px, py, _ in master["pins"].values():
            mx, my = ORIENTATIONS[entry["orient"]](px, py, width, height)
            placed_width = box[2] - box[0]
            sides.add("west" if mx < 0.25 * placed_width else "east" if mx > 0.75 * placed_width else "other")
        report.check(sides == {"west"}, f"{name} in {entry['orient']}: its pins face {'/'.join(sorted(sides))}")

        # Keep-out: a halo of 2 um, and no row within it
        halo = entry["halo"] or (0, 0, 0, 0)
        report.check(min(halo) >= SRAM_HALO_UM - 1e-6, f"{name} has a halo of {min(halo):.2f} um")
        keepout = (box[0] - SRAM_HALO_UM, box[1] - SRAM_HALO_UM, box[2] + SRAM_HALO_UM, box[3] + SRAM_HALO_UM)
        crossing = [r for r in layout["rows"]
                    if r[1] + 0.27 > keepout[1] + 1e-6 and r[1] < keepout[3] - 1e-6
                    and r[2] > keepout[0] + 1e-6 and r[0] < keepout[2] - 1e-6]
        report.check(not crossing, f"{name}: {len(crossing)} rows enter its keep-out")

    # One column: same x, stacked without overlap
    xs = {round(b[0], 3) for b in boxes.values()}
    report.check(len(xs) <= 1, f"SRAMs in one column (x = {sorted(xs)})")
    ordered = sorted(boxes.values(), key=lambda b: b[1])
    for lower, upper in zip(ordered, ordered[1:]):
        report.check(upper[1] >= lower[3] - 1e-6, "SRAMs do not overlap")


def pin_side(shapes, die):
    x0, y0, x1, y1 = die
    sides = set()
    for _, sx0, sy0, sx1, sy1 in shapes:
        if abs(sx0 - x0) < 1e-3:
            sides.add("west")
        elif abs(sx1 - x1) < 1e-3:
            sides.add("east")
        elif abs(sy0 - y0) < 1e-3:
            sides.add("south")
        elif abs(sy1 - y1) < 1e-3:
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def check_pins(layout, masters, rules, report):
    die = layout["die"]
    boxes = macro_boxes(layout, masters)
    column = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values())) if boxes else None
    misses = []
    count = 0
    for name, entry in sorted(layout["pins"].items()):
        if entry["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in entry["shapes"]}
            report.check(layers == {SUPPLY_LAYER}, f"supply pin {name} on {'/'.join(sorted(layers))}")
            continue
        count += 1
        if not entry["shapes"]:
            misses.append(f"{name} is not placed")
            continue
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if rule is None:
            misses.append(f"{name} belongs to no interface")
            continue
        _, side, layers = rule
        found_sides = pin_side(entry["shapes"], die)
        found_layers = {shape[0] for shape in entry["shapes"]}
        if found_sides != {side}:
            misses.append(f"{name} on the {'/'.join(sorted(found_sides))} edge, {side} expected")
        if not found_layers <= layers:
            misses.append(f"{name} on {'/'.join(sorted(found_layers))}, {'/'.join(sorted(layers))} expected")
        if "east" in found_sides and column:
            centre = (entry["shapes"][0][2] + entry["shapes"][0][4]) / 2
            if column[0] <= centre <= column[1] and found_layers != {"M6"}:
                misses.append(f"{name} is in the SRAM column's span on {'/'.join(sorted(found_layers))}, M6 expected")
    for miss in misses[:20]:
        report.check(False, miss)
    report.check(not misses, f"{count} signal pins on their interface's edge and layers ({len(misses)} misses)")


def check_settings(settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check(low in ("M1", "M2"), f"MIN_ROUTING_LAYER {low}, M1 or M2 expected")
    report.check(high == "M6", f"MAX_ROUTING_LAYER {high}, M6 expected")


def check_scan(layout, masters, chains, report):
    pin_net = {}
    for net, members in layout["nets"].items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    components = layout["components"]
    flops = {name for name, entry in components.items() if re.match(r"SDF[HL]x", entry["master"])}

    def is_repeater(instance):
        return re.match(r"(BUF|INV|HB)", components.get(instance, {}).get("master", "")) is not None

    def reachable(net, chain):
        """Scan inputs and the chain's scan_out behind a net, through buffers and inverters."""
        found = []
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                members = layout["nets"].get(current, [])
                if ("PIN", f"scan_out[{chain}]") in members:
                    found.append(("PIN", current))
                found += [(i, current) for i, p in members if p == "SI" and i in flops]
                following += [pin_net.get((i, "Y")) for i, p in members if p == "A" and is_repeater(i)]
            frontier = [n for n in following if n is not None]
        return found

    lengths = []
    stitched = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = pin_net.get(("PIN", start))
        length = 0
        last = None
        problem = None
        seen = set()
        while net is not None and problem is None:
            if net in seen:
                problem = f"chain {chain} loops at net {net}"
                break
            seen.add(net)
            nexts = reachable(net, chain)
            if len(nexts) != 1:
                problem = (f"chain {chain} branches at net {net}" if nexts
                           else f"chain {chain} stops at net {net} after {length} flops")
            elif nexts[0][0] == "PIN":
                break
            else:
                last = nexts[0][0]
                stitched.add(last)
                length += 1
                net = pin_net.get((last, "QN"))
        if net is None and problem is None:
            problem = f"chain {chain} is open after {length} flops"
        if problem is None and last is not None and re.search(r"stage0", last):
            problem = f"chain {chain} ends on a synchronizer's first stage ({last})"
        report.check(problem is None, problem or f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)

    report.check(len(lengths) == chains, f"{len(lengths)} chains, {chains} expected")
    report.check(stitched == flops, f"{len(stitched)} of {len(flops)} scan flops on a chain")
    if lengths:
        report.check(max(lengths) - min(lengths) <= SCAN_CHAIN_SPREAD,
                     f"chains balanced: {min(lengths)} to {max(lengths)} flops")


def run_checks(level, layout, masters, settings, final=False, revision="base"):
    target = TARGETS[level]
    report = Report()
    print(f"{level}: floorplan and scan")
    check_settings(settings, report)
    check_utilization(layout, masters, target, final, revision, report)
    check_macros(layout, masters, target["macros"], report)
    check_pins(layout, masters, target["pins"], report)
    check_scan(layout, masters, int(settings.get("SCAN_CHAINS", "0")), report)
    return report.failures


# Bad inputs

def apply_case(case, layout, settings):
    """Edits of a case file, one per line: pin NAME edge EDGE | pin NAME layer LAYER |
    macro N orient ORIENT | macro N shift DX DY | net-drop INSTANCE PIN | setting NAME VALUE |
    drop-cells FRACTION | copy-cells FRACTION | revision REVISION. Returns the message that the
    check must give and the revision to check against."""
    expect = None
    revision = "base"
    die = layout["die"]
    macros = sorted(name for name, entry in layout["components"].items()
                    if entry["master"].startswith("fakeram"))
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "expect":
            expect = " ".join(words[1:])
        elif words[0] == "pin" and words[2] == "edge":
            entry = layout["pins"][words[1]]
            moved = []
            for layer, x0, y0, x1, y1 in entry["shapes"]:
                depth = max(x1 - x0, y1 - y0)
                along = (y0 + y1) / 2 if words[3] in ("west", "east") else (x0 + x1) / 2
                along = min(max(along, die[1] + 1), die[3] - 1) if words[3] in ("west", "east") \
                    else min(max(along, die[0] + 1), die[2] - 1)
                if words[3] == "west":
                    moved.append((layer, die[0], along - 0.012, die[0] + depth, along + 0.012))
                elif words[3] == "east":
                    moved.append((layer, die[2] - depth, along - 0.012, die[2], along + 0.012))
                elif words[3] == "south":
                    moved.append((layer, along - 0.012, die[1], along + 0.012, die[1] + depth))
                else:
                    moved.append((layer, along - 0.012, die[3] - depth, along + 0.012, die[3]))
            entry["shapes"] = moved
        elif words[0] == "pin" and words[2] == "layer":
            entry = layout["pins"][words[1]]
            entry["shapes"] = [(words[3],) + tuple(shape[1:]) for shape in entry["shapes"]]
        elif words[0] == "macro" and words[2] == "orient":
            layout["components"][macros[int(words[1])]]["orient"] = words[3]
        elif words[0] == "macro" and words[2] == "shift":
            entry = layout["components"][macros[int(words[1])]]
            entry["origin"] = (entry["origin"][0] + float(words[3]), entry["origin"][1] + float(words[4]))
        elif words[0] == "net-drop":
            for net, members in layout["nets"].items():
                if (words[1], words[2]) in members:
                    members.remove((words[1], words[2]))
        elif words[0] == "setting":
            settings[words[1]] = words[2]
        elif words[0] == "copy-cells":
            names = sorted(name for name, entry in layout["components"].items()
                           if not entry["master"].startswith("fakeram"))
            for name in names[: int(len(names) * float(words[1]))]:
                layout["components"][name + "_copy"] = copy.deepcopy(layout["components"][name])
        elif words[0] == "revision":
            revision = words[1]
        elif words[0] == "drop-cells":
            names = sorted(name for name, entry in layout["components"].items()
                           if not entry["master"].startswith("fakeram"))
            for name in names[: int(len(names) * float(words[1]))]:
                del layout["components"][name]
        else:
            raise SystemExit(f"{case}: cannot read '{line.strip()}'")
    if expect is None:
        raise SystemExit(f"{case}: no 'expect' line")
    return expect, revision


# Each case file edits the good layout in one way, and the check must then
# fail with the message that the case expects.
def run_cases(directory, level, layout, masters, settings):
    cases = sorted(Path(directory).glob("*.case"))
    if not cases:
        print(f"no cases in {directory}")
        return 1
    # A case counts only by a miss that the good layout does not have.
    print("=== the layout as placed")
    baseline = set(run_checks(level, copy.deepcopy(layout), masters, dict(settings)))
    missed = 0
    for case in cases:
        print(f"\n=== {case.name}")
        bad_layout = copy.deepcopy(layout)
        bad_settings = dict(settings)
        expect, revision = apply_case(case, bad_layout, bad_settings)
        failures = run_checks(level, bad_layout, masters, bad_settings, revision=revision)
        caught = any(expect in failure for failure in failures if failure not in baseline)
        print(f"=== {case.name}: {'caught' if caught else 'MISSED'} ({expect})")
        missed += not caught
    print(f"\n{len(cases) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", nargs="?", default="fie_slice", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--final", action="store_true", help="the layout is the final one, not the placed one")
    parser.add_argument("--flow-config", required=True, help="the level's flow/LEVEL/config.mk")
    parser.add_argument("--revision", choices=["base", "drop"], default="base",
                        help="the utilization target of the base revision or of the final RTL drop")
    parser.add_argument("--cases", help="folder of bad-input cases, each of which must be caught")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.flow_config):
        if not Path(path).is_file():
            print(f"FAIL  missing input {path}")
            return 1
    masters = read_lef([PLATFORM_DIR / name for name in LEF_FILES])
    layout = read_def(arguments.def_file)
    settings = read_settings(arguments.flow_config)

    if arguments.cases:
        return run_cases(arguments.cases, arguments.level, layout, masters, settings)
    failures = run_checks(arguments.level, layout, masters, settings, arguments.final, arguments.revision)
    print(f"{arguments.level}: {'passed' if not failures else f'{len(failures)} misses'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
