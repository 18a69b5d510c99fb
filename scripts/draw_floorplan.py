#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# draw_floorplan.py  Floorplan picture of the placed block
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Unit, legend label, colour, and the top-level instance names that belong to it
UNITS = [
    ("forward reader",     "FORWARD READER",   (31, 119, 180),  [r"u_fwd_reader"]),
    ("forward writer",     "FORWARD WRITER",   (120, 175, 232), [r"u_fwd_writer"]),
    ("forward fetch",      "FORWARD FETCH",    (18, 52, 130),   [r"u_fwd_fetch"]),
    ("forward select",     "FORWARD SELECT",   (70, 200, 215),  [r"u_fwd_select"]),
    ("forward lanes",      "FORWARD LANES",    (118, 100, 205), [r"g_fwd_lane\\\[\d+\\\]"]),
    ("long-term reader",   "LONG-TERM READER", (232, 118, 20),  [r"u_ltr_reader"]),
    ("long-term writer",   "LONG-TERM WRITER", (250, 190, 105), [r"u_ltr_writer"]),
    ("long-term fetch",    "LONG-TERM FETCH",  (150, 72, 18),   [r"u_ltr_fetch"]),
    ("long-term select",   "LONG-TERM SELECT", (235, 210, 40),  [r"u_ltr_select"]),
    ("long-term lanes",    "LONG-TERM LANES",  (205, 50, 50),   [r"g_ltr_lane\\\[\d+\\\]"]),
    ("SRAM wrappers",      "SRAM WRAPPERS",    (70, 85, 95),    [r"g_fwd_sram\\\[\d+\\\]", r"g_ltr_sram\\\[\d+\\\]"]),
    ("current store",      "CURRENT STORE",    (44, 160, 44),   [r"u_cur_store"]),
    ("blend",              "BLEND",            (214, 39, 150),  [r"u_blend"]),
    ("output skid",        "OUTPUT SKID",      (120, 30, 80),   [r"u_out_skid"]),
    ("sequencer",          "SEQUENCER",        (0, 128, 128),   [r"u_block_seq"]),
    ("APB and settings",   "APB AND SETTINGS", (155, 205, 60),  [r"u_apb_regs", r"u_settings_sync", r"u_apb_reset_sync", r"apb_reset_tree_\w+"]),
    ("crossing bus",       "CROSSING BUS",     (250, 140, 200), [r"u_xbus_pipe"]),
    ("hold control",       "HOLD CONTROL",     (150, 0, 200),   [r"u_hold_ctrl"]),
    ("clock tree",         "CLOCK TREE",       (105, 105, 105), [r"clkbuf_\w+", r"clock_root_delay\d+", r"sram_clock\d+"]),
    ("spare cells",        "SPARE GROUP",      (255, 200, 0),   [r"spare_\d+_\w+"]),
    ("other",              "OTHER",            (175, 145, 110), [r"u_\w+", r"core_reset_tree_\w+"]),
    ("glue, unit unknown", "GLUE, NO UNIT",    (200, 200, 185), []),
]
GLUE_UNIT = len(UNITS) - 1
OTHER_UNIT = len(UNITS) - 2

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
SRAM_FILL = (192, 192, 192)
SRAM_EDGE = (120, 120, 120)
TRUNK = (0, 0, 0)
PIN_MARK = (200, 0, 0)
TEXT = (0, 0, 0)

# Cells that carry no function and are not drawn
PHYSICAL_MASTER = re.compile(r"^sg13g2_(decap|fill|antenna|tap)")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|ANTENNA|DECAP|PHY)_")

# Names that synthesis and repair give to cells outside every unit
GLUE_NAME = re.compile(r"^(_\d+_|rebuffer\d+|hold\d+|drive\d+|input\d+|output\d+|fanout\d+|remap\d+"
                       r"|max_cap\d+|max_length\d+|load_slew\d+|split\d+|wire\d+|clone\d+|place\d+)$")

