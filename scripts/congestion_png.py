#!/usr/bin/env python3
# ============================================================================
# congestion_png.py : draw a congestion map as a PNG
# ============================================================================

"""Usage: congestion_png.py MAP.csv OUT.png [PIXELS_PER_GCELL]"""

import struct
import sys
import zlib

BLOCKED = (96, 96, 96)


def colour(share):
    """Blue at no use, through green and yellow, to red at full use and over."""
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 60)),
             (0.7, (230, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def read_map(path):
    rows = []
    with open(path) as file:
        for line in file:
            if line.startswith('#') or not line.strip():
                continue
            rows.append([float(value) for value in line.strip().split(',')])
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise SystemExit(f'{path}: no map or ragged rows')
    return rows


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[row]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                   + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    scale = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    rows = read_map(sys.argv[1])
    width = len(rows[0]) * scale
    pixels = []
    for row in rows:
        line = []
        for share in row:
            line.extend((BLOCKED if share < 0 else colour(share)) * scale)
        pixels.extend([line] * scale)
    write_png(sys.argv[2], pixels, width, len(pixels))


if __name__ == '__main__':
    main()
