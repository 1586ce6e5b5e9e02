import re

import pya

sizes = {}
for path in lef_files.split():
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("picture")
styles = [("die", 0xFFFFFF, 0x000000, 1), ("blockage", 0xD8D8D8, 0xA0A0A0, 2), ("sram", 0x7A7A8C, 0x404050, 0),
          ("cell", 0xF0C890, 0xF0C890, 0), ("scan flop", 0xC87830, 0xC87830, 0),
          ("clock gate", 0xD02020, 0xD02020, 0), ("strap", 0x3060C0, 0x3060C0, 5), ("pin", 0xD02020, 0xD02020, 0)]
layers = {name: layout.layer(index, 0, name) for index, (name, *_) in enumerate(styles)}
top.shapes(layers["die"]).insert(pya.Box(*die))

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "sram" if master.startswith("RM_") or master == "saft_focus" else "scan flop" if master.startswith("sg13g2_sdf") else \
        "clock gate" if master.startswith("sg13g2_slgcp") else "cell"
    top.shapes(layers[kind]).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))

blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
    top.shapes(layers["blockage"]).insert(pya.Box(*map(int, box)))

special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
for width, x1, y1, x2, y2 in re.findall(
        r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
    x1, y1, half = int(x1), int(y1), int(width) // 2
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    top.shapes(layers["strap"]).insert(pya.Box(min(x1, x2) - half, min(y1, y2), max(x1, x2) + half, max(y1, y2)))

pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
for x, y in re.findall(r"USE SIGNAL.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.S):
    top.shapes(layers["pin"]).insert(pya.Box(int(x) - 600, int(y), int(x) + 600, int(y) + 6000))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, (name, fill, frame, dither) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.transparent = name == "strap"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# 745 pixels on the longer side
aspect = (die[2] - die[0]) / (die[3] - die[1])
width, height = (745, round(745 / aspect)) if aspect > 1 else (round(745 * aspect), 745)
view.save_image(png_file, width, height)