# Root, hubs, trunk drivers, level 1 taps, SRAM branches and their last stages
TRUNK_NAME = re.compile(r"^(clkbuf_\w+_(clk_root|hub|trunk|level1)\d+|clkbuf_sram_root\d+"
                        r"|clkbuf_(west|east)_sram_branch\d+|clock_root_delay\d+|sram_clock\d+)$")

OUTPUT_PINS = {"X", "Y", "Q", "GCLK"}

SRAM_MASTER = re.compile(r"^RM_IHPSG13_")

# Nets with more pins than this are left out of the glue vote
VOTE_FANOUT = 24
VOTE_PASSES = 3

MARGIN = 8
PIN_DEPTH = 5

ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def unit_patterns():
    patterns = []
    for index, (_, _, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            patterns.append((re.compile(prefix + r"(\.|$)"), index))
    return patterns


def unit_of(name, patterns):
    for pattern, index in patterns:
        if pattern.match(name):
            return index
    return None


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no LEF file {path}")
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise Failure("no MACRO SIZE in the LEF files")
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.components = []
        self.pins = []
        self.nets = []
        self.has_components = False
        self.has_nets = False


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"no DEF file {path}")
    design = Design()
    section = None
    statement = []
    keep_text = True
    with open(path, encoding="utf-8", errors="replace") as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()

            # Section boundaries
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                    if len(points) < 2:
                        raise Failure(f"{path}: unreadable DIEAREA")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    if section == "COMPONENTS":
                        design.has_components = True
                    elif section == "NETS":
                        design.has_nets = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Statements of the section
            if stripped.startswith("- "):
                statement = []
                keep_text = True
            if keep_text:
                if section == "NETS" and "+" in stripped:
                    statement.append(stripped.split("+", 1)[0])
                    keep_text = False
                else:
                    statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            keep_text = True
            if section == "COMPONENTS":
                read_component(design, text)
            elif section == "PINS":
                read_pin(design, text)
            elif section == "NETS":
                read_net(design, text)
    if design.die is None:
        raise Failure(f"{path}: no DIEAREA")
    if not design.has_components or not design.components:
        raise Failure(f"{path}: no COMPONENTS")
    return design


def read_component(design, text):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"unreadable component '{text[:80]}'")
    placement = PLACEMENT.search(text)
    if placement:
        location = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
    else:
        location = None
    design.components.append((words[1], words[2], location))


def read_pin(design, text):
    words = text.split()
    if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
        return
    placement = PLACEMENT.search(text)
    if placement:
        design.pins.append((words[1], int(placement.group(2)), int(placement.group(3))))


def read_net(design, text):
    words = text.split()
    if len(words) < 2:
        return
    connections = CONNECTION.findall(text)
    design.nets.append((words[1], connections))


# ----------------------------------------------------------------------------
# Cells, units and the clock trunk
# ----------------------------------------------------------------------------

def build_cells(design, sizes):
    patterns = unit_patterns()
    cells = []
    index_of = {}
    unplaced = 0
    srams = []
    for name, master, location in design.components:
        if master not in sizes:
            raise Failure(f"no LEF size for master {master} of {name}")
        if PHYSICAL_MASTER.match(master) or PHYSICAL_NAME.match(name):
            continue
        if location is None:
            unplaced += 1
            continue
        width, height = sizes[master]
        x, y, orient = location
        if orient in ROTATED:
            width, height = height, width
        box = (x, y, x + round(width * design.dbu), y + round(height * design.dbu))
        if SRAM_MASTER.match(master):
            srams.append((name, box))
            continue
        if GLUE_NAME.match(name):
            unit = None
        else:
            unit = unit_of(name, patterns)
            if unit is None:
                unit = OTHER_UNIT
        index_of[name] = len(cells)
        cells.append([name, box, unit])
    if not srams:
        raise Failure("no SRAM macro in COMPONENTS")
    return cells, index_of, srams, unplaced


