#!/usr/bin/env python3
"""Trace every scan chain of a flat netlist and shift a pattern through all of them in the simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
CLOCKS = ("core_clk", "reg_clk")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
KIT_FILES = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v")


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, clock, position, flop = int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", "")
        if chain >= CHAINS or clock not in CLOCKS:
            fail(f"{path}:{number}: chain {chain} on {clock}")
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock or position != len(entry["flops"]):
            fail(f"{path}:{number}: chain {chain} out of order or on two clocks")
        entry["flops"].append(flop)
    missing = [str(chain) for chain in range(CHAINS) if chain not in chains]
    if missing:
        fail(f"{path} lacks chains {', '.join(missing)}")
    return chains


class Netlist:
    """Instances, declared widths and net aliases of the top module of a flat structural netlist."""

    def __init__(self, path, top):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for escaped, name, number, symbol in TOKEN.findall(text):
            self.tokens.append(escaped or name or number or symbol)
        self.position = 0
        self.instances = {}
        self.widths = {}
        self.aliases = {}
        self.path = path
        self.found = False
        self.inside = False
        while self.position < len(self.tokens):
            self.statement(top)
        if not self.found:
            fail(f"{path} has no module {top}")

    def next(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"{self.path}: '{token}' expected, '{found}' found near token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def expression(self):
        """One net as 'name' or 'name[bit]', or None for a constant or a concatenation."""
        token = self.next()
        if token == "{":
            depth = 1
            while depth:
                token = self.next()
                depth += {"{": 1, "}": -1}.get(token, 0)
            return None
        if token[0].isdigit():
            return None
        if self.peek() == "[":
            self.next()
            index = self.next()
            token_end = self.next()
            if token_end == ":":
                self.next()
                self.expect("]")
                return None
            if token_end != "]":
                fail(f"{self.path}: cannot read a select of {token}")
            return f"{token}[{index}]"
        return token

    def statement(self, top):
        keyword = self.next()
        if keyword == "module":
            name = self.next()
            self.inside = name == top
            self.found |= self.inside
            self.skip_statement()
            return
        if keyword == "endmodule":
            self.inside = False
            return
        if not self.inside:
            self.skip_statement()
            return
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width = 1
            if self.peek() == "[":
                self.next()
                high = int(self.next())
                self.expect(":")
                low = int(self.next())
                self.expect("]")
                width = abs(high - low) + 1
            while True:
                name = self.next()
                self.widths[name] = width
                if self.next() == ";":
                    break
            return
        if keyword == "assign":
            target = self.expression()
            self.expect("=")
            source = self.expression()
            self.expect(";")
            if target and source:
                if self.widths.get(target, 1) > 1 and "[" not in target:
                    for bit in range(self.widths[target]):
                        self.aliases[f"{target}[{bit}]"] = f"{source}[{bit}]"
                else:
                    self.aliases[target] = source
            return

        # instance: cell, optional parameters, name, named connections
        cell = keyword
        if self.peek() == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.next(), 0)
        name = self.next()
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{self.path}: instance {name} connects by position")
            pin = self.next()
            self.expect("(")
            if self.peek() == ")":
                net = None
            else:
                net = self.expression()
            self.expect(")")
            pins[pin] = net
        self.expect(";")
        self.instances[name] = (cell, pins)


def kit_modules(directory):
    """Bodies of the kit's cell models and primitives, by name."""
    modules = {}
    primitives = {}
    for file_name in KIT_FILES:
        text = read_text(Path(directory) / file_name)
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def cell_outputs(body):
    outputs = set()
    for names in re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M):
        outputs.update(name.strip() for name in names.split(","))
    return outputs


def net_drivers(netlist, outputs):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (name, cell, pin)
    return drivers


def trace(netlist, drivers, chain):
    """Walk back from scan_out through buffers, inverters and scan flops to scan_in."""
    flops = []
    inverters = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return flops[::-1], inverters, f"loop at net {net}"
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            return flops[::-1], inverters, f"net {net} has no driver on the scan path"
        name, cell, pin = drivers[net]
        base = CELL_SUFFIX.match(cell).group(1)
        pins = netlist.instances[name][1]
        if SCAN_FLOP.match(base) and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif BUFFER.match(base):
            net = pins.get("A")
        elif INVERTER.match(base):
            inverters += 1
            net = pins.get("A")
        else:
            return flops[::-1], inverters, f"{name} ({cell}) drives net {net}"
        if net is None:
            return flops[::-1], inverters, f"{name} ({cell}) has a constant or open input"
    return flops[::-1], inverters, None


