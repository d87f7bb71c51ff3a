import math
import os
import re
import sys

import odb
from openroad import Design, Tech

netlist, output = sys.argv[1:3]
env = os.environ

tech = Tech()
tech.readLef(env["TOP_TECH_LEF"])
for lef in env["TOP_CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(env["TOP_TILE_LEF"])
for lib in env["TOP_LIBS_SS"].split():
    tech.readLiberty(lib)

design = Design(tech)
design.readVerilog(netlist)
design.link("vlsu_top")
block = design.getBlock()


def dbu(microns):
    return design.micronToDBU(microns)


def um(value):
    return value / block.getDbUnitsPerMicron()


def matches(name, pattern):
    """Glob match in which brackets are literal, as in bus and generate names."""
    plain = name.replace("\\", "")
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), plain) is not None


def round_up(value, grid):
    return int(math.ceil(value / grid)) * grid


# TILES BY QUERY
tiles = sorted(
    (inst for inst in block.getInsts() if matches(inst.getName(), "u_tile_*")),
    key=lambda inst: int(inst.getName().rsplit("_", 1)[1]),
)
if [inst.getName() for inst in tiles] != [f"u_tile_{g}" for g in range(8)]:
    sys.exit(f"expected u_tile_0 to u_tile_7, found {[inst.getName() for inst in tiles]}")
master = tiles[0].getMaster()
if not master.isBlock():
    sys.exit(f"{master.getName()} is not a block macro")
tile_width, tile_height = master.getWidth(), master.getHeight()

# Tile origins sit on the common grid of the tile's pin layers, so the die's
# M5 tracks run through the tile's own pin tracks.
pin_layers = {
    shape.getTechLayer()
    for mterm in master.getMTerms()
    if mterm.getSigType() not in ("POWER", "GROUND")
    for mpin in mterm.getMPins()
    for shape in mpin.getGeometry()
}
origin_grid = 1
for layer in pin_layers:
    origin_grid = math.lcm(origin_grid, layer.getPitch())

