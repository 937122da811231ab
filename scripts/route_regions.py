#!/usr/bin/env python3
"""Routed wire of the top's own nets by group, region and layer, from the final DEF.

Groups: obs_ (a net with a pin named obs_* on a partition or on an obs_ repeater or channel
register), rb_ (a pin named rb_* on a partition, or a cell of the register control), and the
rest. Regions: over a partition, the west column (west of the partitions), the east column (east
of the partition beside it, or of all), and elsewhere (channels and the north and south strips). A net's wire is split by the midpoint
of each routed segment. Partition outlines come from their abstract LEFs.

    route_regions.py TOP.def SLICE.lef OBSERVER.lef
"""

import collections
import re
import sys


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO %s\b(.*?)END %s" % (macro, macro), text, re.S)
    if not block:
        sys.exit("route_regions: no MACRO %s in %s" % (macro, path))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(1))
    if not size:
        sys.exit("route_regions: no SIZE for %s in %s" % (macro, path))
    return float(size.group(1)), float(size.group(2))


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("END %s" % name, start.end() if start else 0)
    if not start or end < 0:
        sys.exit("route_regions: no %s section" % name)
    return text[start.end():end]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, slice_lef, observer_lef = sys.argv[1:]
    sizes = {"fie_slice": lef_size(slice_lef, "fie_slice"),
             "fie_observer": lef_size(observer_lef, "fie_observer")}
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("route_regions: no UNITS in %s" % def_path)
    units = float(units.group(1))

    partitions = []
    for match in re.finditer(r"- (\S+) (fie_slice|fie_observer) \+ FIXED \( (-?\d+) (-?\d+) \) N ;",
                             section(text, "COMPONENTS")):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[match.group(2)]
        partitions.append((x, y, x + width, y + height))
    if len(partitions) != 5:
        sys.exit("route_regions: %d partitions placed, expected 5" % len(partitions))
    west = min(p[0] for p in partitions)
    east = max(p[2] for p in partitions)

    def region(x, y):
        if any(p[0] <= x <= p[2] and p[1] <= y <= p[3] for p in partitions):
            return "over a partition"
        if x < west:
            return "west column"
        if x > east or any(x > p[2] and p[1] <= y <= p[3] for p in partitions):
            return "east column"
        return "channels and strips"

    wire = collections.defaultdict(collections.Counter)
    nets = collections.Counter()
    for block in section(text, "NETS").split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        head, _, routing = block.partition("+ ROUTED")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        names = " ".join("%s/%s" % pin for pin in pins)
        if re.search(r"/obs_|obs_repeater", names):
            group = "obs_"
        elif re.search(r"/rb_|u_register_control", names):
            group = "rb_"
        else:
            group = "other"
        nets[group] += 1
        for segment in re.split(r"\bNEW\b", routing):
            fields = segment.split()
            if not fields:
                continue
            layer = fields[0]
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                where = region((point[0] + previous[0]) / 2 / units, (point[1] + previous[1]) / 2 / units)
                wire[(group, where)][layer] += length
                previous = point

    layers = sorted({layer for counter in wire.values() for layer in counter})
    print("%-6s %-20s %9s  %s" % ("group", "region", "wire um", "  ".join("%7s" % l for l in layers)))
    for group in ("obs_", "rb_", "other"):
        for where in ("west column", "over a partition", "channels and strips", "east column"):
            counter = wire.get((group, where), collections.Counter())
            print("%-6s %-20s %9.0f  %s" % (group, where, sum(counter.values()),
                                            "  ".join("%7.0f" % counter[l] for l in layers)))
    print("nets: " + ", ".join("%s %d" % (group, nets[group]) for group in ("obs_", "rb_", "other")))


if __name__ == "__main__":
    main()