# A glue cell takes the unit most common among the cells it shares a net with.
# Later passes let chains of repair buffers inherit a unit from their neighbours.
def vote_glue(cells, index_of, nets):
    members = []
    for _, connections in nets:
        if len(connections) > VOTE_FANOUT:
            continue
        indices = [index_of[instance] for instance, _ in connections if instance in index_of]
        if len(indices) > 1:
            members.append(indices)
    for _ in range(VOTE_PASSES):
        votes = collections.defaultdict(collections.Counter)
        for indices in members:
            units = [cells[i][2] for i in indices if cells[i][2] is not None]
            if not units:
                continue
            for i in indices:
                if cells[i][2] is None:
                    votes[i].update(units)
        if not votes:
            break
        for i, counter in votes.items():
            cells[i][2] = counter.most_common(1)[0][0]
    for cell in cells:
        if cell[2] is None:
            cell[2] = GLUE_UNIT


def trunk_edges(design, cells, index_of):
    trunk = {cell[0] for cell in cells if TRUNK_NAME.match(cell[0])}
    if not trunk:
        raise Failure("no clock trunk cell in COMPONENTS")
    if not design.has_nets:
        raise Failure("no NETS section to connect the clock trunk")
    pins = {name: (x, y) for name, x, y in design.pins}
    edges = []
    for _, connections in design.nets:
        loads = [centre(cells[index_of[instance]][1]) for instance, pin in connections
                 if instance in trunk and pin not in OUTPUT_PINS]
        if not loads:
            continue

        # Trunk cell outputs and block input pins start the lines
        starts = [centre(cells[index_of[instance]][1]) for instance, pin in connections
                  if instance in trunk and pin in OUTPUT_PINS]
        starts += [pins[pin] for instance, pin in connections if instance == "PIN" and pin in pins]
        for start in starts:
            for load in loads:
                edges.append((start, load))
    if not edges:
        raise Failure("no net connects the clock trunk cells")
    return trunk, edges


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height, palette):
        self.width = width
        self.height = height
        self.palette = palette
        self.index = {colour: i for i, colour in enumerate(palette)}
        self.pixels = bytearray(width * height)

    def fill(self, x0, y0, x1, y1, colour):
        value = self.index[colour]
        x0 = max(0, x0)
        y0 = max(0, y0)
        x1 = min(self.width, x1)
        y1 = min(self.height, y1)
        if x1 <= x0:
            return
        run = bytes([value]) * (x1 - x0)
        for y in range(y0, y1):
            start = y * self.width
            self.pixels[start + x0:start + x1] = run

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour):
        value = self.index[colour]
        dx = abs(x1 - x0)
        dy = -abs(y1 - y0)
        step_x = 1 if x0 < x1 else -1
        step_y = 1 if y0 < y1 else -1
        error = dx + dy
        while True:
            if 0 <= x0 < self.width and 0 <= y0 < self.height:
                self.pixels[y0 * self.width + x0] = value
            if x0 == x1 and y0 == y1:
                break
            double = 2 * error
            if double >= dy:
                error += dy
                x0 += step_x
            if double <= dx:
                error += dx
                y0 += step_y

    def text(self, x, y, string, colour, scale=1):
        for character in string.upper():
            glyph = FONT.get(character, FONT["?"])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "X":
                        px = x + column * scale
                        py = y + row * scale
                        self.fill(px, py, px + scale, py + scale, colour)
            x += 6 * scale

    def png(self, path):
        raw = bytearray()
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * self.width:(y + 1) * self.width]
        palette = b"".join(bytes(colour) for colour in self.palette)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"PLTE", palette),
                               (b"IDAT", zlib.compress(bytes(raw), 9)), (b"IEND", b"")):
                image.write(struct.pack(">I", len(data)) + kind + data)
                image.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


