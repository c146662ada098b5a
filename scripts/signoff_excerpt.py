#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run: verdicts, slack, worst paths, clocks, power and drop."""
import argparse
import json
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
DROP = re.compile(r"^(Worstcase IR drop|Percentage drop)\s*:\s*(.*)$")


def fail(message):
    print(f"signoff_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


def worst_path(path):
    """The path of least slack in a timing report, as printed there."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    paths, current = [], []
    for line in open(path).read().splitlines():
        if line.startswith("Startpoint:") and current:
            paths.append(current)
            current = []
        current.append(line)
    if current:
        paths.append(current)
    scored = []
    for lines in paths:
        slacks = [float(match.group(1)) for match in map(SLACK.match, lines) if match]
        if len(slacks) == 1:
            scored.append((slacks[0], lines))
    if not scored:
        fail(f"{path} holds no path with a slack")
    slack, lines = min(scored, key=lambda entry: entry[0])
    while lines and not lines[-1].strip():
        lines = lines[:-1]
    return slack, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    if report.get("not_run"):
        fail(f"the run left out {', '.join(report['not_run'])}, so it is no whole run")

    def figure(name, scale=1.0, digits=1):
        if name not in figures:
            fail(f"the run has no figure {name}")
        return f"{figures[name] * scale:.{digits}f}"

    lines = [f"# written by scripts/signoff_excerpt.py from the run of {report.get('name')}"
             f"{' with the release bars' if report.get('release') else ''}", ""]
    lines.append("verdicts")
    for name, check in checks.items():
        lines.append(f"  {check['status'].upper():<5} {name:<12} {check.get('seconds', 0):7.0f} s")
    lines.append(f"  verdict {report.get('verdict')}")
    lines.append("")

    lines.append("slack (ps)")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            setup, hold = f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"
            if setup in figures and hold in figures:
                lines.append(f"  {mode:<5} {corner}  setup {figures[setup] * 1000:8.1f}  hold {figures[hold] * 1000:8.1f}")
    lines.append("")

    clocks = checks.get("clocks", {}).get("figures", {})
    lines.append("clocks")
    for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
        if name not in clocks:
            fail(f"the clocks check has no figure {name}")
        lines.append(f"  {name[:-3]:<14} {clocks[name]['value'] * 1000:7.1f} ps")
    if "clock_slew_ps" not in clocks:
        fail("the clocks check has no figure clock_slew_ps")
    lines.append(f"  {'clock_slew':<14} {clocks['clock_slew_ps']['value']:7.1f} ps")
    lines.append("")

    lines.append("power and drop")
    lines.append(f"  power {figure('power_mw')} mW, memories {figure('macro_power_mw')} mW, clock {figure('clock_power_mw')} mW")
    lines.append(f"  static drop {figure('ir_drop_pct', digits=2)}% ({figure('ir_drop_mv', digits=2)} mV), worst rail")
    for net in ("VDD", "VSS"):
        log = os.path.join(args.run, "ir", f"{net}.log")
        if not os.path.exists(log):
            fail(f"{log} is missing")
        found = [match for match in map(DROP.match, open(log).read().splitlines()) if match]
        if len(found) != 2:
            fail(f"{log} has no drop lines")
        lines.append(f"  {net}: " + ", ".join(f"{match.group(1).lower()} {match.group(2).strip()}" for match in found))
    lines.append("")

    for corner, kind in (("SS", "setup"), ("FF", "setup"), ("SS", "hold"), ("FF", "hold")):
        slack, path = worst_path(os.path.join(args.run, "timing", "func", corner, f"{kind}.rpt"))
        lines.append(f"worst {kind} path, func {corner}, slack {slack * 1000:.1f} ps")
        lines.extend("  " + line for line in path)
        lines.append("")

    with open(args.out, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
