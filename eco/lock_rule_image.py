import os
import re

import pya

# new cells and their places from the DEF, in DEF units
text = open(layout_def).read()
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
added = re.findall(r"^\s*- (lock_rule_\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
if not added:
    raise SystemExit(f"no lock_rule_ cell in {layout_def}")

platform = os.environ["PLATFORM_DIR"]
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
    lef = open(f"{platform}/lef/{name}").read()
    for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M):
        sizes[macro] = (float(width), float(height))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marks = layout.layer(1000, 0)
window = pya.DBox()
for name, master, x, y in added:
    width, height = sizes[master]
    box = pya.DBox(int(x) / def_units, int(y) / def_units, int(x) / def_units + width, int(y) / def_units + height)
    top.shapes(marks).insert(box)
    window += box
window = window.enlarged(4.0, 4.0)

# the metals up to M5 and their vias, with the new cells outlined
shown = {"19/0", "21/0", "20/0", "25/0", "30/0", "35/0", "40/0", "45/0", "50/0"}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source.split("@")[0].strip() in shown
    iterator.next()
node = pya.LayerPropertiesNode()
node.source = "1000/0"
node.frame_color = 0xd00000
node.fill_color = 0xd00000
node.dither_pattern = 1
node.width = 3
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
view.save_image(image, 1000, round(1000 * window.height() / window.width()))
print(f"{len(added)} new cells drawn in {window}")
