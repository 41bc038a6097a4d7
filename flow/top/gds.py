import os
import re
import sys

import pya

build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN"]
part = os.environ["TOP_PART_MASTER"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEF"].split()
streams = os.environ["TOP_GDS_FILES"].split()
part_stream = os.environ["TOP_PART_GDS"]
allow_empty = re.compile(os.environ["TOP_GDS_ALLOW_EMPTY"])

# The technology's LEF paths count from the DEF's folder, so every LEF is named by its full path.
tech = pya.Technology()
tech.load(os.environ["TOP_KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.environ["TOP_KLAYOUT_TECH"]), "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# cells from their own streams; the partition's copies of library cells replace those already read
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
if not os.path.exists(part_stream):
    sys.exit(f"error: the partition's stream {part_stream} is missing")
streams.append(part_stream)
for stream in streams:
    print(f"reading {stream}")
    layout.read(stream, reading)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allow_empty.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
result.write(f"{build}/final.gds")

report = open(f"{build}/7_gds.rpt", "w")
report.write(f"cells {result.cells()}\n")
report.write(f"empty_cells {len(empty)} {' '.join(sorted(empty))}\n")
report.write(f"orphan_cells {len(orphans)}\n")
report.write("partition_layout merged\n")
report.close()
if orphans or [name for name in empty if name != part]:
    print(f"error: empty cells {empty}, orphan cells {orphans}")
    sys.exit(1)
if empty:
    print(f"warning: {part} has no layout yet, so the stream is incomplete")
