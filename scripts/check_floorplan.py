"""Floorplan and scan targets of kenitra_bpc, held on a placed database or DEF."""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
import engines  # noqa: E402

SETTINGS = "flow/settings.mk"
DEFAULT_DATABASE = "build/kenitra_bpc/4_1_scan.odb"

# Targets of the specification
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
PIN_CHANNEL_UM = 40.0
# The SRAMs' wells and buried n-layer reach their edges: two ramp tables
# 0.32 um apart broke NBL.c, NBL.d and NW.b1 in sign-off's DRC
MACRO_SPACING_UM = 10.0
EDGE_PIN_PITCH_UM = 4.8
ENGINE_SPAN_UM = 20.0
# The engine regions are dropped after global placement, and buffering,
# legalization and timing repair then move an engine's cells a little further
# from its table. This allowance goes on top of the region's depth.
LEGALIZATION_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORE_CHAINS = 8
LINK_CHAINS = 1

RAMP_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
HISTORY_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SINE_MACRO = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# History faces down to the logic below it, the ramp tables face the core from their rows
PLANNED_PIN_SIDE = {HISTORY_MACRO: "south"}
ROW_PIN_SIDE = {"north": "south", "south": "north"}

SOUTH_PORTS = {"clk", "rst_n", "link_clk", "link_rst_n", "tck", "trst_n", "tms", "tdi", "tdo",
               "test_mode", "scan_en"}

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z0-9_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load_block(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef")
                 for name in settings["MACROS"].split()]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def side_of_box(box, area, tolerance):
    if box.xMin() - area.xMin() <= tolerance:
        return "west"
    if area.xMax() - box.xMax() <= tolerance:
        return "east"
    if box.yMin() - area.yMin() <= tolerance:
        return "south"
    if area.yMax() - box.yMax() <= tolerance:
        return "north"
    return "inside"


def expected_side(name):
    base = name.split("[")[0]
    if base.startswith("adc_"):
        return "west"
    if base.startswith("dac"):
        return "east"
    if base.startswith("link_rx_") or base.startswith("link_tx_"):
        return "north"
    if base in SOUTH_PORTS or base.startswith("scan_"):
        return "south"
    return None


def is_filler(master):
    return master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def is_scan_flop(master):
    return master.getName().startswith("sg13g2_sdf")


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master.getName()) is not None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm
    return None


def pin_side(inst):
    """The macro edge that its signal pins stand on, after its orientation."""
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x,
                 "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def ramp_rows(settings):
    return {side: settings.get(f"RAMP_{side.upper()}", "").split() for side in ROW_PIN_SIDE}


def check_settings(settings):
    failures = []
    if abs(float(settings.get("UTILIZATION", "0")) * 100 - UTILIZATION_PCT) > 1e-6:
        failures.append(f"UTILIZATION {settings.get('UTILIZATION')}")
    rows = ramp_rows(settings)
    for side, slots in rows.items():
        if len(slots) != 4 or slots.count("-") != 1:
            failures.append(f"RAMP_{side.upper()} '{' '.join(slots)}' is not three tables and a gap")
    tables = sorted(slot for slots in rows.values() for slot in slots if slot != "-")
    if tables != [str(index) for index in range(6)]:
        failures.append(f"ramp rows name tables {' '.join(tables)}, planned 0 to 5 once each")
    if not 0 < float(settings.get("ENGINE_REGION_FILL", "0")) <= 1:
        failures.append(f"ENGINE_REGION_FILL {settings.get('ENGINE_REGION_FILL')}")
    if float(settings.get("MACRO_HALO", "0")) <= 0:
        failures.append(f"MACRO_HALO {settings.get('MACRO_HALO')}")
    layers = re.match(r"(\w+)-(\w+)$", settings.get("ROUTE_LAYERS", ""))
    if not layers or layers.group(1) not in SIGNAL_LAYERS or layers.group(2) != SIGNAL_LAYERS[-1]:
        failures.append(f"ROUTE_LAYERS {settings.get('ROUTE_LAYERS')}")
    report("settings", not failures,
           "; ".join(failures) if failures else
           f"utilization {settings['UTILIZATION']}, ramp rows {settings['RAMP_NORTH']} north and "
           f"{settings['RAMP_SOUTH']} south, engine regions filled to {settings['ENGINE_REGION_FILL']}, "
           f"halo {settings['MACRO_HALO']} um, signals on {settings['ROUTE_LAYERS']}")


def check_utilization(block, macros, cells, scale):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros + cells)
    percent = 100.0 * area / core_area
    # The outline is sized for the routed database, to which the tree, repair
    # and the ECO add about 4 points, so placement only has to stay below the band
    report("utilization", percent <= UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT,
           f"{percent:.1f}% of {core.dx() / scale:.0f} x {core.dy() / scale:.0f} um "
           f"({len(cells)} cells and {len(macros)} macros; at most {UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT:.0f} "
           f"when placed, {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f} routed, see the clock report)")


