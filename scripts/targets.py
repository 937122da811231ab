#!/usr/bin/env python3
"""Figures of the layouts and the bench against the plan's targets."""

import argparse
import re
import sys

# The final netlist, which is the final RTL drop's, fills each partition to
# 55% of the core less the SRAMs, within half a point. The base revision holds
# less logic in the same outline and is only held under the same 55%.
UTILIZATION_TARGET = 55.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_MAX_UM = 12.0
SLVT_SHARE_MAX = 32.0
SEG_LATENCY_MAX = 7
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
ROW_HEIGHT_UM = 0.27


def read_lef(paths):
    """Size and class of each macro."""
    masters = {}
    for path in paths:
        name = None
        in_pin = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
                in_pin = False
            elif name is None:
                continue
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "CLASS" and not in_pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and not in_pin:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Rows and placed components of a DEF, in um."""
    units = 1000.0
    rows = []
    components = []
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            fields = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            origin = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
            components.append({"name": fields[1], "master": fields[2], "origin": origin,
                               "orient": placed.group(3) if placed else None})
            statement = ""
    rows = [(x / units, y / units, end / units) for x, y, end in rows]
    return rows, components


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, text, passed):
        print(f"  {'ok  ' if passed else 'MISS'}  {name:<34} {value:>9}   {text}")
        if not passed:
            self.misses += 1

    def error(self, message):
        print(f"  MISS  {message}")
        self.misses += 1


def cell_figures(level, components, masters, report):
    """Standard cells without fill and taps, and their SLVT share."""
    logic = 0
    slvt = 0
    for component in components:
        master = masters.get(component["master"])
        if master is None:
            report.error(f"{level}: no LEF view of {component['master']}")
            return
        kind = master["class"].split()
        if kind[0] == "CORE" and not PHYSICAL_CLASSES & set(kind):
            logic += 1
            slvt += component["master"].endswith("_SL")
    share = 100.0 * slvt / logic if logic else float("nan")
    report.figure(f"{level} SLVT share", f"{share:.1f}%",
                  f"at most {SLVT_SHARE_MAX}% ({slvt} of {logic} cells)", logic > 0 and share <= SLVT_SHARE_MAX)


def utilization(level, rows, components, masters, revision, report):
    """Standard-cell area, taps included and fill left out, over the core area less the macros."""
    if not rows:
        report.error(f"{level}: the DEF has no rows")
        return
    core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * \
           (max(r[1] for r in rows) + ROW_HEIGHT_UM - min(r[1] for r in rows))
    macros = 0.0
    cells = 0.0
    for component in components:
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            box = footprint(component, masters)
            macros += (box[2] - box[0]) * (box[3] - box[1])
        elif "SPACER" not in master["class"]:
            cells += master["size"][0] * master["size"][1]
    value = 100.0 * cells / (core - macros)
    area = f"({cells:.0f} um2 over {core - macros:.0f} um2)"
    if revision == "drop":
        report.figure(f"{level} utilization", f"{value:.1f}%",
                      f"{UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}% in the final netlist {area}",
                      abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)
    else:
        report.figure(f"{level} utilization", f"{value:.1f}%",
                      f"at most {UTILIZATION_TARGET}% in the base revision {area}",
                      value <= UTILIZATION_TARGET)


def channels(components, masters, report):
    """Gaps between partitions that follow each other north to south."""
    blocks = [(footprint(c, masters), c["name"]) for c in components
              if masters[c["master"]]["class"].startswith("BLOCK")]
    if len(blocks) < 2:
        report.error(f"the top holds {len(blocks)} partitions")
        return
    blocks.sort(key=lambda item: -item[0][3])
    for (upper, upper_name), (lower, lower_name) in zip(blocks, blocks[1:]):
        width = upper[1] - lower[3]
        report.figure(f"channel {upper_name} / {lower_name}", f"{width:.2f} um",
                      f"at most {CHANNEL_MAX_UM} um, no overlap", 0.0 <= width <= CHANNEL_MAX_UM)


def latency(path, report):
    text = open(path).read()
    values = [int(v) for v in re.findall(r"^FIGURE seg_latency_cycles (\d+)", text, re.MULTILINE)]
    if not values or "BENCH PASS" not in text:
        report.error(f"no segment latency from a passing bench run in {path}")
        return
    value = max(values)
    report.figure("segment latency", f"{value} cycles",
                  f"at most {SEG_LATENCY_MAX} cycles", value <= SEG_LATENCY_MAX)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--top", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--revision", choices=["base", "drop"], required=True,
                        help="base, or drop for the final netlist")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    report = Report()
    try:
        for item in args.partition:
            level, path = item.split("=", 1)
            print(f"{level}: {path}")
            rows, components = read_def(path)
            utilization(level, rows, components, masters, args.revision, report)
            cell_figures(level, components, masters, report)
        if args.top:
            print(f"fie_top: {args.top}")
            rows, components = read_def(args.top)
            channels(components, masters, report)
            cell_figures("fie_top", components, masters, report)
        print(f"bench: {args.bench_log}")
        latency(args.bench_log, report)
    except (OSError, KeyError, ValueError, IndexError) as problem:
        report.error(f"cannot read the inputs: {problem!r}")

    print(f"targets: {report.misses} missed" if report.misses else "targets: all met")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
