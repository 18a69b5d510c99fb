#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_report.py  Electromigration check of the supply grid and busy nets
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import pathlib
import re
import sys
import time


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Paths as printed
# ----------------------------------------------------------------------------

PROJECT = pathlib.Path(__file__).resolve().parent.parent
labels = []


def add_label(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise CheckError(f"label '{text}' is not NAME=PATH")
    for form in {pathlib.Path(os.path.abspath(path)), pathlib.Path(path).resolve()}:
        labels.append((form, name))
    labels.sort(key=lambda entry: len(entry[0].parts), reverse=True)


def shown(path):
    """By the make variable that names the file or a folder above it, else
    relative to the project, else the file name alone. The report is kept as
    a run record, so it must not quote this machine's folders."""
    path = pathlib.Path(path)
    forms = [pathlib.Path(os.path.abspath(path)), path.resolve()]
    for folder, name in labels:
        for form in forms:
            if form == folder:
                return f"$({name})"
            if form.is_relative_to(folder):
                return f"$({name})/{form.relative_to(folder).as_posix()}"
    for form in forms:
        if form.is_relative_to(PROJECT):
            return form.relative_to(PROJECT).as_posix()
    return path.name


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} at {shown(path)}")
    if path.stat().st_size == 0:
        raise CheckError(f"empty {what} at {shown(path)}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is no finite number")
    return value


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_TOP_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS",
                  "SPACING", "NONDEFAULTRULE", "ARRAY", "NOISETABLE", "CORRECTIONTABLE",
                  "IRDROP", "BEGINEXT", "MAXVIASTACK"}


def lef_events(path):
    """Yields (blocks, tokens) for every statement, blocks being the open
    (keyword, name) pairs around it. Comments are dropped."""
    blocks = []
    pending = []
    start = 0
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            tokens = LEF_TOKEN.findall(line)
            if not tokens:
                continue
            if not pending:
                start = number_
                head = tokens[0].upper()
                inner = blocks[-1][0] if blocks else ""
                if head == "END":
                    if inner in ("PORT", "OBS"):
                        blocks.pop()
                        tokens = tokens[1:]
                        if not tokens:
                            continue
                        head = tokens[0].upper()
                    if head == "END":
                        if len(tokens) != 2:
                            raise CheckError(f"{shown(path)}:{number_}: unread END line")
                        if tokens[1] == "LIBRARY" and not blocks:
                            return
                        if not blocks or blocks[-1][1] != tokens[1]:
                            raise CheckError(f"{shown(path)}:{number_}: END {tokens[1]} closes no open block")
                        blocks.pop()
                        continue
                if ";" not in tokens:
                    opens = ((not blocks and head in LEF_TOP_BLOCKS) or
                             (inner == "MACRO" and head in ("PIN", "OBS")) or
                             (inner == "PIN" and head == "PORT"))
                    if opens:
                        if head in ("PORT", "OBS"):
                            blocks.append((head, ""))
                        elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP",
                                      "NOISETABLE", "CORRECTIONTABLE", "MAXVIASTACK"):
                            blocks.append((head, head))
                        else:
                            if len(tokens) < 2:
                                raise CheckError(f"{shown(path)}:{number_}: {head} without a name")
                            blocks.append((head, tokens[1]))
                        continue
            pending.extend(tokens)
            while ";" in pending:
                cut = pending.index(";")
                statement, pending = pending[:cut], pending[cut + 1:]
                if statement:
                    yield tuple(blocks), statement, start
    if pending:
        raise CheckError(f"{shown(path)}: statement at line {start} never ends")


class Layer:
    def __init__(self, name, order):
        self.name = name
        self.order = order
        self.kind = None
        self.width = None
        self.limit = None


class Via:
    """Metal rectangles of each routing layer, and the cut rectangles, about
    the via's own origin."""
    def __init__(self, name, bottom, cut, top, metal, cuts):
        self.name = name
        self.bottom = bottom
        self.cut = cut
        self.top = top
        self.metal = metal
        self.cuts = cuts


