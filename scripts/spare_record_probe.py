"""Damaged copies of a database's spares, one for each check of scripts/spare_record.py.

Usage: openroad -python scripts/spare_record_probe.py DB OUTDIR

Writes OUTDIR/<damage>.odb for every damage below and OUTDIR/damages.tsv, a table
of damage, database, distance limit (SPARE_MAX_DISTANCE) and the text that one
of the record's FAIL lines must hold.
"""
import os
import sys

import odb

source, outdir = sys.argv[1], sys.argv[2]

# Every damage goes to cluster c36. Its flop's scan neighbours are logic flops, and
# the worst distance from a logic cell to the other clusters stays under 20 um, so
# a damage there fails its own check alone. A missing or open tie cell fails every
# input of the cluster too, since the cluster then has no tie net.
CLUSTER = "c36"
TIE_NET = f"spare_{CLUSTER}_lo"
FLOP = f"spare_{CLUSTER}_SDFHx1_0"


def spare(block, kind):
    return block.findInst(f"spare_{CLUSTER}_{kind}")


def new_net(block, name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


def rewire(iterm, net):
    """Moves a pin to a net, or off every net, past the cell's dont_touch."""
    inst = iterm.getInst()
    kept = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    inst.setDoNotTouch(kept)


def new_cell(block, master_name, name, near):
    """A placed cell on top of a spare, so that the distance check sees no stray logic at the origin."""
    master = next(lib.findMaster(master_name) for lib in block.getDataBase().getLibs() if lib.findMaster(master_name))
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(*near.getLocation())
    inst.setPlacementStatus("PLACED")
    return inst


def remove_gate(block):
    gate = spare(block, "NOR2x1_2")
    gate.setDoNotTouch(False)
    odb.dbInst_destroy(gate)
    return f"cluster {CLUSTER} holds"


def remove_tie(block):
    tie = spare(block, "tie")
    tie.setDoNotTouch(False)
    odb.dbInst_destroy(tie)
    return f"cluster {CLUSTER} has no {os.environ['SPARE_TIE']}_ASAP7_75t_{os.environ.get('SPARE_VT', 'L')} tie cell"


def open_tie(block):
    rewire(spare(block, "tie").findITerm(os.environ["SPARE_TIE_PIN"]), None)
    return f"cluster {CLUSTER}'s tie cell drives no net of its own"


def foreign_load(block):
    load = new_cell(block, "BUFx2_ASAP7_75t_L", "probe_tie_load", spare(block, "tie"))
    rewire(load.findITerm("A"), block.findNet(TIE_NET))
    return f"tie net {TIE_NET} of cluster {CLUSTER} has a foreign load probe_tie_load/A"


def touchable(block):
    spare(block, "NAND2x1_0").setDoNotTouch(False)
    return f"spare_{CLUSTER}_NAND2x1_0 is not dont_touch"


def touchable_tie(block):
    spare(block, "tie").setDoNotTouch(False)
    return f"spare_{CLUSTER}_tie is not dont_touch"


def gate_input(block):
    rewire(spare(block, "OR2x2_1").findITerm("B"), new_net(block, "probe_gate_input"))
    return f"spare_{CLUSTER}_OR2x2_1/B is not on its cluster's tie net"


def gate_output(block):
    rewire(spare(block, "AOI21x1_0").findITerm("Y"), new_net(block, "probe_gate_output"))
    return f"spare_{CLUSTER}_AOI21x1_0/Y is connected"


def unplaced(block):
    spare(block, "XOR2x2_0").setPlacementStatus("UNPLACED")
    return f"spare_{CLUSTER}_XOR2x2_0 is not placed"


def flop_data(block):
    rewire(block.findInst(FLOP).findITerm("D"), new_net(block, "probe_flop_data"))
    return f"{FLOP}: D is not on its cluster's tie net"


def flop_clock(block):
    # An inverter in front of CLK: the right port, the wrong edge
    flop = block.findInst(FLOP)
    clock = flop.findITerm("CLK")
    inverter = new_cell(block, "INVx2_ASAP7_75t_L", "probe_clock_inverter", flop)
    rewire(inverter.findITerm("A"), clock.getNet())
    inverted = new_net(block, "probe_clock_inverted")
    rewire(inverter.findITerm("Y"), inverted)
    rewire(clock, inverted)
    return f"{FLOP}: clock does not come from {os.environ['SPARE_CLOCK']}"


def flop_scan_enable(block):
    rewire(block.findInst(FLOP).findITerm("SE"), block.findNet(TIE_NET))
    return f"{FLOP}: SE is not on {os.environ['SCAN_ENABLE']}"


def flop_scan_in(block):
    rewire(block.findInst(FLOP).findITerm("SI"), None)
    return f"{FLOP} is on no scan chain"


def flop_scan_out(block):
    rewire(block.findInst(FLOP).findITerm("QN"), None)
    return f"{FLOP} is on no scan chain"


DAMAGES = {
    "mix": remove_gate,
    "tie-cell": remove_tie,
    "tie-net": open_tie,
    "tie-foreign-load": foreign_load,
    "dont-touch": touchable,
    "tie-dont-touch": touchable_tie,
    "gate-input": gate_input,
    "gate-output": gate_output,
    "placement": unplaced,
    "flop-d": flop_data,
    "flop-clock": flop_clock,
    "flop-se": flop_scan_enable,
    "flop-scan-in": flop_scan_in,
    "flop-scan-out": flop_scan_out,
}

os.makedirs(outdir, exist_ok=True)
table = []
for damage, apply in DAMAGES.items():
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    expected = apply(database.getChip().getBlock())
    target = os.path.join(outdir, f"{damage}.odb")
    odb.write_db(database, target)
    odb.dbDatabase.destroy(database)
    table.append(f"{damage}\t{target}\t{os.environ['SPARE_MAX_DISTANCE']}\t{expected}\n")
    print(f"{damage}: {target}")

with open(os.path.join(outdir, "damages.tsv"), "w") as listing:
    listing.writelines(table)
