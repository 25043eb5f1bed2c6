"""Utilization, cells by purpose, clock trees, hold buffers and SLVT share of a placed or routed database.

    openroad -python -no_splash -exit scripts/design_report.py [DATABASE]
"""
import os
import re
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from flow_db import fanout, is_flop, is_repeater, open_design  # noqa: E402
from units import plain  # noqa: E402

env = os.environ
path = sys.argv[1] if len(sys.argv) > 1 else env.get("INPUT_DB", "build/flow/6_final.odb")
slvt_limit = float(env.get("MAX_SLVT_PCT", "28"))
clocks = env.get("CLOCK_PORTS", "core_clk fab_clk").split()
hold_prefix = env.get("HOLD_PREFIX", "hold")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


if not os.path.isfile(path):
    fail(f"no database {path}")
design, block = open_design(path)
if block is None:
    fail(f"no block in {path}")

# Cells by kind. The logic cells' Vt share leaves out spares and tie cells, which
# never switch and would thin out the SLVT share.
areas = {"standard": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
flavours = {"L": 0, "R": 0, "SL": 0, "other": 0}
logic_flavours = {"L": 0, "R": 0, "SL": 0, "other": 0}
counts = {"standard": 0, "tap": 0, "macro": 0, "fill": 0}
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        kind = "macro"
    elif master.getType() == "CORE_WELLTAP":
        kind = "tap"
    elif master.getType() == "CORE_SPACER" or master.isFiller():
        kind = "fill"
    else:
        kind = "standard"
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        flavour = match.group(1) if match else "other"
        flavours[flavour] += 1
        if not plain(inst.getName()).startswith("spare_") and not master.getName().startswith("TIE"):
            logic_flavours[flavour] += 1
    areas[kind] += area
    counts[kind] += 1
    if kind != "fill" and not inst.isPlaced():
        unplaced += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy()
logic_cells = sum(logic_flavours.values())
if core_area <= 0 or logic_cells == 0:
    fail(f"{path} has no core area or no logic cells")
utilization = 100.0 * (areas["standard"] + areas["tap"] + areas["macro"]) / core_area
slvt = 100.0 * logic_flavours["SL"] / logic_cells
slvt_all = 100.0 * flavours["SL"] / counts["standard"]
result = "PASS" if slvt <= slvt_limit else "FAIL"



def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tree_kind(inst):
    name = inst.getName()
    if inst.getMaster().getName().startswith("ICG"):
        return "gates"
    for prefix, kind in (("clkbuf", "buffers"), ("clkdelay", "delays"), ("clkload", "loads")):
        if name.startswith(prefix):
            return kind
    return "other"


# Clock trees, from each clock port through buffers and clock gates. Cells that
# feed one gate alone (its delay chain) count with that gate's branch.
TREE_KINDS = ["gates", "buffers", "delays", "loads", "other"]
SINK_KINDS = ["flops", "srams"]
tree = {}
branch_of = {}
sinks = Counter()


def walk(net, clock, branch):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            sinks[(clock, branch, "srams")] += 1
            continue
        if is_flop(inst) and iterm.getMTerm().getName() == "CLK":
            sinks[(clock, branch, "flops")] += 1
            continue
        if inst in tree:
            fail(f"clock cell {plain(inst.getName())} reached twice, from {tree[inst]} and {clock}")
        tree[inst] = clock
        if master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK":
            branch_of[inst] = inst
            walk(inst.findITerm("GCLK").getNet(), clock, inst)
            continue
        branch_of[inst] = branch
        if is_repeater(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                walk(output.getNet(), clock, branch)


for clock in clocks:
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"no clock net {clock} in {path}")
    walk(port.getNet(), clock, None)
    if not any(count for (name, _, kind), count in sinks.items() if name == clock and kind == "flops"):
        fail(f"clock {clock} reaches no flop in {path}")

# Delay chains and buffers in front of a gate
for gate in [inst for inst in tree if tree_kind(inst) == "gates"]:
    net = gate.findITerm("CLK").getNet()
    source = driver(net)
    while source and is_repeater(source.getInst()) and not net.getBTerms() \
            and sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) == 1:
        branch_of[source.getInst()] = gate
        net = source.getInst().findITerm("A").getNet()
        source = driver(net)

# Every named tree cell and clock gate must hang on a traced clock
missed = [inst for inst in block.getInsts() if inst not in tree and tree_kind(inst) != "other"]
if missed:
    fail(f"{len(missed)} clock-tree cells not reached from {', '.join(clocks)}, "
         f"such as {plain(missed[0].getName())}")

