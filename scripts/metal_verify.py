#!/usr/bin/env python3
"""Compare the next state of every changed and new register in the changed layout's netlist with the
patched copy's synthesized netlist, on random register states shared by register name. A spare flop
takes the state of the register that the assignment puts on it."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_reuse import FLOP, Simulation, compile_function, short_name  # noqa: E402
from scan_shift import Netlist  # noqa: E402
from spare_cone import liberty_functions  # noqa: E402


def fail(message):
    print(f"metal_verify: FAIL, {message}")
    sys.exit(1)


class Renamed(Simulation):
    """A simulation whose registers take the states of other names."""

    def __init__(self, netlist, functions, patterns, seed, names):
        super().__init__(netlist, functions, patterns, seed)
        self.names = names

    def random(self, key):
        kind, _, name = key.partition(":")
        if kind == "register" and name in self.names:
            key = f"register:{self.names[name]}"
        return super().random(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path, help="the changed layout's netlist")
    parser.add_argument("--registers", required=True, type=Path, help="the changed registers")
    parser.add_argument("--assignment", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--top", default="r2c")
    args = parser.parse_args()

    functions = {}
    for cell, pins in liberty_functions(args.liberty).items():
        functions[cell] = {pin: compile_function(function) for pin, function in pins.items()
                           if not re.search(r"\bI?QN?\b|\bCLK\b", function)}
    names = {}
    for line in args.assignment.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 6:
            continue
        if fields[5].startswith("register ") and fields[1] == "D":
            names[fields[0]] = short_name(fields[5].split()[1])
    changed = [line.split("\t")[0] for line in args.registers.read_text().splitlines()
               if line and not line.startswith("#")]
    patched = Netlist(args.patched, args.top)
    layout = Netlist(args.layout, args.top)
    ours = Simulation(patched, functions, args.patterns, 1)
    theirs = Renamed(layout, functions, args.patterns, 1, names)

    def data_net(netlist, register):
        for name, (cell, pins) in netlist.instances.items():
            if FLOP.match(cell) and short_name(name) == register:
                return pins["D"]
        for name, target in names.items():
            if target == register and name in netlist.instances:
                return netlist.instances[name][1]["D"]
        return None

    failures = 0
    for register in changed:
        nets = data_net(patched, register), data_net(layout, register)
        if None in nets:
            print(f"metal_verify: {register}: not in {args.patched if nets[0] is None else args.layout}")
            failures += 1
            continue
        expected = ours.value(nets[0])
        found = theirs.value(nets[1])
        differ = bin(expected ^ found).count("1")
        print(f"metal_verify: {register}: next state {'equal' if not differ else f'differs in {differ} of {args.patterns} patterns'}")
        failures += bool(differ)
    if failures:
        fail(f"{failures} of {len(changed)} registers differ")
    print(f"metal_verify: PASS, {len(changed)} registers equal on {args.patterns} random states")


if __name__ == "__main__":
    main()
