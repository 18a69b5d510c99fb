#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# activity_report.py  Clock and data activity of the register groups
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import re
import sys

DEFAULT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

KEPT_GROUPS = {"library", "cell", "pin", "ff", "latch", "ff_bank", "latch_bank"}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,]|\\|[^\s{}();:,"\\]+')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Paths as printed
# ----------------------------------------------------------------------------

PROJECT = pathlib.Path(__file__).resolve().parent.parent
FOLDER_VARIABLES = ("PLATFORM_DIR", "KIT_DIR", "FLOW_HOME", "PDK_ROOT")
named_folders = []


def name_folder(folder, variable):
    folder = pathlib.Path(folder)
    for form in {pathlib.Path(os.path.abspath(folder)), folder.resolve()}:
        named_folders.append((form, f"$({variable})"))
    named_folders.sort(key=lambda entry: len(entry[0].parts), reverse=True)


for variable in FOLDER_VARIABLES:
    if os.environ.get(variable):
        name_folder(os.environ[variable], variable)


def shown(path):
    """Relative to the project root, else under the make variable of the
    deepest folder holding it, else the file name alone. The reports are
    committed as run records, so they must not quote this machine's folders."""
    path = pathlib.Path(path)
    forms = [pathlib.Path(os.path.abspath(path)), path.resolve()]
    for form in forms:
        if form.is_relative_to(PROJECT):
            return form.relative_to(PROJECT).as_posix()
    for folder, label in named_folders:
        for form in forms:
            if form.is_relative_to(folder):
                rest = form.relative_to(folder).as_posix()
                return label if rest == "." else f"{label}/{rest}"
    return path.name


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "name kind directions clock outputs gate_pins")


def liberty_groups(path):
    """The library's group tree, keeping the cell, pin and storage groups only."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ReportError(f"{shown(path)}: unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if token in (";", "\\", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}", "{"):
                end += 1
            if stack[-1] is not None:
                stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            args = [word.strip('"') for word in tokens[position + 2:end] if word not in (",", "\\")]
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = None
                if stack[-1] is not None and token in KEPT_GROUPS:
                    group = {"type": token, "args": args, "attrs": {}, "children": []}
                    stack[-1]["children"].append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        else:
            raise ReportError(f"{shown(path)}: unexpected '{token}' before '{following}'")
    if len(stack) != 1:
        raise ReportError(f"{shown(path)}: {len(stack) - 1} groups left open at the end")
    return root


def bare(expression):
    return re.sub(r"[\s()\"]", "", expression)


def classify(group, path):
    name = group["args"][0]
    pins = [child for child in group["children"] if child["type"] == "pin"]
    directions = {pin["args"][0]: pin["attrs"].get("direction", "") for pin in pins}
    inputs = [pin for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    storage = [child for child in group["children"] if child["type"] in ("ff", "latch", "ff_bank", "latch_bank")]
    clock, gate_pins = None, None

    if "clock_gating_integrated_cell" in group["attrs"]:
        kind = "gate"
        gate_pins = {}
        for role in ("clock", "enable", "out"):
            found = [pin["args"][0] for pin in pins if pin["attrs"].get(f"clock_gate_{role}_pin") == "true"]
            if len(found) != 1:
                raise ReportError(f"{shown(path)}: clock gate {name} has {len(found)} {role} pins")
            gate_pins[role] = found[0]
    elif storage:
        kind = "register"
        attribute = "clocked_on" if storage[0]["type"].startswith("ff") else "enable"
        clock = bare(storage[0]["attrs"].get(attribute, "")).lstrip("!").rstrip("'")
        if directions.get(clock) != "input":
            raise ReportError(f"{shown(path)}: register {name} has {attribute} '{clock}', not one input pin")
    elif not outputs:
        kind = "physical"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = bare(outputs[0]["attrs"].get("function", ""))
        source = inputs[0]["args"][0]
        if function == source:
            kind = "buffer"
        elif function in ("!" + source, source + "'"):
            kind = "inverter"
        else:
            kind = "logic"
    else:
        kind = "logic"
    return Cell(name, kind, directions, clock, [pin["args"][0] for pin in outputs], gate_pins)


def read_liberty(path):
    if not path.is_file():
        raise ReportError(f"no Liberty file {shown(path)}")
    libraries = [group for group in liberty_groups(path)["children"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ReportError(f"{shown(path)}: {len(libraries)} library groups, wanted 1")
    cells = {}
    for group in libraries[0]["children"]:
        if group["type"] == "cell":
            cell = classify(group, path)
            cells[cell.name] = cell
    if not cells:
        raise ReportError(f"{shown(path)}: no cells")
    return cells


def power_liberty(run):
    """The standard-cell Liberty that the power check read: the one of its list
    that lies outside the power check's own folder, where the macro views go."""
    script = run / "power" / "power.tcl"
    if not script.is_file():
        return None
    text = script.read_text()
    libraries = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    here = re.search(r'set ::so::here "([^"]*)"', text)
    if not libraries or not here:
        raise ReportError(f"{shown(script)}: no list of Liberty files or no folder of the power check")
    outside = [pathlib.Path(word.strip('"')) for word in libraries.group(1).split()
               if pathlib.Path(word.strip('"')).parent != pathlib.Path(here.group(1))]
    if len(outside) != 1:
        raise ReportError(f"{shown(script)}: {len(outside)} Liberty files outside {shown(here.group(1))}, wanted 1")
    return outside[0]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

