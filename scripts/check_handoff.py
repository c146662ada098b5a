#!/usr/bin/env python3
"""Hand-off views of a block against each other and against the layout they came from."""
import argparse
import re
import sys

SIDE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


def pattern(text):
    # port globs such as in_data[*], where brackets are part of the name
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    found = [module for module in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
             if module.group(1) == top]
    if not found:
        raise Unreadable(f"{path}: no module {top}")
    found = found[0]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;",
                                                found.group(3), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


def read_lef(path):
    macro, size, pins = None, None, {}
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].add((layer, *(round(float(value) * 1000) for value in words[1:5])))
    if macro is None or size is None or not pins:
        raise Unreadable(f"{path}: no macro with a size and pins")
    return macro, size, pins


def read_def(path):
    units = die = None
    pins, pin, shapes = {}, None, []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
            elif inside and words[:2] == ["+", "LAYER"]:
                shapes.append((words[2], *(int(words[index]) for index in (4, 5, 8, 9))))
            elif inside and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                if words[6] != "N":
                    raise Unreadable(f"{path}: pin orientation {words[6]} is not read")
                x, y = int(words[3]), int(words[4])
                for layer, x1, y1, x2, y2 in shapes:
                    pin["shapes"].add((layer, x1 + x, y1 + y, x2 + x, y2 + y))
                shapes = []
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    scale = 1000 / units
    for pin in pins.values():
        pin["shapes"] = {(layer, *(round(value * scale) for value in box)) for layer, *box in pin["shapes"]}
    return tuple(round(value * scale) for value in die), pins


def read_liberty(path, top):
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S).replace("\\\n", "")
    library = re.search(r"\blibrary\s*\(\s*\"?([\w.]+)", text)
    corner = {key: float(value) for key, value in re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", text)}
    stack, cell, pins = [], None, {}
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;", text):
        if token.group(0) == "}":
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
        elif token.group(1):
            kind, name = token.group(1), token.group(2).strip().strip('"')
            group = {"kind": kind, "name": name, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
            if kind == "cell" and name == top:
                cell = group
            elif kind == "pin" and cell is not None and (stack[-2] is cell or
                                                         stack[-2]["kind"] == "bus" and stack[-3] is cell):
                pins[name] = group
        elif token.group(3) and stack:
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5) and stack:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
    if library is None or cell is None or not pins:
        raise Unreadable(f"{path}: no library with a cell {top} and pins")
    supplies = {group["name"] for group in cell["groups"] if group["kind"] == "pg_pin"}
    return library.group(1), corner, pins, supplies


def arcs(pin):
    return [group for group in pin["groups"] if group["kind"] == "timing"]


def late_delay(pin, clock):
    # The late tables are the timing groups without sdf_cond; the early ones carry it. The first entry of
    # a table is at the least slew and load.
    values = []
    for arc in arcs(pin):
        attributes = arc["attributes"]
        if attributes.get("related_pin") != clock or attributes.get("timing_type") != "rising_edge" \
                or "sdf_cond" in attributes:
            continue
        for table in arc["groups"]:
            if table["kind"] in ("cell_rise", "cell_fall"):
                first = re.search(r"-?[\d.]+(?:e-?\d+)?", table["attributes"].get("values", ""))
                if first:
                    values.append(float(first.group(0)))
    return max(values) if values else None


def read_spef(path):
    design, ports, names = None, {}, {}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET"):
                break
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0])] = words[1]
            elif words[0].startswith("*"):
                section = None
    if design is None or not ports:
        raise Unreadable(f"{path}: no design name or ports")
    return design, ports


