#!/usr/bin/env python3
"""Draw the global router's congestion report as a heat map over the block outlines.

Reads the congestion report (violation entries with a gcell box and usage over
capacity) and the placed or routed DEF for the die and the block instances, and
writes a PNG: black where no gcell is over capacity, red to yellow with the
overflow. It also prints the overflow summed by region of the die.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_report(path):
    entries = []
    usage = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)', line)
        if match:
            usage = int(match.group(3))
            continue
        match = re.match(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match:
            if usage is None:
                sys.exit(f'congestion_map: box without usage in {path}: {line}')
            entries.append(tuple(float(value) for value in match.groups()) + (usage,))
            usage = None
    if not entries:
        sys.exit(f'congestion_map: no congestion entries in {path}')
    return entries


def read_def(path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    blocks = []
    components = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        blocks.append((name, float(x) / units, float(y) / units, width, height))
    if not blocks:
        sys.exit(f'congestion_map: no blocks of the given LEFs placed in {path}')
    return die, blocks


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of the blocks to outline')
    parser.add_argument('--image', required=True)
    parser.add_argument('--title', default='')
    parser.add_argument('--scale', type=float, default=0.4, help='pixels per um')
    args = parser.parse_args()

    entries = read_report(args.report)
    die, blocks = read_def(args.def_path, args.lef)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    heat = numpy.zeros((height, width))
    for x0, y0, x1, y1, usage in entries:
        column0, column1 = int(x0 * args.scale), max(int(x1 * args.scale), int(x0 * args.scale) + 1)
        row0, row1 = int(y0 * args.scale), max(int(y1 * args.scale), int(y0 * args.scale) + 1)
        heat[row0:row1, column0:column1] += usage

    peak = max(heat.max(), 1.0)
    level = numpy.clip(heat / min(peak, 40.0), 0.0, 1.0)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    hot = heat > 0
    image[..., 0] = numpy.where(hot, 120 + 135 * numpy.minimum(level * 2, 1.0), 0).astype(numpy.uint8)
    image[..., 1] = numpy.where(hot, 255 * numpy.clip(level * 2 - 1, 0, 1), 0).astype(numpy.uint8)

    for name, x, y, block_width, block_height in blocks:
        column0, column1 = int(x * args.scale), min(int((x + block_width) * args.scale), width - 1)
        row0, row1 = int(y * args.scale), min(int((y + block_height) * args.scale), height - 1)
        outline = (90, 140, 255) if 'tile' in name else (60, 200, 90)
        image[row0:row1 + 1, column0] = outline
        image[row0:row1 + 1, column1] = outline
        image[row0, column0:column1 + 1] = outline
        image[row1, column0:column1 + 1] = outline
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (200, 200, 200)
    write_png(args.image, image[::-1].copy())

    total = sum(entry[4] for entry in entries)
    print(f'congestion_map: {len(entries)} gcell entries over capacity, {total} tracks of overflow, peak {int(peak)} in one gcell column')
    thirds = [0, 0, 0]
    span = die[2] - die[0]
    for x0, y0, x1, y1, usage in entries:
        thirds[min(int(3 * ((x0 + x1) / 2 - die[0]) / span), 2)] += usage
    print(f'congestion_map: overflow by third of the die, west {thirds[0]}, middle {thirds[1]}, east {thirds[2]}')
    if args.title:
        print(f'congestion_map: {args.title} -> {args.image}')


if __name__ == '__main__':
    main()
