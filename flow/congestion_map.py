import argparse
import re
import struct
import zlib


def read_die_and_macros(def_path, macro_prefix):
    units = 1000
    die = None
    macros = []
    sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            match = re.match(r"\s*- \S+ (%s\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)" % macro_prefix, line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                macros.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit("no DIEAREA in %s" % def_path)
    return units, die, macros


def read_demand(guide_path, layer, units):
    rectangles = []
    gcell = None
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] != layer:
                continue
            x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
            rectangles.append((x0, y0, x1, y1))
            height = y1 - y0
            if gcell is None or height < gcell:
                gcell = height
    if not rectangles:
        raise SystemExit("no %s guides in %s" % (layer, guide_path))
    return gcell, rectangles


def colour(ratio):
    # dark blue through green and yellow to red at full capacity
    stops = [(0.0, (10, 20, 60)), (0.5, (30, 160, 60)), (0.8, (240, 220, 40)), (1.0, (230, 30, 30))]
    if ratio >= 1.0:
        return (255, 0, 255) if ratio > 1.0 else stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--pitch", type=float, default=0.064, help="track pitch of the layer in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    arguments = parser.parse_args()

    units, (die_width, die_height), macros = read_die_and_macros(arguments.def_file, "fake")
    gcell, rectangles = read_demand(arguments.guides, arguments.layer, units)
    columns = int(die_width / gcell) + 1
    rows = int(die_height / gcell) + 1
    demand = [0] * (columns * rows)
    for x0, y0, x1, y1 in rectangles:
        for row in range(int(y0 / gcell + 1e-6), max(int(y1 / gcell - 1e-6), int(y0 / gcell + 1e-6)) + 1):
            for column in range(int(x0 / gcell + 1e-6), max(int(x1 / gcell - 1e-6), int(x0 / gcell + 1e-6)) + 1):
                demand[row * columns + column] += 1
    tracks = gcell / arguments.pitch

    scale = arguments.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    full = 0
    for row in range(rows):
        for column in range(columns):
            ratio = demand[row * columns + column] / tracks
            full += ratio >= 1.0
            red, green, blue = colour(ratio)
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                for dx in range(scale):
                    offset = (y * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / gcell * scale), min(int(x1 / gcell * scale), width - 1)
        bottom, top = int(y0 / gcell * scale), min(int(y1 / gcell * scale), height - 1)
        for x in range(left, right + 1):
            for y in (bottom, top):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for y in range(bottom, top + 1):
            for x in (left, right):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    write_png(arguments.png, width, height, pixels)
    print("MAP %s: %d x %d gcells of %.2f um, %.1f tracks each, %d at or over their tracks"
          % (arguments.layer, columns, rows, gcell, tracks, full))


if __name__ == "__main__":
    main()
