#!/usr/bin/env python3
"""Trial of release 1.1's change as a metal-only fix on the spare-cell base.

The change, mapped onto the spare functions, is put on the base's free spares, each cell on the
nearest free spare of its kind to the pins that it joins, and the connections that the fix would
add are measured. The layout is read only.
"""

import argparse
import heapq
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cone import liberty_functions  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
PORT_FIELDS = {"old": 2, "sink": 2, "register_d": 4, "register_q": 4}


def fail(message):
    print(f"spare_map: FAIL, {message}")
    sys.exit(1)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def short_name(instance):
    return instance.split("$")[0]


def point_text(point):
    return f"({point[0]:.3f}, {point[1]:.3f})"


def read_ports(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 2 or PORT_FIELDS.get(fields[1]) != len(fields) - 2:
            fail(f"{path}:{number}: cannot read '{line}'")
        ports[fields[0]] = fields[1:]
    if not ports:
        fail(f"{path} names no ports")
    return ports


def read_netlist(path):
    """The one module of a gate netlist: its port directions and its cells with their pins."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1 or "endmodule" not in text:
        fail(f"{path} does not hold exactly one module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    directions, cells = {}, {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        kind = statement.split()[0]
        if kind in ("input", "output", "wire"):
            if "[" in statement:
                fail(f"{path}: vector declaration '{statement}'")
            for name in statement[len(kind):].split(","):
                if kind != "wire":
                    directions[name.strip()] = kind
            continue
        match = re.fullmatch(r"(\w+) (\S+) \((.*)\)", statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, body_pins = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", body_pins))
        if len(pins) != body_pins.count(".") or name in cells:
            fail(f"{path}: cannot read the pins of {name}")
        cells[unescape(name)] = (master, pins)
    if not cells:
        fail(f"{path} holds no cells")
    return directions, cells


class Layout:
    """The placed instances of a DEF and the pins on its nets."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.pin_net = {}
        self.nets = {}
        section = None
        entry = []
        net = None
        collecting = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and "MICRONS" in words:
                    self.units = float(words[words.index("MICRONS") + 1])
                elif words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS":
                    entry.append(line)
                    if ";" in line:
                        self.component("".join(entry))
                        entry = []
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        self.nets[net] = []
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                        collecting = True
                    connections, plus, _ = line.partition(" + ")
                    if words[0] in ("+", "NEW"):
                        collecting = False
                    if collecting and net:
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                            if instance == "PIN":
                                self.nets[net].append(("PIN", unescape(pin)))
                            elif not re.fullmatch(r"-?\d+|\*", instance):
                                self.nets[net].append((unescape(instance), pin))
                                self.pin_net[(unescape(instance), pin)] = net
                    if plus:
                        collecting = False
                    if line.rstrip().endswith(";"):
                        net = None
                        collecting = False
        if self.units is None or not self.components:
            fail(f"{path} has no units or no components")
        if not self.nets:
            fail(f"{path} has no nets")

    def component(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        if not match:
            fail(f"{self.path}: cannot read component '{text.strip()[:80]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
        self.components[unescape(match.group(1))] = (match.group(2), location)

    def clock_root(self, instance, pin="CLK"):
        """The port at the root of the clock on a pin, followed up through buffers and clock gates."""
        seen = set()
        while True:
            net = self.pin_net.get((instance, pin))
            if net is None or net in seen:
                return None
            seen.add(net)
            members = self.nets[net]
            ports = [name for kind, name in members if kind == "PIN"]
            if ports:
                return ports[0]
            drivers = [(name, out) for name, out in members if out in ("Y", "GCLK")]
            if len(drivers) != 1:
                return None
            instance, out = drivers[0]
            pin = "A" if out == "Y" else "CLK"


class Resolver:
    """Instances of the change by name in the base, by register name where the suffix differs."""

    def __init__(self, layout):
        self.layout = layout
        self.by_register = None
        self.results = {}

    def __call__(self, name):
        if name in self.results:
            return self.results[name]
        if name in self.layout.components:
            result = ("name", name)
        else:
            if self.by_register is None:
                self.by_register = {}
                for other, (master, _) in self.layout.components.items():
                    if REGISTER.match(master):
                        self.by_register.setdefault(short_name(other), []).append(other)
            found = self.by_register.get(short_name(name), []) if "$" in name else []
            result = ("register name", found[0]) if len(found) == 1 else ("unresolved", None)
        self.results[name] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="the change mapped onto spare cells")
    parser.add_argument("--ports", required=True, type=Path, help="what each port of the change stands for")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the base's placed or final DEF")
    parser.add_argument("--plan", required=True, type=Path, help="the spare plan's clusters (JSON)")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path,
                        help="Liberty files of the spare cells and the patch's registers")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--assignment", required=True, type=Path, help="each cell of the change and its spare")
    args = parser.parse_args()

    for output in (args.report, args.assignment):
        if output.resolve().parent in (args.def_file.resolve().parent, args.plan.resolve().parent):
            fail(f"{output} would be written beside the layout")

    ports = read_ports(args.ports)
    directions, gates = read_netlist(args.netlist)
    if set(directions) != set(ports):
        fail(f"the ports of {args.netlist} and {args.ports} differ: "
             f"{sorted(set(directions) ^ set(ports))[:6]}")
    functions_of = liberty_functions(args.liberty)
    outputs_of = {cell: set(pins) for cell, pins in functions_of.items()}
    plan = json.loads(args.plan.read_text())
    for key in ("prefix", "reach_um", "cluster", "clusters"):
        if key not in plan:
            fail(f"{args.plan} has no {key}")
    reach = float(plan["reach_um"])
    layout = Layout(args.def_file)
    resolve = Resolver(layout)
    failures = []
    lines = []

    def say(text=""):
        lines.append(text)

    def say_table(rows):
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        for row in rows:
            say("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # spares of the plan in the layout
    spares = {}
    clusters = {cluster["name"]: cluster for cluster in plan["clusters"]}
    planned = set()
    worst_offset = 0.0
    for cluster in plan["clusters"]:
        centre = (float(cluster["x"]), float(cluster["y"]))
        for master, count in cluster["cells"]:
            function = master.split("_")[0].lower()
            for index in range(int(count)):
                name = f"{cluster['name']}_{function}_{index}"
                planned.add(name)
                if name not in layout.components:
                    fail(f"{name} of the plan is not in {args.def_file}")
                placed_master, location = layout.components[name]
                if placed_master != master:
                    fail(f"{name} is {placed_master} in {args.def_file} and {master} in the plan")
                if location is None:
                    fail(f"{name} is not placed in {args.def_file}")
                if master not in outputs_of:
                    fail(f"no Liberty cell {master}")
                worst_offset = max(worst_offset, manhattan(location, centre))
                used = any((name, pin) in layout.pin_net for pin in outputs_of[master])
                clock = None
                if REGISTER.match(master):
                    clock = layout.clock_root(name)
                    if clock is None:
                        fail(f"the clock of {name} cannot be traced to a port in {args.def_file}")
                    if clock != cluster["clock"]:
                        failures.append(f"{name} is clocked by {clock}, the plan has {cluster['clock']}")
                spares[name] = {"master": master, "location": location, "cluster": cluster["name"],
                                "centre": centre, "clock": clock, "in use": used}
    if not spares:
        fail(f"{args.plan} lists no spares")
    if worst_offset > reach:
        fail(f"a spare lies {worst_offset:.1f} um from its cluster's centre, "
             f"so {args.plan} is not the plan of {args.def_file}")
    prefix = plan["prefix"]
    outside = sorted(name for name, (master, _) in layout.components.items()
                     if name.startswith(prefix) and name not in planned and not name.endswith("_tie"))
    flop_masters = [master for master, _ in plan["cluster"] if REGISTER.match(master)]

    # the change's nets
    nets = {}

    def net_of(name):
        return nets.setdefault(name, {"driver": None, "loads": []})

    def drive(name, end):
        net = net_of(name)
        if net["driver"] is not None:
            fail(f"net {name} of {args.netlist} has two drivers")
        net["driver"] = end

    registers = {}
    for port, (role, instance, pin, *rest) in sorted(ports.items()):
        if role == "old":
            drive(port, ("base", instance, pin))
        elif role == "sink":
            net_of(port)["loads"].append(("base", instance, pin))
        else:
            register = registers.setdefault(instance, {"cell": rest[0], "clock_register": rest[1]})
            if role == "register_q":
                drive(port, ("register", instance, pin))
                register["q"] = (port, pin)
            else:
                net_of(port)["loads"].append(("register", instance, pin))
                register["d"] = port
        if (directions[port] == "input") != (role in ("old", "register_q")):
            fail(f"port {port} of {args.netlist} is an {directions[port]}, which its role {role} is not")
    for name, (master, pins) in sorted(gates.items()):
        if master not in outputs_of:
            fail(f"no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs_of[master]:
                drive(net, ("gate", name, pin))
            else:
                net_of(net)["loads"].append(("gate", name, pin))
    for name, net in nets.items():
        if net["driver"] is None:
            fail(f"net {name} of {args.netlist} has no driver")
    unread = sorted(name for name, net in nets.items() if not net["loads"] and directions.get(name) == "input")

    # existing instances of the base
    say("Mapping trial of the change on the spare-cell base")
    say(f"layout   {args.def_file}")
    say(f"plan     {args.plan}, {len(clusters)} clusters, reach {reach:g} um")
    say(f"change   {args.netlist}, {len(gates)} cells and {len(registers)} new registers")
    say()
    say("Names")
    location = {}
    base_ends = sorted({(end[1], end[2]) for net in nets.values()
                        for end in [net["driver"]] + net["loads"] if end[0] == "base"})
    counts = {"name": 0, "register name": 0, "unresolved": 0}
    for instance, pin in base_ends:
        how, found = resolve(instance)
        counts[how] += 1
        if how == "register name":
            say(f"  {instance} {pin}: taken from register {found}, whose suffix differs")
        elif how == "unresolved":
            say(f"  {instance} {pin}: not in the base; its connections are left out of targets and lengths")
            failures.append(f"{instance} is not in the base")
        if found:
            location[("base", instance)] = layout.components[found][1]
    say(f"  {len(base_ends)} pins of existing instances, outputs that the change reads and the changed registers' D:")
    say(f"  {counts['name']} found by name, {counts['register name']} by register name, "
        f"{counts['unresolved']} unresolved")
    for port in unread:
        say(f"  {port} ({' '.join(ports[port][1:3])}) is read by no cell of the mapped change")
    sinks = sorted({(ports[port][1], ports[port][2]) for port in ports if ports[port][0] == "sink"})
    for instance, pin in sinks:
        found = resolve(instance)[1]
        if found:
            say(f"  changed register {instance} at {point_text(layout.components[found][1])}")
    for name, register in sorted(registers.items()):
        how, found = resolve(name)
        if found:
            master, place = layout.components[found]
            say(f"  new register {name} is in the base as an ordinary register ({master} at "
                f"{point_text(place)}); it stays there, and the trial takes a spare flop instead")
        how, found = resolve(register["clock_register"])
        register["clock"] = layout.clock_root(found) if found else None
        if register["clock"] is None:
            fail(f"the clock of {name} cannot be found from {register['clock_register']} in {args.def_file}")
        say(f"  new register {name} takes the clock of {found}: {register['clock']}")
    if outside:
        say(f"  {len(outside)} spares of the layout are not in the plan's cluster list and are not offered, "
            f"for example {outside[0]}")
    in_use = sorted(name for name, spare in spares.items() if spare["in use"])
    say(f"  {len(spares)} spares in the plan, {len(in_use)} of them already in use, "
        f"farthest {worst_offset:.1f} um from its cluster's centre")

    # targets and assignment
    def place_of(end):
        return location.get(end[:2])

    assigned = {}
    taken = set()
    short = {}

    def take(kind, name, master, target, clock=None):
        candidates = sorted((manhattan(target, spare["location"]), spare_name)
                            for spare_name, spare in spares.items()
                            if spare["master"] == master and (clock is None or spare["clock"] == clock))
        passed = 0
        for distance, spare_name in candidates:
            if not spares[spare_name]["in use"] and spare_name not in taken:
                taken.add(spare_name)
                assigned[(kind, name)] = {"spare": spare_name, "target": target, "distance": distance,
                                          "passed": passed, "master": master}
                location[(kind, name)] = spares[spare_name]["location"]
                return
            passed += 1
        short.setdefault(master, []).append(name)

    known = [place for place in location.values() if place]
    if not known:
        fail(f"no instance that the change reads is in {args.def_file}")
    centre_of_change = mean(known)

    def reach_ends(net_name, upstream, found, seen):
        if net_name in seen:
            return
        seen.add(net_name)
        net = nets[net_name]
        for end in ([net["driver"]] if upstream else net["loads"]):
            if end[0] == "base":
                if place_of(end):
                    found.add(end[1])
            elif end[0] == "gate":
                master, pins = gates[end[1]]
                for pin, other in pins.items():
                    if (pin in outputs_of[master]) != upstream:
                        reach_ends(other, upstream, found, seen)

    # The new registers are placed first, at the centre of the existing pins that their logic joins,
    # because no gate of that logic has a place yet.
    for name, register in sorted(registers.items()):
        ends = set()
        reach_ends(register["d"], True, ends, set())
        reach_ends(register["q"][0], False, ends, set())
        target = mean([location[("base", end)] for end in sorted(ends)]) if ends else centre_of_change
        pin = register["q"][1]
        if pin not in functions_of.get(register["cell"], {}):
            fail(f"no Liberty function of {register['cell']} {pin}")
        function = functions_of[register["cell"]][pin]
        matching = [flop for flop in flop_masters if functions_of.get(flop, {}).get(pin) == function]
        if not matching:
            short.setdefault(f"a spare flop with {pin} as in {register['cell']}", []).append(name)
            continue
        master = matching[0]
        take("register", name, master, target, register["clock"])

    # gates in topological order from the inputs, each at the mean of its ends that have a place
    waiting = {name: 0 for name in gates}
    readers = {name: [] for name in gates}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            driver = nets[net]["driver"]
            if pin not in outputs_of[master] and driver[0] == "gate":
                waiting[name] += 1
                readers[driver[1]].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    heapq.heapify(ready)
    order = []
    while ready:
        name = heapq.heappop(ready)
        order.append(name)
        for reader in readers[name]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                heapq.heappush(ready, reader)
    if len(order) != len(gates):
        fail(f"{args.netlist} has a combinational loop")
    alone = 0
    for name in order:
        master, pins = gates[name]
        ends = set()
        for pin, net in pins.items():
            if pin in outputs_of[master]:
                ends.update(nets[net]["loads"])
            else:
                ends.add(nets[net]["driver"])
        points = [place_of(end) for end in sorted(ends) if place_of(end)]
        if not points:
            alone += 1
        take("gate", name, master, mean(points) if points else centre_of_change)

    # functions against spares
    say()
    say("Functions")
    say(f"  a spare is in reach of a register when its cluster's centre is within {reach:g} um of the register's origin")
    sink_places = [(short_name(instance), layout.components[resolve(instance)[1]][1])
                   for instance, _ in sinks if resolve(instance)[1]]
    needed = {}
    for name, (master, _) in gates.items():
        needed[master] = needed.get(master, 0) + 1
    register_clocks = {register["clock"] for register in registers.values()}
    header = ["cell", "needed"] + [f"in reach of {name}" for name, _ in sink_places] + ["in the layout", ""]
    rows = []
    masters = [master for master, _ in plan["cluster"]] + sorted(set(needed) - {m for m, _ in plan["cluster"]})
    for master in masters:
        offered = [spare for spare in spares.values() if spare["master"] == master and not spare["in use"]]
        if REGISTER.match(master):
            offered = [spare for spare in offered if spare["clock"] in register_clocks]
            count = len(registers)
        else:
            count = needed.get(master, 0)
        reached = [sum(1 for spare in offered if manhattan(spare["centre"], place) <= reach)
                   for _, place in sink_places]
        marks = []
        if count > len(offered):
            marks.append("short")
        for (sink, _), number in zip(sink_places, reached):
            if count > number:
                marks.append(f"short in reach of {sink}")
        rows.append([master + (" on " + "/".join(sorted(register_clocks)) if REGISTER.match(master) else ""),
                     str(count)] + [str(number) for number in reached] + [str(len(offered)), ", ".join(marks)])
    say_table([header] + rows)
    for master, names in sorted(short.items()):
        message = f"short of {master}: {len(names)} left without a spare ({', '.join(names[:8])})"
        say(f"  {message}")
        failures.append(message)
    within = [row[0] for row in rows if "short in reach" in row[-1]]
    if within:
        say(f"  short within reach of a changed register, so taken farther away: {', '.join(within)}")
    elif not short:
        say("  no function runs short, in reach of either changed register or in the layout")

    # connections that the fix adds
    def end_text(end):
        if end[0] == "base":
            return f"{end[1]} {end[2]}"
        spare = assigned.get((end[0], end[1]))
        where = spare["spare"] if spare else "no spare"
        return f"{where} {end[2]} ({end[0]} {end[1]})"

    lengths = []
    left_out = 0
    for name, net in sorted(nets.items()):
        start = place_of(net["driver"])
        for load in net["loads"]:
            finish = place_of(load)
            if start and finish:
                lengths.append((manhattan(start, finish), end_text(net["driver"]), end_text(load)))
            else:
                left_out += 1
    say()
    say("Connections")
    say("  lengths are Manhattan between instance origins, from each driver to each of its loads")
    if lengths:
        longest = max(lengths)
        say(f"  longest added connection {longest[0]:.1f} um, from {longest[1]} to {longest[2]}")
        say(f"  added wire length {sum(length for length, _, _ in lengths):.1f} um over {len(lengths)} connections")
    if left_out:
        say(f"  {left_out} connections left out, an end having no place")
    if assigned:
        farthest = max(assigned.items(), key=lambda item: (item[1]["distance"], item[0]))
        say(f"  farthest spare from its target: {farthest[1]['spare']} for {farthest[0][0]} {farthest[0][1]}, "
            f"{farthest[1]['distance']:.1f} um")
        beyond = sum(1 for item in assigned.values() if item["distance"] > reach)
        passed = sum(1 for item in assigned.values() if item["passed"])
        say(f"  {beyond} spares beyond {reach:g} um of their target, {passed} taken past a nearer one already in use")
    if alone:
        say(f"  cells with no placed pin, aimed at the change's centre {point_text(centre_of_change)}: {alone}")

    # clusters used
    say()
    say("Clusters used")
    used = {}
    for item in assigned.values():
        used.setdefault(spares[item["spare"]]["cluster"], []).append(item["master"].split("_")[0])
    table = [["cluster", "reason", "centre", "spares", "cells"]]
    for name in sorted(used):
        cluster = clusters[name]
        kinds = sorted(set(used[name]))
        table.append([name, cluster["reason"], point_text((cluster["x"], cluster["y"])), str(len(used[name])),
                      ", ".join(f"{used[name].count(kind)} {kind}" for kind in kinds)])
    say_table(table)
    say(f"  {len(used)} of {len(clusters)} clusters, {len(assigned)} spares")

    for output in (args.report, args.assignment):
        output.parent.mkdir(parents=True, exist_ok=True)
    with args.assignment.open("w") as handle:
        handle.write(f"# generated by scripts/spare_map.py from {args.netlist}, {args.def_file} and {args.plan}\n")
        handle.write("# kind\tname\tcell\tspare\tspare x\tspare y\ttarget x\ttarget y\tdistance um\n")
        for (kind, name), item in sorted(assigned.items()):
            numbers = spares[item["spare"]]["location"] + item["target"] + (item["distance"],)
            handle.write("\t".join([kind, name, item["master"], item["spare"]] + [f"{n:.3f}" for n in numbers]) + "\n")
    say()
    if failures:
        for message in failures:
            say(f"spare_map: FAIL, {message}")
    else:
        say(f"spare_map: PASS, {len(gates)} cells and {len(registers)} registers on spares of {len(used)} clusters")
    text = "\n".join(lines) + "\n"
    args.report.write_text(f"# generated by scripts/spare_map.py\n{text}")
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
