"""Floorplan of kenitra_bpc: outline, macros, rows, pins and scan flops."""
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engines  # noqa: E402
import pins  # noqa: E402
import scan_swap  # noqa: E402

env = os.environ
results = env["RESULTS"]
reports = env["REPORTS"]

# Libraries and netlist
tech = Tech()
for lef in [env["TECH_LEF"], env["STDCELL_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
for liberty in [env["SLOW_LIB"], *env["MACRO_SLOW_LIBS"].split()]:
    tech.readLiberty(liberty)
design = Design(tech)
design.readVerilog(f"{results}/1_synth.v")
design.link(env["DESIGN"])
block = design.getBlock()
tcl = design.evalTclString
tcl(f"set_thread_count {env['THREADS']}")
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns, grid=0.005):
    """Microns to database units, rounded down to a grid in microns."""
    step = round(grid * dbu)
    return int(math.floor(round(microns * dbu) / step)) * step


def um(value):
    return round(value / dbu, 3)


def escaped(name):
    """A hierarchy name as the database spells it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


# Netlist clean-up
# ABC's fanout buffers are taken out here, and placement repair buffers
# the nets again from real distances.
tcl("remove_buffers")

# Scan flops
scopes = json.load(open(f"{results}/1_synth.scopes.json"))
swapped, kept = scan_swap.swap(block, [escaped(scope) for scope in scopes["bpc_tap"]], "scan_en")
print(f"scan swap: {swapped} flops replaced, {kept} TAP flops kept")

# Outline
# The core holds the logic and the macros at the target utilization, as a
# rectangle of the given aspect ratio, on the site and row grid.
site = next(site for lib in tech.getDB().getLibs() for site in lib.getSites() if site.getName() == "CoreSite")
site_width, row_height = site.getWidth(), site.getHeight()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
logic_area = float(env["LOGIC_AREA_UM2"])
core_area = (logic_area + macro_area) / float(env["UTILIZATION"])
aspect = float(env["ASPECT_RATIO"])
core_width = to_dbu(math.sqrt(core_area * aspect), site_width / dbu)
core_height = to_dbu(math.sqrt(core_area / aspect), row_height / dbu)
margin_x = to_dbu(float(env["CORE_MARGIN"]), 0.48)
margin_y = to_dbu(float(env["CORE_MARGIN"]), 0.42)
die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
tcl(f"initialize_floorplan -site CoreSite -die_area {{{' '.join(str(um(v)) for v in die)}}} "
    f"-core_area {{{' '.join(str(um(v)) for v in core)}}}")

# Tracks
# Metal1 to Metal5 share the cells' grid, 0.48 um across and 0.42 um up.
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1")
tcl("make_tracks TopMetal2")


# Macros by wrapper and index
def indexed(names):
    """Map each instance to the index that its hierarchy name carries (gen_ramp[3], u_dds_3, ...)."""
    numbers = [[int(text) for text in re.findall(r"\d+", name)] for name in names]
    for position in range(min(len(found) for found in numbers)):
        values = [found[position] for found in numbers]
        if sorted(values) == list(range(len(names))):
            return {value: block.findInst(escaped(name)) for value, name in zip(values, names)}
    sys.exit(f"floorplan: no index 0..{len(names) - 1} in the names {names}")


ramp = indexed(scopes["bpc_sram_ramp"])
history = indexed(scopes["bpc_sram_history"])
sine = indexed(scopes["bpc_sram_sine"])
for group, count, master in [(ramp, 6, "RM_IHPSG13_1P_256x64_c2_bm_bist"),
                             (history, 2, "RM_IHPSG13_2P_512x32_c2_bm_bist"),
                             (sine, 4, "RM_IHPSG13_1P_512x16_c2_bm_bist")]:
    if len(group) != count or any(inst is None or inst.getMaster().getName() != master for inst in group.values()):
        sys.exit(f"floorplan: expected {count} instances of {master}")
for inst in macros:
    if inst not in [*ramp.values(), *history.values(), *sine.values()]:
        sys.exit(f"floorplan: macro {inst.getName()} belongs to no wrapper")

SIDES = ["south", "east", "north", "west"]


def pin_side(master):
    """The edge of the master, unrotated, that holds all of its signal pins."""
    width, height = master.getWidth(), master.getHeight()
    found = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                found |= {side for side, touches in [("south", box.yMin() == 0), ("north", box.yMax() == height),
                                                     ("west", box.xMin() == 0), ("east", box.xMax() == width)]
                          if touches}
    if len(found) != 1:
        sys.exit(f"floorplan: {master.getName()} has signal pins on {sorted(found)}")
    return found.pop()


def facing(master, side):
    """The rotation that turns the master's pin edge towards side."""
    turns = (SIDES.index(side) - SIDES.index(pin_side(master))) % 4
    return ["R0", "R90", "R180", "R270"][turns]


def footprint(master, orient):
    if orient in ("R90", "R270"):
        return master.getHeight(), master.getWidth()
    return master.getWidth(), master.getHeight()


# The global router's tiles are 15 Metal2 tracks square. A pin edge that falls
# just inside a tile that the macro fills leaves its pins no capacity, so each
# macro is nudged until its pins lie in the open tile beyond the edge.
tile = to_dbu(float(env["ROUTING_TILE"]))
pin_depth, pin_clearance = to_dbu(0.26), to_dbu(0.3)


def place(inst, x, y, side):
    orient = facing(inst.getMaster(), side)
    width, height = footprint(inst.getMaster(), orient)
    if side == "south":
        y = (y + pin_depth) // tile * tile - pin_clearance
    elif side == "north":
        y = -(-(y + height - pin_depth) // tile) * tile + pin_clearance - height
        y += -y % to_dbu(0.42)
    elif side == "east":
        x = (x + width - pin_depth - 2 * pin_clearance) // tile * tile + pin_clearance - width
        x += -x % to_dbu(0.48)
    x += -x % to_dbu(0.48)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(um(x), 0.48), to_dbu(um(y), 0.42))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    edge = {"south": box.yMin(), "north": box.yMax(), "west": box.xMin(), "east": box.xMax()}[side]
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        at = {"south": pin.yMin(), "north": pin.yMax(), "west": pin.xMin(), "east": pin.xMax()}[side]
        if at != edge:
            sys.exit(f"floorplan: {inst.getName()} {orient} leaves pin {iterm.getMTerm().getName()} off its {side} edge")
    return box


ramp_master = ramp[0].getMaster()
halo_dbu = to_dbu(float(env["MACRO_HALO"]))

# Ramp tables, a row along the north edge and one along the south edge
# Every table faces the open core, with its pins towards the middle. Each row
# leaves one gap for the pins of its edge: the link in the north, the clock
# and test pins in the south.
# Neighbouring tables stand apart, since the SRAMs' wells and buried n-layer
# reach their edges: at 0.32 um apart they broke NBL.c, NBL.d and NW.b1.
rows = {"north": env["RAMP_NORTH"].split(), "south": env["RAMP_SOUTH"].split()}
spacing = to_dbu(float(env["RAMP_SPACING"]), 0.48)
ramp_boxes = {}
gaps = {}
for side, slots in rows.items():
    facing_side = "south" if side == "north" else "north"
    width, height = footprint(ramp_master, facing(ramp_master, facing_side))
    tables = [int(slot) for slot in slots if slot != "-"]
    neighbours = sum(1 for left, right in zip(slots, slots[1:]) if "-" not in (left, right))
    spare = (core[2] - core[0]) - len(tables) * (width + to_dbu(0.48)) - neighbours * spacing
    gap = spare // max(1, slots.count("-"))
    x = core[0]
    for index, slot in enumerate(slots):
        if slot == "-":
            gaps[side] = (x, x + gap)
            x += gap
            continue
        if index and slots[index - 1] != "-":
            x += spacing
        y = core[3] - height if side == "north" else core[1]
        ramp_boxes[int(slot)] = place(ramp[int(slot)], x, y, facing_side)
        x = ramp_boxes[int(slot)].xMax()
    if x > core[2]:
        sys.exit(f"floorplan: the {side} row of ramp tables is {um(x - core[2])} um too wide")
north_floor = min(ramp_boxes[int(slot)].yMin() for slot in rows["north"] if slot != "-")
south_ceiling = max(ramp_boxes[int(slot)].yMax() for slot in rows["south"] if slot != "-")

# History, side by side in the middle
history_master = history[0].getMaster()
history_width, history_height = footprint(history_master, facing(history_master, "south"))
gap = to_dbu(float(env["HISTORY_GAP"]))
x = (core[0] + core[2]) // 2 - history_width - gap // 2
y = (core[1] + core[3]) // 2 - history_height // 2 - to_dbu(float(env["HISTORY_DROP"]))
history_boxes = {bank: place(history[bank], x + bank * (history_width + gap), y, "south") for bank in (0, 1)}

# Sine tables, a column near the east edge with pins towards the DAC pins
sine_master = sine[0].getMaster()
sine_width, sine_height = footprint(sine_master, facing(sine_master, "east"))
sine_gap = to_dbu(float(env["SINE_GAP"]))
x = core[2] - to_dbu(float(env["SINE_EAST_GAP"])) - sine_width
sine_boxes = {}
top = (north_floor + south_ceiling) // 2 + (4 * sine_height + 3 * sine_gap) // 2
for channel_index in range(4):
    y = top - (channel_index + 1) * sine_height - channel_index * sine_gap
    sine_boxes[channel_index] = place(sine[channel_index], x, y, "east")

# Rows and keep-outs
# The kit has no tap or end-cap cells, so the rows are only cut around the macros.
halo = float(env["MACRO_HALO"])
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Tie cells, one a load, once the macro pins that most of them serve are placed
for cell, port in [env["TIE_LO"].split(), env["TIE_HI"].split()]:
    tcl(f"repair_tie_fanout [get_name [get_property [lindex [get_lib_cells */{cell}] 0] library]]/{cell}/{port}")

# Engine regions
# Each ramp engine and its table wrapper are held in front of their own
# table's pins during global placement, so that no engine spreads along the
# row to a neighbour's pin edge. Later stages move cells only locally.
fill = float(env["ENGINE_REGION_FILL"])
engine_cells = engines.members(block, ramp)
regions = {}
for index, members in engine_cells.items():
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members)
    box = ramp_boxes[index]
    depth = -(-int(area / max(fill, 0.1) / (box.xMax() - box.xMin())) // row_height) * row_height
    if str(index) in rows["north"]:
        edge = (box.yMin() - halo_dbu - core[1]) // row_height * row_height + core[1]
        bounds = (box.xMin(), edge - depth, box.xMax(), edge)
    else:
        edge = -(-(box.yMax() + halo_dbu - core[1]) // row_height) * row_height + core[1]
        bounds = (box.xMin(), edge, box.xMax(), edge + depth)
    regions[index] = {"box_um": [um(value) for value in bounds], "cells": len(members),
                      "area_um2": round(area / dbu**2)}
    if fill > 0:
        region = odb.dbRegion_create(block, f"ramp_engine_{index}")
        odb.dbBox_create(region, *bounds)
        group = odb.dbGroup_create(region, f"ramp_engine_{index}")
        for inst in members:
            group.addInst(inst)
print("engine regions: " + json.dumps(regions))

# Pins
taps = {
    "north": [die[2] // 4, 3 * die[2] // 4],
    "south": [die[2] // 4, 3 * die[2] // 4],
    "west": [die[3] // 2],
}
pins.place(block, die, core, {
    "west": (south_ceiling, north_floor),
    "east": {index: (box.yMin() + box.yMax()) // 2 for index, box in sine_boxes.items()},
    "north": gaps["north"],
    "south": gaps["south"],
}, taps)

# Record
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu**2
summary = {
    "die_um": [um(value) for value in die],
    "core_um": [um(value) for value in core],
    "core_area_mm2": round(um(core_width) * um(core_height) / 1e6, 4),
    "logic_area_um2": logic_area,
    "macro_area_um2": round(macro_area),
    "cell_area_um2": round(cell_area),
    "cells": sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()),
    "utilization_now": round((cell_area + macro_area) / (um(core_width) * um(core_height)), 4),
    "taps_um": {side: [um(value) for value in points] for side, points in taps.items()},
    "macros": {inst.getName(): {"master": inst.getMaster().getName(), "orient": inst.getOrient(),
                                "box_um": [um(inst.getBBox().xMin()), um(inst.getBBox().yMin()),
                                           um(inst.getBBox().xMax()), um(inst.getBBox().yMax())]}
               for inst in macros},
    "ramp_tables": {index: inst.getName() for index, inst in ramp.items()},
    "ramp_rows": rows,
    "ramp_gaps_um": {side: [um(value) for value in span] for side, span in gaps.items()},
    "engine_regions": regions,
    "engine_region_fill": fill,
    "scan_swapped": swapped,
}
json.dump(summary, open(f"{reports}/floorplan.json", "w"), indent=1)
print(json.dumps({key: value for key, value in summary.items() if key != "macros"}, indent=1))

design.writeDb(f"{results}/2_floorplan.odb")
