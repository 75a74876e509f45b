#!/usr/bin/env python3
"""Compare two register clock-arrival dumps of one layout (flow/clock_spread.tcl with SPREAD_DUMP),
for example the placement estimate against the extracted SPEF, and find the clock nets where the two
disagree: for every net, the registers' mean change below each net that it drives, and the split
between the child nets that moved most apart. A net with a large split is where the later parasitics
part from the earlier ones.

Both dumps must hold the same registers with the same clock nets above them; anything else, or an
unreadable line, fails the comparison.
"""
import argparse
import statistics
import sys


def load(path):
    registers = {}
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "register" and len(fields) == 5:
                registers[fields[1]] = (fields[2], float(fields[3]), fields[4].split(","))
            elif fields and fields[0] == "net" and len(fields) == 4:
                nets[fields[1]] = (float(fields[2]), int(fields[3]))
            else:
                raise SystemExit(f"clock_spread_compare: FAIL, {path} line {number} is unreadable: {line.strip()}")
    if not registers:
        raise SystemExit(f"clock_spread_compare: FAIL, {path} holds no register")
    return registers, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--before", required=True, help="dump of the earlier parasitics")
    parser.add_argument("--after", required=True, help="dump of the later parasitics")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--min-registers", type=int, default=10, help="registers a child net needs to count")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    before, nets = load(args.before)
    after, _ = load(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        raise SystemExit(f"clock_spread_compare: FAIL, the dumps differ in {len(missing)} registers, "
                         f"for example {missing[0]}")
    change = {}
    below = {}
    children = {}
    for name, (clock, arrival, chain) in before.items():
        if after[name][2] != chain:
            raise SystemExit(f"clock_spread_compare: FAIL, {name} has other clock nets above it in {args.after}")
        if clock != args.clock:
            continue
        change[name] = after[name][1] - arrival
        for index, net in enumerate(chain):
            below.setdefault(net, []).append(name)
            if index > 0:
                children.setdefault(net, set()).add(chain[index - 1])
    if not change:
        raise SystemExit(f"clock_spread_compare: FAIL, no register of {args.clock}")

    def spread(arrivals):
        return max(arrivals) - min(arrivals)

    print(f"clock_spread_compare: {args.clock} {len(change)} registers, spread "
          f"{spread([before[n][1] for n in change]):.1f} ps before and {spread([after[n][1] for n in change]):.1f} ps after, "
          f"change {min(change.values()):+.1f} to {max(change.values()):+.1f} ps, mean {statistics.mean(change.values()):+.1f} ps")
    rows = []
    for net, kids in children.items():
        means = []
        for kid in kids:
            registers = below.get(kid, [])
            if len(registers) >= args.min_registers:
                means.append((statistics.mean(change[r] for r in registers), kid, len(registers)))
        if len(means) < 2:
            continue
        means.sort()
        rows.append((means[-1][0] - means[0][0], net, means[0], means[-1]))
    rows.sort(reverse=True)
    for split, net, low, high in rows[:args.top]:
        length, fanout = nets.get(net, (0.0, 0))
        print(f"clock_spread_compare: net {net} {length:.1f} um fanout {fanout} registers {len(below[net])} "
              f"split {split:.1f} ps: {high[1]} {high[0]:+.1f} ps ({high[2]}), {low[1]} {low[0]:+.1f} ps ({low[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
