#!/usr/bin/env python3
"""Count the M7 tracks over the core that the block's LEF leaves free for the chip."""

import argparse
import math
import re
import sys

SCALE = 10000
OPEN_STATEMENTS = {"MACRO", "PIN", "OBS", "PORT", "END", "LAYER", "VIA", "VIARULE", "SITE",
                   "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE", "BEGINEXT"}
WORD = re.compile(r'"[^"]*"|"[^"\n]*|#.*|;|[^\s;"#]+')


def fail(message):
    print(f"check_lef_m7: FAIL, {message}")
    sys.exit(1)


def units(text):
    try:
        return round(float(text) * SCALE)
    except ValueError:
        fail(f"'{text}' is not a number")


def statements(path):
    """Yield the words of each statement, with the line it starts on."""
    words = []
    start = 0
    quoted = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if quoted is not None:
                end = line.find('"')
                if end < 0:
                    quoted += line
                    continue
                words.append(quoted + line[:end + 1])
                quoted = None
                line = line[end + 1:]
            for word in WORD.findall(line):
                if word.startswith("#"):
                    break
                if word.startswith('"') and (len(word) == 1 or not word.endswith('"')):
                    quoted = word
                    break
                if word == ";":
                    yield words, start
                    words = []
                    continue
                if not words:
                    start = number
                words.append(word)

            # these statements end at the line's end, without ';'
            if quoted is None and words and words[0] in OPEN_STATEMENTS and len(words) <= 3:
                yield words, start
                words = []
    if words or quoted is not None:
        fail(f"{path}:{start}: statement without ';'")


