#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inject_fault.py  Netlist copy with one scan fault
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

import trace_chains

FAULTS = {
    "cut":     "scan data pin of a flop in the middle of chain 3 left open",
    "cross":   "scan data pins of two flops in chains 2 and 5 exchanged",
    "bypass":  "test mode select of the core reset bypass tied low",
    "gate":    "test enable of a clock gate on chain 4 tied low",
    "unknown": "reset pin of a flop in the middle of chain 7 left open",
}


def statement_span(text, instance):
    """Start and end of one instance statement in the netlist text."""
    match = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise trace_chains.TraceError(f"instance {instance} not found in the text")
    end = match.end()
    depth = 1
    for piece in trace_chains.TOKEN.finditer(text, end):
        if piece.group() == "(":
            depth += 1
        elif piece.group() == ")":
            depth -= 1
            if depth == 0:
                return match.start(), piece.end()
    raise trace_chains.TraceError(f"instance {instance} not closed")


def rewire(text, instance, pin, expression):
    """Returns the text with one pin of an instance connected anew, and the old connection."""
    start, end = statement_span(text, instance)
    statement = text[start:end]
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    if not match:
        raise trace_chains.TraceError(f"{instance} has no pin {pin}")
    depth = 1
    for piece in trace_chains.TOKEN.finditer(statement, match.end()):
        if piece.group() == "(":
            depth += 1
        elif piece.group() == ")":
            depth -= 1
            if depth == 0:
                old = statement[match.end():piece.start()].strip()
                if expression.startswith("\\"):
                    expression += " "
                statement = statement[:match.end()] + expression + statement[piece.start():]
                return text[:start] + statement + text[end:], old
    raise trace_chains.TraceError(f"pin {pin} of {instance} not closed")


def names_matching(netlist, pattern):
    nets = set(netlist.parent)
    for _, pins in netlist.instances.values():
        nets.update(connected[0] for connected in pins.values()
                    if len(connected) == 1 and connected[0] is not None)
    return {netlist.find(net) for net in nets if fnmatch.fnmatchcase(net, pattern)}


def clock_source(netlist, drivers, flop):
    """The first cell behind a flop's clock pin that is not a clock tree repeater."""
    net = trace_chains.single_net(netlist, flop, "CLK")
    for _ in range(64):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None
        source = sources[0][0]
        cell = netlist.instances[source][0]
        if cell.repeater_inversion() is None:
            return source
        net = trace_chains.single_net(netlist, source, next(iter(cell.inputs)))
    return None


def middle(chains, chain):
    flops = chains[chain][0]
    return flops[len(flops) // 2][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="tnr")
    parser.add_argument("--chains", type=int, required=True)
    options = parser.parse_args()

    try:
        cells = trace_chains.read_models(options.models)
        netlist = trace_chains.read_netlist(options.netlist, options.top, cells)
        chains, drivers = trace_chains.trace(netlist, options.chains, "scan_in", "scan_out")
        text = open(options.netlist).read()

        if options.fault == "cut":
            flop = middle(chains, 3)
            text, old = rewire(text, flop, "SCD", "")
            changes = [f"{flop}.SCD from {old} to open"]

        elif options.fault == "cross":
            first, second = middle(chains, 2), middle(chains, 5)
            text, first_net = rewire(text, first, "SCD", "TEMPORARY")
            text, second_net = rewire(text, second, "SCD", first_net)
            text, _ = rewire(text, first, "SCD", second_net)
            changes = [f"{first}.SCD to {second_net}", f"{second}.SCD to {first_net}"]

        elif options.fault == "bypass":
            # Repair buffers test_mode and the synchronizer outputs, so both
            # are followed through repeaters to the select
            loads = trace_chains.connectivity(netlist)[1]
            _, mode_nets = trace_chains.reach(netlist, loads, netlist.find("test_mode"), 0)
            mode_parity = dict(mode_nets)
            sync_nets = set()
            for net in names_matching(netlist, "*core_reset_sync*"):
                sync_nets.update(reached for reached, _ in
                                 trace_chains.reach(netlist, loads, net, 0)[1])
            selects = []
            for name, (cell, pins) in sorted(netlist.instances.items()):
                if cell.repeater_inversion() is not None:
                    continue
                nets = {pin: netlist.find(connected[0]) for pin, connected in pins.items()
                        if len(connected) == 1 and connected[0] is not None}
                if any(net in sync_nets for net in nets.values()):
                    selects += [(name, pin, mode_parity[net]) for pin, net in nets.items()
                                if net in mode_parity and pin in cell.inputs]
            if len(selects) != 1:
                raise trace_chains.TraceError(f"{len(selects)} core reset bypass selects found")
            name, pin, inverted = selects[0]
            value = "1'b1" if inverted else "1'b0"
            text, old = rewire(text, name, pin, value)
            changes = [f"{name}.{pin} from {old} to {value}"]

        elif options.fault == "gate":
            gate = None
            for flop, _ in chains[4][0][len(chains[4][0]) // 2:]:
                source = clock_source(netlist, drivers, flop)
                if source is not None and "GATE" in netlist.instances[source][0].inputs:
                    gate = source
                    break
            if gate is None:
                raise trace_chains.TraceError("no clock gate drives the second half of chain 4")
            text, old = rewire(text, gate, "SCE", "1'b0")
            changes = [f"{gate}.SCE from {old} to 1'b0, which clocks {flop}"]

        else:
            flop = middle(chains, 7)
            text, old = rewire(text, flop, "RESET_B", "")
            changes = [f"{flop}.RESET_B from {old} to open"]

        open(options.output, "w").write(text)
    except (trace_chains.TraceError, OSError) as error:
        sys.exit(f"inject_fault: {error}")

    print(f"fault {options.fault}: {FAULTS[options.fault]}")
    for change in changes:
        print(f"  {change}")


if __name__ == "__main__":
    main()