tree_counts = Counter()
tree_areas = Counter()
tree_others = Counter()
for inst, clock in tree.items():
    kind = tree_kind(inst)
    tree_counts[(clock, kind)] += 1
    tree_counts[(clock, branch_of[inst], kind)] += 1
    tree_areas[clock] += cell_area(inst)
    if kind == "other":
        tree_others[re.match(r"^[A-Za-z_]*?(?=_?\d|$)", inst.getName()).group(0) or "unnamed"] += 1

# Hold buffers by where they sit, in this order: shift paths from a flop's QN
# to SI pins only, the bus pipeline, other ports, SRAM pins, flop D pins, and
# other logic
SRAM_PINS = {"wd_in": "SRAM write data", "addr_in": "SRAM address", "we_in": "SRAM enables", "ce_in": "SRAM enables"}
HOLD_PLACES = ["scan shift", "flop D", "SRAM write data", "SRAM address", "SRAM enables", "tbus stages", "ports",
               "other logic"]


def source(inst):
    """The pin or port that drives a buffer, through buffers and inverters."""
    net = inst.findITerm("A").getNet()
    while net:
        if net.getBTerms():
            return net.getBTerms()[0]
        pin = driver(net)
        if pin is None or not is_repeater(pin.getInst()):
            return pin
        net = next(term.getNet() for term in pin.getInst().getITerms() if term.isInputSignal())
    return None


def is_bus(pin):
    name = pin.getName() if isinstance(pin, odb.dbBTerm) else pin.getInst().getName()
    return "tbus_" in name


def pin_name(pin):
    if isinstance(pin, odb.dbBTerm):
        return pin.getName()
    return f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}"


def hold_place(inst, loads):
    if not loads:
        fail(f"hold buffer {plain(inst.getName())} drives nothing")
    start = source(inst)
    if start is None:
        fail(f"hold buffer {plain(inst.getName())} has no driver")
    ends = [pin for pin in loads if isinstance(pin, odb.dbITerm)]
    scan_pins = [pin for pin in ends if is_flop(pin.getInst()) and pin.getMTerm().getName() == "SI"]
    if isinstance(start, odb.dbITerm) and is_flop(start.getInst()) and len(scan_pins) == len(loads):
        return "scan shift"
    if is_bus(start) or any(is_bus(pin) for pin in loads):
        return "tbus stages"
    if isinstance(start, odb.dbBTerm) or len(ends) < len(loads):
        return "ports"
    macro_pins = {re.sub(r"\[\d+\]$", "", pin.getMTerm().getName()) for pin in ends if pin.getInst().getMaster().isBlock()}
    macro_pins = {SRAM_PINS.get(name, f"SRAM {name}") for name in macro_pins}
    if len(macro_pins) == 1:
        return macro_pins.pop()
    if macro_pins:
        return "SRAM mixed pins"
    if any(is_flop(pin.getInst()) and pin.getMTerm().getName() == "D" for pin in ends):
        return "flop D"
    return "other logic"


hold_places = Counter()
hold_masters = Counter()
hold_area = 0
hold_list = []
for inst in block.getInsts():
    if inst.getName().startswith(hold_prefix) and is_repeater(inst):
        output = next(term for term in inst.getITerms() if term.isOutputSignal())
        loads = [pin for pin, _ in fanout(output.getNet())] if output.getNet() else []
        place = hold_place(inst, loads)
        hold_places[place] += 1
        hold_masters[inst.getMaster().getName()] += 1
        hold_area += cell_area(inst)
        hold_list.append(f"{plain(inst.getName())}\t{place}\t{' '.join(pin_name(pin) for pin in loads)}")

# Hold buffers with their loads, for scripts/hold_origin.tcl
if env.get("HOLD_LIST"):
    with open(env["HOLD_LIST"], "w") as listing:
        listing.write("".join(line + "\n" for line in hold_list))

# Cells by purpose; repair buffers go by their name prefix
purposes = Counter()
purpose_areas = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    if inst in tree:
        purpose = "clock tree"
    elif plain(inst.getName()).startswith("spare_"):
        purpose = "spare ties" if name.startswith("TIE") else "spare flops" if is_flop(inst) else "spare gates"
    elif is_flop(inst):
        purpose = "flops"
    elif inst.getName().startswith(hold_prefix) and is_repeater(inst):
        purpose = "hold buffers"
    elif name.startswith("INV"):
        purpose = "inverters"
    elif is_repeater(inst):
        match = re.match(r"^([a-z_]+?)_?\d+$", inst.getName())
        purpose = f"{match.group(1)} buffers" if match else "logic buffers"
    elif name.startswith("TIE"):
        purpose = "tie cells"
    else:
        purpose = "logic"
    purposes[purpose] += 1
    purpose_areas[purpose] += cell_area(inst)

