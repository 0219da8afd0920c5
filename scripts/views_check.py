"""Readback of the hand-off abstract and layout against the released database."""
import argparse
import os
import sys

import klayout.db as klayout
import odb

TOP = "kenitra_bpc"
WHOLE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["TopMetal1", "TopMetal2"]

failures = []


def result(ok, item, message):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {message}")
    if not ok:
        failures.append(item)


def microns(box, units):
    return tuple(round(value / units, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layered(boxes):
    return {(box.getTechLayer().getName(), microns(box, units)) for box in boxes}


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--views", required=True)
args = parser.parse_args()

# Released database
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = microns(block.getDieArea(), units)
pins = {terminal.getName(): layered(box for pin in terminal.getBPins() for box in pin.getBoxes())
        for terminal in block.getBTerms()}
straps = {layer: set() for layer in STRAP_LAYERS}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in straps:
                straps[box.getTechLayer().getName()].add(microns(box, units))
macros = {}
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        name = instance.getMaster().getName()
        macros[name] = macros.get(name, 0) + 1
print(f"INFO  database {os.path.basename(args.odb)}: die {die[2]} x {die[3]} um, "
      f"{len(pins)} pins, {sum(macros.values())} macros")

# Abstract, as the chip's placer reads it
lef = os.path.join(args.views, f"{TOP}.lef")
master = None
if os.path.exists(lef) and os.path.getsize(lef):
    library = odb.read_lef(database, lef)
    master = library.findMaster(TOP) if library else None
result(master is not None, "lef cell", f"{os.path.basename(lef)} {'holds' if master else 'lacks'} {TOP}")
if master is not None:
    size = (round(master.getWidth() / units, 3), round(master.getHeight() / units, 3))
    result(size == (die[2], die[3]) and master.getType() == "BLOCK", "lef size",
           f"{master.getType()} {size[0]} x {size[1]} um against the die {die[2]} x {die[3]} um")

    abstract = {terminal.getName(): layered(box for pin in terminal.getMPins() for box in pin.getGeometry())
                for terminal in master.getMTerms()}
    missing = sorted(set(pins) - set(abstract))
    extra = sorted(set(abstract) - set(pins))
    moved = sorted(name for name in set(pins) & set(abstract) if pins[name] != abstract[name])
    layers = {}
    for shapes in abstract.values():
        for layer, _ in shapes:
            layers[layer] = layers.get(layer, 0) + 1
    result(not missing and not extra and not moved, "lef pins",
           f"{len(abstract)} pins, shapes by layer {dict(sorted(layers.items()))}; "
           f"missing {missing[:5]}, extra {extra[:5]}, moved {moved[:5]}")

    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), set()).add(microns(box, units))
    whole = {(0.0, 0.0, die[2], die[3])}
    unblocked = [layer for layer in WHOLE_LAYERS if obstructions.get(layer) != whole]
    result(not unblocked, "lef obstructions, signal layers",
           f"{', '.join(WHOLE_LAYERS)} obstructed over the whole block; not so: {unblocked}")
    for layer in STRAP_LAYERS:
        found = obstructions.get(layer, set())
        result(bool(found) and found == straps[layer], f"lef obstructions, {layer}",
               f"{len(found)} rectangles against {len(straps[layer])} grid straps in the database")

# Layout, as the chip's assembly reads it
gds = os.path.join(args.views, f"{TOP}.gds")
layout = klayout.Layout()
try:
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
except RuntimeError as error:
    tops = []
    print(f"INFO  {os.path.basename(gds)}: {error}")
result(tops == [TOP], "gds top cell", f"top cells {tops}")
if tops == [TOP]:
    top = layout.top_cell()
    box = top.dbbox()
    bounds = tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
    result(bounds == die, "gds size", f"bounding box {bounds} against the die {die}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            placed[name] = placed.get(name, 0) + 1
    result(placed == macros, "gds macros", f"{sum(placed.values())} macro instances {placed}")

    # Labels must sit inside a pin shape of their own name and layer
    numbers = {}
    with open(os.environ["LAYER_MAP"]) as map_file:
        for line in map_file:
            words = line.split()
            if len(words) == 4 and "NET" in words[1].split(","):
                numbers[int(words[2])] = words[0]
    labels = {}
    for index in layout.layer_indexes():
        layer = numbers.get(layout.get_info(index).layer)
        for shape in top.shapes(index).each(klayout.Shapes.STexts):
            point = shape.text.trans.disp
            labels.setdefault(shape.text_string, []).append((layer, point.x * layout.dbu, point.y * layout.dbu))
    unlabelled = []
    for name, shapes in pins.items():
        inside = any(layer == pin_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                     for layer, x, y in labels.get(name, []) for pin_layer, box in shapes)
        if not inside:
            unlabelled.append(name)
    result(not unlabelled, "gds pins",
           f"{len(pins) - len(unlabelled)} of {len(pins)} pins labelled on their own shape; not so: {unlabelled[:5]}")

print(f"views check layout: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
