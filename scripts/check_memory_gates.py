#!/usr/bin/env python3
"""Check in a flat netlist that every memory is clocked through a clock gate of its own, enabled by the
memory's access."""

import argparse
import re
import sys
from bisect import bisect_right
from collections import namedtuple

MEMORY = re.compile(r"^(fakeram|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
TRACE_DEPTH = 256

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")
DIRECTIONS = {"input", "output", "inout"}
NETS = {"wire", "tri", "supply0", "supply1"}

# one end of a net: a cell pin, a port, the other side of an assign, or a constant
End = namedtuple("End", "kind name pin")


class NetlistError(Exception):
    pass


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "d":
        if not digits.isdigit():
            raise NetlistError(f"cannot read constant {token}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base.lower()]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * size
            else:
                bits += bin(int(digit, 16 if size == 4 else 8 if size == 3 else 2))[2:].zfill(size)
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "x" if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Netlist:
    """Ports, cells and net ends of the one module of a flat structural netlist, bit by bit."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        self.newlines = [match.start() for match in re.finditer(r"\n", text)]

        # statements as token lists, each with the offset of its first token
        statements = []
        current = []
        start = 0
        for match in TOKEN.finditer(text):
            token = match.group()
            if token[:2] in ("//", "/*", "(*"):
                continue
            if token in ("module", "endmodule") and current:
                raise NetlistError(f"line {self.line_of(match.start())}: '{token}' inside a statement")
            if not current:
                start = match.start()
            if token == ";":
                if current:
                    statements.append((current, start))
                current = []
            elif token == "endmodule":
                statements.append(([token], start))
            else:
                current.append(token)
        if current:
            raise NetlistError("the netlist ends inside a statement")

        modules = [words for words, _ in statements if words[0] == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules, and a flat netlist has exactly one")
        if statements[0][0][0] != "module":
            raise NetlistError(f"line {self.line_of(statements[0][1])}: a statement before the module")
        if statements[-1][0] != ["endmodule"]:
            raise NetlistError("the module does not end")
        header = statements[0][0]
        if len(header) < 2 or not NAME.match(header[1]):
            raise NetlistError("line 1: cannot read the module header")
        if DIRECTIONS & set(header):
            raise NetlistError(f"line {self.line_of(statements[0][1])}: "
                               "ports declared in the module header are not read")
        self.name = header[1].lstrip("\\")
        for words, offset in statements[1:-1]:
            self.statement(words, offset)
        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction in ("input", "inout"):
                    self.drivers.setdefault(bit, []).append(End("port", name, None))
                if direction in ("output", "inout"):
                    self.loads.setdefault(bit, []).append(End("port", name, None))

    def line_of(self, offset):
        return bisect_right(self.newlines, offset - 1) + 1

    def statement(self, words, offset):
        where = f"line {self.line_of(offset)}"
        try:
            if words[0] in DIRECTIONS or words[0] in NETS:
                self.declaration(words)
            elif words[0] == "assign":
                self.assignment(words)
            else:
                self.instance(words)
        except (NetlistError, IndexError, ValueError) as error:
            detail = f": {error}" if isinstance(error, NetlistError) else ""
            shown = " ".join(words[:8]) + (" ..." if len(words) > 8 else "")
            raise NetlistError(f"{where}: cannot read '{shown}'{detail}") from None

    def declaration(self, words):
        kind = words[0]
        index = 1
        if kind in DIRECTIONS and words[index] in ("wire", "reg", "tri"):
            index += 1
        bounds = None
        if words[index] == "[":
            if words[index + 2] != ":" or words[index + 4] != "]":
                raise NetlistError("range")
            bounds = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        names = words[index::2]
        if not names or any(separator != "," for separator in words[index + 1::2]):
            raise NetlistError("name list")
        for name in names:
            if not NAME.match(name):
                raise NetlistError(f"name {name}")
            name = name.lstrip("\\")
            if name in self.ranges and self.ranges[name] != bounds:
                raise NetlistError(f"{name} declared again with another range")
            self.ranges[name] = bounds
            if kind in DIRECTIONS:
                self.ports[name] = kind
            elif kind in ("supply0", "supply1"):
                value = "1'b0" if kind == "supply0" else "1'b1"
                for bit in self.bits_of(name):
                    self.drivers.setdefault(bit, []).append(End("constant", value, None))

    def bits_of(self, name, select=None):
        bounds = self.ranges.get(name)
        if select is None:
            if bounds is None:
                return [name]
            high, low = bounds
        else:
            high, low = select
            if bounds is None:
                raise NetlistError(f"select of {name}, which is not declared as a vector")
            if not all(min(bounds) <= value <= max(bounds) for value in (high, low)):
                raise NetlistError(f"{name}[{high}:{low}] outside its range")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, words, index):
        """The bits of one expression, most significant first, and the index after it."""
        word = words[index]
        if word == "{":
            if words[index + 1].isdigit() and words[index + 2] == "{":
                count = int(words[index + 1])
                bits, index = self.expression(words, index + 2)
                if words[index] != "}":
                    raise NetlistError("replication")
                return bits * count, index + 1
            bits = []
            index += 1
            while True:
                part, index = self.expression(words, index)
                bits.extend(part)
                if words[index] == "}":
                    return bits, index + 1
                if words[index] != ",":
                    raise NetlistError("concatenation")
                index += 1
        if CONSTANT.match(word):
            return constant_bits(word), index + 1
        if word.isdigit():
            return constant_bits(f"32'd{word}"), index + 1
        if not NAME.match(word):
            raise NetlistError(f"'{word}' in an expression")
        name = word.lstrip("\\")
        if index + 1 < len(words) and words[index + 1] == "[":
            high = int(words[index + 2])
            if words[index + 3] == "]":
                return self.bits_of(name, (high, high)), index + 4
            if words[index + 3] != ":" or words[index + 5] != "]":
                raise NetlistError(f"select of {name}")
            return self.bits_of(name, (high, int(words[index + 4]))), index + 6
        return self.bits_of(name), index + 1

    def assignment(self, words):
        targets, index = self.expression(words, 1)
        if words[index] != "=":
            raise NetlistError("'=' expected")
        sources, index = self.expression(words, index + 1)
        if index != len(words):
            raise NetlistError("more after the expression")
        if len(targets) != len(sources):
            raise NetlistError(f"{len(targets)} bits assigned from {len(sources)}")
        for target, source in zip(targets, sources):
            if is_constant(target):
                raise NetlistError("a constant assigned")
            if is_constant(source):
                self.drivers.setdefault(target, []).append(End("constant", source, None))
            else:
                self.drivers.setdefault(target, []).append(End("assign", source, None))
                self.loads.setdefault(source, []).append(End("assign", target, None))

    def instance(self, words):
        master, name = words[0], words[1]
        if not NAME.match(master) or not NAME.match(name) or words[2] != "(" or words[-1] != ")":
            raise NetlistError("not an instance with named connections")
        name = name.lstrip("\\")
        if name in self.cells:
            raise NetlistError(f"instance {name} again")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError("connection by position")
            pin = words[index + 1]
            if pin in pins:
                raise NetlistError(f"pin {pin} twice")
            index += 3
            bits = []
            if words[index] != ")":
                bits, index = self.expression(words, index)
            if words[index] != ")":
                raise NetlistError(f"connection of pin {pin}")
            pins[pin] = bits
            index += 1
            if words[index] == ",":
                index += 1
            elif index != len(words) - 1:
                raise NetlistError(f"',' expected after pin {pin}")
        self.cells[name] = (master, pins)
        for pin, bits in pins.items():
            ends = self.drivers if pin in OUTPUT_PINS else self.loads
            for bit in bits:
                if not is_constant(bit):
                    ends.setdefault(bit, []).append(End("cell", name, pin))

    def describe(self, end):
        if end.kind == "cell":
            return f"{self.cells[end.name][0]} {end.name} {end.pin}"
        if end.kind == "port":
            return f"{self.ports[end.name]} port {end.name}"
        if end.kind == "assign":
            return f"an assign from {end.name}"
        return f"constant {end.name}"

    def pin_net(self, cell, pin):
        """The one net on a cell pin, or the reason that there is none."""
        bits = self.cells[cell][1].get(pin)
        if not bits:
            return None, f"{pin} is not connected"
        if len(bits) != 1:
            return None, f"{pin} connects {len(bits)} bits"
        return bits[0], None

    def trace(self, net, inverters):
        """Follow a net back through buffers, assigns and, if allowed, inverters to its source.

        Returns the source net, its driver (None when there is not exactly one), the cells passed and
        the number of inversions."""
        passed = []
        inversions = 0
        seen = set()
        while len(passed) <= TRACE_DEPTH:
            if net in seen:
                return net, None, passed, inversions
            seen.add(net)
            if is_constant(net):
                return net, End("constant", net, None), passed, inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return net, None, passed, inversions
            driver = drivers[0]
            if driver.kind == "assign":
                net = driver.name
                continue
            if driver.kind != "cell":
                return net, driver, passed, inversions
            master, pins = self.cells[driver.name]
            through = BUFFER.match(master) or (inverters and INVERTER.match(master))
            if not through or driver.pin != "Y" or len(pins.get("A", [])) != 1:
                return net, driver, passed, inversions
            if INVERTER.match(master):
                inversions += 1
            passed.append(driver.name)
            net = pins["A"][0]
        return net, None, passed, inversions


class Checker:
    def __init__(self, netlist, clock, scan_enable):
        self.netlist = netlist
        self.clock = clock
        self.scan_enable = scan_enable
        self.failures = []
        self.failed = set()
        self.summaries = {}
        self.gate_users = {}

    def fail(self, rule, name, detail):
        self.failures.append(f"FAIL {rule}: {name} {detail}")
        self.failed.add(name)

    def source_text(self, net, driver):
        if driver is not None and driver.kind == "constant":
            return f"constant {driver.name}"
        if driver is None:
            count = len(self.netlist.drivers.get(net, []))
            if count == 1:
                return f"{net} on a loop of buffers"
            return f"{net}, which has {'no driver' if count == 0 else f'{count} drivers'}"
        return f"{net} from {self.netlist.describe(driver)}"

    def check_memory(self, memory):
        netlist = self.netlist
        clock_net, problem = netlist.pin_net(memory, "clk")
        if problem:
            self.fail("gate", memory, problem)
            return
        drivers = netlist.drivers.get(clock_net, [])
        if len(drivers) != 1:
            self.fail("gate", memory, f"clk net {clock_net} has {len(drivers)} drivers, and one clock gate is wanted")
            return
        driver = drivers[0]
        if driver.kind != "cell" or not CLOCK_GATE.match(netlist.cells[driver.name][0]) or driver.pin != "GCLK":
            self.fail("gate", memory,
                      f"clk net {clock_net} is driven by {netlist.describe(driver)}, not by a clock gate")
            return
        gate = driver.name
        self.gate_users.setdefault(gate, []).append(memory)
        others = [end for end in netlist.loads.get(clock_net, []) if end != End("cell", memory, "clk")]
        if others:
            shown = ", ".join(netlist.describe(end) for end in others[:4])
            more = f" and {len(others) - 4} more" if len(others) > 4 else ""
            self.fail("gate", memory, f"clk net {clock_net} of gate {gate} also goes to {shown}{more}")

        # Repair may rebuffer an enable through an inverter pair, so the gate's enable and the memory's access
        # are compared by the source that they trace back to and by their polarity.
        enable_net, problem = netlist.pin_net(gate, "ENA")
        access_net, access_problem = netlist.pin_net(memory, "ce_in")
        if problem or access_problem:
            self.fail("enable", memory, f"gate {gate} {problem}" if problem else access_problem)
        else:
            enable = netlist.trace(enable_net, inverters=True)
            access = netlist.trace(access_net, inverters=True)
            if access[1] is None or access[1].kind == "constant":
                self.fail("enable", memory, f"ce_in {access_net} traces to {self.source_text(*access[:2])}")
            elif enable[0] != access[0]:
                self.fail("enable", memory, f"gate {gate} ENA {enable_net} traces to {self.source_text(*enable[:2])}, "
                          f"and ce_in {access_net} to {self.source_text(*access[:2])}")
            elif enable[3] % 2 != access[3] % 2:
                self.fail("enable", memory, f"gate {gate} ENA {enable_net} is the inverse of ce_in {access_net}, "
                          f"both from {self.source_text(*access[:2])}")
            else:
                polarity = "~" if access[3] % 2 else ""
                self.summaries[memory] = (f"{memory}: gate {gate} ({netlist.cells[gate][0]}), "
                                          f"enable {polarity}{self.source_text(*access[:2])}")

        # the resizer rebuffers scan_en with inverter pairs as well as buffers; the clock tree holds buffers only
        for rule, pin, port, inverters in (("scan", "SE", self.scan_enable, True), ("clock", "CLK", self.clock, False)):
            net, problem = netlist.pin_net(gate, pin)
            if problem:
                self.fail(rule, memory, f"gate {gate} {problem}")
                continue
            source, source_driver, _, inversions = netlist.trace(net, inverters)
            if source_driver != End("port", port, None) or netlist.ports.get(port) != "input":
                cells = "buffers and inverters" if inverters else "buffers"
                self.fail(rule, memory, f"gate {gate} {pin} {net} traces through {cells} to "
                          f"{self.source_text(source, source_driver)}, not to input port {port}")
            elif inversions % 2:
                self.fail(rule, memory, f"gate {gate} {pin} {net} is the inverse of input port {port}")

    def run(self, expected):
        memories = sorted(name for name, (master, _) in self.netlist.cells.items() if MEMORY.match(master))
        for memory in memories:
            self.check_memory(memory)
        for gate, users in sorted(self.gate_users.items()):
            if len(users) > 1:
                for memory in users:
                    others = ", ".join(user for user in users if user != memory)
                    self.fail("shared", memory, f"gate {gate} also clocks {others}")
        if len(memories) != expected:
            self.fail("count", self.netlist.name, f"holds {len(memories)} memories, and {expected} are expected")
        passing = [memory for memory in memories if memory not in self.failed]
        return memories, [self.summaries[memory] for memory in passing]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat structural Verilog netlist")
    parser.add_argument("--memories", type=int, required=True, help="number of memory macros expected")
    parser.add_argument("--clock", default="core_clk", help="clock port of the memories")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL netlist: {arguments.netlist}: {error}")
        print("check_memory_gates: FAIL, the netlist cannot be read")
        sys.exit(1)
    except NetlistError as error:
        print(f"FAIL netlist: {arguments.netlist} {error}")
        print("check_memory_gates: FAIL, the netlist cannot be read")
        sys.exit(1)

    checker = Checker(netlist, arguments.clock, arguments.scan_enable)
    memories, summaries = checker.run(arguments.memories)
    for line in summaries + checker.failures:
        print(line)
    if not memories:
        print(f"check_memory_gates: FAIL, no memory in {arguments.netlist}")
        sys.exit(1)
    if checker.failures:
        count = len(checker.failures)
        print(f"check_memory_gates: FAIL, {count} failure{'s' if count > 1 else ''} in {arguments.netlist}, "
              f"{len(summaries)} of {len(memories)} memories pass and {arguments.memories} are expected")
        sys.exit(1)
    print(f"check_memory_gates: PASS, {len(memories)} memories in {arguments.netlist}, each clocked from "
          f"{arguments.clock} through a gate of its own that its access enables")


if __name__ == "__main__":
    main()
