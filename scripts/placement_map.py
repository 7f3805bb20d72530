#!/usr/bin/env python3
"""Draw a placed DEF's standard cells coloured by RTL unit, over the block outlines."""

import argparse
import collections
import re
import sys

import numpy

from congestion_map import read_def, write_png

COLOURS = [(230, 60, 60), (60, 200, 60), (70, 120, 255), (240, 200, 40), (220, 80, 220), (40, 210, 210),
           (255, 140, 0), (160, 110, 60), (150, 150, 255), (120, 240, 140), (255, 120, 160), (200, 200, 200)]


def unit(name):
    name = name.replace('\\', '')
    if name.startswith('u_'):
        return name.split('.')[0].split('/')[0]
    match = re.match(r'[A-Za-z]+', name)
    return 'top' if not match else {'rebuffer': 'repair', 'split': 'repair', 'load': 'repair', 'max': 'repair',
                                    'fanout': 'repair', 'wire': 'repair', 'hold': 'hold', 'clkbuf': 'clock',
                                    'clkload': 'clock', 'spare': 'spare', 'plan': 'planned'}.get(match.group(0).split('_')[0], 'top')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of the blocks to outline')
    parser.add_argument('--cell-lef', required=True, help='standard-cell LEF, for cell sizes')
    parser.add_argument('--image', required=True)
    parser.add_argument('--scale', type=float, default=0.4, help='pixels per um')
    parser.add_argument('--units', type=int, default=11, help='units drawn in their own colour, largest first')
    args = parser.parse_args()

    sizes = {}
    macro = None
    for line in open(args.cell_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == 'MACRO':
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == 'SIZE':
            sizes[macro] = (float(words[1]), float(words[3]))
    die, blocks = read_def(args.def_path, args.lef)
    text = open(args.def_path).read()
    dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    for match in re.finditer(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', components):
        name, master, x, y = match.groups()
        if master not in sizes or 'fill' in master or 'tap' in master.lower():
            continue
        cells.append((unit(name), float(x) / dbu, float(y) / dbu, sizes[master][0] * sizes[master][1]))
    if not cells:
        sys.exit(f'placement_map: no placed standard cells in {args.def_path}')

    area = collections.Counter()
    for name, _, _, cell_area in cells:
        area[name] += cell_area
    drawn = [name for name, _ in area.most_common(args.units)]
    colour = {name: COLOURS[index % len(COLOURS)] for index, name in enumerate(drawn)}

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for name, x, y, _ in cells:
        column, row = min(int(x * args.scale), width - 1), min(int(y * args.scale), height - 1)
        image[row, column] = colour.get(name, (90, 90, 90))
    for name, x, y, block_width, block_height in blocks:
        column0, column1 = int(x * args.scale), min(int((x + block_width) * args.scale), width - 1)
        row0, row1 = int(y * args.scale), min(int((y + block_height) * args.scale), height - 1)
        image[row0:row1 + 1, column0] = image[row0:row1 + 1, column1] = (255, 255, 255)
        image[row0, column0:column1 + 1] = image[row1, column0:column1 + 1] = (255, 255, 255)
    write_png(args.image, image[::-1].copy())
    for name in drawn:
        print(f'placement_map: {name:20s} {area[name]:10.0f} um2  colour {colour[name]}')
    print(f'placement_map: others in grey, {sum(area.values()) - sum(area[name] for name in drawn):.0f} um2')


if __name__ == '__main__':
    main()
