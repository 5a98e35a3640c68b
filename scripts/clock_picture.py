"""Picture of a clock's register arrivals by location, from a sink table of clock_tree.tcl."""

import argparse
import csv
import struct
import sys
import zlib

# Colour scale: blue at the low end, white at the middle, red at the high end.
def colour(offset, span):
    share = max(-1.0, min(1.0, offset / span))
    if share < 0:
        level = int(255 * (1 + share))
        return (level, level, 255)
    level = int(255 * (1 - share))
    return (255, level, level)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--die-um", nargs=2, type=float, default=[2205.6, 1470.42])
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    parser.add_argument("--span-ns", type=float, default=0.35, help="offset from the mean at full colour")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sinks) as source:
        rows = [row for row in csv.DictReader(source, delimiter="\t")
                if row["clock"] == args.clock and not row["master"].startswith("RM_") and "dllrq" not in row["master"]]
    if not rows:
        sys.exit(f"FAIL no {args.clock} registers in {args.sinks}")
    points = []
    for row in rows:
        arrival = (float(row["early"]) + float(row["late"])) / 2
        points.append((float(row["x"]), float(row["y"]), arrival))
    mean = sum(point[2] for point in points) / len(points)

    legend = 24
    width = int(args.die_um[0] * args.scale) + 1
    height = int(args.die_um[1] * args.scale) + 1 + legend
    pixels = bytearray([40] * (width * height * 3))
    for x, y, arrival in sorted(points, key=lambda point: abs(point[2] - mean)):
        red, green, blue = colour(arrival - mean, args.span_ns)
        column = int(x * args.scale)
        line = height - legend - 1 - int(y * args.scale)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= column + dx < width and 0 <= line + dy < height - legend:
                    at = ((line + dy) * width + column + dx) * 3
                    pixels[at:at + 3] = bytes((red, green, blue))
    for column in range(width):
        red, green, blue = colour((2.0 * column / (width - 1) - 1.0) * args.span_ns, args.span_ns)
        for line in range(height - legend + 6, height - 4):
            at = (line * width + column) * 3
            pixels[at:at + 3] = bytes((red, green, blue))
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(points)} {args.clock} registers, mean {mean:.3f} ns, full colour at "
          f"{args.span_ns:.2f} ns either side")


if __name__ == "__main__":
    main()
