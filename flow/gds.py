import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
platform = os.path.abspath(os.environ["PLATFORM_DIR"])
source = os.environ["GDS_DEF"]
target = os.environ["GDS_OUT"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
flavours = os.environ["VT_LIST"].split()
macros = os.environ["MACROS"].split()

# the layer map of the platform, with the LEF files named in full, since the technology file counts them from the DEF's folder
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour[:-2]}_1x_220121a.lef" for flavour in flavours]
    + [f"{platform}/lef/{macro}.lef" for macro in macros]
)
lefdef.read_lef_with_def = False

# cell layouts, taken by their FOREIGN names
libraries = []
for flavour in flavours:
    library = pya.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{flavour[:-2]}_220121a.gds")
    libraries.append(library)
lefdef.macro_layouts = libraries

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"gds: the top cell of {source} is {top.name if top else 'missing'}, not {design}")

# every placed cell needs drawn shapes, except those allowed to stay empty
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() and not allow_empty.search(cell.name):
        empty.add(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

layout.write(target)
print(f"gds: {target}, {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells")
