import math
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import spares  # noqa: E402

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

# SPARES AND HOLD BUFFERS
final, _ = spares.read_def(def_file)
base, _ = spares.read_def(base_def)
clusters = spares.clusters(final)
buffers = [place for name, place in final.items()
           if name not in base and not name.startswith("spare_") and not place["master"].startswith("FILLER")]
moved = [name for name, place in base.items()
         if not place["master"].startswith("FILLER") and (name not in final or final[name]["centre"] != place["centre"])]
print(f"spare cells marked: {sum(len(cells) for cells in clusters.values())} in {len(clusters)} clusters; "
      f"other new cells: {len(buffers)}; 1.1 cells moved or removed: {len(moved)}")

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

# Spares with the 25 um round each cluster's centre, rx in red, core in
# orange and cfg in violet; hold buffers of the ECO in blue.
colours = {"rx": 0xE00000, "core": 0xE07000, "cfg": 0x9000C0}
markers = []


def mark(shape, colour, hollow=False):
    marker = pya.Marker(view)
    marker.set(shape)
    marker.color = colour
    marker.frame_color = colour
    marker.dither_pattern = 1 if hollow else 0
    markers.append(marker)


for place in buffers:
    x, y = place["centre"]
    mark(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6), 0x0050E0)
for (domain, number), cells in clusters.items():
    points = [final[name]["centre"] for name in cells.values()]
    for x, y in points:
        mark(pya.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8), colours[domain])
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    circle = [pya.DPoint(cx + 25 * math.cos(2 * math.pi * k / 96), cy + 25 * math.sin(2 * math.pi * k / 96))
              for k in range(96)]
    mark(pya.DPolygon(circle), colours[domain], hollow=True)

view.save_image(image, 1600, 760)