def write_cut(path, chains, chain, output):
    """Copy the netlist with the middle flop of one chain fed from the scan input of the flop before it."""
    text = read_text(path)
    flops = chains[chain]["flops"]
    if len(flops) < 2:
        fail(f"chain {chain} is too short to cut")
    position = len(flops) // 2

    def scan_input(name):
        instance = re.search(rf"(?:\\{re.escape(name)}\s|\b{re.escape(name)}\b)\s*\((.*?)\)\s*;", text, re.S)
        if not instance:
            fail(f"{path} has no instance {name}")
        pin = re.search(r"\.SI\(\s*([^()]*?)\s*\)", instance.group(1))
        if not pin:
            fail(f"{name} has no scan input")
        return instance, pin

    _, before = scan_input(flops[position - 1])
    instance, pin = scan_input(flops[position])
    start = instance.start(1) + pin.start(1)
    end = instance.start(1) + pin.end(1)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text[:start] + before.group(1) + text[end:])
    print(f"scan_shift: {output}: chain {chain} position {position} ({flops[position]}) "
          f"takes {before.group(1)} in place of {pin.group(1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description: chain clock position flop")
    parser.add_argument("--work", help="folder for the generated bench and the log")
    parser.add_argument("--bench", default="tb/scan/r2c_scan_tb.sv")
    parser.add_argument("--cells", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--simulator", required=True, help="simulator command that compiles and runs the bench")
    parser.add_argument("--top", default="r2c")
    parser.add_argument("--extra", type=int, default=64, help="bits compared beyond each chain's length")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="only write a copy of the netlist with CHAIN cut")
    parser.add_argument("--cut-netlist", help="the copy written with --cut")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if arguments.cut is not None:
        if arguments.cut not in chains or not arguments.cut_netlist:
            fail("--cut takes a chain number and --cut-netlist")
        write_cut(arguments.netlist, chains, arguments.cut, arguments.cut_netlist)
        return

    if not arguments.work:
        fail("--work names no folder")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist, arguments.top)
    for port in ("scan_in", "scan_out"):
        if netlist.widths.get(port) != CHAINS:
            fail(f"{arguments.netlist}: {port} is not {CHAINS} bits wide")

    # cell models of the kit's RVT view, renamed for each threshold voltage in use
    modules, primitives = kit_modules(arguments.cells)
    model_names = set()
    for model in arguments.models:
        model_names.update(re.findall(r"^\s*module\s+(\w+)", read_text(model), re.M))
    cells = sorted({cell for cell, _ in netlist.instances.values()})
    outputs = {}
    library = ["`timescale 1ns/10ps", "// generated by scripts/scan_shift.py from the kit's cell models", ""]
    library += primitives.values()
    unknown = []
    for cell in cells:
        match = CELL_SUFFIX.match(cell)
        source = match and f"{match.group(1)}_ASAP7_75t_R"
        if source in modules:
            body = modules[source]
            outputs[cell] = cell_outputs(body)
            library.append(re.sub(rf"^module\s+{source}\b", f"module {cell}", body))
        elif cell not in model_names:
            unknown.append(cell)
    if unknown:
        fail(f"no simulation model for {', '.join(unknown[:10])}")
    (work / "scan_cells.v").write_text("\n\n".join(library) + "\n")

    # static trace of each chain against its description
    drivers = net_drivers(netlist, outputs)
    broken = 0
    lengths = []
    inverts = []
    for chain in range(CHAINS):
        listed = chains[chain]["flops"]
        flops, inverters, problem = trace(netlist, drivers, chain)
        if problem is None and flops != listed:
            position = next(index for index in range(max(len(flops), len(listed)))
                            if flops[index:index + 1] != listed[index:index + 1])
            found = flops[position] if position < len(flops) else "nothing"
            wanted = listed[position] if position < len(listed) else "nothing"
            problem = f"position {position} holds {found}, listed {wanted}"
        lengths.append(len(listed))
        inverts.append((len(listed) + inverters) % 2)
        state = "PASS" if problem is None else f"FAIL, {problem}"
        print(f"scan_shift: trace chain {chain} {chains[chain]['clock']}: {len(flops)} flops, "
              f"{inverters} inverters, {len(listed)} listed: {state}")
        broken += problem is not None

    # bench parameters
    shifts = max(lengths) + arguments.extra
    parameters = ["// generated by scripts/scan_shift.py",
                  f"localparam int CHAINS = {CHAINS};",
                  f"localparam int SHIFTS = {shifts};",
                  f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
                  f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
                  "localparam bit CHAIN_ON_REG_CLK [CHAINS] = '{" +
                  ", ".join("1" if chains[chain]["clock"] == "reg_clk" else "0" for chain in range(CHAINS)) + "};"]
    (work / "scan_chains.svh").write_text("\n".join(parameters) + "\n")

    command = shlex.split(arguments.simulator) + [
        f"+incdir+{work}", str(work / "scan_cells.v"), *arguments.models, arguments.netlist, arguments.bench]
    log_path = work / "scan_shift.log"
    print(f"scan_shift: {command[0]} on {arguments.netlist}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    lines = read_text(log_path).splitlines()
    verdicts = [line for line in lines if line.startswith("SCAN chain") and (" PASS" in line or " FAIL" in line)]
    for line in lines:
        if line.startswith("SCAN"):
            print(f"scan_shift: {line}")

    passed = [line for line in verdicts if " PASS:" in line]
    if result.returncode != 0 or "SCAN PASS" not in lines or len(passed) != CHAINS:
        if not verdicts:
            print("\n".join(lines[-20:]))
        fail(f"simulation: {len(passed)} of {CHAINS} chains shift correctly, exit {result.returncode}")
    if broken:
        fail(f"{broken} chains differ from their description in the netlist")
    print(f"scan_shift: PASS, {CHAINS} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
