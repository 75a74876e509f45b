#!/usr/bin/env python3
"""Sign-off power of one level by kind of cell and by unit, from the run's report and instance powers
and the level's final netlist, optionally beside a second level."""

import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE = 0.001
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# kinds of cell, in the tables' order, with the unit table's short headings
KINDS = (
    ("memory_clock", "memories, clock pins", "Memory clock"),
    ("memory_other", "memories, other pins", "Memory other"),
    ("clock_tree", "clock tree", "Tree"),
    ("clock_gate", "clock gates", "Gates"),
    ("register", "registers", "Registers"),
    ("hold", "hold buffers", "Hold"),
    ("port", "port buffers", "Ports"),
    ("logic", "logic", "Logic"),
    ("spare", "spares", "Spares"),
    ("physical", "fill, tap, decap", "Fill"),
)
UNITS = ("u_page_store", "u_column_store", "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_xbar",
         "u_drain", "u_dispatch", "u_ingress", "u_regs", "u_reg_port", "resets", "top")
RESET_UNITS = ("u_core_reset", "u_reg_reset")
UNATTRIBUTED = "unattributed"

MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|memory_clock)")
HOLD_NAME = re.compile(r"^hold\d")
PORT_NAME = re.compile(r"^(input\d|output\d|port_buffer_)")
SPARE_NAME = re.compile(r"^spare_")
NUMBER = re.compile(r"^[+-]?[0-9.]*$")


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    return "resets" if head in RESET_UNITS else head


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"report: {error}")
    except json.JSONDecodeError as error:
        raise Failure(f"report: {path} is not JSON ({error})")
    figures = report.get("figures", {})
    wanted = list(REPORT_FIGURES) + ["period_core_clk_ns"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"report: {path} lacks {', '.join(missing)}")
    return {key: float(figures[key]) for key in wanted}, report.get("name", os.path.basename(os.path.dirname(path)))


def read_instances(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"instances: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Failure(f"instances: {path} line 1: columns {' '.join(header)}, wanted {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                # internal power may be a little negative, as the cells' tables allow, but no other
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) \
                        or min(switching, leakage, total) < 0:
                    raise ValueError("a power that is negative or not finite")
                if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                    raise ValueError(f"total {total} is not internal + switching + leakage")
            except ValueError as error:
                raise Failure(f"instances: {path} line {number} cannot be read ({error}): {line.strip()[:120]}")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"instances: {path} holds no instance")
    return rows


