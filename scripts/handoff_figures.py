#!/usr/bin/env python3
"""Figures of the hand-off views of one layout, read from the views and the logs of their sessions."""
import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
MEMORY = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


class Unreadable(Exception):
    pass


def pattern(text):
    # port globs such as in_data[*], where brackets are part of the name
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def port_groups(items):
    groups = []
    for item in items:
        clock, _, names = item.partition("=")
        if not clock or not names:
            raise Unreadable(f"port group {item} is not CLOCK=PORTS")
        groups.append((clock, names, [pattern(name) for name in names.split(",")]))
    return groups


def matches(name, patterns):
    return any(item.match(name) for item in patterns)


def read_liberty(path):
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S).replace("\\\n", "")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;", text):
        if token.group(0) == "}":
            if len(stack) < 2:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
        elif token.group(1):
            group = {"kind": token.group(1), "name": token.group(2).strip().strip('"'), "attributes": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
    if len(stack) != 1 or not root["groups"] or root["groups"][0]["kind"] != "library":
        raise Unreadable(f"{path}: no library group")
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def groups(parent, kind):
    return [group for group in parent["groups"] if group["kind"] == kind]


class Library:
    def __init__(self, path, top):
        self.path = path
        library = read_liberty(path)
        self.name = library["name"]
        self.voltage = library["attributes"].get("nom_voltage")
        self.temperature = library["attributes"].get("nom_temperature")
        self.templates = {}
        for template in groups(library, "lu_table_template"):
            attributes = template["attributes"]
            self.templates[template["name"]] = {
                attributes[key]: numbers(attributes.get(key.replace("variable", "index"), ""))
                for key in ("variable_1", "variable_2") if key in attributes}
        cells = [cell for cell in groups(library, "cell") if cell["name"] == top]
        if not cells:
            raise Unreadable(f"{path}: no cell {top}")
        self.cell = cells[0]
        self.pins = {}
        for pin in groups(self.cell, "pin") + [pin for bus in groups(self.cell, "bus") for pin in groups(bus, "pin")]:
            self.pins[pin["name"]] = pin
        if not self.pins:
            raise Unreadable(f"{path}: cell {top} has no pins")

    def lookup(self, table, values):
        """A table at the given values of its variables, linear between the points and beyond the ends."""
        if table["name"] == "scalar":
            return numbers(table["attributes"]["values"])[0]
        template = self.templates.get(table["name"])
        if template is None:
            raise Unreadable(f"{self.path}: no template {table['name']}")
        axes = []
        for variable, index in template.items():
            if variable not in values:
                raise Unreadable(f"{self.path}: no value given for {variable}")
            axes.append((index, values[variable]))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table["attributes"]["values"])]
        if len(axes) == 1:
            return interpolate(axes[0][0], [value for row in rows for value in row], axes[0][1])
        first, second = axes
        column = [interpolate(second[0], row, second[1]) for row in rows]
        return interpolate(first[0], column, first[1])

    def arcs(self, pin, clock, kind):
        return [arc for arc in groups(pin, "timing")
                if arc["attributes"].get("related_pin") == clock and arc["attributes"].get("timing_type") == kind]


