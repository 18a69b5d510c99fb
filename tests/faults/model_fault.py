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


def main():
    parser = argparse.ArgumentParser(description="Removes or shifts the arcs of one pin of a model.")
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", required=True, help="timing_type, such as rising_edge or setup_rising")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--remove", action="store_true")
    action.add_argument("--shift", action="store_true")
    parser.add_argument("--by", type=float, default=1.0, help="shift in the model's time unit")
    arguments = parser.parse_args()

    with open(arguments.model) as model:
        text = model.read()

    pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        sys.exit(f"model_fault: no pin {arguments.pin} in {arguments.model}")
    pin_start = pin.end() - 1
    pin_end = block_end(text, pin_start)
    body = text[pin_start:pin_end]

    pieces = []
    changed = 0
    position = 0
    for timing in re.finditer(r"\n[ \t]*timing\(\)\s*\{", body):
        start = timing.start()
        if start < position:
            continue
        end = block_end(body, timing.end() - 1)
        group = body[start:end]
        pieces.append(body[position:start])
        if re.search(r"timing_type : %s;" % re.escape(arguments.arc), group):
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
    action = "removed" if arguments.remove else f"shifted by {arguments.by}"
    print(f"model_fault: {changed} {arguments.arc} arc(s) of {arguments.pin} {action} in {arguments.output}")


if __name__ == "__main__":
    main()
