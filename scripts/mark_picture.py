#!/usr/bin/env python3
"""Draws a ring around each cell that the layout picture's marks file names."""

import argparse
import math
import sys

from klayout import lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("marks")
    parser.add_argument("--radius", type=int, default=9)
    args = parser.parse_args()

    image = lay.PixelBuffer.read_png(args.picture)
    points = []
    with open(args.marks) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"ERROR unparsed line in {args.marks}: {line.strip()}")
            points.append((int(fields[0]), int(fields[1])))
    if not points:
        sys.exit(f"ERROR {args.marks} names no cell")

    # A white ring two pixels wide
    colour = 0xFFFFFFFF
    for x, y in points:
        if not (0 <= x < image.width() and 0 <= y < image.height()):
            sys.exit(f"ERROR mark at {x}, {y} is outside the picture")
        for step in range(720):
            angle = math.radians(step / 2)
            for radius in (args.radius, args.radius + 1):
                px = round(x + radius * math.cos(angle))
                py = round(y + radius * math.sin(angle))
                if 0 <= px < image.width() and 0 <= py < image.height():
                    image.set_pixel(px, py, colour)
    image.write_png(args.picture)
    print(f"Picture: {len(points)} cells marked")


if __name__ == "__main__":
    main()
