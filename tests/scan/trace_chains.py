#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py  Scan chains traced through a flat netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.primitives = []

    def repeater_inversion(self):
        """None unless the cell is a buffer or an inverter, else 1 for an inverter."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        if not self.primitives or any(kind not in ("buf", "not") for kind in self.primitives):
            return None
        return self.primitives.count("not") % 2


def read_models(paths):
    cells = {}
    for path in paths:
        tokens = tokens_of(open(path).read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            cell = Cell(tokens[position + 1])
            position += 2
            while tokens[position] != "endmodule":
                word = tokens[position]
                if word in ("input", "output"):
                    position += 1
                    names = []
                    while tokens[position] != ";":
                        token = tokens[position]
                        if token == "[":
                            position = tokens.index("]", position)
                        elif SIMPLE_NAME.match(token) and token not in ("wire", "reg"):
                            names.append(token)
                        position += 1
                    (cell.inputs if word == "input" else cell.outputs).update(names)
                elif word in ("buf", "not", "and", "or", "nand", "nor", "xor", "xnor") \
                        and tokens[position + 1] == "(":
                    cell.primitives.append(word)
                elif word.startswith("ihp_") and tokens[position + 1] == "(":
                    cell.primitives.append(word)
                position += 1
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.instances = {}
        self.parent = {}
        self.ports = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def parse_expression(tokens, position):
    """Returns the bit nets of one connection and the position after it."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            nets.extend(part)
        return nets, position + 1
    if "'" in token or token.isdigit():
        return [None], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:close]) + "]"
        position = close + 1
    return [name], position


def read_netlist(path, top, cells):
    tokens = tokens_of(open(path).read())
    netlist = Netlist()
    modules = [tokens[index + 1] for index, token in enumerate(tokens) if token == "module"]
    if modules != [top]:
        raise TraceError(f"{path}: modules {modules}, wanted one flat module {top}")

    position = tokens.index(";", tokens.index("module")) + 1
    while tokens[position] != "endmodule":
        word = tokens[position]

        if word in DECLARATIONS:
            end = tokens.index(";", position)
            if word in ("input", "output", "inout"):
                bounds = None
                for index in range(position + 1, end):
                    if tokens[index] == "[":
                        bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                    elif SIMPLE_NAME.match(tokens[index]) or tokens[index].startswith("\\"):
                        name = net_name(tokens[index])
                        if bounds is None:
                            netlist.ports.add(name)
                        else:
                            low, high = sorted(bounds)
                            netlist.ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            position = end + 1
            continue

        if word == "assign":
            left, cursor = parse_expression(tokens, position + 1)
            if tokens[cursor] != "=":
                raise TraceError(f"{path}: assignment to {left} not understood")
            right, cursor = parse_expression(tokens, cursor + 1)
            if len(left) != len(right):
                raise TraceError(f"{path}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    netlist.join(target, source)
            position = cursor + 1
            continue

        # Cell instance
        cell_name = word
        if cell_name not in cells:
            raise TraceError(f"{path}: no model of cell {cell_name}")
        instance = net_name(tokens[position + 1])
        cursor = position + 2
        if tokens[cursor] != "(":
            raise TraceError(f"{path}: instance {instance} of {cell_name} not understood")
        cursor += 1
        pins = {}
        while tokens[cursor] != ")":
            if tokens[cursor] == ",":
                cursor += 1
                continue
            if tokens[cursor] != "." or tokens[cursor + 2] != "(":
                raise TraceError(f"{path}: connection of {instance} not understood")
            pin = tokens[cursor + 1]
            cursor += 3
            if tokens[cursor] == ")":
                nets = []
            else:
                nets, cursor = parse_expression(tokens, cursor)
            if tokens[cursor] != ")":
                raise TraceError(f"{path}: connection {instance}.{pin} not understood")
            pins[pin] = nets
            cursor += 1
        if tokens[cursor + 1] != ";":
            raise TraceError(f"{path}: instance {instance} not closed")
        netlist.instances[instance] = (cells[cell_name], pins)
        position = cursor + 2
    return netlist


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connectivity(netlist):
    drivers = {}
    loads = {}
    for instance, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if len(nets) != 1 or nets[0] is None:
                continue
            net = netlist.find(nets[0])
            if pin in cell.outputs:
                drivers.setdefault(net, []).append((instance, pin))
            elif pin in cell.inputs:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads


def single_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin, [])
    if len(nets) != 1 or nets[0] is None:
        return None
    return netlist.find(nets[0])


