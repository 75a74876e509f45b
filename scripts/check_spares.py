#!/usr/bin/env python3
"""Check the spare cells of a layout of the spare-cell base against its spare plan, and those of a
metal-only change on the base against its assignment as well."""

import argparse
import glob
import json
import os
import re
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_config  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_CELL = re.compile(r"^(BUF|CKINV|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
REASONS = ("grid", "reach", "register file")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
CLOCK_PIN = "CLK"
SCAN_PINS = ("SI", "SE")
TRACE_DEPTH = 64
# Legalization of the first placed base moved no spare further than 4.6 um from its cluster's point
# (instance origin to point), so twice that is the bound.
PLACEMENT_BOUND_UM = 10.0

# assignment roles, with the direction of the spare pin that each one takes
Connection = namedtuple("Connection", "line instance pin net was role note")
SPARE_ROLES = {"input": "INPUT", "internal": "INPUT", "output": "OUTPUT", "scan_in": "INPUT", "scan_enable": "INPUT"}
BASE_ROLES = ("sink", "scan_out")


def plain(name):
    return name.replace("\\", "")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def place(component):
    _, status, location = component
    if not location:
        return status or "no place"
    return f"({location[0]:.3f}, {location[1]:.3f}) {location[2]}"


def listing(items, limit=4):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def read_assignment(path):
    """The pin connections of a metal-only change, one a row, with the rows that cannot be read."""
    rows = []
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != len(Connection._fields) - 1 or not all(fields[index] for index in (0, 1, 2))
                    or (fields[4] not in SPARE_ROLES and fields[4] not in BASE_ROLES)):
                problems.append(f"line {number} of {path}: cannot read '{line.strip()}'")
                continue
            rows.append(Connection(number, *fields))
    return rows, problems


def read_lef_pins(lef_dir):
    """Signal pins of every LEF macro of a folder, with their directions."""
    pins = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = pin = direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and pin is None and words[0] == "PIN" and len(words) == 2:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        pins[macro][pin] = direction
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return pins


