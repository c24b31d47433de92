import glob
import os
import re

import pya

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
width = int(os.environ["IMAGE_WIDTH"])


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section):
        placed[name] = (master, int(x) / units, int(y) / units)
    return placed


# cell sizes from the platform's LEF
sizes = {}
for path in glob.glob(f"{platform}/lef/*.lef"):
    text = open(path).read()
    for master, size_x, size_y in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[master] = (float(size_x), float(size_y))

# the cells that the ECO added: those of its layout that release 1.0's has not, fill aside
base = components(os.environ["IMAGE_BASE_DEF"])
eco = components(os.environ["IMAGE_ECO_DEF"])
added = {name: place for name, place in eco.items()
         if name not in base and not re.match(r"(FILLER|DECAP|TAP)", place[0])}

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_GDS"], False)
layout = view.active_cellview().layout()
top = layout.top_cell()
marks = layout.layer(1001, 0)
for master, x, y in added.values():
    size_x, size_y = sizes.get(master, (0.216, 0.27))
    # a margin of 0.5 um keeps a lone gate visible at the picture's scale
    top.shapes(marks).insert(pya.DBox(x - 0.5, y - 0.5, x + size_x + 0.5, y + size_y + 0.5))

# signal metal dimmed, the added cells bright on top
view.clear_layers()
for number in (19, 20, 30, 40, 50, 60, 70):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = 0x303848
    properties.frame_color = 0x303848
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "1001/0@1"
properties.fill_color = 0xffe020
properties.frame_color = 0xffe020
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = top.dbbox()
height = round(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_OUT"], width, height)
print(f"eco_image: {len(added)} added cells marked, {os.environ['IMAGE_OUT']}, {width} x {height} px")
