#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py  IR feed points under the chip's TopMetal2 straps
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\S+")


class SourceError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def statements(path, start, end):
    """The statements between the section keywords, split at each ';'."""
    inside, words = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.split()[:1] == [start]
                continue
            if line.split()[:2] == ["END", end]:
                return
            for word in TOKEN.findall(line):
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if not inside:
        raise SourceError(f"{path}: no {start} section")
    raise SourceError(f"{path}: {start} section has no end")


def header(path):
    units, die = None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                break
    if units is None or die is None:
        raise SourceError(f"{path}: no UNITS or DIEAREA before the components")
    return units, die


def wires(words):
    """(layer, width, shape, points, via) of each routed path of a special net."""
    found, position, path = [], 0, None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            position += 2 if word == "SHIELD" else 1
            path = {"layer": words[position], "width": int(words[position + 1]), "shape": "", "points": [], "via": False}
            found.append(path)
            position += 2
        elif word == "+" and path and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[position + 1] == "SHAPE":
                path["shape"] = words[position + 2]
            position += 3
        elif word == "+" and words[position + 1] in ("RECT", "POLYGON"):
            raise SourceError(f"{words[position + 1]} on {words[position + 2]} is not read, only routed paths are")
        elif word == "+":
            path = None
            position += 1
        elif word == "(" and path:
            x, y = words[position + 1:position + 3]
            last = path["points"][-1] if path["points"] else (None, None)
            path["points"].append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            position = words.index(")", position) + 1
        elif word == "MASK":
            position += 2
        elif path:
            path["via"] = True
            position += 1
        else:
            position += 1
    return [(path["layer"], path["width"], path["shape"], path["points"], path["via"]) for path in found]


def straps(path, nets, pin_layer, strap_layers):
    """Vertical pin-layer straps of each net as (x, width, bottom, top), in DEF units."""
    found = {net: [] for net in nets}
    for words in statements(path, "SPECIALNETS", "SPECIALNETS"):
        if words[:1] != ["-"] or words[1] not in nets:
            continue
        net = words[1]
        for layer, width, shape, points, via in wires(words):
            if via or width == 0 or shape in ("FOLLOWPIN", "DRCFILL"):
                continue
            if layer not in strap_layers:
                raise SourceError(f"{net}: strap on {layer}, where only {', '.join(strap_layers)} are expected")
            if layer != pin_layer:
                continue
            if len(points) != 2 or points[0][0] != points[1][0]:
                raise SourceError(f"{net}: {layer} strap at {points} is not a vertical segment")
            x = points[0][0]
            bottom, top = sorted(point[1] for point in points)
            found[net].append((x, width, bottom, top))
    for net, shapes in found.items():
        if not shapes:
            raise SourceError(f"{net}: no {pin_layer} strap in {path}")
    return found


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def chip_straps(die, pitch, offset, width):
    """Centre lines of the chip's straps of one net that lie wholly over the die."""
    centres, y = [], die[1] + offset
    while y - width / 2 <= die[3]:
        if y - width / 2 >= die[1]:
            centres.append(y)
        y += pitch
    return centres


def crossings(block_straps, centres, width):
    """Middle of each crossing where the chip strap lies wholly on the block strap."""
    points = []
    for x, _, bottom, top in block_straps:
        for y in centres:
            if bottom <= y - width / 2 and y + width / 2 <= top:
                points.append((x, round(y)))
    return sorted(set(points))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def fragment(name, target, assumption, points, layer, units):
    lines = [
        "# " + "-" * 66,
        f"# {name}  IR feed points at the chip's TopMetal2 crossings",
        "# " + "-" * 66,
        "",
        f"# Generated by 'make {target}' from the final DEF; do not edit.",
        f"# {assumption}",
        "",
        "[power]",
    ]
    for net, net_points in points.items():
        rows = [f'  ["{layer}", {x / units:.3f}, {y / units:.3f}],' for x, y in net_points]
        lines += [f"sources.{net} = [", *rows, "]"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--width", type=float, required=True, help="chip strap width, um")
    parser.add_argument("--pitch", type=float, required=True, help="same-net strap pitch, um")
    parser.add_argument("--offset", type=float, required=True, help="first strap centre above the die, um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="first and second net of the chip's straps")
    parser.add_argument("--pin-layer", default="TopMetal1")
    parser.add_argument("--strap-layers", nargs="+", default=["Metal5", "TopMetal1"])
    parser.add_argument("--target", default="power-sources")
    parser.add_argument("--least-density", type=float, default=25.0,
                        help="least global density of the chip's straps' layer over the die, percent")
    arguments = parser.parse_args()

    try:
        if not 0 < arguments.width < arguments.pitch / 2:
            raise SourceError("the width must be positive and below half the pitch")
        units, die = header(arguments.def_file)
        found = straps(arguments.def_file, arguments.nets, arguments.pin_layer, arguments.strap_layers)

        # Chip straps of the two nets alternate, half a pitch apart
        width, pitch = arguments.width * units, arguments.pitch * units
        points = {}
        for index, net in enumerate(arguments.nets):
            centres = chip_straps(die, pitch, arguments.offset * units + index * pitch / 2, width)
            points[net] = crossings(found[net], centres, width)
            if not points[net]:
                raise SourceError(f"{net}: no chip strap crosses its {arguments.pin_layer} straps")
            print(f"power_sources: {net} {len(found[net])} straps, {len(centres)} chip straps, {len(points[net])} points")

        # The block leaves TopMetal2 empty, so the chip's straps alone must
        # bring that layer to its least density over the block
        covered = 0
        for index in range(2):
            covered += len(chip_straps(die, pitch, arguments.offset * units + index * pitch / 2, width)) * width
        density = 100.0 * covered / (die[3] - die[1])
        print(f"power_sources: chip straps cover {density:.1f}% of the block's TopMetal2")
        if density < arguments.least_density:
            raise SourceError(f"chip straps cover {density:.1f}% of TopMetal2, under {arguments.least_density:g}%")
    except (OSError, ValueError, IndexError, SourceError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1

    assumption = (f"Chip straps on TopMetal2: {arguments.width:g} um wide, {arguments.pitch:g} um pitch, "
                  f"{arguments.nets[0]} first at {arguments.offset:g} um, {arguments.nets[1]} half a pitch above.")
    name = arguments.output.rsplit("/", 1)[-1]
    with open(arguments.output, "w") as stream:
        stream.write(fragment(name, arguments.target, assumption, points, arguments.pin_layer, units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