class Layout:
    """Components and net connections of a DEF, read statement by statement.

    Every statement of COMPONENTS and NETS must be understood, and a statement that is not is a
    problem of the DEF, whether or not it names a spare. Routing is not read."""

    def __init__(self, path, prefix):
        self.path = path
        self.prefix = prefix
        self.problems = []
        self.design = None
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            self.problems.append(str(error))
            return
        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = match.group(1) if match else None
        match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not match:
            self.problems.append("no UNITS DISTANCE MICRONS")
            return
        self.units = int(match.group(1))
        for name, reader in (("COMPONENTS", self.read_component), ("NETS", self.read_net)):
            statements = self.section(text, name)
            if statements is None:
                continue
            for statement in statements:
                if statement.strip():
                    reader(statement)

    def problem(self, statement, reason):
        words = statement.split()
        self.problems.append(f"{reason}: '{' '.join(words[:8])}{' ...' if len(words) > 8 else ''}'")

    def section(self, text, name):
        start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
        if not start:
            self.problems.append(f"no {name} section")
            return None
        end = re.compile(rf"^\s*END\s+{name}\s*$", re.M).search(text, start.end())
        if not end:
            self.problems.append(f"{name} does not end")
            return None
        statements = text[start.end():end.start()].split(";")
        count = sum(1 for statement in statements if statement.strip())
        if count != int(start.group(1)):
            self.problems.append(f"{name} declares {start.group(1)} entries and holds {count}")
        return statements

    def read_component(self, statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[1] in ("+", "(") or words[2] in ("+", "("):
            self.problem(statement, "cannot read component")
            return
        name, master = words[1], words[2]
        spare = plain(name).startswith(self.prefix)
        status = location = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.problem(statement, "cannot read component")
                return
            keyword = words[index + 1]
            index += 2
            if keyword in PLACEMENTS:
                fields = words[index:index + 5]
                if (len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", fields[1]) or not re.fullmatch(r"-?\d+", fields[2])
                        or status):
                    self.problem(statement, "cannot read the placement of component")
                    return
                status = keyword
                location = (int(fields[1]) / self.units, int(fields[2]) / self.units, fields[4])
                index += 5
            elif keyword == "UNPLACED" and not status:
                status = keyword
            elif keyword == "SOURCE" and index < len(words) and words[index] != "+":
                index += 1
            elif not spare and keyword in ("WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "GENERATE",
                                           "FOREIGN", "PROPERTY", "MASKSHIFT"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.problem(statement, f"cannot read + {keyword} of component")
                return
        if name in self.components:
            self.problem(statement, "component again")
            return
        self.components[name] = (master, status, location)

    def read_net(self, statement):
        # the connections stand ahead of the first option, and routing follows the options
        head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
            self.problem(statement, "cannot read net")
            return
        name = words[1]
        connections = []
        for index in range(2, len(words), 4):
            group = words[index:index + 4]
            if group[0] != "(" or group[3] != ")" or "(" in group[1:3] or ")" in group[1:3] or group[1] == "*":
                self.problem(statement, "cannot read the connections of net")
                return
            connections.append((group[1], group[2]))
        if name in self.nets:
            self.problem(statement, "net again")
            return
        self.nets[name] = connections
        for connection in connections:
            if connection in self.pin_net:
                self.problem(statement, f"pin {connection[0]}/{connection[1]} on a second net")
            self.pin_net[connection] = name


class Netlist:
    """Instances of a flat Verilog netlist's top module.

    Every statement that holds an identifier starting with the spare prefix must be a declaration or
    an instance with named connections of plain nets, and any other is a problem. Other statements
    are only counted for the nets that they name."""

    TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                       re.S)
    DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}

    def __init__(self, path, top, prefix):
        self.path = path
        self.prefix = prefix
        self.problems = []
        self.instances = {}
        self.ports = set()
        self.uses = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            self.problems.append(str(error))
            return
        tokens = [token for token in self.TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        found = False
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                self.problems.append(f"cannot read '{tokens[index]}' outside a module")
                return
            name = tokens[index + 1] if index + 1 < len(tokens) else ""
            statements, index = self.statements(tokens, index)
            if statements is None:
                self.problems.append(f"module {name} does not end")
                return
            if plain(name) == top:
                found = True
                self.read_module(statements)
            elif any(self.spare(statement) for statement in statements):
                self.problems.append(f"module {name} names spares, and only the top module {top} is read")
        if not found:
            self.problems.append(f"no module {top}")

    @staticmethod
    def statements(tokens, index):
        statements = []
        current = []
        for position in range(index, len(tokens)):
            token = tokens[position]
            if token == "endmodule":
                if current:
                    statements.append(current)
                return statements, position + 1
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        return None, len(tokens)

    def spare(self, statement):
        return any(plain(token).startswith(self.prefix) for token in statement)

    def problem(self, statement, reason):
        self.problems.append(f"{reason}: '{' '.join(statement[:10])}{' ...' if len(statement) > 10 else ''}'")

    def read_module(self, statements):
        header = statements[0]
        if self.spare(header):
            self.problem(header, "a spare name among the ports")
        for statement in statements[1:]:
            if not statement:
                continue
            if statement[0] in self.DECLARATIONS:
                names = self.declaration(statement)
                if names is None:
                    if self.spare(statement):
                        self.problem(statement, "cannot read declaration")
                    continue
                if statement[0] in ("input", "output", "inout"):
                    self.ports.update(names)
                continue
            instance = self.instance(statement)
            if instance is None:
                if self.spare(statement):
                    self.problem(statement, "cannot read statement")
                else:
                    self.count(statement)
                continue
            master, name, connections = instance
            if name in self.instances:
                self.problem(statement, "instance again")
                continue
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if net is not None:
                    self.uses[net] = self.uses.get(net, 0) + 1

    def count(self, statement):
        for token in statement:
            if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
                name = plain(token)
                self.uses[name] = self.uses.get(name, 0) + 1

    @staticmethod
    def declaration(statement):
        words = statement[1:]
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                return None
            words = words[5:]
        names = words[0::2]
        if not names or any(separator != "," for separator in words[1::2]):
            return None
        if any(not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", name) for name in names):
            return None
        return [plain(name) for name in names]

    @staticmethod
    def instance(statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            return None
        master, name = statement[0], statement[1]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", master) or not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", name):
            return None
        body = statement[3:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index:index + 1] != ["."] or index + 3 >= len(body) or body[index + 2] != "(":
                return None
            pin = body[index + 1]
            close = index + 3
            while close < len(body) and body[close] != ")":
                close += 1
            if close >= len(body):
                return None
            expression = body[index + 3:close]
            if not expression:
                net = None
            elif len(expression) == 1 and re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", expression[0]):
                net = plain(expression[0])
            elif (len(expression) == 4 and expression[1] == "[" and expression[3] == "]"
                  and expression[2].isdigit()):
                net = f"{plain(expression[0])}[{expression[2]}]"
            else:
                return None
            if pin in connections:
                return None
            connections[pin] = net
            index = close + 1
            if index < len(body):
                if body[index] != ",":
                    return None
                index += 1
        return master, plain(name), connections


class Checker:
    def __init__(self, args):
        self.args = args
        self.failures = 0
        self.config = read_config(args.config)
        self.prefix = self.config.get("SPARE_PREFIX", "")
        with open(args.plan) as handle:
            self.plan = json.load(handle)
        self.lef = read_lef_pins(args.lef_dir)
        self.design = Layout(args.def_file, self.prefix)
        self.clusters = self.plan.get("clusters", [])
        self.expected = {}
        self.cluster_of = {}
        tie = self.plan.get("tie", [None, None])
        for cluster in self.clusters:
            name = cluster["name"]
            self.expected[f"{name}_tie"] = tie[0]
            self.cluster_of[f"{name}_tie"] = cluster
            for master, count in cluster.get("cells", []):
                function = master.split("_")[0].lower()
                for index in range(count):
                    self.expected[f"{name}_{function}_{index}"] = master
                    self.cluster_of[f"{name}_{function}_{index}"] = cluster

        # assignment of a used base, by plain names
        self.rows, self.assignment_problems = read_assignment(args.assignment) if args.assignment else ([], [])
        self.assigned = {(row.instance, row.pin): row.net for row in self.rows if row.role in SPARE_ROLES}
        self.instance_names = {plain(name): name for name in self.design.components}
        self.net_names = {plain(name): name for name in self.design.nets}

    def result(self, name, passed, detail, problems=()):
        problems = list(problems)
        if problems:
            passed = False
            detail += f"; {len(problems)} problem{'s' if len(problems) > 1 else ''}: {listing(problems)}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def spares(self):
        """The planned spares that the DEF holds with the planned master, without the tie cells."""
        for name, master in sorted(self.expected.items()):
            found = self.design.components.get(name)
            if found and found[0] == master and not name.endswith("_tie"):
                yield name, master, self.cluster_of[name]

    def inputs(self, master):
        return sorted(pin for pin, direction in self.lef.get(master, {}).items() if direction == "INPUT")

    def outputs(self, master):
        return sorted(pin for pin, direction in self.lef.get(master, {}).items() if direction == "OUTPUT")

    def clocked(self, master, pin):
        return pin == CLOCK_PIN and REGISTER.match(master) is not None

    def net_of(self, instance, pin):
        net = self.design.pin_net.get((self.instance_names.get(instance, instance), pin))
        return None if net is None else plain(net)

    def used_flops(self):
        return sorted({instance for instance, _ in self.assigned if REGISTER.match(self.expected.get(instance, ""))})

    def scan_flops(self):
        """Each spare flop that the assignment puts on a chain, with the flop that follows it."""
        outputs = {row.net: row.instance for row in self.rows if row.role == "output"}
        behind = {outputs.get(row.net): row.instance for row in self.rows if row.role == "scan_out"}
        return {row.instance: behind.get(row.instance) for row in self.rows if row.role == "scan_in"}

    def check_read(self):
        design = self.design
        self.result("read", not design.problems and bool(design.components),
                    f"{self.args.def_file}: {len(design.components)} components, {len(design.nets)} nets",
                    design.problems)

    def check_plan(self):
        config = self.config
        problems = []
        def contents(name):
            cells = []
            for entry in config.get(name, "").split():
                master, _, count = entry.rpartition(":")
                cells.append([master, int(count) if count.isdigit() else count])
            return cells
        cluster = contents("SPARE_CLUSTER")
        cluster_full = contents("SPARE_CLUSTER_FULL")
        wanted = {
            "prefix": config.get("SPARE_PREFIX"),
            "cluster": cluster,
            "cluster_full": cluster_full,
            "tie": config.get("SPARE_TIE_CELL", "").split(),
            "reach_um": float(config.get("SPARE_REACH_UM", "nan")),
            "full_unit": config.get("SPARE_FULL_UNIT"),
            "full_clusters": int(config.get("SPARE_FULL_CLUSTERS", "-1")),
        }
        for key, value in wanted.items():
            if self.plan.get(key) != value:
                problems.append(f"{key} is {self.plan.get(key)} in the plan and {value} in the settings")
        if not self.prefix:
            problems.append("the settings give no SPARE_PREFIX")
        port_unit, _, port_clock = config.get("SPARE_PORT_CLOCK", "").partition(" ")
        clocks = {config.get("SPARE_CLOCK"), port_clock.strip()}
        for index, entry in enumerate(self.clusters):
            if entry.get("name") != f"{self.prefix}c{index:02d}":
                problems.append(f"cluster {index} is named {entry.get('name')}")
            if entry.get("reason") not in REASONS:
                problems.append(f"{entry.get('name')} placed for '{entry.get('reason')}'")
            if entry.get("clock") not in clocks:
                problems.append(f"{entry.get('name')} on clock '{entry.get('clock')}'")
            if not isinstance(entry.get("x"), (int, float)) or not isinstance(entry.get("y"), (int, float)):
                problems.append(f"{entry.get('name')} has no point")
            region_cells = cluster_full if entry.get("reason") == "register file" else cluster
            if entry.get("cells") != region_cells or not region_cells:
                problems.append(f"{entry.get('name')} holds {entry.get('cells')}, its region's settings {region_cells}")
        on_port = [entry["name"] for entry in self.clusters if entry.get("clock") == port_clock.strip()]
        if len(on_port) != 1:
            problems.append(f"{len(on_port)} clusters on {port_clock.strip() or 'the register port clock'}, one wanted")
        unknown = sorted({master for master in self.expected.values() if master not in self.lef})
        if unknown:
            problems.append(f"no LEF for {listing(unknown)}")
        per = sum(count for master, count in cluster if isinstance(count, int))
        per_full = sum(count for master, count in cluster_full if isinstance(count, int))
        self.result("plan", bool(self.clusters), f"{len(self.clusters)} clusters of {per} spares (register file "
                    f"{per_full}) and a tie cell, "
                    f"reach {wanted['reach_um']:g} um, {wanted['full_clusters']} clusters in reach of "
                    f"{wanted['full_unit']}, as {self.args.config} gives", problems)

    def check_assignment(self):
        problems = list(self.assignment_problems)
        lines = {}
        pins_of = {}
        spares = {}
        spare_pins = base = 0
        for row in self.rows:
            key = (row.instance, row.pin)
            if key in lines:
                problems.append(f"{row.instance}/{row.pin} on lines {lines[key]} and {row.line}")
                continue
            lines[key] = row.line
            pins_of.setdefault(row.net, set()).add(key)
            if row.role in SPARE_ROLES:
                master = self.expected.get(row.instance)
                if master is None or row.instance.endswith("_tie"):
                    problems.append(f"{row.instance} of line {row.line} is not a planned spare")
                    continue
                direction = self.lef.get(master, {}).get(row.pin)
                if (direction != SPARE_ROLES[row.role] or self.clocked(master, row.pin)
                        or (row.role.startswith("scan_") and row.pin not in SCAN_PINS)):
                    problems.append(f"{row.instance}/{row.pin} of {master} cannot take the role {row.role}")
                    continue
                was = f"{self.cluster_of[row.instance]['name']}_tie0" if direction == "INPUT" else ""
                if row.was != was:
                    problems.append(f"line {row.line} takes {row.instance}/{row.pin} off {row.was or 'no net'}, "
                                    f"and it is on {was or 'no net'} in the base")
                spares[row.instance] = master
                spare_pins += 1
            elif row.instance.startswith(self.prefix):
                problems.append(f"{row.instance} of line {row.line} is a spare, role {row.role}")
                continue
            elif row.instance not in self.instance_names:
                problems.append(f"{row.instance} of line {row.line} is not in the DEF")
                continue
            else:
                base += 1
            found = self.net_of(row.instance, row.pin)
            if found != row.net:
                problems.append(f"{row.instance}/{row.pin} is on {found or 'no net'}, {row.net} assigned")

        # a new net is one that a spare output drives, and the assignment lists every pin of it
        new_nets = sorted({row.net for row in self.rows if row.role == "output"})
        for net in new_nets:
            name = self.net_names.get(net)
            if name is None:
                continue
            others = sorted({(plain(inst), pin) for inst, pin in self.design.nets[name]} - pins_of[net])
            if others:
                pins = listing(f"{inst} {pin}" for inst, pin in others)
                problems.append(f"{net} holds {len(others)} pin{'s' if len(others) > 1 else ''} outside the "
                                f"assignment ({pins})")
        flops = sum(1 for master in spares.values() if REGISTER.match(master))
        self.result("assignment", bool(self.rows), f"{len(self.rows)} rows of {self.args.assignment}, "
                    f"{spare_pins} pins of {len(spares)} spares ({len(spares) - flops} gates, {flops} flops) "
                    f"and {base} pins of base registers on their assigned nets, {len(new_nets)} new nets holding "
                    f"only assigned pins; the other pins of assigned spares are held to the plan, inputs on the "
                    f"tie net, outputs open and {CLOCK_PIN} on the tree", problems)

    def check_count(self):
        components = self.design.components
        present = {name: master for name, (master, status, location) in components.items()
                   if plain(name).startswith(self.prefix)}
        problems = [f"missing {name}" for name in sorted(set(self.expected) - set(present))]
        problems += [f"{name} is not planned" for name in sorted(set(present) - set(self.expected))]
        problems += [f"{name} is {present[name]}, {master} planned" for name, master in sorted(self.expected.items())
                     if name in present and present[name] != master]
        by_master = {}
        by_region = {}
        for name, master, cluster in self.spares():
            by_master[master] = by_master.get(master, 0) + 1
            region = by_region.setdefault(cluster["reason"], [set(), 0])
            region[0].add(cluster["name"])
            region[1] += 1
        ties = sum(1 for name in present if name.endswith("_tie") and name in self.expected)
        masters = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))
        regions = ", ".join(f"{reason} {len(names)} clusters {count} spares"
                            for reason, (names, count) in sorted(by_region.items()))
        planned = sum(1 for name in self.expected if not name.endswith("_tie"))
        self.result("count", True, f"{len(present)} instances named {self.prefix}*: {sum(by_master.values())} of "
                    f"{planned} planned spares and {ties} of {len(self.clusters)} tie cells; by master {masters}; "
                    f"by region {regions}", problems)

    def check_placement(self):
        problems = []
        worst = (0.0, None)
        placed = 0
        for name in sorted(self.expected):
            found = self.design.components.get(name)
            if not found:
                continue
            master, status, location = found
            if status != "FIXED" or not location:
                problems.append(f"{name} is {status or 'unplaced'}, FIXED wanted")
                continue
            cluster = self.cluster_of[name]
            distance = manhattan(location, (cluster["x"], cluster["y"]))
            if distance > PLACEMENT_BOUND_UM:
                problems.append(f"{name} at ({location[0]:.3f}, {location[1]:.3f}) is {distance:.2f} um from "
                                f"{cluster['name']} at ({cluster['x']}, {cluster['y']})")
            if distance > worst[0]:
                worst = (distance, name)
            placed += 1
        self.result("placement", placed > 0, f"{placed} instances FIXED, at most {worst[0]:.2f} um from their "
                    f"cluster's point ({worst[1]}), bound {PLACEMENT_BOUND_UM:g} um", problems)

    def check_reach(self):
        reach = float(self.plan.get("reach_um", "nan"))
        unit = f"{self.plan.get('full_unit')}."
        wanted = int(self.plan.get("full_clusters", 0))
        points = [(cluster["x"], cluster["y"]) for cluster in self.clusters]
        problems = []
        least_core = least_unit = None
        registers = units = 0
        for name, (master, status, location) in sorted(self.design.components.items()):
            if not REGISTER.match(master) or plain(name).startswith(self.prefix):
                continue
            if not location or status == "UNPLACED":
                problems.append(f"register {plain(name)} is not placed")
                continue
            count = sum(1 for point in points if manhattan(location, point) <= reach)
            registers += 1
            if least_core is None or count < least_core[0]:
                least_core = (count, plain(name))
            if count < 1:
                problems.append(f"{plain(name)} has no cluster within {reach:g} um")
            if plain(name).startswith(unit):
                units += 1
                if least_unit is None or count < least_unit[0]:
                    least_unit = (count, plain(name))
                if count < wanted:
                    problems.append(f"{plain(name)} has {count} clusters within {reach:g} um, {wanted} wanted")
        if not registers or not units:
            problems.append(f"{registers} registers, {units} of {unit[:-1]}")
        core_text = f"{least_core[0]} ({least_core[1]})" if least_core else "none"
        unit_text = f"{least_unit[0]} ({least_unit[1]})" if least_unit else "none"
        self.result("reach", True, f"least clusters within {reach:g} um: {core_text} of {registers} registers, "
                    f"{unit_text} of {units} registers of {unit[:-1]}, {wanted} wanted", problems)

    def check_ties(self):
        design = self.design
        tie_master, tie_pin = (self.plan.get("tie") or [None, None])[:2]
        problems = []
        inputs = moved = 0
        for cluster in self.clusters:
            name = cluster["name"]
            tie, net = f"{name}_tie", f"{name}_tie0"
            members = {spare: master for spare, master, owner in self.spares() if owner is cluster}
            if design.pin_net.get((tie, tie_pin)) != net:
                problems.append(f"{tie}/{tie_pin} is on {design.pin_net.get((tie, tie_pin), 'no net')}, {net} wanted")
            if net not in design.nets:
                problems.append(f"no net {net}")
                continue
            for inst, pin in design.nets[net]:
                if (inst, pin) == (tie, tie_pin):
                    continue
                master = members.get(inst)
                if master is None or pin not in self.inputs(master) or self.clocked(master, pin):
                    problems.append(f"{net} reaches {plain(inst)}/{pin}")
                elif self.assigned.get((inst, pin), net) != net:
                    problems.append(f"{net} reaches {inst}/{pin}, which is assigned to {self.assigned[(inst, pin)]}")
            for spare, master in members.items():
                for pin in self.inputs(master):
                    if self.clocked(master, pin):
                        continue
                    if self.assigned.get((spare, pin), net) != net:
                        moved += 1
                        continue
                    inputs += 1
                    if design.pin_net.get((spare, pin)) != net:
                        problems.append(f"{spare}/{pin} is on {design.pin_net.get((spare, pin), 'no net')}, {net} wanted")
        detail = f"{len(self.clusters)} tie nets driven by {tie_master}/{tie_pin}, {inputs} spare inputs checked"
        if self.args.assignment:
            detail = (f"{len(self.clusters)} tie nets driven by {tie_master}/{tie_pin}, holding exactly the {inputs} "
                      f"spare inputs that the assignment leaves on them ({moved} moved off)")
        self.result("ties", inputs > 0, detail, problems)

    def trace(self, net, clock):
        """The cells between a clock pin's net and the clock's port, or the reason that the trace stops."""
        design = self.design
        cells = 0
        for _ in range(TRACE_DEPTH):
            connections = design.nets.get(net)
            if connections is None:
                return None, f"net {net} is missing"
            ports = [pin for inst, pin in connections if inst == "PIN"]
            if clock in ports:
                return cells, None
            if ports:
                return None, f"reaches port {ports[0]}"
            drivers = [(inst, pin) for inst, pin in connections if inst in design.components
                       and self.lef.get(design.components[inst][0], {}).get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, f"net {plain(net)} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            master = design.components[inst][0]
            if CLOCK_CELL.match(master):
                source = "A"
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                source = "CLK"
            else:
                return None, f"net {plain(net)} is driven by {master} {plain(inst)}/{pin}"
            net = design.pin_net.get((inst, source))
            if net is None:
                return None, f"{plain(inst)}/{source} is open"
            cells += 1
        return None, f"more than {TRACE_DEPTH} cells from {clock}"

    def check_clock(self):
        problems = []
        clocks = {}
        deepest = 0
        for name, master, cluster in self.spares():
            if CLOCK_PIN not in self.inputs(master) or not REGISTER.match(master):
                continue
            net = self.design.pin_net.get((name, CLOCK_PIN))
            if net is None:
                problems.append(f"{name}/{CLOCK_PIN} is open")
                continue
            cells, reason = self.trace(net, cluster["clock"])
            if reason:
                problems.append(f"{name}/{CLOCK_PIN} on {plain(net)}, not traced to {cluster['clock']}: {reason}")
                continue
            clocks[cluster["clock"]] = clocks.get(cluster["clock"], 0) + 1
            deepest = max(deepest, cells)
        flops = ", ".join(f"{count} from {clock}" for clock, count in sorted(clocks.items()))
        detail = f"spare flops traced to their planned clock: {flops or 'none'}, through at most {deepest} clock cells"
        if self.args.assignment:
            detail += f", the assigned {listing(self.used_flops()) or 'none'} among them"
        self.result("clock", bool(clocks), detail, problems)

    def check_outputs(self):
        design = self.design
        problems = []
        pins = loaded = assigned = 0
        for name, master, cluster in self.spares():
            for pin in self.outputs(master):
                if (name, pin) in self.assigned:
                    assigned += 1
                    continue
                pins += 1
                net = design.pin_net.get((name, pin))
                if net is None:
                    continue
                others = [connection for connection in design.nets[net] if connection != (name, pin)]
                # in a used base a free output must be on no net at all, not even one of its own
                if self.args.assignment and not others:
                    loaded += 1
                    problems.append(f"{name} {pin} on {plain(net)}, a net of its own")
                elif others:
                    loaded += 1
                    problems.append(f"{name} {pin} on {plain(net)} with {len(others)} other pins "
                                    f"({listing(f'{plain(inst)} {other}' for inst, other in others)})")
        detail = f"{pins - loaded} of {pins} spare outputs open"
        if self.args.assignment:
            detail = f"{pins - loaded} of {pins} spare outputs outside the assignment open, {assigned} assigned"
        self.result("outputs", pins > 0, detail, problems)

    def check_scan(self):
        design = self.design
        problems = []
        detail = []
        scanned = self.scan_flops()
        if self.args.chains:
            flops = []
            chains = set()
            positions = {}
            try:
                with open(self.args.chains) as handle:
                    for number, line in enumerate(handle, 1):
                        if line.startswith("#") or not line.strip():
                            continue
                        words = line.split()
                        if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                            problems.append(f"line {number} of {self.args.chains}: cannot read '{line.strip()}'")
                            continue
                        chains.add(words[0])
                        flops.append(plain(words[3]))
                        positions[plain(words[3])] = (words[0], int(words[2]))
            except OSError as error:
                problems.append(str(error))
            chained = sorted(flop for flop in flops if flop.startswith(self.prefix))
            if self.args.assignment:
                problems += [f"{flop} on a chain and not assigned to one" for flop in chained if flop not in scanned]
                problems += [f"{flop} assigned to a chain and not on one" for flop in sorted(scanned)
                             if flop not in positions]
                for flop, behind in sorted(scanned.items()):
                    if flop in positions and behind:
                        chain, position = positions[flop]
                        if positions.get(behind) != (chain, position + 1):
                            problems.append(f"{behind} does not follow {flop} in {self.args.chains}")
            else:
                problems += [f"{flop} on a chain" for flop in chained]
            if not flops:
                problems.append(f"no flops in {self.args.chains}")
            detail.append(f"{len(chained)} spare flops among the {len(flops)} flops of {len(chains)} chains "
                          f"in {self.args.chains}")

        # a used spare flop takes both scan pins and hands its output to the flop behind it
        used = self.used_flops()
        for flop in used:
            missing = [pin for pin in SCAN_PINS if (flop, pin) not in self.assigned]
            if missing:
                problems.append(f"{flop} is assigned with {' and '.join(missing)} left on its tie net")
            if scanned.get(flop) is None:
                problems.append(f"{flop} is assigned and no flop follows it on a chain")
        flops = 0
        for name, master, cluster in self.spares():
            if not all(pin in self.inputs(master) for pin in SCAN_PINS):
                continue
            flops += 1
            net = f"{cluster['name']}_tie0"
            for pin in SCAN_PINS:
                if (name, pin) in self.assigned:
                    continue
                if design.pin_net.get((name, pin)) != net:
                    problems.append(f"{name}/{pin} is on {design.pin_net.get((name, pin), 'no net')}, {net} wanted")
        if self.args.assignment:
            detail.append(f"{len(scanned)} assigned spare flops on chains in front of the flop that follows them, "
                          f"{' and '.join(SCAN_PINS)} of the other {flops - len(used)} spare flops checked")
        else:
            detail.append(f"{' and '.join(SCAN_PINS)} of {flops} spare flops checked")
        self.result("scan", flops > 0, ", ".join(detail), problems)

    def check_reference(self):
        reference = Layout(self.args.reference, self.prefix)
        problems = [f"{self.args.reference}: {problem}" for problem in reference.problems]

        def spares(design):
            return {name: found for name, found in design.components.items() if plain(name).startswith(self.prefix)}

        ours, theirs = spares(self.design), spares(reference)
        problems += [f"{name} only in {self.args.def_file}" for name in sorted(set(ours) - set(theirs))]
        problems += [f"{name} only in {self.args.reference}" for name in sorted(set(theirs) - set(ours))]
        same = 0
        for name in sorted(set(ours) & set(theirs)):
            if ours[name][0] != theirs[name][0]:
                problems.append(f"{name} is {ours[name][0]} here and {theirs[name][0]} in the reference")
            elif ours[name][2] != theirs[name][2]:
                problems.append(f"{name} at {place(ours[name])} here and {place(theirs[name])} in the reference")
            else:
                same += 1
        self.result("reference", same > 0, f"{same} of {len(ours)} spare and tie instances with the same master, "
                    f"location and orientation as in {self.args.reference}", problems)

    def check_netlist(self):
        netlist = Netlist(self.args.netlist, self.design.design or "", self.prefix)
        problems = list(netlist.problems)
        ours = {name for name in self.design.components if plain(name).startswith(self.prefix)}
        theirs = {name for name in netlist.instances if name.startswith(self.prefix)}
        problems += [f"{name} not in the netlist" for name in sorted(ours - theirs)]
        problems += [f"{name} in the netlist and not in the DEF" for name in sorted(theirs - ours)]
        tie_pin = (self.plan.get("tie") or [None, None])[1]
        checked = ties = 0
        for cluster in self.clusters:
            net = f"{cluster['name']}_tie0"
            tie = f"{cluster['name']}_tie"
            uses = 0
            if tie in netlist.instances:
                master, connections = netlist.instances[tie]
                if master != self.expected[tie] or connections != {tie_pin: net}:
                    problems.append(f"{tie} is {master} {connections}")
                uses += sum(1 for value in connections.values() if value == net)
                ties += 1
            for name, master, owner in self.spares():
                if owner is not cluster or name not in netlist.instances:
                    continue
                found, connections = netlist.instances[name]
                if found != master:
                    problems.append(f"{name} is {found} in the netlist, {master} in the DEF")
                    continue
                unknown = sorted(set(connections) - set(self.lef.get(master, {})))
                if unknown:
                    problems.append(f"{name} has no pins {listing(unknown)}")
                for pin in self.inputs(master):
                    value = connections.get(pin)
                    if self.clocked(master, pin):
                        wanted = plain(self.design.pin_net.get((name, pin)) or "")
                        if value != wanted:
                            problems.append(f"{name}/{pin} on {value} in the netlist, {wanted} in the DEF")
                    elif value != self.assigned.get((name, pin), net):
                        problems.append(f"{name}/{pin} on {value}, {self.assigned.get((name, pin), net)} wanted")
                    elif value == net:
                        uses += 1
                for pin in self.outputs(master):
                    value = connections.get(pin)
                    if (name, pin) in self.assigned:
                        if value != self.assigned[(name, pin)]:
                            problems.append(f"{name} {pin} on {value}, {self.assigned[(name, pin)]} wanted")
                    elif value is not None and (netlist.uses.get(value, 0) > 1 or value in netlist.ports or "[" in value):
                        problems.append(f"{name} {pin} on {value}, which reaches other pins")
                checked += 1
            if netlist.uses.get(net, 0) != uses:
                problems.append(f"{net} is named {netlist.uses.get(net, 0)} times in the netlist, {uses} wanted")
            if net in netlist.ports:
                problems.append(f"{net} is a port")
        registers = [row for row in self.rows if row.role in BASE_ROLES]
        for row in registers:
            value = netlist.instances.get(row.instance, (None, {}))[1].get(row.pin)
            if value != row.net:
                problems.append(f"{row.instance}/{row.pin} on {value} in the netlist, {row.net} assigned")
        if registers:
            checked_registers = f" and {len(registers)} assigned pins of base registers"
        else:
            checked_registers = ""
        self.result("netlist", checked > 0, f"{checked} spares and {ties} tie cells{checked_registers} of "
                    f"{self.args.netlist} checked against the DEF", problems)

    def run(self):
        self.check_read()
        self.check_plan()
        if self.args.assignment:
            self.check_assignment()
        self.check_count()
        self.check_placement()
        self.check_reach()
        self.check_ties()
        self.check_clock()
        self.check_outputs()
        self.check_scan()
        if self.args.reference:
            self.check_reference()
        if self.args.netlist:
            self.check_netlist()
        print(f"check_spares: {'FAIL' if self.failures else 'PASS'} ({self.failures} failed)")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the base's flow settings file")
    parser.add_argument("--plan", required=True, help="the spare plan JSON of scripts/spare_plan.py")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF to check")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell LEF files")
    parser.add_argument("--netlist", help="the Verilog netlist of the DEF")
    parser.add_argument("--chains", help="scan chain listing of the stitching step")
    parser.add_argument("--reference", help="the placed DEF, whose spares the DEF must keep in place")
    parser.add_argument("--assignment", help="the pin connections of a metal-only change that uses the spares")
    args = parser.parse_args()
    if args.assignment and not args.chains:
        print("check_spares: FAIL, --assignment needs --chains, which must hold the assigned spare flops")
        return 1
    missing = [path for path in (args.config, args.plan, args.def_file, args.netlist, args.chains, args.reference,
                                 args.assignment) if path and not os.path.isfile(path)]
    if not os.path.isdir(args.lef_dir):
        missing.append(args.lef_dir)
    if missing:
        print(f"check_spares: FAIL, {', '.join(missing)} missing")
        return 1
    return Checker(args).run()


if __name__ == "__main__":
    sys.exit(main())
