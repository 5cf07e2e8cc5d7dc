import os
import re

import pya

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise RuntimeError(f"{path} has no COMPONENTS section")
    placed = {}
    for statement in section.group(1).split(";"):
        match = COMPONENT.match(statement)
        if match:
            name, master, x, y = match.groups()
            placed[name] = (master, int(x) / units, int(y) / units)
    if not placed:
        raise RuntimeError(f"no placed component read from {path}")
    return placed


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef",
    )
]

# NEW CELLS
# Those of the ECO's database that the 1.0 database lacks, fillers aside.
base = components(base_def)
final = components(def_file)
added = {name: place for name, place in final.items() if name not in base and not place[0].startswith("FILLER")}
moved = [name for name, place in base.items() if name in final and not place[0].startswith("FILLER") and final[name] != place]
print(f"new cells marked: {len(added)}; 1.0 cells moved: {len(moved)}")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# A square of 1.6 um round each new cell, so that single cells show at the
# picture's scale of about 9 pixels a micron.
markers = []
for master, x, y in added.values():
    marker = pya.Marker(view)
    marker.set(pya.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
    marker.color = 0xE00000
    marker.frame_color = 0xE00000
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(image, 1600, 760)
