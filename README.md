# uls_rank

Matosinhos-ULS `uls_rank` is the uplink MAC scheduler's buffer-status decoder and
proportional-fair ranking engine. It keeps queue estimates and average rates for
1,024 users in eight SRAMs, decodes BSR MAC CEs and configuration from a 64-bit
AXI4-Stream, ranks the users of one cell and beam group in a 256-cycle sweep of
four metric lanes, a bitonic sorter and a top-16 merge, and applies grant messages
to queues and averages. A 528-bit transport bus of another block passes through on
its own clock. The target is signed-off GDS on ASAP7 at 850 MHz.

![Routed layout from the GDS: metals M1 to M9 in their own colours; the eight SRAMs on the south edge show only the grid's straps, since the kit gives them no layout](doc/images/routed.png)

## Status

The design is **not signed off**. The latest whole run is the closure run
(`runs/closure.rst`): one `make signoff` from a clean clone, which started on
`1661b78` and was moved to `e7d0e03` before make reached the routed ECO (the two
differ only in the ECO's script and settings). It built everything to GDS in
2 h 16 min and took 3 h 18 min with sign-off and the project's own checks. It
ended SIGNOFF FAIL, with 21 checks passed and routing, lvs, parasitics, slack,
clocks and electrical failed. Every failing item has a row in `signoff/pending`.

- Setup closes at every corner and in both modes: +10.3 ps at SS after 36
  threshold-voltage swaps on the routed design.
- The 99 open nets behind the routing, lvs and parasitics failures came from the
  way the ECO made those swaps. The flow after that run (this commit) makes them
  on the routed database with no tool loaded. A side check on the same views then
  passed routing, lvs and parasitics, and showed one setup miss of 4.1 ps that the
  open nets had hidden. No whole run has read this flow yet.
- Hold misses by 1.0 to 1.3 ps on one to three update-pass endpoints. The scan
  inputs, the last run's misses, now hold.
- Port skew is 116.4 ps at SS against 58.8 ps, on the head of a scan chain.
- 1,169 pins at SS exceed the slew limit, on update-pass nets that detour.

Figures are from the closure run unless the table names another run.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack, func | 850 MHz, 0 ps | +10.3 ps SS, +232.1 ps TT, +278.3 ps FF | closure, signoff slack |
| fab_clk setup slack, func | 1.0 GHz, 0 ps | +151.8 ps SS | closure, flow's final report |
| Hold slack, func and shift | 0 ps | -1.0 ps SS, -1.2 ps TT, -1.3 ps FF (1 to 3 endpoints) | closure, signoff slack |
| Scan shift setup at 100 MHz | 0 ps | +5,440 ps SS | closure, signoff slack |
| Clock tree | slew 60 ps, port registers within 5% | 36.1 ps; port skew 116.4 ps SS, 85.4 TT, 66.9 FF against 58.8 | closure, signoff clocks |
| Slew, capacitance | Liberty and SDC limits | 1,169 slew and 11 capacitance pins over at SS (502 and 11 at TT, 308 and 11 at FF) | closure, signoff electrical |
| Routing | no overflow, no violation, no open | global route 0 overflow; detailed route 0 violations in 5 passes, 675,720 um; 99 open nets from the ECO | closure, signoff routing |
| DRC, LVS | no marker, no mismatch | drc pass (0 markers beyond stock rules, 64 of 320 windows); lvs fails on the same 99 opens | closure, signoff |
| Static IR drop | at most 3% per rail | 1.79% (12.6 mV) | closure, signoff ir |
| Power, func workload | recorded | 50.4 mW (SRAM Liberty 37.5 mW, leakage 1.1 mW) | closure, signoff power |
| Uncertainty, derates, port budgets | as specified | as specified in both modes | closure, signoff sdc |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | closure, signoff goals |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 1.95% of 78,207 cells | closure, `scripts/design_report.py` |
| Outline | 1.3:1 at 54%, die 30,590 to 30,592 um2 | die 198.774 x 153.900 um (30,591 um2), core 194.454 x 149.580 um, 53.92% at the floorplan | closure, signoff size; `scripts/check_floorplan.py` |
| Utilization at the end | recorded | 57.50% (cells, taps and macros over the core) | closure, `scripts/design_report.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, clocks M4 to M7, grid on M1, M2, M5 to M9 | flow, signoff routing |
| Stage floor | every stage at least 55% of the period | 1,006 to 1,059 ps routed (floor 647) | closure, `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most | closure, `scripts/fanout_report.py`; clones in `runs/clone_record.rst` |
| Reset | no control output unknown after reset | 3 of 3 four-state runs on the final netlist | closure, `scripts/reset_sim.sh` |
| Full scan | 12 chains, clock gating | 12 of 12 chains shift on the final database, 84 ICGs | closure, `scripts/scan_sim.sh` |
| Port-register skew, own measure | 5% of the period | 127.5 ps SS, 93.1 TT, 72.6 FF (core_clk); fab_clk at most 15.0 ps | closure, `scripts/port_skew_report.tcl` |
| Cells | measured size, four lanes | 68,631 synthesized, 78,207 placed and routed | closure, signoff size |
| Bench, gate simulation | pass | 12 runs; gatesim 24 of 24 on both netlists | closure, signoff |
| Mutants | 85% all, 70% control | 93.3%, control 100% | closure, signoff mutants |
| Coverage | 90% lines and branches | 99.77% lines, 99.79% branches | closure, signoff coverage |

## Open items

Sign-off failures, each with a row in `signoff/pending`:

- Hold, 1.0 to 1.3 ps on update-pass registers whose capture clock is about 50 ps
  late. Repair's 10 ps margin was not reached at FF (+0.8 ps), and routing took
  the rest.
- Port skew on the scan chain ends: chains now end on the free tree where they
  can, but a chain head can still sit on a late leaf. The ends must be chosen by
  clock arrival after the tree.
- Slew and capacitance on update-pass nets that detour after placement. Repair
  with 20% margins at placement leaves 1,169 pins at SS.
- The routed ECO with new cells (hold and slew buffers, moved clock pins) could
  not be routed among the kept wires: the router stopped twice with DRT-1231.
  The ECO is therefore threshold-voltage swaps only, and the other classes must
  close before the route.

Flow and hand-off:

- The hand-off views (`make handoff`) have not been written from the routed
  design, and no view is listed under `[[rebuilt]]` yet.
- Long nets detour in the lane channels beside the back-to-back queue banks 1 and 2
  (`runs/global_route.rst`), which is where the setup and slew misses come from.

Verification:

- Two mutants survive in the mutant run. `tests/cases/README.rst` proves that neither
  can change an output, and lists the one case item that coverage does not reach.
- The rtl check rests 100 of 26,147 compare points on 20,000 random cycles, not on
  a proof.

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
| `make cts`, `make repair`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | back-end stages into `build/flow`; `eco` swaps threshold voltages on the routed, extracted design |
| `make signoff` | the flow to GDS, `signoff run signoff/uls_rank.toml`, then `make routed-checks` |
| `make routed-checks` | design report (utilization, SLVT share), stage and fanout reports, reset and scan simulations, port-register skew at SS, TT and FF on the final database and netlist |
| `make clone-record` | regenerates `runs/clone_record.rst` from the databases before cloning and after routing |
| `make handoff` | GDS, LEF, netlist, SPEF, mode SDCs and Liberty at SS and FF into `build/handoff` |
| `make ci` | everything that CI runs |
| `make picture`, `make routed-picture` | the placement picture and the routed layout picture (from the GDS) in `doc/images` |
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
