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

The design is **not signed off**, and release 1.0 is not named. The latest whole
run is the release run (`runs/release.rst`): one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone, which started on `ce176b6` and was
moved to `c822ce6` during the repair stage, before make reached global route (the
stages before global route are the same in both). It built everything to GDS in
3 h 8 min, and `make signoff` took 4 h 4 min (14,631 s) with sign-off and the
project's own checks. It ended SIGNOFF FAIL with 26 checks passed and one failed: electrical, on 31 slew
pins at SS (5 at TT, 3 at FF). That item has its row in `signoff/pending`.

- Setup and hold close in both modes at SS, TT and FF: setup +20.2 ps at SS and
  hold +4.2 ps at FF after 141 threshold-voltage swaps on the routed design.
- Port-register skew is 24.6 ps at SS against 58.8 ps (116.4 ps in the closure
  run), since nested clock leaves are now balanced from the bottom.
- Routing, LVS, parasitics, DRC and IR drop pass. Capacitance passes at every corner.
- Slew: global route now repairs on its own parasitics and leaves no pin over,
  but detailed routing lengthens some nets again, and 31 pins at SS miss by up to
  47.7 ps. The routed ECO has no slew step yet.
- The hand-off views were built from the release run's final database, and the
  abstract and the two timing models are released in `views/` under
  `[[rebuilt]]`. The next whole run is the first to compare them.

Figures are from the release run (flow of `c822ce6`) unless the table names
another run.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack, func | 850 MHz, 0 ps | +20.2 ps SS, +200.2 ps TT, +282.8 ps FF | release, signoff slack |
| fab_clk setup slack, func | 1.0 GHz, 0 ps | +158.1 ps SS | release, flow's final report |
| Hold slack, func and shift | 0 ps | +12.8 ps SS, +11.4 ps TT, +4.2 ps FF | release, signoff slack |
| Scan shift setup at 100 MHz | 0 ps | +5,374 ps SS | release, signoff slack |
| Clock tree | slew 60 ps, port registers within 5% | 38.7 ps; port skew core_clk 24.6 ps SS, 17.3 TT, 13.8 FF against 58.8; fab_clk 13.9, 9.9, 7.7 against 50 | release, signoff clocks |
| Slew, capacitance | Liberty and SDC limits | slew: 31 pins over at SS, 5 at TT, 3 at FF (worst 367.7 ps against 320); capacitance: none over | release, signoff electrical |
| Routing | no overflow, no violation, no open | global route 0 overflow; detailed route 0 violations in 9 passes, 691,143 um; 0 of 86,223 nets open | release, signoff routing |
| DRC, LVS | no marker, no mismatch | drc pass (0 markers beyond the stock rules, 64 of 320 windows); lvs pass | release, signoff |
| Static IR drop | at most 3% per rail | VDD 1.79% (12.5 mV), VSS 1.73% (12.1 mV) | release, signoff ir |
| Power, func workload | recorded | 51.5 mW (SRAM Liberty 37.5 mW, leakage 1.1 mW) | release, signoff power |
| Uncertainty, derates, port budgets | as specified | as specified in both modes | release, signoff sdc |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | release, signoff goals |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 1.38% of 85,304 cells | release, `scripts/design_report.py` |
| Outline | 1.3:1 at 54%, die 30,590 to 30,592 um2 | die 198.774 x 153.900 um (30,591 um2), core 194.454 x 149.580 um, 53.92% at the floorplan | release, signoff size; `scripts/check_floorplan.py` |
| Utilization at the end | recorded | 59.66% (cells, taps and macros over the core) | release, `scripts/design_report.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, clocks M4 to M7, grid on M1, M2, M5 to M9 | flow, signoff routing |
| Stage floor | every stage at least 55% of the period | 1,005.3 to 1,051.8 ps routed (floor 647) | release, `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most | release, `scripts/fanout_report.py`; clones in `runs/clone_record.rst` |
| Reset | no control output unknown after reset | 3 of 3 four-state runs on the final netlist | release, `scripts/reset_sim.sh` |
| Full scan | 12 chains, clock gating | 12 of 12 chains shift on the final database, 84 ICGs | release, `scripts/scan_sim.sh` |
| Port-register skew, own measure | 5% of the period | core_clk 24.6 ps SS, 17.3 TT, 13.8 FF; fab_clk 13.9, 9.9, 7.7 (equal to sign-off's) | release, `scripts/port_skew_report.tcl` |
| Cells | measured size, four lanes | 68,631 synthesized, 85,304 placed and routed | release, signoff size |
| Bench, gate simulation | pass | 12 runs; gatesim 24 of 24 on both netlists | release, signoff |
| Mutants | 85% all, 70% control | 93.3%, control 100% | release, signoff mutants |
| Coverage | 90% lines and branches | 99.77% lines, 99.79% branches | release, signoff coverage |
| Hand-off timing read-back | final report's slack within 1% | func +20.3 / +12.7 ps, shift +5,388.0 / +10.5 ps setup / hold at SS, equal to the flow's final reports | release, `make handoff` (`flow/handoff.tcl`) |

## Open items

Sign-off failure, with its row in `signoff/pending`:

- Slew on 31 pins at SS (5 TT, 3 FF), worst 47.7 ps over the 320 ps limit. Global
  route's repair cleared all 801 pins that its parasitics showed, but detailed
  routing lengthens some of those nets again. The next step is a slew step in the
  routed ECO that gives the drivers of those nets a faster threshold voltage (no
  wire changes), or a larger slew margin at global route.

Flow and hand-off:

- The released views are from the release run. No whole run has yet compared
  them (`[[rebuilt]]`), and `make signoff` now builds them before sign-off, which
  the release run's make had not yet read.
- OpenROAD has not read the abstract back against the GDS pin positions. The
  build compares the abstract's pins with the database's.
- Hold repair on global-route parasitics made no progress with the router's
  incremental mode on, so hold rests on a 20 ps margin after the tree (11,264 hold
  buffers) and on the ECO's swaps. Repair is the longest stage (77 min).
- The routed ECO with new cells could not be routed among the kept wires
  (DRT-1231, `runs/closure.rst`), so it swaps threshold voltages only.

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
| `make signoff` | the flow to GDS, `make handoff`, `signoff run signoff/uls_rank.toml`, then `make routed-checks` |
| `make routed-checks` | design report (utilization, SLVT share), stage and fanout reports, reset and scan simulations, port-register skew at SS, TT and FF on the final database and netlist |
| `make clone-record` | regenerates `runs/clone_record.rst` from the databases before cloning and after routing |
| `make handoff` | GDS, LEF, netlists with and without physical cells, SPEF, mode SDCs, Liberty at SS and FF and the timing read-back of each mode into `build/handoff` |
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | released abstract and SS and FF timing models, generated by `make handoff` |
| `runs/` | table and records of the runs |
