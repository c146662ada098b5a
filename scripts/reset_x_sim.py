#!/usr/bin/env python3
"""Four-state reset run of the routed netlist; the simulator command follows "--"."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "gatesim" / "reset_x_tb.sv"
CONTROL_OUTPUTS = ["in_ready", "out_valid", "out_band_start", "out_frame_start", "reg_ack", "reg_rdata"]
DATA_OUTPUTS = ["out_data", "scan_out"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|fakeram)")
UNDRIVEN = "gatesim_undriven"


def reached_outputs(netlist, net, depth=12):
    """Output ports that a net reaches through logic cells alone."""
    ports = set()
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            base = current.split("[")[0]
            if base in netlist.ports and netlist.ports[base][0] == "output":
                ports.add(base)
            for instance, _, _ in netlist.loads.get(current, []):
                if SEQUENTIAL.match(instance.cell):
                    continue
                model = netlist.library.model(instance.cell)
                for pin in model.outputs:
                    following.extend(instance.pins.get(pin, []))
        frontier = following
    return ports


def damage(netlist, register, out):
    """Copy of the netlist in which the flop of one register takes D from an undriven net."""
    found = [instance for name, instance in netlist.instances.items()
             if gatesim_netlist.plain(name) == register or gatesim_netlist.plain(name).startswith(register + "$")]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} instances of {register} in {netlist.path}, not one")
    instance = found[0]
    flop = gatesim_netlist.plain(instance.name)
    if "D" not in instance.pins or "QN" not in instance.pins:
        raise SystemExit(f"{flop} is a {instance.cell}, not a flop with D and QN")
    ports = sorted(reached_outputs(netlist, instance.pins["QN"][0]) & set(CONTROL_OUTPUTS))
    if not ports:
        raise SystemExit(f"{flop} reaches no control output through logic alone")
    text = netlist.path.read_text()
    text = gatesim_netlist.reconnect(text, instance.name, "D", UNDRIVEN)
    text = gatesim_netlist.add_wire(text, UNDRIVEN)
    out.write_text(text)
    return f"D of {flop} tied to the undriven net {UNDRIVEN}; it drives {', '.join(ports)}"


RESULT_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="eboli_seam")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--out", default="build/gatesim/xsim")
    parser.add_argument("--damage", metavar="REGISTER", help="a one-bit register behind a control output")
    parser.add_argument("--testbench", default=str(TESTBENCH))
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator command")
    args = parser.parse_args()
    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not command:
        parser.error("no simulator command after --")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    library = gatesim_netlist.Library()
    netlist = gatesim_netlist.Netlist(args.netlist, library)
    if netlist.name != args.top:
        raise SystemExit(f"{args.netlist} holds {netlist.name}, not {args.top}")
    for port in CONTROL_OUTPUTS + DATA_OUTPUTS:
        if port not in netlist.ports or netlist.ports[port][0] != "output":
            raise SystemExit(f"{netlist.path} has no output {port}")

    simulated = Path(args.netlist).resolve()
    if args.damage:
        simulated = (out / "damaged.v").resolve()
        print(f"damage: {damage(netlist, args.damage, simulated)}")

    cells = out / "cells.v"
    library.write_cells(netlist.cells(), cells, "table")
    files = [Path(args.testbench).resolve(), cells.resolve(), *library.own_files, simulated]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    started = time.time()
    run = subprocess.run([*command, "-f", str(file_list)], capture_output=True, text=True)
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)
    print(f"compile and run took {time.time() - started:.0f} s, log in {out / 'run.log'}")
    if run.returncode != 0 and "RESET X" not in log:
        print(f"simulator exit status {run.returncode}:")
        print("\n".join(log.splitlines()[-20:]))
        return 1

    rows = {}
    for line in log.splitlines():
        match = RESULT_ROW.match(line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if line.startswith(("read 0x", "register values")) or " released at " in line:
            print(line)
    failures = []
    print("output             kind      samples unknown")
    for port in CONTROL_OUTPUTS + DATA_OUTPUTS:
        kind = "control" if port in CONTROL_OUTPUTS else "data"
        if port not in rows:
            failures.append(f"no result for {port}")
            print(f"{port:18s} {kind:8s} missing")
            continue
        samples, unknown = rows[port]
        print(f"{port:18s} {kind:8s} {samples:7d} {unknown:7d}")
        if kind == "control" and (unknown != 0 or samples == 0):
            failures.append(f"{port}: {unknown} unknown of {samples}")
    for line in [line for line in log.splitlines() if re.match(r"(ERROR|FATAL)\b", line)][:20]:
        print(line)
    if run.returncode != 0:
        failures.append(f"simulator exit status {run.returncode}")
    if "RESET X PASS" not in log:
        failures.append("no pass line in the log")

    if failures:
        print(f"RESET X FAIL ({len(failures)} findings)")
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
