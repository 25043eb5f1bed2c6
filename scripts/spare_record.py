"""Spare-cell record and checks of a placed or routed database.

Usage: openroad -python scripts/spare_record.py DB RECORD

Writes RECORD, a table of every spare cell (cluster, name, cell, kind, place,
tie net), for the next metal-only ECO to take its spares from, and prints the
checks below. Exits 1 if any fails:
- every cluster holds the mix that the flow asked for (SPARE_CLUSTER and one
  SPARE_FLOP), each gate and tie cell dont_touch, with every
  input on its cluster's tie net, which the cluster's own tie cell drives, and
  no output connected;
- a tie net has no load but the spares of its own cluster;
- each spare flop has D on its tie net, its clock from the core_clk port through
  buffers alone (the free-running tree), SE on scan_en through buffers alone,
  and its SI and QN on a scan chain (SI driven by a flop or a scan input
  buffer, QN read by one);
- every logic cell lies within SPARE_MAX_DISTANCE um
  (Manhattan, centre to cluster centre) of a complete cluster. A cluster's centre
  is the mean of its cells' centres; the record gives each cluster's spread.
"""
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from flow_db import is_flop, is_inverter, is_repeater, open_design  # noqa: E402
from units import plain  # noqa: E402

env = os.environ
path, record_path = sys.argv[1], sys.argv[2]
design, block = open_design(path)
scale = block.getDbUnitsPerMicron()
suffix = f"_ASAP7_75t_{env.get('SPARE_VT', 'L')}"
problems = []


def fail(text):
    problems.append(text)


def mix(text):
    return Counter({f"{kind}{suffix}": int(count) for kind, count in (item.split(":") for item in text.split())})


cluster_mix = mix(env["SPARE_CLUSTER"]) + Counter({f"{env['SPARE_FLOP']}{suffix}": 1})
tie_master = f"{env['SPARE_TIE']}{suffix}"
max_distance = float(env["SPARE_MAX_DISTANCE"])


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def buffered_port(net):
    """The port that drives a net through buffers alone (BUF and HB cells), or None.

    The clock tree and the scan_en tree hold no inverter, so one on a spare flop's
    CLK or SE path means a wrong polarity or a wrong source."""
    seen = 0
    while net is not None and seen < 64:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        pin = driver(net)
        if pin is None or not is_repeater(pin.getInst()) or is_inverter(pin.getInst()):
            return None
        net = next((term.getNet() for term in pin.getInst().getITerms() if term.isInputSignal()), None)
        seen += 1
    return None


def on_chain_in(net):
    """SI's net comes from a flop's QN or a scan input buffer, through repeaters (hold buffers)."""
    seen = 0
    while net is not None and seen < 64:
        pin = driver(net)
        if pin is None:
            return False
        inst = pin.getInst()
        if is_flop(inst) or plain(inst.getName()).startswith("scan_input"):
            return True
        if not is_repeater(inst):
            return False
        net = next((term.getNet() for term in inst.getITerms() if term.isInputSignal()), None)
        seen += 1
    return False


def on_chain_out(net, depth=0):
    """QN's net reaches a flop's SI or a scan output buffer, through repeaters."""
    if net is None or depth > 64:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst) and iterm.getMTerm().getName() == "SI":
            return True
        if plain(inst.getName()).startswith("scan_output"):
            return True
        if is_repeater(inst):
            output = next((term.getNet() for term in inst.getITerms() if term.isOutputSignal()), None)
            if on_chain_out(output, depth + 1):
                return True
    return False


# Spares by cluster, from their names: spare_<cluster>_<kind>_<index> and spare_<cluster>_tie
clusters = defaultdict(list)
ties = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if not name.startswith("spare_"):
        continue
    cluster = name.split("_")[1]
    if name == f"spare_{cluster}_tie":
        ties[cluster] = inst
    else:
        clusters[cluster].append(inst)

