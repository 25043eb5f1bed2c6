"""Damages a copy of a database's spares, so that scripts/spare_record.py must fail on it.

Usage: openroad -python scripts/spare_record_probe.py DB DAMAGED_DB
"""
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from flow_db import open_design  # noqa: E402

design, block = open_design(sys.argv[1])

# One gate gone, one gate's output on a neighbour's tie net, one flop's D on that net too
removed = block.findInst("spare_c33_NOR2x1_2")
removed.setDoNotTouch(False)
odb.dbInst_destroy(removed)

gate = block.findInst("spare_c40_AOI21x1_0")
gate.setDoNotTouch(False)
gate.findITerm("Y").connect(block.findNet("spare_c41_lo"))

flop = block.findInst("spare_c50_SDFHx1_0")
flop.findITerm("D").disconnect()
flop.findITerm("D").connect(block.findNet("spare_c51_lo"))

design.writeDb(sys.argv[2])
print(f"damaged spares of {sys.argv[1]} written to {sys.argv[2]}")
