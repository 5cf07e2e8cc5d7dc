import os
import re

import pya

# Layout layers of the picture, with their fill colours.
LAYERS = {
    "die": (0, 0xFFFFFF),
    "sram": (1, 0xC8C8C8),
    "low": (2, 0xB4C8E6),
    "M6": (6, 0xD01C1C),
    "M7": (7, 0x1C3CD0),
}
WIRE_WIDTH = 400

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
indexes = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}

# DIE AND SRAMS
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
scale = 1000.0 / units
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
top.shapes(indexes["die"]).insert(pya.Box(*[round(value * scale) for value in die]))
with open(sram_lef) as handle:
    width, height = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", handle.read()).groups()]
srams = 0
for x, y, orient in re.findall(r"^\s*- \S+ fakeregfile_64x64 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
    across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
    left, bottom = round(int(x) * scale), round(int(y) * scale)
    top.shapes(indexes["sram"]).insert(pya.Box(left, bottom, left + round(across * 1000), bottom + round(up * 1000)))
    srams += 1
if srams == 0:
    raise RuntimeError("clock_picture: no SRAM found in " + def_file)

# CLOCK WIRES
# Every routed segment of a clock net: M6 and M7 in colour, lower layers pale.
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
segments = 0
for net in re.findall(r"\n    - .*?;", nets, re.S):
    if "+ USE CLOCK" not in net:
        continue
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)", net):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        points = [pya.Point(round(int(x) * scale), round(int(y) * scale)) for x, y in ((x1, y1), (x2, y2))]
        name = layer if layer in ("M6", "M7") else "low"
        top.shapes(indexes[name]).insert(pya.Path(points, WIRE_WIDTH))
        segments += 1
if segments == 0:
    raise RuntimeError("clock_picture: no routed clock segment in " + def_file)

# PICTURE
# The drawing is written beside the picture and shown from there.
drawing = os.path.splitext(image)[0] + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
numbers = {number: (name, colour) for name, (number, colour) in LAYERS.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name, colour = numbers[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = 0x000000 if name == "die" else colour
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(image, 1600, 760)
print(f"clock_picture: {segments} clock segments, {srams} SRAMs, {image}")
