#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : lane and top static IR drop added per rail
# ============================================================================

import argparse
import json
import re
import sys

NAME = "ir_sum"
LIMIT_PCT = 3.0

# A drop item reads "0.52 % (at most 1), 3.3 mV at ..."
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def drops_of(path):
    """Drop in percent of the supply for each rail of one level's sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path} holds no ir check")
    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if item["status"] == "error" or not match:
            raise ValueError(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check measured no rail (status {ir.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/rfc_lane/report.json")
    parser.add_argument("--top", default="build/signoff/breda_rfc/report.json")
    args = parser.parse_args()

    try:
        lane = drops_of(args.lane)
        top = drops_of(args.top)
        if lane.keys() != top.keys():
            raise ValueError(f"the levels name different rails: lane {sorted(lane)}, top {sorted(top)}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        print(f"CHECK {NAME} FAIL none {LIMIT_PCT}")
        return 1

    worst = 0.0
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        print(f"{rail:<6} lane {lane[rail]:6.3f} %  top {top[rail]:6.3f} %  sum {total:6.3f} %", file=sys.stderr)
        worst = max(worst, total)

    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    print(f"CHECK {NAME} {verdict} {worst:.3f} {LIMIT_PCT}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
