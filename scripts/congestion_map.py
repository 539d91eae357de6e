#!/usr/bin/env python3
"""Horizontal routing demand of the top's north strip from the global route's guides, as a picture."""
import argparse
import struct
import zlib

import numpy as np

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def read_guides(path, dbu, gcell):
    """Yield (layer, column range, row range) of every guide that runs along a horizontal layer, in gcells;
    guides of one gcell are pin and via access and are left out."""
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            columns = (int(x0 / dbu / gcell), int(round(x1 / dbu / gcell)))
            if columns[1] - columns[0] < 2:
                continue
            yield (fields[4], *columns, int(y0 / dbu / gcell), int(round(y1 / dbu / gcell)))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red at full use; white above it."""
    stops = [(0.0, (0, 0, 96)), (0.25, (0, 96, 255)), (0.5, (0, 200, 80)), (0.75, (255, 220, 0)),
             (1.0, (255, 0, 0))]
    if share > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--strip", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    x0, y0, x1, y1 = args.strip
    columns = int(np.ceil(x1 / args.gcell)) + 1
    rows = int(np.ceil(y1 / args.gcell)) + 1
    demand = np.zeros((rows, columns))
    count = 0
    for layer, c0, c1, r0, r1 in read_guides(args.guide, args.dbu, args.gcell):
        demand[r0:max(r1, r0 + 1), c0:max(c1, c0 + 1)] += 1.0
        count += 1
    if count == 0:
        raise SystemExit(f"no horizontal guides in {args.guide}")
    capacity = sum(args.gcell / pitch for pitch in PITCH.values()) * (1.0 - args.adjustment)

    c_lo, c_hi = int(x0 / args.gcell), int(x1 / args.gcell)
    r_lo, r_hi = int(np.ceil(y0 / args.gcell)), int(y1 / args.gcell)
    share = demand[r_lo:r_hi, c_lo:c_hi] / capacity
    peak = np.unravel_index(np.argmax(share), share.shape)
    crossing = share.mean(axis=0)
    print(f"horizontal guides {count}, capacity {capacity:.1f} tracks a gcell")
    print(f"strip mean {100 * share.mean():.1f}%, busiest column {100 * crossing.max():.1f}% at x "
          f"{(c_lo + np.argmax(crossing)) * args.gcell:.1f} um, hottest gcell {100 * share[peak]:.1f}% at "
          f"({(c_lo + peak[1]) * args.gcell:.1f}, {(r_lo + peak[0]) * args.gcell:.1f}) um, "
          f"{100 * (share > 1.0).mean():.2f}% of gcells over")

    pixels = np.zeros((share.shape[0] * args.scale, share.shape[1] * args.scale, 3))
    for row in range(share.shape[0]):
        for column in range(share.shape[1]):
            pixels[(share.shape[0] - 1 - row) * args.scale:(share.shape[0] - row) * args.scale,
                   column * args.scale:(column + 1) * args.scale] = colour(share[row, column])
    write_png(args.png, pixels)


if __name__ == "__main__":
    main()
