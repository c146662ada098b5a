#!/usr/bin/env python3
"""Scan shift of the routed netlist, with the chains traced from the netlist.

With a simulator command after --, the run uses the kit's cell models as they are, in four states.
Without one it builds in Verilator, with edge-triggered stand-ins for the kit's sequential tables.
"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "gatesim" / "scan_shift_tb.sv"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")


class TraceError(Exception):
    pass


class Chain:
    def __init__(self, flops, inverted, clock, buffers, inverters):
        self.flops = flops
        self.inverted = inverted
        self.clock = clock
        self.buffers = buffers
        self.inverters = inverters

    @property
    def polarity(self):
        return "inverted" if self.inverted else "true"


def through_buffers(netlist, net, inverted, passed=None, limit=64):
    """Follow a net back through buffers and inverters; return (net, driver, inverted)."""
    for _ in range(limit):
        source = netlist.driver(net)
        if source is None:
            return net, None, inverted
        instance, pin, _ = source
        model = netlist.library.model(instance.cell)
        if model.kind is None:
            return net, source, inverted
        net = instance.pins[model.inputs[0]][0]
        inverted ^= model.kind == "not"
        if passed is not None:
            passed[model.kind] += 1
    raise TraceError(f"net {net} passes more than {limit} buffers")


def clock_root(netlist, net):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net, source, _ = through_buffers(netlist, net, False)
        if source is None:
            if netlist.is_input_port(net):
                return net
            raise TraceError(f"clock net {net} has no driver")
        instance = source[0]
        if not CLOCK_GATE.match(instance.cell):
            raise TraceError(f"clock net {net} is driven by {instance.cell} {instance.name}")
        net = instance.pins["CLK"][0]
    raise TraceError(f"clock net {net} is too deep")


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, and whether scan_out is inverted."""
    net = f"scan_out[{chain}]"
    inverted = False
    flops = []
    seen = set()
    passed = {"buf": 0, "not": 0}
    while True:
        net, source, inverted = through_buffers(netlist, net, inverted, passed)
        if source is None:
            if net == f"scan_in[{chain}]":
                break
            if netlist.is_input_port(net):
                raise TraceError(f"chain {chain} starts at {net}")
            raise TraceError(f"chain {chain}: net {net} has no driver")
        instance, pin, _ = source
        if not SCAN_FLOP.match(instance.cell) or pin != "QN":
            raise TraceError(f"chain {chain}: net {net} is driven by {instance.cell} {instance.name} pin {pin}")
        if instance.name in seen:
            raise TraceError(f"chain {chain} closes a loop at {instance.name}")
        seen.add(instance.name)
        flops.append(instance)
        inverted = not inverted
        net = instance.pins["SI"][0]
    flops.reverse()
    if not flops:
        raise TraceError(f"chain {chain} holds no flop")

    # every stage shifts on scan_en and on one clock
    clocks = set()
    for instance in flops:
        enable, source, enable_inverted = through_buffers(netlist, instance.pins["SE"][0], False)
        if source is not None or enable != "scan_en" or enable_inverted:
            raise TraceError(f"chain {chain}: SE of {instance.name} does not follow scan_en")
        clocks.add(clock_root(netlist, instance.pins["CLK"][0]))
    if len(clocks) != 1:
        raise TraceError(f"chain {chain} spans the clocks {sorted(clocks)}")
    return Chain(flops, inverted, clocks.pop(), passed["buf"], passed["not"])


def trace(netlist):
    width = netlist.ports.get("scan_in", (None, None))[1]
    if width is None or netlist.ports.get("scan_out", (None, None))[1] != width:
        raise TraceError("scan_in and scan_out are not buses of one width")
    chains = []
    for chain in range(width[1], width[0] + 1):
        chains.append(trace_chain(netlist, chain))
    stitched = sum(len(chain.flops) for chain in chains)
    scan_flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell))
    if stitched != scan_flops:
        raise TraceError(f"{stitched} flops on the chains, {scan_flops} scan flops in the netlist")
    return chains


REPORT_LINE = re.compile(
    r"^chain\s+(\d+) clock (\S+)\s+flops\s+(\d+) length_um\s+\S+ first (\S+) last (\S+) moved \d+$"
)


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("first_stage "):
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise SystemExit(f"{path}: cannot parse '{line}'")
        chain, clock, flops, first, last = match.groups()
        chains[int(chain)] = (clock, int(flops), gatesim_netlist.plain(first), gatesim_netlist.plain(last))
    return chains


def compare(chains, report):
    """Lines that differ between the trace and the stitching report."""
    problems = []
    if sorted(report) != list(range(len(chains))):
        problems.append(f"the report lists chains {sorted(report)}, the netlist has {len(chains)}")
    for index, chain in enumerate(chains):
        if index not in report:
            continue
        first = gatesim_netlist.plain(chain.flops[0].name)
        last = gatesim_netlist.plain(chain.flops[-1].name)
        traced = (chain.clock, len(chain.flops), first, last)
        if traced != report[index]:
            problems.append(f"chain {index}: traced {traced}, report {report[index]}")
    return problems