site = next(site for lib in tech.getDB().getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
row_height, site_width = site.getHeight(), site.getWidth()

# DIE
# The tile pitch is a multiple of twice the tile's M5 strap pitch, so that every
# tile's strap columns fall on one die-wide grid. The strip's M7 straps stand on
# that grid, where the tiles' memory pins leave room.
with open(env["TOP_TILE_STRAPS"]) as file:
    straps = dict(line.split() for line in file if line.strip())
strap_grid = math.lcm(origin_grid, 2 * dbu(float(straps["pitch_um"])))
channel_limit = dbu(10.0)
tile_pitch = round_up(tile_width + dbu(float(env["TOP_CHANNEL_MIN"])), strap_grid)
channel = tile_pitch - tile_width
if channel > channel_limit:
    sys.exit(f"channel {um(channel):.3f} um is over the 10 um limit: the tile width "
             f"{um(tile_width):.3f} um misses the {um(strap_grid):.3f} um grid")
# Beyond each end tile stands one more column of bumps at half the tile pitch,
# as over a channel, so that the end tiles are fed from both sides. VSS
# dropped 3.15% at u_tile_0 and u_tile_7 with bumps on their inner side only
# (run r11), against a limit of 1.8%. The side margin makes room for it.
end_bump_margin = (tile_pitch - tile_width) / 2 + dbu(float(env["TOP_BUMP_SIZE"])) / 2
side = round_up(max(dbu(float(env["TOP_SIDE_MARGIN"])), int(math.ceil(end_bump_margin))), origin_grid)
halo_x = dbu(float(env["TOP_HALO_X"]))
halo_y = int(env["TOP_HALO_ROWS"]) * row_height
# Rows start two rows above the south edge. On the edge pdngen drops the first
# rail's vias as lying outside the die, and with one row the strip's M2 to M7
# stacks no longer reached VDD (check_power_grid).
core_bottom = 2 * row_height
# Rows also stop two rows below the north edge. There the edge's M5 pins cover
# the top rail, pdngen left out its M2 to M7 stacks, and the port buffers on it
# dropped 161 mV of VDD (run r10).
core_margin_north = 2 * row_height
if dbu(float(env["TOP_PIN_LENGTH"])) >= core_margin_north:
    sys.exit(f"north pins of {env['TOP_PIN_LENGTH']} um reach the top row")
lane_band = core_bottom + int(env["TOP_LANE_ROWS"]) * row_height
tile_y = lane_band + halo_y
strip_bottom = round_up(tile_y + tile_height + halo_y, row_height)
strip_height = round_up(dbu(float(env["TOP_BUMP_SIZE"]) + 2 * float(env["TOP_BUMP_MARGIN"])), row_height)
die_width = round_up(2 * side + 7 * tile_pitch + tile_width, site_width)
die_height = strip_bottom + strip_height

die = f"0 0 {um(die_width)} {um(die_height)}"
core = f"0 {um(core_bottom)} {um(die_width)} {um(die_height - core_margin_north)}"
design.evalTclString(f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site {site.getName()}")
design.evalTclString(f"source {env['TOP_PLATFORM']}/openRoad/make_tracks.tcl")
print(f"die {um(die_width):.3f} x {um(die_height):.3f} um")

# TILE ROW
for g, inst in enumerate(tiles):
    inst.setOrient("R0")
    inst.setLocation(side + g * tile_pitch, tile_y)
    inst.setPlacementStatus("FIRM")
    print(f"tile {inst.getName()} at {um(side + g * tile_pitch):.3f} {um(tile_y):.3f} R0")
print(f"tile {um(tile_width):.3f} x {um(tile_height):.3f} um, pitch {um(tile_pitch):.3f}, channel {um(channel):.3f} um")
print(f"strip {um(strip_bottom):.3f} to {um(die_height):.3f} um, {um(strip_height):.3f} um tall")

# REGIONS


def region(name, kind, box, insts):
    area = odb.dbRegion_create(block, name)
    area.setRegionType(kind)
    odb.dbBox_create(area, *box)
    group = odb.dbGroup_create(area, name)
    for inst in insts:
        group.addInst(inst)
    cell_area = sum(inst.getMaster().getArea() for inst in insts)
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    if insts:
        print(f"region {name}: {len(insts)} cells, {100.0 * cell_area / box_area:.1f}% of its area")


cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# Clamps of tile g are the clamp cells that the tile's outputs drive.
clamps = {g: [] for g in range(8)}
clamp_names = env["TOP_CLAMP_CELLS"]
for g, tile in enumerate(tiles):
    for iterm in tile.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getIoType() != "OUTPUT" or iterm.getSigType() != "SIGNAL":
            continue
        for sink in net.getITerms():
            inst = sink.getInst()
            if inst != tile and matches(inst.getName(), clamp_names):
                clamps[g].append(inst)
for g in range(8):
    if len(clamps[g]) != 586:
        sys.exit(f"tile {g}: {len(clamps[g])} clamps found, 586 expected")

clamp_height = int(env["TOP_CLAMP_ROWS"]) * row_height

# The clamps of tile g fill the rows just above it, under its memory pins.
for g, tile in enumerate(tiles):
    x = tile.getLocation()[0]
    region(f"clamps_{g}", "EXCLUSIVE", (x, strip_bottom, x + tile_width, strip_bottom + clamp_height), clamps[g])

# STRIP COLUMNS BY DATA FLOW
# A cell belongs to the column of tile g, or to the centre, when everything
# that its output reaches (through unnamed logic, up to named cells, ports and
# tile pins) is in that one place. Failing that, its inputs decide. What serves
# several columns stays free, and the placer puts it between them.
CENTRE = "centre"
centre_modules = env["TOP_CENTRE_MODULES"].split()
clamp_column = {inst: g for g, group in clamps.items() for inst in group}
# Synthesis names a flop after its output net, and a broadcast net may take the
# name of its alias in one column: seq_front's entry selects and ordering count
# and pwr_ctrl's tile commands came out named in column 0. A column's own cells
# repeat in the other columns, so a column name found in no other column seeds
# nothing, and the data flow places the cell.
column_names = {}
for inst in cells:
    column = re.match(r"g_strip\[(\d)\]\.(.*)", inst.getName().replace("\\", ""))
    if column:
        column_names.setdefault(column.group(2), set()).add(int(column.group(1)))
aliases = []
label = {}
for inst in cells:
    name = inst.getName().replace("\\", "")
    column = re.match(r"g_strip\[(\d)\]\.(.*)", name)
    if inst in clamp_column:
        continue
    if column and len(column_names[column.group(2)]) < 2:
        aliases.append(name)
    elif column:
        label[inst] = int(column.group(1))
    elif name.split(".")[0] in centre_modules:
        label[inst] = CENTRE
for g, tile in enumerate(tiles):
    label[tile] = g
seeds = dict(label)
print(f"region seeds: {len(aliases)} column names found in one column only, placed by data flow")
for name in sorted(aliases):
    print(f"region seeds:   {name}")

widths = {}
for bterm in block.getBTerms():
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    if bus:
        widths[bus.group(1)] = max(widths.get(bus.group(1), 0), int(bus.group(2)) + 1)


def port_label(bterm):
    """Tile g's share of a bus sits at bits [g*W +: W], its scan pins at 4g to 4g+3."""
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    if not bus:
        return CENTRE
    base, bit = bus.group(1), int(bus.group(2))
    if base in ("scan_in", "scan_out"):
        return bit // 4 if bit < 32 else CENTRE
    if widths[base] % 8 == 0 and not base.startswith(("acc_", "ring_")):
        return bit // (widths[base] // 8)
    return CENTRE


def is_clock(iterm):
    return iterm.getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "GCLK")


def neighbours(inst, outward):
    """Labels of the ports and cells beyond inst, and the unlabelled cells between."""
    found, through = set(), []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or is_clock(iterm):
            continue
        if outward != iterm.isOutputSignal():
            continue
        for bterm in net.getBTerms():
            found.add(port_label(bterm))
        for other in net.getITerms():
            cell = other.getInst()
            if cell == inst or is_clock(other) or outward == other.isOutputSignal():
                continue
            if cell in seeds:
                found.add(seeds[cell])
            elif cell in clamp_column:
                found.add(clamp_column[cell])
            else:
                through.append(cell)
    return found, through


def cone(inst, outward):
    stack, seen, result = [inst], {inst}, set()
    while stack:
        cell = stack.pop()
        found, through = neighbours(cell, outward)
        result |= found
        for other in through:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return result


free = []
for inst in cells:
    if inst in seeds or inst in clamp_column:
        continue
    reach = cone(inst, True)
    if len(reach) == 1:
        label[inst] = next(iter(reach))
        continue
    source = cone(inst, False)
    if len(source) == 1:
        label[inst] = next(iter(source))
    else:
        free.append(inst)

# A gate that drives registers in several columns gets a copy in each of them.
# Flat synthesis merges the eight columns' equal gates on the same broadcast
# nets (the reset and pass_cmd into every pass register) into one, which then
# fans out across the whole strip from a single place. A gate that also serves
# the centre stays there with the centre's sinks. Copying runs until nothing
# changes, since a copied gate's copies hang on its driver's net, and that
# driver must be copied in turn: pwr_ctrl's link command reached column 7
# through a gate in column 0 when the passes stopped after one.
clones = 0
copies = {}
changed = True
while changed:
    changed = False
    for inst in list(cells):
        master_name = inst.getMaster().getName()
        if inst in clamp_column or master_name.startswith(("DFF", "SDF", "ICG", "TIE")):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if len(outputs) != 1 or outputs[0].getNet().getBTerms():
            continue
        net = outputs[0].getNet()
        by_column = {}
        for sink in net.getITerms():
            if sink.isOutputSignal():
                continue
            owner = clamp_column.get(sink.getInst(), label.get(sink.getInst()))
            by_column.setdefault(owner, []).append(sink)
        if None in by_column or len(by_column) < 2:
            continue
        columns = sorted(key for key in by_column if isinstance(key, int))
        others = [key for key in by_column if not isinstance(key, int)]
        if not columns:
            continue
        if others:
            label[inst] = others[0]
            targets = columns
        else:
            label[inst] = columns[0]
            targets = columns[1:]
        for g in targets:
            if (inst.getName(), g) in copies:
                copy_net = copies[(inst.getName(), g)]
            else:
                copy = odb.dbInst_create(block, inst.getMaster(), f"{inst.getName()}_column_{g}")
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
                copy_net = odb.dbNet_create(block, f"{net.getName()}_column_{g}")
                copy.findITerm(outputs[0].getMTerm().getName()).connect(copy_net)
                copies[(inst.getName(), g)] = copy_net
                label[copy] = g
                cells.append(copy)
                clones += 1
            for sink in by_column[g]:
                sink.disconnect()
                sink.connect(copy_net)
            changed = True
        if inst in free:
            free.remove(inst)
print(f"region copies: {clones} gates copied into the columns they drive")

# Each slice with its pwr_tile and clock gates is fenced over its own tile,
# between the clamp rows and a band under the north edge. The band holds the
# port buffers, the shared logic and the repeaters of the broadcast. The
# centre logic is fenced under the north edge at the middle of the die, by its
# pins. A fence stops short of the tile's sides, so that the buffers that
# repair adds between two columns find room beside them.
slice_bottom = strip_bottom + clamp_height + row_height * int(env["TOP_FENCE_GAP_ROWS"])
slice_top = slice_bottom + row_height * int(env["TOP_SLICE_ROWS"])
inset = round_up(dbu(float(env["TOP_SLICE_INSET"])), site_width)
for g, tile in enumerate(tiles):
    x = tile.getLocation()[0]
    members = [inst for inst in cells if label.get(inst) == g]
    region(f"slice_{g}", "EXCLUSIVE", (x + inset, slice_bottom, x + tile_width - inset, slice_top), members)

centre_width = round_up(dbu(float(env["TOP_CENTRE_WIDTH"])), site_width)
centre_bottom = slice_top + row_height * int(env["TOP_FENCE_GAP_ROWS"])
centre_top = centre_bottom + row_height * int(env["TOP_CENTRE_ROWS"])
if centre_top > die_height - core_margin_north - row_height * int(env["TOP_FENCE_GAP_ROWS"]):
    sys.exit(f"the centre fence reaches {um(centre_top):.3f} um, over the strip")
middle = round_up(die_width // 2 - centre_width // 2, site_width)
members = [inst for inst in cells if label.get(inst) == CENTRE]
region("centre", "EXCLUSIVE", (middle, centre_bottom, middle + centre_width, centre_top), members)
print(f"region free: {len(free)} cells serve several columns "
      f"({um(um(sum(inst.getMaster().getArea() for inst in free))):.0f} um2)")
# Lane port buffers take the band under the tiles, on VDD_VEC with the lanes.
# The place stage fills its group once the buffers exist.
region("lane_band", "EXCLUSIVE", (0, 0, die_width, tile_y), [])
print(f"region lane_band: {um(core_bottom):.3f} to {um(lane_band):.3f} um, {env['TOP_LANE_ROWS']} rows")

# Channels and side margins hold no cells. The tile row stays on VDD_VEC and
# VSS alone, and the strip's grid need not reach down between the tiles.
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() >= lane_band and box.yMax() <= strip_bottom:
        odb.dbRow_destroy(row)

# TAPS
design.evalTclString(
    f"tapcell -distance {env['TOP_TAP_DISTANCE']} -tapcell_master TAPCELL_ASAP7_75t_{env['TOP_PRIMARY_TAG']} "
    f"-endcap_master TAPCELL_ASAP7_75t_{env['TOP_PRIMARY_TAG']} -halo_width_x {um(halo_x)} -halo_width_y {um(halo_y)}"
)

rows = list(block.getRows())
row_area = sum(row.getBBox().area() for row in rows)
cell_area = sum(inst.getMaster().getArea() for inst in cells)
print(f"rows {len(rows)}, {um(um(row_area)):.0f} um2, synthesized cells {len(cells)} "
      f"({um(um(cell_area)):.0f} um2, {100.0 * cell_area / row_area:.1f}%)")

design.writeDb(output)
