#!/usr/bin/env python3
"""Take the fan-in cones of the changed registers out of the patched netlist, as a Tcl patch list.

Each cone runs back from a register's data pin through combinational cells to the outputs of
registers, clock gates, macros and ports, whose nets the layout already has. Gates and nets inside
a cone are new and get new names, and the registers keep the names of synthesis.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, cell_outputs, kit_modules  # noqa: E402

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
LEAF = re.compile(r"^(DFF|SDF|ICG|fakeram)")


def fail(message):
    print(f"eco_cones: FAIL, {message}")
    sys.exit(1)


def base_cell(cell):
    match = CELL_SUFFIX.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


def register_instances(netlist, names):
    """The instance of each register bit, whose name is the bit's name and a suffix of synthesis."""
    found = {}
    for instance in netlist.instances:
        base = instance.split("$_")[0]
        if base in names:
            if base in found:
                fail(f"two instances for {base}: {found[base]} and {instance}")
            found[base] = instance
    return found


def exclusive_cones(netlist, registers, cell_pins):
    """Gates whose every load lies in the data cones of the given registers, which a new cone frees."""
    drivers = {}
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = cell_pins(cell)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    cut = {(name, "D") for name in registers}
    pending = [netlist.instances[name][1]["D"] for name in registers]
    freed = set()
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in freed or LEAF.match(netlist.instances[driver][0]):
            continue
        cell, pins = netlist.instances[driver]
        outputs = cell_pins(cell)
        fanout = [load for pin, net in pins.items() if pin in outputs and net for load in loads.get(net, [])]
        if fanout and all(name in freed or (name, pin) in cut for name, pin in fanout):
            freed.add(driver)
            pending += [net for pin, net in pins.items() if pin not in outputs and net]
    return freed


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, type=Path, help="the list of changed registers")
    parser.add_argument("--patched", required=True, type=Path, help="the patched copy's synthesized netlist")
    parser.add_argument("--release", required=True, type=Path, help="the release's synthesized netlist")
    parser.add_argument("--models", required=True, type=Path, help="the kit's Verilog cell models")
    parser.add_argument("--final", type=Path,
                        help="the release's final netlist, to count the gates that only the changed registers read")
    parser.add_argument("--bounds", type=Path, help="where to write the patch's counts and the freed gates")
    parser.add_argument("--top", default="r2c")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    changed = {}
    for line in args.registers.read_text().splitlines():
        if line and not line.startswith("#"):
            name, reason = line.split("\t")
            changed[name] = reason
    if not changed:
        fail(f"{args.registers} lists no register")

    patched = Netlist(args.patched, args.top)
    release = Netlist(args.release, args.top)
    modules, _ = kit_modules(args.models)
    outputs = {}
    for cell, _ in patched.instances.values():
        base = base_cell(cell)
        if base in modules:
            outputs[cell] = cell_outputs(modules[base])
    drivers = {}
    for name, (cell, pins) in patched.instances.items():
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (name, cell, pin)

    def resolve(net):
        seen = set()
        while net in patched.aliases and net not in drivers:
            if net in seen:
                fail(f"alias loop at {net}")
            seen.add(net)
            net = patched.aliases[net]
        return net

    registers = register_instances(patched, set(changed))
    missing = sorted(set(changed) - set(registers))
    if missing:
        fail(f"not in {args.patched}: {' '.join(missing)}")
    released = {instance.split("$_")[0]: instance for instance in release.instances}
    for name, reason in changed.items():
        if (reason == "new register") == (name in released):
            fail(f"{name} is listed as '{reason}' but the release netlist {'has' if name in released else 'lacks'} it")

    new_registers = {registers[name] for name, reason in changed.items() if reason == "new register"}
    cells = {}
    nets = {}
    leaves = {}

    def new_net(net):
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
        return ("new", nets[net])

    def source(net):
        """The patch's reference to a net, walking back through the cone."""
        if net is None:
            fail("a cone input is a constant or a concatenation")
        net = resolve(net)
        if net in nets:
            return ("new", nets[net])
        driver = drivers.get(net)
        if driver is None:
            if patched.widths.get(net.split("[")[0]) is None and net not in patched.aliases:
                fail(f"net {net} has no driver and is not a port")
            leaves[net] = ("port", net)
            return ("port", net)
        instance, cell, pin = driver
        if instance in new_registers:
            return new_net(net)
        if LEAF.match(cell):
            if instance not in release.instances:
                fail(f"cone leaf {instance} is not in the release netlist")
            leaves[net] = ("old", instance, pin)
            return ("old", instance, pin)
        reference = new_net(net)
        if instance not in cells:
            cells[instance] = {"cell": cell, "pins": {}}
            for input_pin, input_net in patched.instances[instance][1].items():
                if input_pin in outputs[cell]:
                    continue
                cells[instance]["pins"][input_pin] = source(input_net)
            cells[instance]["pins"][pin] = reference
        return reference

    sinks = []
    flops = []
    for name in sorted(changed):
        instance = registers[name]
        cell, pins = patched.instances[instance]
        if not FLOP.match(cell) or "D" not in pins:
            fail(f"{instance} ({cell}) is not a flop with a D pin")
        data = source(pins["D"])
        if instance in new_registers:
            output_pin = next(iter(outputs[cell]))
            clock = resolve(pins["CLK"])
            # a released register on the same clock net, whose leaf of the tree the new one joins
            peers = sorted(other for other, (other_cell, other_pins) in patched.instances.items()
                           if other != instance and FLOP.match(other_cell) and other in release.instances
                           and resolve(other_pins.get("CLK")) == clock)
            if not peers:
                fail(f"no released register shares the clock of {instance}")
            prefix = name.rsplit(".", 1)[0]
            peers.sort(key=lambda other: (not other.startswith(prefix + "."), other))
            flops.append((instance, cell, data, new_net(pins[output_pin]) if pins.get(output_pin) else None,
                          output_pin, peers[0]))
        else:
            sinks.append((instance, "D", data))

    def reference(ref):
        return " ".join(tcl_word(part) for part in ref)

    lines = [f"# generated by scripts/eco_cones.py from {args.patched} and {args.registers}"]
    lines.append("set eco_nets {")
    lines += [f"  {tcl_word(net)}" for net in sorted(nets.values(), key=lambda text: int(text.split("_")[-1]))]
    lines.append("}")
    lines.append("set eco_cells {")
    for number, (instance, entry) in enumerate(sorted(cells.items())):
        pins = " ".join(f"{{{pin} {{{reference(ref)}}}}}" for pin, ref in sorted(entry["pins"].items()))
        lines.append(f"  {{eco_cell_{number} {entry['cell']} {{{pins}}} {tcl_word(instance)}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for instance, cell, data, output, output_pin, peer in flops:
        output_ref = reference(output) if output else "{}"
        lines.append(f"  {{{tcl_word(instance)} {cell} {{{reference(data)}}} {output_pin} {{{output_ref}}} {tcl_word(peer)}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for instance, pin, data in sinks:
        lines.append(f"  {{{tcl_word(instance)} {pin} {{{reference(data)}}}}}")
    lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")

    if args.final:
        final = Netlist(args.final, args.top)

        def final_outputs(cell):
            base = base_cell(cell)
            return cell_outputs(modules[base]) if base in modules else set()

        removable = exclusive_cones(final, [instance for instance, _, _ in sinks], final_outputs)
        print(f"eco_cones: {len(removable)} gates of {args.final} feed only the data pins of the changed registers")
        if args.bounds:
            freed_nets = {net for name in removable for net in final.instances[name][1].values() if net}
            sink_nets = {final.instances[instance][1]["D"] for instance, _, _ in sinks}
            with args.bounds.open("w") as out:
                out.write(f"# the patch's own counts, from {args.patched} and {args.final}\n")
                out.write(f"registers_changed {len(changed)}\n")
                out.write(f"registers_new {len(flops)}\n")
                out.write(f"gates_new {len(cells)}\n")
                out.write(f"nets_new {len(nets)}\n")
                out.write(f"nets_cone_inputs {len(leaves)}\n")
                out.write(f"gates_freed {len(removable)}\n")
                out.write(f"nets_freed_or_cut {len(freed_nets | sink_nets)}\n")
                for name in sorted(removable):
                    out.write(f"freed {name} {final.instances[name][0]}\n")

    kinds = {}
    for entry in cells.values():
        kinds[entry["cell"]] = kinds.get(entry["cell"], 0) + 1
    print(f"eco_cones: {len(changed)} registers ({len(flops)} new), {len(cells)} gates, {len(nets)} nets, "
          f"{len(leaves)} cone inputs")
    print("eco_cones: gates " + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