rows = []
complete = []
spreads = {}
for cluster in sorted(set(clusters) | set(ties)):
    members = clusters.get(cluster, [])
    want = cluster_mix
    have = Counter(inst.getMaster().getName() for inst in members)
    ok = True
    if have != want:
        fail(f"cluster {cluster} holds {dict(have)}, not {dict(want)}")
        ok = False
    tie = ties.get(cluster)
    tie_net = None
    if tie is None or tie.getMaster().getName() != tie_master:
        fail(f"cluster {cluster} has no {tie_master} tie cell")
        ok = False
    else:
        if not tie.isDoNotTouch():
            fail(f"{plain(tie.getName())} is not dont_touch")
            ok = False
        tie_net = tie.findITerm(env["SPARE_TIE_PIN"]).getNet()
        if tie_net is None or driver(tie_net) is None or driver(tie_net).getInst() != tie:
            fail(f"cluster {cluster}'s tie cell drives no net of its own")
            ok = False
            tie_net = None
    if tie_net is not None:
        own = {inst.getId() for inst in members} | {tie.getId()}
        for iterm in tie_net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getId() not in own:
                fail(f"tie net {plain(tie_net.getName())} of cluster {cluster} has a foreign load "
                     f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}")
                ok = False
        for bterm in tie_net.getBTerms():
            fail(f"tie net {plain(tie_net.getName())} of cluster {cluster} has a foreign load, port {bterm.getName()}")
            ok = False
    for inst in members:
        name = plain(inst.getName())
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
            fail(f"{name} is not placed")
            ok = False
        if is_flop(inst):
            pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
            if tie_net is None or pins.get("D") != tie_net:
                fail(f"{name}: D is not on its cluster's tie net")
                ok = False
            if buffered_port(pins.get("CLK")) != env["SPARE_CLOCK"]:
                fail(f"{name}: clock does not come from {env['SPARE_CLOCK']} through buffers alone")
                ok = False
            if buffered_port(pins.get("SE")) != env["SCAN_ENABLE"]:
                fail(f"{name}: SE is not on {env['SCAN_ENABLE']}")
                ok = False
            if not on_chain_in(pins.get("SI")) or not on_chain_out(pins.get("QN")):
                fail(f"{name} is on no scan chain")
                ok = False
        else:
            if not inst.isDoNotTouch():
                fail(f"{name} is not dont_touch")
                ok = False
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isInputSignal() and (tie_net is None or iterm.getNet() != tie_net):
                    fail(f"{name}/{iterm.getMTerm().getName()} is not on its cluster's tie net")
                    ok = False
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    fail(f"{name}/{iterm.getMTerm().getName()} is connected")
                    ok = False
        x, y = centre(inst)
        kind = inst.getMaster().getName().removesuffix(suffix)
        rows.append((cluster, plain(inst.getName()), inst.getMaster().getName(), kind, x, y,
                     plain(tie_net.getName()) if tie_net else "-"))
    cells = members + ([tie] if tie is not None else [])
    if cells:
        points = [centre(inst) for inst in cells]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spreads[cluster] = (middle, max(abs(p[0] - middle[0]) + abs(p[1] - middle[1]) for p in points))
        if ok:
            complete.append(middle)

# Distance from each logic cell (spares, taps, fill and macros aside) to a complete cluster
worst, worst_cell, logic = 0.0, None, 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
            or plain(inst.getName()).startswith("spare_"):
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    logic += 1
    x, y = centre(inst)
    distance = min(abs(x - cx) + abs(y - cy) for cx, cy in complete) if complete else float("inf")
    if distance > worst:
        worst, worst_cell = distance, (plain(inst.getName()), x, y)
if worst > max_distance:
    fail(f"{worst_cell[0]} at ({worst_cell[1]:.2f}, {worst_cell[2]:.2f}) um lies {worst:.2f} um from the nearest "
         f"complete cluster (limit {max_distance:g})")

kinds = Counter(row[3] for row in rows)
summary = [
    f"{len(complete)} complete clusters of {len(spreads)}; {len(rows)} spare cells and {len(ties)} tie cells",
    "spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
    f"worst distance from a logic cell to a complete cluster: {worst:.2f} um"
    + (f" ({worst_cell[0]} at {worst_cell[1]:.2f}, {worst_cell[2]:.2f} um), {logic} logic cells" if worst_cell else ""),
    f"widest cluster: {max((s[1] for s in spreads.values()), default=0):.2f} um from its centre to its farthest cell",
]
with open(record_path, "w") as record:
    record.write(f"# Spare cells of {os.path.basename(path)}, written by scripts/spare_record.py\n")
    for line in summary:
        record.write(f"# {line}\n")
    record.write("# clusters: name, centre x and y (um), spread (um)\n")
    for cluster, (middle, spread) in sorted(spreads.items()):
        record.write(f"#   {cluster}\t{middle[0]:.2f}\t{middle[1]:.2f}\t{spread:.2f}\n")
    record.write("cluster\tname\tcell\tkind\tx_um\ty_um\ttie_net\n")
    for row in sorted(rows):
        record.write("\t".join(row[:4]) + f"\t{row[4]:.3f}\t{row[5]:.3f}\t{row[6]}\n")

for line in summary:
    print(line)
for problem in problems[:40]:
    print(f"FAIL  {problem}")
if len(problems) > 40:
    print(f"FAIL  ... and {len(problems) - 40} more")
if problems:
    sys.exit(1)
print(f"PASS  spare cells of {path}: record in {record_path}")
