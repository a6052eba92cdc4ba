#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : unbounded equivalence of RTL and mutant copies
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

FORMAL = pathlib.Path(__file__).resolve().parent
ROOT = FORMAL.parent.parent

# The sizing package comes from the grade's lane list, ahead of these
PACKAGES = ["rtl/lane/coder_pkg.sv", "tests/formal/icg_model.sv", "tests/formal/tie_models.sv",
            "rtl/common/clock_gate.sv"]
MACROS = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.sv"))
LANE_CODER_SOURCES = ["rtl/lane/lossless_path.sv", "rtl/lane/lossy_path.sv", "rtl/lane/bit_packer.sv",
                      "rtl/lane/packer_fifo.sv", "rtl/lane/candidate_ram.sv", "rtl/lane/select_header.sv",
                      "rtl/lane/lane_coder.sv"]
LANE_CODER_CUT = ["lossless_path", "packer_fifo", "candidate_ram", "select_header", "clock_gate"]

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# A copy is (source, module, new name, edits, renames). An edit is (line, old
# text, new text) and must match the source exactly, so a moved line stops
# the proof instead of mutating something else. A rename points an instance
# at another generated copy. Cut modules are compared at their inputs and
# share their outputs between gold and gate. A proof marked tried gave no
# answer within its limit, and runs only when it is named.
PROOFS = {
    "block_writer_66": dict(
        place="rtl/top/block_writer.sv:66",
        copies=[("rtl/top/block_writer.sv", "block_writer", "block_writer_mutant",
                 [(66, "rst_n && por_rst_n", "rst_n && 1'b1")], [])],
        sources=["rtl/top/burst_ram.sv", "rtl/top/header_ram.sv", "rtl/top/burst_stager.sv",
                 "rtl/top/header_stager.sv", "rtl/top/axi_write_master.sv", "rtl/top/block_writer.sv"],
        harness="block_writer_miter.sv",
        cut=["burst_stager", "header_stager", "axi_write_master"]),
    "pass_reader_158": dict(
        place="rtl/lane/pass_reader.sv:158",
        copies=[("rtl/lane/pass_reader.sv", "pass_reader", "pass_reader_mutant",
                 [(160, "units_left <= 9'(UNITS);", "units_left <= units_left;")], [])],
        sources=["rtl/lane/pass_reader.sv"],
        harness="pass_reader_miter.sv",
        multiclock=True),
    "lossy_path_206": dict(
        place="rtl/lane/lossy_path.sv:206",
        copies=[("rtl/lane/lossy_path.sv", "lossy_path", "lossy_path_mutant",
                 [(206, "s2_valid <= 1'b0;", "s2_valid <= s1_valid;")], []),
                ("rtl/lane/lane_coder.sv", "lane_coder", "lane_coder_mutant", [],
                 [("lossy_path", "lossy_path_mutant")])],
        sources=LANE_CODER_SOURCES,
        harness="lossy_path_miter.sv",
        cut=LANE_CODER_CUT,
        engine="smtbmc yices", depth=2, tried=True,
        differ=[r"u_lossy_path\.(history|s2_valid|s2_candidate|s2_top_c|s2_average_positive|"
                r"s2_average_negative|s2_left_difference|s2_left_sum|s2_top_direction|"
                r"s2_top_strength|out_magnitude|out_negative)\b",
                r"u_lossy_packer\.(c1_word|c1_length|c2_bits|c2_length|\$)"]),
    "bit_packer_53": dict(
        place="rtl/lane/bit_packer.sv:53",
        copies=[("rtl/lane/bit_packer.sv", "bit_packer", "bit_packer_mutant",
                 [(53, "c1_valid <= 1'b0;", "c1_valid <= in_valid;")], [])],
        sources=["rtl/lane/bit_packer.sv"],
        harness="bit_packer_miter.sv",
        cut=[]),
}

