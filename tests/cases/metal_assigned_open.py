#!/usr/bin/env python3
"""Take the output of the first spare gate of the assignment off its new net, which is left without
a driver. Reads the DEF on standard input and writes the bad one."""

import re
import sys

assignment = [line.rstrip("\n").split("\t") for line in open(sys.argv[1]) if not line.startswith("#")]
row = next(row for row in assignment if row[4] == "output")
text = sys.stdin.read()
net = re.search(rf"^ *- {re.escape(row[2])} .*?;", text, re.M | re.S)
pin = f" ( {row[0]} {row[1]} )"
if pin not in net.group(0):
    sys.exit(f"{pin} is not on {row[2]}")
text = text.replace(net.group(0), net.group(0).replace(pin, "", 1), 1)
sys.stderr.write(f"{row[0]} {row[1]} taken off {row[2]}\n")
sys.stdout.write(text)
