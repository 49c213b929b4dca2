#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import tomllib
import zlib

import numpy as np

# blue through green and yellow to red
COLOURS = np.array([[48, 18, 59], [40, 120, 230], [30, 200, 160], [160, 230, 50], [250, 190, 40], [200, 30, 10]], float)
EMPTY = np.array([215, 215, 215], np.uint8)


def read_drops(path, net, volts):
    drops = []
    try:
        with open(path, newline="") as file:
            rows = csv.DictReader(file)
            for row in rows:
                voltage = float(row["Voltage"])
                drop = volts - voltage if net == "VDD" else voltage
                name = row["Instance"].replace("\\", "")
                drops.append((name, float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ERROR: cannot read {path}: {error}")
    if not drops:
        sys.exit(f"ERROR: {path} holds no instance")
    return drops


def read_blocks(path):
    blocks = {}
    units = None
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"ERROR: cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["units"]:
                units = float(fields[1])
            elif fields[:1] == ["block"]:
                x, y, width, height = map(int, fields[4:8])
                blocks[fields[1]] = (x, y, x + width, y + height)
            elif fields[:1] == ["net"]:
                break
    return {name: tuple(value / units for value in box) for name, box in blocks.items()}


def colour(fraction):
    position = np.clip(fraction, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(np.uint8)


def render(drops, blocks, width, height, scale, full_scale):
    columns = int(np.ceil(width * scale))
    rows = int(np.ceil(height * scale))
    worst = np.full((rows, columns), -1.0)

    # a hardened block is one instance at this level, drawn over its outline
    for name, x, y, drop in drops:
        if name in blocks:
            x0, y0, x1, y1 = (int(round(value * scale)) for value in blocks[name])
            worst[y0:y1, x0:x1] = np.maximum(worst[y0:y1, x0:x1], drop)

    others = [(x, y, drop) for name, x, y, drop in drops if name not in blocks]
    if others:
        x, y, drop = np.array(others).T
        column = np.clip((x * scale).astype(int), 0, columns - 1)
        row = np.clip((y * scale).astype(int), 0, rows - 1)
        np.maximum.at(worst, (row, column), drop)

    # a bin with no cell (under a via stack, say) takes its neighbours' worst
    padded = np.pad(worst, 1, constant_values=-1.0)
    neighbours = np.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
    worst = np.where(worst < 0, neighbours, worst)

    image = colour(worst / full_scale)
    image[worst < 0] = EMPTY
    return image[::-1]


def write_png(path, image):
    rows = b"".join(b"\0" + row.tobytes() for row in image)
    height, width, _ = image.shape

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Software\0scripts/ir_map.py"))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="voltage file of VDD")
    parser.add_argument("--vss", required=True, help="voltage file of VSS")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=1.0, help="bins per um")
    parser.add_argument("--zoom", type=int, default=1, help="pixels per bin")
    parser.add_argument("--limits", required=True, help="limits file whose ir_drop_pct is drawn in the last colour")
    parser.add_argument("--blocks", help="grid file whose blocks are drawn over their outlines")
    parser.add_argument("--stack", choices=("rows", "columns"), default="rows")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as file:
            limit_pct = tomllib.load(file)["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"ERROR: no ir_drop_pct in {args.limits}: {error}")

    blocks = read_blocks(args.blocks) if args.blocks else {}
    images = []
    for path, net in ((args.vdd, "VDD"), (args.vss, "VSS")):
        drops = read_drops(path, net, args.volts)
        images.append(render(drops, blocks, *args.size, args.scale, limit_pct / 100 * args.volts))
        print(f"{net}: worst {max(d[3] for d in drops) * 1000:.2f} mV over {len(drops)} instances")

    # VDD first (top or left), VSS second, and a scale from no drop to the
    # limit along the bottom
    axis = 0 if args.stack == "rows" else 1
    gap_shape = list(images[0].shape)
    gap_shape[axis] = 8
    maps = np.concatenate([images[0], np.full(gap_shape, 255, np.uint8), images[1]], axis)
    maps = maps.repeat(args.zoom, 0).repeat(args.zoom, 1)
    width = maps.shape[1]
    bar = np.repeat(colour(np.linspace(0, 1, width))[None], 10, 0)
    write_png(args.output, np.concatenate([maps, np.full((6, width, 3), 255, np.uint8), bar]))


if __name__ == "__main__":
    main()
