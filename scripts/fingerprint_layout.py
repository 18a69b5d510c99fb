#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fingerprint_layout.py  Counts and hashes of a routed DEF
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import hashlib
import os
import re
import sys
import time

FORMAT = 1
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KINDS = ("nets", "specialnets", "fills", "blockages")
INTEGER = re.compile(r"-?\d+$")
QUOTED = re.compile(r'"[^"]*"|\S+')

# Sections kept as a hash of their statements only
PLAIN_SECTIONS = {"REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS",
                  "SLOTS", "COMPONENTMASKSHIFT", "PINPROPERTIES"}
REQUIRED = ("DIEAREA", "ROW", "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")

COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT",
                  "GENERATE", "FOREIGN"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "XTALK", "PROPERTY",
            "FREQUENCY", "ORIGINAL", "SHIELDNET", "VOLTAGE", "FIXEDBUMP"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}

# Options of blockages and fills, with the number of words each takes
SHAPE_OPTIONS = {"SOFT": 0, "PUSHDOWN": 0, "SLOTS": 0, "FILLS": 0, "EXCEPTPGNET": 0, "OPC": 0, "PARTIAL": 1,
                 "COMPONENT": 1, "SPACING": 1, "DESIGNRULEWIDTH": 1, "MASK": 1}


class DefError(Exception):
    pass


def digest(items):
    items.sort()
    text = "\n".join(items)
    return hashlib.sha256(text.encode()).hexdigest()


