#!/usr/bin/env python3
"""Check a placed eboli_seam layout and the flow settings against the floorplan and scan plan."""

import argparse
import math
import re
import sys
from collections import defaultdict

DIE_AREA = (0.0, 0.0, 306.396, 205.470)
CORE_AREA = (1.998, 1.890, 304.398, 203.580)
UTILIZATION_PCT = 62.0
UTILIZATION_BAND = 2.0
ASPECT = 1.5
ASPECT_BAND = 0.1
CHANNEL_MIN = 7.5
CHANNEL_MAX = 10.0
SLIVER = 14.0
ROW_HEIGHT = 0.27
CHAINS = 16
CHAIN_BALANCE = 4
ORIENTATIONS = {"N", "FN", "FS", "S"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = {"M8", "M9"}

# buffers and inverters that repair may put on scan and enable nets (CKINVDC among them)
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")

# pins of each orientation lie on the west or east edge of the macro
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

MACRO_PLAN = [
    ("fakeram_256x64", r"u_agg[./].*g_tile\[(\d+)\][./].*u_mem_(ul|up|ur)", "cost"),
    ("fakeram_256x64", r"u_seam[./].*g_bp\[(\d+)\]", "bp"),
    ("fakeram_256x64", r"u_seam[./].*g_store\[(\d+)\]", "store"),
    ("fakeram_256x64", r"u_warp[./].*u_delay_(even|odd)", "delay"),
    ("fakeram7_256x32", r"u_census[./].*u_line_(left|right)", "line"),
    ("fakeram7_256x32", r"u_seam[./].*u_prev_disp", "prev"),
]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, group, text):
        self.items.append((group, text))


