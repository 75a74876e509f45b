#!/usr/bin/env python3
"""Write the ECO stage's patch list as a Verilog module of Boolean functions, for mapping onto spares.

The patch list (flow/eco_patch.tcl's input, written by scripts/eco_cones.py) names each new gate with
its cell and the nets on its pins. Every gate becomes an assignment of its cell's Liberty function,
so that synthesis can map the same logic onto any set of cells. Registers are cut: a new register's
data net becomes an output and its QN net an input, and each pin of the layout that the cones read
becomes an input. The cones' loads, the data pins of changed registers, become outputs.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"spare_cone: FAIL, {message}")
    sys.exit(1)


def tcl_list(text):
    """Split a Tcl list into its words, braces kept as nesting."""
    words, word, depth, i = [], "", 0, 0
    while i < len(text):
        ch = text[i]
        if ch == "{":
            if depth > 0:
                word += ch
            depth += 1
        elif ch == "}":
            depth -= 1
            if depth < 0:
                fail("unbalanced braces in the patch list")
            if depth > 0:
                word += ch
            else:
                words.append(word)
                word = ""
        elif ch.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += ch
        i += 1
    if depth != 0:
        fail("unbalanced braces in the patch list")
    if word:
        words.append(word)
    return words


def read_patch(path):
    """The patch list's sets: eco_nets, eco_cells, eco_flops and eco_sinks, as nested lists."""
    text = path.read_text()
    sets = {}
    for match in re.finditer(r"^set (\w+) \{\n(.*?)^\}", text, re.S | re.M):
        sets[match.group(1)] = [tcl_list(entry.strip())[0]
                                for entry in match.group(2).splitlines() if entry.strip()]
    for name in ("eco_cells", "eco_flops", "eco_sinks"):
        if name not in sets:
            fail(f"{path} has no set {name}")
    return sets


def liberty_functions(paths):
    """Each cell's output pins and their Liberty functions, from the given files."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def verilog_expression(function, pins):
    """A Liberty function in Verilog, with pin names replaced by nets."""
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)

    def net(match):
        name = match.group(0)
        if name not in pins:
            fail(f"function '{function}' reads pin {name}, which the patch does not connect")
        return pins[name]
    return re.sub(r"\b[A-Za-z_]\w*\b", net, expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, type=Path, help="the ECO stage's patch list")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="Liberty files of the patch's cells")
    parser.add_argument("--module", default="eco_cone")
    parser.add_argument("--out", required=True, type=Path, help="the Verilog module to write")
    parser.add_argument("--summary", type=Path, help="where to write the patch's gates and registers by cell")
    parser.add_argument("--ports", type=Path, help="where to write what each port of the module stands for")
    args = parser.parse_args()

    sets = read_patch(args.patch)
    functions = liberty_functions(args.liberty)

    inputs, outputs, wires, assigns = {}, {}, set(), []
    cells = {}

    def reference(ref):
        kind, *rest = tcl_list(ref)
        if kind == "new":
            name = "n_" + re.sub(r"\W", "_", rest[0])
            wires.add(name)
            return name
        if kind == "old":
            key = (rest[0], rest[1])
            if key not in inputs:
                inputs[key] = f"in_{len(inputs)}"
            return inputs[key]
        fail(f"unknown net reference '{ref}'")

    for entry in sets["eco_cells"]:
        name, cell, pins, _ = tcl_list(entry)
        if cell not in functions or not functions[cell]:
            fail(f"no Liberty function for {cell}")
        nets = {}
        for pin_entry in tcl_list(pins):
            pin, ref = tcl_list(pin_entry)
            nets[pin] = reference(ref)
        cells[cell] = cells.get(cell, 0) + 1
        for pin, function in functions[cell].items():
            if pin not in nets:
                fail(f"{name} leaves output {pin} of {cell} open")
            assigns.append(f"  assign {nets[pin]} = {verilog_expression(function, nets)};  // {name} {cell}")

    flops = 0
    roles = {}
    for entry in sets["eco_flops"]:
        name, cell, data, qpin, q, clock_register = tcl_list(entry)
        flops += 1
        cells[cell] = cells.get(cell, 0) + 1
        d_net, q_net = reference(data), reference(q)
        outputs[f"flop_d_{flops - 1}"] = d_net
        inputs[("flop", name)] = q_net
        wires.discard(q_net)
        roles[f"flop_d_{flops - 1}"] = ("register_d", name, "D", cell, clock_register)
        roles[q_net] = ("register_q", name, qpin, cell, clock_register)
    for index, entry in enumerate(sets["eco_sinks"]):
        name, pin, ref = tcl_list(entry)
        outputs[f"sink_{index}"] = reference(ref)
        roles[f"sink_{index}"] = ("sink", name, pin)
    for (instance, pin), port in inputs.items():
        if instance != "flop":
            roles[port] = ("old", instance, pin)

    input_names = sorted(set(inputs.values()), key=lambda n: (not n.startswith("in_"), n))
    lines = [f"// generated by scripts/spare_cone.py from {args.patch}",
             f"module {args.module} ("]
    ports = [f"  input  logic {name}" for name in input_names] + [f"  output logic {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name in sorted(wires - set(input_names)):
        lines.append(f"  logic {name};")
    lines.extend(assigns)
    for port, net in outputs.items():
        lines.append(f"  assign {port} = {net};")
    lines.append("endmodule")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    if args.ports:
        with args.ports.open("w") as handle:
            handle.write(f"# generated by scripts/spare_cone.py from {args.patch}\n")
            handle.write("# port, role, instance, pin, and for a new register its cell and a register on its clock\n")
            for port in input_names + list(outputs):
                handle.write("\t".join((port,) + roles[port]) + "\n")
    if args.summary:
        with args.summary.open("w") as handle:
            handle.write(f"# the patch's cells, from {args.patch}\n")
            for cell, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
                handle.write(f"cell {cell} {count}\n")
            handle.write(f"gates {sum(cells.values()) - flops}\nregisters {flops}\n")
            handle.write(f"inputs {len(input_names)}\noutputs {len(outputs)}\n")
    print(f"spare_cone: {args.out}, {sum(cells.values()) - flops} gates, {flops} registers, "
          f"{len(input_names)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
