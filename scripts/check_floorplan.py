#!/usr/bin/env python3
"""Check a floorplan and placed DEF of r2c against its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

CHECKS = ["outline", "utilization", "macros", "keepout", "rows", "pins", "layers", "m7", "vt", "chains", "settings"]

MACRO_COUNTS = {"fakeram_256x128": 5, "fakeram_256x64": 8, "fakeram7_256x32": 1}
CHANNEL_UM = 15.0
SHORT_ROW_UM = 14.0
SCAN_ENABLE_FANOUT = 64
UTILIZATION_TOLERANCE = 1.5
SLVT_SHARE_PCT = 32.0
CORE_CHAINS = 15
SIGNAL_LAYERS = ("M2", "M7")
SOUTH_PORTS = ("reg_*", "scan_*", "*_clk", "*_rst_n")
SUPPLY_USES = ("POWER", "GROUND")
SYNC_STAGE = re.compile(r"^(.*)[./]stage([12])(_n)?(_reg)?($|[^A-Za-z0-9_])")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
# spare flops (the floorplan document, section "Spare cells") are on no chain until a metal-only change uses
# them; the spare check holds them there
SPARE_PREFIX = "spare_"


class Lef:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.pin_edges = {}
        self.directions = {}
        self.widths = {}
        self.order = []
        self.outputs = {}
        self.sites = {}

    def read(self, path):
        macro = None
        layer = None
        pin = None
        pin_layer_signal = False
        pin_x = []
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[0] == "TYPE" and words[1] == "ROUTING" and layer not in self.order:
                    self.order.append(layer)
                elif layer and words[0] == "DIRECTION":
                    self.directions[layer] = words[1]
                elif layer and words[0] == "WIDTH" and layer not in self.widths:
                    self.widths[layer] = float(words[1])
                elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    pin_x = []
                elif macro and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    self.classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pin_layer_signal = True
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs.setdefault(macro, set()).add(pin)
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pin_layer_signal = False
                elif pin and words[0] == "RECT" and pin_layer_signal:
                    pin_x.append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if pin_x and self.classes.get(macro) == "BLOCK":
                        width = self.sizes[macro][0]
                        mean = sum(pin_x) / len(pin_x)
                        if all(x < width / 4 for x in pin_x):
                            self.pin_edges[macro] = "W"
                        elif all(x > 3 * width / 4 for x in pin_x):
                            self.pin_edges[macro] = "E"
                        else:
                            self.pin_edges[macro] = "W" if mean < width / 2 else "E"
                    macro = None


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        scale = self.units
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / scale for value in match.groups())
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count, by, step_x, step_y = match.groups()
            x, y = int(x) / scale, int(y) / scale
            self.rows.append((name, x, y, x + int(count) * int(step_x) / scale, site))
        for match in re.finditer(r"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;", text, re.M):
            start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks[layer] = [(int(start) + index * int(step)) / scale for index in range(int(count))]
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
            self.components[name] = (master, location)
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = {
                "net": match.group(2),
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            }
        section = self.section(text, "BLOCKAGES")
        for entry in section.split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                box = tuple(int(value) / scale for value in rect.groups())
                self.blockages.append((layer.group(1) if layer else "PLACEMENT", box))
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
            self.nets[match.group(1)] = [(inst, pin) for inst, pin in connections if not inst.lstrip("-").isdigit()]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                self.routed_layers.add(layer)

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]

    def core(self, lef):
        if not self.rows:
            return None
        return (min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                max(row[3] for row in self.rows), max(row[2] + lef.sites[row[4]][1] for row in self.rows))


class Abstract:
    PIN_ATTRIBUTES = {"DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "MUSTJOIN", "PROPERTY"}
    MACRO_ATTRIBUTES = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}
    OPEN_KEYWORDS = {"MACRO", "PIN", "PORT", "OBS", "END"}

    def __init__(self, path, macro="r2c"):
        self.path = path
        self.macro = macro
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.problems = []
        try:
            self.read()
        except OSError as error:
            self.problems.append(str(error))

    def numbers(self, words, count, number):
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = []
        if len(values) != count:
            self.problems.append(f"line {number}: cannot read '{' '.join(words)}'")
            return None
        return values

    def read(self):
        section = None
        found = False
        name = None
        layer = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                # the obstructions are the bulk of the file and hold no pins
                if section == "obs":
                    if line.split() == ["END"]:
                        section = "macro"
                    continue
                parts = line.split("#", 1)[0].split(";")
                for index, part in enumerate(parts):
                    words = part.split()
                    if not words:
                        continue
                    closed = index < len(parts) - 1
                    keyword = words[0]
                    if section is None:
                        if words[:2] == ["MACRO", self.macro]:
                            section = "macro"
                            found = True
                        continue
                    if not closed and keyword not in self.OPEN_KEYWORDS:
                        self.problems.append(f"line {number}: '{' '.join(words)}' does not end on its line")
                        continue
                    if section == "macro":
                        if words == ["END", self.macro]:
                            section = "done"
                        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                            self.size = self.numbers([words[1], words[3]], 2, number)
                        elif keyword == "ORIGIN":
                            self.origin = self.numbers(words[1:], 2, number) or self.origin
                        elif keyword == "PIN" and len(words) == 2:
                            name = words[1]
                            if name in self.pins:
                                self.problems.append(f"line {number}: pin {name} again")
                            self.pins[name] = {"use": "SIGNAL", "shapes": [], "line": number}
                            section = "pin"
                        elif words == ["OBS"]:
                            section = "obs"
                        elif keyword not in self.MACRO_ATTRIBUTES:
                            self.problems.append(f"line {number}: cannot read '{' '.join(words)}' in macro {self.macro}")
                    elif section == "pin":
                        if words == ["END", name]:
                            section = "macro"
                        elif keyword == "USE" and len(words) == 2:
                            self.pins[name]["use"] = words[1]
                        elif words == ["PORT"]:
                            section = "port"
                            layer = None
                        elif keyword not in self.PIN_ATTRIBUTES and not keyword.startswith("ANTENNA"):
                            self.problems.append(f"line {number}: cannot read '{' '.join(words)}' in pin {name}")
                    elif section == "port":
                        if words == ["END"]:
                            section = "pin"
                        elif keyword == "LAYER" and len(words) >= 2:
                            layer = words[1]
                        elif keyword == "RECT":
                            corners = words[3:] if words[1:2] == ["MASK"] else words[1:]
                            box = self.numbers(corners, 4, number)
                            if box and layer:
                                self.pins[name]["shapes"].append((layer, tuple(box)))
                            elif box:
                                self.problems.append(f"line {number}: RECT of pin {name} before any LAYER")
                        elif keyword not in ("CLASS", "WIDTH"):
                            # a polygon, path or via is a pin shape that this reader cannot place
                            self.problems.append(f"line {number}: cannot read '{' '.join(words)}' in a port of pin {name}")
                if section == "done":
                    break
        if not found:
            self.problems.append(f"no macro {self.macro}")
        elif section != "done":
            self.problems.append(f"macro {self.macro} does not end")
        if found and self.size is None:
            self.problems.append(f"macro {self.macro} has no SIZE")
        for name, pin in self.pins.items():
            if not pin["shapes"]:
                self.problems.append(f"line {pin['line']}: pin {name} has no shape")


def read_config(path):
    """Settings of a flow settings file, with those of the files that it includes from its own folder
    taken where the include stands, so that a later setting wins."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"\s*-?include\s+.*?([A-Za-z0-9_.-]+\.mk)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def footprint(lef, master, location):
    width, height = lef.sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(lef, master, orient):
    edge = lef.pin_edges.get(master, "W")
    flips = {"N": False, "R0": False, "FS": False, "MX": False, "S": True, "R180": True, "FN": True, "MY": True}
    if orient not in flips:
        return None
    if flips[orient]:
        edge = "E" if edge == "W" else "W"
    return edge


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, args):
        self.args = args
        self.failures = 0
        self.lef = Lef()
        for path in sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) if args.lef_dir else []:
            self.lef.read(path)
        self.config = read_config(args.config) if args.config else None
        self.floorplan = Def(args.floorplan) if args.floorplan else None
        self.placed = Def(args.placed) if args.placed else None
        self.chains = args.chains
        self.abstract = Abstract(args.abstract) if args.abstract else None

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def need(self, name, **inputs):
        missing = [key for key, value in inputs.items() if value is None or value is False]
        if missing:
            self.result(name, False, f"cannot run without {', '.join(missing)}")
            return False
        return True

    def layout(self):
        return self.placed or self.floorplan

    def macros(self, design):
        found = []
        for name, (master, location) in design.components.items():
            if self.lef.classes.get(master) == "BLOCK" and location:
                found.append((name, master, location, footprint(self.lef, master, location)))
        return found

    def groups(self, design):
        page, south_east, north_east = [], [], []
        middle = (design.die[1] + design.die[3]) / 2
        for name, master, location, box in self.macros(design):
            plain = name.replace("\\", "")
            if plain.startswith("u_page_store"):
                page.append(box)
            elif box[1] < middle:
                south_east.append(box)
            else:
                north_east.append(box)
        return page, south_east, north_east

    def check_outline(self):
        design = self.layout()
        if not self.need("outline", layout=design):
            return
        x1, y1, x2, y2 = design.die
        ratio = (x2 - x1) / (y2 - y1)
        core = design.core(self.lef)
        inside = core and core[0] >= x1 and core[1] >= y1 and core[2] <= x2 and core[3] <= y2
        self.result("outline", abs(ratio - 1.5) < 0.002 and inside,
                    f"die {x2 - x1:.2f} x {y2 - y1:.2f} um (width to height {ratio:.4f}, 3:2 wanted)")

    def check_utilization(self):
        design = self.floorplan
        if not self.need("utilization", floorplan=design, config=self.config, lef=self.lef.sizes):
            return
        target = float(self.config.get("CORE_UTILIZATION", "nan"))
        core = design.core(self.lef)
        cells = macros = 0.0
        unknown = set()
        for name, (master, location) in design.components.items():
            if master not in self.lef.sizes:
                unknown.add(master)
                continue
            if PHYSICAL_ONLY.match(master):
                continue
            width, height = self.lef.sizes[master]
            if self.lef.classes.get(master) == "BLOCK":
                macros += width * height
            else:
                cells += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * (cells + macros) / core_area
        self.result("utilization", not unknown and abs(utilization - target) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.2f} % at the floorplan (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2), "
                    f"target {target:g} +- {UTILIZATION_TOLERANCE}" + (f"; masters without LEF: {sorted(unknown)[:5]}" if unknown else ""))

    def check_macros(self):
        design = self.layout()
        if not self.need("macros", layout=design, lef=self.lef.sizes):
            return
        found = self.macros(design)
        counts = {}
        for name, master, location, box in found:
            counts[master] = counts.get(master, 0) + 1
        self.result("macros: count", counts == MACRO_COUNTS, f"{counts}, wanted {MACRO_COUNTS}")
        core = design.core(self.lef)
        outside = [name for name, master, location, box in found
                   if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
        self.result("macros: inside the core", not outside, f"{len(outside)} outside" + (f", first {outside[0]}" if outside else ""))
        clashes = [(a[0], b[0]) for index, a in enumerate(found) for b in found[index + 1:] if overlap(a[3], b[3])]
        self.result("macros: no overlap", not clashes, f"{len(clashes)} overlapping pairs" + (f", first {clashes[0]}" if clashes else ""))
        blocked = []
        for name, master, location, box in found:
            side = pin_side(self.lef, master, location[2])
            if side is None:
                blocked.append(f"{name} turned {location[2]}")
                continue
            if side == "W":
                limit = core[0]
                for other in found:
                    if other[0] != name and other[3][2] <= box[0] + 1e-6 and other[3][1] < box[3] and other[3][3] > box[1]:
                        limit = max(limit, other[3][2])
                space = box[0] - limit
            else:
                limit = core[2]
                for other in found:
                    if other[0] != name and other[3][0] >= box[2] - 1e-6 and other[3][1] < box[3] and other[3][3] > box[1]:
                        limit = min(limit, other[3][0])
                space = limit - box[2]
            if space < CHANNEL_UM:
                blocked.append(f"{name} ({location[2]}) pins face {space:.1f} um")
        self.result("macros: pins face a channel", not blocked,
                    f"{len(found) - len(blocked)} of {len(found)} macros have at least {CHANNEL_UM:g} um before their pin edge"
                    + (f"; {blocked[0]}" if blocked else ""))

    def check_keepout(self):
        design = self.placed
        if not self.need("keepout", placed=design, config=self.config, lef=self.lef.sizes):
            return
        halo_x = float(self.config.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(self.config.get("MACRO_ROWS_HALO_Y", "0"))
        zones = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)) for name, master, location, box in self.macros(design)]
        intruders = []
        for name, (master, location) in design.components.items():
            if not location or self.lef.classes.get(master) == "BLOCK" or master not in self.lef.sizes:
                continue
            box = footprint(self.lef, master, location)
            for macro, zone in zones:
                if overlap(box, zone):
                    intruders.append(f"{name} in the keep-out of {macro}")
                    break
        self.result("keepout", not intruders and halo_x > 0 and halo_y > 0,
                    f"{len(intruders)} cells within {halo_x:g} x {halo_y:g} um of a macro" + (f"; {intruders[0]}" if intruders else ""))

    def check_rows(self):
        design = self.placed
        if not self.need("rows", placed=design, lef=self.lef.sizes):
            return
        height = self.lef.sites[design.rows[0][4]][1] if design.rows else 0.0
        taps = [(location[0], location[1]) for name, (master, location) in design.components.items()
                if location and master.startswith("TAPCELL")]
        bare = []
        short = 0
        for name, x1, y, x2, count in design.rows:
            if x2 - x1 >= SHORT_ROW_UM:
                continue
            short += 1
            if not any(abs(ty - y) < height / 2 and x1 - 1e-6 <= tx < x2 for tx, ty in taps):
                bare.append(f"{name} ({x2 - x1:.2f} um)")
        self.result("rows", not bare, f"{short} rows under {SHORT_ROW_UM:g} um, {len(bare)} of them without a tap" + (f"; {bare[0]}" if bare else ""))

    def abstract_pins(self, design):
        abstract = self.abstract
        if abstract.problems:
            more = f" ({len(abstract.problems)} problems)" if len(abstract.problems) > 1 else ""
            self.result("pins", False, f"cannot read {abstract.path}: {abstract.problems[0]}{more}")
            return None
        x1, y1, x2, y2 = design.die
        width, height = abstract.size
        tolerance = 0.5 / design.units
        same = abs(width - (x2 - x1)) < tolerance and abs(height - (y2 - y1)) < tolerance
        self.result("pins: abstract size", same, f"SIZE {width:g} BY {height:g} um, die {x2 - x1:g} x {y2 - y1:g} um"
                    + ("" if same else ", not the same"))
        signals = {name for name, pin in abstract.pins.items() if pin["use"] not in SUPPLY_USES}
        placed = {name for name, pin in design.pins.items() if pin["use"] not in SUPPLY_USES}
        only_abstract = sorted(signals - placed)
        only_placed = sorted(placed - signals)
        self.result("pins: abstract pin list", bool(signals) and not only_abstract and not only_placed,
                    f"{len(signals & placed)} signal pins in both the abstract and the DEF"
                    + (f"; only in the abstract: {', '.join(only_abstract[:5])}" if only_abstract else "")
                    + (f"; only in the DEF: {', '.join(only_placed[:5])}" if only_placed else ""))

        # the abstract's origin is the die's lower-left corner
        left, bottom = x1 + abstract.origin[0], y1 + abstract.origin[1]
        return {name: [(layer, (left + (box[0] + box[2]) / 2, bottom + (box[1] + box[3]) / 2)) for layer, box in pin["shapes"]]
                for name, pin in abstract.pins.items() if name in signals}

    def check_pins(self):
        design = self.layout()
        if not self.need("pins", layout=design, lef=self.lef.directions):
            return
        page, south_east, north_east = self.groups(design)
        if not page or not south_east or not north_east:
            self.result("pins", False, "cannot run: the page store or an east macro group is missing")
            return
        x1, y1, x2, y2 = design.die
        page_top = max(box[3] for box in page)
        page_right = max(box[2] for box in page)
        band = (max(box[3] for box in south_east), min(box[1] for box in north_east))
        south_span = (page_right, min(box[0] for box in south_east))
        if self.abstract:
            pins = self.abstract_pins(design)
            if pins is None:
                return
        else:
            pins = {name: [(pin["layer"], pin["location"])] if pin["location"] else []
                    for name, pin in design.pins.items() if pin["use"] == "SIGNAL"}
        wrong = []
        for name, shapes in sorted(pins.items()):
            if not shapes:
                wrong.append(f"{name} is not placed")
                continue
            for layer, (x, y) in shapes:
                edge = "west" if abs(x - x1) < 1 else "east" if abs(x - x2) < 1 else "south" if abs(y - y1) < 1 else "north" if abs(y - y2) < 1 else "inside"
                direction = self.lef.directions.get(layer)
                if name.startswith("page_"):
                    wanted = edge == "west" and y >= page_top and direction == "HORIZONTAL"
                    rule = f"west, above the page store (y >= {page_top:.1f}), horizontal layer"
                elif name.startswith("chunk_"):
                    wanted = edge == "east" and band[0] <= y <= band[1] and direction == "HORIZONTAL"
                    rule = f"east, in the band y {band[0]:.1f} to {band[1]:.1f}, horizontal layer"
                elif any(re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0]) for pattern in SOUTH_PORTS):
                    wanted = edge == "south" and south_span[0] <= x <= south_span[1] and direction == "VERTICAL"
                    rule = f"south, x {south_span[0]:.1f} to {south_span[1]:.1f}, vertical layer"
                else:
                    wanted = False
                    rule = "a side of its own"
                if not wanted:
                    wrong.append(f"{name} on the {edge} edge at ({x:.2f}, {y:.2f}) on {layer}, wanted {rule}")
                    break
        counted = len(pins)
        source = " of the abstract" if self.abstract else ""
        self.result("pins", not wrong and counted > 0, f"{counted - len(wrong)} of {counted} pins{source} on their side" + (f"; {wrong[0]}" if wrong else ""))

    def check_layers(self):
        if not self.need("layers", config=self.config, lef=self.lef.order):
            return
        order = self.lef.order
        low, high = order.index(SIGNAL_LAYERS[0]), order.index(SIGNAL_LAYERS[1])
        problems = []
        for key, wanted in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[1])):
            if self.config.get(key) != wanted:
                problems.append(f"{key} is {self.config.get(key)}, wanted {wanted}")
        for key, direction in (("IO_PLACER_H", "HORIZONTAL"), ("IO_PLACER_V", "VERTICAL")):
            for layer in self.config.get(key, "").split():
                if layer not in order or not low <= order.index(layer) <= high or self.lef.directions.get(layer) != direction:
                    problems.append(f"{key} names {layer}")
        design = self.layout()
        if design:
            for name, pin in design.pins.items():
                if pin["use"] == "SIGNAL" and pin["layer"] and not low <= order.index(pin["layer"]) <= high:
                    problems.append(f"pin {name} on {pin['layer']}")
            for layer in design.routed_layers:
                if layer in order and not low <= order.index(layer) <= high:
                    problems.append(f"signal wires on {layer}")
        self.result("layers", not problems, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}" + (f"; {problems[0]}" if problems else ""))

    def check_m7(self):
        design = self.layout()
        if not self.need("m7", layout=design, lef=self.lef.widths):
            return
        core = design.core(self.lef)
        stripes = sorted((box for layer, box in design.blockages if layer == "M7"), key=lambda box: box[0])
        tracks = [x for x in design.tracks.get("M7", []) if core[0] <= x <= core[2]]
        if not stripes or not tracks:
            self.result("m7", False, f"{len(stripes)} M7 blockages and {len(tracks)} M7 tracks over the core")
            return
        half = self.lef.widths.get("M7", 0.032) / 2
        free = sum(1 for x in tracks if any(box[0] - 1e-6 <= x - half and x + half <= box[2] + 1e-6 for box in stripes))
        full_height = all(box[1] <= design.die[1] + 1e-6 and box[3] >= design.die[3] - 1e-6 for box in stripes)
        centres = [(box[0] + box[2]) / 2 for box in stripes]
        gaps = [b - a for a, b in zip(centres, centres[1:])]
        pitch = design.tracks["M7"][1] - design.tracks["M7"][0]
        even = not gaps or max(gaps) - min(gaps) <= pitch + 1e-6
        spread = stripes[0][0] - core[0] < max(gaps or [0]) and core[2] - stripes[-1][2] < max(gaps or [0])
        share = 100.0 * free / len(tracks)
        self.result("m7", free * 3 >= len(tracks) and full_height and even and spread,
                    f"{len(stripes)} stripes keep {free} of {len(tracks)} M7 tracks over the core ({share:.1f} %, a third wanted)"
                    + ("" if full_height else "; a stripe stops short of the die edge")
                    + ("" if even else f"; pitches from {min(gaps):.3f} to {max(gaps):.3f} um")
                    + ("" if spread else "; the stripes do not span the core"))

    def check_vt(self):
        design = self.placed
        if not self.need("vt", placed=design):
            return
        counts = {}
        for name, (master, location) in design.components.items():
            if PHYSICAL_ONLY.match(master) or self.lef.classes.get(master) == "BLOCK":
                continue
            flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            key = flavour.group(1) if flavour else "other"
            counts[key] = counts.get(key, 0) + 1
        total = sum(counts.values())
        share = 100.0 * counts.get("SL", 0) / total if total else 100.0
        self.result("vt", share <= SLVT_SHARE_PCT, f"SLVT {share:.1f} % of {total} instances (at most {SLVT_SHARE_PCT:g} %), {counts}")

    def check_chains(self):
        if not self.need("chains", chains=self.chains):
            return
        chains = {}
        with open(self.chains) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                chain, clock, position, flop = line.split()
                chains.setdefault(int(chain), []).append((int(position), clock, flop))
        problems = []
        if sorted(chains) != list(range(CORE_CHAINS + 1)):
            problems.append(f"chains {sorted(chains)}, wanted 0 to {CORE_CHAINS}")
        lengths = {}
        for chain, entries in sorted(chains.items()):
            entries.sort()
            clocks = {clock for position, clock, flop in entries}
            wanted = "reg_clk" if chain == CORE_CHAINS else "core_clk"
            if clocks != {wanted}:
                problems.append(f"chain {chain} on {sorted(clocks)}, wanted {wanted}")
            if [position for position, clock, flop in entries] != list(range(len(entries))):
                problems.append(f"chain {chain} has gaps in its positions")
            flops = [flop for position, clock, flop in entries]
            lengths[chain] = len(flops)
            stages = [SYNC_STAGE.match(flop.replace("\\", "")) for flop in flops]
            if stages and stages[-1]:
                problems.append(f"chain {chain} ends on synchroniser stage {flops[-1]}")
            for index, stage in enumerate(stages):
                if stage and stage.group(2) == "1":
                    after = stages[index + 1] if index + 1 < len(stages) else None
                    if not after or after.group(2) != "2" or after.group(1) != stage.group(1):
                        problems.append(f"chain {chain}: {flops[index]} is not followed by its second stage")
        core_lengths = [lengths[chain] for chain in range(CORE_CHAINS) if chain in lengths]
        if core_lengths and max(core_lengths) - min(core_lengths) > 2:
            problems.append(f"core_clk chains from {min(core_lengths)} to {max(core_lengths)} flops")
        if self.placed:
            problems.extend(self.chain_wiring(chains))
        detail = f"{len(chains)} chains, core_clk {min(core_lengths or [0])} to {max(core_lengths or [0])} flops, reg_clk {lengths.get(CORE_CHAINS, 0)}"
        self.result("chains", not problems, detail + (f"; {problems[0]} ({len(problems)} problems)" if problems else ""))

    def chain_wiring(self, chains):
        design = self.placed
        driver = {}
        pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = (inst, pin)
                elif pin in self.lef.outputs.get(design.components.get(inst, ("",))[0], ()):
                    driver[net] = (inst, pin)

        # through buffers and inverter pairs, which repair puts on long nets
        def source(net):
            inverted = False
            for step in range(64):
                origin = driver.get(net)
                if not origin or origin[0] == "PIN":
                    break
                master = design.components.get(origin[0], ("",))[0]
                if not BUFFER.match(master):
                    break
                inverted ^= "INV" in master
                net = pin_net.get((origin[0], "A"))
            return None if inverted else origin

        problems = []
        chained = set()
        for chain, entries in sorted(chains.items()):
            flops = [flop for position, clock, flop in entries]
            chained.update(flops)
            previous = ("PIN", f"scan_in[{chain}]")
            for flop in flops:
                if flop not in design.components:
                    problems.append(f"chain {chain}: {flop} is not in the layout")
                    break
                if source(pin_net.get((flop, "SI"))) != previous:
                    problems.append(f"chain {chain}: {flop}/SI is driven from {source(pin_net.get((flop, 'SI')))}, wanted {previous}")
                    break
                if source(pin_net.get((flop, "SE"))) != ("PIN", "scan_en"):
                    problems.append(f"chain {chain}: {flop}/SE is not on scan_en")
                    break
                previous = (flop, "QN")
            origin = source(design.pins.get(f"scan_out[{chain}]", {}).get("net"))
            if origin != previous:
                problems.append(f"scan_out[{chain}] is driven from {origin}, wanted {previous}")
        enables = [sum(1 for inst, pin in connections if pin == "SE") for connections in design.nets.values()]
        if max(enables or [0]) > SCAN_ENABLE_FANOUT:
            problems.append(f"a scan_en net drives {max(enables)} scan enables, at most {SCAN_ENABLE_FANOUT} wanted from its buffer tree")
        # a spare flop that a metal-only change puts to use is chained too, as the spare check decides
        all_flops = {name for name, (master, location) in design.components.items() if master.startswith("SDFH")}
        scan_flops = {name for name in all_flops if not name.startswith(SPARE_PREFIX)}
        if not scan_flops <= chained or not chained <= all_flops:
            problems.append(f"{len(scan_flops - chained)} scan flops on no chain, {len(chained - all_flops)} chained names not scan flops")
        return problems

    def check_settings(self):
        if not self.need("settings", config=self.config):
            return
        problems = []
        cores = re.sub(r"[^0-9]", "", self.config.get("NUM_CORES", ""))
        if not cores or int(cores) > 4:
            problems.append(f"NUM_CORES is '{self.config.get('NUM_CORES')}', at most 4 wanted")
        if self.config.get("CORNERS", "").split() != ["slow", "fast"]:
            problems.append(f"CORNERS is '{self.config.get('CORNERS')}', slow fast wanted")
        if self.config.get("GPL_TIMING_DRIVEN") != "1":
            problems.append("global placement is not timing-driven")
        self.result("settings", not problems, "threads, corners and timing-driven placement" + (f"; {problems[0]}" if problems else ""))

    def run(self, only):
        for name in only:
            getattr(self, f"check_{name}")()
        print(f"check_floorplan: {'FAIL' if self.failures else 'PASS'} ({self.failures} failed)")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", help="folder of the technology, cell and macro LEF files")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--floorplan", help="DEF after the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--chains", help="scan chain listing of the stitching step")
    parser.add_argument("--abstract", help="abstract LEF whose pins the pins check takes instead of the DEF's")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run only these checks")
    args = parser.parse_args()
    return Checker(args).run(args.only or CHECKS)


if __name__ == "__main__":
    sys.exit(main())
