"""Routing use in front of each ramp table's pins and in the row gaps, and overflow, after global route."""
import bisect
import json
import os
import sys

from openroad import Design, Tech

env = os.environ
results = env["RESULTS"]
reports = env["REPORTS"]

tech = Tech()
design = Design(tech)
design.readDb(env.get("CHANNELS_DB", f"{results}/5_grt.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
xs, ys = list(grid.getGridX()), list(grid.getGridY())
layers = [block.getDb().getTech().findLayer(name) for name in ("Metal2", "Metal3", "Metal4", "Metal5")]
floorplan = json.load(open(f"{reports}/floorplan.json"))
box = {int(index): block.findInst(name).getBBox() for index, name in floorplan["ramp_tables"].items()}
halo = round(float(env["MACRO_HALO"]) * dbu)
if xs[1] - xs[0] != round(float(env["ROUTING_TILE"]) * dbu):
    sys.exit(f"channels: the router's tiles are {(xs[1] - xs[0]) / dbu} um, the floorplan assumed {env['ROUTING_TILE']}")


def gcell_row(y, low, high):
    """The gcells of the row holding y whose centres lie between low and high."""
    row = bisect.bisect_right(ys, y) - 1
    return [(column, row) for column in range(len(xs)) if low <= xs[column] + (xs[1] - xs[0]) // 2 <= high]


# Mouths
# In front of a table, the gcell row just beyond its halo carries every net
# that leaves the pin edge. In a gap, the row at the core edge.
core = block.getCoreArea()
channels = {}
for side, slots in floorplan["ramp_rows"].items():
    for slot in slots:
        if slot == "-":
            low, high = (round(value * dbu) for value in floorplan["ramp_gaps_um"][side])
            y = core.yMax() - 1 if side == "north" else core.yMin() + 1
            name = f"{side} gap"
        else:
            table = box[int(slot)]
            low, high = table.xMin(), table.xMax()
            y = table.yMin() - halo - 1 if side == "north" else table.yMax() + halo + 1
            name = f"{side} table {slot}"
        cells = gcell_row(y, low, high)
        channels[name] = {}
        for layer in layers:
            usage = sum(grid.getUsage(layer, *cell) for cell in cells)
            capacity = sum(grid.getCapacity(layer, *cell) for cell in cells)
            channels[name][layer.getName()] = [usage, capacity]

# Overflow over the whole grid
overflow = {}
for layer in layers:
    overflow[layer.getName()] = sum(max(0, grid.getUsage(layer, column, row) - grid.getCapacity(layer, column, row))
                                    for column in range(len(xs)) for row in range(len(ys)))

json.dump({"channels": channels, "overflow": overflow}, open(env.get("CHANNELS_OUT", f"{reports}/grt_channels.json"), "w"), indent=1)
print("mouth, use/capacity        " + "".join(f"{layer.getName():>18s}" for layer in layers))
for name, used in channels.items():
    print(f"{name:27s} " + "".join(f"{u:7.0f}/{c:<6.0f}{100 * u / max(c, 1):3.0f}%" for u, c in used.values()))
print("overflow                    " + "".join(f"{value:>18.0f}" for value in overflow.values()))
