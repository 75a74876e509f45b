#!/usr/bin/env python3
"""List the registers whose next state a functional ECO changes.

The module that the patch touches is read twice by Yosys, from the release RTL and from the
patched copy, flattened, mapped to single-bit gates. equiv_make pairs the wires of equal name and
equiv_simple proves what it can. A register is changed when it exists only in the patched copy, or
when an unproven wire or a new register lies in the combinational cone of its next state.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FLOPS = re.compile(r"^\$_(S?DFFE?|SDFFCE|ALDFF|DFFSRE?)_\w+_$")
UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+: (\S+)_gold\s*(\[\d+\])?\s+\S+")


def fail(message):
    print(f"eco_registers: FAIL, {message}")
    sys.exit(1)


def elaborate(files, top, stubs, output):
    reads = " ".join([str(stubs)] + [str(name) for name in files])
    return "\n".join([
        f"read_slang {reads} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "techmap",
        "opt_clean",
        "splitnets",
        f"write_json {output}",
    ])


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                names.setdefault(bit, label)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the module that the patch changes")
    parser.add_argument("--instance", required=True, help="its instance in the block, e.g. u_regs")
    parser.add_argument("--release", nargs="+", required=True, type=Path, help="release sources, the module's file last")
    parser.add_argument("--patched", nargs="+", required=True, type=Path, help="patched sources in the same order")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="a kit cell that the RTL instantiates, as CELL=INPUT,INPUT/OUTPUT")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    stubs = args.work / "cells.sv"
    lines = []
    for entry in args.blackbox:
        cell, _, pins = entry.partition("=")
        inputs, _, outputs = pins.partition("/")
        ports = [f"input logic {pin}" for pin in inputs.split(",") if pin]
        ports += [f"output logic {pin}" for pin in outputs.split(",") if pin]
        lines += ["(* blackbox *)", f"module {cell} ({', '.join(ports)});", "endmodule"]
    stubs.write_text("\n".join(lines) + "\n")

    def yosys(name, script):
        (args.work / f"{name}.ys").write_text("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", str(args.work / f"{name}.log"), str(args.work / f"{name}.ys")],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys ended with {result.returncode}, see {args.work / f'{name}.log'}")

    # ports first, since a change at the module's boundary reaches registers elsewhere
    yosys("ports", [elaborate(args.release, args.top, stubs, args.work / "release.json"), "design -reset",
                    elaborate(args.patched, args.top, stubs, args.work / "patched.json")])
    release = json.loads((args.work / "release.json").read_text())["modules"][args.top]
    patched = json.loads((args.work / "patched.json").read_text())["modules"][args.top]
    ports = [{name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
             for module in (release, patched)]
    if ports[0] != ports[1]:
        differ = sorted(set(ports[0].items()) ^ set(ports[1].items()))
        fail(f"the ports of {args.top} differ ({', '.join(name for name, _ in differ)}), "
             "so a change at its boundary is not covered")

    script = [
        elaborate(args.release, args.top, stubs, args.work / "release.json"),
        f"rename {args.top} gold",
        "design -stash gold",
        elaborate(args.patched, args.top, stubs, args.work / "patched.json"),
        f"rename {args.top} gate",
        "design -stash gate",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        f"tee -o {args.work / 'status.txt'} equiv_status",
    ]
    yosys("equiv", script)

    status = (args.work / "status.txt").read_text()
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not summary:
        fail("equiv_status printed no summary")
    unproven = set()
    for line in status.splitlines():
        match = UNPROVEN.match(line)
        if match:
            unproven.add(match.group(1).lstrip("\\") + (match.group(2) or ""))
    if len(unproven) != int(summary.group(2)):
        fail(f"{summary.group(2)} unproven cells, {len(unproven)} parsed")

    yosys("equiv", script)
    def flops(module):
        names = bit_names(module)
        found = {}
        drivers = {}
        for cell in module["cells"].values():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        drivers[bit] = cell
            if FLOPS.match(cell["type"]):
                for index, bit in enumerate(cell["connections"]["Q"]):
                    found[names.get(bit, f"bit{bit}")] = (cell, index)
        return found, drivers, names

    release_flops, _, _ = flops(release)
    patched_flops, drivers, names = flops(patched)

    new = sorted(set(patched_flops) - set(release_flops))
    removed = sorted(set(release_flops) - set(patched_flops))
    tainted = set(unproven) | set(new)

    def cone_tainted(bit, seen):
        if not isinstance(bit, int) or bit in seen:
            return False
        seen.add(bit)
        if names.get(bit) in tainted and names.get(bit) not in patched_flops:
            return True
        cell = drivers.get(bit)
        if cell is None or FLOPS.match(cell["type"]):
            return names.get(bit) in new
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for source in cell["connections"][pin]:
                    if cone_tainted(source, seen):
                        return True
        return False

    changed = []
    for name, (cell, index) in sorted(patched_flops.items()):
        if name in new:
            changed.append((name, "new register"))
            continue
        inputs = [bit for pin, bits in cell["connections"].items() if pin not in ("Q", "C") for bit in bits]
        seen = set()
        if name in unproven or any(cone_tainted(bit, seen) for bit in inputs):
            changed.append((name, "next state differs"))

    with args.out.open("w") as out:
        out.write(f"# registers of {args.instance} ({args.top}) that the patch changes, from Yosys equiv_simple\n")
        out.write(f"# {summary.group(1)} wires proved equal, unproven: {' '.join(sorted(unproven)) or 'none'}\n")
        for name in removed:
            out.write(f"# removed {args.instance}.{name}\n")
        for name, reason in changed:
            out.write(f"{args.instance}.{name}\t{reason}\n")
    print(f"eco_registers: {len(changed)} registers changed, {len(new)} of them new, {len(removed)} removed, "
          f"{len(unproven)} wires unproven")
    for name, reason in changed:
        print(f"  {args.instance}.{name}: {reason}")
    if removed:
        fail(f"registers removed by the patch: {' '.join(removed)}; the ECO stage adds and changes registers only")


if __name__ == "__main__":
    main()
