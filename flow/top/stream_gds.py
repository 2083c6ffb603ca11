# Engine GDS stream

import re
import sys

import pya

# Read the routed DEF with the platform's layer map
# The LEF paths are given whole, because the technology file counts its own
# from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Drop the LEF views of the cells and rename the top's vias
# pdngen names a via by its cut array alone, so the slice's GDS holds vias
# of the same names with other pads, and the merge would add those pads to
# every top via of that name.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
    elif cell.cell_index() != top.cell_index():
        cell.clear()

# Merge the kit cells and the slice layout
for gds_file in gds_files.split():
    layout.read(gds_file)
    print(f"gds: merged {gds_file}")

# Keep the top and what it places
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Fail on a cell without layout
# The SRAM macros inside the slice ship an empty layout and are allowed.
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} is empty, as allowed")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

merged.write(out_file)
print(f"gds: wrote {out_file} with {errors} errors")
sys.exit(1 if errors else 0)
