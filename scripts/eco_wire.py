#!/usr/bin/env python3
import argparse
import collections
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER"}
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN"}
PATH_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "SHAPE": 1}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
VIA_NAME = re.compile(r"^[A-Za-z_][\w.\-\[\]/$]*$")
CLOCK_PORTS = {"clk", "reg_clk"}
CLASSES = ("new", "removed", "changed pins", "same pins")
SKIPPED = {"SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS",
           "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES", "SLOTS"}


class Unreadable(Exception):
    pass


class Net:
    """Pins and wire of one net as the parser meets its statement, token by token."""

    def __init__(self, name, layout):
        self.name = name
        self.layout = layout
        self.pins = set()
        self.wire = collections.Counter()
        self.shape = 0
        self.use = None
        self.routed = False
        self.mode = "pins"
        self.start_path(None)

    def start_path(self, layer):
        if layer is not None and layer not in self.layout.layers:
            raise ValueError(f"unknown layer {layer}")
        self.layer = layer
        self.point = None
        self.via = None

    def add_shape(self, *shape):
        self.shape = (self.shape + hash(shape)) & 0xFFFFFFFFFFFFFFFF

    def read_point(self, words, i, virtual=False):
        if words[i] != "(":
            raise ValueError("point expected")
        if ")" not in words[i:]:
            raise ValueError("point not closed")
        close = words.index(")", i)
        values = words[i + 1:close]
        if len(values) not in ((2,) if virtual else (2, 3)):
            raise ValueError("point with a wrong number of values")
        if self.point is None and "*" in values[:2]:
            raise ValueError("'*' without a previous point")
        x = self.point[0] if values[0] == "*" else int(values[0])
        y = self.point[1] if values[1] == "*" else int(values[1])
        if len(values) == 3:
            int(values[2])
            self.layout.counts["extensions"] += 1
        return (x, y), close + 1

    def add_point(self, point):
        counts = self.layout.counts
        if self.point is not None:
            if self.via is not None:
                raise ValueError(f"wire continues after via {self.via}, whose other layer is unknown here")
            dx = abs(point[0] - self.point[0])
            dy = abs(point[1] - self.point[1])
            if dx and dy:
                counts["diagonal segments"] += 1
            self.wire[self.layer] += dx + dy
            counts["segments"] += 1
            self.add_shape(self.layer, min(point, self.point), max(point, self.point))
        self.point = point

    def feed(self, words):
        """Read the tokens of one line; True at the end of the statement."""
        i = 0
        while i < len(words):
            word = words[i]
            if word == ";":
                if i != len(words) - 1:
                    raise ValueError("text after the end of the net")
                return True
            if self.mode == "pins":
                if word == "(":
                    instance, pin = words[i + 1], words[i + 2]
                    i += 3
                    if words[i:i + 2] == ["+", "SYNTHESIZED"]:
                        i += 2
                    if words[i] != ")" or "(" in (instance, pin):
                        raise ValueError("bad connection")
                    self.pins.add((instance, pin))
                    i += 1
                elif word == "+" and words[i + 1] in WIRING:
                    self.mode = "route"
                    self.routed = True
                    self.start_path(words[i + 2])
                    i += 3
                elif word == "+" and words[i + 1] in ATTRIBUTES:
                    if words[i + 1] == "USE":
                        self.use = words[i + 2]
                    i += 3
                elif word == "+":
                    raise ValueError(f"unknown keyword {' '.join(words[i:i + 2])}")
                else:
                    raise ValueError(f"unexpected {word}")
                continue

            if word == "+":
                self.mode = "pins"
            elif word == "NEW":
                self.start_path(words[i + 1])
                i += 2
            elif word in PATH_OPTIONS and self.point is None:
                i += 1 + PATH_OPTIONS[word]
            elif word == "MASK":
                int(words[i + 1])
                i += 2
            elif word == "(":
                point, i = self.read_point(words, i)
                self.add_point(point)
                self.via = None
            elif word == "RECT" and self.point is not None:
                values = [int(value) for value in words[i + 2:i + 6]]
                if words[i + 1] != "(" or words[i + 6] != ")" or len(values) != 4:
                    raise ValueError("bad patch")
                self.layout.counts["patches (RECT)"] += 1
                self.layout.patch_excess += abs(abs(values[2] - values[0]) - abs(values[3] - values[1]))
                self.add_shape("RECT", self.layer, self.point, tuple(values))
                i += 7
            elif word == "VIRTUAL" and self.point is not None:
                point, i = self.read_point(words, i + 1, virtual=True)
                self.layout.counts["virtual points"] += 1
                self.point = point
                self.via = None
            elif word in ORIENTS and self.via is not None:
                i += 1
            elif VIA_NAME.match(word) and self.point is not None and self.via is None:
                self.via = word
                self.layout.vias[word] += 1
                self.add_shape("VIA", word, self.point)
                i += 1
            else:
                raise ValueError(f"unexpected {word}")
        return False


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.layers = set()
        self.memories = set()
        self.nets = {}
        self.counts = collections.Counter()
        self.vias = collections.Counter()
        self.patch_excess = 0
        self.read()

    def read(self):
        section = None
        declared = None
        net = None
        complete = False
        number = 0
        line = ""
        try:
            with open(self.path) as text:
                for number, line in enumerate(text, 1):
                    words = line.split()
                    if not words:
                        continue
                    if section == "NETS":
                        if net is None and words[0] == "END":
                            if words != ["END", "NETS"]:
                                raise ValueError("END NETS expected")
                            section = None
                            complete = True
                            continue
                        if net is None:
                            if words[0] != "-" or len(words) < 2:
                                raise ValueError("net expected")
                            if words[1] in self.nets:
                                raise ValueError(f"net {words[1]} given twice")
                            net = Net(words[1], self)
                            words = words[2:]
                        if net.feed(words):
                            self.keep(net)
                            net = None
                    elif section == "COMPONENTS":
                        if words[0] == "END":
                            section = None
                        elif words[0] == "-" and len(words) > 2 and words[2].startswith("fakeram"):
                            self.memories.add(words[1])
                    elif section is not None:
                        if words == ["END", section]:
                            section = None
                    elif words[0] in SKIPPED:
                        section = words[0]
                    elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "TRACKS" and "LAYER" in words:
                        self.layers.update(words[words.index("LAYER") + 1:-1])
                    elif words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    elif words[0] == "NETS":
                        if self.units is None or complete:
                            raise ValueError("NETS before UNITS or given twice")
                        section = "NETS"
                        declared = int(words[1])
        except (ValueError, IndexError, KeyError, TypeError) as error:
            raise Unreadable(f"{self.path}:{number}: {error}: {line.strip()[:200]}")
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{self.path}: {error}")
        if not complete:
            raise Unreadable(f"{self.path}: no complete NETS section (file ends at line {number})")
        if declared != len(self.nets):
            raise Unreadable(f"{self.path}: NETS declares {declared} nets, {len(self.nets)} read")

    def keep(self, net):
        self.nets[net.name] = (dict(net.wire), frozenset(net.pins), net.use, net.shape, net.routed)
        self.counts["nets"] += 1
        self.counts["routed nets"] += net.routed

    def length(self, name):
        return sum(self.nets[name][0].values()) if name in self.nets else 0

    def is_clock(self, name):
        """Nets of the clock trees, from the ports through the gates to every clock pin."""
        if name not in self.nets:
            return False
        if name in CLOCK_PORTS or name.startswith("clknet_"):
            return True
        for instance, pin in self.nets[name][1]:
            if pin in ("CLK", "GCLK") or (pin == "clk" and instance in self.memories):
                return True
        return False


