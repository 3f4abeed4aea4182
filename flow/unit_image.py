import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from units import cell_units, units  # noqa: E402

database, image = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else f"idu, {Path(database).parent.name}/{Path(database).name}"

if not Path(database).is_file():
    sys.exit(f"no database {database}")
chip = odb.dbDatabase.create()
odb.read_db(chip, database)
block = chip.getChip().getBlock()
if block.getDieArea().dy() == 0:
    sys.exit(f"no floorplan in {database}")

try:
    cells, category, spacers = cell_units(block)
except ValueError as error:
    sys.exit(f"{error} in {database}")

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
