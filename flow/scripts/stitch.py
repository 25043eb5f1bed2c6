"""Scan stitching: chains by clock domain, balanced, in placement order, from scan_in[i] to scan_out[i]."""
import os

import odb
from flow_db import fanout, find_master, is_flop, is_repeater, open_design
from units import plain

env = os.environ
design, block = open_design()
buffer_master = find_master(block, env["SCAN_PORT_BUFFER"])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net):
    """The input port that drives a net through buffers, inverters and clock gates."""
    while net:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        pin = driver(net)
        if pin is None:
            return None
        inst = pin.getInst()
        if is_repeater(inst):
            net = next(term.getNet() for term in inst.getITerms() if term.isInputSignal())
        elif inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def clock_gate(inst):
    """The clock gate that clocks a flop, or None on the free tree."""
    net = inst.findITerm("CLK").getNet()
    while net:
        pin = driver(net)
        if pin is None:
            return None
        source = pin.getInst()
        if source.getMaster().getName().startswith("ICG"):
            return source.getName()
        if not is_repeater(source):
            return None
        net = next(term.getNet() for term in source.getITerms() if term.isInputSignal())
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Flops by clock domain
domains = {}
for inst in block.getInsts():
    if is_flop(inst):
        domains.setdefault(source_port(inst.findITerm("CLK").getNet()), []).append(inst)

# A synchronizer's first stage travels with its second, so no chain ends on it
# and its output feeds only the second stage's D and SI
first_stages = {}
for inst in block.getInsts():
    if is_flop(inst) and source_port(inst.findITerm("D").getNet()) in env["ASYNC_INPUTS"].split():
        seconds = [pin.getInst() for pin, _ in fanout(inst.findITerm("QN").getNet())
                   if isinstance(pin, odb.dbITerm) and is_flop(pin.getInst()) and pin.getMTerm().getName() == "D"]
        if len(seconds) != 1:
            raise SystemExit(f"synchronizer stage {inst.getName()} feeds {len(seconds)} flops")
        first_stages[inst] = seconds[0]
followers = set(first_stages.values())


def split(units, parts):
    """Cut units (lists of flops) into parts of near-equal flop counts across the longer side."""
    if parts == 1:
        return [units]
    points = [centre(unit[0]) for unit in units]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = [unit for _, unit in sorted(zip(points, units), key=lambda item: (item[0][axis], item[0][1 - axis]))]
    first = parts // 2
    target = sum(len(unit) for unit in ordered) * first / parts
    count = 0
    for cut, unit in enumerate(ordered):
        if count + len(unit) / 2 > target:
            break
        count += len(unit)
    return split(ordered[:cut], first) + split(ordered[cut:], parts - first)


