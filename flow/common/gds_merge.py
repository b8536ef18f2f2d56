# GDS of a routed level: its DEF, with the cells' and macros' own layouts
#
# Run as: klayout -zz -r flow/common/gds_merge.py -rd def_file=DEF -rd out_file=GDS
#         -rd tech_file=LYT -rd lef_list="LEF ..." -rd layout_list="GDS ..."

import os
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config

# layers and abstracts
# The technology names its LEF files relative to the DEF's folder, which
# loses the vias of a DEF read from elsewhere with only a warning, so every
# LEF is named here by its full path.
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_list.split()

# layouts of the cells
# Each instance takes the master's layout from the kit's GDS, never the LEF
# abstract.
lefdef.macro_layout_files = layout_list.split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every master must have come with a layout
kit_cells = set()
for path in layout_list.split():
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(name for name in masters
                 if name not in kit_cells and not name.startswith("VIA_"))
if missing:
    raise RuntimeError("no layout for " + ", ".join(missing))

# A layout file that is not found leaves an empty cell of the master's name,
# so every master must also hold shapes.
empty = sorted(name for name in masters
               if not name.startswith("VIA_") and layout.cell(layout.cell_by_name(name)).is_empty())
if empty:
    raise RuntimeError("empty layout for " + ", ".join(empty))

# Without time stamps the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"{out_file}: top cell {top.name}, {len(masters)} masters, all with layouts")
