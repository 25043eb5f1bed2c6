# uls_rank

Matosinhos-ULS `uls_rank` is the uplink MAC scheduler's buffer-status decoder and
proportional-fair ranking engine. It keeps queue estimates and average rates for
1,024 users in eight SRAMs, decodes BSR MAC CEs and configuration from a 64-bit
AXI4-Stream, ranks the users of one cell and beam group in a 256-cycle sweep of
four metric lanes, a bitonic sorter and a top-16 merge, and applies grant messages
to queues and averages. A 528-bit transport bus of another block passes through on
its own clock. The target is signed-off GDS on ASAP7 at 850 MHz.

![Placed layout: SRAMs in black on the south edge, lanes (blue) and the update pass (green) in the lane channels, sorter (orange) and merge (red) in the north band, bus stages (yellow) in the west and east columns; other cells grey](doc/images/placed.png)

## Status

The RTL, the reference model, the testbench and the flow through global route are in
place, and `make ci` passes. The design is **not signed off**. Global route of the
repaired database has no overflow, and timing on its parasitics misses by 50.3 ps
(setup, 244 endpoints) and 7.8 ps (hold, one endpoint), and after the stage's own
repair and incremental route by 70.4 ps and 19.2 ps (FF). Detailed routing, GDS and the
full sign-off run have not run yet (`runs/global_route.rst`). The RTL is not frozen
yet. The stages after global route, the routed checks, `make signoff` and
`make handoff` are written and have run only on earlier databases. Figures below come
from commit `2915c94` (run `first_placement` in `runs/`) unless the table says
otherwise.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack at SS | 850 MHz, 0 ps | +21.7 ps placed, ideal clocks | first_placement |
| fab_clk setup slack at SS | 1.0 GHz, 0 ps | +162.5 ps placed, ideal clocks | first_placement |
| core_clk setup after the clock tree | 0 ps | +10.5 ps, placement parasitics | global_route |
| Hold at SS and FF | 0 ps | +12.9 ps SS, +4.1 ps FF after the tree, placement parasitics | global_route |
| core_clk setup at global route | 0 ps | -50.3 ps SS (244 endpoints), -70.4 ps after the stage's repair | global_route |
| Hold at global route | 0 ps | -7.8 ps SS, +0.2 ps FF; -8.6 ps SS, -19.2 ps FF (59 endpoints) after repair | global_route |
| Routing overflow | none | 0 after 12 extra rounds, 29.60% used | global_route |
| Routed timing, DRC, LVS, IR, power | as specified | not run | none |
| Scan shift at 100 MHz | 0 ps | not timed yet | none |
| Uncertainty, derates, port budgets | as specified | in the SDC of each mode | `signoff run --early`: sdc pass |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | bench, `test=workload` |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 0.1% after repair (77,799 cells) | global_route |
| Outline | 1.3:1 at 54% | 1.300:1 at 53.92% | `scripts/check_floorplan.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7 set | `scripts/check_floorplan.py` |
| Stage floor | every stage at least 55% of the period | 970 to 1,087 ps placed (floor 647) | `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most placed, 33 clones | `scripts/fanout_report.py` |
| Full scan | 12 chains, clock gating | 12 chains of 528 to 718 flops flushed, 84 ICGs | `scripts/scan_sim.sh` on the placed netlist |
| Static IR drop | at most 3% per rail | not run | none |
| Cells | about 50,000 (estimate) | 68,639 synthesized, 70,263 placed, 77,799 after the tree and repair | first_placement, global_route |
| Bench, mutants | pass | 12 runs pass; mutants 28 of 30, control 20 of 20 | CI |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | `signoff run --only coverage` |

## Open items

- Timing at global route misses by 50.3 ps setup on lane-to-sorter paths and 7.8 ps
  hold, and after the stage's repair and incremental route by 70.4 ps and 19.2 ps
  (FF), which suggests that the incremental route loses the resistance-aware layers. Long nets and the tree's leaf nets still detour in the lane channels beside
  the back-to-back queue banks 1 and 2 (`runs/global_route.rst`). Setup repair at
  global route made no progress in 30 minutes on the first estimate and is left out
  of the stage.
- Detailed route, fill, GDS, the hand-off views, the routed checks and the full
  sign-off run (`make signoff`) have not run on this design. `signoff/pending` has no
  rows yet, because the full run has not been made.
- Synthesis gives 68,639 cells, about 40% over the estimate, mostly in the
  sorter, merge and update pass. Four lanes were kept although two would land nearer
  50,000 cells by the plan's rule; `runs/trial_synthesis.rst` gives the reasons, and
  the decision waits for the next review of the plan.
- The `pass_pause` case depends on the cycle in which a grant's last beat arrives, so
  it holds only without random gaps (`tests/cases/README.rst`).
- Two mutants survive that cannot change any output (`tests/cases/README.rst`).
- The session setup and timing summary procedures repeat across the back-end stage
  scripts.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3.11 with pytest, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`. It runs the model's tests, the bench and mutants
through `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
simulation in Icarus, the flow through detailed placement, the floorplan, scan and
placement checks, the scan shift simulation, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make repair`, `make groute`, `make route`, `make final`, `make gds` | back-end stages into `build/flow` |
| `make signoff` | the flow to GDS, `signoff run signoff/uls_rank.toml`, then `make routed-checks` |
| `make routed-checks` | design report (utilization, SLVT share), stage and fanout reports, reset and scan simulations on the final database and netlist |
| `make handoff` | GDS, LEF, netlist, SPEF, mode SDCs and Liberty at SS and FF into `build/handoff` |
| `make ci` | everything that CI runs |
| `make picture` | the layout picture in `doc/images` |
| `tb/run_bench.sh all` | bench runs in Verilator, outside sign-off |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the model |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`, `interface.rst`), review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python model, its tests and the case generator |
| `tb/`, `tests/` | top-level testbench, SRAM simulation models, vector cases, unit benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table and records of the runs |
