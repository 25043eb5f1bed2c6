"""Spare cells for metal-only ECOs: clusters over the standard-cell area and the bus fences.

Runs after cloning and before scan stitching. Each cluster is one set of
SPARE_CLUSTER cells and one SPARE_FLOP around a point, with one tie cell whose low output feeds
every input of the cluster's gates and the D of its scan flop. Gate outputs are
left open and the gates are dont_touch, so that repair neither sizes nor removes
them. The spare flop stays free: its clock is the free-running core_clk net, so
the tree builder gives it a leaf near its cluster, its SE is scan_en, and its SI
holds its own QN until stitching puts it on a core chain. Cells are placed at
their cluster's point in a compact block; detailed placement legalizes them.

Cluster points, from the SRAM band of the floorplan:
- a column on the centre line of each lane channel, SPARE_CHANNEL_PITCH apart;
- SPARE_PAIR_POINTS above each pair of abutting user banks;
- a grid over the north band of about SPARE_NORTH_PITCH (x and y);
- a column on the centre line of each bus fence (SPARE_FENCES), whose clusters
  are members of the fence.
Names: spare_<cluster>_<kind>_<index>, tie spare_<cluster>_tie on net
spare_<cluster>_lo; clusters c00, c01, ...
"""
import math
import os

import odb
from flow_db import dbu, find_master, is_flop, microns, open_design

env = os.environ
design, block = open_design()

VT = env.get("SPARE_VT", "L")


def cell(kind):
    return find_master(block, f"{kind}_ASAP7_75t_{VT}")


# kind:count, e.g. "INVx2:2 BUFx2:1 ..."
def mix(text):
    items = []
    for item in text.split():
        kind, count = item.split(":")
        items.append((cell(kind), int(count)))
    return items


cluster_mix = mix(env["SPARE_CLUSTER"])
tie_master = cell(env["SPARE_TIE"])
tie_pin = env["SPARE_TIE_PIN"]
flop_kind = env["SPARE_FLOP"]
scan_enable = block.findBTerm(env["SCAN_ENABLE"]).getNet()
clock_net = block.findBTerm(env["SPARE_CLOCK"]).getNet()
if clock_net is None:
    raise SystemExit(f"port {env['SPARE_CLOCK']} has no net")

core = block.getCoreArea()
halo = float(env["MACRO_HALO"])
row = block.getRows()[0].getSite().getHeight()

# The SRAM band: macros by x, their gaps (channels) and abutting user-bank pairs
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
if not macros:
    raise SystemExit("no SRAM in the floorplan")
band_top = max(inst.getBBox().yMax() for inst in macros)
points = []
channels = []
for west, east in zip(macros, macros[1:]):
    gap = east.getBBox().xMin() - west.getBBox().xMax()
    if gap > dbu(block, 2 * halo):
        channels.append((west.getBBox().xMax(), east.getBBox().xMin()))
pitch = dbu(block, float(env["SPARE_CHANNEL_PITCH"]))
for x0, x1 in channels:
    x = (x0 + x1) // 2
    count = max(1, round((band_top - core.yMin()) / pitch))
    step = (band_top - core.yMin()) / count
    points += [("channel", x, int(core.yMin() + step * (k + 0.5))) for k in range(count)]

user_master = env["USER_MACRO"]
pair_points = int(env["SPARE_PAIR_POINTS"])
for west, east in zip(macros, macros[1:]):
    if west.getMaster().getName() == user_master == east.getMaster().getName() and \
            west.getBBox().xMax() == east.getBBox().xMin():
        x = west.getBBox().xMax()
        low = max(west.getBBox().yMax(), east.getBBox().yMax()) + dbu(block, halo)
        step = (band_top - low) / pair_points
        points += [("pair", x, int(low + step * (k + 0.5))) for k in range(pair_points)]

north_low = band_top + dbu(block, halo)
north_pitch = [dbu(block, float(value)) for value in env["SPARE_NORTH_PITCH"].split()]
columns = max(1, math.ceil(core.dx() / north_pitch[0]))
rows = max(1, math.ceil((core.yMax() - north_low) / north_pitch[1]))
for j in range(rows):
    for i in range(columns):
        x = int(core.xMin() + core.dx() * (i + 0.5) / columns)
        y = int(north_low + (core.yMax() - north_low) * (j + 0.5) / rows)
        points.append(("north", x, y))