TOP_RESET_CUT = ["input_distributor", "drift_control", "register_port", "block_writer", "map_ram",
                 "clock_gate", "lane_port_registers", "sample_buffer", "sample_ram", "pass_reader",
                 "edge_estimator", "lane_coder"]

# Properties of the surrounding design that the proofs above assume, each
# proved on the unit that produces it. Lists name the grade's lane or top
# file list.
CONDITIONS = {
    "top_resets": dict(
        lists=["top"], harness="top_resets.sv", cut=TOP_RESET_CUT),
    "top_resets_from_zero": dict(
        lists=["top"], harness="top_resets.sv", cut=TOP_RESET_CUT, zero_start=True,
        parameters={"UNIT_FROM": 0, "LANE_FROM": 0}),
    "coder_valid_reset": dict(
        sources=LANE_CODER_SOURCES,
        harness="coder_valid_reset.sv",
        cut=["bit_packer", "packer_fifo", "candidate_ram", "select_header", "clock_gate"]),
    "coder_history_reach": dict(
        sources=LANE_CODER_SOURCES, harness="coder_history_reach.sv",
        cut=["lossless_path", "bit_packer", "packer_fifo", "candidate_ram", "select_header", "clock_gate"],
        engine="smtbmc yices", depth=2),
    "lane_front": dict(
        lists=["lane"], harness="lane_front.sv", clock="\\dut.clk", tried=True,
        cut=["lane_coder", "fakeregfile_128x64", "clock_gate"]),
}

FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
            "$dffsre", "$aldff", "$aldffe", "$ff", "$dlatch", "$adlatch", "$dlatchsr"}


