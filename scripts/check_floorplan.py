import os
import re
import sys

import odb

UTILIZATION = 0.52
# cells and macros of the RTL freeze (commit a04e907), from which the core was sized
FREEZE_AREA = 8351.0 + 22472.0
ASPECT = 1.3
HALO = 2.0
CHANNEL = 6.0
MIDDLE_GAP = 8.0
EAST_STRIP = 20.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}
SUPPLY_PIN_LAYERS = {"M9"}
# the via stacks from M9 to the rails and macro pins leave small landing pads between
VIA_PAD = 1.0
PIN_EDGES = [
    (r"fetch_|redir_", "west"),
    (r"hop_", "east"),
    (r"clk$|rst_n$|scan_", "south"),
]
ORIENTATIONS = {"north": {"R0", "MY"}, "south": {"MX", "R180"}}
PIN_SIDE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

# findings by kind, so that one fault repeated over many pins or rows prints a few lines
failures = {}
SHOWN = 5


def fail(kind, message):
    failures.setdefault(kind, []).append(message)
    if len(failures[kind]) <= SHOWN:
        print("FAIL: " + message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def check_outline(block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(height / width - ASPECT) > 0.01 * ASPECT:
        fail("outline", f"die is {width:.2f} x {height:.2f} um, not 1:{ASPECT} with the long edges west and east")
    print(f"die {width:.2f} x {height:.2f} um")


def check_utilization(block):
    # The core was sized at the RTL freeze for 52% starting utilization and stays fixed, so a later
    # netlist keeps that core and only its own utilization moves. The core must be the frozen one, and
    # the frozen one must be the 52% core of the freeze's cell and macro area.
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    frozen = [float(value) for value in os.environ.get("FROZEN_CORE", "").split()]
    if len(frozen) != 2:
        fail("utilization", f"FROZEN_CORE is '{os.environ.get('FROZEN_CORE', '')}', not a width and a height")
    elif abs(width - frozen[0]) > 0.01 or abs(height - frozen[1]) > 0.01:
        fail("utilization", f"core is {width:.2f} x {height:.2f} um, not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    elif abs(FREEZE_AREA / (frozen[0] * frozen[1]) - UTILIZATION) > 0.01:
        fail("utilization", f"the frozen core gives {100 * FREEZE_AREA / (frozen[0] * frozen[1]):.1f}% starting utilization at the freeze, not {100 * UTILIZATION:.0f}%")
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    print(f"starting utilization at the freeze {100 * FREEZE_AREA / core_area:.1f}%, of this netlist {100 * area / core_area:.1f}% of {core_area:.0f} um2")


def macro_rows(block):
    core = box_um(block, block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    rows = {"north": [], "south": []}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(block, inst.getBBox())
            rows["north" if box[1] > middle else "south"].append((box, inst))
    for row in rows.values():
        row.sort(key=lambda entry: entry[0][0])
    return core, rows


def expected_places(names):
    """Row and half of each macro: even lanes west, odd lanes east, and in each half the first
    half of the bank pairs, in lane order, in the north row."""
    lanes = {}
    for name in names:
        match = re.search(r"lane\D*(\d+).*bank\D*(\d+)", name)
        if not match:
            fail("macros", f"cannot tell the lane of {name}")
            continue
        lanes.setdefault(int(match.group(1)), {})[int(match.group(2))] = name
    places = {}
    for half, parity in (("west", 0), ("east", 1)):
        pairs = []
        for lane in sorted(lane for lane in lanes if lane % 2 == parity):
            if sorted(lanes[lane]) != [0, 1, 2, 3]:
                fail("macros", f"lane {lane} has banks {sorted(lanes[lane])}, expected 0 to 3")
                continue
            pairs += [(lane, [lanes[lane][0], lanes[lane][1]]), (lane, [lanes[lane][2], lanes[lane][3]])]
        north = (len(pairs) + 1) // 2
        for index, (lane, pair) in enumerate(pairs):
            for name in pair:
                places[name] = (lane, "north" if index < north else "south", half)
    return places


def check_macros(block):
    core, rows = macro_rows(block)
    centre_x = (core[0] + core[2]) / 2
    names = [inst.getName() for row in rows.values() for _, inst in row]
    if not names or len(names) % 4:
        fail("macros", f"{len(names)} macros, expected four for each lane")
    places = expected_places(names)
    # the middle gap is the one space in a row wider than a channel, and divides the halves
    gaps = [box[2] for row in rows.values() for (box, _), (next_box, _) in zip(row, row[1:])
            if next_box[0] - box[2] > CHANNEL + 1.0]
    split = min(gaps) if gaps else centre_x
    for row_name, row in rows.items():
        for box, inst in row:
            name = inst.getName()
            orientation = str(inst.getOrient())
            if name not in places:
                continue
            lane, expected_row, expected_half = places[name]
            middle = (box[0] + box[2]) / 2
            half = "west" if middle < split else "east"
            if row_name != expected_row or half != expected_half:
                fail("quadrant", f"{name} of lane {lane} stands in the {row_name}-{half}, not the {expected_row}-{expected_half}")
            if orientation not in ORIENTATIONS[row_name]:
                fail("orientation", f"{name} is {orientation}, the {row_name} row takes {sorted(ORIENTATIONS[row_name])}")
            if row_name == "north" and core[3] - box[3] > 0.1:
                fail("macro edge", f"{name} stands {core[3] - box[3]:.2f} um below the north core edge")
            if row_name == "south" and box[1] - core[1] > 0.1:
                fail("macro edge", f"{name} stands {box[1] - core[1]:.2f} um above the south core edge")
        for (left_box, left), (right_box, right) in zip(row, row[1:]):
            gap = right_box[0] - left_box[2]
            facing = PIN_SIDE.get(str(left.getOrient())) == "east" and PIN_SIDE.get(str(right.getOrient())) == "west"
            backs = PIN_SIDE.get(str(left.getOrient())) == "west" and PIN_SIDE.get(str(right.getOrient())) == "east"
            if facing and abs(gap - CHANNEL) > 1.0:
                fail("channel", f"channel between {left.getName()} and {right.getName()} is {gap:.2f} um, not about {CHANNEL} um")
            elif backs and gap > 0.01 and abs(gap - MIDDLE_GAP) > 1.0:
                fail("channel", f"{left.getName()} and {right.getName()} stand {gap:.2f} um apart, neither back to back nor the middle gap")
            elif not facing and not backs:
                fail("channel", f"pin edges of {left.getName()} and {right.getName()} do not face a channel")
        if row:
            strip = core[2] - row[-1][0][2]
            if strip < EAST_STRIP - 0.5:
                fail("east strip", f"the {row_name} row leaves {strip:.2f} um at the east edge, less than {EAST_STRIP} um")


def in_halo(box, macro):
    return box[0] < macro[2] + HALO - 0.01 and macro[0] - HALO + 0.01 < box[2] and \
        box[1] < macro[3] + HALO - 0.01 and macro[1] - HALO + 0.01 < box[3]


def check_halos(block):
    _, rows = macro_rows(block)
    boxes = [box for row in rows.values() for box, _ in row]
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        if any(in_halo(box, macro) for macro in boxes):
            fail("halo", f"row {row.getName()} reaches into the {HALO} um halo of a macro")
    # global placement leaves cells off the rows, so only the cells on a row are held to the halo
    row_spans = {}
    for row in block.getRows():
        box = row.getBBox()
        row_spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    intruders = 0
    off_rows = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        raw = inst.getBBox()
        if not any(low <= raw.xMin() and raw.xMax() <= high for low, high in row_spans.get(raw.yMin(), [])):
            off_rows += 1
            continue
        box = box_um(block, raw)
        if any(in_halo(box, macro) for macro in boxes):
            intruders += 1
    if off_rows:
        print(f"note: {off_rows} cells are not on a row yet and were left out of the halo check")
    if intruders:
        fail("halo", f"{intruders} cells stand inside a macro halo")


def check_pins(block):
    die = box_um(block, block.getDieArea())
    _, rows = macro_rows(block)
    band_low = max(box[3] for box, _ in rows["south"]) if rows["south"] else die[1]
    band_high = min(box[1] for box, _ in rows["north"]) if rows["north"] else die[3]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() not in SUPPLY_PIN_LAYERS:
                        fail("pin layer", f"supply pin {name} on {box.getTechLayer().getName()}")
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if expected is None:
            fail("pin side", f"pin {name} has no edge of its own")
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                x0, y0, x1, y1 = box_um(block, box)
                edges = []
                if x0 <= die[0] + 0.001:
                    edges.append("west")
                if x1 >= die[2] - 0.001:
                    edges.append("east")
                if y0 <= die[1] + 0.001:
                    edges.append("south")
                if y1 >= die[3] - 0.001:
                    edges.append("north")
                if expected not in edges:
                    fail("pin side", f"pin {name} is on the {'/'.join(edges) or 'inside'} edge, not the {expected}")
                elif expected == "west" and not band_low <= (y0 + y1) / 2 <= band_high:
                    fail("pin side", f"pin {name} is outside the middle of the west edge")
                if layer not in SIGNAL_LAYERS:
                    fail("pin layer", f"pin {name} is on {layer}, above the signal layers")
        if not bterm.getBPins():
            fail("pin side", f"pin {name} is not placed")


def check_layers(block):
    if os.environ.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS or os.environ.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail("routing layers", f"signal routing is set to {os.environ.get('MIN_ROUTING_LAYER')}..{os.environ.get('MAX_ROUTING_LAYER')}, not up to {SIGNAL_LAYERS[-1]}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                x0, y0, x1, y1 = box_um(block, box)
                if layer in SUPPLY_WIRE_LAYERS or max(x1 - x0, y1 - y0) > VIA_PAD:
                    layers.add(layer)
        stray = layers - SUPPLY_WIRE_LAYERS
        if stray:
            fail("supply layers", f"{net.getName()} has wires on {sorted(stray)}, which signals own")
        if not {"M8", "M9"} <= layers:
            fail("supply layers", f"{net.getName()} has no straps on both M8 and M9")


def main():
    floorplan, placed = os.environ["CHECK_FLOORPLAN_DB"], os.environ["CHECK_DB"]
    print(f"floorplan {floorplan}")
    block = load(floorplan)
    check_outline(block)
    check_utilization(block)
    print(f"placed {placed}")
    block = load(placed)
    check_outline(block)
    check_macros(block)
    check_halos(block)
    check_pins(block)
    check_layers(block)
    if failures:
        for kind, messages in failures.items():
            print(f"{kind}: {len(messages)} findings")
        print(f"Floorplan check failed: {sum(len(m) for m in failures.values())} findings.")
        sys.exit(1)
    print("Floorplan check passed.")


main()
