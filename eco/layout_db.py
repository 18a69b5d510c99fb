# ----------------------------------------------------------------------------
# layout_db.py  DEF, LEF and Liberty reader for the metal change
# ----------------------------------------------------------------------------

import re
import sys


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------

def overlaps(a, b, margin=0):
    return (a[0] - margin <= b[2] and b[0] - margin <= a[2] and
            a[1] - margin <= b[3] and b[1] - margin <= a[3])


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.units = 1000
        self.layers = {}        # name -> {'type', 'width'}
        self.layer_order = []
        self.vias = {}          # name -> [(layer, rect)] in DEF units
        self.macros = {}        # name -> {'size', 'pins': {pin: {'direction', 'shapes'}}}

    def read(self, path):
        tokens = []
        with open(path) as handle:
            for line in handle:
                line = line.split('#', 1)[0]
                tokens.extend(line.replace(';', ' ; ').split())
        at = 0

        while at < len(tokens):
            word = tokens[at]
            if word == 'PROPERTYDEFINITIONS':
                while not (tokens[at] == 'END' and tokens[at + 1] == word):
                    at += 1
                at += 2
            elif word == 'LAYER' and at + 1 < len(tokens) and tokens[at + 2] != ';':
                name = tokens[at + 1]
                at = self._read_layer(tokens, at + 2, name)
            elif word.upper() == 'VIA' and tokens[at + 2] in ('DEFAULT', 'LAYER', 'RESISTANCE'):
                name = tokens[at + 1]
                at = self._read_via(tokens, at + 2, name)
            elif word == 'VIARULE':
                name = tokens[at + 1]
                at += 2
                while not (tokens[at] == 'END' and tokens[at + 1] == name):
                    at += 1
                at += 2
            elif word == 'MACRO':
                at = self._read_macro(tokens, at + 1)
            else:
                at += 1

    def _read_layer(self, tokens, at, name):
        info = {'type': None, 'width': None}
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            if tokens[at] == 'TYPE':
                info['type'] = tokens[at + 1]
            elif tokens[at] == 'WIDTH' and info['width'] is None and tokens[at + 2] == ';':
                info['width'] = round(float(tokens[at + 1]) * self.units)
            at += 1
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = info
        return at + 2

    def _read_via(self, tokens, at, name):
        shapes = []
        layer = None
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            if tokens[at] == 'LAYER':
                layer = tokens[at + 1]
            elif tokens[at] == 'RECT':
                values = [float(value) for value in tokens[at + 1:at + 5]]
                shapes.append((layer, tuple(round(value * self.units) for value in values)))
            at += 1
        self.vias[name] = shapes
        return at + 2

    def _read_macro(self, tokens, at):
        name = tokens[at]
        macro = {'size': None, 'pins': {}}
        at += 1
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            if tokens[at] == 'SIZE':
                macro['size'] = (round(float(tokens[at + 1]) * self.units),
                                 round(float(tokens[at + 3]) * self.units))
                at += 4
            elif tokens[at] == 'PIN':
                pin = tokens[at + 1]
                at += 2
                entry = {'direction': None, 'shapes': []}
                layer = None
                while not (tokens[at] == 'END' and tokens[at + 1] == pin):
                    if tokens[at] == 'DIRECTION':
                        entry['direction'] = tokens[at + 1]
                    elif tokens[at] == 'LAYER':
                        layer = tokens[at + 1]
                    elif tokens[at] == 'RECT':
                        values = [round(float(value) * self.units) for value in tokens[at + 1:at + 5]]
                        entry['shapes'].append((layer, tuple(values)))
                        at += 4
                    elif tokens[at] == 'POLYGON':
                        end = tokens.index(';', at)
                        values = [round(float(value) * self.units) for value in tokens[at + 1:end]]
                        xs, ys = values[0::2], values[1::2]
                        entry['shapes'].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                        at = end
                    at += 1
                macro['pins'][pin] = entry
                at += 2
            elif tokens[at] == 'OBS':
                at = tokens.index('END', at) + 1
            else:
                at += 1
        self.macros[name] = macro
        return at + 2

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name]['type'] == 'ROUTING']

    def cut_below(self, metal):
        order = self.layer_order
        index = order.index(metal)
        return order[index - 1] if index > 0 else None


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Liberty:
    def __init__(self, path):
        self.cells = {}     # cell -> {pin: (direction, function)}
        self.sequential = set()
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    self.cells[cell] = {}
                    continue
                if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    self.sequential.add(cell)
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    self.cells[cell][pin] = ['input', None]
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    self.cells[cell][pin][0] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    self.cells[cell][pin][1] = match.group(1)

    @staticmethod
    def evaluate(function, values, mask):
        """Truth table of a Liberty function; values are pin -> bit masks"""
        text = function.replace(' ', '')
        at = 0

        def expression():
            nonlocal at
            value = term()
            while at < len(text) and text[at] in '+|^':
                operator = text[at]
                at += 1
                other = term()
                value = value | other if operator in '+|' else value ^ other
            return value

        def term():
            nonlocal at
            value = factor()
            while at < len(text) and (text[at] in '*&' or text[at] in '!(' or text[at].isalpha()):
                if text[at] in '*&':
                    at += 1
                value &= factor()
            return value

        def factor():
            nonlocal at
            if text[at] == '!':
                at += 1
                return mask ^ factor()
            if text[at] == '(':
                at += 1
                value = expression()
                if text[at] != ')':
                    raise LayoutError(f'unbalanced function {function}')
                at += 1
                return postfix(value)
            if text[at] in '01':
                at += 1
                return postfix(mask if text[at - 1] == '1' else 0)
            match = re.match(r'[A-Za-z_]\w*', text[at:])
            if not match:
                raise LayoutError(f'unread function {function}')
            at += len(match.group(0))
            name = match.group(0)
            if name not in values:
                raise LayoutError(f'function {function} names unknown pin {name}')
            return postfix(values[name])

        def postfix(value):
            nonlocal at
            while at < len(text) and text[at] == "'":
                at += 1
                value = mask ^ value
            return value

        result = expression()
        if at != len(text):
            raise LayoutError(f'unread tail of function {function}')
        return result


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace('\\', '')


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


