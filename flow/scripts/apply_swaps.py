"""Threshold-voltage swaps of the routed ECO, made on the routed database with no tool loaded."""
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()


def wiring():
    shapes = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire:
            shapes[net.getName()] = wire.length()
    return shapes


before = wiring()
swaps = [line.split() for line in open(os.environ["SWAP_LIST"]) if line.strip()]
for name, master_name in swaps:
    inst = block.findInst(name)
    master = database.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"FAIL  no cell {name} or no master {master_name}")
    old = inst.getMaster()
    if old.getWidth() != master.getWidth() or [term.getName() for term in old.getMTerms()] != \
            [term.getName() for term in master.getMTerms()]:
        sys.exit(f"FAIL  {old.getName()} and {master_name} differ in size or pins")
    if not inst.swapMaster(master):
        sys.exit(f"FAIL  {name} did not take {master_name}")

# Every net keeps its wire as routed
after = wiring()
changed = [name for name in before if after.get(name) != before[name]]
if changed or len(after) != len(before):
    sys.exit(f"FAIL  {len(changed)} nets lost or changed their wires, {changed[:5]}")
print(f"{len(swaps)} cells swapped; {len(after)} nets keep their wires")
odb.write_db(database, os.environ["OUTPUT_DB"])
