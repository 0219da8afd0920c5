"""Congestion map of the global route: use of each routing tile over Metal2 to Metal5, macros in blue."""
import os
import struct
import zlib

from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["CONGESTION_DB"])
block = design.getBlock()
grid = block.getGCellGrid()
xs, ys = list(grid.getGridX()), list(grid.getGridY())
layers = [block.getDb().getTech().findLayer(name) for name in ("Metal2", "Metal3", "Metal4", "Metal5")]
scale = 2


def colour(use, over):
    """Grey up to 40% use, then yellow to red at 100%, and magenta where a layer overflows."""
    if over:
        return (255, 0, 255)
    if use < 0.4:
        level = 30 + int(use * 300)
        return (level, level, level)
    ramp = min(1.0, (use - 0.4) / 0.6)
    return (255, int(255 * (1 - ramp)), 0)


width, height = len(xs) * scale, len(ys) * scale
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for column in range(len(xs)):
    for row in range(len(ys)):
        used = capacity = 0
        over = False
        for layer in layers:
            used += grid.getUsage(layer, column, row)
            capacity += grid.getCapacity(layer, column, row)
            over |= grid.getUsage(layer, column, row) > grid.getCapacity(layer, column, row)
        for dy in range(scale):
            for dx in range(scale):
                pixels[height - 1 - (row * scale + dy)][column * scale + dx] = colour(used / max(capacity, 1), over)

# Macro outlines in blue
tile_x, tile_y = xs[1] - xs[0], ys[1] - ys[0]
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, right = box.xMin() * scale // tile_x, min(width - 1, box.xMax() * scale // tile_x)
    bottom, top = box.yMin() * scale // tile_y, min(height - 1, box.yMax() * scale // tile_y)
    for y in range(bottom, top + 1):
        for x in range(left, right + 1):
            edge = y in (bottom, top) or x in (left, right)
            pixels[height - 1 - y][x] = (0, 128, 255) if edge else (0, 40, 110)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(env["CONGESTION_PNG"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"congestion map: {len(xs)} x {len(ys)} tiles, {env['CONGESTION_PNG']}")
