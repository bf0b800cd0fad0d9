#!/usr/bin/env python3
"""Mark each spare cluster of a level's spare table on a picture of its placed die."""

import argparse
import subprocess
from pathlib import Path

SMALLEST = 7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="picture of exactly the die, as flow/spares_picture.tcl draws it")
    parser.add_argument("plan", help="spare table of the level")
    parser.add_argument("--die", required=True, help="die, x1 y1 x2 y2 in um")
    parser.add_argument("--out", required=True, help="picture to write")
    args = parser.parse_args()

    x1, y1, x2, y2 = (float(v) for v in args.die.split())
    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])

    clusters = {}
    for line in Path(args.plan).read_text().splitlines():
        if line.startswith("#") or line.startswith("name\t"):
            continue
        name, _, x, y, _ = line.split("\t")
        clusters.setdefault("_".join(name.split("_")[:3]), []).append((float(x), float(y)))
    if not clusters:
        raise SystemExit(f"{args.plan} holds no spare")

    draw = []
    for corners in clusters.values():
        column = sum(x for x, _ in corners) / len(corners) - x1
        row = y2 - sum(y for _, y in corners) / len(corners)
        cx, cy = column / (x2 - x1) * width, row / (y2 - y1) * height
        half = SMALLEST / 2
        draw.append(f"rectangle {cx - half:.1f},{cy - half:.1f} {cx + half:.1f},{cy + half:.1f}")
    subprocess.run(["magick", args.picture, "-fill", "#ffe000", "-stroke", "#000000", "-strokewidth", "1",
                    *[part for command in draw for part in ("-draw", command)],
                    "-resize", "700x", "-colors", "16", "+dither", args.out], check=True)
    print(f"spares: {len(clusters)} clusters marked on {args.out}")


if __name__ == "__main__":
    main()
