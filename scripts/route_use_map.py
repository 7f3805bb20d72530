#!/usr/bin/env python3
"""Draw the track use of each gcell of a global route from its route guides.

A guide box that runs over several gcells on a layer takes one track of every gcell edge that it
crosses in the layer's direction. Each edge's capacity is its tracks (the gcell's side over the
layer's pitch) less the global route's reserve on that layer, and none where a placed block
covers the gcell's centre and obstructs the layer. The supply straps and via stacks are not counted, so the router's own figures
run higher. The picture shows, for each gcell, the larger of its horizontal and vertical use, from
black (unused) through red to yellow (100 % and more).
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

from congestion_map import read_def, write_png


def read_obstructions(lefs):
    layers = {}
    for lef in lefs:
        macro = None
        in_obs = False
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) > 1:
                macro = words[1]
                layers.setdefault(macro, set())
            elif macro and words[0] == 'OBS':
                in_obs = True
            elif macro and in_obs and words[0] == 'LAYER' and len(words) > 1:
                layers[macro].add(words[1])
            elif macro and in_obs and words[0] == 'END' and len(words) == 1:
                in_obs = False
    return layers


def read_masters(path):
    text = open(path).read()
    components = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    return dict(re.findall(r'- (\S+) (\S+)', components))


def read_guides(path, units):
    guides = defaultdict(set)
    net = None
    count = 0
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0] in ('(', ')'):
            continue
        if len(words) == 1:
            net = words[0]
            continue
        if len(words) != 5 or net is None:
            sys.exit(f'route_use_map: {path}:{number}: unreadable line')
        try:
            box = tuple(int(value) / units for value in words[:4])
        except ValueError:
            sys.exit(f'route_use_map: {path}:{number}: unreadable line')
        guides[net].add(box + (words[4],))
        count += 1
    if not count:
        sys.exit(f'route_use_map: no guides in {path}')
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--guides', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of the placed blocks')
    parser.add_argument('--layer', nargs='+', required=True,
                        help='NAME:H|V:PITCH for every routing layer of the guides')
    parser.add_argument('--reserves', nargs='+', required=True,
                        help="the route's hooks with set_global_routing_layer_adjustment, in the order they run")
    parser.add_argument('--gcell', type=float, required=True, help='gcell side in um')
    parser.add_argument('--image', required=True)
    parser.add_argument('--title', default='')
    parser.add_argument('--scale', type=float, default=0.25, help='pixels per um')
    args = parser.parse_args()

    reserves = {}
    for path in args.reserves:
        for line in open(path):
            match = re.match(r'\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)\s*$', line)
            if match:
                reserves[match.group(1)] = float(match.group(2))
    layers = {}
    for entry in args.layer:
        try:
            name, direction, pitch = entry.split(':')
            layers[name] = (direction, float(pitch), reserves[name])
        except ValueError:
            sys.exit(f'route_use_map: --layer {entry}: expected NAME:H|V:PITCH')
        except KeyError:
            sys.exit(f'route_use_map: --layer {entry}: no reserve for it in {args.reserves}')
        if direction not in ('H', 'V'):
            sys.exit(f'route_use_map: --layer {entry}: direction must be H or V')

    text = open(args.def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die, blocks = read_def(args.def_path, args.lef)
    masters = read_masters(args.def_path)
    obstructions = read_obstructions(args.lef)
    columns = int(numpy.ceil((die[2] - die[0]) / args.gcell))
    rows = int(numpy.ceil((die[3] - die[1]) / args.gcell))

    # capacity of each gcell's edges, layer by layer
    capacity = {}
    for name, (direction, pitch, reserve) in layers.items():
        grid = numpy.full((rows, columns), numpy.floor(args.gcell / pitch) * (1.0 - reserve))
        for block, x, y, width, height in blocks:
            if name in obstructions.get(masters.get(block), set()):
                # gcells whose centres the block covers
                column0, column1 = int(round((x - die[0]) / args.gcell)), int(round((x + width - die[0]) / args.gcell))
                row0, row1 = int(round((y - die[1]) / args.gcell)), int(round((y + height - die[1]) / args.gcell))
                grid[row0:row1, column0:column1] = 0.0
        capacity[name] = grid

    # tracks used across each gcell edge, each net once an edge
    usage = {name: numpy.zeros((rows, columns)) for name in layers}
    unknown = set()
    for net, boxes in read_guides(args.guides, units).items():
        edges = set()
        for x0, y0, x1, y1, layer in boxes:
            if layer not in layers:
                unknown.add(layer)
                continue
            column0, column1 = int(round((x0 - die[0]) / args.gcell)), int(round((x1 - die[0]) / args.gcell))
            row0, row1 = int(round((y0 - die[1]) / args.gcell)), int(round((y1 - die[1]) / args.gcell))
            if layers[layer][0] == 'H':
                for column in range(column0, column1 - 1):
                    for row in range(row0, row1):
                        edges.add((layer, row, column))
            else:
                for row in range(row0, row1 - 1):
                    for column in range(column0, column1):
                        edges.add((layer, row, column))
        for layer, row, column in edges:
            usage[layer][row, column] += 1
    unknown -= {'Metal1'}
    if unknown:
        sys.exit(f'route_use_map: guides on layers without --layer: {sorted(unknown)}')

    share = {}
    for direction in ('H', 'V'):
        names = [name for name, entry in layers.items() if entry[0] == direction]
        used = sum(usage[name] for name in names)
        room = sum(capacity[name] for name in names)
        share[direction] = numpy.where(room > 0, used / numpy.maximum(room, 1e-9), numpy.where(used > 0, 9.99, 0.0))
    worst = numpy.maximum(share['H'], share['V'])

    scale = args.scale * args.gcell
    image = numpy.zeros((int(rows * scale) + 1, int(columns * scale) + 1, 3), dtype=numpy.uint8)
    level = numpy.clip(worst, 0.0, 1.0)
    red = numpy.where(worst > 0, 60 + 195 * numpy.minimum(level * 1.25, 1.0), 0)
    green = numpy.where(worst >= 1.0, 255, 200 * numpy.clip(level * 2.5 - 1.5, 0, 1))
    for row in range(rows):
        for column in range(columns):
            pixel0, pixel1 = int(row * scale), max(int((row + 1) * scale), int(row * scale) + 1)
            pixel2, pixel3 = int(column * scale), max(int((column + 1) * scale), int(column * scale) + 1)
            image[pixel0:pixel1, pixel2:pixel3] = (int(red[row, column]), int(green[row, column]), 0)
    height, width, _ = image.shape
    for name, x, y, block_width, block_height in blocks:
        column0, column1 = int(x * args.scale), min(int((x + block_width) * args.scale), width - 1)
        row0, row1 = int(y * args.scale), min(int((y + block_height) * args.scale), height - 1)
        outline = (90, 140, 255) if 'tile' in name else (60, 200, 90)
        image[row0:row1 + 1, column0] = outline
        image[row0:row1 + 1, column1] = outline
        image[row0, column0:column1 + 1] = outline
        image[row1, column0:column1 + 1] = outline
    write_png(args.image, image[::-1].copy())

    cells = worst.size
    for bound in (0.8, 0.9, 1.0):
        print(f'route_use_map: {100.0 * numpy.count_nonzero(worst >= bound) / cells:.2f} % of gcells at {100 * bound:.0f} % '
              f'of their tracks or more')
    row, column = numpy.unravel_index(numpy.argmax(worst), worst.shape)
    print(f'route_use_map: fullest gcell {100.0 * worst[row, column]:.0f} % at x {die[0] + column * args.gcell:.1f}, '
          f'y {die[1] + row * args.gcell:.1f} um')
    for name, (direction, pitch, reserve) in layers.items():
        print(f'route_use_map: {name} {int(usage[name].sum())} of {int(capacity[name].sum())} tracks '
              f'(reserve {reserve:.2f})')
    if args.title:
        print(f'route_use_map: {args.title} -> {args.image}')


if __name__ == '__main__':
    main()