def interpolate(index, values, at):
    if len(index) != len(values):
        raise Unreadable("a table and its index differ in length")
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    left = right - 1
    share = (at - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def read_loads(path, ports, outputs):
    """Loads of the outputs from the set_load lines of the constraints, the later line winning."""
    loads = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            words = line.split()
            if not words or words[0] != "set_load":
                continue
            found = re.fullmatch(r"\s*set_load\s+([\d.]+)\s+\[(all_outputs|get_ports\s+(\{[^}]*\}|\S+))\]\s*", line)
            if found is None:
                raise Unreadable(f"{path}:{number}: set_load line not read: {line.strip()}")
            value = float(found.group(1))
            if found.group(2) == "all_outputs":
                chosen = outputs
            else:
                patterns = [pattern(name) for name in found.group(3).strip("{}").split()]
                chosen = [name for name in ports if matches(name, patterns)]
                if not chosen:
                    raise Unreadable(f"{path}:{number}: set_load matches no port")
            for name in chosen:
                loads[name] = value
    return loads


def port_figures(library, inputs, outputs, loads):
    figures = {}
    for clock, names, patterns in inputs:
        for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
            found = []
            for name, pin in library.pins.items():
                if pin["attributes"].get("direction") != "input" or not matches(name, patterns):
                    continue
                for arc in library.arcs(pin, clock, kind):
                    for table in arc["groups"]:
                        if table["kind"] in ("rise_constraint", "fall_constraint"):
                            found.append((library.lookup(table, {"related_pin_transition": 0.0,
                                                                  "constrained_pin_transition": 0.0}), name))
            if not found:
                raise Unreadable(f"{library.path}: no {label} arc from {names} to {clock}")
            figures[f"{label} of {names} to {clock}, largest"] = max(found)
    for clock, names, patterns in outputs:
        early, late = [], []
        for name, pin in library.pins.items():
            if pin["attributes"].get("direction") != "output" or not matches(name, patterns):
                continue
            if name not in loads:
                raise Unreadable(f"the constraints give {name} no load")
            # The early tables are the timing groups with an sdf_cond, the late ones those without.
            for arc in library.arcs(pin, clock, "rising_edge"):
                chosen = early if "sdf_cond" in arc["attributes"] else late
                for table in arc["groups"]:
                    if table["kind"] in ("cell_rise", "cell_fall"):
                        chosen.append((library.lookup(table, {"input_net_transition": 0.0,
                                                              "total_output_net_capacitance": loads[name]}), name))
        if not early or not late:
            raise Unreadable(f"{library.path}: no early and late arcs from {clock} to {names}")
        load_text = "/".join(f"{value:g}" for value in sorted({loads[name] for _, name in early + late}))
        figures[f"{clock} to {names} at {load_text} fF, earliest"] = min(early)
        figures[f"{clock} to {names} at {load_text} fF, latest"] = max(late)
    return figures


def clock_figures(library, clocks):
    figures = {}
    for clock in clocks:
        pin = library.pins.get(clock)
        if pin is None or pin["attributes"].get("clock") != "true":
            raise Unreadable(f"{library.path}: {clock} is no clock pin")
        for kind, label in (("min_clock_tree_path", "earliest"), ("max_clock_tree_path", "latest")):
            arcs = [arc for arc in groups(pin, "timing") if arc["attributes"].get("timing_type") == kind]
            tables = [table for arc in arcs for table in arc["groups"] if table["kind"] == "cell_rise"]
            if len(tables) != 1:
                raise Unreadable(f"{library.path}: {clock} has {len(tables)} rising {kind} tables")
            figures[f"{clock} tree, {label} sink"] = (library.lookup(tables[0], {"input_net_transition": 0.0}), "")
        arcs = library.arcs(pin, clock, "minimum_period")
        tables = [table for arc in arcs for table in arc["groups"] if table["kind"] == "rise_constraint"]
        if len(tables) != 1:
            raise Unreadable(f"{library.path}: {clock} has no minimum period")
        figures[f"{clock} least period"] = (library.lookup(tables[0], {}), "")
    return figures


def pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


class Netlist:
    def __init__(self, path, top, lefs):
        with open(path) as netlist:
            text = netlist.read()
        module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if module is None:
            raise Unreadable(f"{path}: no module {top}")
        body = module.group(2)
        if re.search(r"^\s*assign\b", body, re.M):
            raise Unreadable(f"{path}: assign statements are not read")
        self.ports = {}
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;",
                                                    body, re.M):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        directions = pin_directions(lefs)
        self.masters, self.outputs, self.inputs = {}, {}, {}
        self.loads, self.drivers = {}, {}
        for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("input", "output", "inout", "wire"):
                continue
            name = name.strip()
            if master not in directions:
                raise Unreadable(f"no LEF has the master {master} of {name}")
            self.masters[name] = master
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
                net = net.strip()
                direction = directions[master].get(pin)
                if direction is None:
                    raise Unreadable(f"{master} has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    self.outputs.setdefault(name, []).append(net)
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.inputs.setdefault(name, []).append(net)
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.ports or not self.masters:
            raise Unreadable(f"{path}: module {top} has no ports or instances")

    def logic(self, name):
        return not SEQUENTIAL.match(self.masters[name]) and not MEMORY.match(self.masters[name])

    def memories_on_port_paths(self, inputs, outputs):
        """Memory pins reached from the timed inputs, or reaching the timed outputs, through logic alone."""
        found = []
        for label, port_list, step, onward in (("from", inputs, self.loads, self.outputs),
                                               ("to", outputs, self.drivers, self.inputs)):
            seen, todo = set(), [name for name in self.ports for _, _, patterns in port_list
                                 if matches(name, patterns)]
            while todo:
                net = todo.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in step.get(net, []):
                    if MEMORY.match(self.masters[name]):
                        found.append(f"{label} the ports: {name}/{pin}")
                    elif self.logic(name):
                        todo.extend(onward.get(name, []))
        return found

    def chains(self):
        """Flops of each scan chain, from scan_in through scan inputs and buffers to scan_out."""
        lengths = {}
        for port in sorted((name for name in self.ports if name.startswith("scan_in[")),
                           key=lambda name: int(name[8:-1])):
            index = port[8:-1]
            net, flops, seen = port, 0, set()
            while net != f"scan_out[{index}]":
                ends, todo = [], [net]
                while todo:
                    current = todo.pop()
                    if current == f"scan_out[{index}]":
                        ends.append(None)
                    for name, pin in self.loads.get(current, []):
                        if pin == "SI" and SEQUENTIAL.match(self.masters[name]):
                            ends.append(name)
                        elif BUFFER.match(self.masters[name]):
                            todo.extend(self.outputs.get(name, []))
                if len(ends) != 1 or ends[0] in seen:
                    raise Unreadable(f"chain {index} after {flops} flops reaches {len(ends)} scan inputs or its end")
                if ends[0] is None:
                    break
                if len(self.outputs[ends[0]]) != 1:
                    raise Unreadable(f"chain {index}: flop {ends[0]} has {len(self.outputs[ends[0]])} outputs")
                seen.add(ends[0])
                flops += 1
                net = self.outputs[ends[0]][0]
            lengths[int(index)] = flops
        if not lengths:
            raise Unreadable("the netlist has no scan_in ports")
        return lengths


def clock_sinks(path):
    """Earliest and latest sink of each clock in the block's own latency report, rising edge."""
    sinks, clock, edge = {}, None, None
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["Clock"] and len(words) == 2:
                clock, edge = words[1], None
            elif words[:3] == ["rise", "->", "rise"]:
                edge = "rise"
            elif words[:3] == ["fall", "->", "fall"]:
                edge = None
            elif clock and edge == "rise" and "network latency" in line:
                # min and max stand in columns of eight characters, ahead of the pin
                head, _, pin = line.partition("network latency")
                side = "earliest" if head[:8].strip() else "latest" if head[8:].strip() else None
                if side is None or not pin.strip():
                    raise Unreadable(f"{path}: latency line not read: {line.strip()}")
                sinks.setdefault(clock, {})[side] = pin.strip()
            elif words[:1] == ["max_delay/setup"]:
                break
    if not sinks:
        raise Unreadable(f"{path}: no clock latency report")
    return sinks


def session_time(log, outputs, after):
    # The shell creates the log as the session starts. A rebuild writes over the old log, which keeps its
    # creation time, so a log created before the newest input of the session tells nothing of its start.
    born = float(subprocess.run(["stat", "--dereference", "--format=%.3W", log],
                                capture_output=True, text=True, check=True).stdout)
    if born <= 0 or born < max((os.stat(path).st_mtime for path in after), default=0):
        return None
    return born, max(os.stat(path).st_mtime for path in [log] + outputs)


def size_text(size):
    return f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"


def ranges(names):
    """Port names with their bus bits joined into ranges, as in_data[39:0]."""
    buses, text = {}, []
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            text.append(name)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text += [f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]" for low, high in runs]
    return sorted(text)


def pin_edges(path):
    """Signal pins of the abstract by edge: count, layers, extent along the edge and pin sizes, in um."""
    size, pins, pin, layer = None, {}, None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, *(float(value) for value in words[1:5])))
    if size is None or not pins:
        raise Unreadable(f"{path}: no size or pins")
    edges = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable(f"{path}: {name} has {len(pin['shapes'])} shapes")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edge = "west" if x1 == 0 else "east" if x2 == size[0] else "south" if y1 == 0 else \
            "north" if y2 == size[1] else None
        if edge is None:
            raise Unreadable(f"{path}: {name} is on no edge")
        low, high = (y1, y2) if edge in ("west", "east") else (x1, x2)
        entry = edges.setdefault(edge, {"pins": [], "layers": set(), "low": low, "high": high, "sizes": set()})
        entry["pins"].append(name)
        entry["layers"].add(layer)
        entry["low"], entry["high"] = min(entry["low"], low), max(entry["high"], high)
        entry["sizes"].add(f"{x2 - x1:.3f} x {y2 - y1:.3f}")
    return size, edges, pins


