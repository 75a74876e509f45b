#!/usr/bin/env python3
"""Move one input of a free spare, in a cluster that the assignment uses, off its tie net onto an
existing net that the change joins. Reads the DEF on standard input and writes the bad one."""

import re
import sys

assignment = [line.rstrip("\n").split("\t") for line in open(sys.argv[1]) if not line.startswith("#")]
used = {row[0] for row in assignment}
row = next(row for row in assignment if row[4] == "input")
cluster = row[0].rsplit("_", 2)[0]
text = sys.stdin.read()
tie = re.search(rf"^ *- {cluster}_tie0 (.*?);", text, re.M | re.S)
free = next(pin for pin in re.findall(r"\( (\S+) (\w+) \)", tie.group(1))
            if pin[0] != f"{cluster}_tie" and pin[0] not in used)
moved = f" ( {free[0]} {free[1]} )"
body = tie.group(0).replace(moved, "", 1)
text = text.replace(tie.group(0), body, 1)
target = re.search(rf"^ *- {re.escape(row[2])} ", text, re.M)
line_end = text.index("\n", target.end())
text = text[:line_end].replace(" + USE SIGNAL", moved + " + USE SIGNAL", 1) + text[line_end:] \
    if " + USE SIGNAL" in text[target.start():line_end] else text[:line_end] + moved + text[line_end:]
sys.stderr.write(f"{free[0]} {free[1]} moved from {cluster}_tie0 to {row[2]}\n")
sys.stdout.write(text)
