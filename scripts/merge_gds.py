# ==============================================================================
# merge_gds.py - final layout streamed to GDS with the cell layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_folder = os.path.join(platform, "lef")
gds_folder = os.path.join(platform, "gds")
flavours = ["L", "R", "SL"]
macros = ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64"]

# ---- Technology --------------------------------------------------------------
# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so they are replaced by full paths; otherwise the vias of the
# routing are lost with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(lef_folder, f"{macro}.lef") for macro in macros]
)
lefdef.read_lef_with_def = False

# ---- Design ------------------------------------------------------------------
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# ---- Cell layouts ------------------------------------------------------------
# The kit's layouts replace the LEF views of the standard cells. The SRAMs
# have no layout in the kit, so they keep their abstract (allowed empty).
library_cells = set()
for lef in lefdef.lef_files[1:]:
    with open(lef) as file:
        library_cells |= set(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
placed = {cell.name for cell in layout.each_cell()} & library_cells
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for flavour in flavours:
    library = os.path.join(gds_folder, f"asap7sc7p5t_28_{flavour}_220121a.gds")
    kit = db.Layout()
    kit.read(library)
    drawn |= {cell.name for cell in kit.each_cell()}
    layout.read(library, merge)

allowed_empty = re.compile(r"fake(ram|regfile).*")
missing = sorted(name for name in placed - drawn if not allowed_empty.fullmatch(name))

# Cells of the kit's libraries that the design does not place are dropped.
for cell in list(layout.each_cell()):
    if cell.is_top() and cell.cell_index() != top.cell_index():
        cell.prune_cell()

if missing:
    print("cells without a layout: " + ", ".join(missing[:20]))
    sys.exit(1)

# ---- Output ------------------------------------------------------------------
layout.write(output)
print(f"wrote {output}: top cell {top.name}, {layout.cells()} cells")
