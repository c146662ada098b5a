#!/usr/bin/env python3
"""A routed clock report against its signoff/pending row: only skew misses up to the listed figure pass."""
import argparse
import os
import re
import sys

FAIL_LINE = re.compile(r"^FAIL clock (\S+): skew ([0-9.]+) ps over ([0-9.]+)$")
LISTED = re.compile(r"\bskew ([0-9.]+) ps over ([0-9.]+)\b")


def pending_rows(pending, key):
    """Rows of the pending list under the key; a project without the list has none."""
    if not os.path.exists(pending):
        return []
    return [line for line in open(pending).read().splitlines() if line.split()[:1] == [key]]


SKEW_ROW = re.compile(r"^(clk +\d+ +\d+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +)([0-9.]+)(.*)(pass|fail)$")
LIMIT = 60.0


def plant(report, pending, key, out):
    """A copy of the report whose clk skew is 5 ps above both the limit and any listed figure."""
    text = open(report).read()
    listed = [LISTED.search(line) for line in pending_rows(pending, key)]
    skew = max([LIMIT] + [float(match.group(1)) for match in listed if match]) + 5
    lines = [line for line in text.splitlines() if not line.startswith("FAIL clock clk: skew")]
    rows = [index for index, line in enumerate(lines) if SKEW_ROW.match(line)]
    verdicts = [index for index, line in enumerate(lines) if line.startswith("clock report: ")]
    if len(rows) != 1 or len(verdicts) != 1:
        raise SystemExit(f"{report}: no single clk row and verdict to spoil")
    match = SKEW_ROW.match(lines[rows[0]])
    lines[rows[0]] = f"{match.group(1)}{skew:.1f}{match.group(3)}fail"
    lines[verdicts[0]:verdicts[0] + 1] = [f"FAIL clock clk: skew {skew:.1f} ps over {LIMIT:g}", "clock report: FAIL"]
    with open(out, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", default="clock_routed")
    parser.add_argument("--plant", help="write a spoiled copy of the report here and stop")
    args = parser.parse_args()

    if args.plant:
        plant(args.report, args.pending, args.key, args.plant)
        return 0
    lines = open(args.report).read().splitlines()
    verdicts = [line for line in lines if line.startswith("clock report: ")]
    if verdicts == ["clock report: pass"]:
        print("routed clock report: pass")
        return 0
    if verdicts != ["clock report: FAIL"]:
        print(f"FAIL {args.report} has no single verdict line")
        return 1

    rows = pending_rows(args.pending, args.key)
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
