#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a PNG.

usage: placement_png.py PLACED_JSON OUT_PNG
Reads the NEXTPNR_BEL attribute of every cell, colours each tile by the
first kind of COLOURS it holds, writes a PPM and converts it with
ImageMagick.
"""
import json
import re
import subprocess
import sys

COLUMNS, ROWS, SCALE = 127, 96, 6
COLOURS = [
    ("EHXPLLL", (220, 40, 40)),
    ("DCCA", (255, 150, 0)),
    ("ECLK", (255, 150, 0)),
    ("CLKDIV", (255, 150, 0)),
    ("DP16KD", (40, 170, 60)),
    ("PDPW16KD", (40, 170, 60)),
    ("TRELLIS_IO", (40, 90, 220)),
    ("DDR", (120, 160, 255)),
    ("DELAY", (120, 160, 255)),
    ("TRELLIS_DPR16X4", (170, 90, 200)),
    ("", (110, 110, 110)),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    with open(sys.argv[1]) as f:
        design = json.load(f)
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    cells = (top[0] if top else next(iter(design["modules"].values())))["cells"]

    image = [[(255, 255, 255)] * (COLUMNS * SCALE) for _ in range(ROWS * SCALE)]
    placed = 0
    tiles = {}
    for cell in cells.values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        # A packed LUT RAM is a TRELLIS_COMB in DPRAM mode
        kind = cell["type"]
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            kind = "TRELLIS_DPR16X4"
        rank = next(i for i, (key, _) in enumerate(COLOURS) if key in kind)
        tiles[(x, y)] = min(rank, tiles.get((x, y), rank))
        placed += 1
    for (x, y), rank in tiles.items():
        colour = COLOURS[rank][1]
        for dy in range(1, SCALE - 1):
            for dx in range(1, SCALE - 1):
                if y * SCALE + dy < len(image) and x * SCALE + dx < len(image[0]):
                    image[y * SCALE + dy][x * SCALE + dx] = colour
    if placed == 0:
        print("placement_png: no placed cells found", file=sys.stderr)
        return 1

    # ImageMagick reads the picture from a pipe, so no intermediate file is left
    ppm = b"P6 %d %d 255\n" % (COLUMNS * SCALE, ROWS * SCALE)
    ppm += b"".join(bytes(v for pixel in row for v in pixel) for row in image)
    subprocess.run(["convert", "ppm:-", sys.argv[2]], input=ppm, check=True)
    print(f"placement_png: {placed} cells drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
