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

The whole flow has run to GDS once, and the whole `signoff run` has run on the
routed design. The design is **not signed off**: the recorded run ended SIGNOFF
FAIL, with slack, clocks and electrical failing and 25 checks passed, DRC, LVS, IR
drop and gate simulation among them. Every failing item now has a row in
`signoff/pending`, written during that run, so the next whole run reads them as
open. The routed design misses
setup by 54.3 ps at SS (lane to sorter), hold by 35.7 ps on the scan inputs, port
skew by 1.7 ps, and the slew limit on 1,285 pins of the update pass. A timing ECO on
the routed design (`make eco`) closes setup in place with threshold-voltage swaps
and repairs hold and most slew misses, but its detailed route has not converged in
a run yet, so the final database is built from the routed database without it. The
RTL is frozen (`doc/plan.rst`, RTL freeze). Figures below come from the runs of
`runs/routed_design.rst`, made on the flow as committed here from the global-route
database of `b252acd`, unless the table names another run.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack, func | 850 MHz, 0 ps | -54.3 ps SS (134 endpoints), +186.1 ps TT, +264.3 ps FF | routed_design, signoff slack |
| fab_clk setup slack, func | 1.0 GHz, 0 ps | +161.5 ps SS | routed_design, flow's final report |
| Hold slack, func and shift | 0 ps | -35.7 ps SS, -23.2 ps TT, -18.2 ps FF (scan_in[0], 2 to 6 endpoints) | routed_design, signoff slack |
| Scan shift setup at 100 MHz | 0 ps | +5,358 ps SS | routed_design, signoff slack |
| Setup after the routed ECO | 0 ps | +10.1 ps SS with 192 threshold-voltage swaps, in the ECO's own session; route not converged | routed_design, `make eco` |
| Clock tree | slew 60 ps, port registers within 5% | 35.7 ps at TT; port skew 60.5 ps at SS against 58.8 (one register) | routed_design, signoff clocks |
| Slew, capacitance | Liberty and SDC limits | 1,285 slew and 12 capacitance pins over at SS | routed_design, signoff electrical |
| Routing | no overflow, no violation | global route 0 overflow; detailed route 0 violations after 9 passes, 677,656 um | routed_design |
| DRC, LVS | no marker, no mismatch | drc pass (0 markers beyond stock rules, 64 of 320 windows), lvs pass | routed_design, signoff |
| Static IR drop | at most 3% per rail | 1.80% VDD (12.6 mV), 1.74% VSS | routed_design, signoff ir |
| Power, func workload | recorded | 50.5 mW (SRAM Liberty 37.5 mW, leakage 1.1 mW) | routed_design, signoff power |
| Uncertainty, derates, port budgets | as specified | as specified in both modes | routed_design, signoff sdc |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | signoff goals, bench `test=workload` |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 0.12% of 77,799 cells | routed_design, `scripts/design_report.py` |
| Outline | 1.3:1 at 54% | die 198.774 x 153.900 um, core 194.454 x 149.580 um (29,086 um2), 53.92% at the floorplan | `scripts/check_floorplan.py` |
| Utilization at the end | recorded | 57.35% (cells, taps and macros over the core) | routed_design, `scripts/design_report.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, clocks M4 to M7, grid on M1, M2, M5 to M9 | flow, signoff routing |
| Stage floor | every stage at least 55% of the period | 1,006 to 1,114 ps routed (floor 647) | routed_design, `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most | routed_design, `scripts/fanout_report.py` |
| Reset | no control output unknown after reset | 3 of 3 four-state runs on the final netlist | routed_design, `scripts/reset_sim.sh` |
| Full scan | 12 chains, clock gating | 12 chains of 528 to 718 flops flushed on the final database, 84 ICGs | routed_design, `scripts/scan_sim.sh` |
| Cells | about 50,000 (estimate) | 68,631 synthesized, 77,799 placed after the tree and repair | routed_design, signoff size |
| Bench, gate simulation | pass | 12 runs; gatesim 24 of 24 on both netlists | routed_design, signoff |
| Mutants | 85% all, 70% control | 93.3%, control 100% | routed_design, signoff mutants |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | routed_design, signoff coverage |

## Open items

Sign-off failures, each with a row in `signoff/pending`:

- Setup at SS, -54.3 ps on 134 endpoints, lane keys into the sorter over long
  routed nets. In `make eco`, 192 threshold-voltage swaps take it to +10.1 ps.
- Hold in both modes, -35.7 ps at SS on the scan inputs (`scan_in[0]` to its first
  flop); `make eco` repairs it with the rest (344 hold buffers in all).
- Port skew, 60.5 ps against 58.8 ps on `u_sweep_ctrl.lane_group[0]` at SS.
- Slew and capacitance on 1,285 and 12 pins at SS: update-pass nets that the router
  made much longer than their Steiner trees. The ECO's repair_design judges nets by
  Steiner trees too (from the routes it stops with RSZ-0074) and leaves 329 pins.

Flow and layout:

- The ECO's detailed route has not converged in a run: routed again from its
  guides it was at 173 violations after ten passes. Kept out of the chain to the
  final database until it does.
- Long nets detour in the lane channels beside the back-to-back queue banks 1 and 2
  (`runs/global_route.rst`), which is where the setup and slew misses come from.
- `make signoff` has not run in one piece from a clean checkout: its stages ran
  one by one (`runs/`), and the last sign-off run read the views that they built.
- The hand-off views (`make handoff`) have not been written from the routed design.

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
| `make cts`, `make repair`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | back-end stages into `build/flow`; `eco` is the timing repair on the routed, extracted design |
| `make signoff` | the flow to GDS, `signoff run signoff/uls_rank.toml`, then `make routed-checks` |
| `make routed-checks` | design report (utilization, SLVT share), stage and fanout reports, reset and scan simulations on the final database and netlist |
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
