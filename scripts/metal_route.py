#!/usr/bin/env python3
"""DEF steps of the metal-only ECO's routing: the held design, and the splice of the new wires.

held: every net that the change leaves alone becomes a special net, its wires and vias turned into
special shapes, so that the router takes them as fixed. A net routed whole loses its wires. A net
that only gains pins stays held, and a branch net joins its tap pin to the new pins.

splice: the wires of the routed nets go into the patched DEF, a branch's wires onto its own net,
and every other line of the patched DEF is kept as it is.

lengths: the new wire of each changed net, longest first.

check: the router's violations, where only those of a branch at its tap pin may stand. There the held
wire of a net covers its own pin, which the router takes for a short to the branch; both are one net
once spliced.
"""

import argparse
import re
import sys
from pathlib import Path

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
BRANCH_SUFFIX = "__eco_branch"


def fail(message):
    print(f"metal_route: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Def:
    """A DEF as text around its NETS and SPECIALNETS sections, each net an entry of its own."""

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.nets_start = text.index("\nNETS ") + 1
        self.nets_end = text.index("\nEND NETS", self.nets_start) + 1
        body = text[self.nets_start:self.nets_end]
        first = body.index("\n") + 1
        self.entries = {}
        self.order = []
        for chunk in re.split(r"\n(?=\s+- )", body[first:].rstrip("\n")):
            if not chunk.strip():
                continue
            name = unescape(chunk.split()[1])
            if name in self.entries:
                fail(f"{path}: net {name} twice")
            self.entries[name] = chunk.strip("\n")
            self.order.append(name)
        self.text = text
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        self.units = int(match.group(1))

    def section(self, name):
        start = self.text.index(f"\n{name} ") + 1
        end = self.text.index(f"\nEND {name}", start) + 1
        return self.text[start:end]


def split_entry(entry):
    """The net's header (name, pins, properties) and its wiring, without the closing semicolon."""
    body = entry.rstrip()
    if not body.endswith(";"):
        fail(f"net entry does not end with ';': {body[:80]}")
    body = body[:-1].rstrip()
    match = WIRING.search(body)
    if not match:
        return body, ""
    return body[:match.start()].rstrip(), body[match.start():]


def pins_of(header):
    text = header.split("+", 1)[0]
    return [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


def layer_widths(tech_lef, units):
    widths = {}
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE ROUTING", match.group(2)):
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.M)
            widths[match.group(1)] = round(float(width.group(1)) * units)
    return widths


def via_metals(design, tech_lef, widths):
    """The two metal layers of every via, from the DEF's VIAS section and the technology LEF."""
    vias = {}
    for entry in re.split(r"\n\s+- ", design.section("VIAS"))[1:]:
        name = entry.split()[0]
        layers = re.findall(r"\+ RECT (\w+)", entry)
        match = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", entry)
        if match:
            layers += [match.group(1), match.group(3)]
        vias[name] = sorted({layer for layer in layers if layer in widths})
    lef = Path(tech_lef).read_text()
    for match in re.finditer(r"^VIA (\w+).*?^END \1", lef, re.S | re.M):
        layers = re.findall(r"^\s*LAYER (\w+)", match.group(0), re.M)
        vias[match.group(1)] = sorted({layer for layer in layers if layer in widths})
    return vias


def tokens(wiring):
    return re.findall(r"\(|\)|[^\s()]+", wiring)


def special_shapes(wiring, widths, vias):
    """Regular wiring as special shapes: a rectangle for each segment and patch, and each via."""
    rects, placed = [], []
    words = tokens(wiring)
    i = 0
    layer = None
    current = None
    after_point = False

    def read_point(i):
        if words[i] != "(":
            fail(f"expected a point at '{' '.join(words[i:i + 6])}'")
        j = words.index(")", i)
        values = words[i + 1:j]
        return j + 1, values

    while i < len(words):
        word = words[i]
        if word in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD") or word == "NEW":
            if word == "NEW" or word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[i + 1]
                if layer not in widths:
                    fail(f"unknown layer {layer}")
                current = None
                after_point = False
                i += 2
                continue
            i += 1
            continue
        if word == "TAPER":
            i += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
            continue
        if word == "VIRTUAL":
            i, values = read_point(i + 1)
            current = (int(values[0]) if values[0] != "*" else current[0],
                       int(values[1]) if values[1] != "*" else current[1], None)
            after_point = True
            continue
        if word == "RECT":
            i, values = read_point(i + 1)
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            x, y = current[0], current[1]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        if word == "(":
            i, values = read_point(i)
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if current is not None and after_point:
                half = widths[layer] // 2
                start = half if current[2] is None else current[2]
                end = half if extension is None else extension
                (x1, y1, e1), (x2, y2, e2) = (current[:2] + (start,)), (point[:2] + (end,))
                if y1 == y2:
                    if x1 > x2:
                        (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
                    rects.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
                elif x1 == x2:
                    if y1 > y2:
                        (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
                    rects.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
                else:
                    fail(f"diagonal segment on {layer} at {current} {point}")
            current = point
            after_point = True
            continue
        if word in vias:
            if current is None:
                fail(f"via {word} without a point")
            placed.append((layer, current[0], current[1], word))
            metals = vias[word]
            if len(metals) == 2 and layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            i += 1
            if i < len(words) and words[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"via {word} with an orientation")
            after_point = True
            continue
        fail(f"cannot read wiring at '{' '.join(words[i:i + 8])}'")
    return rects, placed


def raw_pins(header):
    """The pins of a net entry as the DEF spells them."""
    text = header.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def held_entry(header, wiring, widths, vias, drop_pins=()):
    """A net as a special net: its pins but those dropped, and its shapes. Names stay as the DEF
    spells them, because a port's net is written without escapes."""
    raw_name = header.split()[1]
    pins = [(a, b) for a, b in raw_pins(header) if (unescape(a), b) not in drop_pins]
    properties = re.findall(r"\+\s*USE\s+\w+", header)
    lines = [f"    - {raw_name}" + "".join(f" ( {a} {b} )" for a, b in pins)
             + "".join(" " + prop for prop in properties)]
    rects, placed = special_shapes(wiring, widths, vias)
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for number, (layer, x, y, via) in enumerate(placed):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    return "\n".join(lines) + " ;"


def read_routes(path):
    routes = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: cannot read '{line}'")
        name, routing, kind, tap, tap_pin, new_pins = fields
        routes[name] = {"routing": routing, "kind": kind, "tap": (tap, tap_pin),
                        "new": [tuple(item.rsplit("/", 1)) for item in new_pins.split()]}
    if not routes:
        fail(f"{path} names no net")
    return routes


def held(args):
    design = Def(args.patched)
    widths = layer_widths(args.tech_lef, design.units)
    vias = via_metals(design, args.tech_lef, widths)
    routes = read_routes(args.nets)
    missing = sorted(set(routes) - set(design.entries))
    if missing:
        fail(f"not in {args.patched}: {' '.join(missing[:5])}")
    regular, special = [], []
    for name in design.order:
        header, wiring = split_entry(design.entries[name])
        route = routes.get(name)
        if route and route["routing"] == "whole":
            regular.append(header + " ;")
        elif route and route["routing"] == "branch":
            pins = pins_of(header)
            drop = [route["tap"]] + route["new"]
            for pin in drop:
                if pin not in pins:
                    fail(f"{pin[0]} {pin[1]} is not on net {name} in {args.patched}")
            special.append(held_entry(header, wiring, widths, vias, drop))
            spelled = {(unescape(a), b): (a, b) for a, b in raw_pins(header)}
            regular.append(f"    - {header.split()[1]}{BRANCH_SUFFIX}"
                           + "".join(f" ( {spelled[pin][0]} {spelled[pin][1]} )" for pin in drop) + " + USE SIGNAL ;")
        else:
            special.append(held_entry(header, wiring, widths, vias))
    text = design.text
    specials = design.section("SPECIALNETS")
    count = int(re.match(r"SPECIALNETS (\d+) ;", specials).group(1))
    body = specials[specials.index("\n") + 1:]
    new_specials = f"SPECIALNETS {count + len(special)} ;\n" + body + "\n".join(special) + "\n"
    new_nets = f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\n"
    start = text.index("\nSPECIALNETS ") + 1
    end = text.index("\nEND SPECIALNETS", start) + 1
    if start > design.nets_start:
        fail("SPECIALNETS after NETS")
    out = text[:start] + new_specials + text[end:design.nets_start] + new_nets + text[design.nets_end:]
    Path(args.out).write_text(out)
    print(f"metal_route: {len(special)} nets held, {len(regular)} to route "
          f"({sum(1 for r in routes.values() if r['routing'] == 'branch')} branches), {args.out}")


def splice(args):
    design = Def(args.patched)
    routed = Def(args.routed)
    routes = read_routes(args.nets)
    out = []
    counts = {"whole": 0, "branch": 0, "unrouted": 0}
    for name in design.order:
        entry = design.entries[name]
        route = routes.get(name)
        if route is None:
            out.append(entry)
            continue
        header, wiring = split_entry(entry)
        if route["routing"] == "whole":
            if name not in routed.entries:
                fail(f"net {name} is not in {args.routed}")
            _, new_wiring = split_entry(routed.entries[name])
            if not new_wiring and route["kind"] != "cut":
                counts["unrouted"] += 1
                print(f"metal_route: net {name} has no wires in {args.routed}")
            out.append(header + ("\n      " + new_wiring if new_wiring else "") + " ;")
            counts["whole"] += 1
        else:
            branch = name + BRANCH_SUFFIX
            if branch not in routed.entries:
                fail(f"net {branch} is not in {args.routed}")
            _, new_wiring = split_entry(routed.entries[branch])
            if not new_wiring:
                counts["unrouted"] += 1
                print(f"metal_route: branch {branch} has no wires in {args.routed}")
            new_wiring = WIRING.sub("NEW", new_wiring, count=1)
            out.append(header + ("\n      " + wiring if wiring else "")
                       + ("\n      " + new_wiring if new_wiring else "") + " ;")
            counts["branch"] += 1
    if counts["unrouted"]:
        fail(f"{counts['unrouted']} changed nets have no new wires")
    text = design.text
    nets = f"NETS {len(out)} ;\n" + "\n".join(out) + "\n"
    text = text[:design.nets_start] + nets + text[design.nets_end:]

    # the ports in the base database's order, so that a database read from this DEF lists them alike
    order = [line.strip() for line in Path(args.pin_order).read_text().splitlines() if line.strip()]
    start = text.index("\nPINS ") + 1
    end = text.index("\nEND PINS", start) + 1
    header = text[start:text.index("\n", start) + 1]
    entries = {}
    for chunk in re.split(r"\n(?=\s+- )", text[start + len(header):end].rstrip("\n")):
        if chunk.strip():
            entries[unescape(chunk.split()[1])] = chunk
    if set(entries) != set(order):
        fail(f"the ports of {args.patched} and {args.pin_order} differ")
    text = text[:start] + header + "\n".join(entries[name] for name in order) + "\n" + text[end:]
    Path(args.out).write_text(text)
    print(f"metal_route: {counts['whole']} nets routed whole and {counts['branch']} branches spliced into {args.out}")


def wire_length(wiring):
    """The length of a net's wire segments, in database units."""
    total = 0
    for element in re.split(r"\bNEW\b|\+\s*ROUTED\b", wiring):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", re.sub(r"(RECT|VIRTUAL)\s*\([^)]*\)", "", element)):
            last = points[-1] if points else (None, None)
            points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x1 - x2) + abs(y1 - y2)
    return total


def lengths(args):
    routed = Def(args.routed)
    routes = read_routes(args.nets)
    rows = []
    for name, route in routes.items():
        key = name if route["routing"] == "whole" else name + BRANCH_SUFFIX
        if key not in routed.entries:
            fail(f"net {key} is not in {args.routed}")
        _, wiring = split_entry(routed.entries[key])
        rows.append((wire_length(wiring) / routed.units, name, route["routing"]))
    rows.sort(key=lambda row: (-row[0], row[1]))
    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/metal_route.py from the routed nets of the held design\n")
        handle.write("# net\tnew wire um\trouting\n")
        for length, name, routing in rows:
            handle.write(f"{name}\t{length:.3f}\t{routing}\n")
    print(f"metal_route: {sum(row[0] for row in rows):.1f} um of new wire on {len(rows)} nets, "
          f"longest {rows[0][1]} {rows[0][0]:.1f} um")


def check(args):
    routes = read_routes(args.nets)
    branches = {name for name, route in routes.items() if route["routing"] == "branch"}
    text = Path(args.report).read_text()
    entries = re.findall(r"violation type: (.+?)\n\s*srcs:(.*?)\n\s*bbox = (.*?) on Layer (\w+)", text)
    if text.count("violation type") != len(entries):
        fail(f"cannot read every violation of {args.report}")
    taps = {}
    for kind, sources, box, layer in entries:
        nets = [unescape(source.split(":", 1)[1]) for source in sources.split() if source.startswith("net:")]
        if kind.strip() == "Short" and len(nets) == 2 and nets[1] == nets[0] + BRANCH_SUFFIX and nets[0] in branches:
            taps.setdefault(nets[0], set()).add((box, layer))
    artifacts, others, seen = 0, [], set()
    for kind, sources, box, layer in entries:
        nets = [unescape(source.split(":", 1)[1]) for source in sources.split() if source.startswith("net:")]
        kind = kind.strip()
        short = kind == "Short" and len(nets) == 2 and nets[1] == nets[0] + BRANCH_SUFFIX
        area = kind == "Min Area" and len(nets) == 1
        # one short and one minimum-area marker a tap, each on the tap's own box and net alone
        if (short or area) and (box, layer) in taps.get(nets[0], ()) and (kind, nets[0], box) not in seen:
            seen.add((kind, nets[0], box))
            artifacts += 1
        else:
            others.append(f"{kind} {' '.join(nets)} {box} {layer}")
    for line in others[:20]:
        print(f"metal_route: violation {line}")
    if others:
        fail(f"{len(others)} violations of {args.report} besides {artifacts} at branch taps")
    print(f"metal_route: {args.report}: {artifacts} violations, each a held wire on its own net's tap pin, "
          f"at {len(taps)} of {len(branches)} branches; no other")
    if len(taps) > len(branches):
        fail("more taps than branches")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("held", help="the design with every unchanged net held as a special net")
    step.add_argument("--patched", required=True, type=Path)
    step.add_argument("--nets", required=True, type=Path)
    step.add_argument("--tech-lef", required=True, type=Path)
    step.add_argument("--out", required=True, type=Path)
    step = steps.add_parser("splice", help="the routed nets' wires in the patched DEF")
    step.add_argument("--patched", required=True, type=Path)
    step.add_argument("--routed", required=True, type=Path)
    step.add_argument("--nets", required=True, type=Path)
    step.add_argument("--pin-order", required=True, type=Path, help="the ports in the base database's order")
    step.add_argument("--out", required=True, type=Path)
    step = steps.add_parser("lengths", help="the new wire of each changed net")
    step.add_argument("--routed", required=True, type=Path)
    step.add_argument("--nets", required=True, type=Path)
    step.add_argument("--out", required=True, type=Path)
    step = steps.add_parser("check", help="the router's violations, of which only tap artifacts may stand")
    step.add_argument("--report", required=True, type=Path)
    step.add_argument("--nets", required=True, type=Path)
    args = parser.parse_args()
    {"held": held, "splice": splice, "lengths": lengths, "check": check}[args.step](args)


if __name__ == "__main__":
    main()