# 5 by 7 capitals, digits and a little punctuation
FONT = {
    " ": [".....", ".....", ".....", ".....", ".....", ".....", "....."],
    "A": [".XXX.", "X...X", "X...X", "XXXXX", "X...X", "X...X", "X...X"],
    "B": ["XXXX.", "X...X", "X...X", "XXXX.", "X...X", "X...X", "XXXX."],
    "C": [".XXX.", "X...X", "X....", "X....", "X....", "X...X", ".XXX."],
    "D": ["XXXX.", "X...X", "X...X", "X...X", "X...X", "X...X", "XXXX."],
    "E": ["XXXXX", "X....", "X....", "XXXX.", "X....", "X....", "XXXXX"],
    "F": ["XXXXX", "X....", "X....", "XXXX.", "X....", "X....", "X...."],
    "G": [".XXX.", "X...X", "X....", "X.XXX", "X...X", "X...X", ".XXXX"],
    "H": ["X...X", "X...X", "X...X", "XXXXX", "X...X", "X...X", "X...X"],
    "I": [".XXX.", "..X..", "..X..", "..X..", "..X..", "..X..", ".XXX."],
    "J": ["..XXX", "...X.", "...X.", "...X.", "...X.", "X..X.", ".XX.."],
    "K": ["X...X", "X..X.", "X.X..", "XX...", "X.X..", "X..X.", "X...X"],
    "L": ["X....", "X....", "X....", "X....", "X....", "X....", "XXXXX"],
    "M": ["X...X", "XX.XX", "X.X.X", "X.X.X", "X...X", "X...X", "X...X"],
    "N": ["X...X", "X...X", "XX..X", "X.X.X", "X..XX", "X...X", "X...X"],
    "O": [".XXX.", "X...X", "X...X", "X...X", "X...X", "X...X", ".XXX."],
    "P": ["XXXX.", "X...X", "X...X", "XXXX.", "X....", "X....", "X...."],
    "Q": [".XXX.", "X...X", "X...X", "X...X", "X.X.X", "X..X.", ".XX.X"],
    "R": ["XXXX.", "X...X", "X...X", "XXXX.", "X.X..", "X..X.", "X...X"],
    "S": [".XXXX", "X....", "X....", ".XXX.", "....X", "....X", "XXXX."],
    "T": ["XXXXX", "..X..", "..X..", "..X..", "..X..", "..X..", "..X.."],
    "U": ["X...X", "X...X", "X...X", "X...X", "X...X", "X...X", ".XXX."],
    "V": ["X...X", "X...X", "X...X", "X...X", "X...X", ".X.X.", "..X.."],
    "W": ["X...X", "X...X", "X...X", "X.X.X", "X.X.X", "X.X.X", ".X.X."],
    "X": ["X...X", "X...X", ".X.X.", "..X..", ".X.X.", "X...X", "X...X"],
    "Y": ["X...X", "X...X", ".X.X.", "..X..", "..X..", "..X..", "..X.."],
    "Z": ["XXXXX", "....X", "...X.", "..X..", ".X...", "X....", "XXXXX"],
    "0": [".XXX.", "X...X", "X..XX", "X.X.X", "XX..X", "X...X", ".XXX."],
    "1": ["..X..", ".XX..", "..X..", "..X..", "..X..", "..X..", ".XXX."],
    "2": [".XXX.", "X...X", "....X", "...X.", "..X..", ".X...", "XXXXX"],
    "3": ["XXXXX", "...X.", "..X..", "...X.", "....X", "X...X", ".XXX."],
    "4": ["...X.", "..XX.", ".X.X.", "X..X.", "XXXXX", "...X.", "...X."],
    "5": ["XXXXX", "X....", "XXXX.", "....X", "....X", "X...X", ".XXX."],
    "6": ["..XX.", ".X...", "X....", "XXXX.", "X...X", "X...X", ".XXX."],
    "7": ["XXXXX", "....X", "...X.", "..X..", ".X...", ".X...", ".X..."],
    "8": [".XXX.", "X...X", "X...X", ".XXX.", "X...X", "X...X", ".XXX."],
    "9": [".XXX.", "X...X", "X...X", ".XXXX", "....X", "...X.", ".XX.."],
    "-": [".....", ".....", ".....", "XXXXX", ".....", ".....", "....."],
    "/": [".....", "....X", "...X.", "..X..", ".X...", "X....", "....."],
    ".": [".....", ".....", ".....", ".....", ".....", ".XX..", ".XX.."],
    ",": [".....", ".....", ".....", ".....", ".XX..", "..X..", ".X..."],
    "(": ["...X.", "..X..", ".X...", ".X...", ".X...", "..X..", "...X."],
    ")": [".X...", "..X..", "...X.", "...X.", "...X.", "..X..", ".X..."],
    "?": [".XXX.", "X...X", "....X", "...X.", "..X..", ".....", "..X.."],
}


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

