"""Utilization, cell count and SLVT share of a placed or routed database.

    openroad -python -no_splash -exit scripts/design_report.py [DATABASE]
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from flow_db import open_design  # noqa: E402

env = os.environ
path = sys.argv[1] if len(sys.argv) > 1 else env.get("INPUT_DB", "build/flow/6_final.odb")
slvt_limit = float(env.get("MAX_SLVT_PCT", "28"))


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


if not os.path.isfile(path):
    fail(f"no database {path}")
design, block = open_design(path)
if block is None:
    fail(f"no block in {path}")

# Cells by kind
areas = {"standard": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
flavours = {"L": 0, "R": 0, "SL": 0, "other": 0}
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
        flavours[match.group(1) if match else "other"] += 1
    areas[kind] += area
    counts[kind] += 1
    if kind != "fill" and not inst.isPlaced():
        unplaced += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy()
if core_area <= 0 or counts["standard"] == 0:
    fail(f"{path} has no core area or no standard cells")
utilization = 100.0 * (areas["standard"] + areas["tap"] + areas["macro"]) / core_area
slvt = 100.0 * flavours["SL"] / counts["standard"]
result = "PASS" if slvt <= slvt_limit else "FAIL"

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
    f"Threshold voltage: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, other {flavours['other']}",
    f"{result}  SLVT share {slvt:.2f}% of {counts['standard']} standard cells (limit {slvt_limit:g}%)",
]

if env.get("REPORTS_DIR"):
    with open(os.path.join(env["REPORTS_DIR"], "design_report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if result == "PASS" else 1)
