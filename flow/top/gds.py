import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tags = [vt.replace("VT", "") for vt in os.environ["TOP_VT"].split()]
top_name = "voq_top"
slice_name = "voq_slice"

# The kit ships no layout for the slice's memories. They stay empty cells,
# which sign-off takes as black boxes, and any other cell without one is an
# error.
no_layout = re.compile(r"fake(ram|regfile).*")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# LEF paths count from the DEF's folder, so they are given here in full; with
# a relative path the reader makes a dummy slice without its outline and
# places the mirrored row wrongly
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags
] + [os.path.abspath(os.environ["SLICE_LEF"])]

# routed design, with the LEF's abstracts for the cells and the slices
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {top_name}")

macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# The slice's GDS is read into the same layout, so that its cells of the kit
# fill the top's cells of the same name instead of standing beside them as
# copies.
layout.read(os.environ["SLICE_GDS"])
if layout.cell(slice_name).is_empty():
    sys.exit(f"gds: {os.environ['SLICE_GDS']} holds no {slice_name}")

# the kit's cell layouts for the cells that the slice doesn't use
library = pya.Layout()
for tag in tags:
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

replaced = 0
kept_empty = set()
for cell in list(layout.each_cell()):
    if cell.name not in macros and not no_layout.fullmatch(cell.name):
        continue
    if not cell.is_empty():
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif no_layout.fullmatch(cell.name):
        kept_empty.add(cell.name)
    else:
        sys.exit(f"gds: no layout for {cell.name}")

# only the design's own tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

print(f"gds: slice from {os.environ['SLICE_GDS']}, {replaced} more cells from the kit's layouts, "
      f"{len(kept_empty)} left empty ({', '.join(sorted(kept_empty))})")
layout.write(os.environ["GDS"])
