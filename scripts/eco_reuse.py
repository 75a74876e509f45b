#!/usr/bin/env python3
"""Cut a patch list's cones where the layout already has the same logic.

Both netlists are simulated on random register states, shared by register name, random ports and
random macro outputs. A net of a cone whose values equal those of a net of the layout's netlist on
every pattern is a candidate. Random patterns miss rare terms such as an address decode, so a
candidate is taken only when both nets read the same registers and ports, at most SUPPORT_LIMIT of
them, and agree on every combination of their values. The layout's net then stands for the cone's,
and the gates behind it drop out of the patch. The sign-off equivalence check proves the result.
"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist  # noqa: E402
from spare_cone import liberty_functions, read_patch, tcl_list  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
SOURCE = re.compile(r"^(ICG|fakeram)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIES = {"TIELO": 0, "TIEHI": 1}
SUPPORT_LIMIT = 20


def fail(message):
    print(f"eco_reuse: FAIL, {message}")
    sys.exit(1)


def short_name(instance):
    return instance.split("$")[0]


def compile_function(function):
    """A Liberty function as Python on bit vectors, with the pins as names."""
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
    pins = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)))
    code = compile(expression, function, "eval")
    return pins, code


class Simulation:
    """Values of every net of a flat netlist, each a bit vector of the patterns."""

    def __init__(self, netlist, functions, patterns, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.values = {}
        self.entered = set()
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            if SKIPPED.match(cell):
                continue
            if FLOP.match(cell):
                outputs = ("Q", "QN")
            elif SOURCE.match(cell):
                outputs = [pin for pin in pins if pin == "GCLK" or pin.startswith("rd_out")]
            else:
                outputs = functions.get(cell, {})
            for pin in outputs:
                if pins.get(pin):
                    self.drivers[pins[pin]] = (name, cell, pin)

    def random(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.mask.bit_length())

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = current
            while source in self.netlist.aliases and source not in self.drivers:
                source = self.netlist.aliases[source]
            if source != current:
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.random(f"port:{current}")
                stack.pop()
                continue
            name, cell, pin = driver
            if FLOP.match(cell):
                state = self.random(f"register:{short_name(name)}")
                self.values[current] = (~state & self.mask) if pin == "QN" else state
                stack.pop()
                continue
            if SOURCE.match(cell) or cell.startswith("fakeram"):
                self.values[current] = self.random(f"source:{name}:{pin}")
                stack.pop()
                continue
            kind = cell.split("x")[0]
            if kind in TIES:
                self.values[current] = self.mask if TIES[kind] else 0
                stack.pop()
                continue
            pins, code = self.functions[cell][pin]
            inputs = self.netlist.instances[name][1]
            missing = [inputs[p] for p in pins if inputs.get(p) and inputs[p] not in self.values]
            if missing:
                if current in self.entered:
                    fail(f"combinational loop at {name}")
                self.entered.add(current)
                stack.extend(missing)
                continue
            scope = {p: (self.values[inputs[p]] if inputs.get(p) else 0) for p in pins}
            self.values[current] = eval(code, {}, scope) & self.mask  # noqa: S307
            stack.pop()
        return self.values[net]


class Support(Simulation):
    """A simulation that records the registers, ports and sources that a net reads."""

    def __init__(self, netlist, functions, drivers):
        self.netlist = netlist
        self.functions = functions
        self.mask = 1
        self.seed = 0
        self.values = {}
        self.entered = set()
        self.drivers = drivers
        self.keys = set()

    def random(self, key):
        self.keys.add(key)
        return 0


class Exhaustive(Simulation):
    """A simulation on every combination of the given sources."""

    def __init__(self, netlist, functions, drivers, keys):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << (1 << len(keys))) - 1
        self.seed = 0
        self.values = {}
        self.entered = set()
        self.drivers = drivers
        self.tables = {}
        for index, key in enumerate(keys):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, 1 << len(keys), 2 * period):
                pattern |= block << start
            self.tables[key] = pattern & self.mask

    def random(self, key):
        if key not in self.tables:
            fail(f"{key} is outside the support")
        return self.tables[key]


def proved(ours, our_net, theirs, their_net, functions):
    """Whether two nets read the same sources and agree on every combination of them."""
    first = Support(ours.netlist, functions, ours.drivers)
    first.value(our_net)
    second = Support(theirs.netlist, functions, theirs.drivers)
    second.value(their_net)
    if first.keys != second.keys or len(first.keys) > SUPPORT_LIMIT:
        return False
    keys = sorted(first.keys)
    left = Exhaustive(ours.netlist, functions, ours.drivers, keys).value(our_net)
    right = Exhaustive(theirs.netlist, functions, theirs.drivers, keys).value(their_net)
    return left == right


def net_value_known(value, by_value):
    return 1 if value in by_value else 0


def word(text):
    return "{" + text + "}"


def reference_text(ref):
    return " ".join(word(part) for part in ref)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, type=Path, help="the patch list of scripts/eco_cones.py")
    parser.add_argument("--patched", required=True, type=Path, help="the patched copy's synthesized netlist")
    parser.add_argument("--layout", required=True, type=Path, help="the final netlist of the layout")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", default="r2c")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    functions = {}
    for cell, pins in liberty_functions(args.liberty).items():
        functions[cell] = {pin: compile_function(function) for pin, function in pins.items()
                           if not re.search(r"\bI?QN?\b|\bCLK\b", function)}
    raw = read_patch(args.patch)
    sets = {"eco_cells": [], "eco_flops": [], "eco_sinks": []}
    for entry in raw["eco_cells"]:
        name, cell, pins, instance = tcl_list(entry)
        sets["eco_cells"].append([name, cell, [[pin, tcl_list(ref)] for pin, ref in map(tcl_list, tcl_list(pins))],
                                  instance])
    for entry in raw["eco_flops"]:
        name, cell, data, output_pin, output, peer = tcl_list(entry)
        sets["eco_flops"].append([name, cell, tcl_list(data), output_pin, tcl_list(output) if output else None, peer])
    for entry in raw["eco_sinks"]:
        name, pin, data = tcl_list(entry)
        sets["eco_sinks"].append([name, pin, tcl_list(data)])
    patched = Netlist(args.patched, args.top)
    layout = Netlist(args.layout, args.top)
    ours = Simulation(patched, functions, args.patterns, args.seed)
    theirs = Simulation(layout, functions, args.patterns, args.seed)

    # the layout's nets by their values, each with the pin that drives it
    by_value = {}
    for net, (name, cell, pin) in sorted(theirs.drivers.items()):
        if FLOP.match(cell) or SOURCE.match(cell) or cell.startswith("fakeram"):
            continue
        value = theirs.value(net)
        if value in (0, theirs.mask):
            continue
        by_value.setdefault(value, []).append((net, name, pin))

    # each new net of the patch, as the patched netlist's net on its gate's output
    cells = {entry[0]: entry for entry in sets["eco_cells"]}
    driver_of = {}
    patched_net = {}
    for name, entry in cells.items():
        _, cell, pins, instance = entry
        for pin, ref in pins:
            if ref[0] == "new" and pin in functions.get(cell, {}):
                driver_of[ref[1]] = name
                patched_net[ref[1]] = patched.instances[instance][1][pin]
    taken = {}
    refused = 0
    for net, original in sorted(patched_net.items()):
        value = ours.value(original)
        for their_net, name, pin in by_value.get(value, []):
            if proved(ours, original, theirs, their_net, functions):
                taken[net] = (name, pin)
                break
        else:
            refused += net_value_known(value, by_value)

    # the cones again from their ends, stopping at every net that the layout has
    kept, seen = [], set()

    def walk(ref):
        if ref[0] != "new" or ref[1] in taken or ref[1] not in driver_of:
            return
        name = driver_of[ref[1]]
        if name in seen:
            return
        seen.add(name)
        for pin, inner in cells[name][2]:
            if pin not in functions.get(cells[name][1], {}):
                walk(inner)
        kept.append(name)

    def resolved(ref):
        if ref[0] == "new" and ref[1] in taken:
            instance, pin = taken[ref[1]]
            return ["old", instance, pin]
        return ref

    for flop in sets["eco_flops"]:
        walk(flop[2])
    for sink in sets["eco_sinks"]:
        walk(sink[2])

    used_nets = set()
    lines = [f"# generated by scripts/eco_reuse.py from {args.patch}, cut at the nets that {args.layout} has"]
    cell_lines = []
    for name in sorted(kept, key=lambda text: int(text.split("_")[-1])):
        _, cell, pins, instance = cells[name]
        parts = []
        for pin, ref in sorted(pins):
            ref = resolved(ref)
            if ref[0] == "new":
                used_nets.add(ref[1])
            parts.append(f"{{{pin} {{{reference_text(ref)}}}}}")
        cell_lines.append(f"  {{{name} {cell} {{{' '.join(parts)}}} {word(instance)}}}")
    flop_lines = []
    for instance, cell, data, output_pin, output, peer in sets["eco_flops"]:
        data = resolved(data)
        for ref in (data, output):
            if ref and ref[0] == "new":
                used_nets.add(ref[1])
        output_text = reference_text(output) if output else ""
        flop_lines.append(f"  {{{word(instance)} {cell} {{{reference_text(data)}}} {output_pin} {{{output_text}}} {word(peer)}}}")
    sink_lines = []
    for instance, pin, data in sets["eco_sinks"]:
        data = resolved(data)
        if data[0] == "new":
            used_nets.add(data[1])
        sink_lines.append(f"  {{{word(instance)} {pin} {{{reference_text(data)}}}}}")
    lines.append("set eco_nets {")
    lines += [f"  {word(net)}" for net in sorted(used_nets, key=lambda text: int(text.split("_")[-1]))]
    lines.append("}")
    lines += ["set eco_cells {"] + cell_lines + ["}", "set eco_flops {"] + flop_lines + ["}", "set eco_sinks {"] + sink_lines + ["}"]
    args.out.write_text("\n".join(lines) + "\n")
    cut = sorted(net for net in taken if any(net == ref[1] for entry in kept for _, ref in cells[entry][2])
                 or any(flop[2][1] == net for flop in sets["eco_flops"]) or any(sink[2][1] == net for sink in sets["eco_sinks"]))
    print(f"eco_reuse: {len(cells)} gates in the cones, {len(taken)} of their nets found in the layout and proved, "
          f"{refused} refused after matching {args.patterns} random patterns, {len(kept)} gates left, cut at {len(cut)} nets")
    for net in cut:
        instance, pin = taken[net]
        print(f"eco_reuse:   {net} ({patched_net[net]}) is {instance} {pin}")


if __name__ == "__main__":
    main()