# Report
square_microns = block.getDbUnitsPerMicron() ** 2
lines = [
    f"Design report of {path}",
    "",
    f"{'kind':<10} {'cells':>8} {'area_um2':>12}",
]
lines += [f"{kind:<10} {counts[kind]:>8} {areas[kind] / square_microns:>12.2f}" for kind in counts]
lines += [
    "",
    f"Core area {core_area / square_microns:.2f} um2, {core.dx() / block.getDbUnitsPerMicron():.3f} x "
    f"{core.dy() / block.getDbUnitsPerMicron():.3f} um",
    f"Utilization {utilization:.2f}% (standard cells, taps and macros over the core)",
    f"Cells {counts['standard']} standard and {counts['macro']} macros, fill and taps aside, {unplaced} of them not placed",
]


def vt_shares(cells, total):
    return ", ".join(f"{name} {cells[key]} ({100.0 * cells[key] / total:.2f}%)"
                     for key, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("other", "other")))


lines += [
    f"Threshold voltage of {logic_cells} logic cells (spares and tie cells aside): "
    f"{vt_shares(logic_flavours, logic_cells)}",
    f"Threshold voltage of all {counts['standard']} standard cells: {vt_shares(flavours, counts['standard'])}",
]

# Purposes
lines += ["", "Standard cells by purpose", f"{'purpose':<22} {'cells':>8} {'area_um2':>12}"]
lines += [f"{purpose:<22} {count:>8} {purpose_areas[purpose] / square_microns:>12.2f}"
          for purpose, count in sorted(purposes.items(), key=lambda item: -item[1])]

# Clock trees
header = " ".join(f"{kind:>8}" for kind in TREE_KINDS + SINK_KINDS)
lines += ["", "Clock trees (traced from the clock ports through buffers and clock gates)",
          f"{'clock':<10} {header} {'area_um2':>10}"]
for clock in clocks + ["total"]:
    names = clocks if clock == "total" else [clock]
    row = [sum(tree_counts[(name, kind)] for name in names) for kind in TREE_KINDS]
    row += [sum(count for (name, _, kind), count in sinks.items() if name in names and kind == sink)
            for sink in SINK_KINDS]
    tree_area = sum(tree_areas[name] for name in names)
    lines.append(f"{clock:<10} " + " ".join(f"{value:>8}" for value in row) + f" {tree_area / square_microns:>10.2f}")
lines.append(f"Clock-tree cells {len(tree)}, {sum(tree_areas.values()) / square_microns:.2f} um2")
lines.append("Other cells on clock nets: " + (", ".join(f"{prefix} {count}" for prefix, count in sorted(tree_others.items()))
                                              or "none"))

lines += ["", "Gated branches (cells that feed one gate alone count with it; the free tree holds the rest)",
          f"{'clock':<10} " + " ".join(f"{kind:>8}" for kind in TREE_KINDS[1:] + SINK_KINDS) + "  gate"]
gates = sorted({branch for branch in branch_of.values() if branch}, key=lambda gate: (tree[gate], gate.getName()))
for clock, gate in [(clock, None) for clock in clocks] + [(tree[gate], gate) for gate in gates]:
    row = [tree_counts[(clock, gate, kind)] for kind in TREE_KINDS[1:]]
    row += [sinks[(clock, gate, kind)] for kind in SINK_KINDS]
    lines.append(f"{clock:<10} " + " ".join(f"{value:>8}" for value in row) + "  "
                 + (plain(gate.getName()) if gate else "free tree"))

# Hold buffers
lines += ["", f"Hold buffers (prefix {hold_prefix}): {sum(hold_places.values())} cells, "
          f"{hold_area / square_microns:.2f} um2", f"{'place':<22} {'cells':>8}"]
lines += [f"{place:<22} {hold_places[place]:>8}" for place in HOLD_PLACES + sorted(set(hold_places) - set(HOLD_PLACES))]
lines += [f"{'master ' + master:<22} {count:>8}" for master, count in sorted(hold_masters.items())]

lines += ["", f"{result}  SLVT share {slvt:.2f}% of {logic_cells} logic cells, spares and tie cells aside "
          f"(limit {slvt_limit:g}%); {slvt_all:.2f}% of all {counts['standard']} standard cells"]

if env.get("REPORTS_DIR"):
    with open(os.path.join(env["REPORTS_DIR"], "design_report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if result == "PASS" else 1)
