# Stream out of hpf
#
# Run by klayout -b -r from the DEF's folder, with -rd def_file=, gds_file= and top_name=.

import os
import sys

import pya

tech_dir = os.environ["KIT_KLAYOUT"]
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
cell_gds = [os.environ["CELL_GDS"], os.environ["SRAM_GDS"]]


def progress(message):
    print(f"gds: {message}", flush=True)


# Read the DEF with the kit's technology and layer map
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

progress(f"reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# Empty the cells that the LEF abstracts made, keeping the router's vias
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's layouts
for path in cell_gds:
    progress(f"reading {path}")
    layout.read(path)

# Copy the design alone into a clean layout
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

# Stop on a placed cell without layout or a stray top cell. Some cells inside the SRAM's own layout are
# empty in the kit, so only the cells that the DEF places are held to it.
errors = 0
for index in final_top.each_child_cell():
    cell = final.cell(index)
    if cell.is_empty():
        progress(f"error: cell {cell.name} has no layout in the kit")
        errors += 1
for cell in final.each_cell():
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        progress(f"error: stray top cell {cell.name}")
        errors += 1

# Count the top's pin shapes and labels by layer
pins = {}
for info in final.layer_infos():
    shapes = final_top.shapes(final.layer(info))
    if info.datatype in (2, 25) and not shapes.is_empty():
        pins[f"{info.layer}/{info.datatype}"] = shapes.size()
for key in sorted(pins):
    progress(f"top pins and labels on {key}: {pins[key]}")
if not any(key.endswith("/2") for key in pins):
    progress("error: the top cell has no pin shapes on datatype 2")
    errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, nothing written")

final.write(gds_file)
progress(f"wrote {gds_file}, {final.cells()} cells")
