# Rate term of ECO 1 on release 1.1's routed database: each lane's eligibility
# register takes eligible & (|capture_se_index) & (|sweep_prb)
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()

# Fillers out, so that the new cells find free sites; the final stage fills the rows again
fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fillers:
    odb.dbInst_destroy(inst)
print(f"fillers removed: {len(fillers)}")

# Every start cell, to hold each later step to its place
with open(os.environ["START_CELLS"], "w") as table:
    for inst in block.getInsts():
        x, y = inst.getLocation()
        table.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{x}\t{y}\t{inst.getOrient()}\n")


# Cells and nets take different names: the SPEF reader takes NAME:N for a
# pin of the instance NAME, so a net named as a cell loses its parasitics.

# Registers by name. The flops store the register's complement: each has only QN.
def register(lane, name):
    full = f"g_lane\\[{lane}\\].{name}$_DFF_P_"
    inst = block.findInst(full)
    if inst is None:
        raise SystemExit(f"register {full} is not in {os.environ['INPUT_DB']}")
    if inst.findITerm("QN") is None or inst.findITerm("D") is None:
        raise SystemExit(f"register {full} is a {inst.getMaster().getName()}, which lacks D or QN")
    return inst


def output_net(inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        raise SystemExit(f"{inst.getName()} drives no net")
    return net


eligible_name = os.environ["ECO_ELIGIBLE"]
se_index_name = os.environ["ECO_SE_INDEX"]
prb_name = os.environ["ECO_PRB"]
pattern = re.compile(r"^g_lane\\\[(\d+)\\\]\." + re.escape(eligible_name) + r"\$_DFF_P_$")
lanes = sorted(int(match.group(1)) for inst in block.getInsts() if (match := pattern.match(inst.getName())))
if not lanes:
    raise SystemExit(f"no register g_lane[*].{eligible_name} in {os.environ['INPUT_DB']}")
print(f"lanes: {lanes}")

masters = {}
for cell in ("AND4x1", "AND5x1", "AOI21x1", "AND2x2"):
    master = db.findMaster(f"{cell}_{os.environ['ECO_CELL_SUFFIX']}")
    if master is None:
        raise SystemExit(f"no master {cell}_{os.environ['ECO_CELL_SUFFIX']}")
    masters[cell] = master


def centre(insts):
    xs = [inst.getLocation()[0] for inst in insts]
    ys = [inst.getLocation()[1] for inst in insts]
    return sum(xs) // len(xs), sum(ys) // len(ys)


def gate(name, cell, pins, output, near):
    inst = odb.dbInst_create(block, masters[cell], name)
    if inst is None:
        raise SystemExit(f"instance {name} exists already")
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
    inst.findITerm("Y").connect(output)
    inst.setLocation(*centre(near))
    inst.setOrient("R0")
    inst.setPlacementStatus("PLACED")
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"net {name} exists already")
    return net


added = 0
for lane in lanes:
    eligible = register(lane, eligible_name)
    se_index = [register(lane, f"{se_index_name}\\[{bit}\\]") for bit in range(4)]
    prb = [register(lane, f"{prb_name}\\[{bit}\\]") for bit in range(9)]
    data = eligible.findITerm("D")
    old_eligible = data.getNet()
    if old_eligible is None:
        raise SystemExit(f"{eligible.getName()} has no net at D")
    driver = [iterm.getInst() for iterm in old_eligible.getITerms() if iterm.isOutputSignal()]
    prefix = f"eco1_lane{lane}"

    # se_index == 0 and prb == 0, from the complements
    se_zero = new_net(f"{prefix}_se_index_zero")
    gate(f"{prefix}_se_index_zero_and4", "AND4x1", dict(zip("ABCD", map(output_net, se_index))), se_zero, se_index)
    prb_low_zero = new_net(f"{prefix}_prb_low_zero")
    gate(f"{prefix}_prb_low_zero_and5", "AND5x1", dict(zip("ABCDE", map(output_net, prb[:5]))), prb_low_zero, prb[:5])
    prb_high_zero = new_net(f"{prefix}_prb_high_zero")
    gate(f"{prefix}_prb_high_zero_and4", "AND4x1", dict(zip("ABCD", map(output_net, prb[5:]))), prb_high_zero, prb[5:])

    # The term joins the old eligibility in front of the register
    rate_nonzero = new_net(f"{prefix}_rate_nonzero")
    eligible_rate = new_net(f"{prefix}_eligible")
    data.disconnect()
    final = gate(f"{prefix}_eligible_and2", "AND2x2", {"A": old_eligible, "B": rate_nonzero}, eligible_rate,
                 [eligible, eligible] + driver)
    leaves = [block.findInst(f"{prefix}_{name}")
              for name in ("se_index_zero_and4", "prb_low_zero_and5", "prb_high_zero_and4")]
    gate(f"{prefix}_rate_nonzero_aoi21", "AOI21x1", {"A1": prb_low_zero, "A2": prb_high_zero, "B": se_zero},
         rate_nonzero, leaves + [final])
    data.connect(eligible_rate)
    added += 5
    print(f"lane {lane}: {eligible.getName()} D from {final.getName()}, old eligibility {old_eligible.getName()}"
          f" from {[inst.getName() for inst in driver]}")

print(f"cells added: {added}")
odb.write_db(db, os.environ["OUTPUT_DB"])
