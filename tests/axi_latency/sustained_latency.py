#!/usr/bin/env python3
# ============================================================================
# sustained_latency.py : largest write response latency kept at full rate
# ============================================================================

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time

INTERVAL = re.compile(r"blocks (\d+): interval ([\d.]+) cycles in, ([\d.]+) out \(bound (\d+)\), "
                      r"latency mean [\d.]+ worst (\d+)")
TIMING_FAILURE = re.compile(r"BENCH FAIL cycle \d+: (block \d+ latency \d+ cycles, the bound is \d+"
                            r"|input took a block every [\d.]+ cycles, the bound is \d+)$")
FAILURE = re.compile(r"^BENCH FAIL cycle \d+: ")
STOPPED = "BENCH FAIL: stopped after"
ENDED = re.compile(r"^(BENCH PASS$|.*BENCH FAIL: \d+ errors$|.*BENCH FAIL: stopped after \d+ errors$)")

# Margins over the interval bound, in cycles a block
INPUT_MARGIN = 0.001
OUTPUT_MARGIN = 0.05


class RunError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--workload", default="1-15")
    parser.add_argument("--stress", default="8,15")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=900)
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", required=True)
    return parser.parse_args()


def outstanding_values(text):
    values = []
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        values.extend(range(int(first), int(last or first) + 1))
    if any(value < 1 or value > 15 for value in values):
        sys.exit("OUTSTANDING runs from 1 to 15: " + text)
    return values


class Bench:
    def __init__(self, arguments, log):
        self.arguments = arguments
        self.log = log
        self.bound = None

    def run(self, test, options):
        command = [self.arguments.bench, "+test=" + test, "+cases=" + self.arguments.cases,
                   "+seed=1", "+period_ns=0.943"] + options
        name = " ".join([test] + options)
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=self.arguments.time_limit)
        except subprocess.TimeoutExpired:
            raise RunError("%s: no end after %d s" % (name, self.arguments.time_limit))
        lines = result.stdout.splitlines() + result.stderr.splitlines()
        failures = [line for line in lines if FAILURE.match(line)]
        other = [line for line in failures if not TIMING_FAILURE.search(line)]
        if other:
            raise RunError("%s: %s" % (name, other[0]))
        if not any(ENDED.match(line) for line in lines):
            raise RunError("%s: ended with exit %d and no verdict" % (name, result.returncode))
        return name, lines, failures

    # The pass line of the unchanged settings also gives the interval bound
    def baseline(self):
        name, lines, failures = self.run("workload", [])
        found = [INTERVAL.search(line) for line in lines]
        found = [match for match in found if match]
        if failures or "BENCH PASS" not in lines or not found:
            raise RunError("%s: does not pass at the bench's own settings" % name)
        self.bound = int(found[0].group(4))
        self.log.write("baseline %s: %s\n" % (name, found[0].group(0)))

    # A run that the bench stops on its error limit before it prints the
    # intervals has at least that many blocks over the latency bound, and is
    # taken as a miss.
    def holds(self, test, outstanding, delay):
        control = "%x" % (0x300 | outstanding << 4)
        name, lines, failures = self.run(test, ["+axi_ctrl=" + control, "+response_delay=%d" % delay])
        found = [INTERVAL.search(line) for line in lines]
        found = [match for match in found if match]
        if found:
            match = found[0]
            into, out, worst = float(match.group(2)), float(match.group(3)), int(match.group(5))
            held = into <= self.bound + INPUT_MARGIN and out <= self.bound + OUTPUT_MARGIN
            detail = "in %.3f out %.3f worst %d" % (into, out, worst)
        elif any(STOPPED in line for line in lines):
            held, worst = False, None
            detail = "stopped after %d latency errors" % len(failures)
        else:
            raise RunError("%s: no interval line" % name)
        self.log.write("%-8s N %2d delay %4d %-6s %s\n" % (test, outstanding, delay,
                                                          "holds" if held else "misses", detail))
        self.log.flush()
        return held, detail, worst

    # Largest delay that holds, from 0 to one block interval per place
    def bisect(self, test, outstanding):
        low, high = 0, self.bound * outstanding
        held, detail, worst = self.holds(test, outstanding, low)
        if not held:
            return test, outstanding, None, detail, None
        held, miss, _ = self.holds(test, outstanding, high)
        if held:
            raise RunError("%s N %d: holds at delay %d, the top of the range" % (test, outstanding, high))
        while high - low > 1:
            middle = (low + high) // 2
            held, detail, found_worst = self.holds(test, outstanding, middle)
            if held:
                low, worst = middle, found_worst
            else:
                high, miss = middle, detail
        return test, outstanding, low, miss, worst


def main():
    arguments = parse_arguments()
    start = time.time()
    plan = [("workload", n) for n in outstanding_values(arguments.workload)]
    plan += [("stress", n) for n in outstanding_values(arguments.stress)]

    with open(arguments.log, "w") as log:
        bench = Bench(arguments, log)
        try:
            bench.baseline()
            with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
                results = list(pool.map(lambda item: bench.bisect(*item), plan))
        except RunError as error:
            print("axi-latency FAIL: %s" % error)
            return 1

    # R counts from the edge that takes WLAST to the edge that takes the
    # response, one more than the bench's delay.
    rows = ["%-8s  %11s  %6s  %8s  %13s  %s" % ("run", "OUTSTANDING", "R held", "R missed",
                                                "worst latency", "first miss")]
    for test, outstanding, delay, miss, worst in results:
        if delay is None:
            rows.append("%-8s  %11d  %6s  %8d  %13s  %s" % (test, outstanding, "none", 1, "", miss))
        else:
            rows.append("%-8s  %11d  %6d  %8d  %13d  %s" % (test, outstanding, delay + 1, delay + 2,
                                                            worst, miss))
    rows.append("interval bound %d cycles, in at most +%.3f, out at most +%.2f; %.0f s"
                % (bench.bound, INPUT_MARGIN, OUTPUT_MARGIN, time.time() - start))
    with open(arguments.table, "w") as table:
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