def serpentine(units, stripe):
    """Order units in stripes across the group's longer side, alternating direction."""
    if not units:
        return []
    points = [centre(unit[0]) for unit in units]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    along = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    low = min(p[1 - along] for p in points)
    rows = {}
    for point, unit in zip(points, units):
        rows.setdefault(int((point[1 - along] - low) // stripe), []).append((point[along], unit))
    ordered = []
    for index, row in enumerate(sorted(rows)):
        ordered += [unit for _, unit in sorted(rows[row], key=lambda item: item[0], reverse=index % 2 == 1)]
    return [flop for unit in ordered for flop in unit]


# Chains per domain, numbered west to east within the domain
stripe = float(env["SCAN_STRIPE"]) * block.getDbUnitsPerMicron()
chains = []
for clock, count in zip(env["SCAN_CLOCKS"].split(), map(int, env["SCAN_CHAIN_COUNTS"].split())):
    flops = domains.pop(clock, [])
    units = [[flop, first_stages[flop]] if flop in first_stages else [flop] for flop in flops if flop not in followers]
    groups = split(units, count)
    groups.sort(key=lambda group: sum(centre(unit[0])[0] for unit in group) / len(group))
    # Within a chain, the flops of one clock gate follow each other. Shift paths
    # between gated and free branches of the tree need hold buffers, and in
    # placement order they made up over half of all hold buffers.
    for group in groups:
        gates = {}
        for unit in group:
            gates.setdefault(clock_gate(unit[0]), []).append(unit)
        # Chain ends are port registers, held to the port skew limit. A gated
        # branch of the tree can arrive well after the free tree, so the free
        # flops of a chain go half at its head and half at its tail.
        free = serpentine(gates.pop(None, []), stripe)
        ordered = sorted(gates.values(), key=lambda units: sum(centre(unit[0])[0] for unit in units) / len(units))
        middle = [flop for units in ordered for flop in serpentine(units, stripe)]
        half = len(free) // 2
        chains.append((clock, free[:half] + middle + free[half:]))
if domains:
    raise SystemExit(f"flops on no scan clock: {', '.join(str(key) for key in domains)}")


def port_buffer(name, location):
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.setLocation(int(location[0]), int(location[1]))
    inst.setPlacementStatus("PLACED")
    return inst


def pin_location(bterm):
    box = bterm.getBBox()
    core = block.getCoreArea()
    y = min(max(box.yMin(), core.yMin()), core.yMax() - buffer_master.getHeight())
    x = min(max(box.xMin(), core.xMin()), core.xMax() - buffer_master.getWidth())
    return x, y


def distance(point, inst):
    x, y = centre(inst)
    return abs(point[0] - x) + abs(point[1] - y)


# Stitch; each flop's QN already feeds its own SI, which we move to the next flop.
# A chain runs in the direction that puts its head nearer its scan_in pin and
# its tail nearer its scan_out pin.
for index, (clock, flops) in enumerate(chains):
    scan_in = block.findBTerm(f"{env['SCAN_IN']}[{index}]")
    scan_out = block.findBTerm(f"{env['SCAN_OUT']}[{index}]")
    head, tail = pin_location(scan_in), pin_location(scan_out)
    if distance(head, flops[-1]) + distance(tail, flops[0]) < distance(head, flops[0]) + distance(tail, flops[-1]):
        flops.reverse()

    net = scan_in.getNet() or odb.dbNet_create(block, plain(scan_in.getName()))
    if not scan_in.getNet():
        scan_in.connect(net)
    buffer = port_buffer(f"scan_input{index}", pin_location(scan_in))
    buffer.findITerm("A").connect(net)
    chain_net = odb.dbNet_create(block, f"scan_chain{index}_in")
    buffer.findITerm("Y").connect(chain_net)

    for flop in flops:
        flop.findITerm("SI").disconnect()
        flop.findITerm("SI").connect(chain_net)
        chain_net = flop.findITerm("QN").getNet()

    # The RTL ties scan_out; its tie cell goes
    old = scan_out.getNet()
    scan_out.disconnect()
    if old and not old.getBTerms() and not any(iterm.isInputSignal() for iterm in old.getITerms()):
        for iterm in list(old.getITerms()):
            if iterm.getInst().getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(iterm.getInst())
        if not old.getITerms():
            odb.dbNet_destroy(old)
    out_net = odb.dbNet_create(block, f"scan_chain{index}_out")
    scan_out.connect(out_net)
    buffer = port_buffer(f"scan_output{index}", pin_location(scan_out))
    buffer.findITerm("A").connect(chain_net)
    buffer.findITerm("Y").connect(out_net)

design.evalTclString("global_connect")

lengths = [len(flops) for _, flops in chains]
lines = [f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}",
         "chain\tclock\tlength\tfirst\tlast"]
for index, (clock, flops) in enumerate(chains):
    lines.append(f"{index}\t{clock}\t{len(flops)}\t{plain(flops[0].getName())}\t{plain(flops[-1].getName())}")
lines.append("")
lines.append("chain\tfirst gated\tlast gated")
for index, (clock, flops) in enumerate(chains):
    lines.append(f"{index}\t{clock_gate(flops[0]) is not None}\t{clock_gate(flops[-1]) is not None}")
lines.append("")
for index, (clock, flops) in enumerate(chains):
    lines.append(f"chain {index} ({clock}), {env['SCAN_IN']}[{index}] to {env['SCAN_OUT']}[{index}]:")
    lines += [plain(flop.getName()) for flop in flops]
    lines.append("")
open(os.path.join(env["REPORTS_DIR"], "scan_chains.txt"), "w").write("\n".join(lines))
print(lines[0])
design.writeDb(env["OUTPUT_DB"])