def read_allowance(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Failure(f"limits: {error}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"limits: {path} cannot be read ({error})")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict):
        raise Failure(f"limits: {path} has no [power] macro_mw")
    return {cell: float(value) for cell, value in allowance.items()}


def read_lef_directions(lef_dir):
    directions = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise Failure(f"lef: no LEF in {lef_dir}")
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and pin is None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif pin and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return directions


def read_clock_energy(liberty_dir, cell):
    """Energy of one rise and one fall at a memory's clock pin, in pJ, the largest of its tables."""
    path = os.path.join(liberty_dir, f"{cell}.lib")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"liberty: {error}")
    match = re.search(r"pin\s*\(\s*clk\s*\)\s*\{", text)
    if not match:
        raise Failure(f"liberty: no clk pin in {path}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[match.end():end]
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        tables = re.findall(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", block, re.S)
        if not tables:
            raise Failure(f"liberty: no {edge} at the clk pin in {path}")
        energy += max(float(value) for table in tables for value in table.split(","))
    return energy


class Netlist:
    """Instances and nets of a flat Verilog netlist, with the pins' directions from LEF."""

    TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
    DECLARATIONS = {"input", "output", "inout", "wire"}

    def __init__(self, path, directions):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"netlist: {error}")
        self.path = path
        self.cells = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.buses = {}
        tokens = [token for token in self.TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        if tokens[:1] != ["module"] or "endmodule" not in tokens:
            raise Failure(f"netlist: {path} holds no module")
        statements = []
        current = []
        for token in tokens[tokens.index("module"):tokens.index("endmodule")]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if statement[0] in self.DECLARATIONS:
                self.declaration(statement)
            elif statement[0] == "assign":
                raise Failure(f"netlist: {path} has an assign, which is not read: {' '.join(statement[:8])}")
            else:
                self.instance(statement, directions)
        for name, direction in self.ports.items():
            for bit in self.expand(name):
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))

    def declaration(self, statement):
        words = statement[1:]
        width = None
        if words[:1] == ["["]:
            try:
                close = words.index("]")
                high, low = int(words[1]), int(words[3])
            except (ValueError, IndexError):
                raise Failure(f"netlist: cannot read '{' '.join(statement)}'")
            width = (high, low)
            words = words[close + 1:]
        for name in (plain(word) for word in words if word != ","):
            if width:
                self.buses[name] = width
            if statement[0] != "wire":
                self.ports[name] = statement[0]

    def expand(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def nets(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                index += 1
                continue
            name = plain(token)
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                nets.append(f"{name}[{tokens[index + 2]}]")
                index += 4
                continue
            nets.extend(self.expand(name))
            index += 1
        return nets

    def instance(self, statement, directions):
        if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
            raise Failure(f"netlist: cannot read '{' '.join(statement[:8])}'")
        cell, name = statement[0], plain(statement[1])
        if cell not in directions:
            raise Failure(f"netlist: cell {cell} of {name} is in no LEF")
        self.cells[name] = cell
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                raise Failure(f"netlist: cannot read the connections of {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            direction = directions[cell].get(pin)
            if direction is None:
                raise Failure(f"netlist: {cell} has no pin {pin} ({name})")
            for net in self.nets(body[index + 3:end]):
                if direction == "OUTPUT":
                    self.outputs[name].append((pin, net))
                    self.drivers[net] = (name, pin)
                else:
                    self.inputs[name].append((pin, net))
                    self.loads[net].append((name, pin))
            index = end + 1


def kind_of(name, cell):
    if MACRO.match(cell):
        return "memory"
    if PHYSICAL.match(cell):
        return "physical"
    if SPARE_NAME.match(name):
        return "spare"
    if GATE.match(cell):
        return "clock_gate"
    if REGISTER.match(cell):
        return "register"
    if TREE_NAME.match(name):
        return "clock_tree"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "port"
    return "logic"


class Attribution:
    """Units of the cells of a netlist.

    Registers, clock gates and memories carry their unit in their names. A tree buffer is shared
    among units by the register and memory clock pins that it drives, through buffers and gates. Any
    other cell is shared equally among the units whose registers, gates or memories its output cone
    reaches first, with an output port counting as the unit top. A cone that reaches only spares or
    nothing is unattributed."""

    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.kinds = kinds
        self.units = sorted({unit_of(name) for name, kind in kinds.items()
                             if kind in ("memory", "register", "clock_gate")} - {None},
                            key=lambda unit: (UNITS.index(unit) if unit in UNITS else len(UNITS), unit))
        if "top" not in self.units:
            self.units.append("top")
        self.bit = {unit: 1 << index for index, unit in enumerate(self.units)}
        self.cones = {}
        self.sinks = {}

    def endpoint(self, name):
        return self.kinds.get(name) in ("memory", "register", "clock_gate", "spare")

    def load_mask(self, load):
        name, pin = load
        if name == "port":
            return self.bit["top"]
        if self.endpoint(name):
            unit = unit_of(name)
            return self.bit[unit] if unit else 0
        return None

    def cone(self, start):
        """Units reached first by the output cone of a cell, as a bit mask, without recursion."""
        if start in self.cones:
            return self.cones[start]
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in self.cones:
                continue
            loads = [load for _, net in self.netlist.outputs[name] for load in self.netlist.loads[net]]
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                for load in loads:
                    if self.load_mask(load) is None and load[0] not in self.cones and load[0] not in visiting:
                        stack.append((load[0], False))
                continue
            mask = 0
            for load in loads:
                direct = self.load_mask(load)
                mask |= direct if direct is not None else self.cones.get(load[0], 0)
            self.cones[name] = mask
            visiting.discard(name)
        return self.cones[start]

    def clock_sinks(self, start):
        """Register and memory clock pins per unit below a tree buffer or a clock gate."""
        if start in self.sinks:
            return self.sinks[start]
        order = []
        stack = [start]
        while stack:
            name = stack.pop()
            order.append(name)
            for _, net in self.netlist.outputs[name]:
                for load, pin in self.netlist.loads[net]:
                    if load != "port" and self.kinds.get(load) in ("clock_tree", "clock_gate") and load not in self.sinks \
                            and (self.kinds[load] == "clock_tree" or pin == "CLK"):
                        stack.append(load)
        for name in reversed(order):
            counts = defaultdict(int)
            for _, net in self.netlist.outputs[name]:
                for load, pin in self.netlist.loads[net]:
                    kind = self.kinds.get(load)
                    if kind in ("register", "memory") and pin.upper() == "CLK":
                        counts[unit_of(load)] += 1
                    elif kind in ("clock_tree", "clock_gate") and (kind == "clock_tree" or pin == "CLK"):
                        for unit, count in self.sinks.get(load, {}).items():
                            counts[unit] += count
            self.sinks[name] = dict(counts)
        return self.sinks[start]

    def shares(self, name):
        kind = self.kinds[name]
        if kind in ("memory", "register", "clock_gate"):
            return {unit_of(name): 1.0}
        if kind in ("spare", "physical") or name not in self.netlist.cells:
            return {}
        if kind == "clock_tree":
            counts = self.clock_sinks(name)
            total = sum(counts.values())
            return {unit: count / total for unit, count in counts.items()} if total else {}
        mask = self.cone(name)
        units = [unit for unit in self.units if mask & self.bit[unit]]
        return {unit: 1.0 / len(units) for unit in units}


def breakdown(run, netlist_path, limits_path, lef_dir, liberty_dir, directions=None):
    """Figures, powers by kind and by unit and the checks of one level; powers in mW."""
    figures, level = read_report(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    allowance = read_allowance(limits_path)
    directions = directions or read_lef_directions(lef_dir)
    netlist = Netlist(netlist_path, directions)
    problems = []

    # instance sums against the report
    sums = [sum(row[column] for row in rows) * 1e3 for column in (2, 3, 4, 5)]
    reported = [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"]]
    reported.append(sum(reported))
    for label, found, wanted in zip(("internal", "switching", "leakage", "total"), sums, reported):
        if abs(found - wanted) > TOLERANCE * abs(wanted):
            problems.append(f"sum: the instances' {label} power is {found:.4f} mW, the report's {wanted:.4f} mW "
                            f"({(found - wanted) / wanted * 100:+.2f}%)")

    # instances against the netlist
    listed = {row[0] for row in rows if not PHYSICAL.match(row[1])}
    absent = sorted(listed - set(netlist.cells))
    unlisted = sorted(set(netlist.cells) - listed)
    for label, names in (("in the instance powers but not in the netlist", absent),
                         ("in the netlist but not in the instance powers", unlisted)):
        if names:
            problems.append(f"instances: {len(names)} {label}, first {', '.join(names[:3])}")
    for name, cell, *_ in rows:
        if name in netlist.cells and netlist.cells[name] != cell:
            problems.append(f"instances: {name} is {cell} in the instance powers, {netlist.cells[name]} in the netlist")
            break

    # memories: clock pins at every edge, the rest, and the fixed allowance
    frequency = 1e3 / figures["period_core_clk_ns"]
    memories = []
    allowance_mw = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        if not MACRO.match(cell):
            continue
        if cell not in allowance:
            problems.append(f"allowance: no macro_mw for {cell} in {limits_path}")
            continue
        energy_pj = read_clock_energy(liberty_dir, cell)
        clock_mw = min(internal * 1e3, energy_pj * frequency * 1e-3)
        memories.append({"instance": name, "cell": cell, "internal_mw": internal * 1e3, "clock_mw": clock_mw,
                         "full_rate_mw": energy_pj * frequency * 1e-3, "energy_pj": energy_pj,
                         "other_mw": total * 1e3 - clock_mw, "allowance_mw": allowance[cell]})
        allowance_mw += allowance[cell]
    macro_instances_mw = sum(memory["clock_mw"] + memory["other_mw"] for memory in memories)
    expected = figures["macro_power_mw"] - macro_instances_mw
    if abs(allowance_mw - expected) > TOLERANCE * max(figures["macro_power_mw"], 1e-9):
        problems.append(f"allowance: the macros' allowances add up to {allowance_mw:.4f} mW, but macro_power_mw less "
                        f"the macros' instance power is {expected:.4f} mW")

    # kinds and units
    kinds = {row[0]: kind_of(row[0], row[1]) for row in rows}
    attribution = Attribution(netlist, kinds)
    columns = [key for key, *_ in KINDS]
    by_kind = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in columns}
    by_unit = {unit: defaultdict(float) for unit in attribution.units + [UNATTRIBUTED]}
    clock_share = {memory["instance"]: memory["clock_mw"] for memory in memories}
    for name, cell, internal, switching, leakage, total in rows:
        kind = kinds[name]
        parts = {kind: (internal, switching, leakage)}
        if kind == "memory":
            clock = clock_share.get(name, 0.0) * 1e-3
            parts = {"memory_clock": (clock, 0.0, 0.0), "memory_other": (internal - clock, switching, leakage)}
        shares = attribution.shares(name) if name in netlist.cells else {}
        for part, (i, s, l) in parts.items():
            entry = by_kind[part]
            entry[0] += 1
            entry[1] += i * 1e3
            entry[2] += s * 1e3
            entry[3] += l * 1e3
            entry[4] += (i + s + l) * 1e3
            value = (i + s + l) * 1e3
            if shares:
                for unit, share in shares.items():
                    by_unit[unit][part] += value * share
            else:
                by_unit[UNATTRIBUTED][part] += value

    # nothing may vanish
    kind_total = sum(entry[4] for entry in by_kind.values())
    unit_total = sum(sum(values.values()) for values in by_unit.values())
    for label, found in (("kind", kind_total), ("unit", unit_total)):
        if abs(found - sums[3]) > TOLERANCE * sums[3]:
            problems.append(f"sum: the {label} table adds up to {found:.4f} mW, the instances to {sums[3]:.4f} mW")

    return {"level": level, "run": run, "figures": figures, "instances_mw": sums, "allowance_mw": allowance_mw,
            "memories": memories, "by_kind": by_kind, "by_unit": by_unit, "units": attribution.units + [UNATTRIBUTED],
            "frequency_mhz": frequency, "problems": problems, "netlist": netlist, "kinds": kinds,
            "attribution": attribution, "rows": rows}


def simple_table(title, header, rows, indent="   "):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = indent + "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if NUMBER.match(str(cell)) else str(cell).ljust(width)
                for cell, width in zip(cells, widths)]
        return indent + "  ".join(text).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def mw(value):
    return f"{value:.3f}"


def change(base, new):
    return f"{new - base:+.3f}"


def figure_rows(result):
    figures = result["figures"]
    rows = [(key, figures[key]) for key in REPORT_FIGURES]
    rows.append(("instances, internal + switching + leakage", result["instances_mw"][3]))
    rows.append(("memory allowance, by [power] macro_mw", result["allowance_mw"]))
    return rows


def kind_rows(result):
    rows = []
    for key, label, _ in KINDS:
        cells, internal, switching, leakage, total = result["by_kind"][key]
        rows.append((label, cells, internal, switching, leakage, total))
    return rows


def unit_columns(result):
    return [(key, short) for key, _, short in KINDS
            if any(result["by_unit"][unit].get(key, 0.0) for unit in result["units"])]


def write_outputs(results, table_path, tsv_path, sources):
    base = results[0]
    stamp = f"generated by scripts/power_breakdown.py from {sources}"
    blocks = [f".. {stamp}", ""]
    tsv = [f"# {stamp}", "level\tsection\trow\tcolumn\tvalue"]
    names = [result["level"] for result in results]

    # sign-off figures
    header = ["Figure (mW)"] + names + (["Change"] if len(results) > 1 else [])
    rows = []
    for index, (label, value) in enumerate(figure_rows(base)):
        values = [figure_rows(result)[index][1] for result in results]
        rows.append([label] + [mw(value) for value in values] + ([change(values[0], values[1])] if len(results) > 1 else []))
    blocks.append(simple_table(f"Sign-off figures of {' and '.join(names)}", header, rows))
    for result in results:
        for label, value in figure_rows(result):
            tsv.append(f"{result['level']}\tfigures\t{label}\tmw\t{value:.6f}")

    # by kind, for each level
    for result in results:
        power = result["figures"]["power_mw"]
        rows = [[label, cells, mw(internal), mw(switching), mw(leakage), mw(total), f"{total / power * 100:.1f}"]
                for label, cells, internal, switching, leakage, total in kind_rows(result)]
        instances = result["instances_mw"]
        rows.append(["instances", len(result["rows"]), mw(instances[0]), mw(instances[1]),
                     mw(instances[2]), mw(instances[3]), f"{instances[3] / power * 100:.1f}"])
        rows.append(["memory allowance", len(result["memories"]), "", "", "", mw(result["allowance_mw"]),
                     f"{result['allowance_mw'] / power * 100:.1f}"])
        rows.append(["sign-off power", "", "", "", "", mw(power), "100.0"])
        blocks.append(simple_table(f"Power of {result['level']} by kind (mW)",
                                   ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], rows))
        for label, cells, internal, switching, leakage, total in kind_rows(result):
            for column, value in (("cells", cells), ("internal_mw", internal), ("switching_mw", switching),
                                  ("leakage_mw", leakage), ("total_mw", total)):
                tsv.append(f"{result['level']}\tkind\t{label}\t{column}\t{value:.6f}")
        tsv.append(f"{result['level']}\tkind\tmemory allowance\ttotal_mw\t{result['allowance_mw']:.6f}")

    # by unit, for each level
    for result in results:
        columns = unit_columns(result)
        rows = []
        for unit in result["units"]:
            values = result["by_unit"][unit]
            rows.append([unit] + [mw(values.get(key, 0.0)) for key, _ in columns] + [mw(sum(values.values()))])
            for key, _ in columns:
                tsv.append(f"{result['level']}\tunit\t{unit}\t{key}_mw\t{values.get(key, 0.0):.6f}")
            tsv.append(f"{result['level']}\tunit\t{unit}\ttotal_mw\t{sum(values.values()):.6f}")
        totals = [sum(result["by_unit"][unit].get(key, 0.0) for unit in result["units"]) for key, _ in columns]
        rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
        blocks.append(simple_table(f"Instance power of {result['level']} by unit (mW)",
                                   ["Unit"] + [short for _, short in columns] + ["Total"], rows))

    # memories
    for result in results:
        rows = []
        for memory in result["memories"]:
            rows.append([memory["instance"], memory["cell"], mw(memory["internal_mw"]), mw(memory["clock_mw"]),
                         f"{memory['clock_mw'] / memory['internal_mw'] * 100:.2f}" if memory["internal_mw"] else "",
                         f"{memory['clock_mw'] / memory['full_rate_mw'] * 100:.1f}", mw(memory["other_mw"]),
                         mw(memory["allowance_mw"])])
            for column in ("internal_mw", "clock_mw", "other_mw", "allowance_mw"):
                tsv.append(f"{result['level']}\tmemory\t{memory['instance']}\t{column}\t{memory[column]:.6f}")
        blocks.append(simple_table(
            f"Memories of {result['level']} (mW), the clock pin's part of internal power at "
            f"{result['memories'][0]['energy_pj'] if result['memories'] else 0:.3f} pJ a cycle and {result['frequency_mhz']:.2f} MHz",
            ["Memory", "Cell", "Internal", "Clock pin", "% of internal", "% of every edge", "Other", "Allowance"], rows))

    # the levels side by side
    if len(results) > 1:
        new = results[1]
        rows = []
        for (label, *_, base_total), (_, *__, new_total) in zip(kind_rows(base), kind_rows(new)):
            rows.append([label, mw(base_total), mw(new_total), change(base_total, new_total)])
        rows.append(["memory allowance", mw(base["allowance_mw"]), mw(new["allowance_mw"]),
                     change(base["allowance_mw"], new["allowance_mw"])])
        rows.append(["sign-off power", mw(base["figures"]["power_mw"]), mw(new["figures"]["power_mw"]),
                     change(base["figures"]["power_mw"], new["figures"]["power_mw"])])
        blocks.append(simple_table(f"Power by kind, {base['level']} and {new['level']} (mW)",
                                   ["Kind", base["level"], new["level"], "Change"], rows))
        rows = []
        for unit in list(dict.fromkeys(base["units"] + new["units"])):
            before = sum(base["by_unit"].get(unit, {}).values())
            after = sum(new["by_unit"].get(unit, {}).values())
            rows.append([unit, mw(before), mw(after), change(before, after)])
        blocks.append(simple_table(f"Instance power by unit, {base['level']} and {new['level']} (mW)",
                                   ["Unit", base["level"], new["level"], "Change"], rows))

    for path, text in ((table_path, "\n".join(blocks)), (tsv_path, "\n".join(tsv) + "\n")):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return "\n".join(blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off folder of the level (report.json, power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--limits", default="signoff/r2c.limits.toml", help="limits with [power] macro_mw")
    parser.add_argument("--compare", help="sign-off folder of a second level, shown beside the first")
    parser.add_argument("--compare-netlist", help="the second level's final netlist")
    parser.add_argument("--compare-limits", help="the second level's limits, by default --limits")
    parser.add_argument("--lef-dir", default="build/platform/asap7/lef")
    parser.add_argument("--liberty-dir", default="build/platform/asap7/lib/NLDM")
    parser.add_argument("--table", required=True, help="reStructuredText tables to write")
    parser.add_argument("--tsv", required=True, help="the same figures as tab-separated rows")
    args = parser.parse_args()
    if args.compare and not args.compare_netlist:
        parser.error("--compare needs --compare-netlist")

    levels = [(args.run, args.netlist, args.limits)]
    if args.compare:
        levels.append((args.compare, args.compare_netlist, args.compare_limits or args.limits))
    results = []
    failed = False
    try:
        directions = read_lef_directions(args.lef_dir)
        for run, netlist, limits in levels:
            result = breakdown(run, netlist, limits, args.lef_dir, args.liberty_dir, directions)
            for problem in result["problems"]:
                print(f"FAIL {run}: {problem}")
            failed |= bool(result["problems"])
            results.append(result)
    except Failure as error:
        print(f"FAIL {error}")
        print("power_breakdown: FAIL, an input cannot be read")
        return 1
    if failed:
        print("power_breakdown: FAIL, the sums do not hold")
        return 1

    sources = ", ".join(f"{run} and {netlist}" for run, netlist, _ in levels)
    print(write_outputs(results, args.table, args.tsv, sources))
    for result in results:
        tree = result["by_kind"]["clock_tree"][4] + result["by_kind"]["clock_gate"][4]
        print(f"{result['level']}: {result['instances_mw'][3]:.3f} mW in {len(result['rows'])} instances, "
              f"{result['allowance_mw']:.3f} mW of memory allowance; clock tree and gates {tree:.3f} mW against "
              f"clock_power_mw {result['figures']['clock_power_mw']:.3f}")
    print(f"power_breakdown: PASS, wrote {args.table} and {args.tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
