#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# draw_change.py  Picture of the release 1.3.1 branches
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))

from draw_floorplan import Canvas  # noqa: E402
from layout_db import Def, LayoutError, Lef, fail  # noqa: E402

PALETTE = [(255, 255, 255), (205, 205, 205), (240, 200, 40), (60, 90, 200), (220, 30, 30), (0, 0, 0)]
WHITE, CELL, SPARE, OLD, NEW, TEXT = PALETTE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--branches', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--group', default='spare_27')
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--width', type=int, default=1000)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        lef = Lef()
        for path in options.lef:
            lef.read(path)
        layout = Def(options.def_file, lef)

        # New elements of each net, as the change stage wrote them
        branches = {}
        name = None
        with open(options.branches) as handle:
            for line in handle:
                if not line.startswith(' '):
                    words = line.split()
                    name = words[0] if len(words) == 1 or words[1] == 'trimmed' else None
                    if name:
                        branches[name] = []
                elif name:
                    branches[name].append(line.strip())
        if not branches:
            raise LayoutError(f'no branches in {options.branches}')

        x0, y0, x1, y1 = (round(value * 1000) for value in options.area)
        scale = options.width / (x1 - x0)
        height = round((y1 - y0) * scale)
        canvas = Canvas(options.width, height, PALETTE)
        canvas.fill(0, 0, options.width, height, WHITE)

        def box(rect):
            return (round((rect[0] - x0) * scale), height - round((rect[3] - y0) * scale),
                    max(round((rect[2] - x0) * scale), round((rect[0] - x0) * scale) + 1),
                    max(height - round((rect[1] - y0) * scale), height - round((rect[3] - y0) * scale) + 1))

        for inst, (master, x, y, _, _) in layout.components.items():
            size = lef.macros.get(master, {}).get('size')
            if not size or x > x1 or y > y1 or x + size[0] < x0 or y + size[1] < y0:
                continue
            rect = box((x, y, x + size[0], y + size[1]))
            if inst.startswith(options.group + '_'):
                canvas.fill(*rect, SPARE)
            canvas.frame(*rect, CELL)

        # Old wiring of the nets that gained a branch, then the branches
        drawn = 0
        for name, elements in branches.items():
            net = layout.nets.get(name)
            if net is None:
                raise LayoutError(f'net {name} of the branches is not in {options.def_file}')
            new = set(elements)
            for element in net.routes:
                colour = NEW if element in new else OLD
                for layer, rect in layout.element_shapes(element):
                    if layer.startswith('Metal'):
                        canvas.fill(*box(rect), colour)
                        drawn += colour == NEW
        if drawn == 0:
            raise LayoutError('no branch shape in the picture')
        canvas.text(8, 8, 'SPARE GROUP (YELLOW), OLD WIRING OF TAPPED NETS (BLUE), BRANCHES (RED)', TEXT, 2)
        canvas.png(options.out)
        print(f'draw_change: {drawn} branch shapes of {len(branches)} nets drawn in {options.out}')
    except LayoutError as error:
        fail(str(error))


if __name__ == '__main__':
    main()
