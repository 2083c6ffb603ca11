# GDS stream-out

import re
import sys

import pya

# Read the DEF with the platform's layer map
# LEF paths are given whole, because the technology file counts its own
# from the DEF's folder and vias go missing without a word.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print(f"gds: read {def_file}")

# Empty the LEF views of the cells, keeping the generated vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell layouts
for gds_file in gds_files.split():
    layout.read(gds_file)
    print(f"gds: merged {gds_file}")

# Copy the design's tree alone
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

# Check that every cell has a layout
errors = 0
empty_allowed = re.compile(allow_empty)
for cell in output.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout, as expected")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {design}")
        errors += 1

output.write(out_file)
print(f"gds: wrote {out_file} with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
