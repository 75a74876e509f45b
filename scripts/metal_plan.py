#!/usr/bin/env python3
"""Connections of the metal-only ECO on the spare-cell base.

The change, mapped onto the spare functions and placed on spares by scripts/spare_map.py, becomes a
list of pin connections in the base's final layout. Each existing net that the change joins is named,
each new net gets a name, the two new flops join a scan chain in front of a neighbour, and every
changed net gets a routing method. A net is routed whole unless it has wires on a frozen layer. Such a
net must only gain pins, and it keeps its wires and gets a branch from a pin near the new ones. The assignment is
what the database step, the router step and the spare check read.
"""

import argparse
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cone import liberty_functions  # noqa: E402
from spare_map import Layout, manhattan, read_netlist, read_ports, short_name  # noqa: E402

NEW_NET_PREFIX = "eco_metal_"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER_CELL = re.compile(r"^(DFF|SDF)")
SMALL_CELL = re.compile(r"^(INV|BUF|HB|NAND2|NOR2|AND2|OR2|SDF|DFF)")
CROWDED_PIN_UM = 20.0
TAP_DEPTH = 8
REFINE_ROUNDS = 20
ANNEAL_SEED = 1
ANNEAL_MOVES = 40000
ANNEAL_START = 50.0
ANNEAL_END = 0.1
REPEATER_ROUNDS = 3
# a net wider than its driver allows needs a repeater, which costs as much as this much wire
OVER_COST = 200.0
OVER_COST_PER_UM = 2.0
REPEATER_CELL = "INVx2_ASAP7_75t_R"
# The spans that kept the slew at SS under the libraries' 320 ps in the routed trials (run record
# metal_stage): an x1 output, the spares' and the flops', into a net of two pins, and the x2
# inverter, each less for every further load. An existing net may grow by ADDED_SPAN_UM.
STRONG = {"INVx2"}
WEAK_SPAN_UM = 55.0
STRONG_SPAN_UM = 95.0
SPAN_PER_LOAD_UM = 3.0
ADDED_SPAN_UM = 20.0
NEAR_UM = 10.0
PAIR_DISTANCE_UM = 20.0
WIRE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\w+)")
VIA_NAME = re.compile(r"\)\s+([A-Za-z]\w*)")


