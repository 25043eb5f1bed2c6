"""Loads of each register in the lanes, sorter and merge, counted through buffers and inverters.

    openroad -python -exit scripts/fanout_report.py [DATABASE]   (make fanout_report)
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from flow_db import fanout, is_flop, open_design  # noqa: E402
from units import Hierarchy, plain  # noqa: E402

env = os.environ
path = sys.argv[1] if len(sys.argv) > 1 else env["INPUT_DB"]
design, block = open_design(path)
hierarchy = Hierarchy(os.path.join(env["REPORTS_DIR"], "hierarchy.tsv"))
scope = env["FANOUT_UNITS"].split()
limit = int(env["MAX_REGISTER_FANOUT"])

registers = 0
counts = []
for inst in block.getInsts():
    if not is_flop(inst) or not hierarchy.in_scope(inst.getName(), scope):
        continue
    registers += 1
    net = inst.findITerm("QN").getNet()
    direct = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())
    counts.append((len(fanout(net)), direct, plain(inst.getName())))

counts.sort(reverse=True)
offenders = [entry for entry in counts if entry[0] > limit]
lines = [f"Register fanout in {', '.join(scope)}: at most {limit} loads, counted through buffers and inverters",
         f"{registers} registers, largest {counts[0][0] if counts else 0} loads, {len(offenders)} over the limit"]
if not registers:
    lines.append("no register found in these units")
lines.append(f"{'loads':>5} {'direct':>6}  register")
lines += [f"{loads:>5} {direct:>6}  {name}" for loads, direct, name in (offenders or counts[:5])]
result = "PASS" if registers and not offenders else "FAIL"
lines.append(f"Overall: {result}")

report_path = env.get("FANOUT_REPORT") or os.path.join(env["REPORTS_DIR"], "fanout_report.txt")
open(report_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if result == "PASS" else 1)
