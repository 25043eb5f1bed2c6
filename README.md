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

Release 1.1 is **signed off**: one whole `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of `6ab37a1` with an empty build folder ended SIGNOFF PASS,
`signoff run --release` on the same build ended SIGNOFF PASS, and the project's
own checks (`make routed-checks`) passed on it (`runs/release_1_1.rst`). It is
the same RTL, outline, pins, clocks, constraints and limits as release 1.0,
implemented again for area and power. Release 1.0 (`c339685`) stays buildable
(see Release 1.0 below).

The table below gives release 1.1's figures, from the release 1.1 run of
`6ab37a1` unless it names another source. `signoff/pending` holds no row.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack, func | 850 MHz, 0 ps | +35.1 ps SS, +221.6 ps TT, +259.3 ps FF | release 1.1, signoff slack |
| fab_clk setup slack, func | 1.0 GHz, 0 ps | +155.9 ps SS | release 1.1, flow's final report |
| Hold slack, func and shift | 0 ps | +9.6 ps SS, +6.2 ps TT, +1.5 ps FF | release 1.1, signoff slack |
| Scan shift setup at 100 MHz | 0 ps | +5,442.9 ps SS | release 1.1, signoff slack |
| Clock tree | slew 60 ps, port registers within 5% | 39.0 ps; port skew core_clk 23.9 ps SS, 17.4 TT, 13.6 FF against 58.8; fab_clk 11.4, 9.7, 8.6 against 50 | release 1.1, signoff clocks |
| Slew, capacitance | Liberty and SDC limits | none over at SS, TT or FF (worst slew 310.9 ps at SS against 320, worst load 17.6 fF against 23.04) | release 1.1, signoff electrical |
| Routing | no overflow, no violation, no open | global route 0 overflow; detailed route 0 violations in 7 passes, the slew stage's route 0 in 5 passes; 677,230 um | release 1.1, signoff routing |
| DRC, LVS | no marker, no mismatch | drc pass (0 markers beyond the stock rules, 64 of 320 windows); lvs pass | release 1.1, signoff |
| Static IR drop | at most 3% per rail | VDD 1.78% (12.5 mV), VSS 1.72% (12.1 mV) | release 1.1, signoff ir |
| Power, func workload | recorded | 49.8 mW (SRAMs 37.5 mW, of it 19.5 mW Liberty and 18.0 mW the limits' per-macro figure; leakage 1.1 mW) | release 1.1, signoff power |
| Uncertainty, derates, port budgets | as specified | as specified in both modes | release 1.1, signoff sdc |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | release 1.1, signoff goals |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 1.01% of 75,133 cells | release 1.1, `scripts/design_report.py` |
| Outline | 1.3:1 at 54%, die 30,590 to 30,592 um2 | die 198.774 x 153.900 um (30,591 um2), core 194.454 x 149.580 um, 53.92% at the floorplan | release 1.1, signoff size; `scripts/check_floorplan.py` |
| Utilization at the end | recorded | 57.20% (cells, taps and macros over the core) | release 1.1, `scripts/design_report.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, clocks M4 to M7, grid on M1, M2, M5 to M9 | flow, signoff routing |
| Stage floor | every stage at least 55% of the period | 1,011.6 to 1,046.9 ps routed (floor 646.8) | release 1.1, `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most | release 1.1, `scripts/fanout_report.py`; clones in `runs/clone_record.rst` |
| Reset | no control output unknown after reset | 3 of 3 four-state runs on the final netlist | release 1.1, `scripts/reset_sim.sh` |
| Full scan | 12 chains, clock gating | 12 of 12 chains shift on the final database, 84 ICGs | release 1.1, `scripts/scan_sim.sh` |
| Port-register skew, own measure | 5% of the period | core_clk 23.9 ps SS, 17.4 TT, 13.6 FF; fab_clk 11.4, 9.7, 8.6 (equal to sign-off's) | release 1.1, `scripts/port_skew_report.tcl` |
| Worst slew, own measure | 98% of the limit at every corner | 310.9 ps SS (97.2%), 280.4 ps TT (87.6%), 278.8 ps FF (87.1%) | release 1.1, `scripts/slew_report.tcl` |
| Cells | measured size, four lanes | 68,631 synthesized, 75,131 placed and routed, 75,133 after the slew stage | release 1.1, signoff size |
| Bench, gate simulation | pass | 12 runs; gatesim 24 of 24 on both netlists | release 1.1, signoff bench and gatesim |
| Mutants | 85% all, 70% control | 93.3%, control 100% | release 1.1, signoff mutants |
| Coverage | 90% lines and branches | 99.77% lines, 99.79% branches | release 1.1, signoff coverage |
| Abstract against GDS pins | every pin shape equal within 0.25 nm, every label on its pin | 1,288 signal and 2 supply pins: 1,320 shapes equal, 1,292 labels on their pins | release 1.1, `make handoff` (`flow/scripts/lef_pins.py`, `flow/scripts/gds_pins.py`) |
| Hand-off timing read-back | final report's slack within 1% | func +35.1 / +9.7 ps, shift +5,442.1 / +16.1 ps setup / hold at SS, equal to the flow's final reports | release 1.1, `make handoff` (`flow/handoff.tcl`) |

## Release 1.1

Release 1.1 is commit `6ab37a1`: the same RTL, outline (die 198.774 x
153.900 um), pins, SDC clocks, uncertainty, derates, port budgets and locked
limits as release 1.0, implemented again where release 1.0's area and power went
(`runs/baseline_1_0.rst`). Later commits add only the records of its run.

- Release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
  `6ab37a1` with an empty build folder. Verdict: SIGNOFF PASS (28 passed; lock, frozen, antenna, levels, faults and record not applicable). Wall time
  6,516 s (1 h 48 min 36 s), exit 0. `runs/signoff.csv` is its record, and the views in
  `views/` equal the ones that it built.
- `signoff run signoff/uls_rank.toml --release` on that run's build and views:
  SIGNOFF PASS (30 passed, lock and record among them; frozen, antenna,
  levels and faults not applicable), 1,006 s.
- `make routed-checks`, the last step of `make signoff`, passed; `make
  clone-record` in the same clone left `runs/clone_record.rst` unchanged.
- Record: `runs/release_1_1.rst`, with stage times and report excerpts; the
  trials that led to it are in `runs/clock_tree_1_1.rst`,
  `runs/hold_repair.rst`, `runs/synthesis_1_1.rst` and `runs/trial_1_1.rst`.

What changed, by cause:

- Clock trees (`runs/clock_tree_1_1.rst`): BUFx16f root buffers at the clock
  ports, no dummy loads, the builder's delay chains out, clock gates as ICGx4
  driving their trees directly, upper-net wire repair only above 80 um, and the
  gated branches balanced by chains of the kit's HB4xp67 delay cells with BUFx2
  for the remainder (435 delay cells where release 1.0 had 1,140).
- Hold repair (`runs/hold_repair.rst`): HB4xp67 delay cells where setup keeps
  its 75 ps repair margin, a 10 ps hold margin instead of 20 ps, hold cells moved
  to the middle of their loads, and a second pass after legalization. The slew
  stage also puts delay cells on hold endpoints that the routed ECO's swaps leave
  below 0 ps.
- Slew: the repair stages take 313.6 ps (98% of Liberty's 320 ps) as the limit,
  the slew stage runs up to three rounds that check each other's routed result,
  and `make slew-check` judges 98% at SS, TT and FF.
- The routed ECO's setup margin is 35 ps.
- Scan order is unchanged: the chains already follow the clock gates, and 5,273
  of release 1.0's shift links join two flops on one leaf net, which no order
  can change (`runs/hold_repair.rst`, Scan order). The margin and the delay cell
  took the shift paths' hold buffers from 4,547 to 432.
- Synthesis is unchanged: registers stored inverted would remove 3,000 QN
  inverters, but sign-off's rtl check cannot prove them; flat mapping, which it
  proves, leaves the locked die at 50.94% utilization against the floorplan's
  54 +- 1% and missed setup by 45 ps at placement (`runs/synthesis_1_1.rst`).

Targets of release 1.1, each from the release 1.1 run:

| Target | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|
| SIGNOFF PASS, `--release` PASS, routed checks | PASS, PASS, pass | PASS (28 passed), PASS (30 passed), pass | yes |
| Hold buffers at most 5,632 | 11,264 | 2,057 | yes |
| Placed cells at most 76,781 | 85,313 | 75,133 | yes |
| Cell area below 10,194.5 um2 | 10,194.5 um2 | 9,479.7 um2 | yes |
| Power of all but the SRAMs at least 10% lower | 13.99 mW | 12.35 mW (-11.7%) | yes |
| core_clk setup at SS at least +20.2 ps | +20.2 ps | +35.1 ps | yes |
| Hold at every corner at least 0 | +12.8 / +11.0 / +4.1 ps | +9.6 / +6.2 / +1.5 ps (SS / TT / FF) | yes |
| Worst slew within 98% of its limit | 319.5 ps at SS (99.9%) | 310.9 ps SS (97.2%), 280.4 ps TT (87.6%), 278.8 ps FF (87.1%) | yes |
| Registers of the lanes, sorter and merge at most 24 loads | 24 | 24 | yes |
| Clone record regenerated | committed | `make clone-record`, equal to the committed file | yes |

Before and after. Release 1.0's figures are from its run (`runs/release_1_0.rst`)
and the design report of its rebuild (`runs/baseline_1_0.rst`), which equals it;
cells and areas come from `scripts/design_report.py`, slack, slew and power from
sign-off, insertion from the flow's final report at SS:

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Standard cells | 85,313 | 75,133 (-11.9%) |
| Cell area | 10,194.5 um2 | 9,479.7 um2 (-7.0%) |
| logic | 45,731 | 45,731 |
| inverters | 11,777 | 11,777 |
| flops | 8,230 | 8,230 |
| hold buffers | 11,264 (821.2 um2) | 2,057 (209.8 um2), 2,052 of them HB4xp67 |
| hold buffers on scan shift, flop D, SRAM, bus, ports, other paths | 4,547, 1,121, 877, 2,106, 431, 2,182 | 432, 260, 126, 528, 119, 592 |
| clock tree, clock gates included | 2,655 (371.0 um2) | 1,402 (227.6 um2) |
| of it delay cells in the trees | 1,106 BUFx2 and 34 of the builder's | 387 core_clk and 48 fab_clk (121 HB4xp67, 314 BUFx2) |
| of it dummy loads | 411 | 0 |
| placement repair buffers (`place`) | 3,108 | 3,108 |
| long-wire repair buffers (`wire`) | 816 | 1,084 |
| port buffers (`input`, `output`) | 1,220 | 1,220 |
| setup and slew repair (`rebuffer`, `clone`, `load_slew`) | 437 | 449 |
| core_clk insertion at SS | 411.0 to 559.1 ps | 308.5 to 452.9 ps |
| core_clk mean arrival SS / TT / FF | 466.9 / 336.8 / 262.0 ps | 358.2 / 258.7 / 202.7 ps |
| Setup slack SS / TT / FF | +20.2 / +199.7 / +282.8 ps | +35.1 / +221.6 / +259.3 ps |
| Hold slack SS / TT / FF | +12.8 / +11.0 / +4.1 ps | +9.6 / +6.2 / +1.5 ps |
| Worst slew SS / TT / FF | 319.5 / 302.9 / 300.8 ps | 310.9 / 280.4 / 278.8 ps |
| Power, workload at TT | 51.47 mW | 49.83 mW |
| clock network | 3.27 mW | 2.64 mW |
| sequential | 3.68 mW | 3.70 mW |
| combinational | 7.04 mW | 6.01 mW |
| SRAM macros | 37.48 mW | 37.48 mW |
| leakage, within the groups | 1.14 mW | 1.13 mW |
| all but the SRAMs | 13.99 mW | 12.35 mW (-11.7%) |
| Wire length | 690,915 um | 677,230 um |
| Utilization | 59.66% | 57.20% |

Wall time per stage (s), the release 1.1 run against the release 1.0 rebuild on
this machine (`runs/baseline_1_0.rst`):

| Stage | Release 1.0 | Release 1.1 |
|---|---|---|
| synthesis | 44 | 59 |
| floorplan, grid and scan | 43 | 52 |
| placement stages | 172 | 184 |
| clock trees | 125 | 138 |
| repair | 1,925 | 704 |
| global route | 828 | 927 |
| detailed route | 1,850 | 1,385 |
| extraction and ECO | 168 | 149 |
| slew and hold rounds | 600 | 839 |
| final and shift reports | 170 | 196 |
| GDS | 11 | 12 |
| flow, in stages | 5,937 | 4,645 |
| hand-off views, sign-off, own checks | not recorded apart | 291, 989, 588 |
| `make signoff`, wall time | 2 h 9 min | 1 h 48 min 36 s (6,516 s) |

## Release 1.0

Release 1.0 is commit `c339685`: the same design and constraints with release
1.0's flow and views. Its figures stand in the Release 1.1 tables above and in
`runs/release_1_0.rst`; `runs/signoff.csv` and `views/` now hold release 1.1's.

- Release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
  `c339685` with an empty build folder. Verdict: SIGNOFF PASS (29 passed;
  frozen, antenna, levels, faults and record not applicable). Wall time 17,793 s
  (4 h 57 min), exit 0. `runs/signoff.csv` of `c339685` is its record.
- `signoff run signoff/uls_rank.toml --release` on that run's build and views:
  SIGNOFF PASS (30 passed, record among them; frozen, antenna, levels and
  faults not applicable), 50 min.
- `make routed-checks` on the same views: all passed. `make clone-record` in the
  same clone left `runs/clone_record.rst` unchanged.
- Record: `runs/release_1_0.rst`, with stage times and report excerpts.
- Rebuild: `git clone` this repository, `git checkout c339685`, then `make
  signoff` with an empty build folder. The design stays buildable that way. A rebuild on this machine ended SIGNOFF PASS with the same
  sign-off figures in 2 h 9 min (`runs/baseline_1_0.rst`).

## Stage report

`scripts/stage_report.tcl` times every register-to-register stage of the lanes, the
sorter and the merge on the final routed database with its extracted SPEF at SS,
from the launching register's clock pin, against a floor of 55% of the core_clk
period (646.8 ps). A stage is named by its capturing register: the unit it sits in,
and the register's name up to its stage number (`sort_stage1`), else its first
word (`key`). Paths from ports and into SRAMs are left out, and so are the SRAM
capture registers and the sweep parameter copies, which are no pipeline stages.
The report of the release 1.1 run:

| Unit | Stage | Worst path | Delay (ps) | Margin over the floor (ps) |
|---|---|---|---|---|
| bitonic_sort16 | batch | `u_bitonic_sort16.g_stage2[1].g_swap_copy[3].sort_stage2_swap` to `u_bitonic_sort16.batch_keys[126]` | 1,038.3 | 391.5 |
| bitonic_sort16 | slot | `g_lane[0].u_metric_lane.key[12]` to `u_bitonic_sort16.g_slot[1].g_swap_copy[2].slot_swap` | 1,022.5 | 375.7 |
| bitonic_sort16 | sort_stage1 | `u_bitonic_sort16.g_slot[2].g_swap_copy[3].slot_swap` to `u_bitonic_sort16.g_stage1[3].sort_stage1_keys[32]` | 1,037.1 | 390.3 |
| bitonic_sort16 | sort_stage2 | `u_bitonic_sort16.g_stage1[1].sort_stage1_keys[43]` to `u_bitonic_sort16.g_stage2[1].g_swap_copy[3].sort_stage2_swap` | 1,031.8 | 385.0 |
| metric_lane | key | `g_lane[1].u_metric_lane.stage1_rate[12]` to `g_lane[1].u_metric_lane.key[11]` | 1,011.6 | 364.8 |
| metric_lane | stage1 | `g_lane[3].u_metric_lane.capture_queue[2]` to `g_lane[3].u_metric_lane.stage1_offset[5]` | 1,046.9 | 400.1 |
| topk_merge | list | `u_topk_merge.g_stage1[3].g_swap_copy[7].merge_stage1_swap` to `u_topk_merge.list_keys[334]` | 1,025.6 | 378.8 |
| topk_merge | merge_stage1 | `u_topk_merge.g_running[0].running_keys[21]` to `u_topk_merge.g_stage1[1].g_swap_copy[0].merge_stage1_swap` | 1,039.9 | 393.1 |
| topk_merge | running | `u_topk_merge.g_stage1[3].g_swap_copy[7].merge_stage1_swap` to `u_topk_merge.g_running[3].running_keys[75]` | 1,025.6 | 378.8 |

## Open items

Sign-off:

- The SRAMs have typical views only, so every SRAM timing path, the power and
  the IR drop are estimates (sign-off's notes say so on every run).
- Hold at FF is +1.5 ps in release 1.1 (release 1.0: +4.1 ps), on a scan shift
  link inside one sorter stage. Hold repair works to 10 ps on placement
  parasitics, and after routing the slew stage mends only endpoints below 0 ps,
  so a later change that lengthens a leaf clock net can take this below 0.

Implementation:

- The global router of this OpenROAD version can stop with `GRT-0183` (a heap
  underflow in its 3D maze stage) when a repair puts a buffer over an SRAM before
  legalization. Trial B met it; neither release run did. The two ways round it
  that were tried left hundreds of slew violations (`runs/hold_repair.rst`), so
  the stage is as in release 1.0 and a change upstream can meet the fault again.
- Clock nets are not routed before the signal nets: the router routes every
  leaf clock net as a signal net and has no mode for it. Routing moves clocks
  apart by up to 41 ps at FF on paths that the repair saw with 10 ps of hold
  slack, and the slew stage's delay cells mend those.
- The QN inverters (11,777) stay; flat mapping, which sign-off proves, is the lead
  left open (`runs/synthesis_1_1.rst`).
- The 3,108 buffers of the placement stage's repair draw 2.51 mW, as much as the
  clock tree's buffers, in both releases; they have not been worked on.
- With the delay chains, the spread of core_clk's leaves at the tree grew by
  6 ps at p95 (`runs/trial_1_1.rst`).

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
| `make routed-checks` | design report (utilization, SLVT share, cells by purpose, clock-tree cells per clock and gated branch, hold buffers by place and cell), stage and fanout reports, reset and scan simulations, port-register skew at SS, TT and FF, and the worst slew against 98% of its limit at SS, TT and FF (`make slew-check`), on the final database and netlist |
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