Instance = collections.namedtuple("Instance", "name cell pins")


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def statements(path):
    tokens = VERILOG_TOKEN.findall(path.read_text())
    words = []
    for token in tokens:
        if token == ";":
            yield words
            words = []
        elif token == "endmodule":
            words = []
        else:
            words.append(token)


def read_netlist(path):
    if not path.is_file():
        raise ReportError(f"no netlist {shown(path)}")
    instances, inputs, aliases = {}, set(), {}
    modules = 0
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise ReportError(f"{shown(path)}: more than one module, wanted a flat netlist")
        elif head in ("input", "output", "inout"):
            if "[" in words:
                close = words.index("]")
                high, low = int(words[words.index("[") + 1]), int(words[close - 1])
                names = [verilog_name(word) for word in words[close + 1:] if word != ","]
                bits = range(min(high, low), max(high, low) + 1)
                declared = [f"{name}[{bit}]" for name in names for bit in bits]
            else:
                declared = [verilog_name(word) for word in words[1:] if word != ","]
            if head == "input":
                inputs.update(declared)
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            if len(words) != 4 or words[2] != "=":
                raise ReportError(f"{shown(path)}: unread assignment {' '.join(words)}")
            aliases[verilog_name(words[1])] = verilog_name(words[3])
        else:
            instance = instance_statement(words, path)
            if instance.name in instances:
                raise ReportError(f"{shown(path)}: instance {instance.name} twice")
            instances[instance.name] = instance
    if not instances:
        raise ReportError(f"{shown(path)}: no instances")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for instance in instances.values():
            for pin, net in instance.pins.items():
                instance.pins[pin] = resolve(net)
    return instances, inputs


def instance_statement(words, path):
    if len(words) < 3 or words[2] != "(" or words[-1] != ")":
        raise ReportError(f"{shown(path)}: unread statement {' '.join(words[:6])}")
    cell, name = words[0], verilog_name(words[1]).replace("\\", "")
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise ReportError(f"{shown(path)}: unread connection in {name}")
        pin = words[position + 1]
        close = words.index(")", position + 3)
        net = words[position + 3:close]
        if len(net) > 2 and net[0] == "{" and net[-1] == "}":
            bits = net[1:-1:2]
            if net[2:-1:2] != [","] * (len(bits) - 1):
                raise ReportError(f"{shown(path)}: unread connection {pin} of {name}: {' '.join(net)}")
            for index, bit in enumerate(reversed(bits)):
                if not re.fullmatch(r"\d+'\w+", bit):
                    pins[f"{pin}[{index}]"] = verilog_name(bit)
        elif len(net) > 1:
            raise ReportError(f"{shown(path)}: unread connection {pin} of {name}: {' '.join(net)}")
        elif net and not re.fullmatch(r"\d+'\w+", net[0]):
            pins[pin] = verilog_name(net[0])
        position = close + 1
    return Instance(name, cell, pins)


# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

def read_activity(path):
    if not path.is_file():
        raise ReportError(f"no activity file {shown(path)}")
    activity = {}
    trailer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if trailer is None and line.startswith("set "):
                match = ACTIVITY_LINE.fullmatch(line)
                if not match:
                    raise ReportError(f"{shown(path)}:{number}: unread activity line '{line[:80]}'")
                try:
                    density, high = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise ReportError(f"{shown(path)}:{number}: unread activity values '{line[:80]}'")
                if density < 0 or not 0 <= high <= 1:
                    raise ReportError(f"{shown(path)}:{number}: activity out of range '{line[:80]}'")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = density
            elif trailer is None:
                trailer = number
            elif line.startswith("set "):
                raise ReportError(f"{shown(path)}:{number}: activity line after the setting code at line {trailer}")
    if not activity:
        raise ReportError(f"{shown(path)}: no activity lines")
    return activity


def read_power(path):
    if not path.is_file():
        raise ReportError(f"no power table {shown(path)}")
    power = {}
    sums = [0.0, 0.0]
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise ReportError(f"{shown(path)}: header {header}, wanted {POWER_HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{shown(path)}:{number}: {len(fields)} fields, wanted 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise ReportError(f"{shown(path)}:{number}: unread power values '{line.strip()[:80]}'")
            if fields[0] in power:
                raise ReportError(f"{shown(path)}:{number}: instance {fields[0]} twice")
            power[fields[0]] = (fields[1], total)
            sums[0] += total
            sums[1] += internal + switching + leakage
    if not power:
        raise ReportError(f"{shown(path)}: empty power table")
    return power, sums


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, clock, base="", enable=""):
        self.kind = kind
        self.clock = clock
        self.base = base
        self.enable = enable
        self.gates = []
        self.registers = []
        self.buffers = []
        self.outer = None

    def name(self):
        if self.kind == "ungated":
            return self.base
        return merged_name(self.gates)


def index_list(values):
    values = sorted(set(values))
    runs = []
    for value in values:
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ",".join(f"{low}-{high}" if high - low > 1 else
                    (f"{low},{high}" if high > low else str(low)) for low, high in runs)


def merged_name(names):
    """One name for several instances, listing the indices where they differ."""
    classes = collections.OrderedDict()
    for name in sorted(names, key=lambda name: [int(piece) if piece.isdigit() else piece
                                                 for piece in re.split(r"(\d+)", name)]):
        parts = re.split(r"(\d+)", name)
        classes.setdefault(tuple(parts[0::2]), []).append(parts)
    pieces = []
    for members in classes.values():
        numbers = list(zip(*(member[1::2] for member in members)))
        differing = [index for index, values in enumerate(numbers) if len(set(values)) > 1]
        if len(differing) > 1:
            pieces.extend("".join(member) for member in members)
            continue
        merged = list(members[0])
        if differing:
            merged[2 * differing[0] + 1] = index_list(int(value) for value in numbers[differing[0]])
        pieces.append("".join(merged))
    return " + ".join(pieces)


