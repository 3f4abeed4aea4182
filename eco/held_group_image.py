import os
import re

import pya

# the ECO's cells, the nets routed again and the cells around them, from the final DEF
text = open(layout_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]

platform = os.environ["PLATFORM_DIR"] + "/lef/"
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"):
    lef = open(platform + name).read()
    for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M):
        sizes[macro] = (round(float(width) * units), round(float(height) * units))

cells = re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)
added = [(name, master, int(x), int(y)) for name, master, x, y in cells if name.startswith("held_group_")]
if not added:
    raise SystemExit(f"no held_group_ cell in {layout_def}")

# nets on a new cell's pin, and every net that the routing passes changed
names = {net for net, body in re.findall(r"^\s*- (\S+) (.*?);", nets, re.S | re.M)
         if re.search(r"\( held_group_\S+ \S+ \)", body)}
if os.path.exists(released):
    names |= set(open(released).read().split())

picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("held_group")
cell_layer = picture.layer(1, 0)
new_layer = picture.layer(2, 0)
metal_layers = {f"M{index}": picture.layer(10 + index, 0) for index in range(1, 8)}

window = pya.Box()
for name, master, x, y in added:
    width, height = sizes[master]
    box = pya.Box(x, y, x + width, y + height)
    canvas.shapes(new_layer).insert(box)
    window += box
window = window.enlarged(4 * units, 4 * units)

for name, master, x, y in cells:
    width, height = sizes.get(master, (0, 0))
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if width and window.overlaps(box):
        canvas.shapes(cell_layer).insert(box)

# each wire segment of the nets routed again, 20 nm wide
for net, body in re.findall(r"^\s*- (\S+) (.*?);", nets, re.S | re.M):
    if net not in names:
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", body):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous and layer in metal_layers:
                segment = pya.Box(min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
                canvas.shapes(metal_layers[layer]).insert(segment.enlarged(10, 10))
            previous = (x, y)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colours = [(1, "#cccccc", 1), (2, "#c00000", 1)] + [
    (10 + index, colour, 0) for index, colour in
    ((2, "#1f77b4"), (3, "#2ca02c"), (4, "#9467bd"), (5, "#ff7f0e"), (6, "#8c564b"), (7, "#17becf"))]
for layer, colour, dither in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(window) * picture.dbu)
view.save_image(image, 900, round(900 * window.height() / window.width()))
print(f"{len(added)} new cells and {len(names)} nets routed again drawn")