LEGEND_COLUMNS = 4
LEGEND_ROW = 14
LEGEND_TOP = 8


def draw(design, cells, srams, trunk, edges, width, path):
    die_x0, die_y0, die_x1, die_y1 = design.die
    scale = (width - 2 * MARGIN) / (die_x1 - die_x0)
    layout_height = round((die_y1 - die_y0) * scale) + 2 * MARGIN

    legend = [(label, colour, "cell") for _, label, colour, _ in UNITS]
    legend += [("SRAM", SRAM_FILL, "sram"), ("CLOCK TRUNK", TRUNK, "trunk"), ("PIN", PIN_MARK, "pin")]
    legend_rows = -(-len(legend) // LEGEND_COLUMNS)
    height = layout_height + LEGEND_TOP + legend_rows * LEGEND_ROW + 4

    palette = [BACKGROUND, OUTLINE, SRAM_FILL, SRAM_EDGE, TRUNK, PIN_MARK, TEXT]
    palette += [colour for _, _, colour, _ in UNITS]
    palette = list(dict.fromkeys(palette))
    canvas = Canvas(width, height, palette)

    def px(x):
        return MARGIN + int((x - die_x0) * scale)

    def py(y):
        return MARGIN + int((die_y1 - y) * scale)

    def pixel_box(box):
        x0 = MARGIN + math.floor((box[0] - die_x0) * scale)
        x1 = max(x0 + 1, MARGIN + math.ceil((box[2] - die_x0) * scale))
        y0 = MARGIN + math.floor((die_y1 - box[3]) * scale)
        y1 = max(y0 + 1, MARGIN + math.ceil((die_y1 - box[1]) * scale))
        return x0, y0, x1, y1

    # Standard cells
    for name, box, unit in cells:
        if name in trunk:
            continue
        canvas.fill(*pixel_box(box), UNITS[unit][2])

    # Spare groups, framed so that they show at this scale
    spare_unit = [label for _, label, _, _ in UNITS].index("SPARE GROUP")
    groups = {}
    for name, box, unit in cells:
        if unit == spare_unit:
            group = re.match(r"spare_\d+", name).group(0)
            x0, y0, x1, y1 = groups.get(group, box)
            groups[group] = (min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3]))
    for box in groups.values():
        x0, y0, x1, y1 = pixel_box(box)
        canvas.fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, UNITS[spare_unit][2])
        canvas.frame(x0 - 2, y0 - 2, x1 + 2, y1 + 2, OUTLINE)

    # SRAM macros
    for _, box in srams:
        x0, y0, x1, y1 = pixel_box(box)
        canvas.fill(x0, y0, x1, y1, SRAM_FILL)
        canvas.frame(x0, y0, x1, y1, SRAM_EDGE)

    # Die outline
    canvas.frame(MARGIN - 1, MARGIN - 1, px(die_x1) + 1, py(die_y0) + 1, OUTLINE)

    # Clock trunk
    for (xa, ya), (xb, yb) in edges:
        canvas.line(px(xa), py(ya), px(xb), py(yb), TRUNK)
    for name, box, _ in cells:
        if name in trunk:
            x, y = centre(box)
            canvas.fill(px(x) - 2, py(y) - 2, px(x) + 3, py(y) + 3, TRUNK)

    # Pins, marked outside the outline on their nearest edge
    for _, x, y in design.pins:
        distances = [x - die_x0, die_x1 - x, y - die_y0, die_y1 - y]
        side = distances.index(min(distances))
        if side == 0:
            canvas.fill(MARGIN - 1 - PIN_DEPTH, py(y), MARGIN - 1, py(y) + 1, PIN_MARK)
        elif side == 1:
            canvas.fill(px(die_x1) + 1, py(y), px(die_x1) + 1 + PIN_DEPTH, py(y) + 1, PIN_MARK)
        elif side == 2:
            canvas.fill(px(x), py(die_y0) + 1, px(x) + 1, py(die_y0) + 1 + PIN_DEPTH, PIN_MARK)
        else:
            canvas.fill(px(x), MARGIN - 1 - PIN_DEPTH, px(x) + 1, MARGIN - 1, PIN_MARK)

    # Legend strip
    column_width = (width - 2 * MARGIN) // LEGEND_COLUMNS
    for position, (label, colour, kind) in enumerate(legend):
        row, column = divmod(position, LEGEND_COLUMNS)
        x = MARGIN + column * column_width
        y = layout_height + LEGEND_TOP + row * LEGEND_ROW
        if kind == "trunk":
            canvas.fill(x, y + 4, x + 12, y + 5, TRUNK)
            canvas.fill(x + 4, y + 2, x + 9, y + 7, TRUNK)
        elif kind == "pin":
            canvas.fill(x + 5, y + 1, x + 6, y + 1 + PIN_DEPTH + 2, PIN_MARK)
        else:
            canvas.fill(x, y, x + 12, y + 9, colour)
            if kind == "sram":
                canvas.frame(x, y, x + 12, y + 9, SRAM_EDGE)
        canvas.text(x + 17, y + 1, label, TEXT)

    canvas.png(path)
    return width, height


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set and no --lef was given")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed DEF as a PNG.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes (repeat; replaces the kit's)")
    arguments = parser.parse_args()
    if arguments.width < 100:
        raise Failure(f"width {arguments.width} is below 100 pixels")

    sizes = read_lef_sizes(arguments.lef or default_lefs())
    design = read_def(arguments.def_file)
    cells, index_of, srams, unplaced = build_cells(design, sizes)
    vote_glue(cells, index_of, design.nets)
    trunk, edges = trunk_edges(design, cells, index_of)
    width, height = draw(design, cells, srams, trunk, edges, arguments.width, arguments.png_file)

    counts = collections.Counter(unit for _, _, unit in cells)
    print(f"{arguments.png_file}: {width} x {height} pixels, {os.path.getsize(arguments.png_file)} bytes")
    print(f"{len(cells)} standard cells, {len(srams)} SRAM macros, {len(trunk)} trunk cells, "
          f"{len(edges)} trunk lines, {len(design.pins)} signal pins, {unplaced} unplaced cells")
    print(f"{'unit':<20} {'colour':<8} {'cells':>7}")
    for index, (unit, _, colour, _) in enumerate(UNITS):
        print(f"{unit:<20} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x} {counts[index]:>7}")
    print(f"{'SRAM':<20} #{SRAM_FILL[0]:02x}{SRAM_FILL[1]:02x}{SRAM_FILL[2]:02x} {len(srams):>7}")
    print(f"{'clock trunk':<20} #{TRUNK[0]:02x}{TRUNK[1]:02x}{TRUNK[2]:02x} {len(trunk):>7}")
    print(f"{'pin':<20} #{PIN_MARK[0]:02x}{PIN_MARK[1]:02x}{PIN_MARK[2]:02x} {len(design.pins):>7}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"draw_floorplan: {failure}", file=sys.stderr)
        sys.exit(1)
