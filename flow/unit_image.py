import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import odb

database, image = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else f"idu, {Path(database).parent.name}/{Path(database).name}"

units = [
    ("fetch", "fetch buffer (u_fetch)", "#1f77b4"),
    ("length", "length decoder (u_length)", "#ff7f0e"),
    ("marker", "marker (u_marker)", "#d62728"),
    ("align", "aligner (u_align)", "#2ca02c"),
    ("lookup", "template lookup (u_lookup)", "#9467bd"),
    ("fill", "field fill (u_fill)", "#e377c2"),
    ("out", "output buffer (u_out)", "#17becf"),
    ("bist", "BIST (u_bist)", "#8c564b"),
    ("config", "configuration (u_config)", "#bcbd22"),
    ("other", "clock tree, reset, scan, other", "#7f7f7f"),
    ("spacer", "fill and tap cells", "#e2e2e2"),
]
named_units = ("fetch", "length", "marker", "align", "lookup", "out", "bist", "config")
lane_units = ("align", "lookup")

if not Path(database).is_file():
    sys.exit(f"no database {database}")
chip = odb.dbDatabase.create()
odb.read_db(chip, database)
block = chip.getChip().getBlock()
if block.getDieArea().dy() == 0:
    sys.exit(f"no floorplan in {database}")


def unit_of(name):
    match = re.match(r"(?:g_lane\[\d+\]\.)?u_(\w+)\.", name.replace("\\", ""))
    if match and match.group(1) in named_units:
        return match.group(1)
    return None


# data pins of each master; scan and clock pins are left out so that the scan chains, scan
# enable and clock trees do not pull cells into a unit
pins_of = {}


def pins(master):
    if master.getName() not in pins_of:
        terms = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        register = master.isBlock() or any(term.getSigType() == "CLOCK" for term in terms)
        skipped = ("SE", "SI", "CLK", "GCLK", "clk") if register else ()
        inputs = {term.getName() for term in terms if term.getIoType() == "INPUT" and term.getName() not in skipped}
        outputs = {term.getName() for term in terms if term.getIoType() == "OUTPUT" and term.getName() not in skipped}
        pins_of[master.getName()] = (register, inputs, outputs)
    return pins_of[master.getName()]


# connection graph of the placed cells
cells = []
spacers = []
register = []
seed = {}
inputs = []
outputs = []
driver = {}
sinks = defaultdict(list)
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        spacers.append(instance)
        continue
    index = len(cells)
    cells.append(instance)
    is_register, input_pins, output_pins = pins(master)
    register.append(is_register)
    unit = unit_of(instance.getName())
    if unit and is_register:
        seed[index] = unit
    cell_inputs, cell_outputs = [], []
    for term in instance.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        pin = term.getMTerm().getName()
        if pin in output_pins:
            driver[net.getId()] = index
            cell_outputs.append(net.getId())
        elif pin in input_pins:
            sinks[net.getId()].append(index)
            cell_inputs.append(net.getId())
    inputs.append(cell_inputs)
    outputs.append(cell_outputs)


missing = set(named_units) - set(seed.values())
if missing:
    sys.exit(f"no register of {', '.join(sorted(missing))} in {database}")


# each logic cell takes the unit of its nearest registers, by a majority of those at the same depth
def spread(step):
    label = {}
    frontier = dict(seed)
    while frontier:
        votes = defaultdict(Counter)
        for cell, unit in frontier.items():
            for reached in step(cell):
                if not register[reached] and reached not in label:
                    votes[reached][unit] += 1
        frontier = {cell: count.most_common(1)[0][0] for cell, count in votes.items()}
        label.update(frontier)
    return label


downstream = spread(lambda cell: [driver[net] for net in inputs[cell] if net in driver])
upstream = spread(lambda cell: [sink for net in outputs[cell] for sink in sinks[net]])

# field fill has no registers of its own, so it is the logic between a lane's registers or
# macros and the output buffer
category = []
for index in range(len(cells)):
    if index in seed:
        category.append(seed[index])
    elif downstream.get(index) == "out" and upstream.get(index) in lane_units:
        category.append("fill")
    else:
        category.append(downstream.get(index) or upstream.get(index) or "other")