def net_capacitances(path):
    with open(path) as spef:
        return {words[1]: float(words[2]) for words in (line.split() for line in spef if line.startswith("*D_NET"))}


def spef_differences(paths):
    """Nets whose total capacitance differs from the first SPEF's, and the largest difference in percent."""
    first = net_capacitances(paths[0])
    if not first:
        raise Unreadable(f"{paths[0]}: no *D_NET lines")
    result = []
    for path in paths[1:]:
        other = net_capacitances(path)
        if set(other) != set(first):
            raise Unreadable(f"{path}: other nets than {paths[0]}")
        differ = [abs(other[net] - value) / value * 100 for net, value in first.items()
                  if other[net] != value and value > 0]
        result.append((len(first), len(differ), max(differ, default=0.0)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, help="folder of the views and their manifest")
    parser.add_argument("--work", required=True, help="folder of the session logs and port reports")
    parser.add_argument("--corner", action="append", required=True, help="corner of each Liberty, slow to fast")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--inputs", action="append", default=[], metavar="CLOCK=PORTS")
    parser.add_argument("--outputs", action="append", default=[], metavar="CLOCK=PORTS")
    parser.add_argument("--lef", action="append", default=[], help="cell and memory LEF, for the pin directions")
    parser.add_argument("--after", action="append", default=[],
                        help="database and scripts of the sessions, which a session log must be younger than")
    args = parser.parse_args()

    def view(name):
        return os.path.join(args.views, name)

    try:
        inputs, outputs = port_groups(args.inputs), port_groups(args.outputs)
        with open(view("manifest.sha256")) as manifest:
            hashes = {line.split()[1]: line.split()[0] for line in manifest if line.strip()}
        libraries = [Library(view(f"{args.top}_{corner}.lib"), args.top) for corner in args.corner]
        loads = read_loads(view("func.sdc"), list(libraries[0].pins),
                           [name for name, pin in libraries[0].pins.items()
                            if pin["attributes"].get("direction") == "output"])
        rows = []
        for library in libraries:
            figures = clock_figures(library, args.clock)
            figures.update(port_figures(library, inputs, outputs, loads))
            rows.append(figures)
        size, edges, lef_pins = pin_edges(view(f"{args.top}.lef"))
        netlist = Netlist(view(f"{args.top}.v"), args.top, args.lef)
        memories = netlist.memories_on_port_paths(inputs, outputs)
        chains = netlist.chains()
        sinks = [clock_sinks(os.path.join(args.work, f"ports_{corner}.txt")) for corner in args.corner]
        sessions = {"abstract": session_time(os.path.join(args.work, "abstract.log"),
                                             [view(f"{args.top}.lef"), view(f"{args.top}.v")], args.after)}
        for corner in args.corner:
            sessions[corner] = session_time(os.path.join(args.work, f"{corner}.log"),
                                            [view(f"{args.top}_{corner}.lib"), view(f"{args.top}_{corner}.spef"),
                                             os.path.join(args.work, f"ports_{corner}.txt")], args.after)
        spefs = [view(f"{args.top}_{corner}.spef") for corner in args.corner]
        differences = spef_differences(spefs)
    except (OSError, ValueError, IndexError, KeyError, subprocess.CalledProcessError, Unreadable) as error:
        sys.exit(f"handoff_figures: {error}")

    with open(view("manifest.sha256"), "rb") as manifest:
        print(f"views {args.views}, manifest sha256 {hashlib.sha256(manifest.read()).hexdigest()[:12]}")
    for name in sorted(hashes):
        print(f"  {name:24} {size_text(os.path.getsize(view(name))):>9}  sha256 {hashes[name][:12]}")
    print()

    print(f"abstract {size[0]:.3f} x {size[1]:.3f} um")
    for edge, entry in sorted(edges.items()):
        print(f"  {edge:5} {len(entry['pins']):3d} pins on {', '.join(sorted(entry['layers']))}, "
              f"{entry['low']:.3f} to {entry['high']:.3f} um along the edge, {', '.join(sorted(entry['sizes']))} um")
    for name in args.clock:
        layer, x1, y1, x2, y2 = lef_pins[name]["shapes"][0]
        print(f"  {name} on {layer} at x = {(x1 + x2) / 2:.3f} um, y = {(y1 + y2) / 2:.3f} um, "
              f"{x2 - x1:.3f} x {y2 - y1:.3f} um")
    print()

    width = max(len(label) for label in rows[0]) + 2
    print(f"{'figure, ps, at zero slew on the clock pin':{width}}" +
          "".join(f"{corner:>22}" for corner in args.corner))
    print(f"{'':{width}}" + "".join(f"{library.voltage + ' V ' + library.temperature + ' C':>22}"
                                    for library in libraries))
    for label in rows[0]:
        print(f"{label:{width}}" + "".join(f"{row[label][0]:>9.1f} {row[label][1]:>12}" for row in rows))
    print(f"{'model area, um2':{width}}" + "".join(f"{library.cell['attributes'].get('area', '?'):>22}"
                                                  for library in libraries))
    print()

    for library in libraries:
        quiet = [name for name, pin in library.pins.items() if not groups(pin, "timing")]
        resets = [f"{name} {'/'.join(sorted({arc['attributes'].get('timing_type') for arc in groups(pin, 'timing')}))}"
                  for name, pin in library.pins.items() if name.endswith("rst_n")]
        scan = [name for name, pin in library.pins.items() if name.startswith("scan_out") and groups(pin, "timing")]
        print(f"{library.name}: no arcs on {' '.join(ranges(quiet))}")
        print(f"{library.name}: {', '.join(resets)}; {len(scan)} scan_out pins with arcs")
    print()

    for corner, corner_sinks in zip(args.corner, sinks):
        text = "; ".join(f"{clock} earliest {pins.get('earliest')}, latest {pins.get('latest')}"
                         for clock, pins in corner_sinks.items())
        print(f"block's own clock sinks, {corner}: {text}")
    print()

    print("scan chains, flops: " + ", ".join(f"{index} {count}" for index, count in sorted(chains.items())))
    print(f"instances {len(netlist.masters)}, of which memories "
          f"{sum(1 for master in netlist.masters.values() if MEMORY.match(master))} and taps "
          f"{sum(1 for master in netlist.masters.values() if master.startswith('TAPCELL'))}")
    if memories:
        print("memory pins on the timed port paths:")
        for item in memories:
            print(f"  {item}")
    else:
        print("memory pins on the timed port paths: none")
    for corner, (nets, differ, largest) in zip(args.corner[1:], differences):
        print(f"SPEF {corner} against {args.corner[0]}: {differ} of {nets} nets differ in total capacitance, "
              f"at most by {largest:.3f}%")
    print()

    known = [times for times in sessions.values() if times]
    first = min((start for start, _ in known), default=0)
    for name, times in sessions.items():
        if times:
            start, end = times
            print(f"session {name:9} from {start - first:5.1f} s to {end - first:5.1f} s, {end - start:.1f} s")
        else:
            print(f"session {name:9} not known: its log was created before the newest input of the session")


if __name__ == "__main__":
    main()