def read_tech_lef(path):
    need_file(path, "technology LEF")
    name_of_file = shown(path)
    layers = {}
    vias = {}
    via_rects = collections.defaultdict(lambda: collections.defaultdict(list))
    units = None
    for blocks, statement, line in lef_events(path):
        where = f"{name_of_file}:{line}"
        key = statement[0].upper()
        if blocks and blocks[0][0] == "UNITS" and key == "DATABASE":
            units = number(statement[2], where)
        elif len(blocks) == 1 and blocks[0][0] == "LAYER":
            name = blocks[0][1]
            if name not in layers:
                layers[name] = Layer(name, len(layers))
            layer = layers[name]
            if key == "TYPE":
                layer.kind = statement[1].upper()
            elif key == "WIDTH" and len(statement) == 2:
                layer.width = number(statement[1], where)
            elif key == "DCCURRENTDENSITY":
                if len(statement) != 3 or statement[1].upper() != "AVERAGE":
                    raise CheckError(f"{where}: DCCURRENTDENSITY of {name} is not a single average figure, "
                                     "which this check does not read")
                layer.limit = number(statement[2], where)
        elif len(blocks) == 1 and blocks[0][0] == "VIA":
            name = blocks[0][1]
            if key == "LAYER":
                via_rects[name]["_layer"] = [statement[1]]
            elif key in ("RECT", "POLYGON"):
                if "_layer" not in via_rects[name]:
                    raise CheckError(f"{where}: via {name} has a shape before its layer")
                values = [token for token in statement[1:] if token.upper() != "MASK"]
                if key == "POLYGON":
                    points = [number(token, where) for token in values]
                    xs, ys = points[0::2], points[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                else:
                    if statement[1].upper() == "MASK":
                        values = statement[3:]
                    if len(values) != 4:
                        raise CheckError(f"{where}: unread via rectangle")
                    box = tuple(number(token, where) for token in values)
                via_rects[name][via_rects[name]["_layer"][0]].append(box)
    if units is None:
        raise CheckError(f"{shown(path)}: no DATABASE MICRONS in UNITS")
    if not layers:
        raise CheckError(f"{shown(path)}: no layers")
    for layer in layers.values():
        if layer.kind is None:
            raise CheckError(f"{shown(path)}: layer {layer.name} has no TYPE")
    for name, rects in via_rects.items():
        rects.pop("_layer", None)
        vias[name] = via_from_rects(name, rects, layers, units, f"{name_of_file} via {name}")
    return layers, vias, units


def via_from_rects(name, rects, layers, scale, where):
    cut = [layer for layer in rects if layer in layers and layers[layer].kind == "CUT"]
    metal = [layer for layer in rects if layer in layers and layers[layer].kind == "ROUTING"]
    unknown = [layer for layer in rects if layer not in layers]
    if unknown or len(cut) != 1 or len(metal) != 2:
        raise CheckError(f"{where}: via layers {sorted(rects)} are not two metals and a cut")
    bottom, top = sorted(metal, key=lambda layer: layers[layer].order)
    scaled = {layer: [tuple(round(value * scale) for value in box) for box in boxes]
              for layer, boxes in rects.items()}
    return Via(name, bottom, cut[0], top, {bottom: scaled[bottom], top: scaled[top]}, scaled[cut[0]])


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.origin = (0.0, 0.0)
        self.supply = collections.defaultdict(list)


def read_cell_lef(path, macros):
    need_file(path, "cell LEF")
    name_of_file = shown(path)
    uses = {}
    layer = {}
    defined = set()
    for blocks, statement, line in lef_events(path):
        where = f"{name_of_file}:{line}"
        if not blocks or blocks[0][0] != "MACRO":
            continue
        name = blocks[0][1]
        macro = macros.setdefault(name, Macro(name))
        defined.add(name)
        key = statement[0].upper()
        if len(blocks) == 1:
            if key == "CLASS":
                macro.kind = statement[1].upper()
            elif key == "SIZE":
                if len(statement) != 4 or statement[2].upper() != "BY":
                    raise CheckError(f"{where}: unread SIZE of {name}")
                macro.size = (number(statement[1], where), number(statement[3], where))
            elif key == "ORIGIN":
                macro.origin = (number(statement[1], where), number(statement[2], where))
        elif blocks[1][0] == "PIN":
            pin = blocks[1][1]
            if key == "USE":
                uses[(name, pin)] = statement[1].upper()
            elif len(blocks) == 3 and key == "LAYER":
                layer[(name, pin)] = statement[1]
            elif len(blocks) == 3 and key in ("RECT", "POLYGON", "VIA"):
                if key != "RECT":
                    if uses.get((name, pin)) in ("POWER", "GROUND"):
                        raise CheckError(f"{where}: supply pin {pin} of {name} has a {key}, "
                                         "which this check does not read")
                    continue
                values = statement[1:]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise CheckError(f"{where}: unread pin rectangle")
                box = tuple(number(token, where) for token in values)
                macro.supply[pin].append((layer[(name, pin)], box))
    for name in defined:
        macro = macros[name]
        for pin in list(macro.supply):
            if uses.get((name, pin)) not in ("POWER", "GROUND"):
                del macro.supply[pin]
        if macro.size is None:
            raise CheckError(f"{name_of_file}: macro {name} has no SIZE")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Shape:
    __slots__ = ("box", "kind", "label", "layer")

    def __init__(self, box, kind, label, layer):
        self.box = box
        self.kind = kind
        self.label = label
        self.layer = layer


class PlacedVia:
    __slots__ = ("via", "x", "y", "net", "metal", "cuts", "box")

    def __init__(self, via, x, y, net):
        self.via = via
        self.x = x
        self.y = y
        self.net = net
        self.metal = {layer: [(x + a, y + b, x + c, y + d) for a, b, c, d in boxes]
                      for layer, boxes in via.metal.items()}
        self.cuts = [((a + c) // 2 + x, (b + d) // 2 + y) for a, b, c, d in via.cuts]
        boxes = [box for boxes in self.metal.values() for box in boxes]
        self.box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Route:
    """The layers of a regular net's wires, its vias and its patch count."""
    def __init__(self, name):
        self.name = name
        self.rule = None
        self.patches = 0
        self.wires = []
        self.vias = []


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(stream, path, first_line):
    """Statements of a DEF section, as (line, tokens), up to its END line."""
    pending = []
    start = first_line
    for number_, line in stream:
        tokens = line.split()
        if not tokens:
            continue
        if not pending and tokens[0] == "END":
            return
        if not pending:
            start = number_
        pending.extend(tokens)
        if pending[-1] == ";":
            yield start, pending[:-1]
            pending = []
        elif pending[-1].endswith(";"):
            raise CheckError(f"{shown(path)}:{number_}: ';' not apart from '{pending[-1]}'")
    raise CheckError(f"{shown(path)}: section at line {first_line} never ends")


def def_point(tokens, position, last, where):
    """A point '( x y [ext] )' at tokens[position], '*' repeating the last."""
    if tokens[position] != "(":
        raise CheckError(f"{where}: expected '(' but read '{tokens[position]}'")
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise CheckError(f"{where}: unread point {' '.join(tokens[position:close + 1])}")
    point = []
    for axis in (0, 1):
        if values[axis] == "*":
            if last is None:
                raise CheckError(f"{where}: '*' without an earlier point")
            point.append(last[axis])
        else:
            point.append(int(number(values[axis], where)))
    return tuple(point), close + 1


class Design:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.components = {}
        self.supply_pins = collections.defaultdict(set)
        self.shapes = collections.defaultdict(list)
        self.placed_vias = []
        self.routes = {}
        self.rules = {}
        self.counts = collections.Counter()


def read_def(path, layers, lef_vias, supply_nets, wanted_net):
    """The supply nets' special wiring, pins and vias, the components, and
    the routing of the regular nets for which wanted_net(name) holds."""
    need_file(path, "DEF")
    name_of_file = shown(path)
    design = Design()
    with open(path) as raw:
        stream = enumerate(raw, 1)
        for number_, line in stream:
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            where = f"{name_of_file}:{number_}"
            if key == "UNITS":
                design.units = int(number(tokens[3], where))
            elif key == "VIAS":
                for start, statement in def_statements(stream, path, number_):
                    read_def_via(statement, f"{name_of_file}:{start}", layers, design)
            elif key == "NONDEFAULTRULES":
                for start, statement in def_statements(stream, path, number_):
                    read_def_rule(statement, f"{name_of_file}:{start}", design)
            elif key == "COMPONENTS":
                for start, statement in def_statements(stream, path, number_):
                    read_component(statement, f"{name_of_file}:{start}", design)
            elif key == "PINS":
                for start, statement in def_statements(stream, path, number_):
                    read_pin(statement, f"{name_of_file}:{start}", layers, supply_nets, design)
            elif key == "SPECIALNETS":
                for start, statement in def_statements(stream, path, number_):
                    read_special_net(statement, f"{name_of_file}:{start}", layers, lef_vias,
                                     supply_nets, design)
            elif key == "NETS":
                read_nets(stream, path, number_, layers, lef_vias, wanted_net, design)
    if design.units is None:
        raise CheckError(f"{shown(path)}: no UNITS DISTANCE MICRONS")
    for net in supply_nets:
        if not design.shapes.get(net):
            raise CheckError(f"{shown(path)}: no special wiring of {net}")
    return design


def read_def_via(statement, where, layers, design):
    if statement[0] != "-" or len(statement) < 2:
        raise CheckError(f"{where}: unread via definition")
    name = statement[1]
    fields = {}
    rects = collections.defaultdict(list)
    position = 2
    while position < len(statement):
        if statement[position] != "+":
            raise CheckError(f"{where}: unread via field '{statement[position]}'")
        key = statement[position + 1]
        end = position + 2
        while end < len(statement) and statement[end] != "+":
            end += 1
        values = statement[position + 2:end]
        if key in ("RECT", "POLYGON"):
            points = [int(number(token, where)) for token in values[1:] if token not in ("(", ")")]
            if len(points) < 4 or len(points) % 2:
                raise CheckError(f"{where}: unread via shape")
            xs, ys = points[0::2], points[1::2]
            rects[values[0]].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            fields[key] = values
        position = end
    if "PATTERN" in fields:
        raise CheckError(f"{where}: via {name} has a cut PATTERN, which this check does not read")
    if "VIARULE" in fields:
        try:
            width, height = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise CheckError(f"{where}: unread generated via {name}")
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        left, low = origin_x - span_x // 2, origin_y - span_y // 2
        cuts = [(left + column * (width + space_x), low + row * (height + space_y),
                 left + column * (width + space_x) + width, low + row * (height + space_y) + height)
                for row in range(rows) for column in range(columns)]
        array = (left, low, left + span_x, low + span_y)
        rects = {
            cut: cuts,
            bottom: [(array[0] - bottom_x + offsets[0], array[1] - bottom_y + offsets[1],
                      array[2] + bottom_x + offsets[0], array[3] + bottom_y + offsets[1])],
            top: [(array[0] - top_x + offsets[2], array[1] - top_y + offsets[3],
                   array[2] + top_x + offsets[2], array[3] + top_y + offsets[3])],
        }
    if not rects:
        raise CheckError(f"{where}: via {name} has neither a rule nor shapes")
    design.vias[name] = via_from_rects(name, rects, layers, 1.0, f"{where} via {name}")


def read_def_rule(statement, where, design):
    if statement[0] != "-":
        raise CheckError(f"{where}: unread non-default rule")
    widths = {}
    for position, token in enumerate(statement):
        if token == "LAYER" and statement[position + 2] == "WIDTH":
            widths[statement[position + 1]] = int(number(statement[position + 3], where))
    design.rules[statement[1]] = widths


def read_component(statement, where, design):
    if statement[0] != "-" or len(statement) < 3:
        raise CheckError(f"{where}: unread component")
    name, master = unescape(statement[1]), statement[2]
    for position, token in enumerate(statement):
        if token in ("PLACED", "FIXED", "COVER") and statement[position - 1] == "+":
            point, after = def_point(statement, position + 1, None, where)
            design.components[name] = Component(name, master, point[0], point[1], statement[after])
            return
        if token == "UNPLACED" and statement[position - 1] == "+":
            return
    raise CheckError(f"{where}: component {name} has no placement")


def read_pin(statement, where, layers, supply_nets, design):
    if statement[0] != "-":
        raise CheckError(f"{where}: unread pin")
    net = statement[statement.index("NET") + 1] if "NET" in statement else None
    if net not in supply_nets:
        return
    ports = []
    position = 2
    while position < len(statement):
        token = statement[position]
        if token == "PORT" or not ports and token == "LAYER":
            ports.append({"boxes": [], "place": None})
        if token == "LAYER":
            layer = statement[position + 1]
            after = position + 2
            while statement[after] != "(":
                after += 2
            low, after = def_point(statement, after, None, where)
            high, after = def_point(statement, after, None, where)
            ports[-1]["boxes"].append((layer, low + high))
            position = after
            continue
        if token in ("PLACED", "FIXED", "COVER"):
            point, after = def_point(statement, position + 1, None, where)
            if statement[after] != "N":
                raise CheckError(f"{where}: supply pin placed {statement[after]}, which this check does not read")
            ports[-1]["place"] = point
            position = after + 1
            continue
        if token in ("POLYGON", "VIA"):
            raise CheckError(f"{where}: supply pin with a {token}, which this check does not read")
        position += 1
    for port in ports:
        if port["place"] is None:
            raise CheckError(f"{where}: supply pin port without a placement")
        x, y = port["place"]
        for layer, (a, b, c, d) in port["boxes"]:
            if layer not in layers:
                raise CheckError(f"{where}: unknown layer {layer}")
            design.shapes[net].append(Shape((x + a, y + b, x + c, y + d), "pin", f"pin {unescape(statement[1])}",
                                            layer))


def read_special_net(statement, where, layers, lef_vias, supply_nets, design):
    if statement[0] != "-":
        raise CheckError(f"{where}: unread special net")
    net = statement[1]
    if net not in supply_nets:
        return
    position = 2
    while position < len(statement) and statement[position] != "+":
        if statement[position] != "(":
            raise CheckError(f"{where}: unread connection of {net}")
        close = statement.index(")", position)
        if close - position == 3 and statement[position + 1] == "*":
            design.supply_pins[net].add(statement[position + 2])
        position = close + 1
    route_keys = ("ROUTED", "FIXED", "COVER", "SHIELD")
    while position < len(statement):
        if statement[position] != "+":
            raise CheckError(f"{where}: unread field '{statement[position]}' of {net}")
        key = statement[position + 1]
        if key in route_keys:
            position = read_special_route(statement, position + 2, where, layers, lef_vias, net, design)
        elif key in ("RECT", "POLYGON"):
            raise CheckError(f"{where}: special {key} on {net}, which this check does not read")
        else:
            position += 2
            while position < len(statement) and statement[position] != "+":
                position += 1


def read_special_route(statement, position, where, layers, lef_vias, net, design):
    while True:
        layer = statement[position]
        if layer not in layers:
            raise CheckError(f"{where}: unknown layer '{layer}' in the wiring of {net}")
        width = int(number(statement[position + 1], where))
        position += 2
        shape = "none"
        while statement[position] == "+":
            if statement[position + 1] == "SHAPE":
                shape = statement[position + 2]
            elif statement[position + 1] not in ("STYLE", "MASK"):
                raise CheckError(f"{where}: unread wire option '{statement[position + 1]}' of {net}")
            position += 3
        last = None
        while position < len(statement) and statement[position] not in ("NEW", "+"):
            token = statement[position]
            if token == "(":
                point, position = def_point(statement, position, last, where)
                if last is not None and width > 0:
                    add_wire(design, net, layer, width, last, point, shape)
                last = point
            elif token == "MASK":
                position += 2
            else:
                via = design.vias.get(token) or lef_vias.get(token)
                if via is None:
                    raise CheckError(f"{where}: unknown via '{token}' in the wiring of {net}")
                if last is None:
                    raise CheckError(f"{where}: via {token} without a point")
                position += 1
                if position < len(statement) and statement[position] == "DO":
                    raise CheckError(f"{where}: via array DO of {net}, which this check does not read")
                if position < len(statement) and statement[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if statement[position] != "N":
                        raise CheckError(f"{where}: via {token} turned {statement[position]}, "
                                         "which this check does not read")
                    position += 1
                placed = PlacedVia(via, last[0], last[1], net)
                design.placed_vias.append(placed)
                for metal, boxes in placed.metal.items():
                    for box in boxes:
                        design.shapes[net].append(Shape(box, "via", via.name, metal))
        if position >= len(statement) or statement[position] == "+":
            return position
        position += 1


def add_wire(design, net, layer, width, start, end, shape):
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        raise CheckError(f"diagonal special wire on {layer} of {net} at {start}")
    box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
           max(start[0], end[0]) + half, max(start[1], end[1]) + half)
    design.shapes[net].append(Shape(box, "wire", shape, layer))


def read_nets(stream, path, first_line, layers, lef_vias, wanted_net, design):
    name_of_file = shown(path)
    for start, statement in def_statements_selected(stream, path, first_line, wanted_net):
        where = f"{name_of_file}:{start}"
        route = Route(unescape(statement[1]))
        design.routes[route.name] = route
        position = 2
        while position < len(statement) and statement[position] != "+":
            position += 1
        while position < len(statement):
            if statement[position] != "+":
                raise CheckError(f"{where}: unread field '{statement[position]}' of {route.name}")
            key = statement[position + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = read_net_route(statement, position + 2, where, layers, lef_vias, route, design)
                continue
            if key == "NONDEFAULTRULE":
                route.rule = statement[position + 2]
            position += 2
            while position < len(statement) and statement[position] != "+":
                position += 1


def def_statements_selected(stream, path, first_line, wanted_net):
    """Like def_statements, but a net that is not wanted is passed over
    without splitting its lines."""
    pending = []
    start = first_line
    skipping = False
    for number_, line in stream:
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        tokens = line.split()
        if not tokens:
            continue
        if not pending:
            if tokens[0] == "END":
                return
            if tokens[0] != "-" or len(tokens) < 2:
                raise CheckError(f"{shown(path)}:{number_}: unread net line")
            design_name = unescape(tokens[1])
            if not wanted_net(design_name):
                skipping = not line.rstrip().endswith(";")
                continue
            start = number_
        pending.extend(tokens)
        if pending[-1] == ";":
            yield start, pending[:-1]
            pending = []
    raise CheckError(f"{shown(path)}: NETS at line {first_line} never ends")


def read_net_route(statement, position, where, layers, lef_vias, route, design):
    while True:
        layer = statement[position]
        if layer not in layers or layers[layer].kind != "ROUTING":
            raise CheckError(f"{where}: unknown routing layer '{layer}' in {route.name}")
        position += 1
        while statement[position] in ("TAPER", "TAPERRULE", "STYLE"):
            if statement[position] == "TAPER":
                position += 1
            else:
                position += 2
        last = None
        while position < len(statement) and statement[position] not in ("NEW", "+"):
            token = statement[position]
            if token == "(":
                point, position = def_point(statement, position, last, where)
                if last is not None and point != last:
                    route.wires.append(layer)
                last = point
            elif token == "MASK":
                position += 2
            elif token == "RECT":
                # A patch widens metal that is already there and carries no
                # current of its own, and many are slivers a few nm wide
                if statement[position + 1] != "(" or statement[position + 6] != ")":
                    raise CheckError(f"{where}: unread patch in {route.name}")
                for value in statement[position + 2:position + 6]:
                    number(value, where)
                route.patches += 1
                position += 7
            elif token == "VIRTUAL":
                _, position = def_point(statement, position + 1, last, where)
            else:
                via = design.vias.get(token) or lef_vias.get(token)
                if via is None:
                    raise CheckError(f"{where}: unknown via '{token}' in {route.name}")
                route.vias.append(via)
                position += 1
                if position < len(statement) and statement[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    position += 1
        if position >= len(statement) or statement[position] == "+":
            return position
        position += 1


# ----------------------------------------------------------------------------
# Spatial lookup
# ----------------------------------------------------------------------------

BUCKET = 4000


class Grid:
    def __init__(self):
        self.cells = collections.defaultdict(list)

    def add(self, box, item):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.cells[(bx, by)].append(item)

    def at(self, x, y):
        return self.cells.get((x // BUCKET, y // BUCKET), ())


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


ORIENTS = {"N", "S", "FN", "FS"}


def placed_box(component, macro, box, units):
    """A macro rectangle in microns placed by the component, in DEF units."""
    width, height = macro.size
    x0, y0, x1, y1 = (box[0] - macro.origin[0], box[1] - macro.origin[1],
                      box[2] - macro.origin[0], box[3] - macro.origin[1])
    orient = component.orient
    if orient == "N":
        edges = (x0, y0, x1, y1)
    elif orient == "S":
        edges = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        edges = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        edges = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"component {component.name} is placed {orient}, which this check does not read")
    return (component.x + round(edges[0] * units), component.y + round(edges[1] * units),
            component.x + round(edges[2] * units), component.y + round(edges[3] * units))


# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

class Element:
    __slots__ = ("net", "layer", "x0", "y0", "x1", "y1", "current", "size", "source", "sram", "shared")

    def __init__(self, net, layer, x0, y0, x1, y1, current):
        self.net = net
        self.layer = layer
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.current = current
        self.size = None
        self.source = ""
        self.sram = None
        self.shared = False


def read_currents(path, net, layers, units):
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    wires, vias = [], []
    scale = units
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
        if first != header:
            raise CheckError(f"{shown(path)}:1: unread header '{first[:80]}'")
        for number_, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise CheckError(f"{shown(path)}:{number_}: unread line '{line.strip()[:80]}'")
            layer0, layer1 = fields[0], fields[3]
            if layer0 not in layers or layer1 not in layers:
                raise CheckError(f"{shown(path)}:{number_}: unknown layer in '{line.strip()[:80]}'")
            try:
                x0 = round(float(fields[1]) * scale)
                y0 = round(float(fields[2]) * scale)
                x1 = round(float(fields[4]) * scale)
                y1 = round(float(fields[5]) * scale)
                current = float(fields[6])
            except ValueError:
                raise CheckError(f"{shown(path)}:{number_}: unread line '{line.strip()[:80]}'")
            if not math.isfinite(current) or current < 0:
                raise CheckError(f"{shown(path)}:{number_}: current '{fields[6]}' is not a finite magnitude")
            if layer0 == layer1:
                wires.append(Element(net, layer0, x0, y0, x1, y1, current))
            else:
                if layers[layer0].order > layers[layer1].order:
                    layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0
                element = Element(net, (layer0, layer1), x0, y0, x1, y1, current)
                vias.append(element)
    if not wires and not vias:
        raise CheckError(f"{shown(path)}: no currents")
    return wires, vias


def across(box, element):
    """The extent of a shape across the current of a segment."""
    if abs(element.x1 - element.x0) >= abs(element.y1 - element.y0):
        return box[3] - box[1]
    return box[2] - box[0]


KIND_RANK = {"wire": 0, "via": 1, "pin": 2, "cell pin": 3, "SRAM pin": 3}


def widest(candidates, element, x, y, other=None):
    best = None
    for shape in candidates:
        if inside(shape.box, x, y) and (other is None or inside(shape.box, *other)):
            rank = (across(shape.box, element), -KIND_RANK[shape.kind])
            if best is None or rank > best[0]:
                best = (rank, shape)
    return (best[0][0], best[1]) if best else None


def touching(first, second):
    return (first[0] <= second[2] and second[0] <= first[2] and
            first[1] <= second[3] and second[1] <= first[3])


def match_wires(wires, grids, library_grid):
    """A segment within one shape takes that shape's extent across it, the
    widest where shapes overlap. DEF shapes come first, and the cell and
    SRAM pins only where no DEF shape holds the segment. A segment from one
    shape into another, such as between two cell pin fingers across a rail,
    takes the narrower of its two ends."""
    unmatched = []
    for element in wires:
        ends = ((element.x0, element.y0), (element.x1, element.y1))
        found = None
        for lookup in (lambda: grids[(element.net, element.layer)],
                       lambda: library_grid(element.net, element.layer)):
            grid = lookup()
            found = widest(grid.at(*ends[0]), element, *ends[0], other=ends[1])
            if found:
                break
        if found is None:
            pieces = []
            for x, y in ends:
                piece = (widest(grids[(element.net, element.layer)].at(x, y), element, x, y) or
                         widest(library_grid(element.net, element.layer).at(x, y), element, x, y))
                pieces.append(piece)
            if None not in pieces:
                joined = touching(pieces[0][1].box, pieces[1][1].box)
                if not joined:
                    middle = ((element.x0 + element.x1) // 2, (element.y0 + element.y1) // 2)
                    for grid in (grids[(element.net, element.layer)], library_grid(element.net, element.layer)):
                        for shape in grid.at(*middle):
                            if touching(shape.box, pieces[0][1].box) and touching(shape.box, pieces[1][1].box):
                                joined = True
                                break
                if joined:
                    found = min(pieces, key=lambda piece: piece[0])
        if found is None:
            unmatched.append(element)
            continue
        element.size = found[0]
        element.source = found[1].kind if found[1].kind in ("cell pin", "SRAM pin") else found[1].label
    return unmatched


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def match_vias(vias, design, layers, reach):
    """Each via resistor to its via in the DEF. The IR model merges nodes
    that lie close together, so a resistor's end may sit up to a node pitch
    off its via's metal, and reach bounds that offset. It also splits a wide
    via array into several resistors between merged nodes, so the array's
    cuts are shared out: each cut goes to the resistor whose lower and upper
    nodes are nearest to it."""
    grids = collections.defaultdict(Grid)
    for placed in design.placed_vias:
        box = placed.box
        grids[(placed.net, placed.via.cut)].add(
            (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach), placed)
    groups = collections.defaultdict(list)
    unmatched = []
    farthest = 0
    for element in vias:
        bottom, top = element.layer
        cut = cut_between(bottom, top, layers)
        found = None
        for placed in grids[(element.net, cut)].at(element.x0, element.y0):
            if placed.via.bottom != bottom or placed.via.top != top:
                continue
            low = min(distance(box, element.x0, element.y0) for box in placed.metal[bottom])
            high = min(distance(box, element.x1, element.y1) for box in placed.metal[top])
            if max(low, high) > reach:
                continue
            rank = (low + high, abs(placed.x - element.x0) + abs(placed.y - element.y0))
            if found is None or rank < found[0]:
                found = (rank, placed, max(low, high))
        if found is None:
            unmatched.append(element)
            continue
        farthest = max(farthest, found[2])
        groups[id(found[1])].append((found[1], element))
    shared = 0
    held = 0
    for members in groups.values():
        placed = members[0][0]
        elements = [element for _, element in members]
        for element in elements:
            element.source = placed.via.name
        if len(elements) == 1:
            elements[0].size = len(placed.cuts)
            continue
        shared += 1
        for element in elements:
            element.shared = True
        lows = sorted({(element.x0, element.y0) for element in elements})
        highs = sorted({(element.x1, element.y1) for element in elements})
        count = collections.Counter()
        for x, y in placed.cuts:
            low = min(lows, key=lambda point: (abs(point[0] - x) + abs(point[1] - y), point))
            high = min(highs, key=lambda point: (abs(point[0] - x) + abs(point[1] - y), point))
            count[(low, high)] += 1
        for element in elements:
            # A resistor that no cut lies nearest to is held to one cut
            cuts = count.get(((element.x0, element.y0), (element.x1, element.y1)), 0)
            if cuts == 0:
                held += 1
            element.size = max(1, cuts)
    return unmatched, shared, farthest, held


def cut_between(bottom, top, layers):
    ordered = sorted(layers.values(), key=lambda layer: layer.order)
    low, high = layers[bottom].order, layers[top].order
    between = [layer for layer in ordered if low < layer.order < high]
    if len(between) != 1 or between[0].kind != "CUT":
        raise CheckError(f"via resistor from {bottom} to {top} crosses other than one cut layer")
    return between[0].name


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

POWER_KEYS = ("corner", "internal_w", "switching_w", "leakage_w", "total_w", "pins", "unannotated", "no_liberty")


def read_power(path):
    need_file(path, "power figures")
    figures = {}
    for number_, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in POWER_KEYS:
            raise CheckError(f"{shown(path)}:{number_}: unread line '{line.strip()[:80]}'")
        figures[fields[0]] = fields[1]
    missing = [key for key in POWER_KEYS if key not in figures]
    if missing:
        raise CheckError(f"{shown(path)}: no {', '.join(missing)}")
    for key in POWER_KEYS[1:]:
        figures[key] = number(figures[key], shown(path))
    if figures["total_w"] <= 0:
        raise CheckError(f"{shown(path)}: total power is not positive")
    if figures["unannotated"] > 0:
        raise CheckError(f"{shown(path)}: {figures['unannotated']:.0f} pins had no annotated activity")
    return figures


def read_ir_log(path):
    need_file(path, "IR log")
    text = path.read_text()
    figures = {}
    for key, label in (("power", "Total power"), ("volts", "Supply voltage")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise CheckError(f"{shown(path)}: no '{label}' line")
        figures[key] = number(match.group(1), shown(path))
    return figures


# ----------------------------------------------------------------------------
# Busy nets
# ----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    need_file(path, "activity file")
    name_of_file = shown(path)
    activity = {}
    trailer = None
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if trailer is None and line.startswith("set "):
                match = ACTIVITY_LINE.fullmatch(line)
                if not match:
                    raise CheckError(f"{shown(path)}:{number_}: unread activity line '{line[:80]}'")
                density = number(match.group(2), f"{name_of_file}:{number_}")
                high = number(match.group(3), f"{name_of_file}:{number_}")
                if density < 0 or not 0 <= high <= 1:
                    raise CheckError(f"{shown(path)}:{number_}: activity out of range '{line[:80]}'")
                activity[unescape(match.group(1))] = density
            elif trailer is None:
                trailer = number_
            elif line.startswith("set "):
                raise CheckError(f"{shown(path)}:{number_}: activity line after the setting code")
    if not activity:
        raise CheckError(f"{shown(path)}: no activity lines")
    return activity


def read_spef_caps(path):
    need_file(path, "SPEF")
    name_of_file = shown(path)
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scales = {"PF": 1e-12, "FF": 1e-15}
                if len(fields) != 3 or fields[2].upper() not in scales:
                    raise CheckError(f"{shown(path)}:{number_}: unread capacitance unit")
                unit = number(fields[1], shown(path)) * scales[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                fields = line.split(None, 1)
                if len(fields) != 2:
                    raise CheckError(f"{shown(path)}:{number_}: unread name map line")
                names[fields[0]] = unescape(fields[1].strip())
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{shown(path)}:{number_}: unread *D_NET line '{line.strip()[:80]}'")
                name = names.get(fields[1], unescape(fields[1]))
                caps[name] = number(fields[2], f"{name_of_file}:{number_}")
            elif in_map and line.startswith("*") and line.strip() and not line.startswith("*NAME_MAP"):
                in_map = False
    if unit is None:
        raise CheckError(f"{shown(path)}: no *C_UNIT")
    if not caps:
        raise CheckError(f"{shown(path)}: no *D_NET")
    return {name: value * unit for name, value in caps.items()}


def read_net_table(path):
    need_file(path, "net table")
    name_of_file = shown(path)
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "net\tclocks\tdrivers\tpin_cap_f":
            raise CheckError(f"{shown(path)}:1: unread header")
        for number_, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{shown(path)}:{number_}: unread line '{line.strip()[:80]}'")
            name, clocks, drivers, pin_cap = fields
            nets[name] = (clocks if clocks != "-" else "",
                          drivers.split(",") if drivers else [],
                          number(pin_cap, f"{name_of_file}:{number_}"))
    if not nets:
        raise CheckError(f"{shown(path)}: no nets")
    return nets


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(rows, heads, aligns):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]

    def line(row):
        cells = [str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                 for cell, width, align in zip(row, widths, aligns)]
        return "  " + "  ".join(cells).rstrip()
    return [line(heads), "  " + "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def rule(title):
    return ["", "-" * 78, title, "-" * 78]


def micron(value, units):
    return f"{value / units:.3f}"


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Electromigration check of the supply grid and busy nets")
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--power-typ", required=True)
    parser.add_argument("--power-fast", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", default="parasitics/fast_1p32V_m40C.spef")
    parser.add_argument("--typ-volts", type=float, default=1.2)
    parser.add_argument("--fast-volts", type=float, default=1.32)
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--active", type=int, default=200)
    parser.add_argument("--via-reach", type=float, default=10.0)
    parser.add_argument("--label", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    for text in args.label:
        add_label(text)

    run = pathlib.Path(args.run)
    if not run.is_dir():
        raise CheckError(f"no sign-off run folder at {shown(run)}")
    report_path = pathlib.Path(args.report)
    if report_path.exists():
        report_path.unlink()

    # Technology, libraries and power
    currents = {net: run / "ir" / f"{net}.current.csv" for net in args.supply}
    for net, path in currents.items():
        need_file(path, f"current file of {net}")
    layers, lef_vias, lef_units = read_tech_lef(args.tech_lef)
    macros = {}
    for path in args.cell_lef:
        read_cell_lef(path, macros)
    typical = read_power(args.power_typ)
    fast = read_power(args.power_fast)
    for figures, corner, path in ((typical, "typ", args.power_typ), (fast, "fast", args.power_fast)):
        if figures["corner"] != corner:
            raise CheckError(f"{shown(path)} holds corner {figures['corner']}, not {corner}")
    power_ratio = fast["total_w"] / typical["total_w"]
    current_ratio = (fast["total_w"] / args.fast_volts) / (typical["total_w"] / args.typ_volts)
    ir_logs = {net: read_ir_log(run / "ir" / f"{net}.log") for net in args.supply}
    ir_power = ir_logs[args.supply[0]]["power"]
    ir_volts = max(log["volts"] for log in ir_logs.values())
    if abs(ir_volts - args.typ_volts) > 1e-3:
        raise CheckError(f"the IR run supplies {ir_volts:g} V, and the typical corner {args.typ_volts:g} V")

    # Every resistor of the IR run, read first as the likeliest to be broken
    resistors = {net: read_currents(path, net, layers, lef_units) for net, path in currents.items()}

    # Busy nets are chosen before the DEF is read, for its routing
    activity = read_activity(run / "activity" / "activity.tcl")
    spef_path = run / args.spef
    caps = read_spef_caps(spef_path)
    net_table = read_net_table(args.nets)
    missing = [name for name in caps if name not in net_table]
    if missing:
        raise CheckError(f"{len(missing)} SPEF nets are not in {shown(args.nets)}, such as {missing[0]}")
    candidates = {}
    for name, (clocks, drivers, pin_cap) in net_table.items():
        if name in args.supply:
            continue
        density = 0.0
        for driver in drivers:
            if driver not in activity:
                raise CheckError(f"no activity for driver pin {driver} of net {name}")
            density = max(density, activity[driver])
        if name not in caps:
            if clocks:
                raise CheckError(f"no capacitance in {shown(spef_path)} for clock net {name}")
            continue
        candidates[name] = {"clocks": clocks, "density": density, "wire_cap": caps[name],
                            "pin_cap": pin_cap}
    clock_nets = [name for name, net in candidates.items() if net["clocks"]]
    if not clock_nets:
        raise CheckError(f"no clock nets in {shown(args.nets)}")
    ranked = sorted((name for name, net in candidates.items() if not net["clocks"]),
                    key=lambda name: (-candidates[name]["density"] *
                                      (candidates[name]["wire_cap"] + candidates[name]["pin_cap"]), name))
    active_nets = ranked[:args.active]
    wanted = set(clock_nets) | set(active_nets)

    design = read_def(args.def_file, layers, lef_vias, set(args.supply), wanted.__contains__)
    units = design.units
    if units != lef_units:
        raise CheckError(f"{shown(args.def_file)} counts {units} units a micron and "
                         f"{shown(args.tech_lef)} {lef_units:g}")

    # Supply grid
    grids = collections.defaultdict(Grid)
    for net, shapes in design.shapes.items():
        for shape in shapes:
            grids[(net, shape.layer)].add(shape.box, shape)
    srams = []
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise CheckError(f"no LEF macro {component.master} for component {component.name}")
        if macro.kind.startswith("BLOCK"):
            srams.append((component.name, placed_box(component, macro, (0, 0) + macro.size, units)))
    library_grids = {}

    def library_grid(net, layer):
        key = (net, layer)
        if key not in library_grids:
            grid = Grid()
            pins = design.supply_pins[net]
            for component in design.components.values():
                macro = macros[component.master]
                for pin, shapes in macro.supply.items():
                    if pin not in pins:
                        continue
                    kind = "SRAM pin" if macro.kind.startswith("BLOCK") else "cell pin"
                    for shape_layer, box in shapes:
                        if shape_layer == layer:
                            placed = placed_box(component, macro, box, units)
                            grid.add(placed, Shape(placed, kind, macro.name, layer))
            library_grids[key] = grid
        return library_grids[key]

    elements = []
    for net in args.supply:
        wires, vias = resistors[net]
        unmatched = match_wires(wires, grids, library_grid)
        if unmatched:
            first = unmatched[0]
            raise CheckError(f"{len(unmatched)} {net} segments lie on no wire of the DEF or pin of the "
                             f"libraries, the first on {first.layer} from ({micron(first.x0, units)}, "
                             f"{micron(first.y0, units)}) to ({micron(first.x1, units)}, {micron(first.y1, units)})")
        unmatched, shared, farthest, held = match_vias(vias, design, layers, round(args.via_reach * units))
        design.counts[f"via offset {net}"] = farthest
        design.counts[f"held to one cut {net}"] = held
        if unmatched:
            first = unmatched[0]
            raise CheckError(f"{len(unmatched)} {net} via resistors match no via of the DEF, the first "
                             f"{first.layer[0]} to {first.layer[1]} at ({micron(first.x0, units)}, "
                             f"{micron(first.y0, units)})")
        design.counts[f"shared via arrays {net}"] = shared
        elements.extend(wires)
        elements.extend(vias)

    # The top straps of the grid run over the SRAMs too, so they are no part
    # of the SRAMs' own connections
    top = max((element.layer for element in elements if not isinstance(element.layer, tuple)),
              key=lambda name: layers[name].order)
    unlimited = set()
    one_cut = {}
    worst = {}
    sram_worst = {}
    for element in elements:
        if isinstance(element.layer, tuple):
            layer = cut_between(element.layer[0], element.layer[1], layers)
        else:
            layer = element.layer
        limit = layers[layer].limit
        if limit is None:
            if element.current > 0:
                unlimited.add(layer)
                worst.setdefault(layer, None)
            continue
        if isinstance(element.layer, tuple):
            allowed = limit * element.size
        else:
            allowed = limit * element.size / units
        ratio = element.current * 1e3 * current_ratio / allowed
        entry = (ratio, element, allowed)
        if worst.get(layer) is None or ratio > worst[layer][0]:
            worst[layer] = entry
        if element.shared:
            single = element.current * 1e3 * current_ratio / limit
            if single > one_cut.get(layer, (0,))[0]:
                one_cut[layer] = (single, element)
        if element.layer != top:
            mid_x, mid_y = (element.x0 + element.x1) // 2, (element.y0 + element.y1) // 2
            for name, box in srams:
                if inside(box, mid_x, mid_y):
                    element.sram = name
                    key = (layer, name)
                    if key not in sram_worst or ratio > sram_worst[key][0]:
                        sram_worst[key] = entry
                    break
    failures = [f"{layer} carries current and has no DCCURRENTDENSITY in {shown(args.tech_lef)}"
                for layer in sorted(unlimited, key=lambda name: layers[name].order)]
    counts = collections.Counter()
    for element in elements:
        layer = (cut_between(element.layer[0], element.layer[1], layers)
                 if isinstance(element.layer, tuple) else element.layer)
        counts[layer] += 1
    for layer, entry in worst.items():
        if entry is not None and entry[0] > 1.0:
            failures.append(f"{layer} ratio {entry[0]:.3f} at ({micron(entry[1].x0, units)}, "
                            f"{micron(entry[1].y0, units)}) on {entry[1].net}")

    # Busy nets
    net_rows = {}
    for name in sorted(wanted):
        net = candidates[name]
        route = design.routes.get(name)
        if route is None or (not route.wires and not route.vias):
            raise CheckError(f"no routing of net {name} in {shown(args.def_file)}")
        rule_widths = {}
        if route.rule:
            if route.rule not in design.rules:
                raise CheckError(f"net {name} names rule {route.rule}, which the DEF does not define")
            rule_widths = design.rules[route.rule]
        weakest = None
        for layer in sorted(set(route.wires), key=lambda name: layers[name].order):
            width = rule_widths.get(layer)
            width = width / units if width is not None else layers[layer].width
            if layers[layer].limit is None:
                raise CheckError(f"net {name} has a wire on {layer}, which has no DCCURRENTDENSITY")
            if width is None:
                raise CheckError(f"{layer} has no WIDTH in {shown(args.tech_lef)}")
            allowed = layers[layer].limit * width
            if weakest is None or allowed < weakest[0]:
                weakest = (allowed, f"{layer} {width:.2f} um")
        smallest = None
        for via in sorted(route.vias, key=lambda via: layers[via.cut].order):
            limit = layers[via.cut].limit
            if limit is None:
                raise CheckError(f"net {name} has a via on {via.cut}, which has no DCCURRENTDENSITY")
            if smallest is None or limit < smallest[0]:
                smallest = (limit, f"{via.cut} 1 cut")
        capacitance = net["wire_cap"] + net["pin_cap"]
        current = capacitance * args.fast_volts * net["density"] / 2 * 1e3
        # On a tie the wire is named
        bounds = [bound for bound in (weakest, smallest) if bound is not None]
        allowed = min(bound[0] for bound in bounds)
        element = next(bound[1] for bound in bounds if bound[0] == allowed)
        net_rows[name] = {"current": current, "allowed": allowed, "element": element,
                          "ratio": current / allowed, **net}
    for category, names in (("clock", clock_nets), ("active", active_nets)):
        for name in names:
            if net_rows[name]["ratio"] > 1.0:
                failures.append(f"{category} net {name} ratio {net_rows[name]['ratio']:.3f}")

    # Report
    text = ["-" * 78, "Electromigration report of the supply grid and busy nets", "-" * 78, ""]
    inputs = [("sign-off run", shown(run)), ("DEF", shown(args.def_file)),
              ("technology LEF", shown(args.tech_lef)),
              ("cell LEFs", ", ".join(shown(path) for path in args.cell_lef)),
              ("currents", ", ".join(shown(path) for path in currents.values())),
              ("IR logs", ", ".join(shown(run / "ir" / f"{net}.log") for net in args.supply)),
              ("activity", shown(run / "activity" / "activity.tcl")),
              ("capacitance", shown(spef_path)),
              ("typical power", shown(args.power_typ)), ("fast power", shown(args.power_fast)),
              ("net loads", shown(args.nets))]
    text += [f"  {name:<16}{value}" for name, value in inputs]

    difference = (typical["total_w"] / ir_power - 1) * 100
    text += rule("1  Power ratio")
    text += [f"The IR run turned each instance's typical power into current at {ir_volts:g} V. Its",
             "currents are scaled to the fast corner by the ratio of block current, power over",
             "supply voltage, because current is what wears the metal and the fast corner also",
             "raises the supply. Both powers come from one power run of the router's timer, each",
             "with its corner's Liberty and SPEF and the sign-off activity annotation.", ""]
    rows = [[name, f"{figures['total_w'] * 1e3:.3f}", f"{volts:.2f}", f"{figures['total_w'] / volts * 1e3:.3f}"]
            for name, figures, volts in (("typical", typical, args.typ_volts), ("fast", fast, args.fast_volts))]
    text += table(rows, ["corner", "power mW", "supply V", "current mA"], "lrrr")
    text += ["", f"  power ratio    {power_ratio:.4f}",
             f"  current ratio  {current_ratio:.4f}, applied to every grid current", "",
             f"The IR run's own typical power, as its log states, is {ir_power * 1e3:.1f} mW. The router's",
             f"timer finds {abs(difference):.1f} % {'less' if difference < 0 else 'more'} at the same corner and annotation, so the ratio",
             "is taken within the one timer and never across the two."]

    text += rule("2  Supply grid")
    text += ["Each segment takes the extent across it of the widest DEF shape holding both its",
             "ends (special wire, via metal or pin), and where none does, of the cell or SRAM pin",
             "holding it. Each via resistor takes the cuts of its via array. Limits are the",
             "LEF's DC average figures, in mA per um of width and in mA per cut. Currents are at",
             "the fast corner.", ""]
    rows = []
    for layer in sorted(worst, key=lambda name: layers[name].order):
        entry = worst[layer]
        if entry is None:
            rows.append([layer, counts[layer], "-", "-", "-", "none", "-", "-", "-"])
            continue
        rows.append([layer, counts[layer]] + element_row(entry, units, current_ratio)
                    + [entry[1].net, entry[1].source])
    text += table(rows, ["layer", "elements", "ratio", "mA", "size", "limit mA", "x, y um", "net", "shape"],
                  "lrrrrrlll")
    sources = collections.Counter(element.source for element in elements
                                  if element.source in ("cell pin", "SRAM pin"))
    offset = max(design.counts[f"via offset {net}"] for net in args.supply) / units
    text += ["",
             f"Off the DEF's wiring, {sources['cell pin']} segments lie in cell pins and {sources['SRAM pin']} in SRAM pins.",
             "The IR model merges nodes that lie close together, so the end of a via resistor",
             f"may sit off its via's metal. Up to {args.via_reach:g} um is taken, and the largest offset is {offset:.2f} um.",
             "The model also splits each wide via array among several resistors, whose cuts are",
             "shared out by nearness. A resistor that no cut lies nearest to is held to one cut.", ""]
    rows = [[net, design.counts[f"shared via arrays {net}"], design.counts[f"held to one cut {net}"]]
            for net in args.supply]
    text += table(rows, ["net", "shared arrays", "held to one cut"], "lrr")
    if one_cut:
        text += ["", "Were every resistor of a shared array to pass its current through a single cut,",
                 "the worst ratios would be:", ""]
        rows = [[layer, f"{value[0]:.4f}", value[1].net,
                 f"{micron((value[1].x0 + value[1].x1) / 2, units)}, {micron((value[1].y0 + value[1].y1) / 2, units)}"]
                for layer, value in sorted(one_cut.items(), key=lambda item: layers[item[0]].order)]
        text += table(rows, ["layer", "ratio", "net", "x, y um"], "lrll")

    text += rule("3  SRAM supply connections")
    text += [f"The elements below {top} whose middle lies within an SRAM: the SRAM's own supply",
             "pins, the vias onto them, the macro straps, and their vias up to the grid.", ""]
    rows = []
    for layer in sorted({key[0] for key in sram_worst}, key=lambda name: layers[name].order):
        entry, name = max(((value, key[1]) for key, value in sram_worst.items() if key[0] == layer),
                          key=lambda item: item[0][0])
        count = sum(1 for element in elements if element.sram and layer_of(element, layers) == layer)
        rows.append([layer, count] + element_row(entry, units, current_ratio) + [entry[1].net, name])
    if not rows:
        raise CheckError("no supply element lies within an SRAM")
    text += table(rows, ["layer", "elements", "ratio", "mA", "size", "limit mA", "x, y um", "net", "SRAM"],
                  "lrrrrrlll")

    clocks_seen = sorted({clock for name in clock_nets for clock in candidates[name]["clocks"].split(",")})
    patches = sum(design.routes[name].patches for name in wanted)
    text += rule("4  Clock and most active nets")
    text += ["The kit's views give DC average limits alone, so RMS and peak limits are not",
             "checked. As a conservative stand-in, each net's average current in one direction,",
             f"I = C V f / 2 at V = {args.fast_volts:.2f} V, is held to the DC limit of its narrowest wire and",
             "of one cut of its smallest via. A wire without a width in the DEF takes its layer's",
             f"LEF width, and patches ({patches} on these nets) are no wires. C is the net's capacitance in",
             "the fast SPEF plus its pin capacitance at the fast corner. The toggle rate f is its",
             "driver's transition density in the sign-off activity annotation. The clock nets",
             f"are those of the timer's clock networks of {' and '.join(clocks_seen)}, and the active nets",
             f"the {len(active_nets)} other nets of highest toggle rate times C.", ""]
    for category, names in (("Clock", clock_nets), ("Active", active_nets)):
        rows = []
        for name in sorted(names, key=lambda name: (-net_rows[name]["ratio"], name))[:5]:
            row = net_rows[name]
            rows.append([name, f"{row['density'] / 1e6:.2f}", f"{row['wire_cap'] * 1e15:.2f}",
                         f"{row['pin_cap'] * 1e15:.2f}", f"{row['current']:.5f}", row["element"],
                         f"{row['allowed']:.3f}", f"{row['ratio']:.4f}"])
        if category == "Active":
            text.append("")
        text += [f"{category} nets, {len(names)} judged, the five of highest ratio:", ""]
        text += table(rows, ["net", "toggles M/s", "wire fF", "pin fF", "I mA", "bound", "limit mA", "ratio"],
                      "lrrrrlrr")

    grid_worst = max((entry for entry in worst.values() if entry is not None), key=lambda entry: entry[0])
    sram_max = max(value[0] for value in sram_worst.values())
    clock_max = max(net_rows[name]["ratio"] for name in clock_nets)
    active_max = max(net_rows[name]["ratio"] for name in active_nets)
    text += rule("5  Verdict")
    text += [f"  FAIL {failure}" for failure in failures]
    verdict = (f"em: {'FAIL' if failures else 'PASS'}, worst ratio grid {grid_worst[0]:.3f} "
               f"({layer_of(grid_worst[1], layers)}), SRAM {sram_max:.3f}, clock {clock_max:.3f}, "
               f"active {active_max:.3f}, at {current_ratio:.4f} times the typical current")
    text += [f"  run time {time.time() - started:.0f} s", "", verdict]
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(text) + "\n")
    print(verdict)
    if failures:
        for failure in failures:
            print(f"em_report: {failure}", file=sys.stderr)
        sys.exit(1)


def element_row(entry, units, current_ratio):
    ratio, element, allowed = entry
    size = (f"{element.size} cut{'s' if element.size > 1 else ''}" if isinstance(element.layer, tuple)
            else f"{element.size / units:.2f} um")
    middle = f"{micron((element.x0 + element.x1) / 2, units)}, {micron((element.y0 + element.y1) / 2, units)}"
    return [f"{ratio:.4f}", f"{element.current * 1e3 * current_ratio:.4f}", size, f"{allowed:.3f}", middle]


def layer_of(element, layers):
    if isinstance(element.layer, tuple):
        return cut_between(element.layer[0], element.layer[1], layers)
    return element.layer


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"em_report: {error}")
