#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain cut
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


# The middle flop of one chain takes its scan input from the middle of
# another chain. The cut chain then carries that chain's bits, with no
# unknown value that would give the fault away.
def main():
    parser = argparse.ArgumentParser(description="netlist copy with one scan chain cut")
    parser.add_argument("netlist")
    parser.add_argument("out")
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

    victim = broken[len(broken) // 2]
    _, pins, (start, end) = cells[victim]
    old_net = pins["SI"]
    new_net = cells[donor[len(donor) // 2]][1]["SI"]
    block, count = re.subn(r"\.SI\s*\(\s*" + re.escape(old_net) + r"\s*\)", f".SI({new_net} )", text[start:end])
    if count != 1:
        sys.exit(f"{victim}: SI pin not found once")

    with open(args.out, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"chain {args.chain}: stage {len(broken) // 2 + 1} of {len(broken)} ({victim}) "
          f"moved from {old_net} to {new_net} of chain {args.donor} ({len(donor)} stages)")


if __name__ == "__main__":
    main()