def list_sources(path):
    """Files of a list, with the lists that it nests."""
    files = []
    for line in (ROOT / path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("-f"):
            files += list_sources(line[2:].strip())
        else:
            files.append(line)
    return files


def sizing_package(lane_list):
    """The one rfc_params_pkg that a grade's lane list names."""
    found = [path for path in list_sources(lane_list) if pathlib.Path(path).name == "rfc_params_pkg.sv"]
    if len(found) != 1:
        raise ValueError(f"{lane_list} names {len(found)} sizing packages")
    return found[0]


# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------
def make_copy(source, module, name, edits, renames, out):
    lines = (ROOT / source).read_text().splitlines(keepends=True)
    for number, old, new in edits:
        line = lines[number - 1]
        if line.count(old) != 1:
            raise ValueError(f"{source}:{number} does not hold '{old}' once: {line.strip()}")
        lines[number - 1] = line.replace(old, new)
    text = "".join(lines)
    text, count = re.subn(rf"^module\s+{module}\b", f"module {name}", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{source} does not declare module {module} once")
    for old, new in renames:
        text, count = re.subn(rf"^(\s*){old}(\s)", rf"\g<1>{new}\g<2>", text, flags=re.M)
        if count != 1:
            raise ValueError(f"{source} does not instantiate {old} once")
    path = out / f"{name}.sv"
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# RTLIL editing
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.lines = []
        self.ports = {}


def split_module(text, top):
    """Head, cells and tail of one module of an RTLIL dump."""
    begin = text.index(f"\nmodule \\{top}\n") + 1
    end = text.index("\nend\n", begin) + 1
    body = text[begin:end].splitlines(keepends=True)
    other, cells, cell, attributes = [], [], None, []
    for line in body:
        if cell is None and line.startswith("  attribute "):
            attributes.append(line)
        elif cell is None and line.startswith("  cell "):
            _, kind, name = line.split(maxsplit=2)
            cell = Cell(kind, name.strip())
            cell.lines += attributes + [line]
            attributes = []
        elif cell is not None:
            cell.lines.append(line)
            if line.startswith("    connect "):
                _, port, signal = line.split(maxsplit=2)
                cell.ports[port] = signal.strip()
            if line == "  end\n":
                cells.append(cell)
                cell = None
        else:
            other += attributes + [line]
            attributes = []
    return text[:begin], other, cells, text[end:]


def port_directions(text, module):
    """Port directions of a module (a cut box) in an RTLIL dump."""
    begin = text.index(f"\nmodule \\{module}\n")
    end = text.index("\nend\n", begin)
    directions = {}
    for line in text[begin:end].splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?(input|output|inout) \d+ (\S+)", line)
        if match:
            directions[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return directions


def pair_name(name):
    """Key under which a gold cell meets its gate cell."""
    return re.sub(r"\$\d+$", "", name.replace("gold.", "@", 1).replace("gate.", "@", 1))


def tie_and_cut(text, top, cut, multiclock, differ, clock):
    """Start gold and gate in one state, share cut boxes, add the harness's properties."""
    head, other, cells, tail = split_module(text, top)
    wires, added, serial = [], [], [0]

    def fresh(prefix):
        serial[0] += 1
        return f"$formal${prefix}${serial[0]}"

    def wire(width=1):
        name = fresh("wire")
        wires.append(f"  wire width {width} {name}\n" if width > 1 else f"  wire {name}\n")
        return name

    def cell(kind, ports, parameters=(), label="cell"):
        added.append(f"  cell {kind} {fresh(label)}\n")
        for key, value in parameters:
            added.append(f"    parameter \\{key} {value}\n")
        for key, value in ports:
            added.append(f"    connect \\{key} {value}\n")
        added.append("  end\n")

    def equal(left, right, width):
        result = wire()
        cell("$eq", [("A", left), ("B", right), ("Y", result)],
             [("A_SIGNED", 0), ("A_WIDTH", width), ("B_SIGNED", 0), ("B_WIDTH", width), ("Y_WIDTH", 1)])
        return result

    connects = []
    initial = wire()
    cell("$initstate", [("Y", initial)])
    one = "1'1"
    q = "\\Q"

    # Register pairs
    registers = {}
    for item in cells:
        if item.kind in FF_TYPES and ("gold." in item.name or "gate." in item.name):
            side = "gold" if "gold." in item.name else "gate"
            key = pair_name(item.name)
            if (key, side) in registers:
                raise ValueError(f"two registers meet under {key}")
            registers[(key, side)] = item
    gold_keys = {key for key, side in registers if side == "gold"}
    gate_keys = {key for key, side in registers if side == "gate"}
    if gold_keys != gate_keys:
        raise ValueError("registers without a partner: "
                         + ", ".join(sorted(gold_keys ^ gate_keys)[:8]))

    # Both designs start in one state. With one clock the gate's registers
    # show the gold values in the first step, which needs no constraint. With
    # gated clocks a register keeps its start value until its own clock
    # rises, so the start values are assumed equal instead.
    #
    # Where the proof names the registers that may differ, every other gate
    # register is proved equal to its gold twin from the second step on, and
    # the gate logic reads the gold twin. The two designs then share that
    # logic. This is sound because the reads agree in every step in which
    # the equalities hold, and those are proved in every step.
    for key in sorted(gold_keys):
        gold, gate = registers[(key, "gold")], registers[(key, "gate")]
        width = int(re.search(r"parameter \\WIDTH (\d+)", "".join(gold.lines)).group(1))
        if multiclock:
            cell("$assume", [("A", equal(gold.ports[q], gate.ports[q], width)), ("EN", initial)],
                 label="start")
            continue
        raw = wire(width)
        shown = gate.ports[q]
        gate.lines = [re.sub(r"^(    connect \\Q ).*$", rf"\g<1>{raw}", line) for line in gate.lines]
        if differ is not None and not any(re.search(pattern, key) for pattern in differ):
            label = re.sub(r"\W+", "_", f"same_{key.split('@')[-1]}").strip("_")
            later = wire()
            cell("$not", [("A", initial), ("Y", later)],
                 [("A_SIGNED", 0), ("A_WIDTH", 1), ("Y_WIDTH", 1)])
            cell("$assert", [("A", equal(gold.ports[q], raw, width)), ("EN", later)], label=label)
            connects.append(f"  connect {shown} {gold.ports[q]}\n")
            continue
        cell("$mux", [("A", raw), ("B", gold.ports[q]), ("S", initial), ("Y", shown)],
             [("WIDTH", width)], label="start")

    # Registers on gated clocks, where the proof frees them, take any value
    # in every cycle.
    if clock is not None:
        alias = {}

        def net(name):
            while name in alias:
                name = alias[name]
            return name

        for item in cells:
            if item.kind == "$buf" and item.ports["\\Y"] != net(item.ports["\\A"]):
                alias[item.ports["\\Y"]] = net(item.ports["\\A"])
        for line in other:
            match = re.match(r"  connect (\S+) (\S+)$", line)
            if match and match.group(1) != net(match.group(2)):
                alias[match.group(1)] = net(match.group(2))
        gated = [item for item in cells
                 if item.kind in FF_TYPES and net(item.ports.get("\\CLK", "")) != net(clock)]
        cells = [item for item in cells if item not in gated]

    # Cut boxes
    boxes, single = {}, []
    for item in cells:
        if item.kind.lstrip("\\") in cut:
            if "gold." in item.name or "gate." in item.name:
                side = "gold" if "gold." in item.name else "gate"
                boxes[(pair_name(item.name), side)] = item
            else:
                single.append(item)
    kept = [item for item in cells if item not in boxes.values() and item not in single]
    for key in sorted({key for key, _ in boxes}):
        gold, gate = boxes.get((key, "gold")), boxes.get((key, "gate"))
        if gold is None or gate is None:
            raise ValueError(f"cut box {key} is not in both designs")
        directions = port_directions(text, gold.kind.lstrip("\\"))
        for port, signal in gold.ports.items():
            direction, width = directions[port]
            if direction == "input":
                label = re.sub(r"\W+", "_", f"cut_{key.split('@')[-1]}_{port}").strip("_")
                cell("$assert", [("A", equal(signal, gate.ports[port], width)), ("EN", one)], label=label)
            else:
                connects.append(f"  connect {gate.ports[port]} {signal}\n")

    # Harness properties
    names = re.findall(r"^  wire (\\(?:check|assume)_\w+)$", "".join(other), flags=re.M)
    for name in names:
        kind = "$assert" if name.startswith("\\check_") else "$assume"
        cell(kind, [("A", name), ("EN", one)], label=name.lstrip("\\"))
    if not any(name.startswith("\\check_") for name in names):
        raise ValueError("the harness states nothing to prove")

    body = "".join(other[:-1]) + "".join(wires) + "".join("".join(item.lines) for item in kept) \
        + "".join(added) + "".join(connects) + other[-1]
    return head + body + tail, len(gold_keys), len(boxes) // 2, names


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def run(command, log, cwd, limit):
    """Run a command in its own process group, which a time-out ends whole."""
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def prove(name, spec, out, drop, limit, grade_lists):
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    copies = [make_copy(*copy, work) for copy in spec.get("copies", [])]
    listed = [path for key in spec.get("lists", []) for path in list_sources(grade_lists[key])]
    packages = [sizing_package(grade_lists["lane"])] + PACKAGES
    files = [ROOT / path for path in packages + MACROS + listed + spec.get("sources", [])]
    files += copies + [FORMAL / spec["harness"]]
    top = spec["harness"].removesuffix(".sv")
    cut = spec.get("cut", [])
    boxes = " ".join(f"--blackboxed-module {module}" for module in cut)
    boxes += "".join(f" -G {key}={value}" for key, value in spec.get("parameters", {}).items())
    zero = "setundef -zero -init\n" if spec.get("zero_start") else ""
    unique = list(dict.fromkeys(str(path) for path in files))

    # Undefined values, such as an index past the end of an array, become
    # zero alike in both designs.
    (work / "read.ys").write_text(
        f"read_slang --top {top} --ignore-assertions --single-unit --unroll-limit 100000 "
        f"{boxes} {' '.join(unique)}\n"
        f"hierarchy -top {top}\nproc\nflatten\nmemory_collect\nmemory_map\n"
        f"techmap t:$shiftx\nopt_expr -mux_undef\nsetundef -zero\n{zero}"
        f"write_rtlil {work / 'model.il'}\n")
    if run(["yosys", "-s", "read.ys"], work / "read.log", work, limit) != 0:
        errors = re.findall(r"error: .*", (work / "read.log").read_text())
        return "error", f"the design could not be read: {errors[0] if errors else 'see read.log'}", 0

    text = (work / "model.il").read_text()
    text, registers, box_count, properties = tie_and_cut(text, top, cut, spec.get("multiclock", False),
                                                         spec.get("differ"), spec.get("clock"))
    for assumption in drop:
        wire = f"\\assume_{assumption}"
        if wire not in properties:
            return "error", f"no assumption {assumption} to drop", 0
        text = re.sub(rf"(connect \\A ){re.escape(wire)}\n", r"\g<1>1'1" + "\n", text)
    (work / "tied.il").write_text(text)

    options = "multiclock on\n" if spec.get("multiclock") else ""
    options += f"depth {spec['depth']}\n" if "depth" in spec else ""
    (work / "proof.sby").write_text(
        f"[options]\nmode prove\n{options}\n[engines]\n{spec.get('engine', 'abc pdr')}\n\n"
        f"[script]\nread_rtlil tied.il\nprep -top {top}\n\n[files]\ntied.il\n")
    start = time.time()
    try:
        run(["sby", "-f", "proof.sby"], work / "proof.log", work, limit)
    except subprocess.TimeoutExpired:
        return "undecided", f"no answer in {limit} s", time.time() - start
    seconds = time.time() - start
    status = (work / "proof" / "status").read_text().split() if (work / "proof" / "status").exists() else []
    log = (work / "proof.log").read_text()
    if status[:1] == ["PASS"]:
        pairs = f", {registers} register pairs, {box_count} cut boxes" if registers else ""
        return "proved", spec.get("place", spec["harness"]) + pairs, seconds
    if status[:1] == ["FAIL"]:
        trace = re.search(r"counterexample trace: (\S+)", log)
        failures = re.findall(r"failed assertion \S*?formal_(\w+?)_\d+ at ?(?:\s*step (\d+))?", log)
        where = ", ".join(f"{label} fails" + (f" at step {step}" if step else "") for label, step in failures)
        trace = work / (trace.group(1) if trace else "proof/engine_0/trace.vcd")
        return "counterexample", f"{where or 'an assertion fails'}, trace {trace}", seconds
    return "undecided", f"status {' '.join(status) or 'none'} (see proof.log)", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run, default all not marked tried")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--drop", action="append", default=[], help="assumption left out")
    parser.add_argument("--limit", type=int, default=600, help="seconds a proof may take")
    parser.add_argument("--lane-files", default="rtl/rfc_lane.f", help="the grade's lane file list")
    parser.add_argument("--top-files", default="rtl/breda_rfc.f", help="the grade's top file list")
    arguments = parser.parse_args()
    grade_lists = {"lane": arguments.lane_files, "top": arguments.top_files}

    everything = {**{f"mutant_{key}": value for key, value in PROOFS.items()},
                  **{f"condition_{key}": value for key, value in CONDITIONS.items()}}
    names = arguments.names or [name for name, spec in everything.items() if not spec.get("tried")]
    failed = 0
    for name in names:
        if name not in everything:
            print(f"CHECK {name} FAIL none (no such proof)")
            failed += 1
            continue
        try:
            verdict, text, seconds = prove(name, everything[name], arguments.out.resolve(),
                                           arguments.drop, arguments.limit, grade_lists)
        except (ValueError, OSError, subprocess.SubprocessError) as error:
            verdict, text, seconds = "error", str(error), 0
        state = "PASS" if verdict == "proved" else "FAIL"
        print(f"CHECK {name} {state} {verdict} {seconds:.1f} s, {text}", flush=True)
        failed += state != "PASS"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
