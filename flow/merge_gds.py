# GDS of a routed level: the DEF streamed with the platform's layer map, and
# the cells' own GDS in place of their LEF views (klayout -zz -r, with -rd
# design, def, lefs, gds, tech and out)

import pya

design_name = design
tech_file = tech
def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
out_file = out

# Layer map and DEF options from the platform, with the LEF paths given
# whole. The platform's own paths count from the DEF's folder, and a GDS
# streamed from elsewhere would silently lose its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# Cells keep only the DEF's vias; the rest comes from the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Kit cells first, then a hardened block's GDS, whose copies of the kit's
# cells are the same and replace the first ones
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design_name)
final_top.copy_tree(top)

# The DEF's pins come out on the pin datatype alone. The same shapes go on
# the drawn datatype too, so that at the top, where this level is a block,
# the top's wires meet drawn metal at its edge.
pin_datatype = options.lefdef_config.pins_datatype
for index in list(final.layer_indexes()):
    info = final.get_info(index)
    if info.datatype == pin_datatype:
        drawn = final.layer(info.layer, 0)
        final_top.shapes(drawn).insert(final_top.shapes(index))

empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != design_name)
orphans = sorted(cell.name for cell in final.top_cells() if cell.name != design_name)
print(f"merge: {design_name}, {final.cells()} cells, empty: {' '.join(empty) or 'none'}")
if orphans:
    raise SystemExit(f"merge: cells outside {design_name}: {' '.join(orphans)}")
final.write(out_file)
