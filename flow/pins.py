"""Pin placement of kenitra_bpc."""
import re
import sys

import odb

SIDE_OF_PORT = [
    (r"adc_", "west"),
    (r"dac\d_data", "east"),
    (r"link_(rx|tx)_", "north"),
    (r"", "south"),
]
LAYER_OF_SIDE = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
TRACK_PITCH = {"Metal3": 0.42, "Metal4": 0.48}
PIN_LENGTH = 1.0
TAP_KEEPOUT = 40.0


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def place(block, die, core, spans, taps):
    """Place every signal pin on its side of the die, on the routing grid, clear of the supply taps."""
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next(side for pattern, side in SIDE_OF_PORT if re.match(pattern, bterm.getName()))
        ports.setdefault(side, []).append(bterm.getName())
    for names in ports.values():
        names.sort(key=bit_order)

    def microns(value):
        return value * dbu

    # West: beam and gap below the mid-west supply tap, left and right above it
    pitch, group_gap = microns(2.52), microns(8.4)
    tap_gap = 2 * (microns(TAP_KEEPOUT) + pitch)
    centre = taps["west"][0]
    west = {}
    for order, channel in enumerate(["adc_gap", "adc_beam"]):
        names = [name for name in ports["west"] if name.startswith(channel + "[")]
        top = centre - tap_gap // 2 - order * (14 * pitch + group_gap)
        west.update({name: top - (13 - bit) * pitch for bit, name in enumerate(names)})
    for order, channel in enumerate(["adc_left", "adc_right"]):
        names = [name for name in ports["west"] if name.startswith(channel + "[")]
        bottom = centre + tap_gap // 2 + order * (14 * pitch + group_gap)
        west.update({name: bottom + bit * pitch for bit, name in enumerate(names)})
    if sorted(west) != sorted(ports["west"]):
        sys.exit(f"pins: west ports not grouped by channel: {sorted(set(ports['west']) - set(west))}")
    low, high = spans["west"]
    if min(west.values()) < low or max(west.values()) > high:
        sys.exit("pins: the ADC pins do not fit between the ramp rows")

    # East: each DAC channel beside its sine table
    east = {}
    for channel, centre in spans["east"].items():
        names = [name for name in ports["east"] if name.startswith(f"dac{channel}_data[")]
        east.update({name: centre + int((bit - 6.5) * pitch) for bit, name in enumerate(names)})
    if sorted(east) != sorted(ports["east"]):
        sys.exit("pins: east ports are not the four DAC channels")

    # North: the link in the gap of the north row
    pitch = microns(4.8)
    names = sorted(ports["north"], key=lambda name: (not name.startswith("link_rx"), bit_order(name)))
    left, right = spans["north"]
    start = (left + right) // 2 - (len(names) - 1) * pitch // 2
    north = {name: start + index * pitch for index, name in enumerate(names)}
    if start < left or start + len(names) * pitch > right:
        sys.exit("pins: the link pins do not fit in the north gap")

    # South: clock entry in the middle, test pins on either side
    before = [f"scan_in[{bit}]" for bit in range(9)] + ["scan_en", "test_mode", "link_rst_n", "link_clk"]
    after = ["rst_n", "tck", "trst_n", "tms", "tdi", "tdo"] + [f"scan_out[{bit}]" for bit in range(9)]
    if sorted(before + ["clk"] + after) != sorted(ports["south"]):
        sys.exit(f"pins: unexpected south ports {sorted(set(ports['south']) ^ set(before + ['clk'] + after))}")
    centre = (spans["south"][0] + spans["south"][1]) // 2
    if centre - (len(before) + 2) * pitch < spans["south"][0] or centre + (len(after) + 3) * pitch > spans["south"][1]:
        sys.exit("pins: the clock and test pins do not fit in the south gap")
    south = {"clk": centre}
    south.update({name: centre - (len(before) - index + 2) * pitch for index, name in enumerate(before)})
    south.update({name: centre + (index + 3) * pitch for index, name in enumerate(after)})

    # Shapes
    for side, positions in [("west", west), ("east", east), ("north", north), ("south", south)]:
        layer = tech.findLayer(LAYER_OF_SIDE[side])
        track = round(TRACK_PITCH[layer.getName()] * dbu)
        half_width = max(layer.getWidth(), round(0.24 * dbu)) // 2
        length = round(PIN_LENGTH * dbu)
        for name, position in positions.items():
            position = round(position / track) * track
            if any(abs(position - tap) < microns(TAP_KEEPOUT) for tap in taps.get(side, [])):
                sys.exit(f"pins: {name} lies on the {side} supply tap")
            if side == "west":
                box = (die[0], position - half_width, die[0] + length, position + half_width)
            elif side == "east":
                box = (die[2] - length, position - half_width, die[2], position + half_width)
            elif side == "north":
                box = (position - half_width, die[3] - length, position + half_width, die[3])
            else:
                box = (position - half_width, die[1], position + half_width, die[1] + length)
            bpin = odb.dbBPin_create(block.findBTerm(name))
            odb.dbBox_create(bpin, layer, *box)
            bpin.setPlacementStatus("FIRM")
    print(f"pins: {len(west)} west, {len(east)} east, {len(north)} north, {len(south)} south")