def damage(netlist, chains, chain, out):
    """Copy of the netlist in which one mid-chain flop takes SI from two stages back."""
    flops = chains[chain].flops
    middle = len(flops) // 2
    victim = flops[middle]
    skipped = flops[middle - 1]
    text = netlist.path.read_text()
    text = gatesim_netlist.reconnect(text, victim.name, "SI", skipped.pins["SI"][0])
    out.write_text(text)
    return f"chain {chain}: SI of {gatesim_netlist.plain(victim.name)} moved to the SI net of " \
           f"{gatesim_netlist.plain(skipped.name)}, which skips that flop"


RESULT_LINE = re.compile(
    r"^chain (\d+) expected (\d+) +(\S+) found (-?\d+) +(\S+) mismatches (\d+) (PASS|FAIL)$"
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="eboli_seam")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--report", default="build/pnr/reports/scan_chains.txt")
    parser.add_argument("--out", default="build/gatesim/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", type=int, metavar="CHAIN",
                        help="simulate a damaged copy of the netlist, with the chains expected from the intact one")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator command")
    args = parser.parse_args()
    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # trace and report
    started = time.time()
    library = gatesim_netlist.Library()
    netlist = gatesim_netlist.Netlist(args.netlist, library)
    if netlist.name != args.top:
        print(f"{args.netlist} holds {netlist.name}, not {args.top}")
        return 1
    try:
        chains = trace(netlist)
    except TraceError as error:
        print(f"trace failed: {error}")
        return 1
    problems = compare(chains, read_report(args.report))
    for problem in problems:
        print(f"report mismatch: {problem}")
    failures.extend(problems)
    print(f"traced {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops "
          f"in {time.time() - started:.0f} s")

    simulated = Path(args.netlist)
    if args.damage is not None:
        simulated = out / "damaged.v"
        print(f"damage: {damage(netlist, chains, args.damage, simulated)}")
        try:
            problems = compare(trace(gatesim_netlist.Netlist(simulated, library)), read_report(args.report))
            for problem in problems:
                print(f"damaged copy, report mismatch: {problem}")
        except TraceError as error:
            problems = [str(error)]
            print(f"damaged copy, trace failed: {error}")
        failures.extend(problems)

    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain.flops)}", f"+invert{index}={int(chain.inverted)}"]
    cells = out / "cells.v"

    if command:
        # compile and run at once, with the kit's tables
        library.write_cells(netlist.cells(), cells, "table")
        file_list = out / "files.f"
        sources = [TESTBENCH, cells.resolve(), *library.own_files, simulated.resolve()]
        file_list.write_text("".join(f"{path}\n" for path in sources))
        started = time.time()
        run = subprocess.run([*command, "-f", str(file_list), *plusargs], capture_output=True, text=True)
        (out / "run.log").write_text(run.stdout + run.stderr)
        print(f"compile and run took {time.time() - started:.0f} s, log in {out / 'run.log'}")
    else:
        library.write_cells(netlist.cells(), cells, "edge")
        sources = [TESTBENCH, cells, *library.own_files, simulated]
        build = [
            "verilator", "--binary", "--timing", "-j", str(args.threads),
            "--x-initial", "unique", "--x-assign", "unique",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
            "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"), "-o", "sim",
            *map(str, sources),
        ]
        started = time.time()
        with open(out / "build.log", "w") as log:
            status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode
        print(f"build took {time.time() - started:.0f} s, log in {out / 'build.log'}")
        if status != 0:
            print(f"build failed with status {status}")
            return 1
        started = time.time()
        run = subprocess.run([str(out / "obj" / "sim"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                              *plusargs], capture_output=True, text=True)
        (out / "run.log").write_text(run.stdout + run.stderr)
        print(f"run took {time.time() - started:.1f} s, log in {out / 'run.log'}")

    results = {}
    for line in run.stdout.splitlines():
        match = RESULT_LINE.match(line)
        if match:
            results[int(match.group(1))] = match
    print("chain clock    flops buffers inverters polarity verdict found")
    for index, chain in enumerate(chains):
        row = f"{index:5d} {chain.clock:8s} {len(chain.flops):5d} {chain.buffers:7d} {chain.inverters:9d} {chain.polarity:8s}"
        match = results.get(index)
        if match is None:
            failures.append(f"chain {index}: no result in the log")
            print(f"{row} missing")
            continue
        if (match.group(2), match.group(3)) != (str(len(chain.flops)), chain.polarity):
            failures.append(f"chain {index}: the testbench expected {match.group(2)} {match.group(3)}")
        verdict = match.group(7)
        if verdict != "PASS":
            failures.append(f"chain {index}: {match.group(6)} mismatches")
        found = "none" if match.group(4) == "-1" else f"{match.group(4)} {match.group(5)}"
        print(f"{row} {verdict:7s} {found}")
    if run.returncode != 0:
        failures.append(f"simulation exit status {run.returncode}")
    if "SCAN SHIFT PASS" not in run.stdout and not failures:
        failures.append("no verdict line in the log")

    if failures:
        print(f"SCAN SHIFT FAIL ({len(failures)} findings)")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
