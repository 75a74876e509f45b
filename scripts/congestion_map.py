#!/usr/bin/env python3
"""Draw a placed or routed DEF with its cells coloured by unit, its memories, and the gcell edges
over the reserve of one or two congestion reports, as a PNG at a fixed scale."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("g_lane", 0x4a78c8, "lanes"),
    ("u_ingress", 0x3cb4c8, "ingress"),
    ("u_page_store", 0x2e8b57, "page store"),
    ("u_dispatch", 0x9a5fc8, "dispatcher"),
    ("u_xbar", 0xf08c28, "crossbar"),
    ("u_drain", 0x50b432, "drain"),
    ("u_regs", 0xd24696, "register file"),
    ("u_reg_port", 0xd24696, "register file"),
    ("u_column_store", 0xb4a03c, "column store"),
]
OTHER = 0xb4b4b4
MACRO = 0x3c3c3c
STAGE = 0xe01010
FRESH = 0x101010
BBOX = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")


def fail(message):
    print(f"congestion_map: FAIL, {message}")
    sys.exit(1)


def sizes(lef_dir):
    found = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    found[macro] = (float(match.group(1)), float(match.group(2)))
    return found


def edges(path):
    centres = []
    with open(path) as handle:
        for line in handle:
            match = BBOX.search(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif line.startswith("violation type") or not line.strip() or line.startswith("\t"):
                continue
            else:
                fail(f"unread line in {path}: {line.strip()}")
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stage", help="congestion report at the global route's end, marked red")
    parser.add_argument("--fresh", help="congestion report of a fresh global route, marked black")
    parser.add_argument("--um-per-pixel", type=float, default=0.43065, help="the scale of runs/signoff_lp.png")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    size = sizes(args.lef_dir)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {}

    def layer(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    def box(x1, y1, x2, y2, colour):
        top.shapes(layer(colour)).insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    box(die[0], die[1], die[2], die[3], 0xffffff)
    cells = 0
    for name, master, x, y, orient in re.findall(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master not in size or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if master.startswith("fakeram"):
            box(x, y, x + width, y + height, MACRO)
            continue
        plain = name.replace("\\", "")
        colour = next((unit_colour for prefix, unit_colour, label in UNITS if plain.startswith(prefix)), OTHER)
        box(x, y, x + width, y + height, colour)
        cells += 1
    if not cells:
        fail(f"no placed cells in {args.def_file}")
    marks = {}
    for path, colour in ((args.stage, STAGE), (args.fresh, FRESH)):
        if path:
            marks[path] = edges(path)
            for x, y in marks[path]:
                box(x - 1.5, y - 1.5, x + 1.5, y + 1.5, colour)

    gds = args.out + ".gds"
    layout.write(gds)
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    order = {index: colour for colour, index in layers.items()}
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        colour = order[int(node.source.split("/")[0]) - 1]
        node.fill_color = colour
        node.frame_color = colour if colour != 0xffffff else 0x808080
        node.dither_pattern = 0
        view.set_layer_properties(properties, node)
        properties.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
    width = round((die[2] - die[0]) / args.um_per_pixel)
    height = round((die[3] - die[1]) / args.um_per_pixel)
    view.save_image(args.out, width, height)
    os.remove(gds)
    print(f"congestion_map: {cells} cells, " + ", ".join(f"{len(found)} edges of {path}" for path, found in marks.items())
          + f", {width} x {height} pixels in {args.out}")


if __name__ == "__main__":
    main()
