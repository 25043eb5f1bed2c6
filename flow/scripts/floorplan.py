"""Floorplan: outline from the synthesized area, SRAM band on the south edge, bus fences and pins."""
import math
import os
import re

import odb
from flow_db import find_master, is_flop, is_repeater
from openroad import Design, Tech

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["SYNTH_NETLIST"])
design.link(env["DESIGN_TOP"])
block = design.getBlock()
layers = block.getTech()


def dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(value):
    return value / block.getDbUnitsPerMicron()


def snap(value, grid):
    return round(value / grid) * grid


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


# Area, with every flop at the size of its scan twin
flop_pattern = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
cell_area = 0.0
macro_area = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area(master)
        continue
    match = flop_pattern.match(master.getName())
    if match:
        master = find_master(block, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        flops += 1
    cell_area += area(master)

utilization = float(env["CORE_UTILIZATION"]) / 100.0
aspect = float(env["CORE_ASPECT_RATIO"])
row_height = 0.27
site_width = 0.054
core_height = snap(math.sqrt((cell_area + macro_area) / utilization / aspect), row_height)
core_width = snap(core_height * aspect, site_width)
sized = f"{core_width:.3f} x {core_height:.3f} um"

# The outline is frozen: CORE_SIZE gives the core that release 1.1 sized this
# way, and the computed one is only reported
if env.get("CORE_SIZE"):
    core_width, core_height = map(float, env["CORE_SIZE"].split())
    if abs(core_height / row_height - round(core_height / row_height)) > 1e-6 or \
            abs(core_width / site_width - round(core_width / site_width)) > 1e-6:
        raise SystemExit(f"CORE_SIZE {env['CORE_SIZE']} is not on the row and site grid")

# The margin keeps rows on the M2 pattern and the SRAMs' M4 pins on track
margin = float(env["CORE_MARGIN"])
die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
core = (margin, margin, margin + core_width, margin + core_height)
design.evalTclString(
    f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
    f"-core_area {{{' '.join(map(str, core))}}} -site {env['PLACE_SITE']}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# SRAM band, west to east: S1 | Q0> | L0 | <A0 | A1> | L1 | <Q1 | Q2> | L2 | <A2 | A3> | L3 | <Q3 | S2
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def bank_index(inst):
    indices = set(re.findall(r"\d+", inst.getName()))
    if len(indices) != 1:
        raise SystemExit(f"cannot tell the bank of {inst.getName()}")
    return int(indices.pop())


def banks(master_name):
    found = sorted((inst for inst in macros if inst.getMaster().getName() == master_name), key=bank_index)
    if [bank_index(inst) for inst in found] != [0, 1, 2, 3]:
        raise SystemExit(f"expected banks 0 to 3 of {master_name}")
    return found


queue = banks(env["QUEUE_MACRO"])
user = banks(env["USER_MACRO"])
channel = float(env["CHANNEL_WIDTH"])
band = []
for lane in range(4):
    west, east = (queue[lane], user[lane]) if lane % 2 == 0 else (user[lane], queue[lane])
    band += [(west, "MY"), "channel", (east, "R0")]

band_width = sum(microns(item[0].getMaster().getWidth()) for item in band if item != "channel") + 4 * channel
column = snap((core_width - band_width) / 2, site_width)
if column < float(env["BUS_COLUMN_MIN"]):
    raise SystemExit(f"bus columns of {column:.2f} um are too narrow")

x = core[0] + column
band_top = core[1]
halo = dbu(float(env["MACRO_HALO"]))
for item in band:
    if item == "channel":
        x += channel
        continue
    inst, orient = item
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {core[1]:.3f}}} "
        f"-orientation {orient} -exact")
    inst.setPlacementStatus("FIRM")
    inst.setHalo(halo, halo, halo, halo, False)
    x += microns(inst.getMaster().getWidth())
    band_top = max(band_top, core[1] + microns(inst.getMaster().getHeight()))

# Bus stages: registers that the bus ports reach through buffers and inverters only
def bus_cells(port_prefix, forward):
    found = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(port_prefix):
            continue
        net = bterm.getNet()
        while net:
            if forward:
                pins = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            else:
                pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(pins) != 1:
                raise SystemExit(f"{bterm.getName()} does not reach one register")
            inst = pins[0].getInst()
            found.add(inst)
            if is_flop(inst):
                break
            if not is_repeater(inst):
                raise SystemExit(f"{bterm.getName()} passes logic at {inst.getName()}")
            terms = inst.getITerms()
            net = next(iterm.getNet() for iterm in terms
                       if (iterm.isOutputSignal() if forward else iterm.isInputSignal()))
    return found


west_edge = core[0] + column - float(env["MACRO_HALO"])
east_edge = core[2] - column + float(env["MACRO_HALO"])
for name, cells, box in (("bus_stage1", bus_cells("tbus_in", True), (core[0], core[1], west_edge, band_top)),
                         ("bus_stage2", bus_cells("tbus_out", False), (east_edge, core[1], core[2], band_top))):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, *(dbu(value) for value in box))
    for inst in cells:
        region.addInst(inst)

