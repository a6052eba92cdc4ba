#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain altered
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_cells(text):
    cells = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span())
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))
    return cells, readers


def is_scan_flop(master):
    return master.startswith("SDF")


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB"))


# The next stage of a chain: the scan flop whose SI the net reaches, directly
# or through buffers and inverters
def next_stage(net, cells, readers):
    found = []
    seen = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in readers.get(current, []):
            master, pins, _ = cells[name]
            if is_scan_flop(master) and pin == "SI":
                found.append(name)
            elif is_repeater(master) and pin == "A" and pins.get("Y") not in seen:
                seen.add(pins["Y"])
                pending.append(pins["Y"])
    if len(found) > 1:
        sys.exit(f"net {net} reaches the scan inputs of {found}")
    return found[0] if found else None


def trace_chain(chain, cells, readers):
    stages = []
    stage = next_stage(f"scan_in[{chain}]", cells, readers)
    while stage is not None:
        if stage in stages:
            sys.exit(f"chain {chain} loops at {stage}")
        stages.append(stage)
        stage = next_stage(cells[stage][1]["QN"], cells, readers)
    return stages


def replace_si(text, cells, name, net):
    _, pins, (start, end) = cells[name]
    block, count = re.subn(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", f".SI({net} )", text[start:end])
    if count != 1:
        sys.exit(f"{name}: SI pin not found once")
    return start, end, block


# Edits of the middle flop of one chain:
#   cut   it takes its scan input from the middle of the donor chain, so the
#         cut chain carries that chain's bits with no unknown value that
#         would give the fault away
#   drop  it leaves its chain with SI tied low, and its successor takes over
#         its scan input
#   move  it leaves its chain and is stitched into the middle of the donor
#         chain, a legal chain order with other lengths than the report's
def main():
    parser = argparse.ArgumentParser(description="netlist copy with one scan chain altered")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--edit", choices=("cut", "drop", "move"), default="cut")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--donor", type=int, default=1)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells, readers = read_cells(text)

    broken = trace_chain(args.chain, cells, readers)
    donor = trace_chain(args.donor, cells, readers)
    if len(broken) < 3 or len(donor) < 3:
        sys.exit(f"chains {args.chain} and {args.donor} have {len(broken)} and {len(donor)} stages")

    middle = len(broken) // 2
    victim = broken[middle]
    successor = broken[middle + 1]
    host = donor[len(donor) // 2]
    victim_in = cells[victim][1]["SI"]
    host_in = cells[host][1]["SI"]
    if args.edit == "cut":
        edits = [replace_si(text, cells, victim, host_in)]
        summary = f"moved from {victim_in} to {host_in} of chain {args.donor} ({len(donor)} stages)"
    elif args.edit == "drop":
        edits = [replace_si(text, cells, victim, "1'b0"), replace_si(text, cells, successor, victim_in)]
        summary = f"taken off the chain, {successor} now on {victim_in}"
    else:
        edits = [replace_si(text, cells, successor, victim_in), replace_si(text, cells, victim, host_in),
                 replace_si(text, cells, host, cells[victim][1]["QN"])]
        summary = f"moved ahead of {host} in chain {args.donor} ({len(donor)} stages)"

    # Back to front, so that the earlier spans keep their offsets
    for start, end, block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: stage {middle + 1} of {len(broken)} ({victim}) {summary}")


if __name__ == "__main__":
    main()
