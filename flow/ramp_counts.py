"""Nets and cells that each ramp table needs beside its pin edge, against the room that each arrangement gives."""
import json
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engines  # noqa: E402

env = os.environ
results = env["RESULTS"]
reports = env["REPORTS"]

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
floorplan = json.load(open(f"{reports}/floorplan.json"))
tables = {int(index): block.findInst(name) for index, name in floorplan["ramp_tables"].items()}

PIN_GROUPS = [
    ("data out", r"A_DOUT"),
    ("data in", r"A_DIN"),
    ("mask", r"A_BM"),
    ("address and controls", r"A_(ADDR|MEN|WEN|REN|DLY)"),
    ("BIST", r"A_BIST_(?!CLK)"),
    ("clock", r"A_(BIST_)?CLK"),
]


def is_tied(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and re.match(r"sg13g2_tie", iterm.getInst().getMaster().getName()):
            return True
    return False


# Pins and nets by group
members = engines.members(block, tables)
counts = {}
for index, table in sorted(tables.items()):
    groups = {}
    for label, pattern in PIN_GROUPS:
        pins, tied, nets = 0, 0, set()
        for iterm in table.getITerms():
            if not re.match(pattern, iterm.getMTerm().getName()) or iterm.getNet() is None:
                continue
            pins += 1
            if is_tied(iterm.getNet()):
                tied += 1
            else:
                nets.add(iterm.getNet().getName())
        groups[label] = {"pins": pins, "tied": tied, "nets": len(nets)}

    # Nets between the engine with its table and the rest of the block
    inside = {inst.getName() for inst in members[index]} | {table.getName()}
    crossing = 0
    for net in {iterm.getNet() for inst in members[index] for iterm in inst.getITerms() if iterm.getNet()}:
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getBTerms() or any(iterm.getInst().getName() not in inside for iterm in net.getITerms()):
            crossing += 1
    flops = [inst for inst in members[index] if engines.SEQUENTIAL.match(inst.getMaster().getName())]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members[index]) / dbu**2
    counts[index] = {
        "pins": groups,
        "table_nets": sum(group["nets"] for group in groups.values()),
        "engine_cells": len(members[index]),
        "engine_registers": len(flops),
        "engine_area_um2": round(area),
        "engine_nets_out": crossing,
    }

# Room at the pin edge
# A closed channel is left only through its open end, on the horizontal
# layers. A pin edge that faces open core is left on the vertical layers
# along its whole width. Capacities are the router's, after its layer
# adjustments.
adjust = dict(zip(env["LAYER_ADJUSTMENT"].split()[::2], map(float, env["LAYER_ADJUSTMENT"].split()[1::2])))
width = (tables[0].getBBox().xMax() - tables[0].getBBox().xMin()) / dbu
halo = float(env["MACRO_HALO"])
pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def tracks(length, layers):
    return {layer: int(length / pitch[layer] * (1 - adjust[layer])) for layer in layers}


arrangements = {
    "two columns, 90 um closed channels (release 1.0)": {
        "mouth": tracks(90, ["Metal3", "Metal5"]), "area_um2": round((90 - 2 * halo) * width * 0.30)},
    "two columns, 200 um closed channels": {
        "mouth": tracks(200, ["Metal3", "Metal5"]), "area_um2": round((200 - 2 * halo) * width * 0.30)},
    "north and south rows facing the core (chosen)": {
        "mouth": tracks(width, ["Metal2", "Metal4"]), "area_um2": None},
}
json.dump({"tables": counts, "arrangements": arrangements}, open(f"{reports}/ramp_counts.json", "w"), indent=1)

print(f"{'table':>5} " + "".join(f"{label:>22}" for label, _ in PIN_GROUPS)
      + f"{'engine cells':>14}{'registers':>11}{'area um2':>10}{'nets out':>10}")
for index, entry in sorted(counts.items()):
    groups = "".join(f"{group['nets']:>10} of {group['pins']:>3} pins" for group in entry["pins"].values())
    print(f"{index:>5} {groups}{entry['engine_cells']:>14}{entry['engine_registers']:>11}"
          f"{entry['engine_area_um2']:>10}{entry['engine_nets_out']:>10}")
for name, room in arrangements.items():
    area = f", {room['area_um2']} um2 of cells at a 30% cap" if room["area_um2"] else ", open core"
    print(f"{name}: mouth tracks {room['mouth']} (total {sum(room['mouth'].values())}){area}")
