#!/usr/bin/env python3
"""Count the top level's placed cells by kind, from its DEF and the LEF of every master."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"top cell kinds: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def pin_directions(lef_paths):
    """{master: {pin: direction}} from the LEFs' MACRO and PIN blocks."""
    masters = {}
    for path in lef_paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {}
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                masters[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
    if not masters:
        fail("no MACRO in the LEFs given")
    return masters


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"{path}: no {name} section")
    return found.group(1)


def read_def(path):
    text = read_text(path)
    components = {}
    for record in section(text, "COMPONENTS", path).split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    if not components:
        fail(f"{path}: no components")

    inputs = set()
    for record in section(text, "PINS", path).split(";"):
        words = record.split()
        if len(words) >= 2 and words[0] == "-":
            if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
                inputs.add(words[1])

    # Connections only: each record up to its first '+'
    nets = {}
    for record in section(text, "NETS", path).split(";"):
        head = record.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not nets:
        fail(f"{path}: no nets")
    return components, inputs, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or partition LEF, once each")
    parser.add_argument("--detail", action="store_true", help="also list hold buffers by master and class")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    components, input_ports, nets = read_def(args.def_path)
    for inst, master in components.items():
        if master not in directions:
            fail(f"{inst}: master {master} is in no LEF given")

    # Driver and loads of every net, and each instance's input and output nets
    driver = {}
    loads = defaultdict(list)
    in_nets = defaultdict(list)
    out_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in input_ports:
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if inst not in components:
                fail(f"net {net} names {inst}, which is not a component")
            direction = directions[components[inst]].get(pin)
            if direction is None:
                fail(f"{inst} ({components[inst]}) has no pin {pin} in its LEF")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                out_nets[inst].append(net)
            elif direction == "INPUT":
                loads[net].append((inst, pin))
                in_nets[inst].append(net)

    def master(inst):
        return components[inst]

    def is_hold(inst):
        return inst.startswith("hold")

    def is_port_buffer(inst):
        return re.match(r"(input|output)\d+$", inst) is not None

    def is_block(inst):
        return not master(inst).endswith(("_L", "_SL", "_R"))

    # Hold chains: back to the first driver that is no hold buffer, through port buffers to the port,
    # and forward to every load that is no hold buffer
    def source(inst):
        seen = 0
        while seen < 64:
            if not in_nets[inst]:
                return ("open", None)
            net = in_nets[inst][0]
            drive = driver.get(net)
            if drive is None:
                return ("open", None)
            if drive[0] == "PIN":
                return ("port", drive[1])
            if is_hold(drive[0]) or is_port_buffer(drive[0]):
                inst = drive[0]
                seen += 1
                continue
            return ("cell", drive[0])
        fail(f"hold chain through {inst} is over 64 cells long")

    def sinks(inst):
        found = []
        pending = [inst]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for net in out_nets[current]:
                for load_inst, pin in loads[net]:
                    if load_inst != "PIN" and is_hold(load_inst):
                        pending.append(load_inst)
                    else:
                        found.append((load_inst, pin))
        return found

    def hold_class(inst):
        ends = sinks(inst)
        if ends and all(pin == "SI" or (load != "PIN" and is_block(load) and pin.startswith("scan_in"))
                        for load, pin in ends):
            return "hold, scan links"
        kind, name = source(inst)
        if kind == "port":
            return "hold, input ports"
        if ends and all(load != "PIN" and load.startswith("obs_") and pin == "D" for load, pin in ends):
            return "hold, obs_ channel registers"
        return "hold, other"

    counts = Counter()
    hold_masters = Counter()
    fill = 0
    for inst, name in components.items():
        if re.match(r"(FILLER|DECAP)", name):
            fill += 1
            continue
        if is_block(inst):
            continue
        if is_hold(inst):
            kind = hold_class(inst)
            hold_masters[(kind, re.sub(r"_ASAP7_75t_\w+$", "", name))] += 1
        elif name.startswith(("SDF", "DFF", "DLL", "DHL")):
            kind = "registers, obs_ channel" if inst.startswith("obs_") else "registers, port and pipeline"
        elif inst.startswith("obs_repeater"):
            kind = "obs_ repeaters"
        elif is_port_buffer(inst):
            kind = "port buffers"
        elif name.startswith("TAPCELL"):
            kind = "taps and row ends"
        elif inst.startswith(("clkbuf", "clk_reg_delay")) or name.startswith("ICG"):
            kind = "clock tree and clock gates"
        elif re.match(r"(rebuffer|split|wire|load_slew|max_cap|max_length)\d*", inst):
            kind = "logic, repair buffers"
        else:
            kind = "logic, gates"
        counts[kind] += 1

    order = ["registers, port and pipeline", "registers, obs_ channel", "obs_ repeaters",
             "hold, input ports", "hold, scan links", "hold, obs_ channel registers", "hold, other",
             "port buffers", "taps and row ends", "clock tree and clock gates",
             "logic, repair buffers", "logic, gates"]
    total = sum(counts.values())
    for kind in order:
        print(f"{kind:32s} {counts[kind]:7d}")
    print(f"{'placed cells':32s} {total:7d}")
    print(f"{'fill and decap (not counted)':32s} {fill:7d}")
    if args.detail:
        for (kind, name), count in sorted(hold_masters.items()):
            print(f"  {kind:30s} {name:10s} {count:6d}")


if __name__ == "__main__":
    main()
