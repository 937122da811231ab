#!/usr/bin/env python3
"""Write the scan shift bench's expectations for one level from its chain lists and netlist."""

import argparse
import re
import sys

CHAINS = 8
SPARE_CYCLES = 200
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    sys.exit(f"scan shift expectations: {message}")


def instance_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(netlist):
        found = pattern.match(line)
        if found and found.group(1) not in KEYWORDS:
            masters[found.group(2).lstrip("\\")] = found.group(1)
    return masters


def read_chains(path):
    """Each chain's entries: ("flop", name, parity), ("latch", name), ("block", instance)."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 2:
            current = chains.setdefault(int(words[1]), [])
        elif current is None:
            fail(f"{path}: entry ahead of the first chain")
        elif words[0] == "length":
            current.append(("length", int(words[1])))
        elif len(words) == 3 and words[1] == "chain":
            current.append(("block", words[0]))
        elif len(words) == 2 and words[1] in ("0", "1"):
            current.append(("cell", words[0].replace("\\", ""), int(words[1])))
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    return chains


def block_lengths(path):
    """Flops in each chain of a partition's own list."""
    lengths = []
    for chain, entries in sorted(read_chains(path).items()):
        flops = sum(1 for entry in entries if entry[0] == "cell")
        stated = [entry[1] for entry in entries if entry[0] == "length"]
        if stated and stated[0] != flops:
            fail(f"{path}: chain {chain} lists {flops} flops and states {stated[0]}")
        lengths.append(flops)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's own netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="chain list of a partition module placed in the level")
    parser.add_argument("--order", default="", help="partition instances that every chain must pass, in order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = instance_masters(args.netlist)
    blocks = {}
    for item in args.block:
        module, path = item.split("=", 1)
        blocks[module] = block_lengths(path)

    # Taps: (chain, depth, signal), with depth the flops passed before the signal
    taps = []
    listed = set()
    order = args.order.split(",") if args.order else []
    for chain, entries in sorted(read_chains(args.chains).items()):
        depth = 0
        segment = 0
        passed = [entry[1] for entry in entries if entry[0] == "block"]
        if passed != order:
            fail(f"chain {chain} passes {passed or 'no partition'}, {order or 'none'} expected")
        for entry in entries:
            if entry[0] == "cell":
                name, parity = entry[1], entry[2]
                master = masters.get(name)
                if master is None:
                    fail(f"chain {chain}: {name} is not in {args.netlist}")
                if name in listed:
                    fail(f"chain {chain}: {name} is listed twice")
                if master.startswith("SDFH"):
                    depth += 1
                    segment += 1
                    listed.add(name)
                elif not master.startswith("DLL"):
                    fail(f"chain {chain}: {name} is a {master}, neither a scan flop nor a lockup latch")
                if parity != segment % 2:
                    fail(f"chain {chain}: {name} listed with parity {parity} after {segment} flops")
            elif entry[0] == "block":
                instance = entry[1]
                module = masters.get(instance)
                if module not in blocks:
                    fail(f"chain {chain}: no chain list for {instance} ({module})")
                if depth:
                    taps.append((chain, depth, f"dut.{instance}.scan_in[{chain}]"))
                depth += blocks[module][chain]
                taps.append((chain, depth, f"dut.{instance}.scan_out[{chain}]"))
                segment = 0
        taps.append((chain, depth, f"scan_out[{chain}]"))

    # Every scan flop of the netlist must be on a chain. A falling-edge flop
    # (SDFL) would shift half a cycle early, so it is not counted as listed.
    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    if flops != listed:
        fail(f"{len(flops)} scan flops in the netlist, {len(listed)} on the chains "
             f"(such as {sorted(flops ^ listed)[:3]})")

    with open(args.output, "w") as out:
        out.write(f"localparam int TAPS = {len(taps)};\n")
        out.write(f"localparam int SHIFT_CYCLES = {max(t[1] for t in taps) + SPARE_CYCLES};\n")
        out.write("localparam int TAP_CHAIN [TAPS] = '{" + ", ".join(str(t[0]) for t in taps) + "};\n")
        out.write("localparam int TAP_DEPTH [TAPS] = '{" + ", ".join(str(t[1]) for t in taps) + "};\n")
        out.write("localparam string TAP_NAME [TAPS] = '{"
                  + ", ".join(f'"{t[2]}"' for t in taps) + "};\n")
        out.write("wire [TAPS-1:0] tap;\n")
        for index, (_, _, signal) in enumerate(taps):
            out.write(f"assign tap[{index}] = {signal};\n")

    lengths = [max(t[1] for t in taps if t[0] == chain) for chain in range(CHAINS)]
    print(f"{len(flops)} scan flops, chain lengths {' '.join(map(str, lengths))}, {len(taps)} taps")


if __name__ == "__main__":
    main()