def statements(path):
    """Yield DEF statements as token lists, split at ';' and at END lines."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"(^|\s)#.*$", "", line)
            words = line.split()
            if words and words[0] == "END":
                if tokens:
                    yield tokens
                    tokens = []
                yield words
                continue
            for token in words:
                if token == ";":
                    yield tokens
                    tokens = []
                elif token.endswith(";") and not token.startswith('"'):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        yield tokens


def read_lef(paths):
    """Class, size, and pin directions and shapes of each macro, line by line."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = re.sub(r"(^|\s)#.*$", "", line).replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
                    pin = None
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif key == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "", "rects": []}
                    master["pins"][words[1]] = pin
                elif pin is None:
                    continue
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin["rects"].append((layer, *map(float, words[1:5])))
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "routed_layers": set()}
    section = None
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = None
            continue
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[7]) if words[6] == "DO" else 1
                step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
                design["rows"].append((words[1], x, y, count, step))
            continue
        if section == "COMPONENTS" and head == "-":
            component = {"master": words[2], "status": None, "location": None, "orient": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    component["status"] = status
                    component["location"] = (float(words[at + 2]), float(words[at + 3]))
                    component["orient"] = words[at + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and head == "-":
            pin = {"net": None, "direction": None, "use": None, "layers": [], "location": None, "orient": None}
            for at, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "NET":
                    pin["net"] = words[at + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[at + 1])
                elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    pin["location"] = (float(words[at + 2]), float(words[at + 3]))
                    pin["orient"] = words[at + 5]
            design["pins"][words[1]] = pin
        elif section == "NETS" and head == "-":
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((words[at + 1], words[at + 2]))
                at += 4
            design["nets"][words[1]] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["routed_layers"].add(words[index + 1])
        elif section == "SPECIALNETS" and head == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(?:\S+:\s*)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_masters(path):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


def oriented_box(master, orient, location, units):
    width, height = master["size"]
    x, y = location[0] / units, location[1] / units
    return (x, y, x + width, y + height)


def oriented_point(master, orient, location, units, px, py):
    width, height = master["size"]
    x, y = location[0] / units, location[1] / units
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return (x + px, y + py)


def clock_pin_centre(master):
    for name in ("clk", "CLK"):
        if name in master["pins"] and master["pins"][name]["rects"]:
            _, x0, y0, x1, y1 = master["pins"][name]["rects"][0]
            return ((x0 + x1) / 2, (y0 + y1) / 2)
    return None


def check(args):
    failures = Failures()
    figures = {}
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    units = design.get("units", 1000.0)
    components = design["components"]

    # outline and utilization
    die = [value / units for value in design["die"]]
    rows = design["rows"]
    if not rows:
        failures.add("outline", "the layout has no rows")
        return failures, figures
    core = [math.inf, math.inf, -math.inf, -math.inf]
    row_boxes = []
    for name, x, y, count, step in rows:
        width = count * step / units if step else 0.0
        box = (x / units, y / units, x / units + width, y / units + ROW_HEIGHT)
        row_boxes.append((name, box))
        core = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    figures["die_um"] = f"{die_width:.2f} x {die_height:.2f}"
    figures["core_um"] = f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}"
    aspect = die_width / die_height
    figures["aspect"] = f"{aspect:.3f}"
    if abs(aspect - ASPECT) > ASPECT_BAND:
        failures.add("outline", f"die is {aspect:.2f}:1, the plan is {ASPECT}:1 wide east-west")

    def area_of(name):
        width, height = masters[name]["size"]
        return width * height

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        failures.add("outline", f"masters without LEF: {', '.join(unknown[:5])}")
        return failures, figures
    macro_names = [n for n, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")]
    macro_area = sum(area_of(components[n]["master"]) for n in macro_names)
    placed_cells = sum(area_of(c["master"]) for c in components.values()
                       if masters[c["master"]]["class"] == "CORE")
    figures["placed_utilization_pct"] = f"{100 * (placed_cells + macro_area) / core_area:.2f}"
    counts = netlist_masters(args.netlist)
    missing = sorted(m for m in counts if m not in masters)
    if missing:
        failures.add("utilization", f"netlist masters without LEF: {', '.join(missing[:5])}")
    else:
        synthesized = sum(count * area_of(m) for m, count in counts.items())
        utilization = 100 * synthesized / core_area
        figures["utilization_pct"] = f"{utilization:.2f}"
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_BAND:
            failures.add("utilization", f"{utilization:.1f}% of the core at the synthesized area, the plan is {UTILIZATION_PCT}%")
    for name, frozen in (("DIE_AREA", DIE_AREA), ("CORE_AREA", CORE_AREA)):
        try:
            setting = tuple(float(value) for value in settings.get(name, "").split())
        except ValueError:
            setting = ()
        if len(setting) != 4 or any(abs(a - b) > 0.0005 for a, b in zip(setting, frozen)):
            failures.add("settings", f"{name} is {settings.get(name)}, the frozen outline is {' '.join(f'{v:g}' for v in frozen)}")
    if any(abs(a - b) > 0.0005 for a, b in zip(die, DIE_AREA)):
        failures.add("outline", f"die is {' '.join(f'{v:g}' for v in die)}, the frozen outline is {' '.join(f'{v:g}' for v in DIE_AREA)}")
    if any(abs(a - b) > 0.0005 for a, b in zip(core, CORE_AREA)):
        failures.add("outline", f"rows span {' '.join(f'{v:.3f}' for v in core)}, the frozen core is {' '.join(f'{v:g}' for v in CORE_AREA)}")

    # macros by the plan
    placed = {}
    for name in macro_names:
        component = components[name]
        master = masters[component["master"]]
        plain = name.replace("\\", "")
        role = None
        for master_name, pattern, kind in MACRO_PLAN:
            match = re.search(pattern, plain)
            if component["master"] == master_name and match:
                role = (kind,) + match.groups()
        if role is None:
            failures.add("macros", f"{plain} ({component['master']}) has no place in the plan")
            continue
        if component["location"] is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            failures.add("macros", f"{plain} is not placed")
            continue
        orient = component["orient"]
        if orient not in ORIENTATIONS:
            failures.add("macros", f"{plain} has orientation {orient}, only R0, MY, MX and R180 are allowed")
            continue
        box = oriented_box(master, orient, component["location"], units)
        placed[plain] = {"role": role, "box": box, "orient": orient, "master": master, "location": component["location"]}
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.add("macros", f"{plain} lies outside the core")
    figures["macros"] = str(len(placed))
    expected = sum(count for name, count in counts.items()
                   if name in masters and masters[name]["class"].startswith("BLOCK"))
    if expected == 0:
        failures.add("macros", "the netlist has no macros")
    elif len(macro_names) != expected:
        failures.add("macros", f"{len(macro_names)} macros placed, the netlist has {expected}")

    names = sorted(placed)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = placed[a]["box"], placed[b]["box"]
            if p[0] < q[2] - 1e-3 and q[0] < p[2] - 1e-3 and p[1] < q[3] - 1e-3 and q[1] < p[3] - 1e-3:
                failures.add("macros", f"{a} overlaps {b}")

    # clock pin on the side nearer the die centre, of the two orientations with the same pin side
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    partner = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
    for name, macro in placed.items():
        clock = clock_pin_centre(macro["master"])
        if clock is None:
            failures.add("macros", f"{name} has no clock pin in its LEF")
            continue
        here = oriented_point(macro["master"], macro["orient"], macro["location"], units, *clock)
        there = oriented_point(macro["master"], partner[macro["orient"]], macro["location"], units, *clock)
        if math.dist(here, centre) > math.dist(there, centre) + 1.0:
            failures.add("macros", f"{name}: clock pin on the side away from the die centre ({macro['orient']})")

    # rows of the plan
    def members(kind, *groups):
        return [n for n, m in placed.items() if m["role"][0] == kind and (not groups or m["role"][1:] == groups)]

    tiles = sorted({int(m["role"][1]) for m in placed.values() if m["role"][0] == "cost"})
    half = (len(tiles) + 1) // 2
    top = max((m["box"][3] for m in placed.values()), default=0.0)
    bottom = min((m["box"][1] for m in placed.values()), default=0.0)
    north = [n for n in members("cost") if int(placed[n]["role"][1]) < half]
    south = [n for n in members("cost") if int(placed[n]["role"][1]) >= half]
    middle = members("line") + members("bp") + members("store")
    column = members("delay") + members("prev")
    for names_in, touch in ((north, "top"), (south, "bottom")):
        for name in names_in:
            box = placed[name]["box"]
            if touch == "top" and abs(box[3] - core[3]) > 0.1:
                failures.add("macros", f"{name} is not on the north edge of the core")
            if touch == "bottom" and abs(box[1] - core[1]) > 0.1:
                failures.add("macros", f"{name} is not on the south edge of the core")

    def tile_order(names_in):
        return [int(placed[n]["role"][1]) for n in sorted(names_in, key=lambda n: placed[n]["box"][0])]

    order = tile_order(north)
    if order != sorted(order):
        failures.add("macros", "north row tiles do not run west to east")
    order = tile_order(south)
    if order != sorted(order, reverse=True):
        failures.add("macros", "south row tiles do not run east to west")
    if middle:
        ys = [placed[n]["box"][1] for n in middle]
        if max(ys) - min(ys) > 0.1 or not (bottom + 1 < min(ys) and max(placed[n]["box"][3] for n in middle) < top - 1):
            failures.add("macros", "the census, backpointer and seam store macros do not form the middle row")
        west_end = min(middle, key=lambda n: placed[n]["box"][0])
        if placed[west_end]["role"][0] != "line":
            failures.add("macros", "the middle row does not start with the census line macros")
    column_x = min((placed[n]["box"][0] for n in column), default=core[2])
    for name in column:
        if abs(placed[name]["box"][2] - core[2]) > 0.1:
            failures.add("macros", f"{name} is not in the east column")
    for name in middle + north + south:
        if placed[name]["box"][2] > column_x - CHANNEL_MIN and placed[name]["box"][3] > min(placed[n]["box"][1] for n in column):
            if any(placed[name]["box"][1] < placed[n]["box"][3] and placed[n]["box"][1] < placed[name]["box"][3] for n in column):
                failures.add("macros", f"{name} runs into the east column")

    # gaps between neighbours in a row: abutted pin-free sides, a shared pin channel, or open floor
    channels = []
    blocked = []
    for name, macro in placed.items():
        box = macro["box"]
        side = PIN_SIDE[macro["orient"]]
        neighbours = []
        for other, other_macro in placed.items():
            obox = other_macro["box"]
            if other == name or obox[1] >= box[3] - 1e-3 or obox[3] <= box[1] + 1e-3:
                continue
            if obox[0] >= box[2] - 1e-3:
                neighbours.append(("east", obox[0] - box[2], other))
        for direction, gap, other in sorted(neighbours, key=lambda item: item[1])[:1]:
            other_side = PIN_SIDE[placed[other]["orient"]]
            facing = side == "east" or other_side == "west"
            if gap < 1e-3:
                if facing:
                    failures.add("macros", f"{name} and {other} abut on a pin side")
            elif not any(r[0] < box[2] + gap - 1e-3 and r[2] > box[2] + 1e-3 and r[1] < box[3] and r[3] > box[1]
                         for _, r in row_boxes):
                blocked.append(gap)
            elif gap < CHANNEL_MIN:
                failures.add("macros", f"{name} and {other} leave {gap:.2f} um, under a channel")
            elif gap < SLIVER:
                if not (side == "east" and other_side == "west"):
                    failures.add("macros", f"{name} and {other} leave {gap:.2f} um without facing pins")
                elif gap > CHANNEL_MAX:
                    failures.add("macros", f"channel of {gap:.2f} um between {name} and {other}")
                channels.append(gap)
    figures["gaps_without_rows_um"] = " ".join(f"{gap:.2f}" for gap in sorted(blocked))
    if channels:
        figures["channels_um"] = f"{len(channels)} from {min(channels):.2f} to {max(channels):.2f}"
    else:
        failures.add("macros", "no pin channels between macro pairs")

    # keep-out: no cell within the row halo of a macro
    halo = (float(settings.get("MACRO_ROWS_HALO_X", "nan")), float(settings.get("MACRO_ROWS_HALO_Y", "nan")))
    if any(math.isnan(value) for value in halo):
        failures.add("settings", "no macro row halo in the settings")
    else:
        figures["macro_halo_um"] = f"{halo[0]:g} {halo[1]:g}"
        guards = [(b[0] - halo[0] + 1e-3, b[1] - halo[1] + 1e-3, b[2] + halo[0] - 1e-3, b[3] + halo[1] - 1e-3, n)
                  for n, b in ((n, m["box"]) for n, m in placed.items())]
        intruders = 0
        for name, component in components.items():
            master = masters[component["master"]]
            if not master["class"].startswith("CORE") or component["location"] is None:
                continue
            box = oriented_box(master, component["orient"], component["location"], units)
            for g in guards:
                if box[0] < g[2] and g[0] < box[2] and box[1] < g[3] and g[1] < box[3]:
                    intruders += 1
                    if intruders <= 3:
                        failures.add("macros", f"{name} lies within the halo of {g[4]}")
                    break
        if intruders > 3:
            failures.add("macros", f"{intruders - 3} more cells within macro halos")

    # short rows beside a macro keep a tap or are taken out
    taps = defaultdict(list)
    for name, component in components.items():
        if masters[component["master"]]["class"] in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") and component["location"]:
            taps[round(component["location"][1])].append(component["location"][0] / units)
    macro_boxes = [m["box"] for m in placed.values()]
    slivers = 0
    for name, box in row_boxes:
        if box[2] - box[0] >= SLIVER:
            continue
        beside = any(abs(box[0] - m[2]) < 3 or abs(box[2] - m[0]) < 3 for m in macro_boxes
                     if m[1] < box[3] and box[1] < m[3])
        if not beside:
            continue
        y = round(box[1] * units)
        if not any(box[0] - 1e-3 <= x <= box[2] + 1e-3 for x in taps.get(y, [])):
            failures.add("rows", f"row {name} is {box[2] - box[0]:.2f} um beside a macro, without a tap")
            slivers += 1
    figures["short_rows_without_tap"] = str(slivers)

    # pins
    pins = design["pins"]
    mid = (die[1] + die[3]) / 2
    south_boxes = [placed[n]["box"] for n in south]
    for name, pin in pins.items():
        if pin["location"] is None:
            failures.add("pins", f"{name} is not placed")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        layer = pin["layers"][0] if pin["layers"] else None
        if pin["use"] in ("POWER", "GROUND"):
            if not set(pin["layers"]) <= {"M9"}:
                failures.add("pins", f"supply pin {name} on {pin['layers']}, not on the M9 mesh")
            continue
        if name.startswith("in_"):
            edge, want = abs(x - die[0]) < 1, "M4"
            where = "west"
        elif name.startswith("out_"):
            edge, want = abs(x - die[2]) < 1, "M4"
            where = "east"
        else:
            edge, want = abs(y - die[1]) < 1, "M5"
            where = "south"
            if any(b[0] - 1e-3 < x < b[2] + 1e-3 for b in south_boxes):
                failures.add("pins", f"{name} lies under a south row macro, not in the pin gap")
        if not edge:
            failures.add("pins", f"{name} is not on the {where} edge")
        if layer != want:
            failures.add("pins", f"{name} is on {layer}, not {want}")
        if where in ("west", "east") and abs(y - mid) > 0.15 * die_height:
            failures.add("pins", f"{name} is {y - mid:+.1f} um from mid-height")
    if "clk" in pins and pins["clk"]["location"]:
        offset = pins["clk"]["location"][0] / units - (die[0] + die[2]) / 2
        figures["clk_offset_um"] = f"{offset:+.2f}"
        if abs(offset) > 5:
            failures.add("pins", f"clk is {offset:+.1f} um from the south centre")

    # connectivity for scan
    drivers = {}
    loads = defaultdict(list)
    pin_direction = {}
    for net, connections in design["nets"].items():
        for inst, term in connections:
            if inst == "PIN":
                direction = pins.get(term, {}).get("direction")
                if direction == "OUTPUT":
                    loads[net].append(("PIN", term))
                else:
                    drivers[net] = ("PIN", term)
                continue
            master = masters[components[inst]["master"]]
            direction = master["pins"].get(term, {}).get("direction", "")
            pin_direction[(inst, term)] = (net, direction)
            if direction == "OUTPUT":
                drivers[net] = (inst, term)
            else:
                loads[net].append((inst, term))

    def net_of(inst, term):
        return pin_direction.get((inst, term), (None, None))[0]

    def single_input(inst):
        master = masters[components[inst]["master"]]
        inputs = [t for t, p in master["pins"].items() if p["direction"] == "INPUT" and p["use"] not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(inst):
        net = net_of(inst, "CLK")
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, term = drivers[net]
            if source == "PIN":
                return term
            name = components[source]["master"]
            if name.startswith("ICG"):
                net = net_of(source, "CLK")
            else:
                follow = single_input(source)
                if follow is None:
                    return None
                net = net_of(source, follow)
        return None

    def source_through_buffers(net):
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, term = drivers[net]
            if source == "PIN":
                return ("PIN", term)
            if not components[source]["master"].startswith(PASS_THROUGH):
                return (source, term)
            net = net_of(source, single_input(source))
        return None

    flops = [n for n, c in components.items()
             if masters[c["master"]]["class"] == "CORE" and c["master"].startswith(("DFF", "SDF", "DLL", "DHL"))]
    scan_flops = [n for n in flops if components[n]["master"].startswith("SDFH")]
    figures["flops"] = str(len(flops))
    for name in flops:
        if not components[name]["master"].startswith("SDFH"):
            failures.add("scan", f"{name} is a {components[name]['master']}, not a scan flop")
    domain = {}
    for name in scan_flops:
        root = clock_root(name)
        if root is None:
            failures.add("scan", f"clock of {name} does not trace to a port")
        domain[name] = root
        enable = source_through_buffers(net_of(name, "SE"))
        if enable != ("PIN", "scan_en"):
            failures.add("scan", f"SE of {name} is not driven by scan_en")

    def first_stage(name):
        net = net_of(name, "D")
        source = source_through_buffers(net)
        if source is None:
            return False
        if source[0] == "PIN":
            return True
        inst = source[0]
        return inst in domain and domain[inst] != domain[name]

    def reachable(net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, term in loads.get(net, []):
                if inst == "PIN":
                    if term.startswith("scan_out"):
                        found.append(("PIN", term))
                elif term == "SI":
                    found.append((inst, term))
                elif components[inst]["master"].startswith(PASS_THROUGH):
                    output = [t for t, p in masters[components[inst]["master"]]["pins"].items() if p["direction"] == "OUTPUT"]
                    queue.append(net_of(inst, output[0]))
        return found

    # follow each chain from scan_in[i] to scan_out[i]
    on_chain = {}
    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in pins:
            failures.add("scan", f"no port {port}")
            continue
        net = pins[port]["net"]
        members = []
        end = None
        for _ in range(len(scan_flops) + 1):
            found = reachable(net)
            nexts = [l for l in found if l[0] != "PIN"]
            outs = [l for l in found if l[0] == "PIN"]
            if len(nexts) > 1 or (nexts and outs):
                failures.add("scan", f"chain {index} forks at net {net}")
                break
            if outs:
                end = outs[0][1]
                break
            if not nexts:
                break
            flop = nexts[0][0]
            if flop in on_chain:
                failures.add("scan", f"{flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            members.append(flop)
            net = net_of(flop, "QN")
        if end != f"scan_out[{index}]":
            failures.add("scan", f"chain {index} does not end at scan_out[{index}] (ends at {end})")
        chains.append((index, members))
        roots = {domain.get(m) for m in members}
        if len(roots) != 1:
            failures.add("scan", f"chain {index} mixes clock domains {sorted(map(str, roots))}")
        if members and first_stage(members[-1]):
            failures.add("scan", f"chain {index} ends on the first synchronizer stage {members[-1]}")
    off_chain = [n for n in scan_flops if n not in on_chain]
    if off_chain:
        failures.add("scan", f"{len(off_chain)} flops on no chain, such as {off_chain[0]}")
    by_domain = defaultdict(list)
    for index, members in chains:
        if members:
            by_domain[domain.get(members[0])].append(len(members))
    for root, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])):
        figures[f"chains_{root}"] = f"{len(lengths)} of {min(lengths)} to {max(lengths)} flops"
        if max(lengths) - min(lengths) > CHAIN_BALANCE:
            failures.add("scan", f"chains of {root} range from {min(lengths)} to {max(lengths)} flops")
    if settings.get("SCAN_CHAINS") != str(CHAINS):
        failures.add("settings", f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not {CHAINS}")

    # layers: signals on M1 to M7, the mesh on M8 and M9
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        failures.add("settings", f"routing layers {low} to {high}, the plan is M1 to M7")
    if settings.get("MIN_CLK_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.add("settings", f"clock routing from {settings.get('MIN_CLK_ROUTING_LAYER')}")
    above = sorted(design["routed_layers"] - set(SIGNAL_LAYERS) - {"M1"})
    if above:
        failures.add("layers", f"signal wires on {', '.join(above)}")
    missing_power = sorted(POWER_LAYERS - design["special_layers"])
    if missing_power:
        failures.add("layers", f"no supply mesh on {', '.join(missing_power)}")
    figures["supply_layers"] = " ".join(sorted(design["special_layers"]))
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization")
    parser.add_argument("--settings", required=True, help="make file with the flow settings")
    args = parser.parse_args()
    try:
        failures, figures = check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    for name, value in figures.items():
        print(f"{name}: {value}")
    groups = defaultdict(int)
    for group, text in failures.items:
        groups[group] += 1
        if groups[group] <= 10:
            print(f"FAIL {group}: {text}")
    for group, count in groups.items():
        if count > 10:
            print(f"FAIL {group}: {count - 10} more")
    print(f"check_floorplan: {'FAIL' if failures.items else 'pass'} ({len(failures.items)} failures)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