def snap_to_rows(x, y, width):
    x = max(core.xMin(), min(core.xMax() - width, x))
    y = core.yMin() + round((y - core.yMin()) / row) * row
    return x, max(core.yMin(), min(core.yMax() - row, y))


def place_block(insts, x, y, rows_high, region=None):
    """Put cells in rows_high rows around (x, y), left to right; detailed placement legalizes them."""
    width = sum(inst.getMaster().getWidth() for inst in insts)
    per_row = width / rows_high
    x0, y0 = snap_to_rows(int(x - per_row / 2), int(y - rows_high * row / 2), int(per_row))
    cursor, line = 0, 0
    for inst in insts:
        if cursor + inst.getMaster().getWidth() > per_row * 1.001 and line < rows_high - 1 and cursor > 0:
            cursor, line = 0, line + 1
        inst.setLocation(int(x0 + cursor), int(y0 + line * row))
        inst.setOrient("R0" if (y0 + line * row - core.yMin()) // row % 2 == 0 else "MX")
        inst.setPlacementStatus("PLACED")
        if region is not None:
            region.addInst(inst)
        cursor += inst.getMaster().getWidth()


def make_cluster(name, items, with_flop, x, y, region=None):
    tie = odb.dbInst_create(block, tie_master, f"spare_{name}_tie")
    low = odb.dbNet_create(block, f"spare_{name}_lo")
    tie.findITerm(tie_pin).connect(low)
    made = [tie]
    for master, count in items:
        kind = master.getName().split("_")[0]
        for index in range(count):
            inst = odb.dbInst_create(block, master, f"spare_{name}_{kind}_{index}")
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    iterm.connect(low)
            made.append(inst)
    if with_flop:
        master = cell(flop_kind)
        flop = odb.dbInst_create(block, master, f"spare_{name}_{flop_kind}_0")
        output = odb.dbNet_create(block, f"spare_{name}_{flop_kind}_0_qn")
        flop.findITerm("D").connect(low)
        flop.findITerm("CLK").connect(clock_net)
        flop.findITerm("SE").connect(scan_enable)
        flop.findITerm("QN").connect(output)
        flop.findITerm("SI").connect(output)
        made.insert(len(made) // 2, flop)
    place_block(made, x, y, int(env["SPARE_CLUSTER_ROWS"]), region)
    return made


clusters = []
for index, (where, x, y) in enumerate(points):
    made = make_cluster(f"c{index:02d}", cluster_mix, True, x, y)
    clusters.append((f"c{index:02d}", where, x, y, made))

# The bus columns: a column of clusters on each fence's centre line, in the
# fence, since the columns hold lane and repair cells beside the bus stages
fences = {region.getName(): region for region in block.getRegions()}
for fence_name in env["SPARE_FENCES"].split():
    region = fences.get(fence_name)
    if region is None:
        raise SystemExit(f"no fence {fence_name}")
    box = region.getBoundaries()[0]
    x = (box.xMin() + box.xMax()) // 2
    count = max(1, round((box.yMax() - box.yMin()) / pitch))
    step = (box.yMax() - box.yMin()) / count
    for k in range(count):
        y = int(box.yMin() + step * (k + 0.5))
        name = f"c{len(clusters):02d}"
        made = make_cluster(name, cluster_mix, True, x, y, region)
        clusters.append((name, "bus", x, y, made))

# Supplies first: global_connect skips a dont_touch cell
design.evalTclString("global_connect")
unpowered = []
for *_, made in clusters:
    for inst in made:
        supplies = [iterm for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")]
        if not supplies or any(iterm.getNet() is None for iterm in supplies):
            unpowered.append(inst.getName())
        if not is_flop(inst):
            inst.setDoNotTouch(True)
if unpowered:
    raise SystemExit(f"{len(unpowered)} spare cells without supplies, such as {unpowered[0]}")

spare_count = sum(len(made) - 1 for *_, made in clusters)
lines = [f"{len(clusters)} clusters, {spare_count} spare cells and {len(clusters)} tie cells",
         "cluster\twhere\tx_um\ty_um\tcells"]
lines += [f"{name}\t{where}\t{microns(block, x):.2f}\t{microns(block, y):.2f}\t{len(made) - 1}"
          for name, where, x, y, made in clusters]
open(os.path.join(env["REPORTS_DIR"], "spares.txt"), "w").write("\n".join(lines) + "\n")
print(lines[0])
design.writeDb(env["OUTPUT_DB"])
