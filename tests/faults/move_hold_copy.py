#!/usr/bin/env python3
# deliberate test bug: moves one hold copy into another region of a DEF
# ----------------------------------------------------------------------------
# move_hold_copy.py  Hold copy moved into a foreign region
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Moves one hold copy of a DEF, in place, onto an SRAM of another region.")
    parser.add_argument("def_file")
    parser.add_argument("--copy", default="hold_fwd_q")
    parser.add_argument("--onto", default=r"g_ltr_sram\[1\].u_sram.u_macro", help="instance whose corner receives the copy")
    parser.add_argument("--inset", type=float, default=10.0, help="microns inside the instance's corner")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        text = stream.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"move_hold_copy: no units in {arguments.def_file}")
    inset = round(arguments.inset * int(units.group(1)))

    target = re.search(r"^\s*- %s \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(arguments.onto), text, re.M)
    if not target:
        sys.exit(f"move_hold_copy: no placed {arguments.onto} in {arguments.def_file}")
    x = int(target.group(1)) + inset
    y = int(target.group(2)) + inset

    pattern = r"^(\s*- u_hold_ctrl\.%s\S* \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))" % re.escape(arguments.copy)
    copies = list(re.finditer(pattern, text, re.M))
    if len(copies) != 1:
        sys.exit(f"move_hold_copy: {len(copies)} placed components match u_hold_ctrl.{arguments.copy}, wanted 1")
    match = copies[0]
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]

    temporary = arguments.def_file + ".moving"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.def_file)
    print(f"move_hold_copy: u_hold_ctrl.{arguments.copy} from ({match.group(2)} {match.group(3)}) to ({x} {y}) on {arguments.onto}")


if __name__ == "__main__":
    main()
