import os
import re
import shutil
import tempfile

import pya

# PIN GROUPS
GROUPS = [
    (r"rx_lane(\d)", "lane {0}"),
    (r"rx_dsk", "deskew lane"),
    (r"rx_clk|core_clk|scan_clk|cfg_clk_out", "{name}"),
    (r"out_data", "out_data"),
    (r"out_valid|out_sof|out_mfas", "out_valid, out_sof, out_mfas"),
    (r"scan_en|test_mode", "scan_en, test_mode"),
    (r"scan_in|scan_out", "{name}"),
    (r"rx_rst_n|core_rst_n|cfg_rst_n", "{name}"),
    (r"s_axi_aw\w+", "AXI AW"),
    (r"s_axi_w\w+", "AXI W"),
    (r"s_axi_b\w+", "AXI B"),
    (r"s_axi_ar\w+", "AXI AR"),
    (r"s_axi_r\w+", "AXI R"),
]
COLOURS = {
    "die": (0, 0x000000),
    "sram": (1, 0xC8C8C8),
    "lane_even": (2, 0x1C5FD0),
    "lane_odd": (3, 0x7FA8E8),
    "deskew": (4, 0x8A2BC2),
    "clock": (5, 0xD01C1C),
    "output": (6, 0x1C9A3C),
    "test": (7, 0xE08A00),
    "reset": (8, 0x404040),
    "axi_even": (9, 0x0E8C8C),
    "axi_odd": (10, 0x6CC8C8),
    "text": (11, 0x000000),
}
MARK_LENGTH = 3000
CHAR_WIDTH = 900


def group_of(name):
    base = name.split("[")[0]
    for pattern, label in GROUPS:
        match = re.fullmatch(pattern, base)
        if match:
            return label.format(*match.groups(), name=base)
    raise RuntimeError("pin_map: no group for pin " + name)


def colour_of(label, index):
    if label.startswith("lane"):
        return "lane_even" if int(label.split()[1]) % 2 == 0 else "lane_odd"
    if label == "deskew lane":
        return "deskew"
    if label.endswith("clk") or label == "cfg_clk_out":
        return "clock"
    if label.startswith("out_"):
        return "output"
    if label.endswith("rst_n"):
        return "reset"
    if label.startswith("AXI"):
        return "axi_even" if index % 2 == 0 else "axi_odd"
    return "test"


def label_of(run):
    label = run["label"]
    if label.startswith("lane"):
        return label.split()[1]
    if label.startswith("out_valid"):
        return "valid, sof, mfas"
    return "dsk" if label == "deskew lane" else label


