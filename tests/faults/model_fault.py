#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_fault.py  Bad copy of a Liberty timing model
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("model_fault: unbalanced braces")


def shifted(group, delay):
    def shift_row(match):
        numbers = [f"{float(value) + delay:.5f}" for value in match.group(1).split(",")]
        return '"%s"' % ",".join(numbers)

    def shift_values(match):
        return re.sub(r'"([^"]*)"', shift_row, match.group(0))

    def shift_table(match):
        return re.sub(r"values\([^)]*\)", shift_values, match.group(0))

    pattern = r"(%s)\s*\([^)]*\)\s*\{[^}]*\}" % "|".join(TABLES)
    return re.sub(pattern, shift_table, group)


def pin_span(text, pin, source):
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit(f"model_fault: no pin {pin} in {source}")
    start = match.end() - 1
    return start, block_end(text, start)


def timing_groups(body):
    """(start, end, group) of every timing group in a pin's body"""
    position = 0
    for timing in re.finditer(r"\n[ \t]*timing\(\)\s*\{", body):
        start = timing.start()
        if start < position:
            continue
        end = block_end(body, timing.end() - 1)
        yield start, end, body[start:end]
        position = end


def is_arc(group, arc):
    return re.search(r"timing_type : %s;" % re.escape(arc), group) is not None


def main():
    parser = argparse.ArgumentParser(description="Removes, shifts or restores the arcs of one pin of a model.")
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", required=True, help="timing_type, such as rising_edge or setup_rising")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--remove", action="store_true")
    action.add_argument("--shift", action="store_true")
    action.add_argument("--restore", metavar="WRITTEN", help="takes the pin's arcs of this type from another model")
    parser.add_argument("--by", type=float, default=1.0, help="shift in the model's time unit")
    arguments = parser.parse_args()

    with open(arguments.model) as model:
        text = model.read()
    pin_start, pin_end = pin_span(text, arguments.pin, arguments.model)
    body = text[pin_start:pin_end]

    # Arcs of the type leave the pin, and the other model's arcs of that type
    # go in before the pin's closing brace
    if arguments.restore:
        with open(arguments.restore) as written:
            other = written.read()
        other_start, other_end = pin_span(other, arguments.pin, arguments.restore)
        restored = [group for _, _, group in timing_groups(other[other_start:other_end]) if is_arc(group, arguments.arc)]
        if not restored:
            sys.exit(f"model_fault: pin {arguments.pin} has no {arguments.arc} arc in {arguments.restore}")
        pieces = []
        position = 0
        for start, end, group in timing_groups(body):
            if is_arc(group, arguments.arc):
                pieces.append(body[position:start])
                position = end
        closing = body.rindex("}")
        closing = body.rindex("\n", 0, closing)
        pieces.append(body[position:closing])
        pieces.extend(restored)
        pieces.append(body[closing:])
        changed = len(restored)
    else:
        pieces = []
        changed = 0
        position = 0
        for start, end, group in timing_groups(body):
            pieces.append(body[position:start])
            if is_arc(group, arguments.arc):
                changed += 1
                if arguments.shift:
                    pieces.append(shifted(group, arguments.by))
            else:
                pieces.append(group)
            position = end
        pieces.append(body[position:])
        if changed == 0:
            sys.exit(f"model_fault: pin {arguments.pin} has no {arguments.arc} arc")

    faulty = text[:pin_start] + "".join(pieces) + text[pin_end:]
    if faulty == text:
        sys.exit("model_fault: the model did not change")
    with open(arguments.output, "w") as output:
        output.write(faulty)
    if arguments.restore:
        action = f"restored from {arguments.restore}"
    elif arguments.remove:
        action = "removed"
    else:
        action = f"shifted by {arguments.by}"
    print(f"model_fault: {changed} {arguments.arc} arc(s) of {arguments.pin} {action} in {arguments.output}")


if __name__ == "__main__":
    main()