def fail(message):
    print(f"metal_plan: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def wire_layers(path, vias):
    """Each net's wiring layers, metal and cut, from the DEF's NETS section."""
    layers = {}
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = unescape(entry.split()[0])
        found = set(WIRE_LAYER.findall(entry))
        for via in VIA_NAME.findall(entry):
            if via in vias:
                found.update(vias[via])
        layers[name] = found
    return layers


def via_layers(def_path, tech_lef):
    """The layers of every via, from the DEF's VIAS section and the technology LEF."""
    vias = {}
    text = Path(def_path).read_text()
    start = text.index("\nVIAS ")
    end = text.index("\nEND VIAS", start)
    for entry in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = entry.split()[0]
        layers = set(re.findall(r"\+ RECT (\w+)", entry))
        match = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", entry)
        if match:
            layers.update(match.groups())
        vias[name] = layers
    lef = Path(tech_lef).read_text()
    for match in re.finditer(r"^VIA (\w+).*?^END \1", lef, re.S | re.M):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\w+)", match.group(0), re.M))
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="the change mapped onto spare cells")
    parser.add_argument("--ports", required=True, type=Path, help="what each port of the change stands for")
    parser.add_argument("--spares", required=True, type=Path, help="spare_map.py's cell-to-spare assignment")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the base's final DEF")
    parser.add_argument("--plan", required=True, type=Path, help="the spare plan (JSON)")
    parser.add_argument("--chains", required=True, type=Path, help="the base's scan chain listing")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--frozen-layers", required=True, help="layers that the change must leave as they are")
    parser.add_argument("--reach", type=float, help="the plan's reach in um, for the report")
    parser.add_argument("--out", required=True, type=Path, help="the assignment")
    parser.add_argument("--nets", required=True, type=Path, help="the changed nets and how each is routed")
    parser.add_argument("--chains-out", required=True, type=Path, help="the chain listing with the new flops")
    parser.add_argument("--endpoints", required=True, type=Path,
                        help="the data pins of the changed and new registers and the pins of the new scan hops")
    args = parser.parse_args()

    frozen = set(args.frozen_layers.split())
    ports = read_ports(args.ports)
    _, gates = read_netlist(args.netlist)
    outputs_of = {cell: set(pins) for cell, pins in liberty_functions(args.liberty).items()}
    plan = json.loads(args.plan.read_text())
    layout = Layout(args.def_file)
    layers = wire_layers(args.def_file, via_layers(args.def_file, args.tech_lef))
    tie_cell, tie_pin = plan["tie"]

    spare_of = {}
    for line in args.spares.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        kind, name, cell, spare = line.split("\t")[:4]
        spare_of[(kind, name)] = (spare, cell)
        if spare not in layout.components or layout.components[spare][0] != cell:
            fail(f"{spare} is not a {cell} in {args.def_file}")

    registers = {}
    for name, (master, _) in layout.components.items():
        if re.match(r"^(DFF|SDF)", master):
            registers.setdefault(short_name(name), []).append(name)

    def base_instance(name):
        if name in layout.components:
            return name
        found = registers.get(short_name(name), [])
        if "$" in name and len(found) == 1:
            return found[0]
        fail(f"{name} is not in {args.def_file}")

    def base_net(instance, pin):
        net = layout.pin_net.get((instance, pin))
        if net is None:
            fail(f"{instance} {pin} has no net in {args.def_file}")
        return net

    new_nets = {}

    def new_net(name):
        return new_nets.setdefault(name, NEW_NET_PREFIX + re.sub(r"\W", "_", name))

    # taps: an existing net that the change reads may be joined on itself or on any net of its buffer
    # tree (buffers, and inverters in pairs) that has no wire on a frozen layer, wherever that is
    # nearest to the new pin
    def place(instance):
        return layout.components[instance][1]

    taps_of = {}

    def taps(net):
        if net in taps_of:
            return taps_of[net]
        found, pending, seen = [], [(net, 0, False)], set()
        while pending:
            name, depth, inverted = pending.pop()
            if name in seen or depth > TAP_DEPTH:
                continue
            seen.add(name)
            members = [(instance, pin) for instance, pin in layout.nets.get(name, []) if instance != "PIN"]
            if not inverted and (name == net or not layers.get(name, set()) & frozen):
                found.append((name, [place(instance) for instance, _ in members]))
            for instance, pin in members:
                master = layout.components[instance][0]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = layout.pin_net.get((instance, "Y"))
                    if output:
                        pending.append((output, depth + 1, inverted != bool(INVERTER.match(master))))
        taps_of[net] = found
        return found

    # spares: the mapping's choice, improved by annealing and then by greedy moves and swaps between
    # spares of one cell, against each net's span and what its driver allows; a net still too wide
    # gets a pair of spare inverters beside its driver, which stays there while the rounds repeat
    reach = float(plan["reach_um"])
    mapped_nets = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            end = ("gate", name, pin)
            entry = mapped_nets.setdefault(net, {"driver": None, "loads": []})
            if pin in outputs_of[master]:
                entry["driver"] = end
            else:
                entry["loads"].append(end)
    for port, (role, instance, pin, *rest) in ports.items():
        entry = mapped_nets.setdefault(port, {"driver": None, "loads": []})
        if role == "old":
            entry["driver"] = ("base", base_net(base_instance(instance), pin), pin)
        elif role == "sink":
            entry["loads"].append(("fixed", base_instance(instance), pin))
        elif role == "register_q":
            entry["driver"] = ("register", instance, pin)
        elif role == "register_d":
            entry["loads"].append(("register", instance, "D"))
    chosen = {key: value[0] for key, value in spare_of.items()}

    def where(end):
        if end[0] in ("gate", "register"):
            return place(chosen[(end[0], end[1])])
        return place(end[1])

    def span(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def best_tap(net, points):
        """The net of a buffer tree whose pins and the new ones span the least."""
        return min((span(tap_points + points) - span(tap_points), name) for name, tap_points in taps(net))

    def limit(end, loads):
        """The span that a driver's slew allows for its count of loads."""
        if end[0] == "gate" and gates[end[1]][0].split("_")[0] in STRONG:
            return STRONG_SPAN_UM - SPAN_PER_LOAD_UM * 2 * (loads - 1)
        return WEAK_SPAN_UM - SPAN_PER_LOAD_UM * (loads - 1)

    def net_excess(net):
        """How far a net's span exceeds what its driver allows; an existing net may only grow a little."""
        entry = mapped_nets[net]
        driver = entry["driver"]
        points = [where(load) for load in entry["loads"]]
        if not points:
            return 0.0
        if driver[0] == "base":
            added, _ = best_tap(driver[1], points)
            return added - ADDED_SPAN_UM
        return span([where(driver)] + points) - limit(driver, len(points))

    def net_cost(net):
        entry = mapped_nets[net]
        points = [where(load) for load in entry["loads"]]
        if not points:
            return 0.0
        if entry["driver"][0] == "base":
            length = best_tap(entry["driver"][1], points)[0]
        else:
            length = span([where(entry["driver"])] + points)
        excess = net_excess(net)
        return length + (OVER_COST + OVER_COST_PER_UM * excess if excess > 0 else 0.0)

    def nets_of_gates():
        found = {}
        for net, entry in mapped_nets.items():
            for end in [entry["driver"]] + entry["loads"]:
                if end and end[0] in ("gate", "register"):
                    found.setdefault(end[1], set()).add(net)
        return found

    def summary():
        excesses = [net_excess(net) for net in mapped_nets]
        return max(excesses), sum(1 for value in excesses if value > 0)

    in_plan = {f"{cluster['name']}_{master.split('_')[0].lower()}_{index}": master
               for cluster in plan["clusters"] for master, count in cluster["cells"] for index in range(int(count))}
    used_now = set(chosen.values())
    free = {}
    for spare, master in in_plan.items():
        if spare not in used_now and not any((spare, pin) in layout.pin_net for pin in outputs_of.get(master, ())):
            free.setdefault(master, set()).add(spare)

    # a new register may take any free spare flop on its clock
    flop_clock = {}
    for cluster in plan["clusters"]:
        for master, count in cluster["cells"]:
            if REGISTER_CELL.match(master):
                for index in range(int(count)):
                    flop_clock[f"{cluster['name']}_{master.split('_')[0].lower()}_{index}"] = cluster["clock"]
    register_clock = {key: flop_clock.get(spare) for key, spare in chosen.items() if key[0] == "register"}
    for key, clock in sorted(register_clock.items()):
        master = ("flop", clock)
        free[master] = {spare for spare in free.get(spare_of[key][1], set()) if flop_clock.get(spare) == clock}

    def master_of(key):
        return gates[key[1]][0] if key[0] == "gate" else ("flop", register_clock[key])

    def anneal(seed):
        nets_of_gate = nets_of_gates()
        rng = random.Random(seed)
        movable = sorted(key for key in chosen if not key[1].startswith("repeater_"))
        same = {}
        for key in movable:
            same.setdefault(master_of(key), []).append(key)
        temperature = ANNEAL_START
        step = (ANNEAL_END / ANNEAL_START) ** (1.0 / ANNEAL_MOVES)
        for _ in range(ANNEAL_MOVES):
            temperature *= step
            key = movable[rng.randrange(len(movable))]
            master = master_of(key)
            current = chosen[key]
            pool = sorted(free.get(master, ()))
            if pool and (len(same[master]) == 1 or rng.random() < 0.5):
                candidate, other_key = pool[rng.randrange(len(pool))], None
            else:
                other_key = same[master][rng.randrange(len(same[master]))]
                if other_key == key:
                    continue
                candidate = chosen[other_key]
            touched = sorted(nets_of_gate[key[1]] | (nets_of_gate[other_key[1]] if other_key else set()))
            old_cost = sum(net_cost(net) for net in touched)
            chosen[key] = candidate
            if other_key:
                chosen[other_key] = current
            delta = sum(net_cost(net) for net in touched) - old_cost
            if delta <= 0 or rng.random() < math.exp(-delta / temperature):
                if not other_key:
                    free[master].discard(candidate)
                    free[master].add(current)
                continue
            chosen[key] = current
            if other_key:
                chosen[other_key] = candidate

    def polish():
        nets_of_gate = nets_of_gates()
        for _ in range(REFINE_ROUNDS):
            improved = False
            for name in sorted(gates):
                if name.startswith("repeater_"):
                    continue
                master = gates[name][0]
                key = ("gate", name)
                current = chosen[key]
                best = (1e-9, None, None)
                swaps = sorted((other, k) for k, other in chosen.items() if k[0] == "gate" and k != key
                               and gates[k[1]][0] == master and not k[1].startswith("repeater_"))
                for candidate, other_key in [(spare, None) for spare in sorted(free.get(master, ()))] + swaps:
                    touched = sorted(nets_of_gate[name] | (nets_of_gate[other_key[1]] if other_key else set()))
                    old_cost = sum(net_cost(net) for net in touched)
                    chosen[key] = candidate
                    if other_key:
                        chosen[other_key] = current
                    gain = old_cost - sum(net_cost(net) for net in touched)
                    chosen[key] = current
                    if other_key:
                        chosen[other_key] = candidate
                    if gain > best[0]:
                        best = (gain, candidate, other_key)
                if best[1] is not None:
                    _, candidate, other_key = best
                    chosen[key] = candidate
                    if other_key:
                        chosen[other_key] = current
                    else:
                        free[master].discard(candidate)
                        free[master].add(current)
                    improved = True
            if not improved:
                break

    inverter = REPEATER_CELL
    repeaters = []

    def add_repeaters():
        """A pair of free inverters as near the driver as a cluster allows, for each net over the target."""
        added = 0
        for net in sorted(mapped_nets, key=lambda name: (-net_excess(name), name)):
            estimate = net_excess(net)
            if estimate <= 0:
                break
            entry = mapped_nets[net]
            driver = entry["driver"]
            if driver[0] == "gate" and gates[driver[1]][0] == inverter:
                continue
            far = [load for load in entry["loads"] if load[0] == "gate"]
            if driver[0] == "base":
                _, tap = best_tap(driver[1], [where(load) for load in far] or [where(entry["loads"][0])])
                origin = [place(instance) for instance, _ in layout.nets[tap] if instance != "PIN"]
            else:
                origin = [where(driver)]
            far = [load for load in far if min(manhattan(point, where(load)) for point in origin) > NEAR_UM]
            if not far:
                continue
            pairs = {}
            for spare in sorted(free.get(inverter, ())):
                pairs.setdefault(spare.rsplit("_", 2)[0], []).append(spare)
            options = sorted((min(manhattan(point, place(spares[0])) for point in origin), cluster)
                             for cluster, spares in pairs.items() if len(spares) >= 2)
            if not options or options[0][0] > PAIR_DISTANCE_UM:
                continue
            distance, cluster = options[0]
            pair = pairs[cluster][:2]
            number = len(repeaters)
            middle, out = f"repeater_{number}_middle", f"repeater_{number}_out"
            for index, (spare, pin_in, pin_out) in enumerate(((pair[0], net, middle), (pair[1], middle, out))):
                name = f"repeater_{number}_{index}"
                gates[name] = (inverter, {"A": pin_in, "Y": pin_out})
                spare_of[("gate", name)] = (spare, inverter)
                chosen[("gate", name)] = spare
                free[inverter].discard(spare)
            for load in far:
                gates[load[1]][1][load[2]] = out
            entry["loads"] = [load for load in entry["loads"] if load not in far] + [("gate", f"repeater_{number}_0", "A")]
            mapped_nets[middle] = {"driver": ("gate", f"repeater_{number}_0", "Y"),
                                   "loads": [("gate", f"repeater_{number}_1", "A")]}
            mapped_nets[out] = {"driver": ("gate", f"repeater_{number}_1", "Y"), "loads": far}
            repeaters.append((net, estimate, len(far), pair, distance))
            added += 1
        return added

    rounds = [("as mapped",) + summary()]
    for number in range(REPEATER_ROUNDS):
        anneal(ANNEAL_SEED + number)
        polish()
        rounds.append((f"round {number + 1} placed",) + summary())
        if not add_repeaters():
            break
        rounds.append((f"round {number + 1} with {len(repeaters)} pairs",) + summary())
    anneal(ANNEAL_SEED + REPEATER_ROUNDS)
    polish()
    rounds.append(("final",) + summary())
    for key in spare_of:
        spare_of[key] = (chosen[key], spare_of[key][1])
    for label, highest, over in rounds:
        print(f"metal_plan: {label}: {over} nets wider than their drivers allow, by up to {highest:.1f} um")
    for net, estimate, count, pair, distance in repeaters:
        print(f"metal_plan:   repeater for {net} ({estimate:.1f} um over): {count} loads on {pair[0]} and {pair[1]}, "
              f"{distance:.1f} um from the driver")

    # the change's nets: an input port is an existing net or a new register's output
    register_of_port = {}
    for port, (role, instance, pin, *rest) in ports.items():
        if role in ("register_q", "register_d"):
            register_of_port[port] = (role, instance, pin)

    def change_net(net):
        if net in ports and ports[net][0] == "old":
            instance = base_instance(ports[net][1])
            return base_net(instance, ports[net][2]), "existing"
        return new_net(net), "new"

    rows = []

    def connect(instance, pin, net, role, note):
        was = layout.pin_net.get((instance, pin), "")
        rows.append((instance, pin, net, was, role, note))

    for name, (master, pins) in sorted(gates.items()):
        if ("gate", name) not in spare_of:
            fail(f"gate {name} of {args.netlist} has no spare")
        spare, cell = spare_of[("gate", name)]
        if cell != master:
            fail(f"gate {name} is a {master} and its spare {spare} a {cell}")
        for pin, net in sorted(pins.items()):
            target, kind = change_net(net)
            if pin in outputs_of[master]:
                if kind != "new":
                    fail(f"gate {name} drives the existing net {target}")
                connect(spare, pin, target, "output", f"gate {name}")
            elif kind == "existing":
                _, tap = best_tap(target, [where(load) for load in mapped_nets[net]["loads"]])
                connect(spare, pin, tap, "input", f"gate {name}" + ("" if tap == target else f", on the buffer tree of {target}"))
            else:
                connect(spare, pin, target, "internal", f"gate {name}")

    flops = []
    for port, (role, instance, pin) in sorted(register_of_port.items()):
        if ("register", instance) not in spare_of:
            fail(f"new register {instance} has no spare flop")
        spare, _ = spare_of[("register", instance)]
        if role == "register_d":
            connect(spare, "D", new_net(port), "internal", f"register {instance}")
        else:
            connect(spare, pin, new_net(port), "output", f"register {instance}")
            flops.append((spare, instance, new_net(port)))

    cut = []
    for port, (role, instance, pin, *_) in sorted(ports.items()):
        if role == "sink":
            instance = base_instance(instance)
            cut.append(base_net(instance, pin))
            connect(instance, pin, new_net(port), "sink", "changed register")

    # scan: each new flop goes in front of the nearest chained flop on its clock, whose scan-in net
    # must be free of frozen layers, since that net loses a pin and is routed again
    chained = {}
    for line in args.chains.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, position, flop = line.split()
        chained[unescape(flop)] = (int(chain), clock, int(position))
    scan_rows = []
    taken = set()
    chains_taken = set()
    for spare, instance, output in flops:
        place = layout.components[spare][1]
        candidates = []
        for flop, (chain, clock, position) in chained.items():
            # one new flop a chain, which keeps the chains within two flops of each other
            if clock != "core_clk" or flop in taken or chain in chains_taken or flop not in layout.components:
                continue
            net = layout.pin_net.get((flop, "SI"))
            if net is None or layers.get(net, set()) & frozen:
                continue
            candidates.append((manhattan(place, layout.components[flop][1]), flop, net))
        if not candidates:
            fail(f"no chained core_clk flop with a scan-in net free of {' '.join(sorted(frozen))} for {spare}")
        distance, after, scan_in = min(candidates)
        taken.add(after)
        chains_taken.add(chained[after][0])
        scan_enable = base_net(after, "SE")
        connect(spare, "SI", scan_in, "scan_in", f"in front of {after}")
        connect(spare, "SE", scan_enable, "scan_enable", f"as {after}")
        connect(after, "SI", output, "scan_out", f"behind {spare}")
        scan_rows.append((spare, instance, after, distance, scan_in))

    # every changed net and its routing
    pins_of = {name: set(members) for name, members in layout.nets.items()}
    gained, lost = {}, {}
    for instance, pin, net, was, role, note in rows:
        gained.setdefault(net, set()).add((instance, pin))
        if was:
            lost.setdefault(was, set()).add((instance, pin))
    routes = []
    for net in sorted(set(gained) | set(lost)):
        if net in new_nets.values():
            routes.append((net, "whole", "new", "", "", ""))
            continue
        before = pins_of.get(net)
        if before is None:
            fail(f"net {net} is not in {args.def_file}")
        losing = lost.get(net, set()) - gained.get(net, set())
        if losing or net in cut or not layers.get(net, set()) & frozen:
            if layers.get(net, set()) & frozen:
                fail(f"net {net} loses a pin and has wires on {' '.join(sorted(layers[net] & frozen))}")
            after = (before | gained.get(net, set())) - lost.get(net, set())
            kind = "cut" if len(after) < 2 else ("rerouted" if losing or net in cut else "gains")
            routes.append((net, "whole", kind, "", "", ""))
            continue
        new_pins = sorted(gained[net] - before)
        points = [layout.components[instance][1] for instance, _ in new_pins]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        # a pin of a small cell leaves the router room beside the held wire that covers it
        taps = sorted((manhattan(centre, layout.components[instance][1])
                       + (0.0 if SMALL_CELL.match(layout.components[instance][0]) else CROWDED_PIN_UM), instance, pin)
                      for instance, pin in sorted(before) if instance != "PIN")
        if not taps:
            fail(f"net {net} has no cell pin to branch from")
        _, tap, tap_pin = taps[0]
        routes.append((net, "branch", "gains, frozen wires", tap, tap_pin,
                       " ".join(f"{instance}/{pin}" for instance, pin in sorted(new_pins))))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as handle:
        handle.write(f"# generated by scripts/metal_plan.py from {args.netlist}, {args.spares} and {args.def_file}\n")
        handle.write("# instance\tpin\tnet\twas\trole\tnote\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with args.nets.open("w") as handle:
        handle.write(f"# generated by scripts/metal_plan.py; branch nets keep their wires and grow from the tap pin\n")
        handle.write("# net\trouting\tkind\ttap\ttap pin\tnew pins (instance/pin)\n")
        for route in routes:
            handle.write("\t".join(route) + "\n")

    # the renewed chain listing, each new flop in front of its neighbour
    in_front = {after: spare for spare, _, after, _, _ in scan_rows}
    listing = []
    position = {}
    for line in args.chains.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            listing.append(line)
            continue
        chain, clock, _, flop = line.split()
        for name in ([in_front[unescape(flop)]] if unescape(flop) in in_front else []) + [flop]:
            number = position.get(chain, 0)
            listing.append(f"{chain} {clock} {number} {name}")
            position[chain] = number + 1
    args.chains_out.write_text("\n".join(listing) + "\n")

    with args.endpoints.open("w") as handle:
        handle.write("# generated by scripts/metal_plan.py\n# instance\tpin\twhat\n")
        for instance, pin, net, was, role, note in rows:
            if role == "sink":
                handle.write(f"{instance}\tD\tchanged register\n")
        for spare, instance, after, _, _ in scan_rows:
            handle.write(f"{spare}\tD\tnew register {instance}\n")
            handle.write(f"{spare}\tSI\tscan hop into the new flop\n")
            handle.write(f"{after}\tSI\tscan hop out of the new flop\n")

    used = sorted({row[0] for row in rows if row[0].startswith(plan["prefix"])})
    ties = sorted({row[3] for row in rows if row[3].endswith("_tie0")})
    kinds = {}
    for route in routes:
        kinds[route[2]] = kinds.get(route[2], 0) + 1
    print(f"metal_plan: {len(gates)} gates and {len(flops)} flops on {len(used)} spares, {len(rows)} pin connections")
    print(f"metal_plan: {len(routes)} changed nets, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f"; {len(ties)} tie nets lose pins")
    for spare, instance, after, distance, scan_in in scan_rows:
        print(f"metal_plan: {spare} ({instance}) in front of {after}, {distance:.1f} um, scan-in net {scan_in}")


if __name__ == "__main__":
    main()
