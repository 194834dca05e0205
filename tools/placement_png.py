#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py: draw placed cells from a routed nextpnr netlist
# ----------------------------------------------------------------------------
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4
BACKGROUND = (255, 255, 255)
COLORS = {
    "slice": (120, 120, 120),
    "lane0": (225, 120, 120),
    "lane1": (120, 190, 120),
    "lane2": (120, 140, 225),
    "lane3": (215, 185, 90),
    "gather": (40, 40, 40),
    "bridge": (150, 60, 170),
    "ebr": (30, 90, 200),
    "dsp": (200, 40, 40),
    "io": (30, 150, 60),
    "clock": (230, 150, 0),
}


def kind(cell_type, name):
    if cell_type in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        lane = re.match(r"core\.g_lane\[(\d)\]", name)
        if lane:
            return "lane" + lane.group(1)
        if name.startswith(("core.u_gather.", "core.u_node_store.")):
            return "gather"
        if name.startswith("bridge."):
            return "bridge"
        return "slice"
    if cell_type == "DP16KD":
        return "ebr"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "dsp"
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "io"
    return "clock"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON PNG")
    netlist = json.loads(Path(sys.argv[1]).read_text())
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    # EBR and DSP outrank logic, and a logic tile takes its most common unit
    order = ["io", "clock", "ebr", "dsp"]
    counts = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tile = counts.setdefault((int(match.group(1)), int(match.group(2))), {})
            new = kind(cell["type"], name)
            tile[new] = tile.get(new, 0) + 1
    tiles = {}
    for location, tile in counts.items():
        blocks = [name for name in order if name in tile]
        tiles[location] = blocks[-1] if blocks else max(tile, key=tile.get)
    if not tiles:
        sys.exit("placement_png: no placed cells in " + sys.argv[1])
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), name in tiles.items():
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = COLORS[name]
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
