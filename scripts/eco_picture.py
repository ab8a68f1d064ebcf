#!/usr/bin/env python3
"""Draw where an ECO's cells stand: blocks grey, released cells pale blue, free
spare cells orange, and the cells that the ECO added or the spares that it
used red, from the start and final DEF files."""

import argparse
import re
import struct
import zlib

import numpy


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    cells, scale, die = {}, 1000.0, None
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            scale = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(n) for n in re.findall(r'-?\d+', line)]
            die = (numbers[2] / scale, numbers[3] / scale)
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                         match.group(5))
    return cells, die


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
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--pixel', type=float, default=0.4, help='um per pixel')
    parser.add_argument('--used', help='the spare mapping report, whose spares are drawn as used')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start, _ = read_def(args.start)
    final, die = read_def(args.final)
    width, height = int(die[0] / args.pixel) + 1, int(die[1] / args.pixel) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if len(words) >= 3 and words[2].startswith('spare_'):
                used.add(words[2])
    added = 0
    for layer in ('block', 'released', 'spare', 'added'):
        for name, (master, x, y, orient) in final.items():
            if master.startswith(('FILLER', 'TAPCELL', 'DECAP')) or master not in sizes:
                continue
            is_block = 'ASAP7' not in master
            is_added = name not in start or name in used
            is_spare = name.startswith('spare_') and name not in used
            kind = 'block' if is_block else 'spare' if is_spare else 'added' if is_added else 'released'
            if kind != layer:
                continue
            w, h = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                w, h = h, w
            x0, x1 = int(x / args.pixel), max(int((x + w) / args.pixel), int(x / args.pixel) + 1)
            y0, y1 = int(y / args.pixel), max(int((y + h) / args.pixel), int(y / args.pixel) + 1)
            colour = {'block': (200, 200, 200), 'released': (150, 180, 225), 'spare': (240, 150, 0),
                      'added': (220, 20, 20)}[kind]
            if kind in ('added', 'spare'):
                added += kind == 'added'
                x0, x1, y0, y1 = x0 - 2, x1 + 2, y0 - 2, y1 + 2
            image[max(height - y1, 0):height - y0, max(x0, 0):x1] = colour
    write_png(args.output, image)
    print(f'{added} added or used cells drawn in {args.output} ({width} x {height} px)')


if __name__ == '__main__':
    main()
