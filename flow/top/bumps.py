import csv
import os
import re
import sys

from openroad import Design, Tech

mode, source, output = sys.argv[1:4]
env = os.environ

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

tiles = sorted(
    (inst for inst in block.getInsts() if re.fullmatch(r"u_tile_\d", inst.getName())),
    key=lambda inst: inst.getName(),
)
if len(tiles) != 8:
    sys.exit(f"expected 8 tiles, found {len(tiles)}")
die = block.getDieArea()
size = float(env["TOP_BUMP_SIZE"])

# BUMP MAP
# Bumps stand at half the tile pitch in two rows. Over the tile row VDD_VEC is
# at each tile's centre and VSS at each channel and beyond each end tile. Over
# the strip VDD and VSS alternate, with VSS above each VDD_VEC bump.
boxes = [tile.getBBox() for tile in tiles]
tile_row_y = (boxes[0].yMin() + boxes[0].yMax()) / 2 / scale
strip_bottom = min(row.getBBox().yMin() for row in block.getRows() if row.getBBox().yMin() >= boxes[0].yMax())
strip_y = (strip_bottom + die.yMax()) / 2 / scale
columns = []
for g, box in enumerate(boxes):
    columns.append(("tile", (box.xMin() + box.xMax()) / 2 / scale))
    if g < 7:
        columns.append(("channel", (box.xMax() + boxes[g + 1].xMin()) / 2 / scale))
pitch = columns[1][1] - columns[0][1]
columns = [("end", columns[0][1] - pitch)] + columns + [("end", columns[-1][1] + pitch)]
if pitch > float(env["TOP_BUMP_PITCH_MAX"]):
    sys.exit(f"bump pitch {pitch:.3f} um is over {env['TOP_BUMP_PITCH_MAX']} um")

bumps = []
for index, (kind, x) in enumerate(columns):
    bumps.append(("VDD_VEC" if kind == "tile" else "VSS", x, tile_row_y))
    bumps.append(("VSS" if kind == "tile" else "VDD", x, strip_y))
for net, x, y in bumps:
    if x - size / 2 < die.xMin() / scale - 0.001 or x + size / 2 > die.xMax() / scale + 0.001 \
            or y + size / 2 > die.yMax() / scale:
        sys.exit(f"{net} bump at {x:.3f} {y:.3f} leaves the die")

if mode == "map":
    with open(output, "w", newline="") as file:
        file.write("# Written by flow/top/bumps.py from the placed tiles: bump centres and size in um.\n")
        writer = csv.writer(file)
        writer.writerow(["net", "x_um", "y_um", "size_um"])
        for net, x, y in bumps:
            writer.writerow([net, f"{x:.3f}", f"{y:.3f}", f"{size:.1f}"])
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD", "VDD_VEC", "VSS")}
    print(f"bumps {len(bumps)} at {pitch:.3f} um pitch: " + ", ".join(f"{net} {count}" for net, count in counts.items()))
    sys.exit(0)

# FEED POINTS
# A bump touches every M9 strap of its net that runs under it, along the
# bump's whole height. Sign-off feeds each such strap at points one strap pitch
# apart over that height. One row of points at the centre line left 2.13% of
# VDD_VEC drop (run r10), since M9 then carried all of the current sideways.
m9 = block.getTech().findLayer("M9")
step = 2 * (float(env["TOP_M9_WIDTH"]) + float(env["TOP_M9_SPACING"]))
rows = int((size / 2 - float(env["TOP_M9_WIDTH"]) / 2) // step)
points = {"VDD": [], "VDD_VEC": [], "VSS": []}
for net_name in points:
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no net {net_name}")
    straps = [
        box for swire in net.getSWires() for box in swire.getWires()
        if not box.isVia() and box.getTechLayer() == m9
    ]
    for bump_net, x, y in bumps:
        if bump_net != net_name:
            continue
        found = 0
        for row in range(-rows, rows + 1):
            row_y = y + row * step
            under = [
                box for box in straps
                if abs((box.xMin() + box.xMax()) / 2 / scale - x) < size / 2
                and box.yMin() / scale <= row_y <= box.yMax() / scale
            ]
            centres = sorted({(box.xMin() + box.xMax()) / 2 / scale for box in under})
            points[net_name] += [(centre, row_y) for centre in centres]
            found += len(centres)
        if found == 0:
            sys.exit(f"no M9 strap of {net_name} under the bump at {x:.3f} {y:.3f}")

with open(output, "w") as file:
    file.write("# Written by flow/top/bumps.py from the power grid: feed points under each bump.\n")
    file.write("[power.sources]\n")
    for net_name, net_points in points.items():
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in net_points)
        file.write(f"{net_name} = [{listed}]\n")
for net_name, net_points in points.items():
    print(f"bumps {net_name}: {len(net_points)} feed points on M9")