# ROUTED DATABASE
# The DEF written beside the final database.
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
scale = 1000.0 / units
die = [round(int(value) * scale) for value in
       re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
pins_text = text[text.index("\nPINS "):text.index("\nEND PINS")]
pins = []
for block in re.findall(r"\n    - .*?;", pins_text, re.S):
    if "+ SPECIAL" in block:
        continue
    name = block.split()[1]
    layer = re.search(r"\+ LAYER (\S+)", block).group(1)
    x, y = [round(int(value) * scale) for value in re.search(r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", block).groups()]
    if y < die[1] + 1000:
        edge = "south"
    elif y > die[3] - 1000:
        edge = "north"
    elif x > die[2] - 1000:
        edge = "east"
    else:
        edge = "west"
    pins.append((edge, x, y, layer, name))
if not pins:
    raise RuntimeError("pin_map: no signal pin in " + def_file)

with open(sram_lef) as handle:
    sram_size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", handle.read()).groups()]
srams = re.findall(r"^\s*- \S+ fakeregfile_64x64 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M)

# RUNS OF PINS
# Pins next to each other on one edge with one group form a run.
runs = []
for edge in ("south", "north", "east", "west"):
    along = 2 if edge in ("east", "west") else 1
    for pin in sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[along]):
        label = group_of(pin[4])
        if runs and runs[-1]["edge"] == edge and runs[-1]["label"] == label:
            runs[-1]["pins"].append(pin)
        else:
            runs.append({"edge": edge, "label": label, "pins": [pin]})

print(f"{'edge':6} {'group':30} {'layer':5} {'pins':>4} {'from um':>8} {'to um':>8} {'pitch um':>9}  first, last")
for run in runs:
    along = 2 if run["edge"] in ("east", "west") else 1
    positions = [pin[along] / 1000.0 for pin in run["pins"]]
    steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
    pitch = "/".join(f"{step:g}" for step in steps) if steps else "-"
    layers = "/".join(sorted({pin[3] for pin in run["pins"]}))
    print(f"{run['edge']:6} {run['label']:30} {layers:5} {len(positions):4} {positions[0]:8.3f} {positions[-1]:8.3f} "
          f"{pitch:>9}  {run['pins'][0][4]}, {run['pins'][-1][4]}")

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pins")
layers = {name: layout.layer(number, 0) for name, (number, _) in COLOURS.items()}
top.shapes(layers["die"]).insert(pya.Box(*die))
for x, y, orient in srams:
    across, up = (sram_size[1], sram_size[0]) if orient in ("E", "W", "FE", "FW") else sram_size
    left, bottom = round(int(x) * scale), round(int(y) * scale)
    top.shapes(layers["sram"]).insert(pya.Box(left, bottom, left + round(across * 1000), bottom + round(up * 1000)))

# Each pin is drawn as a mark outside the die, longer than the pin, so that a
# 0.288 um pitch still shows at the picture's scale.
axi_index = 0
for run in runs:
    if run["label"].startswith("AXI"):
        axi_index += 1
    layer = layers[colour_of(run["label"], axi_index)]
    for edge, x, y, _, _ in run["pins"]:
        if edge == "south":
            box = pya.Box(x - 60, die[1] - MARK_LENGTH, x + 60, die[1])
        elif edge == "north":
            box = pya.Box(x - 60, die[3], x + 60, die[3] + MARK_LENGTH)
        elif edge == "east":
            box = pya.Box(die[2], y - 60, die[2] + MARK_LENGTH, y + 60)
        else:
            box = pya.Box(die[0] - MARK_LENGTH, y - 60, die[0], y + 60)
        top.shapes(layer).insert(box)

# Labels under the south runs and over the north ones, each in the first
# row where it clears the labels before it. The picture's font is drawn in
# pixels from the text's origin, about 0.9 um a character at this scale.
row_height = 2000
label_right = die[2] + 2000
for edge, base, direction in (("south", die[1] - MARK_LENGTH - 2200, -1), ("north", die[3] + MARK_LENGTH + 600, 1)):
    row_ends = []
    for run in (run for run in runs if run["edge"] == edge):
        label = label_of(run)
        width = len(label) * CHAR_WIDTH
        left = min((run["pins"][0][1] + run["pins"][-1][1] - width) // 2, label_right - width)
        row = next((index for index, end in enumerate(row_ends) if left > end + CHAR_WIDTH), len(row_ends))
        if row == len(row_ends):
            row_ends.append(0)
        row_ends[row] = left + width
        top.shapes(layers["text"]).insert(pya.Text(label, left, base + direction * row * row_height))
for run, offset in zip((run for run in runs if run["edge"] == "east"), (300, -1700)):
    top.shapes(layers["text"]).insert(pya.Text(label_of(run), die[2] + MARK_LENGTH + 600, run["pins"][0][2] + offset))

# PICTURE
# The drawing is shown from a file of its own outside the repository.
folder = tempfile.mkdtemp()
drawing = os.path.join(folder, "pins.oas")
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
numbers = {number: (name, colour) for name, (number, colour) in COLOURS.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name, colour = numbers[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = 0x808080 if name == "sram" else colour
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(pya.DBox(die[0] / 1000.0 - 2, die[1] / 1000.0 - 14, die[2] / 1000.0 + 24, die[3] / 1000.0 + 14))
view.save_image(image, 1800, 1060)
shutil.rmtree(folder)
print(f"pin_map: {len(pins)} pins in {len(runs)} runs, {image}")
