import glob
import os
import re

import pya

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
width = int(os.environ["IMAGE_WIDTH"])
macros = os.environ["MACROS"].split()

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_GDS"], False)
layout = view.active_cellview().layout()
top = layout.top_cell()

# register files: their cells are empty, so their outlines come from the LEF
outline = layout.layer(1000, 0)
for macro in macros:
    with open(f"{platform}/lef/{macro}.lef") as lef:
        size_x, size_y = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
    cell = layout.cell(macro)
    if cell is None:
        continue
    box = pya.DBox(0, 0, size_x, size_y)
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            top.shapes(outline).insert(box.transformed(instance.dcplx_trans))


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    # other attributes (SOURCE TIMING on repair buffers) may come before the place
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section):
        placed[name] = (master, int(x) / units, int(y) / units)
    return placed


# an ECO's picture marks the cells that it added to the base, fill aside, over dimmed metal, and the spare build's
# picture marks its spare cells by name
marked = "IMAGE_BASE_DEF" in os.environ or "IMAGE_MARK" in os.environ
if marked:
    sizes = {}
    for path in glob.glob(f"{platform}/lef/*.lef"):
        for master, size_x, size_y in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(),
                                                 re.S):
            sizes[master] = (float(size_x), float(size_y))
    if "IMAGE_MARK" in os.environ:
        added = {name: place for name, place in components(os.environ["IMAGE_DEF"]).items()
                 if re.match(os.environ["IMAGE_MARK"], name)}
    else:
        base = components(os.environ["IMAGE_BASE_DEF"])
        added = {name: place for name, place in components(os.environ["IMAGE_ECO_DEF"]).items()
                 if name not in base and not re.match(r"(FILLER|DECAP|TAP)", place[0])}
    marks = layout.layer(1001, 0)
    for master, x, y in added.values():
        size_x, size_y = sizes.get(master, (0.216, 0.27))
        # a margin of 0.5 um keeps a lone gate visible at the picture's scale
        top.shapes(marks).insert(pya.DBox(x - 0.5, y - 0.5, x + size_x + 0.5, y + size_y + 0.5))
    print(f"image: {len(added)} cells marked")

# signal metal by layer, without the supply mesh above M7 or the inside of the cells
view.clear_layers()
colours = {19: 0x808080, 20: 0x4060ff, 30: 0x20c0c0, 40: 0x40c040, 50: 0xe0c020, 60: 0xff8020, 70: 0xff3030}
for number, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = 0x303848 if marked else colour
    properties.frame_color = 0x303848 if marked else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outlines = [("1000/0@1", 0xffffff), ("235/0@1", 0xffffff)] if not marked else [("1001/0@1", 0xffe020)]
if "IMAGE_MARK" in os.environ:
    outlines.insert(0, ("1000/0@1", 0xffffff))
for source, colour in outlines:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if marked else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = top.dbbox()
height = round(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_OUT"], width, height)
print(f"image: {os.environ['IMAGE_OUT']}, {width} x {height} px")