def register_base(name):
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def trace_clocks(instances, inputs, cells):
    """Walk forward from every input port through buffers, inverters and clock
    gates. Ports that reach a register's clock pin are the clocks."""
    loads = collections.defaultdict(list)
    for instance in instances.values():
        cell = cells.get(instance.cell)
        for pin, net in instance.pins.items():
            if cell is not None and pin not in cell.directions:
                raise ReportError(f"pin {pin} of {instance.name} is not in the Liberty cell {cell.name}")
            if cell is None or cell.directions.get(pin) == "input":
                loads[net].append((instance, pin))

    tree = {"ports": {}, "registers": {}, "gates": {}, "buffers": {}, "macros": {}, "other_pins": 0}
    for port in sorted(inputs):
        found = {"registers": {}, "gates": {}, "buffers": {}, "macros": {}, "nets": [], "other_pins": 0}
        pending = [(port, None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found["nets"].append(net)
            for instance, pin in loads.get(net, []):
                cell = cells.get(instance.cell)
                if cell is None:
                    found["macros"][(instance.name, pin)] = net
                elif cell.kind in ("buffer", "inverter"):
                    output = instance.pins.get(cell.outputs[0])
                    found["buffers"][instance.name] = (net, output)
                    if output is not None:
                        pending.append((output, gate))
                elif cell.kind == "gate" and pin == cell.gate_pins["clock"]:
                    output = instance.pins.get(cell.gate_pins["out"])
                    found["gates"][instance.name] = (gate, net, output)
                    if output is not None:
                        pending.append((output, instance.name))
                elif cell.kind == "register" and pin == cell.clock:
                    found["registers"][instance.name] = gate
                else:
                    found["other_pins"] += 1
        if found["registers"]:
            tree["ports"][port] = found
            for part in ("registers", "gates", "buffers"):
                for name, value in found[part].items():
                    tree[part][name] = (port, value)
            for key, net in found["macros"].items():
                tree["macros"][key] = (port, net)
            tree["other_pins"] += found["other_pins"]
    if not tree["ports"]:
        raise ReportError("no input port reaches a register clock pin")
    return tree, loads


def build_groups(instances, cells, tree):
    groups = {}
    group_of_gate = {}

    # Gated groups, one per enable net
    for name, (port, (outer, _, _)) in sorted(tree["gates"].items()):
        instance = instances[name]
        cell = cells[instance.cell]
        enable = instance.pins.get(cell.gate_pins["enable"])
        if enable is None:
            raise ReportError(f"clock gate {name} has no enable net")
        key = ("gated", port, enable)
        if key not in groups:
            groups[key] = Group("gated", port, enable=enable)
        groups[key].gates.append(name)
        group_of_gate[name] = groups[key]
    for name, (port, (outer, _, _)) in tree["gates"].items():
        if outer is not None:
            group = group_of_gate[name]
            group.kind = "nested"
            group.outer = group_of_gate[outer]

    for instance in instances.values():
        cell = cells.get(instance.cell)
        if cell is not None and cell.kind == "gate" and instance.name not in tree["gates"]:
            raise ReportError(f"clock gate {instance.name} has a clock that reaches no clock port "
                              f"through buffers, inverters and clock gates")

    # Registers behind a gate, or by name where the clock is not gated
    group_of_register = {}
    for instance in instances.values():
        cell = cells.get(instance.cell)
        if cell is None or cell.kind != "register":
            continue
        if instance.name not in tree["registers"]:
            raise ReportError(f"register {instance.name} has a clock that reaches no clock port "
                              f"through buffers, inverters and clock gates")
        port, gate = tree["registers"][instance.name]
        if gate is not None:
            group = group_of_gate[gate]
        else:
            key = ("ungated", port, register_base(instance.name))
            if key not in groups:
                groups[key] = Group("ungated", port, base=key[2])
            group = groups[key]
        group.registers.append(instance.name)
        group_of_register[instance.name] = group
    if not groups:
        raise ReportError("no register group")
    return list(groups.values()), group_of_gate, group_of_register


def buffer_owners(cells, tree, loads, group_of_gate, group_of_register):
    """The sinks that each clock net reaches: register groups and macro cells."""
    reach = {}
    order = [net for found in tree["ports"].values() for net in found["nets"]]
    for net in reversed(order):
        owners = set()
        for instance, pin in loads.get(net, []):
            cell = cells.get(instance.cell)
            if cell is None:
                owners.add(("macro", instance.cell))
            elif cell.kind in ("buffer", "inverter") and instance.name in tree["buffers"]:
                owners |= reach.get(instance.pins.get(cell.outputs[0]), set())
            elif cell.kind == "gate" and pin == cell.gate_pins["clock"]:
                owners.add(group_of_gate[instance.name])
                owners |= reach.get(instance.pins.get(cell.gate_pins["out"]), set())
            elif cell.kind == "register" and pin == cell.clock:
                owners.add(group_of_register[instance.name])
        reach[net] = owners

    owner = {}
    for name, (port, (input_net, output_net)) in tree["buffers"].items():
        # A buffer with no sink, such as a load cell of the clock tree, goes
        # with the sinks of the net that it hangs on.
        owners = reach.get(output_net) or reach.get(input_net, set())
        owner[name] = next(iter(owners)) if len(owners) == 1 else None
    return owner


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def pin_density(activity, instance, pin, what):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise ReportError(f"no activity for {what} pin {key}")
    return activity[key]


def group_figures(group, instances, cells, activity, port_density, power):
    density = port_density[group.clock]
    frequency = density / 2
    if group.kind == "ungated":
        clocks = [pin_density(activity, name, cells[instances[name].cell].clock, "register clock")
                  for name in group.registers]
    else:
        clocks = [pin_density(activity, name, cells[instances[name].cell].gate_pins["out"], "clock gate output")
                  for name in group.gates]
    changes = []
    for name in group.registers:
        instance = instances[name]
        pin_density(activity, name, cells[instance.cell].clock, "register clock")
        outputs = [pin for pin in cells[instance.cell].outputs if pin in instance.pins]
        if not outputs:
            raise ReportError(f"register {name} has no output connected")
        changes.append(max(pin_density(activity, name, pin, "register output") for pin in outputs))
    clock_fraction = sum(clocks) / len(clocks) / density

    # The group's value changes in a cycle where any of its registers does.
    # Per-pin densities bound that fraction: from below by the most active
    # register, and from above by the sum over all, which never exceeds the
    # cycles in which the clock runs.
    least = max(changes) / frequency if changes else None
    most = min(clock_fraction, sum(changes) / frequency) if changes else None
    return {
        "clock_fraction": clock_fraction,
        "data_least": least,
        "data_fraction": most,
        "registers_mw": 1e3 * sum(power[name][1] for name in group.registers),
        "gates_mw": 1e3 * sum(power[name][1] for name in group.gates),
        "buffers_mw": 1e3 * sum(power[name][1] for name in group.buffers),
    }


def ratio_of(clock_fraction, data_fraction):
    if data_fraction is None:
        return None
    if data_fraction == 0:
        return float("inf") if clock_fraction > 0 else None
    return clock_fraction / data_fraction


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(value, digits):
    if value is None:
        return "-"
    if value == float("inf"):
        return "inf"
    return f"{value:.{digits}f}"


def table(rows, columns, right):
    widths = [max(len(columns[index]), *(len(row[index]) for row in rows)) for index in range(len(columns))]
    lines = []
    for row in [columns] + rows:
        cells = [value.rjust(width) if index in right else value.ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def check_power_table(instances, power, cells):
    """Every netlist instance has a power line, and every power line without a
    netlist instance is a physical cell."""
    missing = [name for name, instance in instances.items() if name not in power
               and not (instance.cell in cells and cells[instance.cell].kind == "physical")]
    if missing:
        raise ReportError(f"{len(missing)} netlist instances missing from the power table, first {missing[0]}")
    for name, (cell, total) in power.items():
        if name in instances or (cell in cells and cells[cell].kind == "physical"):
            continue
        if cell not in cells and total == 0:
            continue
        raise ReportError(f"power table instance {name} ({cell}) is not in the netlist")


def other_rows(groups, owner, power, cells):
    """Shared clock tree, cells without a Liberty entry, physical cells and the
    rest, each with the clock buffers that reach it only."""
    rows = collections.OrderedDict()
    rows["shared clock tree"] = ([], [])
    for cell in sorted({cell for cell, _ in power.values() if cell not in cells}):
        rows[f"{cell} (not in the Liberty)"] = ([], [])
    rows["physical cells (no output pin)"] = ([], [])
    rows["rest of the logic"] = ([], [])

    placed = set()
    for group in groups:
        placed.update(group.registers)
        placed.update(group.gates)
    for name, key in owner.items():
        if key is None:
            rows["shared clock tree"][0].append(name)
        elif isinstance(key, tuple):
            rows[f"{key[1]} (not in the Liberty)"][0].append(name)
        else:
            key.buffers.append(name)
        placed.add(name)
    for name, (cell, _) in power.items():
        if name in placed:
            continue
        if cell not in cells:
            rows[f"{cell} (not in the Liberty)"][1].append(name)
        elif cells[cell].kind == "physical":
            rows["physical cells (no output pin)"][1].append(name)
        else:
            rows["rest of the logic"][1].append(name)

    result = []
    for label, (buffers, others) in rows.items():
        buffers_mw = 1e3 * sum(power[name][1] for name in buffers)
        cells_mw = 1e3 * sum(power[name][1] for name in others)
        result.append({"label": label, "instances": len(buffers) + len(others), "cells_mw": cells_mw,
                       "buffers_mw": buffers_mw, "total_mw": cells_mw + buffers_mw})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("report", help="report to write, with a TSV of the same rows beside it")
    parser.add_argument("--liberty", help="standard-cell Liberty of the power corner")
    parser.add_argument("--ratio", type=float, default=4.0,
                        help="least clock cycles per data change of a gating candidate")
    parser.add_argument("--min-power", type=float, default=0.1, help="least power of a gating candidate, mW")
    args = parser.parse_args()

    run = pathlib.Path(args.run).resolve()
    if not run.is_dir():
        raise ReportError(f"no run folder {shown(run)}")
    name_folder(run, "ACTIVITY_RUN")
    paths = {
        "netlist": run / "layout" / "final.v",
        "activity": run / "activity" / "activity.tcl",
        "power": run / "power" / "instances.tsv",
    }
    if args.liberty:
        liberty_path, liberty_source = pathlib.Path(args.liberty), "given"
    else:
        liberty_path, liberty_source = power_liberty(run), "read by the power check"
        if liberty_path is None:
            if "PDK_ROOT" not in os.environ:
                raise ReportError("no power script in the run and no PDK_ROOT for the default Liberty")
            liberty_path = pathlib.Path(os.environ["PDK_ROOT"]) / DEFAULT_LIBERTY
            liberty_source = "default, the run has no power script"
    paths["liberty"] = liberty_path

    # Inputs
    cells = read_liberty(liberty_path)
    instances, inputs = read_netlist(paths["netlist"])
    activity = read_activity(paths["activity"])
    power, table_sums = read_power(paths["power"])
    check_power_table(instances, power, cells)

    # Clock tree and groups
    tree, loads = trace_clocks(instances, inputs, cells)
    port_density = {}
    for port in tree["ports"]:
        if activity.get(port, 0) <= 0:
            raise ReportError(f"no activity for clock port {port}")
        port_density[port] = activity[port]
    groups, group_of_gate, group_of_register = build_groups(instances, cells, tree)
    owner = buffer_owners(cells, tree, loads, group_of_gate, group_of_register)
    others = other_rows(groups, owner, power, cells)

    # Figures of each group
    rows = []
    for group in groups:
        figures = group_figures(group, instances, cells, activity, port_density, power)
        figures["total_mw"] = figures["registers_mw"] + figures["gates_mw"] + figures["buffers_mw"]
        figures["ratio"] = ratio_of(figures["clock_fraction"], figures["data_fraction"])
        figures["candidate"] = (figures["ratio"] is not None and figures["ratio"] >= args.ratio
                                and figures["total_mw"] >= args.min_power)
        rows.append((group, figures))
    rows.sort(key=lambda row: (-row[1]["total_mw"], row[0].name()))

    # Totals
    totals = {
        "table_mw": 1e3 * table_sums[0],
        "parts_mw": 1e3 * table_sums[1],
        "groups_mw": sum(figures["total_mw"] for _, figures in rows),
    }
    totals["rows_mw"] = totals["groups_mw"] + sum(row["total_mw"] for row in others)
    totals["tolerance_mw"] = 1e-6 * max(1.0, abs(totals["table_mw"]))
    counted = (sum(len(group.registers) + len(group.gates) + len(group.buffers) for group in groups)
               + sum(row["instances"] for row in others))
    if counted != len(power):
        raise ReportError(f"rows hold {counted} instances, the power table {len(power)}")
    if abs(totals["rows_mw"] - totals["table_mw"]) > totals["tolerance_mw"]:
        raise ReportError(f"rows add up to {totals['rows_mw']:.6f} mW, "
                          f"the power table to {totals['table_mw']:.6f} mW")
    if abs(totals["parts_mw"] - totals["table_mw"]) > totals["tolerance_mw"]:
        raise ReportError(f"power table parts add up to {totals['parts_mw']:.6f} mW, "
                          f"its totals to {totals['table_mw']:.6f} mW")

    report_path = pathlib.Path(args.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text(report_text(args, run, paths, liberty_source, tree, port_density, rows, others,
                                       totals, len(power)))
    tsv_path = report_path.with_suffix(".tsv")
    if tsv_path == report_path:
        tsv_path = report_path.with_name(report_path.name + ".tsv")
    tsv_path.write_text(tsv_text(rows, others))


def report_text(args, run, paths, liberty_source, tree, port_density, rows, others, totals, count):
    text = [
        "# " + "-" * 76,
        "# Clock and data activity of the register groups",
        "# " + "-" * 76,
        "",
        "generator    scripts/activity_report.py",
        f"run          {shown(run)}",
        f"netlist      {shown(paths['netlist'])}",
        f"activity     {shown(paths['activity'])}",
        f"power        {shown(paths['power'])}",
        f"liberty      {shown(paths['liberty'])} ({liberty_source})",
    ]
    for port, density in sorted(port_density.items()):
        text.append(f"clock        {port:<9} {density / 2e6:8.3f} MHz  (port density {density:.5g} /s)")
    text += [
        f"candidate    clock runs in at least {args.ratio:g} times as many cycles as the data changes, "
        f"and the group takes at least {args.min_power:g} mW",
        "",
        "Runs is the fraction of clock cycles in which the group's clock pulses: the gate output, or the",
        "register clock of an ungated group. The group's value changes in at least 'least' and at most",
        "'most' of the cycles: the most active register's fraction, and the sum over its registers, capped",
        "at runs. Ratio is runs over most, so the clock runs in at least that many times as many cycles",
        "as the value changes. Power is split into registers, clock gates, and the clock buffers and",
        "inverters that reach this group only.",
        "",
        "Groups",
        "",
    ]
    columns = ["rank", "group", "kind", "clock", "gates", "regs", "runs", "least", "most", "ratio",
               "regs_mW", "gates_mW", "bufs_mW", "total_mW", "candidate"]
    body = []
    for rank, (group, figures) in enumerate(rows, 1):
        body.append([str(rank), group.name(), group.kind, group.clock, str(len(group.gates)),
                     str(len(group.registers)), number(figures["clock_fraction"], 3),
                     number(figures["data_least"], 3), number(figures["data_fraction"], 3),
                     number(figures["ratio"], 1),
                     number(figures["registers_mw"], 3), number(figures["gates_mw"], 3),
                     number(figures["buffers_mw"], 3), number(figures["total_mw"], 3),
                     "yes" if figures["candidate"] else ""])
    text += table(body, columns, right={0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13})
    text.append("")

    nested = [group for group, _ in rows if group.kind == "nested"]
    if nested:
        text += ["Nested gates, each behind the gate of another group", ""]
        text += [f"  {group.name()}  behind  {group.outer.name()}" for group in nested]
        text.append("")

    text += ["Other rows", ""]
    other_body = [[row["label"], str(row["instances"]), number(row["cells_mw"], 3), number(row["buffers_mw"], 3),
                   number(row["total_mw"], 3)] for row in others]
    text += table(other_body, ["row", "instances", "cells_mW", "bufs_mW", "total_mW"], right={1, 2, 3, 4})
    text.append("")

    registers = sum(len(group.registers) for group, _ in rows)
    gated = sum(len(group.registers) for group, _ in rows if group.kind != "ungated")
    kinds = collections.Counter(group.kind for group, _ in rows)
    candidates = [figures["total_mw"] for _, figures in rows if figures["candidate"]]
    text += [
        "Summary",
        "",
        f"clock tree    {len(tree['buffers'])} buffers and inverters, {len(tree['gates'])} clock gates, "
        f"{len(tree['registers'])} register clock pins, {len(tree['macros'])} macro clock pins, "
        f"{tree['other_pins']} other pins",
        f"groups        {len(rows)}: {kinds['gated']} gated, {kinds['nested']} nested, {kinds['ungated']} ungated",
        f"registers     {registers}: {gated} behind clock gates, {registers - gated} ungated",
        f"candidates    {len(candidates)} groups, {sum(candidates):.3f} mW",
        "",
    ]
    width = max(len(row["label"]) for row in others)
    power_rows = [("register groups", totals["groups_mw"])] + [(row["label"], row["total_mw"]) for row in others]
    text += [f"{label:<{width}}  {value:10.3f} mW" for label, value in power_rows]
    text += [
        f"{'sum of the rows':<{width}}  {totals['rows_mw']:10.3f} mW  ({count} instances)",
        f"{'power table':<{width}}  {totals['table_mw']:10.3f} mW  ({count} instances)",
        f"rows and power table agree within {totals['tolerance_mw']:.1e} mW",
    ]
    return "\n".join(text) + "\n"


def tsv_text(rows, others):
    lines = ["\t".join(["row", "kind", "clock", "gates", "registers", "instances", "clock_fraction",
                        "data_least", "data_most", "ratio", "registers_mw", "gates_mw", "buffers_mw", "cells_mw", "total_mw",
                        "candidate", "behind", "enable_net"])]
    for group, figures in rows:
        lines.append("\t".join([
            group.name(), group.kind, group.clock, str(len(group.gates)), str(len(group.registers)),
            str(len(group.registers) + len(group.gates) + len(group.buffers)),
            number(figures["clock_fraction"], 6), number(figures["data_least"], 6),
            number(figures["data_fraction"], 6), number(figures["ratio"], 4),
            number(figures["registers_mw"], 6), number(figures["gates_mw"], 6), number(figures["buffers_mw"], 6),
            "", number(figures["total_mw"], 6), "yes" if figures["candidate"] else "no",
            group.outer.name() if group.outer else "", group.enable]))
    for row in others:
        lines.append("\t".join([row["label"], "other", "", "", "", str(row["instances"]), "", "", "", "", "", "",
                                number(row["buffers_mw"], 6), number(row["cells_mw"], 6),
                                number(row["total_mw"], 6), "", "", ""]))
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"activity_report: {error}")