def clock_root(netlist, drivers, instance, port_roots):
    """Walks a flop's clock back through clock gates and repeaters to a port."""
    net = single_net(netlist, instance, "CLK")
    for _ in range(64):
        if net is None:
            return None
        if net in port_roots:
            return port_roots[net]
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None
        source, _ = sources[0]
        cell = netlist.instances[source][0]
        if "CLK" in cell.inputs:
            net = single_net(netlist, source, "CLK")
        elif cell.repeater_inversion() is not None:
            net = single_net(netlist, source, next(iter(cell.inputs)))
        else:
            return None
    return None


def reach(netlist, loads, start, parity):
    """Scan data pins and nets reached from a net, through repeaters."""
    scan_loads = []
    nets = []
    pending = [(start, parity)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            raise TraceError(f"repeaters loop through net {net}")
        seen.add(net)
        nets.append((net, inverted))
        for instance, pin in loads.get(net, []):
            cell = netlist.instances[instance][0]
            if pin == "SCD":
                scan_loads.append((instance, inverted))
                continue
            inversion = cell.repeater_inversion()
            if inversion is not None:
                output = single_net(netlist, instance, next(iter(cell.outputs)))
                if output is not None:
                    pending.append((output, inverted ^ inversion))
    return scan_loads, nets


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def read_used(path, netlist, spare_prefix):
    """Spare cells that a change in metal took, one a line with free text after the name."""
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name = next((key for key in (words[0], "\\" + words[0]) if key in netlist.instances), None)
            if name is None:
                raise TraceError(f"{path}:{number}: used spare {words[0]} is not in the netlist")
            if not name.lstrip("\\").startswith(spare_prefix):
                raise TraceError(f"{path}:{number}: used spare {words[0]} is no spare cell")
            used.add(name)
    return used


def trace(netlist, chains, scan_in, scan_out, spare_prefix, used=None):
    drivers, loads = connectivity(netlist)
    out_ports = {}
    for chain in range(chains):
        port = f"{scan_out}[{chain}]"
        if port not in netlist.ports:
            raise TraceError(f"no port {port}")
        out_ports.setdefault(netlist.find(port), []).append(chain)

    # Spare flops have their clock tied low and belong to no chain. Used
    # ones are traced like any flop, and may also stay off the chains.
    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if {"SCD", "SCE", "CLK"} <= cell.inputs}
    used_flops = scan_flops & (used or set())
    spares = {name for name in scan_flops if name.startswith(spare_prefix)} - used_flops
    scan_flops -= spares
    print(f"trace_chains: {len(spares)} spare flops skipped")
    chained = set()
    results = []
    for chain in range(chains):
        port = f"{scan_in}[{chain}]"
        if port not in netlist.ports:
            raise TraceError(f"no port {port}")
        frontier = [(netlist.find(port), 0)]
        flops = []
        while True:
            scan_loads = []
            ends = set()
            for net, inverted in frontier:
                found, nets = reach(netlist, loads, net, inverted)
                scan_loads.extend(found)
                for reached, parity in nets:
                    for index in out_ports.get(reached, []):
                        ends.add((index, parity))
            where = f"chain {chain} after {len(flops)} flops"
            if len({index for index, _ in ends}) > 1 or any(index != chain for index, _ in ends):
                raise TraceError(f"{where}: reaches scan outputs {sorted(ends)}")
            if scan_loads and ends:
                raise TraceError(f"{where}: {scan_out}[{chain}] taps the chain, which goes on "
                                 f"to {scan_loads[0][0]}")
            if ends and not flops:
                raise TraceError(f"chain {chain}: {port} reaches {scan_out}[{chain}] through no flop")
            if ends:
                output_inverted = ends.pop()[1]
                break
            if len(scan_loads) != 1:
                names = ", ".join(name for name, _ in scan_loads[:3])
                raise TraceError(f"{where}: {len(scan_loads)} scan data pins follow "
                                 f"{flops[-1][0] if flops else port}" + (f" ({names})" if names else ""))
            flop, inverted = scan_loads[0]
            if flop in spares:
                raise TraceError(f"{where}: spare flop {flop} is on the chain")
            if flop in chained:
                raise TraceError(f"{where}: {flop} is already on a chain")
            chained.add(flop)
            flops.append((flop, inverted))

            cell = netlist.instances[flop][0]
            frontier = []
            for pin, inversion in (("Q", 0), ("Q_N", 1)):
                net = single_net(netlist, flop, pin) if pin in cell.outputs else None
                if net is not None:
                    frontier.append((net, inverted ^ inversion))
            if not frontier:
                raise TraceError(f"{where}: {flop} drives nothing")
        results.append((flops, output_inverted))

    if used is not None:
        print(f"trace_chains: {len(used_flops)} used spare flops traced, "
              f"{len(used_flops & chained)} of them on a chain")
    unchained = sorted(scan_flops - chained - used_flops)
    if unchained:
        raise TraceError(f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}")
    return results, drivers


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def bit_vector(width, bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= int(bit) << position
    return f"{width}'h{value:x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="tnr")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--sync-stage", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--clock-to-output", type=float, default=0.2)
    parser.add_argument("--used", default=os.environ.get("SCAN_USED_SPARES") or None,
                        help="list of used spare cells, by default from SCAN_USED_SPARES")
    options = parser.parse_args()

    try:
        cells = read_models(options.models)
        netlist = read_netlist(options.netlist, options.top, cells)
        used = read_used(options.used, netlist, options.spare_prefix) if options.used else None
        results, drivers = trace(netlist, options.chains, options.scan_in, options.scan_out,
                                  options.spare_prefix, used)

        port_roots = {netlist.find(clock): clock for clock in options.clocks}
        chain_clocks = []
        for chain, (flops, _) in enumerate(results):
            clocks = {clock_root(netlist, drivers, flop, port_roots) for flop, _ in flops}
            if len(clocks) != 1 or None in clocks:
                raise TraceError(f"chain {chain}: flops on clocks {sorted(map(str, clocks))}")
            chain_clocks.append(clocks.pop())

        sync_count = sum(fnmatch.fnmatchcase(flop, options.sync_stage)
                         for flops, _ in results for flop, _ in flops)
        if sync_count == 0:
            raise TraceError(f"no chain holds a flop named {options.sync_stage}")
    except (TraceError, OSError, ValueError, IndexError) as error:
        sys.exit(f"trace_chains: {error}")

    longest = max(len(flops) for flops, _ in results)
    lengths = [len(flops) for flops, _ in results]
    inverted = [[bit for _, bit in flops] for flops, _ in results]
    sync = [[fnmatch.fnmatchcase(flop, options.sync_stage) for flop, _ in flops]
            for flops, _ in results]

    def array(items):
        return "'{" + ", ".join(items) + "}"

    with open(options.include, "w") as include:
        include.write(f"localparam int CHAINS  = {options.chains};\n")
        include.write(f"localparam int LONGEST = {longest};\n\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = "
                      f"{array(str(length) for length in lengths)};\n")
        include.write("localparam int CHAIN_CLOCK [CHAINS] = "
                      f"{array(str(options.clocks.index(clock)) for clock in chain_clocks)};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = "
                      f"{array(str(int(out)) for _, out in results)};\n\n")
        include.write("localparam bit [LONGEST-1:0] FLOP_INVERTED [CHAINS] = '{\n  "
                      + ",\n  ".join(bit_vector(longest, bits) for bits in inverted) + "};\n")
        include.write("localparam bit [LONGEST-1:0] SYNC_STAGE [CHAINS] = '{\n  "
                      + ",\n  ".join(bit_vector(longest, bits) for bits in sync) + "};\n")

    # Clock-to-output delays of the scan flops
    flop_cells = sorted({netlist.instances[flop][0].name for flops, _ in results for flop, _ in flops})
    delay = f"({options.clock_to_output}) ({options.clock_to_output})"
    with open(options.sdf, "w") as sdf:
        sdf.write(f'(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "{options.top}")\n  (TIMESCALE 1ns)\n')
        for name in flop_cells:
            paths = " ".join(f"(IOPATH (posedge CLK) {pin} {delay})"
                             for pin in ("Q", "Q_N") if pin in cells[name].outputs)
            sdf.write(f'  (CELL (CELLTYPE "{name}") (INSTANCE *)\n    (DELAY (ABSOLUTE {paths})))\n')
        sdf.write(")\n")

    with open(options.report, "w") as report:
        for chain, (flops, out) in enumerate(results):
            line = (f"chain {chain}: {chain_clocks[chain]}, {len(flops)} flops, "
                    f"{sum(bit for _, bit in flops)} inverted, output inverted {out}")
            print(line)
            report.write(line + "\n")
            for position, (flop, bit) in enumerate(flops):
                marker = "  sync" if sync[chain][position] else ""
                report.write(f"  {position:4d} {flop}{marker}\n")
                if marker:
                    print(f"  position {position}: {flop}")


if __name__ == "__main__":
    main()