def clock_groups(text):
    groups = {}
    for item in text:
        clock, _, names = item.partition("=")
        groups[clock] = [pattern(name) for name in names.split(",") if name]
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of each corner, slow to fast")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--inputs", action="append", default=[], metavar="CLOCK=PORTS",
                        help="inputs that need setup and hold arcs to the clock")
    parser.add_argument("--outputs", action="append", default=[], metavar="CLOCK=PORTS",
                        help="outputs that need a clock-to-output arc from the clock")
    args = parser.parse_args()

    results = []

    def check(name, failures, detail=""):
        results.append(not failures)
        print(f"{'FAIL' if failures else 'PASS'} {name}{': ' + detail if detail and not failures else ''}")
        for failure in failures[:20]:
            print(f"    {failure}")
        if len(failures) > 20:
            print(f"    and {len(failures) - 20} more")

    try:
        ports = read_netlist(args.netlist, args.top)
        macro, size, lef_pins = read_lef(args.lef)
        die, def_pins = read_def(args.def_file)
        libraries = [(path, *read_liberty(path, args.top)) for path in args.lib]
        parasitics = [(path, *read_spef(path)) for path in args.spef]
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL unreadable view: {error}")
        sys.exit(2)

    names = [f"LEF macro {macro}"] if macro != args.top else []
    names += [f"SPEF design {design} in {path}" for path, design, _ in parasitics if design != args.top]
    check(f"every view names the block {args.top}", names)

    signal = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
    failures = [f"{name} is in the netlist, not in the LEF" for name in sorted(set(ports) - set(signal))]
    failures += [f"{name} is in the LEF, not in the netlist" for name in sorted(set(signal) - set(ports))]
    failures += [f"{name} is {pin['direction']} in the LEF and {ports[name]} in the netlist"
                 for name, pin in sorted(signal.items())
                 if name in ports and (pin["direction"] or "").lower() != ports[name]]
    check("LEF pins equal the netlist ports", failures, f"{len(ports)} ports")

    width, height = die[2] - die[0], die[3] - die[1]
    failures = [] if (round(size[0] * 1000), round(size[1] * 1000)) == (width, height) else \
        [f"LEF size {size[0]} x {size[1]} um, die {width / 1000} x {height / 1000} um"]
    check("LEF size equals the die", failures, f"{size[0]} x {size[1]} um")

    failures = []
    for name, pin in sorted(def_pins.items()):
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            failures.append(f"{name} has no LEF pin")
        elif not pin["shapes"] <= lef_pin["shapes"]:
            missing = sorted(pin["shapes"] - lef_pin["shapes"])
            failures.append(f"{name}: the layout's shapes {missing[:2]} are not in the LEF")
        elif name not in SUPPLIES and lef_pin["shapes"] != pin["shapes"]:
            failures.append(f"{name}: the LEF has shapes that the layout lacks")
    check("LEF pin shapes equal the layout's", failures, f"{len(def_pins)} pins")

    failures, sides = [], {}
    for name, pin in sorted(signal.items()):
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            side = "west" if x1 == die[0] else "east" if x2 == die[2] else \
                "south" if y1 == die[1] else "north" if y2 == die[3] else None
            if side is None:
                failures.append(f"{name} on {layer} does not reach the die edge")
            elif layer != SIDE_LAYERS[side]:
                failures.append(f"{name} on the {side} edge is on {layer}, not {SIDE_LAYERS[side]}")
            else:
                sides[side] = sides.get(side, 0) + 1
    check("signal pins on M4 at the west and east edges, M5 at the south and north", failures,
          ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    failures, straps = [], []
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"{name} is no {use} pin in the LEF")
            continue
        layers = [layer for layer, *_ in pin["shapes"]]
        for layer in ("M8", "M9"):
            if layer not in layers:
                failures.append(f"{name} has no {layer} shapes")
        straps.append(f"{name} M9 {layers.count('M9')}, M8 {layers.count('M8')}")
    check("supply pins on the M8 and M9 straps", failures, ", ".join(straps))

    inputs, outputs = clock_groups(args.inputs), clock_groups(args.outputs)
    timed = []
    for path, library, corner, pins, supplies in libraries:
        failures = [f"{name} is in the netlist, not in the Liberty" for name in sorted(set(ports) - set(pins))]
        failures += [f"{name} is in the Liberty, not in the netlist" for name in sorted(set(pins) - set(ports))]
        failures += [f"{name} is {pin['attributes'].get('direction')} in the Liberty and {ports[name]} in the netlist"
                     for name, pin in sorted(pins.items())
                     if name in ports and pin["attributes"].get("direction") != ports[name]]
        failures += [f"supply {name} is no pg_pin" for name in SUPPLIES if name not in supplies]
        for clock in sorted(set(inputs) | set(outputs)):
            if pins.get(clock, {"attributes": {}})["attributes"].get("clock") != "true":
                failures.append(f"{clock} is no clock pin")
        setup_hold = {}
        for name, pin in pins.items():
            kinds = {(arc["attributes"].get("related_pin"), arc["attributes"].get("timing_type")) for arc in arcs(pin)}
            for clock in inputs:
                if {(clock, "setup_rising"), (clock, "hold_rising")} <= kinds:
                    setup_hold.setdefault(clock, set()).add(name)
            for clock, patterns in inputs.items():
                if ports.get(name) == "input" and any(item.match(name) for item in patterns) \
                        and name not in setup_hold.get(clock, set()):
                    failures.append(f"{name} has no setup and hold arcs to {clock}")
            for clock, patterns in outputs.items():
                if ports.get(name) == "output" and any(item.match(name) for item in patterns) \
                        and late_delay(pin, clock) is None:
                    failures.append(f"{name} has no arc from {clock}")
        delays = {clock: max(filter(None, (late_delay(pin, clock) for name, pin in pins.items()
                                           if any(item.match(name) for item in patterns))), default=None)
                  for clock, patterns in outputs.items()}
        timed.append((path, corner, delays))
        counts = ", ".join(f"{len(setup_hold.get(clock, ()))} inputs timed to {clock}" for clock in inputs)
        check(f"{library} pins, clocks and arcs", failures, counts)

    failures, figures = [], []
    for (slower, slow_corner, slow), (faster, fast_corner, fast) in zip(timed, timed[1:]):
        if slow_corner == fast_corner:
            failures.append(f"{slower} and {faster} have the same nominal corner {slow_corner}")
        for clock in outputs:
            if slow[clock] is None or fast[clock] is None or slow[clock] <= fast[clock]:
                failures.append(f"latest output from {clock}: {slow[clock]} in {slower}, "
                                f"not above {fast[clock]} in {faster}")
    for path, corner, delays in timed:
        figures.append(f"{corner.get('nom_voltage')} V {corner.get('nom_temperature')} C " +
                       " ".join(f"{clock} {delay:.1f}" for clock, delay in delays.items() if delay is not None))
    check("corners run slow to fast, latest clock-to-output at the least slew and load", failures, "; ".join(figures))

    for path, design, spef_ports in parasitics:
        codes = {"input": "I", "output": "O", "inout": "B"}
        failures = [f"{name} is in the netlist, not in the SPEF" for name in sorted(set(ports) - set(spef_ports))]
        failures += [f"{name} is in the SPEF, not in the netlist" for name in sorted(set(spef_ports) - set(ports))]
        failures += [f"{name} is {spef_ports[name]} in the SPEF" for name in sorted(set(ports) & set(spef_ports))
                     if spef_ports[name] != codes[ports[name]]]
        check(f"SPEF ports of {path} equal the netlist ports", failures)

    print(f"check_handoff: {sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
