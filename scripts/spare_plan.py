#!/usr/bin/env python3
"""Place the spare-cell clusters of the spare plan on a globally placed design.

The plan (the floorplan document, section "Spare cells") gives the contents of one cluster, the
reach within which a change can use a spare, and the pitch of a grid of clusters over the core.
This script reads the DEF written after global placement and puts:

1. a cluster at each node of the grid, moved to the nearest row inside its grid square when the
   node falls on a macro or its halo, and left out when the square holds no row;
2. a cluster at a register that the grid leaves out of reach (none is expected, but the macros
   take rows away, so it is counted);
3. clusters in the register file until every one of its registers has the clusters of a whole
   change of release 1.1's size within reach;
4. the flop of the cluster nearest the register port clocked by the register port's clock.

It writes the clusters as JSON (for the spare check and the views) and as Tcl (for flow/spares.tcl).
Distances are Manhattan, from a register's origin to a cluster's centre, in micrometres.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Def, read_config  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"spare_plan: FAIL, {message}")
    sys.exit(1)


class Plan:
    """The spare plan's settings from the flow settings file."""

    def __init__(self, config):
        def need(name):
            if not config.get(name):
                fail(f"the settings file gives no {name}")
            return config[name]
        self.prefix = need("SPARE_PREFIX")
        self.cluster = self.contents(need("SPARE_CLUSTER"))
        self.cluster_full = self.contents(need("SPARE_CLUSTER_FULL"))
        self.tie = need("SPARE_TIE_CELL").split()
        if len(self.tie) != 2:
            fail("SPARE_TIE_CELL wants a cell and its output pin")
        self.reach = float(need("SPARE_REACH_UM"))
        # clusters are planned within the reach less this margin, for registers that move after the plan
        self.margin = float(config.get("SPARE_PLAN_MARGIN_UM") or 0)
        self.pitch = float(need("SPARE_PITCH_UM"))
        self.full_unit = need("SPARE_FULL_UNIT")
        self.full_clusters = int(need("SPARE_FULL_CLUSTERS"))
        self.clock = need("SPARE_CLOCK")
        self.port_unit, self.port_clock = need("SPARE_PORT_CLOCK").split()

    @staticmethod
    def contents(text):
        cells = []
        for entry in text.split():
            master, count = entry.rsplit(":", 1)
            cells.append((master, int(count)))
        return cells


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Rows:
    """The rows of the placed design, as segments (y, x0, x1) with the row height."""

    def __init__(self, design, height):
        self.height = height
        self.segments = [(row[2], row[1], row[3]) for row in design.rows]

    def nearest(self, point, box=None):
        """The point at a row's middle height nearest to the given one, inside box if one is given."""
        best, best_distance = None, math.inf
        for y, x0, x1 in self.segments:
            cy = y + self.height / 2
            lo, hi = x0 + 2.0, x1 - 2.0
            if box:
                if cy < box[1] or cy > box[3]:
                    continue
                lo, hi = max(lo, box[0]), min(hi, box[2])
            if lo > hi:
                continue
            cx = min(max(point[0], lo), hi)
            distance = abs(cx - point[0]) + abs(cy - point[1])
            if distance < best_distance:
                best, best_distance = (round(cx, 3), round(cy, 3)), distance
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's flow settings file")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF after global placement")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--json", required=True, type=Path, help="the clusters, for the checks and views")
    parser.add_argument("--tcl", required=True, type=Path, help="the clusters, for flow/spares.tcl")
    args = parser.parse_args()

    plan = Plan(read_config(args.config))
    design = Def(args.def_file)
    if not design.rows:
        fail(f"{args.def_file} has no rows")
    if any(name.startswith(plan.prefix) for name in design.components):
        fail(f"{args.def_file} already holds instances named {plan.prefix}*")
    rows = Rows(design, args.row_height)
    registers = {name: location[:2] for name, (master, location) in design.components.items()
                 if REGISTER.match(master) and location}
    if not registers:
        fail(f"{args.def_file} has no placed registers")
    full = {name: point for name, point in registers.items() if name.startswith(plan.full_unit + ".")}
    port = {name: point for name, point in registers.items() if name.startswith(plan.port_unit + ".")}
    if not full or not port:
        fail(f"no registers of {plan.full_unit} or {plan.port_unit} in {args.def_file}")

    x0 = min(seg[1] for seg in rows.segments)
    x1 = max(seg[2] for seg in rows.segments)
    y0 = min(seg[0] for seg in rows.segments)
    y1 = max(seg[0] for seg in rows.segments) + rows.height
    clusters = []

    def add(point, reason):
        cells = plan.cluster_full if reason == "register file" else plan.cluster
        clusters.append({"name": f"{plan.prefix}c{len(clusters):02d}", "x": point[0], "y": point[1],
                         "reason": reason, "clock": plan.clock, "cells": [[m, c] for m, c in cells]})

    # 1. the grid
    columns = math.ceil((x1 - x0) / plan.pitch)
    lines = math.ceil((y1 - y0) / plan.pitch)
    step_x, step_y = (x1 - x0) / columns, (y1 - y0) / lines
    for j in range(lines):
        for i in range(columns):
            box = (x0 + i * step_x, y0 + j * step_y, x0 + (i + 1) * step_x, y0 + (j + 1) * step_y)
            node = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            point = rows.nearest(node, box)
            if point:
                add(point, "grid")

    def within(point, reach=plan.reach):
        return [c for c in clusters if manhattan(point, (c["x"], c["y"])) <= reach]

    planned = plan.reach - plan.margin

    # 2. registers out of reach of the grid
    while True:
        out = sorted(name for name, point in registers.items() if not within(point, planned))
        if not out:
            break
        best = max(out, key=lambda name: (sum(1 for other in out
                                               if manhattan(registers[name], registers[other]) <= planned), name))
        add(rows.nearest(registers[best]), "reach")

    # 3. the register file: a whole change within reach of each of its registers
    while True:
        short = sorted(name for name, point in full.items() if len(within(point, planned)) < plan.full_clusters)
        if not short:
            break
        candidates = {name: rows.nearest(full[name]) for name in short}
        best = max(short, key=lambda name: (sum(1 for other in short
                                                 if manhattan(candidates[name], full[other]) <= planned), name))
        add(candidates[best], "register file")

    # 4. the register port's clock for the flop of the cluster nearest its registers
    centre = (sum(p[0] for p in port.values()) / len(port), sum(p[1] for p in port.values()) / len(port))
    nearest = min(clusters, key=lambda c: (manhattan(centre, (c["x"], c["y"])), c["name"]))
    nearest["clock"] = plan.port_clock

    core_reach = min(len(within(point)) for point in registers.values())
    full_reach = min(len(within(point)) for point in full.values())
    summary = {
        "generated": f"scripts/spare_plan.py from {args.def_file} and {args.config}",
        "prefix": plan.prefix, "reach_um": plan.reach, "pitch_um": plan.pitch,
        "grid": [columns, lines], "cluster": [[master, count] for master, count in plan.cluster],
        "cluster_full": [[master, count] for master, count in plan.cluster_full],
        "tie": plan.tie, "full_unit": plan.full_unit, "full_clusters": plan.full_clusters,
        "registers": len(registers), "full_registers": len(full),
        "least_clusters_in_reach": {"core": core_reach, plan.full_unit: full_reach},
        "clusters": clusters,
    }
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(summary, indent=1) + "\n")

    with args.tcl.open("w") as handle:
        handle.write(f"# generated by scripts/spare_plan.py from {args.def_file}\n")
        handle.write(f"set spare_tie {{{' '.join(plan.tie)}}}\n")
        handle.write("set spare_clusters {\n")
        for cluster in clusters:
            cells = " ".join(f"{{{m} {c}}}" for m, c in cluster["cells"])
            handle.write(f"  {{{cluster['name']} {cluster['x']} {cluster['y']} {cluster['clock']} {{{cells}}}}}\n")
        handle.write("}\n")
    counts = {}
    for cluster in clusters:
        counts[cluster["reason"]] = counts.get(cluster["reason"], 0) + 1
    spares = sum(count for cluster in clusters for _, count in cluster["cells"])
    print(f"spare_plan: {len(clusters)} clusters ({', '.join(f'{v} {k}' for k, v in counts.items())}), "
          f"{spares} spares and {len(clusters)} tie cells; grid {columns} x {lines} at "
          f"{step_x:.1f} x {step_y:.1f} um; least clusters in reach: {core_reach} of any register, "
          f"{full_reach} of {plan.full_unit}")


if __name__ == "__main__":
    main()