def routing_layer(path, name):
    layer = {}
    inside = False
    for words, line in statements(path):
        if words[:2] == ["LAYER", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[0] in ("DIRECTION", "PITCH", "OFFSET", "WIDTH", "SPACING") and len(words) >= 2:
            layer.setdefault(words[0], words[1])
    if not inside:
        fail(f"{path} has no layer {name}")
    for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        if key not in layer:
            fail(f"{path}: layer {name} has no {key}")
    return layer


def track_origin(path, name):
    """Offset and pitch of the layer's x tracks in the platform's make_tracks script."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    match = re.search(rf"^\s*make_tracks\s+{name}\s+(.*)$", text, re.M)
    if not match:
        fail(f"{path} makes no {name} tracks")
    options = dict(re.findall(r"(-\w+)\s+(\S+)", match.group(1)))
    if "-x_offset" not in options or "-x_pitch" not in options:
        fail(f"{path}: {name} tracks without -x_offset or -x_pitch")
    return units(options["-x_offset"]), units(options["-x_pitch"])


def macro_shapes(path, macro, layer):
    """Size of the macro and the x extent of every shape on the layer, pins and obstructions."""
    size = None
    origin = (0, 0)
    shapes = []
    section = None
    current_layer = None
    found = False
    for words, line in statements(path):
        keyword = words[0]
        if section is None:
            if words[:2] == ["MACRO", macro]:
                section = "macro"
                found = True
            continue
        if section == "macro":
            if words == ["END", macro]:
                section = None
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{path}:{line}: cannot read SIZE")
                size = (units(words[1]), units(words[3]))
            elif keyword == "ORIGIN":
                origin = (units(words[1]), units(words[2]))
            elif keyword in ("PIN", "OBS"):
                section = "pin" if keyword == "PIN" else "geometry"
                current_layer = None
            continue
        if section == "pin":
            if keyword == "PORT":
                section = "port"
                current_layer = None
            elif keyword == "END":
                section = "macro"
            continue

        # port or obstruction geometry
        if keyword == "END":
            section = "pin" if section == "port" else "macro"
        elif keyword == "LAYER":
            current_layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            numbers = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
            if words[1:2] == ["MASK"]:
                numbers = numbers[1:]
            if keyword == "RECT" and len(numbers) != 4 or len(numbers) < 4 or len(numbers) % 2:
                fail(f"{path}:{line}: cannot read {keyword}")
            xs = [units(value) + origin[0] for value in numbers[0::2]]
            if current_layer is None:
                fail(f"{path}:{line}: {keyword} before any LAYER")
            if current_layer == layer:
                shapes.append((min(xs), max(xs)))
        elif keyword in ("WIDTH", "CLASS"):
            pass
        else:
            # a via or any other geometry could cover the layer unseen
            fail(f"{path}:{line}: cannot read '{' '.join(words)}' in a port or obstruction")
    if not found:
        fail(f"{path} has no macro {macro}")
    if section is not None:
        fail(f"{path}: macro {macro} does not end")
    if size is None:
        fail(f"{path}: macro {macro} has no SIZE")
    return size, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's abstract LEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--tracks", help="make_tracks script of the platform, for the track offset")
    parser.add_argument("--core-margin", required=True, type=float, help="die to core margin in um")
    parser.add_argument("--macro", default="r2c")
    parser.add_argument("--layer", default="M7")
    arguments = parser.parse_args()

    layer = routing_layer(arguments.tech, arguments.layer)
    if layer["DIRECTION"] != "VERTICAL":
        fail(f"{arguments.layer} is {layer['DIRECTION'].lower()}, not vertical")
    pitch = units(layer["PITCH"])
    width = units(layer["WIDTH"])
    spacing = units(layer["SPACING"])

    # LEF takes half a pitch where the layer gives no offset
    offset = units(layer["OFFSET"]) if "OFFSET" in layer else pitch // 2
    source = "technology LEF" if "OFFSET" in layer else "half the pitch"
    if arguments.tracks:
        offset, track_pitch = track_origin(arguments.tracks, arguments.layer)
        if track_pitch != pitch:
            fail(f"{arguments.tracks} puts {arguments.layer} tracks {track_pitch / SCALE} um apart, "
                 f"the technology LEF {pitch / SCALE} um")
        source = arguments.tracks

    (block_width, block_height), shapes = macro_shapes(arguments.lef, arguments.macro, arguments.layer)
    margin = units(str(arguments.core_margin))
    core_left = margin
    core_right = block_width - margin
    if core_right <= core_left:
        fail(f"core margin {arguments.core_margin} um leaves no core in a block {block_width / SCALE} um wide")

    first_x = offset + max(0, math.ceil((core_left - offset) / pitch)) * pitch
    total = max(0, (core_right - first_x) // pitch + 1)

    # a track is free when no shape comes within the layer's spacing of a wire on it
    reach = width // 2 + spacing
    covered = [0] * (total + 1)
    for left, right in shapes:
        low = max(0, (left - reach - first_x) // pitch + 1)
        high = min(total - 1, -((first_x - right - reach) // pitch) - 1)
        if low <= high:
            covered[low] += 1
            covered[high + 1] -= 1
    free = []
    depth = 0
    for index in range(total):
        depth += covered[index]
        if depth == 0:
            free.append(index)
    runs = sum(1 for position, index in enumerate(free) if position == 0 or free[position - 1] != index - 1)

    needed = math.ceil(total / 3)
    print(f"check_lef_m7: {arguments.lef}, macro {arguments.macro} {block_width / SCALE:g} x {block_height / SCALE:g} um")
    print(f"check_lef_m7: {arguments.layer} pitch {pitch / SCALE:g} um, offset {offset / SCALE:g} um ({source}), "
          f"{len(shapes)} shapes on {arguments.layer}")
    print(f"check_lef_m7: core x {core_left / SCALE:g} to {core_right / SCALE:g} um, {total} tracks, "
          f"{len(free)} free in {runs} stripes ({100.0 * len(free) / max(total, 1):.1f} %), at least {needed} needed")
    if total == 0:
        fail("no track over the core")
    if len(free) < needed:
        fail(f"{len(free)} of {total} {arguments.layer} tracks free, fewer than a third")
    print("check_lef_m7: PASS")


if __name__ == "__main__":
    main()