def main():
    parser = argparse.ArgumentParser(description="Where the routed signal wire changed between two DEFs.")
    parser.add_argument("--base", required=True, help="DEF of the routed database before the change")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--top", type=int, default=20, help="nets listed by growth")
    parser.add_argument("--nets", help="file to take every signal net that grew: name, class, growth in um")
    args = parser.parse_args()

    try:
        before = Layout(args.base)
        after = Layout(args.eco)
    except Unreadable as error:
        print(f"eco_wire: {error}", file=sys.stderr)
        return 2
    if before.units != after.units:
        print(f"eco_wire: units differ ({before.units} and {after.units} per um)", file=sys.stderr)
        return 2
    units = before.units

    # classes of nets
    classes = {}
    for name in after.nets.keys() | before.nets.keys():
        if name not in before.nets:
            classes[name] = "new"
        elif name not in after.nets:
            classes[name] = "removed"
        elif before.nets[name][1] != after.nets[name][1]:
            classes[name] = "changed pins"
        else:
            classes[name] = "same pins"
    clocks = {name for name in classes if before.is_clock(name) or after.is_clock(name)}
    total_before = sum(before.length(name) for name in before.nets)
    total_after = sum(after.length(name) for name in after.nets)
    change_total = total_after - total_before

    def row(label, names, indent=2):
        old = sum(before.length(name) for name in names)
        new = sum(after.length(name) for name in names)
        share = 100 * (new - old) / change_total if change_total else 0.0
        print(f"{'':{indent}s}{label:{30 - indent}s} {len(names):8,d} {old / units:12,.0f} {new / units:12,.0f} "
              f"{(new - old) / units:+11,.0f} {share or 0.0:6.1f}%")

    def split(names, indent):
        row("clock", [name for name in names if name in clocks], indent)
        row("other", [name for name in names if name not in clocks], indent)

    heading = f"{'nets':>8s} {'frozen':>12s} {'eco':>12s} {'change':>11s} {'share':>7s}"

    # inputs
    print(f"{'inputs':30s} {'frozen':>12s} {'eco':>12s}")
    for key in ("nets", "routed nets", "segments", "diagonal segments", "extensions",
                "patches (RECT)", "virtual points"):
        print(f"  {key:28s} {before.counts[key]:12,d} {after.counts[key]:12,d}")
    print(f"  {'vias':28s} {sum(before.vias.values()):12,d} {sum(after.vias.values()):12,d}")
    for via in sorted(before.vias.keys() | after.vias.keys()):
        print(f"    {via:26s} {before.vias[via]:12,d} {after.vias[via]:12,d}")
    for label, test in (("clock nets by the rule", lambda layout, name: layout.is_clock(name)),
                        ("nets with USE CLOCK", lambda layout, name: layout.nets[name][2] == "CLOCK"),
                        ("of which outside the rule",
                         lambda layout, name: layout.nets[name][2] == "CLOCK" and not layout.is_clock(name))):
        counts = [sum(1 for name in layout.nets if test(layout, name)) for layout in (before, after)]
        print(f"  {label:28s} {counts[0]:12,d} {counts[1]:12,d}")
    print()
    print("Length is the centre line of the wires of the NETS section (SPECIALNETS are left out).")
    print("Vias, patches, virtual points and extensions add none, and a diagonal segment would count dx + dy.")
    print("A clock net is named clk, reg_clk or clknet_*, or connects a CLK or GCLK pin (flop or clock")
    print("gate) or the clk pin of a memory, in either layout.")
    print()

    # totals
    print(f"{'signal wire (um)':30s} {heading}")
    row("all nets", classes.keys())
    row("clock nets", clocks)
    row("other nets", classes.keys() - clocks)
    print(f"  change {100 * change_total / total_before:+.2f}% of the frozen wire")
    routed_before = (total_before + before.patch_excess) / units
    routed_after = (total_after + after.patch_excess) / units
    print(f"  router's measure, with each patch adding its long side less its short side: "
          f"{routed_before:,.0f} and {routed_after:,.0f} um ({routed_after - routed_before:+,.0f})")
    print()

    # by class
    print(f"{'change by class of net (um)':30s} {heading}")
    for group in CLASSES:
        names = [name for name, kind in classes.items() if kind == group]
        row(group, names)
        split(names, 4)
        if group in ("new", "removed"):
            forms = collections.defaultdict(list)
            for name in names:
                forms[re.sub(r"\d+", "<n>", name)].append(name)
            for form in sorted(forms, key=lambda form: -len(forms[form]))[:4]:
                row(f"named {form}", forms[form], 4)
    # new nets by the repair cells on them, whose names are a word and a number
    print("  new by repair cells on the net")
    repairs = collections.defaultdict(list)
    for name in (name for name, kind in classes.items() if kind == "new"):
        forms = sorted({re.sub(r"\d+$", "<n>", instance) for instance, _ in after.nets[name][1]
                        if re.fullmatch(r"[a-z_]+\d+", instance)})
        repairs[" + ".join(forms) or "none"].append(name)
    for form in sorted(repairs, key=lambda form: -len(repairs[form]))[:6]:
        row(form, repairs[form], 4)
    row("reaching a scan input", [name for name, kind in classes.items()
                                  if kind == "new" and any(pin == "SI" for _, pin in after.nets[name][1])], 4)
    same = [name for name, kind in classes.items() if kind == "same pins"]
    longer = [name for name in same if after.length(name) > before.length(name)]
    shorter = [name for name in same if after.length(name) < before.length(name)]
    equal = [name for name in same if after.length(name) == before.length(name)]
    print("  same pins by direction")
    for label, names in (("longer", longer), ("shorter", shorter)):
        row(label, names, 4)
        split(names, 6)
    row("same length, rerouted", [name for name in equal if after.nets[name][3] != before.nets[name][3]], 4)
    row("same wiring", [name for name in equal if after.nets[name][3] == before.nets[name][3]], 4)
    print()

    # by layer
    print(f"{'change by layer (um)':30s} {'frozen':>12s} {'eco':>12s} {'change':>11s} {'clock':>11s} {'other':>11s}")
    layers = collections.defaultdict(lambda: [0, 0, 0])
    for index, layout, sign in ((0, before, -1), (1, after, 1)):
        for name, (wire, *_) in layout.nets.items():
            for layer, length in wire.items():
                layers[layer][index] += length
                if name in clocks:
                    layers[layer][2] += sign * length
    for layer in sorted(layers, key=lambda layer: (len(layer), layer)):
        old, new, clock = layers[layer]
        print(f"  {layer:28s} {old / units:12,.0f} {new / units:12,.0f} {(new - old) / units:+11,.0f} "
              f"{clock / units:+11,.0f} {(new - old - clock) / units:+11,.0f}")
    print()

    # largest growth
    growth = sorted(classes, key=lambda name: (before.length(name) - after.length(name), name))
    kept = [name for name in growth if classes[name] in ("changed pins", "same pins")]
    for title, names in (("largest growth", growth), ("largest growth of nets in both layouts", kept)):
        print(f"{title}, {args.top} nets (um)")
        print(f"  {'net':44s} {'class':13s} {'kind':6s} {'frozen':>9s} {'eco':>9s} {'change':>9s}")
        for name in names[:args.top]:
            kind = "clock" if name in clocks else "other"
            old = before.length(name) / units
            new = after.length(name) / units
            print(f"  {name:44s} {classes[name]:13s} {kind:6s} {old:9.1f} {new:9.1f} {new - old:+9.1f}")
        print()

    # signal nets that grew, largest first, for a timing trace of the paths through them
    if args.nets:
        with open(args.nets, "w") as out:
            for name in growth:
                change = after.length(name) - before.length(name)
                if change <= 0:
                    break
                if name in clocks or name not in after.nets:
                    continue
                out.write(f"{name}\t{classes[name]}\t{change / units:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