def check_keepouts(macros, cells, settings, scale):
    halo = round(float(settings["MACRO_HALO"]) * scale)
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        keepouts.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for cell in cells:
        box = cell.getBBox()
        for name, left, bottom, right, top in keepouts:
            if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
                intruders.append(f"{cell.getName()} by {name}")
    report("keep-outs", not intruders,
           f"{len(intruders)} cells within {settings['MACRO_HALO']} um of a macro"
           + (": " + ", ".join(intruders[:5]) if intruders else ""))


def ramp_tables(macros):
    return {engines.engine_of(inst): inst for inst in macros if inst.getMaster().getName() == RAMP_MACRO}


def label(name):
    return name.replace("\\", "")


def check_rows(block, tables, settings, scale):
    core = block.getCoreArea()
    tile = float(settings["ROUTING_TILE"]) * scale
    failures = []
    offsets = []
    gaps = []
    for side, slots in ramp_rows(settings).items():
        x = core.xMin()
        gap = None
        for slot in slots:
            if slot == "-":
                gap = [x, None]
                continue
            table = tables.get(int(slot))
            if table is None:
                failures.append(f"no ramp table {slot}")
                continue
            box = table.getBBox()
            if gap and gap[1] is None:
                gap[1] = box.xMin()
            offset = core.yMax() - box.yMax() if side == "north" else box.yMin() - core.yMin()
            offsets.append(offset)
            if not 0 <= offset <= tile:
                failures.append(f"ramp table {slot} stands {offset / scale:.2f} um off the {side} core edge")
            facing = pin_side(table)
            if facing != ROW_PIN_SIDE[side]:
                failures.append(f"ramp table {slot} has its pins {facing}, away from the core")
            if box.xMin() < x:
                failures.append(f"ramp table {slot} overlaps its western neighbour in the {side} row "
                                f"or is out of order")
            x = box.xMax()
        if gap is None:
            continue
        if gap[1] is None:
            gap[1] = core.xMax()
        pins = [box for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"
                and expected_side(bterm.getName()) == side for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        width = (gap[1] - gap[0]) / scale
        needed = len(pins) * EDGE_PIN_PITCH_UM
        gaps.append(f"{side} {width:.1f} um for {len(pins)} pins")
        if width < needed:
            failures.append(f"the {side} gap is {width:.1f} um, {len(pins)} pins need {needed:.1f}")
        outside = [box for box in pins if box.xMin() < gap[0] or box.xMax() > gap[1]]
        if outside:
            failures.append(f"{len(outside)} of {len(pins)} {side} pins lie outside the {side} gap")
    report("ramp rows", not failures,
           "; ".join(failures) if failures else
           f"{len(offsets)} tables within {max(offsets) / scale:.2f} um of their core edge, pins to the core, "
           f"gaps {' and '.join(gaps)}")


def check_engines(block, tables, settings, scale):
    fill = float(settings["ENGINE_REGION_FILL"])
    halo = float(settings["MACRO_HALO"]) * scale
    span = ENGINE_SPAN_UM * scale
    row_height = block.getRows()[0].getSite().getHeight()
    north = ramp_rows(settings)["north"]
    members = engines.members(block, tables)
    others = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    away = []
    counts = []
    total = 0
    for index, table in sorted(tables.items()):
        box = table.getBBox()
        width = box.xMax() - box.xMin()
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members[index])
        # Region depth as the floorplan sizes it
        depth = -(-int(area / max(fill, 0.1) / width) // row_height) * row_height
        reach = halo + depth + LEGALIZATION_UM * scale
        edge = box.yMin() if str(index) in north else box.yMax()
        registers = [inst for inst in members[index] if engines.SEQUENTIAL.match(inst.getMaster().getName())]
        misplaced = 0
        for register in registers:
            cell = register.getBBox()
            x = (cell.xMin() + cell.xMax()) // 2
            y = (cell.yMin() + cell.yMax()) // 2
            distance = edge - y if str(index) in north else y - edge
            problem = None
            if distance < 0:
                problem = f"behind ramp table {index}"
            elif distance > reach:
                problem = (f"{distance / scale:.1f} um from the pin edge of ramp table {index}, "
                           f"at most {reach / scale:.1f}")
            elif cell.xMin() < box.xMin() - span or cell.xMax() > box.xMax() + span:
                problem = f"beside ramp table {index}, more than {ENGINE_SPAN_UM:.0f} um past its ends"
            else:
                near_x = min(max(x, box.xMin()), box.xMax())
                left, right = min(x, near_x), max(x, near_x)
                bottom, top = min(y, edge), max(y, edge)
                for other in others:
                    blocking = other.getBBox()
                    if other.getName() != table.getName() and blocking.xMin() < right and left < blocking.xMax() \
                            and blocking.yMin() < top and bottom < blocking.yMax():
                        problem = f"behind {label(other.getName())} from ramp table {index}"
                        break
            if problem:
                misplaced += 1
                away.append(f"{label(register.getName())} at {x / scale:.1f}, {y / scale:.1f} um, {problem}")
        counts.append(f"{index}: {len(registers) - misplaced} of {len(registers)}")
        total += len(registers)
    report("engines", bool(counts) and not away,
           f"{len(away)} of {total} ramp engine registers away from their tables "
           f"(in place by engine {', '.join(counts)})" + (": " + "; ".join(away[:5]) if away else ""))


def check_pin_sides(block, scale):
    die = block.getDieArea()
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        wanted = expected_side(bterm.getName())
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                counted += 1
                side = side_of_box(box, die, scale)
                if side != wanted:
                    wrong.append(f"{bterm.getName()} {side} (wanted {wanted})")
    report("pin sides", counted > 0 and not wrong,
           f"{len(wrong)} of {counted} pins off their side" + (": " + ", ".join(wrong[:5]) if wrong else ""))


def check_orientation(block, macros, scale):
    core = block.getCoreArea()
    depth = round(PIN_CHANNEL_UM * scale)
    wrong = []
    for macro in macros:
        master = macro.getMaster().getName()
        side = pin_side(macro)
        planned = PLANNED_PIN_SIDE.get(master)
        box = macro.getBBox()
        front = {"south": (box.xMin(), box.yMin() - depth, box.xMax(), box.yMin()),
                 "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth),
                 "west": (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax()),
                 "east": (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())}.get(side)
        problem = None
        if front is None:
            problem = "no signal pins"
        elif planned and side != planned:
            problem = f"pins {side}, planned {planned}"
        elif front[0] < core.xMin() or front[1] < core.yMin() or front[2] > core.xMax() or front[3] > core.yMax():
            problem = f"pins {side} face the core edge"
        else:
            for other in macros:
                near = other.getBBox()
                if other is not macro and front[0] < near.xMax() and near.xMin() < front[2] \
                        and front[1] < near.yMax() and near.yMin() < front[3]:
                    problem = f"pins {side} face {other.getName()}"
        if problem:
            wrong.append(f"{macro.getName()} {macro.getOrient()} {problem}")
    report("orientation", bool(macros) and not wrong,
           f"{len(macros) - len(wrong)} of {len(macros)} macros have {PIN_CHANNEL_UM:.0f} um of placement "
           f"area in front of their pins" + (": " + "; ".join(wrong) if wrong else ""))


def check_macros(block, macros, scale):
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid() or 1
    problems = []
    for index, macro in enumerate(macros):
        box = macro.getBBox()
        name = macro.getName()
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {macro.getPlacementStatus()}, not fixed")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            problems.append(f"{name} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the {grid / scale} um grid")
        for other in macros[index + 1:]:
            near = other.getBBox()
            if (box.xMin() < near.xMax() and near.xMin() < box.xMax()
                    and box.yMin() < near.yMax() and near.yMin() < box.yMax()):
                problems.append(f"{name} overlaps {other.getName()}")
            else:
                apart = max(near.xMin() - box.xMax(), box.xMin() - near.xMax(),
                            near.yMin() - box.yMax(), box.yMin() - near.yMax()) / scale
                if apart < MACRO_SPACING_UM:
                    problems.append(f"{name} stands {apart:.2f} um from {other.getName()}")
    counts = {}
    for macro in macros:
        counts[macro.getMaster().getName()] = counts.get(macro.getMaster().getName(), 0) + 1
    planned = {RAMP_MACRO: 6, HISTORY_MACRO: 2, SINE_MACRO: 4}
    if counts != planned:
        problems.append(f"macros {counts}, planned {planned}")
    report("macros", not problems,
           "; ".join(problems) if problems else f"{len(macros)} macros fixed inside the core, "
           f"at least {MACRO_SPACING_UM:.0f} um apart")


def check_supplies(block, settings, scale):
    die = block.getDieArea()
    tolerance = float(settings.get("TOP1_PITCH", "0")) * scale
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    taps = [("north", die.xMin() + width / 4), ("north", die.xMin() + 3 * width / 4),
            ("south", die.xMin() + width / 4), ("south", die.xMin() + 3 * width / 4),
            ("west", die.yMin() + height / 2)]
    problems = []
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        if net is None or net.getSigType() != kind:
            problems.append(f"no {kind.lower()} net {name}")
            continue
        boxes = [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        found = []
        for box in boxes:
            side = side_of_box(box, die, scale)
            centre = (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else (box.yMin() + box.yMax()) / 2
            found.append((side, centre))
        for side, position in taps:
            if not any(side == other and abs(position - centre) <= tolerance for other, centre in found):
                problems.append(f"{name} has no pin at its {side} tap near {position / scale:.0f} um")
        if len(boxes) != len(taps):
            problems.append(f"{name} has {len(boxes)} pins, planned {len(taps)}")
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if unconnected:
        problems.append(f"{len(unconnected)} supply pins unconnected, such as {', '.join(unconnected[:3])}")
    report("supplies", not problems,
           "; ".join(problems) if problems else "VDD and VSS fed at their five taps, every supply pin connected")


def check_layers(block):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    wrong.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in {shape.getTechLayer().getName() for shape in wire.getShapes() if shape.getTechLayer()}:
            if layer not in SIGNAL_LAYERS:
                wrong.append(f"net {net.getName()} on {layer}")
    report("layers", not wrong,
           f"{len(wrong)} signal pins or wires above Metal5" + (": " + ", ".join(wrong[:5]) if wrong else ""))


def clock_root(flop):
    """The port whose clock reaches this flop, through buffers and clock gates."""
    iterm = flop.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other.getInst()
        if driver is None:
            return None
        source = driver.findITerm("CLK") if driver.getMaster().getName().startswith("sg13g2_slgcp") else \
            input_iterm(driver)
        net = source.getNet() if source else None
    return None


def is_first_stage(flop, domain):
    """A synchronizer's first stage: named so, or fed straight from another clock's flop."""
    if re.search(r"first(_stage)?\b", flop.getName()):
        return True
    data = flop.findITerm("D")
    net = data.getNet() if data else None
    if net is None:
        return False
    for other in net.getITerms():
        source = other.getInst()
        if other.isOutputSignal() and is_flop(source.getMaster()):
            return domain.get(source.getName()) != domain.get(flop.getName())
    return False


def scan_loads(net, seen=None):
    """Scan flops and scan outputs fed by this net, through buffers and inverters."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif is_repeater(inst.getMaster()):
            out = output_iterm(inst)
            if out:
                found += scan_loads(out.getNet(), seen)
    return found


def check_chains(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    domain = {inst.getName(): clock_root(inst) for inst in flops}
    chains = []
    problems = []
    on_chain = set()
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        members = []
        loads = scan_loads(bterm.getNet())
        end = None
        while loads:
            if len(loads) != 1:
                problems.append(f"chain {index} forks after {len(members)} flops")
                break
            load = loads[0]
            if isinstance(load, str):
                end = load
                break
            if load.getName() in on_chain:
                problems.append(f"chain {index} loops at {load.getName()}")
                break
            members.append(load)
            on_chain.add(load.getName())
            out = output_iterm(load)
            loads = scan_loads(out.getNet() if out else None)
        if not members:
            continue
        clocks = sorted({str(domain[inst.getName()]) for inst in members})
        chains.append((index, len(members), clocks))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes {' and '.join(clocks)}")
        if is_first_stage(members[-1], domain):
            problems.append(f"chain {index} ends on synchronizer stage {members[-1].getName()}")
    core = sum(1 for chain in chains if chain[2] == ["clk"])
    link = sum(1 for chain in chains if chain[2] == ["link_clk"])
    if core != CORE_CHAINS or link != LINK_CHAINS:
        problems.append(f"{core} chains on clk and {link} on link_clk, planned {CORE_CHAINS} and {LINK_CHAINS}")
    if any(chain[0] == 8 and chain[2] != ["link_clk"] for chain in chains):
        problems.append("chain 8 is not on link_clk")
    missed = [inst.getName() for inst in flops if inst.getName() not in on_chain and domain[inst.getName()] != "tck"]
    if missed:
        problems.append(f"{len(missed)} flops off the TAP are on no chain, such as {', '.join(missed[:3])}")
    lengths = ", ".join(f"{chain[1]}" for chain in sorted(chains))
    report("scan chains", not problems,
           "; ".join(problems) if problems else f"{len(chains)} chains of {lengths} flops, one clock each")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_DATABASE
    settings = read_settings(SETTINGS)
    check_settings(settings)
    if not os.path.exists(path):
        report("database", False, f"{path} is missing")
    else:
        block = load_block(path, settings)
        scale = block.getDbUnitsPerMicron()
        insts = list(block.getInsts())
        macros = [inst for inst in insts if inst.getMaster().isBlock()]
        cells = [inst for inst in insts if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
        check_utilization(block, macros, cells, scale)
        check_macros(block, macros, scale)
        check_supplies(block, settings, scale)
        check_keepouts(macros, cells, settings, scale)
        tables = ramp_tables(macros)
        check_rows(block, tables, settings, scale)
        check_engines(block, tables, settings, scale)
        check_pin_sides(block, scale)
        check_orientation(block, macros, scale)
        check_layers(block)
        check_chains(block)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