# Pins keep off the tracks of the parallel straps, so each wire runs straight from its pin
def clear_of_straps(layer_name, value, low, high):
    width, spacing, pitch, offset = map(float, env[f"PDN_{layer_name}"].split())
    start = low + offset - float(env["PIN_STRAP_CLEARANCE"])
    end = low + offset + 2 * width + spacing + float(env["PIN_STRAP_CLEARANCE"])
    phase = (value - start) % pitch
    return value < low or value > high or phase >= end - start


def tracks(layer_name, low, high):
    grid = block.findTrackGrid(layers.findLayer(layer_name))
    origins = grid.getGridY() if layer_name in ("M4", "M6") else grid.getGridX()
    core_low, core_high = (core[1], core[3]) if layer_name in ("M4", "M6") else (core[0], core[2])
    return [microns(origin) for origin in origins
            if low <= microns(origin) <= high and clear_of_straps(layer_name, microns(origin), core_low, core_high)]


def pin(name, layer, x, y, size):
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


def bus_bits(prefix):
    bits = {}
    for bterm in block.getBTerms():
        match = re.match(rf"^{prefix}\[(\d+)\]$", bterm.getName())
        if match:
            bits[int(match.group(1))] = bterm.getName()
    return [bits[index] for index in sorted(bits)]


# Bus on M6 across the SRAM band, bit 0 south, each bit on one track at both edges
bus_in = bus_bits("tbus_in")
bus_out = bus_bits("tbus_out")
if len(bus_in) != len(bus_out):
    raise SystemExit("tbus_in and tbus_out differ in width")
spacing = int(env["BUS_PIN_TRACKS"]) * microns(layers.findLayer("M6").getPitch())
horizontal = (0.256, 0.032)
band_tracks = tracks("M6", core[1], band_top - 0.5)
bus_clock_track = band_tracks.pop()
free = [band_tracks[0]]
for y in band_tracks[1:]:
    if y - free[-1] >= spacing - 1e-6:
        free.append(y)
if len(free) < len(bus_in):
    raise SystemExit(f"the SRAM band holds {len(free)} bus pins, not {len(bus_in)}")
offset = (len(free) - len(bus_in)) // 2
for index, (name_in, name_out) in enumerate(zip(bus_in, bus_out)):
    y = free[offset + index]
    pin(name_in, "M6", die[0], y, horizontal)
    pin(name_out, "M6", die[2], y, horizontal)
pin(env["BUS_CLOCK"], "M6", die[0], bus_clock_track, horizontal)

# Other ports on the north edge: s_bsr west, s_grant east, the rest in the middle
north = {"west": [], "middle": [], "east": []}
for bterm in block.getBTerms():
    name = bterm.getName()
    if name in bus_in or name in bus_out or name == env["BUS_CLOCK"] or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = "west" if name.startswith("s_bsr_") else "east" if name.startswith("s_grant_") else "middle"
    north[side].append(name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


spacing = int(env["NORTH_PIN_TRACKS"]) * microns(layers.findLayer("M5").getPitch())
vertical = (0.024, 0.256)
north_tracks = tracks("M5", core[0], core[2])
for side, centre in (("west", 0.2), ("middle", 0.5), ("east", 0.8)):
    names = sorted(north[side], key=natural)
    x = die[2] * centre - (len(names) - 1) * spacing / 2
    index = min(range(len(north_tracks)), key=lambda i: abs(north_tracks[i] - x))
    for name in names:
        pin(name, "M5", north_tracks[index], die[3], vertical)
        last = north_tracks[index]
        while north_tracks[index] - last < spacing - 1e-6:
            index += 1

block.setMinRoutingLayer(layers.findLayer(env["MIN_ROUTING_LAYER"]).getRoutingLevel())
block.setMaxRoutingLayer(layers.findLayer(env["MAX_ROUTING_LAYER"]).getRoutingLevel())

report = [
    f"cell area with scan flops  {cell_area:10.1f} um2 ({flops} flops)",
    f"macro area                 {macro_area:10.1f} um2",
    f"core                       {core_width:.3f} x {core_height:.3f} um",
    f"core sized from the cells  {sized}",
    f"die                        {die[2]:.3f} x {die[3]:.3f} um",
    f"utilization                {100 * (cell_area + macro_area) / (core_width * core_height):10.2f} %",
    f"bus columns                {column:.3f} um",
    f"SRAM band                  {band_width:.3f} um wide, {band_top - core[1]:.3f} um tall",
]
open(os.path.join(env["REPORTS_DIR"], "floorplan.txt"), "w").write("\n".join(report) + "\n")
print("\n".join(report))
design.writeDb(env["OUTPUT_DB"])
