#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chain lengths traced through a routed netlist
# ============================================================================

import argparse
import os
import re
import sys

# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].split()[0]}'")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0
        self.module = None

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, *kinds):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, text, _ = self.tokens[self.index]
        if kinds and kind not in kinds:
            self.fail(f"unexpected '{text}'")
        self.index += 1
        return text

    def expect(self, text):
        if self.peek() != text:
            self.fail(f"expected '{text}', found '{self.peek()}'")
        self.index += 1

    def identifier(self):
        return self.take("name", "escaped")

    def integer(self):
        return int(self.take("number"))

    # Modules
    def modules(self):
        found = []
        while self.index < len(self.tokens):
            if self.take("name") != "module":
                self.fail("statement outside a module")
            found.append(self.read_module())
        return found

    def read_module(self):
        self.module = Module(self.identifier())
        self.expect("(")
        while self.peek() != ")":
            self.module.ports.append(self.identifier())
            if self.peek() == ",":
                self.expect(",")
        self.expect(")")
        self.expect(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"no endmodule in {self.module.name}")
            if word == "endmodule":
                self.index += 1
                return self.module
            if word in DECLARATIONS:
                self.read_declaration()
            elif word == "assign":
                self.read_assign()
            elif [text if kind == "symbol" else kind for kind, text, _ in self.tokens[self.index:self.index + 3]] \
                    in (["name", "name", "("], ["name", "escaped", "("]):
                self.read_instance()
            else:
                self.fail(f"cannot read the statement at '{word}'")

    # Statements
    def read_range(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def read_declaration(self):
        kind = self.take("name")
        bits = self.read_range()
        while True:
            name = self.identifier()
            if bits is not None:
                self.module.ranges[name] = bits
            if kind != "wire":
                if name not in self.module.ports:
                    self.fail(f"{name} is declared {kind} but is not a port")
                self.module.directions[name] = kind
            if self.peek() != ",":
                break
            self.expect(",")
        self.expect(";")

    def read_assign(self):
        self.expect("assign")
        target = self.read_bits()
        self.expect("=")
        source = self.read_bits()
        self.expect(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        self.module.assigns.append((target, source))

    def read_instance(self):
        master = self.identifier()
        instance = Instance(master, self.identifier())
        if instance.name in self.module.instances:
            self.fail(f"instance {instance.name} twice")
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take("name")
            self.expect("(")
            instance.pins[pin] = self.read_bits() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.expect(",")
            elif self.peek() != ")":
                self.fail(f"unexpected '{self.peek()}' in {instance.name}")
        self.expect(")")
        self.expect(";")
        self.module.instances[instance.name] = instance

    # Net expressions as lists of bits, most significant first; None for
    # a constant bit
    def read_bits(self):
        if self.peek() == "{":
            self.expect("{")
            bits = self.read_bits()
            while self.peek() == ",":
                self.expect(",")
                bits += self.read_bits()
            self.expect("}")
            return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "constant":
            text = self.take("constant")
            width = text.split("'")[0]
            return [None] * (int(width) if width else 32)
        name = self.identifier()
        if self.peek() != "[":
            if name in self.module.ranges:
                return [f"{name}[{bit}]" for bit in span(*self.module.ranges[name])]
            return [name]
        self.expect("[")
        msb = self.integer()
        lsb = msb
        if self.peek() == ":":
            self.expect(":")
            lsb = self.integer()
        self.expect("]")
        return [f"{name}[{bit}]" for bit in span(msb, lsb)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def port_bits(module, port):
    if port not in module.ports:
        return []
    if port in module.ranges:
        return [f"{port}[{bit}]" for bit in span(*module.ranges[port])]
    return [port]


def read_module(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(text, path).modules()
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, one expected")
    return modules[0]


# ============================================================================
# Cells
# ============================================================================
# Only SDFH flops are stitched. SDFL flops capture on the falling edge, and
# a length rule for them would have to know their place in the chain, so
# they stop the trace.
SCAN_FLOPS   = ("SDFH",)
OTHER_SCAN   = ("SDF",)
PLAIN_FLOPS  = ("DFF",)
BUFFERS      = ("BUF", "HB")
INVERTERS    = ("INV",)
LOCKUPS      = ("DHL", "DLL")


# Spare cells and REVISION partners are named spare_. Their flops have no
# scan pins and their inputs are tied, so they are on no chain.
def kind_of(master, lane_master, name=""):
    if master == lane_master:
        return "lane"
    if name.lstrip("\\").startswith("spare_"):
        return "spare"
    for kind, prefixes in (("scan", SCAN_FLOPS), ("unsupported", OTHER_SCAN), ("plain", PLAIN_FLOPS),
                           ("buffer", BUFFERS), ("inverter", INVERTERS), ("lockup", LOCKUPS)):
        if master.startswith(prefixes):
            return kind
    return "other"


# ============================================================================
# Tracing
# ============================================================================

class Tracer:
    def __init__(self, module, scan_in, scan_out, lane_master=None, lane_chains=None, lane_ports=None):
        self.module = module
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.lane_master = lane_master
        self.lane_chains = lane_chains or {}
        self.lane_ports = lane_ports or {}
        self.errors = []
        self.kinds = {}
        self.pins = {}
        self.readers = {}
        self.owner = {}
        self.lanes_used = {}
        self.ends = {}
        self.index_pins()

    def error(self, message):
        self.errors.append(message)

    # Pin bits of every instance, and the readers of every net
    def index_pins(self):
        for name, instance in self.module.instances.items():
            kind = kind_of(instance.master, self.lane_master, name)
            self.kinds[name] = kind
            pins = {}
            for pin, bits in instance.pins.items():
                if kind == "lane":
                    if pin not in self.lane_ports:
                        self.error(f"{name}: {self.lane_master} has no port {pin}")
                        continue
                    lane_bits = self.lane_ports[pin]
                    if len(lane_bits) != len(bits):
                        self.error(f"{name}: {pin} has {len(bits)} bits, the port {len(lane_bits)}")
                        continue
                    pins.update(zip(lane_bits, bits))
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    pins.update((f"{pin}[{position}]", bit) for position, bit in enumerate(reversed(bits)))
            self.pins[name] = pins
            for pin, net in pins.items():
                if net is not None:
                    self.readers.setdefault(net, []).append((name, pin))
        for target, source in self.module.assigns:
            for target_bit, source_bit in zip(target, source):
                if source_bit is not None:
                    self.readers.setdefault(source_bit, []).append((None, target_bit))

    # Every chain element that a net reaches through buffers, inverters,
    # lockup latches and assigns, each with its inversion on the way
    def reached_from(self, net):
        found = []
        seen = {net}
        pending = [(net, False)]
        scan_outs = set(port_bits(self.module, self.scan_out))

        def follow(next_net, inverted):
            if next_net is not None and next_net not in seen:
                seen.add(next_net)
                pending.append((next_net, inverted))

        while pending:
            current, inverted = pending.pop()
            if current in scan_outs:
                found.append(("port", current, inverted))
            for name, pin in self.readers.get(current, []):
                if name is None:
                    follow(pin, inverted)
                    continue
                kind = self.kinds[name]
                pins = self.pins[name]
                if kind in ("scan", "unsupported") and pin == "SI":
                    found.append((kind, name, inverted))
                elif kind == "buffer" and pin == "A":
                    follow(pins.get("Y"), inverted)
                elif kind == "inverter" and pin == "A":
                    follow(pins.get("Y"), not inverted)
                elif kind == "lockup" and pin == "D":
                    follow(pins.get("Q"), inverted)
                elif kind == "lane" and pin.startswith(self.scan_in + "["):
                    found.append(("lane", (name, pin), inverted))
        return found

    # One chain from its scan_in bit to a scan_out bit. Returns the length,
    # the polarity and the sections passed, or None.
    def trace(self, chain):
        net = f"{self.scan_in}[{chain}]"
        where = net
        length = 0
        inverted = False
        flops = 0
        sections = []
        while True:
            found = self.reached_from(net)
            if not found:
                self.error(f"chain {chain}: dead end after {where} (net {net})")
                return None
            if len(found) > 1:
                listed = ", ".join(f"{kind} {describe(item)}" for kind, item, _ in found[:4])
                self.error(f"chain {chain}: net {net} after {where} reaches {len(found)} chain inputs: {listed}")
                return None
            kind, item, on_way = found[0]
            inverted ^= on_way

            if kind == "port":
                if item != f"{self.scan_out}[{chain}]":
                    self.error(f"chain {chain}: ends on {item}")
                    return None
                if item in self.ends:
                    self.error(f"chain {chain}: {item} is reached by chain {self.ends[item]} too")
                    return None
                self.ends[item] = chain
                if length == 0:
                    self.error(f"chain {chain}: reaches {item} through no flop")
                    return None
                if flops:
                    sections.append(f"{flops} flops")
                return length, inverted, sections

            if kind == "unsupported":
                self.error(f"chain {chain}: {item} ({self.module.instances[item].master}) has no length rule")
                return None

            if kind == "scan":
                if item in self.owner:
                    state = "loops" if self.owner[item] == chain else f"meets chain {self.owner[item]}"
                    self.error(f"chain {chain}: {state} at {item}")
                    return None
                self.owner[item] = chain
                length += 1
                flops += 1
                inverted = not inverted
                net = self.pins[item].get("QN")
                where = item
                if net is None:
                    self.error(f"chain {chain}: {item} has no QN net")
                    return None
                continue

            # Through a lane macro on its own traced chain
            name, pin = item
            lane_chain = int(pin[len(self.scan_in) + 1:-1])
            if (name, lane_chain) in self.lanes_used:
                self.error(f"chain {chain}: {name} chain {lane_chain} is on chain "
                           f"{self.lanes_used[(name, lane_chain)]} too")
                return None
            if lane_chain not in self.lane_chains:
                self.error(f"chain {chain}: {name} chain {lane_chain} has no traced length")
                return None
            self.lanes_used[(name, lane_chain)] = chain
            lane_length, lane_inverted = self.lane_chains[lane_chain]
            length += lane_length
            inverted ^= lane_inverted
            if flops:
                sections.append(f"{flops} flops")
                flops = 0
            sections.append(f"{name} chain {lane_chain}")
            net = self.pins[name].get(f"{self.scan_out}[{lane_chain}]")
            where = f"{name} {self.scan_out}[{lane_chain}]"
            if net is None:
                self.error(f"chain {chain}: {where} is unconnected")
                return None

    def trace_all(self):
        ins = port_bits(self.module, self.scan_in)
        outs = port_bits(self.module, self.scan_out)
        if not ins or len(ins) != len(outs):
            self.error(f"{self.module.name}: {len(ins)} {self.scan_in} and {len(outs)} {self.scan_out} bits")
            return {}
        if self.module.directions.get(self.scan_in) != "input" or \
           self.module.directions.get(self.scan_out) != "output":
            self.error(f"{self.module.name}: {self.scan_in} or {self.scan_out} has the wrong direction")

        chains = {}
        for chain in range(len(ins)):
            traced = self.trace(chain)
            if traced is not None:
                chains[chain] = traced

        # Whole coverage
        for bit in outs:
            if bit not in self.ends:
                self.error(f"{bit} is reached by no {self.scan_in}")
        unchained = sorted(name for name, kind in self.kinds.items()
                           if kind in ("scan", "unsupported") and name not in self.owner)
        if unchained:
            listed = ", ".join(unchained[:5]) + (" ..." if len(unchained) > 5 else "")
            self.error(f"{len(unchained)} scan flops reached from no {self.scan_in}: {listed}")
        for name, kind in self.kinds.items():
            if kind != "lane":
                continue
            for lane_chain in self.lane_chains:
                if (name, lane_chain) not in self.lanes_used:
                    self.error(f"{name} chain {lane_chain} is on no chain")
        return chains

    def plain_flops(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "plain")

    def spares(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "spare")


def describe(item):
    return " ".join(item) if isinstance(item, tuple) else item


# ============================================================================
# Stitch reports
# ============================================================================
# One chain a line, with its own length or as a chain of a lane:
#   chain 16  scan_in[16]  scan_out[16]  1377 flops
#   chain  0  scan_in[0]   scan_out[0]  u_lane0 chain 0
REPORT_FLOPS = re.compile(r"^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)\s+flops\s*$")
REPORT_LANE  = re.compile(r"^chain\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s+chain\s+(\d+)\s*$")


def read_report(path, lane_lengths=None):
    lengths = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        flops = REPORT_FLOPS.match(line)
        lane = REPORT_LANE.match(line)
        if flops:
            lengths[int(flops.group(1))] = int(flops.group(2))
        elif lane and lane_lengths is not None and int(lane.group(3)) in lane_lengths:
            lengths[int(lane.group(1))] = lane_lengths[int(lane.group(3))]
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    return lengths


# ============================================================================
# Main
# ============================================================================

def trace_level(label, netlist, scan_in, scan_out, lane=None):
    module = read_module(netlist)
    tracer = Tracer(module, scan_in, scan_out, *(lane or ()))
    chains = tracer.trace_all()
    for message in tracer.errors[:20]:
        print(f"{label}: {message}")
    if len(tracer.errors) > 20:
        print(f"{label}: {len(tracer.errors) - 20} more faults")
    return module, tracer, chains


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths traced through a routed netlist")
    parser.add_argument("--level", required=True, help="name in the result line (lane, top)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="netlist of the lane macro that the chains pass through")
    parser.add_argument("--report", help="stitch report to compare with")
    parser.add_argument("--lane-report", help="the lane's stitch report, for the lane chains of --report")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="chain list for the flush")
    args = parser.parse_args()
    check = f"scan_{args.level}"
    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        lane = None
        faults = 0
        if args.lane_netlist:
            lane_module, lane_tracer, lane_traced = trace_level("lane", args.lane_netlist, args.scan_in,
                                                                args.scan_out)
            faults += len(lane_tracer.errors)
            lane_chains = {chain: (length, inverted) for chain, (length, inverted, _) in lane_traced.items()}
            ports = {port: port_bits(lane_module, port) for port in lane_module.ports}
            lane = (lane_module.name, lane_chains, ports)
            for chain, (length, inverted) in sorted(lane_chains.items()):
                print(f"lane chain {chain}: {length} flops, {'inverted' if inverted else 'true'}")

        module, tracer, chains = trace_level(args.level, args.netlist, args.scan_in, args.scan_out, lane)
        faults += len(tracer.errors)

        reported = {}
        if args.report:
            lane_reported = read_report(args.lane_report) if args.lane_report else None
            reported = read_report(args.report, lane_reported)
    except NetlistError as error:
        print(error)
        print(f"CHECK {check} FAIL none 0")
        return 1

    # Table
    print(f"{'chain':>5}  {'scan_in':<13}{'scan_out':<14}{'traced':>6}  {'report':>6}  {'polarity':<9} through")
    total = 0
    total_reported = 0
    for chain, (length, inverted, sections) in sorted(chains.items()):
        report = reported.get(chain)
        total += length
        total_reported += report or 0
        mark = "" if report is None or report == length else "  differs"
        print(f"{chain:>5}  {args.scan_in + f'[{chain}]':<13}{args.scan_out + f'[{chain}]':<14}{length:>6}  "
              f"{report if report is not None else '-':>6}  {'inverted' if inverted else 'true':<9} "
              f"{', '.join(sections)}{mark}")
    covered = reported and all(chain in reported for chain in chains)
    print(f"{module.name}: {len(chains)} chains traced, {total} flops"
          + (f" ({total_reported} in the report)" if covered else ""))
    plain = tracer.plain_flops()
    if plain:
        print(f"{module.name}: {len(plain)} flops without scan stay off the chains: {', '.join(plain[:8])}")
    spares = tracer.spares()
    if spares:
        print(f"{module.name}: {len(spares)} spare cells left out of the trace")

    if faults:
        print(f"{module.name}: {faults} chain faults, no lengths for the flush")
        print(f"CHECK {check} FAIL none 0")
        return 1

    with open(args.out, "w") as handle:
        for chain, (length, inverted, _) in sorted(chains.items()):
            handle.write(f"chain {chain:2d}  {args.scan_in + f'[{chain}]':<13}{args.scan_out + f'[{chain}]':<14}"
                         f"{length:5d} flops  {'inverted' if inverted else 'true'}\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
