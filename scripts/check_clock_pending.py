#!/usr/bin/env python3
"""A routed clock report against its signoff/pending row: only skew misses up to the listed figure pass."""
import argparse
import re
import sys

FAIL_LINE = re.compile(r"^FAIL clock (\S+): skew ([0-9.]+) ps over ([0-9.]+)$")
LISTED = re.compile(r"\bskew ([0-9.]+) ps over ([0-9.]+)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", default="clock_routed")
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    verdicts = [line for line in lines if line.startswith("clock report: ")]
    if verdicts == ["clock report: pass"]:
        print("routed clock report: pass")
        return 0
    if verdicts != ["clock report: FAIL"]:
        print(f"FAIL {args.report} has no single verdict line")
        return 1

    rows = [line for line in open(args.pending).read().splitlines() if line.split()[:1] == [args.key]]
    if len(rows) != 1:
        print(f"routed clock report: FAIL, and {args.pending} has {len(rows)} rows named {args.key}")
        return 1
    listed = LISTED.search(rows[0])
    if not listed:
        print(f"FAIL the {args.key} row gives no skew figure")
        return 1
    listed_skew = float(listed.group(1))

    misses = [line for line in lines if line.startswith("FAIL ")]
    if not misses:
        print(f"FAIL {args.report} fails with no miss line")
        return 1
    status = 0
    for line in misses:
        match = FAIL_LINE.match(line)
        if not match:
            print(f"FAIL a miss that {args.key} does not list: {line}")
            status = 1
        elif float(match.group(2)) > listed_skew:
            print(f"FAIL clock {match.group(1)}: skew {match.group(2)} ps, above the {listed_skew} ps listed")
            status = 1
        else:
            print(f"routed clock report: FAIL, listed in {args.pending} "
                  f"(clock {match.group(1)} skew {match.group(2)} ps, listed {listed_skew} ps)")
    return status


if __name__ == "__main__":
    sys.exit(main())
