#!/usr/bin/env python3
"""Give the ECO's constraints the port budgets' reference registers that sign-off's sessions took.

Sign-off sources the constraints once for each corner, so the register at the mean clock arrival,
from which the port budgets count, is chosen per corner. The flow's constraints keep the register
chosen when the tree was built. Hold budgets (-min) take the hold corner's register and setup
budgets (-max) the setup corner's, clock by clock.
"""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -(min|max) .*"
                   r"-reference_pin \[get_pins \{([^}]*)\}\]")


def references(path, bound):
    found = {}
    for line in path.read_text().splitlines():
        match = DELAY.match(line)
        if match and match.group(3) == bound:
            clock, pin = match.group(2), match.group(4)
            if found.setdefault(clock, pin) != pin:
                sys.exit(f"eco_references: FAIL, {path} gives clock {clock} two {bound} references, {found[clock]} and {pin}")
    if not found:
        sys.exit(f"eco_references: FAIL, {path} has no -{bound} delay with a reference pin")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="the flow's constraints of the routed layout")
    parser.add_argument("--hold", type=Path, required=True, help="sign-off's constraints as read at the hold corner")
    parser.add_argument("--setup", type=Path, required=True, help="sign-off's constraints as read at the setup corner")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.sdc, args.hold, args.setup):
        if not path.is_file():
            sys.exit(f"eco_references: FAIL, {path} is missing")
    chosen = {"min": references(args.hold, "min"), "max": references(args.setup, "max")}

    lines = []
    changed = 0
    for number, line in enumerate(args.sdc.read_text().splitlines(keepends=True), 1):
        if "-reference_pin" in line:
            match = DELAY.match(line)
            if not match:
                sys.exit(f"eco_references: FAIL, {args.sdc} line {number} has a reference pin but no clock and bound")
            clock, bound, pin = match.group(2), match.group(3), match.group(4)
            if clock not in chosen[bound]:
                sys.exit(f"eco_references: FAIL, sign-off gives no -{bound} reference for clock {clock}")
            line = line.replace("{" + pin + "}", "{" + chosen[bound][clock] + "}", 1)
            changed += 1
        lines.append(line)
    if changed == 0:
        sys.exit(f"eco_references: FAIL, {args.sdc} has no delay with a reference pin")
    args.out.write_text("".join(lines))
    for bound in ("min", "max"):
        for clock, pin in sorted(chosen[bound].items()):
            print(f"eco_references: {clock} -{bound} from {pin}")
    print(f"eco_references: {changed} port delays in {args.out}")


if __name__ == "__main__":
    main()
