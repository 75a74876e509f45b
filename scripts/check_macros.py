#!/usr/bin/env python3
"""Fail unless a netlist or GDS holds exactly the released memory shapes of the design."""

import argparse
import re
import sys
from collections import Counter

RELEASED = {
    "fakeram_256x128": 5,
    "fakeram_256x64": 8,
    "fakeram7_256x32": 1,
}
WITHDRAWN = "fakeram7_256x256"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MEMORY = re.compile(r"^(fakeram|fakeregfile)")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
    "genvar", "generate", "endgenerate", "always", "initial", "function", "task",
}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def netlist_modules(text):
    """Map each module of a structural netlist to the masters of its instances."""
    modules = {}
    pattern = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
    for match in pattern.finditer(text):
        masters = []
        for statement in match.group(2).split(";"):
            words = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)(\s*\[[^\]]*\])?\s*\(",
                             statement, re.S)
            if words and words.group(1) not in KEYWORDS:
                masters.append(words.group(1))
        modules[match.group(1)] = masters
    return modules


def count_netlist(path, top):
    with open(path) as handle:
        modules = netlist_modules(strip_comments(handle.read()))
    if not modules:
        sys.exit(f"check_macros: no module in {path}")
    if top is None:
        children = {master for masters in modules.values() for master in masters}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            sys.exit(f"check_macros: name the top of {path} with --top (found {', '.join(tops) or 'none'})")
        top = tops[0]
    if top not in modules:
        sys.exit(f"check_macros: {path} has no module {top}")

    leaves = Counter()

    def walk(name, weight):
        for master in modules[name]:
            if master in modules:
                walk(master, weight)
            else:
                leaves[master] += weight

    walk(top, 1)
    return Counter({master: count for master, count in leaves.items() if not STANDARD_CELL.search(master)})


def count_gds(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    if top is None:
        tops = [cell for cell in layout.top_cells() if cell.child_cells() > 0]
        if len(tops) != 1:
            sys.exit(f"check_macros: name the top cell of {path} with --top")
    else:
        tops = [layout.cell(top)]
        if tops[0] is None:
            sys.exit(f"check_macros: {path} has no cell {top}")

    # instances of every cell, by multiplicity through the hierarchy
    weight = {tops[0].cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in weight:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            weight[child] = weight.get(child, 0) + weight[index] * instance.cell_inst.size()

    found = Counter()
    for cell in layout.each_cell():
        if MEMORY.search(cell.name) or cell.name == WITHDRAWN:
            found[cell.name] += weight.get(cell.cell_index(), 0)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path", help="structural Verilog netlist, or a GDS with --gds")
    parser.add_argument("--gds", action="store_true", help="read a GDS through the klayout module")
    parser.add_argument("--top", help="top module or cell (default: the one that nothing instantiates)")
    arguments = parser.parse_args()

    found = count_gds(arguments.path, arguments.top) if arguments.gds else count_netlist(arguments.path, arguments.top)

    faults = []
    if WITHDRAWN in found:
        faults.append(f"{WITHDRAWN} is withdrawn but present ({found[WITHDRAWN]} instances)")
    for master in sorted(found):
        if master not in RELEASED and master != WITHDRAWN:
            faults.append(f"{master} is not a released memory shape: {found[master]} instances")
    for master, wanted in RELEASED.items():
        if found.get(master, 0) != wanted:
            faults.append(f"{master}: {found.get(master, 0)} instances, {wanted} wanted")

    for master in sorted(found):
        print(f"{master:24s} {found[master]:4d}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    print(f"PASS {arguments.path}: released memory shapes only")


if __name__ == "__main__":
    main()
