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
            selects = []
            for name, (cell, pins) in sorted(netlist.instances.items()):
                nets = {pin: connected[0] for pin, connected in pins.items() if len(connected) == 1}
                if "test_mode" in nets.values() and any(
                        net and fnmatch.fnmatchcase(net, "*core_reset_sync*") for net in nets.values()):
                    selects += [(name, pin) for pin, net in nets.items() if net == "test_mode"]
            if len(selects) != 1:
                raise trace_chains.TraceError(f"{len(selects)} core reset bypass selects found")
            name, pin = selects[0]
            text, old = rewire(text, name, pin, "1'b0")
            changes = [f"{name}.{pin} from {old} to 1'b0"]

        elif options.fault == "gate":
            gate = None
            for flop, _ in chains[4][0][len(chains[4][0]) // 2:]:
                sources = drivers.get(trace_chains.single_net(netlist, flop, "CLK"), [])
                if sources and "GATE" in netlist.instances[sources[0][0]][0].inputs:
                    gate = sources[0][0]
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
