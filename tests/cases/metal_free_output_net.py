#!/usr/bin/env python3
"""Put the output of a free spare, in a cluster that the assignment uses, on a net of its own.
Reads the DEF on standard input and writes the bad one."""

import re
import sys

assignment = [line.rstrip("\n").split("\t") for line in open(sys.argv[1]) if not line.startswith("#")]
used = {row[0] for row in assignment}
cluster = next(row[0] for row in assignment if row[4] == "output").rsplit("_", 2)[0]
text = sys.stdin.read()
tie = re.search(rf"^ *- {cluster}_tie0 (.*?);", text, re.M | re.S)
free = next(pin[0] for pin in re.findall(r"\( (\S+) (\w+) \)", tie.group(1))
            if pin[0] != f"{cluster}_tie" and pin[0] not in used and "_sdfh" not in pin[0])
nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
entry = f"    - {free}_dangling ( {free} Y ) + USE SIGNAL ;\n"
text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;\n" + entry + text[nets.end():]
sys.stderr.write(f"{free} Y put on net {free}_dangling\n")
sys.stdout.write(text)
