#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check: outputs that the RTL reference lacks become
internal wires, and instances of cells without logic (taps, fill) are left out."""

import argparse
import fnmatch
import re
import sys


def drop_port(text, top, port):
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"prepare_netlist: no module {top}")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"prepare_netlist: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"prepare_netlist: no output declaration of {port}")
    return text


def drop_cells(text, patterns):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((?:[^;]*?)\)\s*;[ \t]*\n?", re.M | re.S)
    dropped = 0

    def keep(found):
        nonlocal dropped
        if any(fnmatch.fnmatchcase(found.group(1), pattern) for pattern in patterns):
            dropped += 1
            return ""
        return found.group(0)

    return instance.sub(keep, text), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-cells", action="append", default=[], metavar="PATTERN")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    for port in arguments.drop_port:
        text = drop_port(text, arguments.top, port)
    if arguments.drop_cells:
        text, dropped = drop_cells(text, arguments.drop_cells)
        print(f"prepare_netlist: {dropped} instances of {' '.join(arguments.drop_cells)} left out")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
