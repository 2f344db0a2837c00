# Layout stream with cell layouts merged

import re
import sys

import pya

# Read the routed design with the technology's LEF and DEF settings
# The technology file names its LEF relative to the DEF's folder, so the full
# list is given here, or the stream would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {top.name} with {top.child_instances()} instances")

# Collect the masters that the design places
masters = set()
for lef in lefs.split():
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
placed = {layout.cell(index).name for index in top.each_child_cell()} & masters

# Merge each library's layouts, replacing the abstracts by name
drawn = set()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    drawn |= names & placed
    layout.read(path, merge)
    print(f"gds: merged {path}, {len(names & placed)} of its cells in use")

# Empty the allowed masters without a layout, and stop on any other
allowed = re.compile(allow_empty)
missing = sorted(placed - drawn)
for name in missing:
    if not allowed.fullmatch(name):
        sys.exit(f"gds: {name} has no layout")
    layout.cell(name).clear()
    print(f"gds: {name} has no layout and stays an empty cell")

# Write the design's own tree alone
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: wrote {out}")
