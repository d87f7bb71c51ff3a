import os
import sys

import klayout.db as db

def_file, tile_gds, gds_file = sys.argv[1:4]
design = "vlsu_top"
tile = "vlsu_tile"
env = os.environ

# READ THE ROUTED DEF
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's
# folder, so absolute paths replace them: a LEF that is not found costs every
# signal via with a warning only. Without its LEF a cell of the flavour stage
# stood at the wrong place when flipped (run r28).
technology = db.Technology()
technology.load(os.path.join(env["TOP_PLATFORM"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [env["TOP_TECH_LEF"]] + env["TOP_CELL_LEFS"].split() + env["TOP_ECO_LEFS"].split() + [env["TOP_TILE_LEF"]]
for lef in lefs:
    if not os.path.isfile(lef):
        raise SystemExit(f"stream: no LEF {lef}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"stream: {def_file} has no cell {design}")
if layout.cell(tile) is None:
    raise SystemExit(f"stream: {def_file} places no {tile}")

# KIT CELLS AND THE TILE
# Every LEF abstract is emptied. The kit's GDS fills the standard cells, in
# every flavour that either level uses, and the tile's own GDS fills the
# tile. The tile's vias and other cells of its own take its name as a prefix,
# so that none merges with a top cell of the same name, and its copies of
# kit cells are emptied, so that they merge with the top's.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in env["TOP_FINAL_TAGS"].split():
    gds = os.path.join(env["TOP_PLATFORM"], "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
    if not os.path.isfile(gds):
        raise SystemExit(f"stream: no kit GDS {gds}")
    layout.read(gds)
kit = {cell.name for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name}

if not os.path.isfile(tile_gds):
    raise SystemExit(f"stream: no tile GDS {tile_gds}")
tile_layout = db.Layout()
tile_layout.read(tile_gds)
if tile_layout.cell(tile) is None:
    raise SystemExit(f"stream: {tile_gds} has no cell {tile}")
renamed = 0
for cell in tile_layout.each_cell():
    if cell.name == tile:
        continue
    if "_ASAP7_75t_" in cell.name:
        if cell.name not in kit:
            raise SystemExit(f"stream: the tile uses {cell.name}, which no kit GDS read here holds")
        cell.clear()
    else:
        cell.name = f"{tile}_{cell.name}"
        renamed += 1
merged = os.path.join(os.path.dirname(gds_file), f"{tile}.stream.gds")
tile_layout.write(merged)
layout.read(merged)
os.remove(merged)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# CHECKS
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    raise SystemExit(f"stream: {len(empty)} cells have no layout, first {empty[0]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise SystemExit(f"stream: {len(orphans)} cells are not placed in {design}, first {orphans[0]}")
tiles = [inst for inst in result_top.each_inst() if inst.cell.name == tile]
if len(tiles) != 8:
    raise SystemExit(f"stream: {len(tiles)} tiles placed, 8 expected")
tile_cell = result.cell(tile)
tile_instances = sum(1 for _ in tile_cell.each_inst())
if tile_instances < 40000:
    raise SystemExit(f"stream: the tile holds {tile_instances} instances, its GDS did not merge")
instances = sum(1 for _ in result_top.each_inst())
print(f"stream: {instances} top instances, 8 tiles of {tile_instances} instances, {result.cells()} cells, "
      f"{renamed} tile cells renamed")

gds_options = db.SaveLayoutOptions()
gds_options.format = "GDS2"
result.write(gds_file, gds_options)