class Net:
    def __init__(self, name, header, routes, tail):
        self.name = name          # unescaped
        self.header = header      # text up to the first + ROUTED, without it
        self.routes = routes      # list of element strings ('Metal2 ( 1 2 ) ( 3 * )')
        self.tail = tail          # other + statements after the routes
        self.pins = []            # [(inst, pin)] unescaped, ('PIN', name) for ports
        self.use = None
        self.changed = False


def read_nets(path, lef):
    """The NETS section alone of a DEF"""
    layout = Def.__new__(Def)
    layout.lef = lef
    layout.nets = {}
    layout.net_order = []
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
            if inside:
                lines.append(line)
            if line.startswith('END NETS'):
                break
    if not lines or not lines[-1].startswith('END NETS'):
        raise LayoutError(f'{path}: no NETS section')
    layout._read_nets(lines)
    return layout.nets


class Def:
    """Keeps the DEF as text, with the COMPONENTS, FILLS and NETS parsed"""

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.sections = []        # [(name or None, [lines])]
        self.components = {}      # name -> (master, x, y, orient, status)
        self.nets = {}
        self.net_order = []
        self.fills = []           # [(layer, rect, line)]
        self.die = None
        self._read()

    # ------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------

    def _read(self):
        section = None
        lines = []
        with open(self.path) as handle:
            for line in handle:
                word = line.split(None, 1)[0] if line.strip() else ''
                if section is None and word in ('COMPONENTS', 'NETS', 'FILLS', 'SPECIALNETS',
                                                'PINS', 'BLOCKAGES', 'VIAS'):
                    self.sections.append((None, lines))
                    section = word
                    lines = [line]
                    continue
                if section is not None and line.startswith('END ' + section):
                    lines.append(line)
                    self.sections.append((section, lines))
                    section = None
                    lines = []
                    continue
                if section is None and word == 'DIEAREA':
                    values = [int(value) for value in re.findall(r'-?\d+', line)]
                    self.die = tuple(values[:4])
                lines.append(line)
        if section is not None:
            raise LayoutError(f'{self.path}: section {section} has no end')
        self.sections.append((None, lines))
        for name, lines in self.sections:
            if name == 'COMPONENTS':
                self._read_components(lines)
            elif name == 'NETS':
                self._read_nets(lines)
            elif name == 'FILLS':
                self._read_fills(lines)
        if not self.components or not self.nets:
            raise LayoutError(f'{self.path}: no components or nets read')

    def _read_components(self, lines):
        pattern = re.compile(r'\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) '
                             r'\( (-?\d+) (-?\d+) \) (\w+)')
        for line in lines[1:-1]:
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise LayoutError(f'unread component line: {line.strip()}')
            name = unescape(match.group(1))
            self.components[name] = (match.group(2), int(match.group(4)), int(match.group(5)),
                                     match.group(6), match.group(3))

    def _read_fills(self, lines):
        pattern = re.compile(r'\s*- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;')
        for line in lines[1:-1]:
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise LayoutError(f'unread fill line: {line.strip()}')
            values = [int(value) for value in match.groups()[1:]]
            rect = (min(values[0], values[2]), min(values[1], values[3]),
                    max(values[0], values[2]), max(values[1], values[3]))
            self.fills.append((match.group(1), rect, line))

    def _read_nets(self, lines):
        text = ''.join(lines[1:-1])
        for statement in re.split(r';\s*\n', text):
            if not statement.strip():
                continue
            body = statement.strip()
            if not body.startswith('- '):
                raise LayoutError(f'unread net statement: {body[:80]}')
            parts = re.split(r'(?=\+ ROUTED )', body, maxsplit=1)
            header = parts[0].rstrip()
            routes = []
            tail = ''
            if len(parts) == 2:
                route_text = parts[1][len('+ ROUTED '):]
                route_parts = re.split(r'\s+NEW\s+', route_text)
                last = route_parts[-1]
                match = re.search(r'\s\+ (?!SHAPE|MASK)', last)
                if match:
                    tail = last[match.start():].strip()
                    route_parts[-1] = last[:match.start()]
                routes = [' '.join(part.split()) for part in route_parts]
            name = unescape(header.split()[1])
            net = Net(name, header, routes, tail)
            for inst, pin in re.findall(r'\( (\S+) (\S+) \)', header):
                net.pins.append((unescape(inst), unescape(pin)))
            match = re.search(r'\+ USE (\w+)', header + ' ' + tail)
            net.use = match.group(1) if match else None
            self.nets[name] = net
            self.net_order.append(name)

    # ------------------------------------------------------------------
    # Geometry
    # ------------------------------------------------------------------

    def pin_shapes(self, inst, pin):
        master, x, y, orient, _ = self.components[inst]
        macro = self.lef.macros.get(master)
        if macro is None or pin not in macro['pins']:
            raise LayoutError(f'no LEF pin {master}/{pin} for {inst}')
        width, height = macro['size']
        shapes = []
        for layer, (x1, y1, x2, y2) in macro['pins'][pin]['shapes']:
            if orient == 'N':
                rect = (x + x1, y + y1, x + x2, y + y2)
            elif orient == 'FS':
                rect = (x + x1, y + height - y2, x + x2, y + height - y1)
            elif orient == 'FN':
                rect = (x + width - x2, y + y1, x + width - x1, y + y2)
            elif orient == 'S':
                rect = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
            else:
                raise LayoutError(f'orientation {orient} of {inst} not handled')
            shapes.append((layer, rect))
        return shapes

    def pin_centre(self, inst, pin):
        shapes = self.pin_shapes(inst, pin)
        xs = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
        ys = [(rect[1] + rect[3]) / 2 for _, rect in shapes]
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def direction(self, inst, pin):
        master = self.components[inst][0]
        return self.lef.macros[master]['pins'][pin]['direction']

    def element_shapes(self, element):
        """Shapes of one route element: [(layer, rect)]"""
        tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
        layer = tokens[0]
        at = 1
        points = []
        shapes = []
        while at < len(tokens):
            token = tokens[at]
            if token == '(':
                end = tokens.index(')', at)
                values = tokens[at + 1:end]
                if len(values) not in (2, 3):
                    raise LayoutError(f'unread point in {element}')
                previous = points[-1] if points else None
                px = previous[0] if values[0] == '*' else int(values[0])
                py = previous[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                points.append((px, py, extension))
                at = end + 1
            elif token == 'RECT':
                end = tokens.index(')', at)
                values = [int(value) for value in tokens[at + 2:end]]
                px, py, _ = points[-1]
                shapes.append((layer, (px + values[0], py + values[1], px + values[2], py + values[3])))
                at = end + 1
            elif token in ('MASK', 'VIRTUAL', 'STYLE', 'TAPER', 'TAPERRULE'):
                raise LayoutError(f'route keyword {token} not handled in {element}')
            else:
                if token not in self.lef.vias:
                    raise LayoutError(f'unknown via {token} in {element}')
                px, py, _ = points[-1]
                for via_layer, rect in self.lef.vias[token]:
                    shapes.append((via_layer, (px + rect[0], py + rect[1], px + rect[2], py + rect[3])))
                at += 1
        if len(points) > 2:
            raise LayoutError(f'route element with more than two points: {element}')
        if len(points) == 2:
            width = self.lef.layers[layer]['width']
            half = width // 2
            (x1, y1, e1), (x2, y2, e2) = points
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if (x1, y1) > (x2, y2):
                (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
            if y1 == y2:
                shapes.append((layer, (x1 - e1, y1 - half, x2 + e2, y1 + half)))
            elif x1 == x2:
                shapes.append((layer, (x1 - half, y1 - e1, x1 + half, y2 + e2)))
            else:
                raise LayoutError(f'diagonal wire in {element}')
        if not shapes:
            raise LayoutError(f'route element without shape: {element}')
        return shapes

    # ------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------

    def open_pins(self, net):
        """Pins of a net that its wiring does not join to the first pin"""
        items = []
        for element in net.routes:
            items.append(self.element_shapes(element))
        pins = [pin for pin in net.pins if pin[0] != 'PIN']
        if any(pin[0] == 'PIN' for pin in net.pins):
            raise LayoutError(f'net {net.name} has a port, which the check does not read')
        for inst, pin in pins:
            items.append(self.pin_shapes(inst, pin))
        parent = list(range(len(items)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        by_layer = {}
        for index, shapes in enumerate(items):
            for layer, rect in shapes:
                by_layer.setdefault(layer, []).append((rect, index))
        for layer, entries in by_layer.items():
            entries.sort()
            for first in range(len(entries)):
                rect, index = entries[first]
                for second in range(first + 1, len(entries)):
                    other, other_index = entries[second]
                    if other[0] > rect[2]:
                        break
                    if overlaps(rect, other):
                        parent[find(index)] = find(other_index)
        pin_items = range(len(net.routes), len(items))
        if not pins:
            return []
        root = find(pin_items[0])
        return [pins[index - len(net.routes)] for index in pin_items if find(index) != root]

    # ------------------------------------------------------------------
    # Writing
    # ------------------------------------------------------------------

    def net_text(self, net):
        header = net.header
        if net.changed:
            match = re.match(r'- (\S+)', header)
            rest = re.sub(r'\( (\S+) (\S+) \)', '', header[match.end():])
            rest = ' '.join(rest.split())
            connections = ' '.join(f'( {escape(inst)} {escape(pin)} )' if inst != 'PIN'
                                   else f'( PIN {escape(pin)} )' for inst, pin in net.pins)
            header = f'- {match.group(1)} {connections} {rest}'.rstrip()
        text = '    ' + header
        if net.routes:
            text += '\n      + ROUTED ' + '\n      NEW '.join(net.routes)
        if net.tail:
            text += '\n      ' + net.tail
        return text + ' ;\n'

    def write(self, path):
        with open(path, 'w') as handle:
            for name, lines in self.sections:
                if name == 'NETS':
                    handle.write(f'NETS {len(self.net_order)} ;\n')
                    for net_name in self.net_order:
                        handle.write(self.net_text(self.nets[net_name]))
                    handle.write('END NETS\n')
                elif name == 'FILLS':
                    handle.write(f'FILLS {len(self.fills)} ;\n')
                    for _, _, line in self.fills:
                        handle.write(line)
                    handle.write('END FILLS\n')
                else:
                    handle.writelines(lines)


def fail(message):
    print(f'metal_eco: {message}', file=sys.stderr)
    sys.exit(1)
