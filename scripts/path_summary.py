#!/usr/bin/env python3
"""Summarise the worst paths of sign-off's timing reports as an RST table."""

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VALUE = re.compile(r"^\s*([\d.-]+)\s+([\d.-]+)\s+(.+?)\s*$")
SLACK = re.compile(r"^\s*([\d.-]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"path_summary: FAIL, {message}")
    sys.exit(1)


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    return [block for block in blocks if block.startswith("Startpoint: ")]


def read_path(block, source):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    kind = re.search(r"^Path Type: (max|min)", block, re.M)
    slack = [SLACK.match(line) for line in block.splitlines() if SLACK.match(line)]
    if not (start and end and group and kind and len(slack) == 1):
        fail(f"{source}: a path without start, end, group, type or slack")
    lines = block.splitlines()
    try:
        arrival_end = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_end = next(index for index, line in enumerate(lines)
                            if index > arrival_end and line.strip().endswith("data required time"))
    except StopIteration:
        fail(f"{source}: path to {end.group(1)} has no arrival or required time")

    def stages(first, last):
        found = []
        for line in lines[first:last]:
            match = STAGE.match(line)
            if match:
                found.append({"fanout": match.group(1), "delay": float(match.group(4)), "time": float(match.group(5)),
                              "pin": match.group(7), "cell": match.group(8) or ""})
        return found

    arrival = stages(0, arrival_end)
    start_name = start.group(1)
    launch_index = next((index for index, stage in enumerate(arrival)
                         if stage["pin"].startswith(start_name + "/") or stage["pin"] == start_name), None)
    if launch_index is None:
        fail(f"{source}: path from {start_name} does not pass its startpoint")
    clock_pin = arrival[launch_index]
    is_port = clock_pin["pin"] == start_name
    launch = 0.0 if is_port else clock_pin["time"]
    data = arrival[launch_index if is_port else launch_index + 1:]
    edge = 0.0
    capture = None
    extra = {}
    for line in lines[arrival_end + 1:required_end]:
        match = VALUE.match(line)
        if not match:
            continue
        delay, time, label = float(match.group(1)), float(match.group(2)), match.group(3)
        if label.startswith("clock ") and "edge" in label:
            edge = time
        elif label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                       "output external delay"):
            extra[label] = delay
            if capture is None:
                capture = time - delay
    for stage in stages(arrival_end + 1, required_end):
        capture = stage["time"]
    if capture is None:
        capture = edge
    cells = [stage for stage in data if stage["fanout"] is not None]
    wires = [stage for stage in data if stage["fanout"] is None]
    largest = max(cells, key=lambda stage: stage["delay"], default=None)
    return {
        "group": group.group(1), "kind": kind.group(1), "start": start_name, "end": end.group(1),
        "slack": float(slack[0].group(1)), "launch": launch, "capture": capture - edge,
        "data": sum(stage["delay"] for stage in data), "cells": len(cells),
        "wire": sum(stage["delay"] for stage in wires), "largest": largest, "extra": extra,
    }


def dominant(path):
    # the skew that the check sees: the reconvergence credit takes back the derate on the shared clock path
    credit = path["extra"].get("clock reconvergence pessimism", 0.0)
    skew = path["capture"] - path["launch"] + credit
    largest = path["largest"]
    if path["kind"] == "min":
        check = path["extra"].get("library hold time", 0.0)
        if skew > path["data"] / 2:
            return f"capture clock {skew * 1000:.0f} ps late against {path['data'] * 1000:.0f} ps of data path"
        if largest and largest["cell"].startswith(("HB", "BUF")) and path["cells"] > 2:
            return f"hold buffers ({path['cells']} cells), {check * 1000:.0f} ps hold time"
        cells = "1 cell" if path["cells"] == 1 else f"{path['cells']} cells"
        return f"short data path ({cells}, {path['data'] * 1000:.0f} ps), {check * 1000:.0f} ps hold time, " \
            f"{skew * 1000:+.0f} ps of skew"
    if largest and largest["cell"].startswith("fakeram"):
        return f"memory clock-to-output {largest['delay'] * 1000:.0f} ps"
    if "output external delay" in path["extra"]:
        return f"output budget {path['extra']['output external delay'] * 1000:.0f} ps"
    if -skew > 0.25 * path["data"]:
        return f"launch clock {-skew * 1000:.0f} ps late"
    text = f"{path['cells']} cells, {path['data'] * 1000:.0f} ps of data path"
    if largest:
        text += f", largest {largest['cell'].split('_ASAP7')[0]} {largest['delay'] * 1000:.0f} ps"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, for example 'func SS setup=build/signoff/r2c/timing/func/SS/setup.rpt'")
    parser.add_argument("--count", type=int, default=5, help="paths for each report, worst first")
    args = parser.parse_args()
    rows = []
    for item in args.reports:
        label, _, name = item.rpartition("=")
        if not label:
            fail(f"'{item}' is not LABEL=REPORT")
        try:
            text = Path(name).read_text()
        except OSError as error:
            fail(str(error))
        found = [read_path(block, name) for block in paths(text)]
        if not found:
            fail(f"{name} holds no path")
        found.sort(key=lambda path: path["slack"])
        for path in found[:args.count]:
            rows.append([label, path["start"], path["end"], f"{path['slack'] * 1000:+.1f}", dominant(path)])
    header = ["Check", "Start", "End", "Slack (ps)", "Dominated by"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