def write_atomic(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    partial = path + ".partial"
    with open(partial, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
    os.replace(partial, path)


def place(orient, x, y):
    """Point (x, y) of a shape turned by a DEF orientation."""
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return -y, -x
    return y, x


def box(x1, y1, x2, y2):
    return f"{min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}"


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_lef(path, layer_types, vias):
    """Layer order and type, and the layers of each via."""
    block = None
    via = None
    layer = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = words[1]
                    if key == "LAYER":
                        layer = words[1]
                        layer_types.setdefault(layer, None)
                    elif key == "VIA":
                        via = words[1]
                        vias[via] = []
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = key
                continue
            if key == "END" and len(words) > 1 and words[1] == block:
                block = via = layer = None
                continue
            if layer and key == "TYPE" and len(words) > 1:
                layer_types[layer] = words[1].rstrip(";").upper()
            if via and key == "LAYER" and len(words) > 1:
                vias[via].append(words[1].rstrip(";"))
    if block is not None:
        raise DefError(f"{path}: ends inside {block}")


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

def statements(path, state):
    """Tokens of each statement with the line of each token run, streamed."""
    tokens = []
    marks = []
    content = hashlib.sha256()
    size = 0
    number = 0
    with open(path, "rb") as handle:
        for number, raw in enumerate(handle, 1):
            content.update(raw)
            size += len(raw)
            line = raw.decode("utf-8", "replace")
            words = QUOTED.findall(line) if '"' in line else line.split()
            if not words:
                continue
            for index, word in enumerate(words):
                if word.startswith("#"):
                    words = words[:index]
                    break
            if not words:
                continue
            if not tokens and (words[0] == "END" or words == ["PROPERTYDEFINITIONS"]):
                yield words, [(0, number)]
                continue
            ends = words.count(";")
            if ends == 0:
                marks.append((len(tokens), number))
                tokens.extend(words)
                continue
            if ends == 1 and words[-1] == ";":
                marks.append((len(tokens), number))
                tokens.extend(words)
                yield tokens, marks
                tokens = []
                marks = []
                continue
            marked = False
            for word in words:
                if not marked or not tokens:
                    marks.append((len(tokens), number))
                    marked = True
                tokens.append(word)
                if word == ";":
                    yield tokens, marks
                    tokens = []
                    marks = []
    state["sha256"] = content.hexdigest()
    state["bytes"] = size
    state["lines"] = number
    if tokens:
        raise DefError(f"{path}:{marks[0][1]}: file ends inside a statement")


class Fingerprint:
    def __init__(self, path, layer_types, lef_vias):
        self.path = path
        self.layer_types = layer_types
        self.vias = dict(lef_vias)
        self.header = {}
        self.rows = []
        self.row_sites = 0
        self.tracks = []
        self.gcells = []
        self.sections = collections.defaultdict(list)
        self.seen = set()
        self.instances = []
        self.masters = collections.defaultdict(list)
        self.instance_attributes = []
        self.pins = []
        self.pin_shapes = collections.defaultdict(list)
        self.nets = {"nets": [], "specialnets": []}
        self.net_counts = {"nets": [0, 0], "specialnets": [0, 0]}
        self.net_attributes = {"nets": [], "specialnets": []}
        self.shapes = collections.defaultdict(list)
        self.placement_blockages = []
        self.groups = []
        self.state = {}

    # ------------------------------------------------------------------
    # Errors at a token
    # ------------------------------------------------------------------

    def fail(self, index, message, what="unparsed"):
        at = bisect.bisect_right(self.marks, (index, float("inf"))) - 1
        line = self.marks[max(at, 0)][1]
        near = " ".join(self.tok[max(index - 3, 0):index + 4])
        raise DefError(f"{self.path}:{line}: {what}, {message} (near '{near}')")

    def integer(self, index):
        word = self.tok[index]
        if not INTEGER.match(word):
            self.fail(index, f"'{word}' is not an integer")
        return int(word)

    def expect(self, index, word):
        if self.tok[index] != word:
            self.fail(index, f"'{word}' expected, '{self.tok[index]}' found")

    def point(self, index, last=None):
        """( x y ) at index, '*' taking the last point's value."""
        tok = self.tok
        self.expect(index, "(")
        self.expect(index + 3, ")")
        x, y = tok[index + 1], tok[index + 2]
        x = last[0] if x == "*" and last else self.integer(index + 1)
        y = last[1] if y == "*" and last else self.integer(index + 2)
        return (x, y), index + 4

    def points(self, index):
        found = []
        while self.tok[index] == "(":
            where, index = self.point(index, found[-1] if found else None)
            found.append(where)
        return found, index

    def option(self, index):
        """+ KEY [value] of a blockage or fill, as text, and the index after it."""
        key = self.tok[index + 1]
        if key not in SHAPE_OPTIONS:
            self.fail(index + 1, f"option {key}")
        words = self.tok[index + 1:index + 2 + SHAPE_OPTIONS[key]]
        return " ".join(words).lower(), index + 2 + SHAPE_OPTIONS[key]

    def arguments(self, index):
        """Words up to the next '+' or ';'."""
        end = index
        while self.tok[end] not in ("+", ";"):
            end += 1
        return self.tok[index:end], end

    def via_layers(self, index, name):
        layers = self.vias.get(name)
        if not layers:
            self.fail(index, f"via {name} is defined neither in the DEF nor in a LEF read")
        return layers

    def add(self, layer, kind, item):
        self.shapes[(layer, kind)].append(item)

    # ------------------------------------------------------------------
    # Statements
    # ------------------------------------------------------------------

    def read(self):
        section = None
        declared = 0
        count = 0
        for self.tok, self.marks in statements(self.path, self.state):
            tok = self.tok
            head = tok[0]
            try:
                if "END DESIGN" in self.seen:
                    self.fail(0, "statement after END DESIGN")
                if section:
                    if head == "END":
                        if len(tok) != 2 or tok[1] != section:
                            self.fail(0, f"END {section} expected")
                        if declared is not None and count != declared:
                            self.fail(0, f"{section} declares {declared} items, {count} read", "incomplete")
                        section = None
                        continue
                    count += 1
                    self.section_item(section, tok)
                    continue
                if head == "END":
                    if tok != ["END", "DESIGN"]:
                        self.fail(0, "END DESIGN expected")
                    self.seen.add("END DESIGN")
                    continue
                if head in PLAIN_SECTIONS or head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS",
                                                      "SPECIALNETS", "NETS"):
                    if head in self.seen:
                        self.fail(0, f"second {head} section")
                    self.seen.add(head)
                    section = head
                    count = 0
                    declared = None
                    if head != "PROPERTYDEFINITIONS":
                        if len(tok) != 3:
                            self.fail(0, f"{head} count ; expected")
                        declared = self.integer(1)
                    continue
                self.top_statement(tok)
            except (IndexError, ValueError):
                self.fail(len(tok) - 1, "statement ends early")
        if section:
            raise DefError(f"{self.path}: file ends inside {section}")
        missing = [name for name in REQUIRED + ("END DESIGN",) if name not in self.seen]
        if missing:
            raise DefError(f"{self.path}: no {', '.join(missing)}")

    def top_statement(self, tok):
        head = tok[0]
        self.seen.add(head)
        if tok[-1] != ";":
            self.fail(len(tok) - 1, "';' expected")
        if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY"):
            self.header[head] = " ".join(tok[1:-1])
        elif head == "UNITS":
            if tok[1:3] != ["DISTANCE", "MICRONS"]:
                self.fail(1, "UNITS DISTANCE MICRONS expected")
            self.header["UNITS"] = str(self.integer(3))
        elif head == "DIEAREA":
            corners, end = self.points(1)
            if len(corners) < 2 or end != len(tok) - 1:
                self.fail(end, "corners of the die expected")
            self.header["DIEAREA"] = " ".join(f"{x} {y}" for x, y in corners)
        elif head == "ROW":
            across = self.integer(7) if len(tok) > 8 and tok[6] == "DO" else 1
            up = self.integer(9) if len(tok) > 8 and tok[6] == "DO" else 1
            for index in (3, 4):
                self.integer(index)
            if tok[5] not in ORIENTS:
                self.fail(5, f"row orientation '{tok[5]}'")
            self.row_sites += across * up
            self.rows.append(" ".join(tok[1:-1]))
        elif head == "TRACKS":
            self.tracks.append(" ".join(tok[1:-1]))
        elif head == "GCELLGRID":
            self.gcells.append(" ".join(tok[1:-1]))
        else:
            self.fail(0, f"unknown statement {head}")

    def section_item(self, section, tok):
        if section in PLAIN_SECTIONS:
            self.sections[section].append(" ".join(tok))
        elif tok[0] != "-" or tok[-1] != ";":
            self.fail(0, f"'- ... ;' item expected in {section}")
        elif section == "COMPONENTS":
            self.component(tok)
        elif section == "NETS":
            self.net(tok, "nets")
        elif section == "FILLS":
            self.fill(tok)
        elif section == "SPECIALNETS":
            self.net(tok, "specialnets")
        elif section == "PINS":
            self.pin(tok)
        elif section == "BLOCKAGES":
            self.blockage(tok)
        elif section == "VIAS":
            self.via(tok)

    def via(self, tok):
        self.sections["VIAS"].append(" ".join(tok))
        name = tok[1]
        layers = []
        index = 2
        while tok[index] != ";":
            self.expect(index, "+")
            key = tok[index + 1]
            if key == "LAYERS":
                layers = tok[index + 2:index + 5]
            elif key in ("RECT", "POLYGON") and tok[index + 2] not in layers:
                layers.append(tok[index + 2])
            index = self.arguments(index + 2)[1]
        if not layers:
            self.fail(1, f"via {name} has no layers")
        order = list(self.layer_types)
        if all(layer in order for layer in layers):
            layers.sort(key=order.index)
        self.vias[name] = layers

    def component(self, tok):
        name, master = tok[1], tok[2]
        placed = "- - - NONE"
        index = 3
        while tok[index] != ";":
            self.expect(index, "+")
            key = tok[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                (x, y), index = self.point(index + 2)
                if tok[index] not in ORIENTS:
                    self.fail(index, f"orientation '{tok[index]}'")
                placed = f"{x} {y} {tok[index]} {key}"
                index += 1
            elif key == "UNPLACED":
                placed = "- - - UNPLACED"
                index += 2
            elif key in COMPONENT_KEYS:
                words, index = self.arguments(index + 2)
                self.instance_attributes.append(f"{name} {key} {' '.join(words)}")
            else:
                self.fail(index + 1, f"component attribute {key}")
        line = f"{name} {master} {placed}"
        self.instances.append(line)
        self.masters[master].append(line)

    def pin(self, tok):
        name = tok[1]
        net = "-"
        attributes = []
        ports = [[[], None]]
        index = 2
        while tok[index] != ";":
            self.expect(index, "+")
            key = tok[index + 1]
            index += 2
            if key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif key == "LAYER":
                layer = tok[index]
                index += 1
                extra = []
                while tok[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    extra.append(f"{tok[index].lower()}={self.integer(index + 1)}")
                    index += 2
                corners, index = self.points(index)
                if len(corners) != 2:
                    self.fail(index, "two corners expected")
                ports[-1][0].append((layer, "rect", corners, extra))
            elif key == "POLYGON":
                layer = tok[index]
                index += 1
                extra = []
                while tok[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    extra.append(f"{tok[index].lower()}={self.integer(index + 1)}")
                    index += 2
                corners, index = self.points(index)
                if len(corners) < 3:
                    self.fail(index, "three points or more expected")
                ports[-1][0].append((layer, "polygon", corners, extra))
            elif key == "VIA":
                via = tok[index]
                index += 1
                extra = []
                if tok[index] == "MASK":
                    extra.append(f"mask={self.integer(index + 1)}")
                    index += 2
                where, index = self.point(index)
                for layer in self.via_layers(index - 4, via):
                    ports[-1][0].append((layer, f"via {via}", [where], extra))
            elif key in ("PLACED", "FIXED", "COVER"):
                where, index = self.point(index)
                if tok[index] not in ORIENTS:
                    self.fail(index, f"orientation '{tok[index]}'")
                ports[-1][1] = (key, where, tok[index])
                index += 1
            elif key in PIN_KEYS or key.startswith("ANTENNA"):
                words, index = self.arguments(index)
                if key == "NET":
                    net = words[0]
                attributes.append(" ".join([key] + words))
            else:
                self.fail(index - 1, f"pin attribute {key}")
        placements = []
        for shapes, placement in ports:
            if placement:
                status, (x0, y0), orient = placement
                placements.append(f"{status} {x0} {y0} {orient}")
            for layer, kind, corners, extra in shapes:
                if placement:
                    moved = []
                    for x, y in corners:
                        x, y = place(orient, x, y)
                        moved.append((x + x0, y + y0))
                else:
                    moved = corners
                if kind == "rect":
                    where = box(moved[0][0], moved[0][1], moved[1][0], moved[1][1])
                else:
                    where = " ".join(f"{x} {y}" for x, y in moved)
                text = " ".join([name, net, kind, where] + extra + ([] if placement else ["unplaced"]))
                self.pin_shapes[layer].append(text)
        self.pins.append(" ".join([name] + sorted(attributes) + placements))

    def blockage(self, tok):
        kind = tok[1]
        if kind == "LAYER":
            layer = tok[2]
            index = 3
        elif kind == "PLACEMENT":
            layer = None
            index = 2
        else:
            self.fail(1, f"blockage of kind {kind}")
        extra = []
        shapes = []
        while tok[index] != ";":
            if tok[index] == "+":
                text, index = self.option(index)
                extra.append(text)
            elif tok[index] == "RECT":
                corners, index = self.points(index + 1)
                if len(corners) != 2:
                    self.fail(index, "two corners expected")
                shapes.append("rect " + box(corners[0][0], corners[0][1], corners[1][0], corners[1][1]))
            elif tok[index] == "POLYGON":
                corners, index = self.points(index + 1)
                if len(corners) < 3:
                    self.fail(index, "three points or more expected")
                shapes.append("polygon " + " ".join(f"{x} {y}" for x, y in corners))
            else:
                self.fail(index, f"blockage word {tok[index]}")
        if not shapes:
            self.fail(0, "blockage without a shape")
        for shape in shapes:
            text = " ".join(["blockage", shape] + extra)
            if layer:
                self.add(layer, "blockages", text)
            else:
                self.placement_blockages.append(text)

    def fill(self, tok):
        extra = []
        if tok[1] == "LAYER":
            layer = tok[2]
            index = 3
            while tok[index] == "+":
                text, index = self.option(index)
                extra.append(text)
            shapes = 0
            while tok[index] != ";":
                if tok[index] == "RECT":
                    corners, index = self.points(index + 1)
                    if len(corners) != 2:
                        self.fail(index, "two corners expected")
                    where = "rect " + box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                elif tok[index] == "POLYGON":
                    corners, index = self.points(index + 1)
                    if len(corners) < 3:
                        self.fail(index, "three points or more expected")
                    where = "polygon " + " ".join(f"{x} {y}" for x, y in corners)
                else:
                    self.fail(index, f"fill word {tok[index]}")
                self.add(layer, "fills", " ".join(["fill", where] + extra))
                shapes += 1
            if not shapes:
                self.fail(0, "fill without a shape")
        elif tok[1] == "VIA":
            via = tok[2]
            index = 3
            while tok[index] == "+":
                text, index = self.option(index)
                extra.append(text)
            corners, index = self.points(index)
            if not corners or tok[index] != ";":
                self.fail(index, "via fill points expected")
            for layer in self.via_layers(2, via):
                for x, y in corners:
                    self.add(layer, "fills", " ".join(["fill via", via, str(x), str(y)] + extra))
        else:
            self.fail(1, f"fill of kind {tok[1]}")

    # ------------------------------------------------------------------
    # Nets and special nets
    # ------------------------------------------------------------------

    def net(self, tok, kind):
        name = tok[1]
        special = kind == "specialnets"
        connections = [name]
        counts = self.net_counts[kind]
        counts[0] += 1
        index = 2
        while tok[index] != ";" and tok[index] != "+":
            if tok[index] == "MUSTJOIN":
                index += 1
            self.expect(index, "(")
            end = tok.index(")", index)
            if end - index < 3:
                self.fail(index, "( instance pin ) expected")
            connections.append(" ".join([name] + tok[index + 1:end]))
            counts[1] += 1
            index = end + 1
        self.nets[kind].extend(connections)
        attributes = self.net_attributes[kind]
        while tok[index] != ";":
            self.expect(index, "+")
            key = tok[index + 1]
            index += 2
            if key in ROUTING:
                if key == "SHIELD":
                    attributes.append(f"{name} SHIELD {tok[index]}")
                    index += 1
                else:
                    attributes.append(f"{name} {key}")
                index = self.wiring(index, name, kind, special)
                while tok[index] == "NEW":
                    index = self.wiring(index + 1, name, kind, special)
            elif special and key == "RECT":
                layer = tok[index]
                extra = []
                index += 1
                if tok[index] == "+":
                    extra = [f"{tok[index + 1].lower()}={tok[index + 2]}"]
                    index += 3
                corners, index = self.points(index)
                if len(corners) != 2:
                    self.fail(index, "two corners expected")
                self.add(layer, kind, " ".join([name, "rect", box(*corners[0], *corners[1])] + extra))
            elif special and key == "POLYGON":
                layer = tok[index]
                extra = []
                index += 1
                if tok[index] == "+":
                    extra = [f"{tok[index + 1].lower()}={tok[index + 2]}"]
                    index += 3
                corners, index = self.points(index)
                if len(corners) < 3:
                    self.fail(index, "three points or more expected")
                self.add(layer, kind, " ".join([name, "polygon"] + [f"{x} {y}" for x, y in corners] + extra))
            elif special and key == "VIA":
                via = tok[index]
                index += 1
                orient = ""
                if tok[index] in ORIENTS:
                    orient = " " + tok[index]
                    index += 1
                corners, index = self.points(index)
                if not corners:
                    self.fail(index, "via points expected")
                for layer in self.via_layers(index, via):
                    for x, y in corners:
                        self.add(layer, kind, f"{name} via {via} {x} {y}{orient}")
            elif key in NET_KEYS:
                words, index = self.arguments(index)
                attributes.append(" ".join([name, key] + words))
            else:
                self.fail(index - 1, f"net attribute {key}")

    def wiring(self, index, name, kind, special):
        """One wiring element from its layer on; index after it."""
        tok = self.tok
        layer = tok[index]
        index += 1
        width = "default"
        extra = ""
        if special:
            width = str(self.integer(index))
            index += 1
            while tok[index] == "+" and tok[index + 1] in ("SHAPE", "STYLE", "MASK"):
                extra += f" {tok[index + 1].lower()}={tok[index + 2]}"
                index += 3
        else:
            while tok[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if tok[index] == "TAPER":
                    extra += " taper"
                    index += 1
                else:
                    extra += f" {tok[index].lower()}={tok[index + 1]}"
                    index += 2
        run = []
        last = None
        drawn = False
        mask = ""
        while True:
            word = tok[index]
            if word == "(":
                if tok[index + 3] == ")":
                    end = index + 4
                    grow = ""
                else:
                    self.expect(index + 4, ")")
                    grow = " " + str(self.integer(index + 3))
                    end = index + 5
                x, y = tok[index + 1], tok[index + 2]
                if x == "*":
                    if last is None:
                        self.fail(index + 1, "'*' in the first point")
                    x = last[0]
                else:
                    x = self.integer(index + 1)
                if y == "*":
                    if last is None:
                        self.fail(index + 2, "'*' in the first point")
                    y = last[1]
                else:
                    y = self.integer(index + 2)
                last = (x, y)
                run.append(f"{x} {y}{grow}{mask}")
                mask = ""
                index = end
            elif word in ("NEW", "+", ";"):
                break
            elif word == "RECT" and not special:
                if last is None:
                    self.fail(index, "RECT before a point")
                (low, high), after = self.offsets(index + 1)
                corners = box(last[0] + low[0], last[1] + low[1], last[0] + high[0], last[1] + high[1])
                self.add(layer, kind, f"{name} rect {corners}{mask}")
                mask = ""
                drawn = True
                index = after
            elif word == "MASK":
                mask = f" mask={tok[index + 1]}"
                index += 2
            elif word in ("(", ")", "VIRTUAL") or INTEGER.match(word):
                self.fail(index, f"'{word}' in a wire")
            else:
                if last is None:
                    self.fail(index, f"via {word} before a point")
                layers = self.via_layers(index, word)
                index += 1
                orient = ""
                if tok[index] in ORIENTS:
                    orient = " " + tok[index]
                    index += 1
                if special and tok[index] == "DO":
                    for offset in (1, 3, 5, 6):
                        self.integer(index + offset)
                    if tok[index + 2] != "BY" or tok[index + 4] != "STEP":
                        self.fail(index, "DO n BY n STEP x y expected")
                    orient += f" do {tok[index + 1]} {tok[index + 3]} step {tok[index + 5]} {tok[index + 6]}"
                    index += 7
                item = f"{name} via {word} {last[0]} {last[1]}{orient}{mask}{extra}"
                mask = ""
                for via_layer in layers:
                    self.add(via_layer, kind, item)
                drawn = True
                if len(run) > 1:
                    self.wire(layer, kind, name, width, extra, run)
                run = [f"{last[0]} {last[1]}"]
                if layer == layers[0]:
                    layer = layers[-1]
                elif layer == layers[-1]:
                    layer = layers[0]
                else:
                    self.fail(index - 1, f"via {word} does not reach {layer}")
        if len(run) > 1:
            self.wire(layer, kind, name, width, extra, run)
        elif not drawn:
            if not run:
                self.fail(index, "wire without a point")
            self.add(layer, kind, f"{name} point {width} {run[0]}{extra}")
        return index

    def offsets(self, index):
        """( dx1 dy1 dx2 dy2 ) of a RECT patch."""
        self.expect(index, "(")
        self.expect(index + 5, ")")
        numbers = [self.integer(index + offset) for offset in range(1, 5)]
        return ((numbers[0], numbers[1]), (numbers[2], numbers[3])), index + 6

    def wire(self, layer, kind, name, width, extra, run):
        # Either direction of the same path gives the same line
        where = min(" ".join(run), " ".join(run[::-1]))
        self.add(layer, kind, f"{name} wire {width} {where}{extra}")

    # ------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------

    def layers(self):
        order = [name for name, kind in self.layer_types.items() if kind in ("ROUTING", "CUT")]
        used = {layer for layer, kind in self.shapes} | set(self.pin_shapes)
        return order + sorted(used - set(order))

    def group(self, key, items):
        self.groups.append((key, items))
        return f"{len(items)} sha256 {digest(items)}"

    def items(self):
        """Every hashed line under its item, to find a difference shape by shape."""
        for key, items in self.groups:
            for item in items:
                yield f"{key}\t{item}"

    def lines(self):
        header = self.header
        out = [f"design {header.get('DESIGN', '-')}",
               f"units {header.get('UNITS', '-')}",
               f"die {header.get('DIEAREA', '-')}",
               f"rows {len(self.rows)} sites {self.row_sites} sha256 {digest(self.rows)}",
               f"tracks {self.group('tracks', self.tracks)}",
               f"gcellgrid {self.group('gcellgrid', self.gcells)}"]
        self.groups.insert(0, ("rows", self.rows))
        for section in sorted(set(self.sections) | {"VIAS"}):
            out.append(f"section {section} {self.group('section ' + section, self.sections[section])}")
        out.append(f"instances {len(self.instances)} sha256 {digest(self.instances)}")
        out.append(f"instance attributes {self.group('instance attributes', self.instance_attributes)}")
        for master in sorted(self.masters):
            out.append(f"master {master} instances {self.group('master ' + master, self.masters[master])}")
        out.append(f"pins {self.group('pins', self.pins)}")
        for kind in ("nets", "specialnets"):
            nets, connections = self.net_counts[kind]
            out.append(f"{kind} {nets} connections {connections} sha256 {digest(self.nets[kind])}")
            self.groups.append((kind, self.nets[kind]))
            out.append(f"{kind} attributes {self.group(kind + ' attributes', self.net_attributes[kind])}")
        out.append(f"placement blockages {self.group('placement blockages', self.placement_blockages)}")
        for layer in self.layers():
            every = []
            kinds = []
            for kind in KINDS:
                items = self.shapes.get((layer, kind), [])
                every.extend(items)
                kinds.append(f"layer {layer} {kind} {self.group(f'layer {layer} {kind}', items)}")
            out.append(f"layer {layer} shapes {len(every)} sha256 {digest(every)}")
            out.extend(kinds)
            out.append(f"pin {layer} shapes {self.group(f'pin {layer}', self.pin_shapes.get(layer, []))}")
        return out


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def item_key(line):
    """Words before the first number, else the first word."""
    words = line.split()
    for index, word in enumerate(words):
        if INTEGER.match(word):
            return " ".join(words[:index]) if index else words[0]
    return words[0]


def keyed(lines, source):
    found = collections.OrderedDict()
    for number, line in lines:
        key = item_key(line)
        if key in found:
            raise DefError(f"{source}:{number}: second line for item '{key}'")
        found[key] = line[len(key):].strip()
    return found


def read_fingerprint(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read fingerprint {path}: {error.strerror}")
    lines = [(number, line.strip()) for number, line in enumerate(text.splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise DefError(f"{path}: no items")
    for number, line in lines:
        if len(line.split()) < 2:
            raise DefError(f"{path}:{number}: unreadable line '{line}'")
    return keyed(lines, path)


def compare(here, there, path):
    differing = []
    for key in list(here) + [key for key in there if key not in here]:
        mine = here.get(key)
        theirs = there.get(key)
        if mine != theirs:
            differing.append(f"differs: {key}: {mine if mine is not None else 'absent'} here, "
                             f"{theirs if theirs is not None else 'absent'} in {path}")
    return differing


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts and hashes of the shapes of a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with layers and vias, repeatable")
    parser.add_argument("--out", help="fingerprint written here")
    parser.add_argument("--check", metavar="FILE", help="fingerprint that the DEF must match")
    parser.add_argument("--items", metavar="FILE", help="every hashed line written here, item by item")
    args = parser.parse_args()
    if not args.out and not args.check:
        parser.error("give --out, --check or both")

    start = time.monotonic()
    try:
        layer_types = collections.OrderedDict()
        lef_vias = {}
        for lef in args.lef:
            try:
                read_lef(lef, layer_types, lef_vias)
            except OSError as error:
                raise DefError(f"cannot read LEF {lef}: {error.strerror}")
        expected = read_fingerprint(args.check) if args.check else None
        fingerprint = Fingerprint(args.def_file, layer_types, lef_vias)
        try:
            fingerprint.read()
        except OSError as error:
            raise DefError(f"cannot read DEF {args.def_file}: {error.strerror}")
        lines = fingerprint.lines()
    except DefError as error:
        print(f"fingerprint_layout: error: {error}", file=sys.stderr)
        return 1
    state = fingerprint.state
    seconds = time.monotonic() - start

    if args.out:
        lefs = " ".join(os.path.basename(lef) for lef in args.lef) or "none"
        text = [f"# fingerprint_layout.py format {FORMAT} of {args.def_file}",
                f"# def sha256 {state['sha256']} bytes {state['bytes']} lines {state['lines']}",
                f"# layers and vias of {lefs}"] + lines
        write_atomic(args.out, text)
        print(f"fingerprint_layout: {len(lines)} items of {args.def_file} ({state['lines']} lines) "
              f"in {seconds:.1f} s, written to {args.out}")

    if args.items:
        write_atomic(args.items, fingerprint.items())
        print(f"fingerprint_layout: hashed lines written to {args.items}")

    if args.check:
        here = keyed(list(enumerate(lines, 1)), args.def_file)
        differing = compare(here, expected, args.check)
        for line in differing:
            print(f"fingerprint_layout: {line}")
        if differing:
            print(f"fingerprint_layout: FAIL, {len(differing)} of {len(set(here) | set(expected))} items "
                  f"of {args.def_file} differ from {args.check}")
            return 1
        print(f"fingerprint_layout: PASS, all {len(here)} items of {args.def_file} match {args.check} "
              f"({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
