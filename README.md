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

Release 1.0 is **signed off**: one whole `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of `c339685` ended SIGNOFF PASS, `signoff run --release` on
the same run's views ended SIGNOFF PASS, and the project's own checks
(`make routed-checks`) passed on them. It stays buildable (see Release 1.0
below).

Release 1.1 is **in progress** on main and is **not signed off**. It is a new
implementation of the same RTL, outline, pins, clocks, constraints and limits,
for area and power: a lower clock tree without dummy loads or the builder's
delay chains, hold repair with the kit's delay cells at a 10 ps margin, and a
slew target of 98% of the limit. Its whole `make signoff` has not run yet; the
trial runs and their figures are in the Release 1.1 section and in `runs/`.

The table below gives release 1.0's figures, from the release 1.0 run
(`runs/release_1_0.rst`) of `c339685` unless it names another source.
`signoff/pending` holds no row.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack, func | 850 MHz, 0 ps | +20.2 ps SS, +199.7 ps TT, +282.8 ps FF | release 1.0, signoff slack |
| fab_clk setup slack, func | 1.0 GHz, 0 ps | +158.2 ps SS | release 1.0, flow's final report |
| Hold slack, func and shift | 0 ps | +12.8 ps SS, +11.0 ps TT, +4.1 ps FF | release 1.0, signoff slack |
| Scan shift setup at 100 MHz | 0 ps | +5,374 ps SS | release 1.0, signoff slack |
| Clock tree | slew 60 ps, port registers within 5% | 38.7 ps; port skew core_clk 24.6 ps SS, 17.3 TT, 13.8 FF against 58.8; fab_clk 13.9, 9.9, 7.7 against 50 | release 1.0, signoff clocks |
| Slew, capacitance | Liberty and SDC limits | none over at SS, TT or FF (worst slew 319.5 ps at SS against 320, worst load 17.9 fF against 23.04) | release 1.0, signoff electrical |
| Routing | no overflow, no violation, no open | global route 0 overflow; detailed route 0 violations in 9 passes, the slew stage's route 0 in 4 passes; 690,915 um | release 1.0, signoff routing |
| DRC, LVS | no marker, no mismatch | drc pass (0 markers beyond the stock rules, 64 of 320 windows); lvs pass | release 1.0, signoff |
| Static IR drop | at most 3% per rail | VDD 1.79% (12.5 mV), VSS 1.73% (12.1 mV) | release 1.0, signoff ir |
| Power, func workload | recorded | 51.5 mW (SRAMs 37.5 mW, of it 19.5 mW Liberty and 18.0 mW the limits' per-macro figure; leakage 1.1 mW) | release 1.0, signoff power |
| Uncertainty, derates, port budgets | as specified | as specified in both modes | release 1.0, signoff sdc |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | release 1.0, signoff goals |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 1.40% of 85,313 cells | release 1.0, `scripts/design_report.py` |
| Outline | 1.3:1 at 54%, die 30,590 to 30,592 um2 | die 198.774 x 153.900 um (30,591 um2), core 194.454 x 149.580 um, 53.92% at the floorplan | release 1.0, signoff size; `scripts/check_floorplan.py` |
| Utilization at the end | recorded | 59.66% (cells, taps and macros over the core) | release 1.0, `scripts/design_report.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, clocks M4 to M7, grid on M1, M2, M5 to M9 | flow, signoff routing |
| Stage floor | every stage at least 55% of the period | 1,005.3 to 1,051.5 ps routed (floor 647) | release 1.0, `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most | release 1.0, `scripts/fanout_report.py`; clones in `runs/clone_record.rst` |
| Reset | no control output unknown after reset | 3 of 3 four-state runs on the final netlist | release 1.0, `scripts/reset_sim.sh` |
| Full scan | 12 chains, clock gating | 12 of 12 chains shift on the final database, 84 ICGs | release 1.0, `scripts/scan_sim.sh` |
| Port-register skew, own measure | 5% of the period | core_clk 24.6 ps SS, 17.3 TT, 13.8 FF; fab_clk 13.9, 9.9, 7.7 (equal to sign-off's) | release 1.0, `scripts/port_skew_report.tcl` |
| Cells | measured size, four lanes | 68,631 synthesized, 85,304 placed and routed, 85,313 after the slew stage | release 1.0, signoff size |
| Bench, gate simulation | pass | 12 runs; gatesim 24 of 24 on both netlists | release 1.0, signoff bench and gatesim |
| Mutants | 85% all, 70% control | 93.3%, control 100% | release 1.0, signoff mutants |
| Coverage | 90% lines and branches | 99.77% lines, 99.79% branches | release 1.0, signoff coverage |
| Abstract against GDS pins | every pin shape equal within 0.25 nm, every label on its pin | 1,288 signal and 2 supply pins: 1,320 shapes equal, 1,292 labels on their pins | release 1.0, `make handoff` (`flow/scripts/lef_pins.py`, `flow/scripts/gds_pins.py`) |
| Hand-off timing read-back | final report's slack within 1% | func +20.3 / +12.6 ps, shift +5,388.1 / +10.4 ps setup / hold at SS, equal to the flow's final reports | release 1.0, `make handoff` (`flow/handoff.tcl`) |

## Release 1.0

Release 1.0 is commit `c339685`: the design, flow, constraints and views whose
figures this README gives. Later commits add only the records of its run.

- Release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
  `c339685` with an empty build folder. Verdict: SIGNOFF PASS (29 passed;
  frozen, antenna, levels, faults and record not applicable). Wall time 17,793 s
  (4 h 57 min), exit 0. `runs/signoff.csv` is its record.
- `signoff run signoff/uls_rank.toml --release` on that run's build and views:
  SIGNOFF PASS (30 passed, record among them; frozen, antenna, levels and
  faults not applicable), 50 min.
- `make routed-checks` on the same views: all passed. `make clone-record` in the
  same clone left `runs/clone_record.rst` unchanged.
- Record: `runs/release_1_0.rst`, with stage times and report excerpts.
- Rebuild: `git checkout c339685`, then `make signoff` in a clean clone with an
  empty build folder. A rebuild on this machine ended SIGNOFF PASS with the same
  sign-off figures in 2 h 9 min (`runs/baseline_1_0.rst`).

## Release 1.1 (in progress)

Release 1.1 keeps the RTL, the outline (die 198.774 x 153.900 um), the pins, the
SDCs' clocks, uncertainty, derates and port budgets, and the locked limits, and
changes the implementation where release 1.0's area and power went
(`runs/baseline_1_0.rst`):

- Clock trees (`runs/clock_tree_1_1.rst`): BUFx16f root buffers at the clock
  ports, no dummy loads, the builder's delay chains out, clock gates as ICGx4
  driving their trees directly, and upper-net wire repair only above 80 um.
  core_clk insertion at placement falls from 445 to 504 ps to 336 to 406 ps.
- Hold repair (`runs/hold_repair.rst`): the kit's HB4xp67 delay cells where
  setup keeps its 75 ps repair margin, a 10 ps hold margin instead of 20 ps, hold
  cells moved to the middle of their loads, and a second pass after legalization.
  The slew stage also puts delay cells on hold endpoints that the routed ECO's
  swaps leave below 0 ps.
- Slew: the repair stages take 313.6 ps (98% of Liberty's 320 ps) as the limit,
  the slew stage runs up to three rounds that check each other's routed result,
  and `make slew-check` judges 98% at SS, TT and FF.
- The routed ECO's setup margin is 35 ps.
- Synthesis is unchanged: registers stored inverted would remove 3,000 QN
  inverters, but sign-off's rtl check cannot prove them
  (`runs/synthesis_1_1.rst`).

The release run (`make signoff SIGNOFF_FLAGS=--record` from a clean clone) has
not been made. The trial build of the flow (`runs/trial_1_1.rst`, scripts of
`d40e987`, built in stages while other runs shared the machine) passed every
sign-off check but the record, which still holds release 1.0's figures, and gave
these figures against the targets of release 1.1:

| Target | Release 1.0 | Trial build | Met |
|---|---|---|---|
| SIGNOFF PASS, `--release` PASS, routed checks | PASS, PASS, pass | 28 passed, record failed (release 1.0's record); `--release` not run; `make routed-checks` passed | open |
| Hold cells at most 5,632 | 11,264 | 1,979 | yes |
| Placed cells at most 76,781 | 85,313 | 75,464 | yes |
| Cell area below 10,194.5 um2 | 10,194.5 um2 | 9,493.1 um2 | yes |
| Power of all but the SRAMs at least 10% lower | 13.99 mW | 12.68 mW (-9.4%) | no, 0.09 mW short |
| core_clk setup at SS at least +20.2 ps | +20.2 ps | +35.2 ps | yes |
| Registers of the lanes, sorter and merge at most 24 loads | 24 | 24 | yes |
| Hold at every corner at least 0 | +12.8 / +11.0 / +4.1 ps | +8.1 / +5.0 / +0.6 ps (SS / TT / FF) | yes |
| Worst slew within 98% of its limit | 319.5 ps at SS (99.9%) | 311.2 ps SS (97.2%), 288.6 ps TT (90.2%), 282.1 ps FF (88.2%) | yes |

Power by OpenSTA's groups on the workload (mW), release 1.0 against the trial
build: clock network 3.27 and 2.96, sequential 3.68 and 3.70, combinational
7.04 and 6.01, SRAM macros 37.48 and 37.48, leakage (within those groups) 1.14
and 1.13. core_clk reaches its registers 311.7 to 458.6 ps after the port at SS
in the trial build, against 411.0 to 559.1 ps. The flow's stages took 4,609 s
against 5,937 s for the release 1.0 rebuild; `runs/trial_1_1.rst` gives them
stage by stage with the cells by kind.

`signoff/pending` lists the record check, since `runs/signoff.csv` holds release
1.0's figures until the release run writes it with `--record`. The release run
drops that row.

## Stage report

`scripts/stage_report.tcl` times every register-to-register stage of the lanes, the
sorter and the merge on the final routed database with its extracted SPEF at SS,
from the launching register's clock pin, against a floor of 55% of the core_clk
period (646.8 ps). A stage is named by its capturing register: the unit it sits in,
and the register's name up to its stage number (`sort_stage1`), else its first
word (`key`). Paths from ports and into SRAMs are left out, and so are the SRAM
capture registers and the sweep parameter copies, which are no pipeline stages.
The report of the release 1.0 run:

| Unit | Stage | Worst path | Delay (ps) | Margin over the floor (ps) |
|---|---|---|---|---|
| bitonic_sort16 | batch | `u_bitonic_sort16.g_stage2[1].g_swap_copy[3].sort_stage2_swap` to `u_bitonic_sort16.batch_keys[126]` | 1,035.8 | 389.0 |
| bitonic_sort16 | slot | `g_lane[0].u_metric_lane.key[11]` to `u_bitonic_sort16.g_slot[0].g_swap_copy[6].slot_swap` | 1,028.1 | 381.3 |
| bitonic_sort16 | sort_stage1 | `u_bitonic_sort16.g_slot[3].g_swap_copy[6].slot_swap` to `u_bitonic_sort16.g_stage1[3].sort_stage1_keys[35]` | 1,044.0 | 397.2 |
| bitonic_sort16 | sort_stage2 | `u_bitonic_sort16.g_stage1[3].sort_stage1_keys[42]` to `u_bitonic_sort16.g_stage2[1].g_swap_copy[1].sort_stage2_swap` | 1,042.4 | 395.6 |
| metric_lane | key | `g_lane[1].u_metric_lane.stage1_rate[12]` to `g_lane[1].u_metric_lane.key[15]` | 1,005.3 | 358.5 |
| metric_lane | stage1 | `g_lane[3].u_metric_lane.capture_queue[22]` to `g_lane[3].u_metric_lane.stage1_offset[5]` | 1,051.5 | 404.7 |
| topk_merge | list | `u_topk_merge.g_stage1[3].g_swap_copy[3].merge_stage1_swap` to `u_topk_merge.list_keys[332]` | 1,051.3 | 404.5 |
| topk_merge | merge_stage1 | `u_bitonic_sort16.batch_keys[43]` to `u_topk_merge.g_stage1[2].g_swap_copy[5].merge_stage1_swap` | 1,043.1 | 396.3 |
| topk_merge | running | `u_topk_merge.g_stage1[3].g_swap_copy[3].merge_stage1_swap` to `u_topk_merge.g_running[3].running_keys[68]` | 1,051.3 | 404.5 |

## Open items

Sign-off:

- The SRAMs have typical views only, so every SRAM timing path, the power and
  the IR drop are estimates (sign-off's notes say so on every run).
- Release 1.0's worst slew at SS is 319.5 ps against 320 ps, on a net that was not
  over the limit before its ECO, and its hold at FF is 4.1 ps. Release 1.1's flow
  limits slew at 313.6 ps in every repair and checks 98% at every corner; the trial
  build's hold at FF is +0.6 ps.

Release 1.1:

- The release run has not been made, so nothing of release 1.1 is signed off.
  Its views in `views/` come from the trial build, which the release run must
  repeat byte for byte.
- Power of everything but the SRAMs is 9.4% below release 1.0 in the trial build,
  0.09 mW short of the 10% target. The balancing's 870 BUFx2 delay buffers draw
  0.69 mW; chains of the kit's HB4xp67 delay cells would draw about 0.29 mW by an
  estimate from trial E (`runs/trial_1_1.rst`), whose change is not in the flow
  and which has not been routed. The 3,108 buffers of the placement stage's
  repair draw 2.55 mW, as much as the clock trees, and have not been worked on.
- The global router of this OpenROAD version can stop with `GRT-0183` (a heap
  underflow in its 3D maze stage) when a repair puts a buffer over an SRAM before
  legalization. Trial B met it; release 1.0 and the trial build did not. The
  two ways round it that were tried left hundreds of slew violations
  (`runs/hold_repair.rst`), so the stage is as in release 1.0 and a change
  upstream can meet the fault again.
- Clock nets are not routed before the signal nets: the router routes every
  leaf clock net as a signal net and has no mode for it. Routing moved clocks
  apart by up to 41 ps at FF on paths that the repair had seen with 10 ps of
  hold slack, and the slew stage's delay cells mend those.
- The QN inverters (11,777) stay; flat mapping, which sign-off proves, is the lead
  left open (`runs/synthesis_1_1.rst`).

Flow and hand-off:

- The slew stage's guards (a net left dont_touch after repair, a new route after
  `DRT-1231`) have not been seen to act: no run has needed them.

Verification:

- Two mutants survive in the mutant run. `tests/cases/README.rst` proves that neither
  can change an output, and lists the one case item that coverage does not reach.
- The rtl check rests 100 of 26,147 compare points on 20,000 random cycles, not on
  a proof.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`. It runs the model's tests, the bench and mutants
through `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
simulation in Icarus, the flow through detailed placement, the floorplan, scan and
placement checks, the scan shift simulation, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make repair`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | back-end stages into `build/flow`; `eco` swaps threshold voltages on the routed, extracted design and buffers the nets still over their slew limit |
| `make signoff` | the flow to GDS, `make handoff`, `signoff run signoff/uls_rank.toml`, then `make routed-checks` |
| `make routed-checks` | design report (utilization, SLVT share, cells by purpose, clock-tree cells per clock and gated branch, hold buffers by place and cell), stage and fanout reports, reset and scan simulations, port-register skew at SS, TT and FF on the final database and netlist |
| `make clone-record` | regenerates `runs/clone_record.rst` from the databases before cloning and after routing |
| `make hold-origin` | the final database's hold buffers by place, and by the corner and slack after the tree (`4_1_cts.odb`, repair's own session) that asked for them |
| `make handoff` | GDS, LEF, netlists with and without physical cells, SPEF, mode SDCs, Liberty at SS and FF and the timing read-back of each mode into `build/handoff`; the abstract read back in OpenROAD against the GDS pins (`build/flow/reports/7_8_lef_gds.txt`) |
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
