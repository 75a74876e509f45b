#!/usr/bin/env python3
"""The floorplan check of r2c (scripts/check_floorplan.py) for the area-recovery arrangement.

Every check is the floorplan check's own, except the pins check, which takes the free edges of this
arrangement (floorplan document, section "Area recovery"): the page stream on the west edge above the
page store, the chunk stream on the east edge in its longest stretch free of macros, the south pins
under an opening between the macros on the south edge, and, with --pin-order, each edge's pin names, layers and
order held to a reference DEF or abstract LEF.
"""

import re
import sys

import check_floorplan as base
from check_floorplan import SOUTH_PORTS, SUPPLY_USES, Abstract, Def


class Checker(base.Checker):
    def check_pins(self):
        design = self.layout()
        if not self.need("pins", layout=design, lef=self.lef.directions):
            return
        page, south_east, north_east = self.groups(design)
        east = south_east + north_east
        core = design.core(self.lef)
        at_edge = [box for box in east if core and box[2] >= core[2] - 1.0]
        if not page or not at_edge:
            self.result("pins", False, "cannot run: the page store or the east block's east-edge macros are missing")
            return
        x1, y1, x2, y2 = design.die
        page_top = max(box[3] for box in page)
        # the chunk band is the longest stretch of the east edge that no macro stands at
        stretches, start = [], y1
        for box in sorted(at_edge, key=lambda box: box[1]) + [(x2, y2, x2, y2)]:
            stretches.append((start, box[1]))
            start = max(start, box[3])
        band = max(stretches, key=lambda stretch: stretch[1] - stretch[0])
        # the south pins stand under an opening between two macros on the core's south edge that is
        # at least a channel wide: the gap between the page store and the east block, or a channel
        standing = sorted(box for box in page + east if core and box[1] <= core[1] + 1.0)
        openings = [(left[2], right[0]) for left, right in zip(standing, standing[1:]) if right[0] - left[2] >= base.CHANNEL_UM]
        if self.abstract:
            pins = self.abstract_pins(design)
            if pins is None:
                return
        else:
            pins = {name: [(pin["layer"], pin["location"])] if pin["location"] else []
                    for name, pin in design.pins.items() if pin["use"] == "SIGNAL"}
        wrong = []
        for name, shapes in sorted(pins.items()):
            if not shapes:
                wrong.append(f"{name} is not placed")
                continue
            for layer, (x, y) in shapes:
                edge = self.edge_of(design.die, x, y)
                direction = self.lef.directions.get(layer)
                if name.startswith("page_"):
                    wanted = edge == "west" and y >= page_top and direction == "HORIZONTAL"
                    rule = f"west, above the page store (y >= {page_top:.1f}), horizontal layer"
                elif name.startswith("chunk_"):
                    wanted = edge == "east" and band[0] <= y <= band[1] and direction == "HORIZONTAL"
                    rule = f"east, in the stretch free of macros (y {band[0]:.1f} to {band[1]:.1f}), horizontal layer"
                elif any(re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0]) for pattern in SOUTH_PORTS):
                    wanted = edge == "south" and any(a <= x <= b for a, b in openings) and direction == "VERTICAL"
                    rule = "south, under a channel or gap between macros, vertical layer"
                else:
                    wanted = False
                    rule = "a side of its own"
                if not wanted:
                    wrong.append(f"{name} on the {edge} edge at ({x:.2f}, {y:.2f}) on {layer}, wanted {rule}")
                    break
        counted = len(pins)
        source = " of the abstract" if self.abstract else ""
        self.result("pins", not wrong and counted > 0,
                    f"{counted - len(wrong)} of {counted} pins{source} on their side" + (f"; {wrong[0]}" if wrong else ""))
        if self.args.pin_order:
            self.check_pin_order(design, pins)
        if not self.abstract:
            self.check_pin_edges(design)

    def check_pin_edges(self, design):
        """Every signal pin's shape ends on the die edge that it stands at."""
        text = open(design.path).read()
        start = text.find("\nPINS ")
        if start < 0:
            self.result("pins: on the edge", False, f"{design.path} has no PINS section")
            return
        section = text[start:text.index("\nEND PINS", start)]
        scale = design.units
        x1, y1, x2, y2 = (round(value * scale) for value in design.die)
        off, count = [], 0
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            if "USE SIGNAL" not in block:
                continue
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            point = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if not shape or not point:
                off.append(f"{name} has no shape or place")
                continue
            count += 1
            px, py = int(point.group(1)), int(point.group(2))
            left, bottom, right, top = (px + int(shape.group(2)), py + int(shape.group(3)),
                                        px + int(shape.group(4)), py + int(shape.group(5)))
            if not (left == x1 or right == x2 or bottom == y1 or top == y2):
                gap = min(abs(left - x1), abs(right - x2), abs(bottom - y1), abs(top - y2)) / scale
                off.append(f"{name} on {shape.group(1)} ends {gap * 1000:.0f} nm from the nearest edge")
        self.result("pins: on the edge", not off and count > 0,
                    f"{count - len(off)} of {count} signal pins end on the die edge" + (f"; {off[0]}" if off else ""))

    @staticmethod
    def edge_of(die, x, y):
        x1, y1, x2, y2 = die
        return "west" if abs(x - x1) < 1 else "east" if abs(x - x2) < 1 else "south" if abs(y - y1) < 1 \
            else "north" if abs(y - y2) < 1 else "inside"

    def edge_order(self, die, pins):
        """Each edge's pins as (name, layer), west and east by y, south and north by x."""
        edges = {"west": [], "east": [], "south": [], "north": [], "inside": []}
        for name, shapes in pins.items():
            if not shapes:
                edges["inside"].append((0.0, name, None))
                continue
            layer, (x, y) = shapes[0]
            edge = self.edge_of(die, x, y)
            edges[edge].append((y if edge in ("west", "east") else x, name, layer))
        return {edge: [(name, layer) for along, name, layer in sorted(items)] for edge, items in edges.items()}

    def check_pin_order(self, design, pins):
        path = self.args.pin_order
        if path.endswith(".lef"):
            reference = Abstract(path)
            if reference.problems or not reference.size:
                self.result("pins: order", False, f"cannot read {path}: {(reference.problems or ['no SIZE'])[0]}")
                return
            die = (0.0, 0.0) + tuple(reference.size)
            ref_pins = {name: [(layer, (reference.origin[0] + (box[0] + box[2]) / 2, reference.origin[1] + (box[1] + box[3]) / 2))
                               for layer, box in pin["shapes"]]
                        for name, pin in reference.pins.items() if pin["use"] not in SUPPLY_USES}
        else:
            reference = Def(path)
            if not reference.die or not reference.pins:
                self.result("pins: order", False, f"cannot read the die and pins of {path}")
                return
            die = reference.die
            ref_pins = {name: [(pin["layer"], pin["location"])] if pin["location"] else []
                        for name, pin in reference.pins.items() if pin["use"] == "SIGNAL"}
        wanted = self.edge_order(die, ref_pins)
        found = self.edge_order(design.die, pins)
        problems = []
        for edge in ("west", "east", "south", "north", "inside"):
            if wanted[edge] == found[edge]:
                continue
            for index, (a, b) in enumerate(zip(wanted[edge], found[edge])):
                if a != b:
                    problems.append(f"{edge} edge, place {index + 1}: {b[0]} on {b[1]}, the reference has {a[0]} on {a[1]}")
                    break
            else:
                problems.append(f"{edge} edge: {len(found[edge])} pins, the reference has {len(wanted[edge])}")
        counts = ", ".join(f"{edge} {len(found[edge])}" for edge in ("west", "east", "south") if found[edge])
        self.result("pins: order", not problems and bool(counts),
                    f"names, layers and order along each edge as in {path} ({counts})" + (f"; {problems[0]}" if problems else ""))


def main():
    # --pin-order is this script's own option; given twice, the later one wins
    arguments = sys.argv[1:]
    pin_order = None
    while "--pin-order" in arguments:
        index = arguments.index("--pin-order")
        if index + 1 >= len(arguments):
            print("check_floorplan_compact: FAIL, --pin-order wants a file")
            return 1
        pin_order = arguments[index + 1]
        del arguments[index:index + 2]
    sys.argv = sys.argv[:1] + arguments

    class Run(Checker):
        def __init__(self, args):
            args.pin_order = pin_order
            super().__init__(args)
    base.Checker = Run
    return base.main()


if __name__ == "__main__":
    sys.exit(main())