# drawing, in database units
picture = kdb.Layout()
micron = block.getDbUnitsPerMicron()
picture.dbu = 1 / micron
canvas = picture.create_cell("units")
layer_of = {key: picture.layer(index, 0) for index, (key, _, _) in enumerate(units)}
macro_layer = picture.layer(30, 0)
outline_layer = picture.layer(31, 0)
pin_layer = picture.layer(32, 0)
text_layer = picture.layer(33, 0)


def box(rectangle):
    return kdb.Box(rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax())


counts = Counter()
areas = Counter()
sums = defaultdict(lambda: [0.0, 0.0])
macros = []
for instance, key in zip(cells, category):
    shape = box(instance.getBBox())
    if instance.getMaster().isBlock():
        macros.append((instance, shape))
        continue
    canvas.shapes(layer_of[key]).insert(shape)
    counts[key] += 1
    areas[key] += shape.area()
    center = shape.center()
    sums[key][0] += center.x * shape.area()
    sums[key][1] += center.y * shape.area()
for instance in spacers:
    canvas.shapes(layer_of["spacer"]).insert(box(instance.getBBox()))
    counts["spacer"] += 1

die = box(block.getDieArea())
canvas.shapes(outline_layer).insert(die)


# stroke font of the view, the one with lower case letters
def write(text, x, y, size):
    canvas.shapes(text_layer).insert(kdb.Text(text, kdb.Trans(round(x), round(y)), round(size), 0))


for instance, shape in macros:
    canvas.shapes(macro_layer).insert(shape)
    lane, bank = re.match(r"g_lane\[(\d+)\]\.u_lookup\.g_bank\[(\d+)\]", instance.getName().replace("\\", "")).groups()
    write(f"{lane}.{bank}", shape.left + 1 * micron, shape.top - 4 * micron, 2.5 * micron)

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for rectangle in pin.getBoxes():
            canvas.shapes(pin_layer).insert(box(rectangle).enlarged(micron // 2))

# legend right of the die
size = 0.018 * die.height()
left = die.right + 2 * size
top = die.top - size
write(title, left, top, size)
top -= 2.5 * size
for key, label, _ in units:
    canvas.shapes(layer_of[key]).insert(kdb.Box(left, top - 0.1 * size, left + size, top + 0.9 * size))
    canvas.shapes(outline_layer).insert(kdb.Box(left, top - 0.1 * size, left + size, top + 0.9 * size))
    write(label, left + 1.6 * size, top, size)
    write(f"{counts[key]:,} cells", left + 1.6 * size, top - 1.2 * size, 0.8 * size)
    top -= 3 * size
canvas.shapes(macro_layer).insert(kdb.Box(left, top - 0.1 * size, left + size, top + 0.9 * size))
write("macro, lane.bank", left + 1.6 * size, top, size)
top -= 1.5 * size
canvas.shapes(pin_layer).insert(kdb.Box(left, top - 0.1 * size, left + size, top + 0.9 * size))
write("pins", left + 1.6 * size, top, size)

print(f"{'unit':<34} {'cells':>7} {'area um2':>9} {'x um':>6} {'y um':>6}")
for key, label, _ in units[:-1]:
    if counts[key]:
        x, y = (value / areas[key] / micron for value in sums[key])
        print(f"{label:<34} {counts[key]:>7} {areas[key] / micron ** 2:>9.0f} {x:>6.1f} {y:>6.1f}")
print(f"die {die.width() / micron:.2f} x {die.height() / micron:.2f} um")

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
styles = [(f"{index}/0", color, 0, 1) for index, (_, _, color) in reversed(list(enumerate(units)))]
styles += [("30/0", units[4][2], 1, 2), ("31/0", "#000000", 1, 1), ("32/0", "#000000", 0, 1), ("33/0", "#000000", 0, 1)]
for source, color, dither, width in styles:
    node = klay.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
longest = max(len(label) for _, label, _ in units)
right = left + (1.6 + 0.5 * longest) * size
frame = (die + kdb.Box(left, die.bottom, right, die.top)).enlarged(0.02 * die.height()).to_dtype(picture.dbu)
height_pixels = 1000
width_pixels = round(height_pixels * frame.width() / frame.height())
view.save_image_with_options(image, width_pixels, height_pixels, 0, 2, 0, frame, False)
print(f"wrote {image} ({width_pixels} x {height_pixels})")
