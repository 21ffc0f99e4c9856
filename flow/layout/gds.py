# GDS of the final DEF with the kit's cell and SRAM layouts
# Run as: klayout -zz -r flow/layout/gds.py -rd def_file=... -rd gds_file=... -rd tech_dir=...
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
cells_ref = os.path.join(kit, "libs.ref", "sky130_fd_sc_hd")
layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sky130A.map")

# LEF paths are given whole, since relative ones would count from the DEF's folder and lose the
# signal vias with only a warning.
lef_files = [
    os.path.abspath(os.path.join(cells_ref, "techlef", "sky130_fd_sc_hd__nom.tlef")),
    os.path.abspath(os.path.join(cells_ref, "lef", "sky130_fd_sc_hd.lef")),
    os.path.abspath(os.path.join(tech_dir, sram + ".lef")),
]
gds_files = [
    os.path.join(cells_ref, "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(kit, "libs.ref", "sky130_sram_macros", "gds", sram + ".gds"),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"DEF {def_file}: top {top.name}, {layout.cells()} cells")

# The LEF abstracts are emptied, so that reading the kit's GDS fills each by name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"merged {path}")

# Only the design's own tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top.name}")
        errors += 1
if len(result.top_cells()) != 1:
    print(f"error: {len(result.top_cells())} top cells")
    errors += 1

result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
