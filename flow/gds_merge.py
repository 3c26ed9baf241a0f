import os

import pya

# SETTINGS
# Every path is made absolute, because KLayout otherwise looks for the LEF
# files beside the DEF and drops the vias of a DEF streamed from elsewhere.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 0
config.read_lef_with_def = False

# STREAM
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"gds merge: {len(tops)} top cells after reading {def_file}")

# EMPTY CELLS
# A cell that found no layout is left as an empty box. Only those that the
# kit's own files leave empty (some of the bank's bit-cell frames) may stay so.
shipped_empty = set()
for path in cells.split():
    kit = pya.Layout()
    kit.read(path)
    shipped_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in shipped_empty)
if empty:
    raise RuntimeError(f"gds merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

layout.write(out)
print(f"gds merge: {tops[0].name} with {layout.cells()} cells written to {out}")
