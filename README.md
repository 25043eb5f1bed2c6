# uls_rank

Matosinhos-ULS `uls_rank` is the uplink MAC scheduler's buffer-status decoder and
proportional-fair ranking engine. It keeps queue estimates and average rates for
1,024 users in eight SRAMs, decodes BSR MAC CEs and configuration from a 64-bit
AXI4-Stream, ranks the users of one cell and beam group in a 256-cycle sweep of
four metric lanes, a bitonic sorter and a top-16 merge, and applies grant messages
to queues and averages. A 528-bit transport bus of another block passes through on
its own clock. The target is signed-off GDS on ASAP7 at 850 MHz.

![Routed layout from release 1.4's GDS: metals M1 to M9 in their own colours; the eight SRAMs on the south edge show only the grid's straps, since the kit gives them no layout](doc/images/routed.png)

![Release 1.4's placed database: the SRAMs in black, cells coloured by unit (lanes blue, sorter orange, merge red, grant update green, BSR decoder purple, bus stages yellow), the 68 spare clusters in magenta](doc/images/placed.png)

## Status

Release 1.4 is signed off. It is release 1.3 with one register row fewer: sweep
control loads one parameter snapshot for each lane when it accepts a sweep, and
the lanes read it directly, so every register-to-register stage in the lanes,
sorter and merge now meets the stage rule with only SRAM capture and ports set
aside (`doc/plan.rst`, Metric lane). Function, ports, latency, throughput,
outline, pins, clocks, modes and the spare clusters are release 1.3's. The
figures below come from its run at `c950b87` (`runs/release_1_4.rst`). Two
targets are missed: the block places 77,028 cells against the requirements'
about 50,000, and the power of all but the SRAMs is 12.63 mW against 12.60 mW
(Open items).

Since the release, two generated cases in `tests/cases`, `large_levels` and
`large_saturated`, read back the 95 largest buffer size entries to the unit
(Verification in Open items); they change no flow input. Release 1.4 was built
again from `889b528` with equal figures, and `signoff run --release` at
`230a6eb` on that build gave SIGNOFF PASS (31 passed, `runs/release_1_4.rst`,
Rebuild and the extra cases).

Release 1.3 (`f336231`), release 1.2 (`3592bfa`) and release 1.1 (`6ab37a1`)
stay signed off at their commits, and release 1.0 (`c339685`) buildable (the
sections below).

## Release 1.4

Release 1.4's figures come from one build in a clean clone with an empty build
folder, four threads a stage and eight for routing (`runs/release_1_4.rst`,
Release run). `make signoff SIGNOFF_FLAGS=--record` started at `c51ace4` and
was stopped twice: in the slew stage's third round, which only checked and found
three pins just over the target, and in its sign-off, since the final setup at
SS (+20.2 ps) was under the +25 ps goal. The slew stage now allows five rounds
(`835d1bd`), and the threshold-voltage swaps run again after it (`c950b87`).
Neither change touches an earlier stage or the first two slew rounds, so their
results were kept. The second swaps ran from a make file with `c950b87`'s rules
before the clone took that commit, which then found them up to date. At
`c950b87` the run went to the end: SIGNOFF FAIL on `rebuilt` alone, since
`views/` still held release 1.3's views, and every routed check passed. With the
views and `runs/signoff.csv` committed (`7614752`), `signoff run
signoff/uls_rank.toml --release` from this checkout on the same build gave
SIGNOFF PASS (31 passed, lock and record among them; frozen, antenna and levels
not applicable) in 927 s, and again at `c3c63d9`, with the records committed, in
944 s.

Targets of release 1.4, each from the release 1.4 run beside release 1.3's:

| Target | Release 1.3 | Release 1.4 | Met |
|---|---|---|---|
| SIGNOFF PASS, `--release` PASS, `make routed-checks` | PASS (29 passed), PASS (31 passed), pass | FAIL on `rebuilt` alone before the views were committed, then `--release` PASS (31 passed); routed checks pass | yes |
| Stage rule: every register-to-register stage in the lanes, sorter and merge at least 55% of the period (646.8 ps), only SRAM capture and ports aside | the lanes' parameter copy row at 394.6 ps, which the report set aside; with only SRAM capture aside it fails (`runs/release_1_4.rst`) | every stage over the floor, the shortest at 1,003.6 ps (`bitonic_sort16 batch`); sweep control's snapshot stage printed at 494.4 ps | 1.3 no, 1.4 yes |
| About 50,000 placed cells (requirements) | 76,718 placed, 75,154 without the spares and their ties | 77,028 placed, 75,464 without the spares and their ties | no |
| Function, ports, list timing, latency (9), merge (2) and sweep overhead (21) unchanged; locked bench and cases pass as they are | as release 1.2 | bench 16 of 16 items, gatesim 24 of 24, sweep overhead 21 cycles, `no_rate_term` caught; twelve case folders equal (`make cases-check`) | yes |
| Mutants and coverage at their bars | 93.3% (control 100%), 99.77% lines, 99.79% branches | 93.3% (control 100%), 99.76% lines, 99.79% branches | yes |
| Spares 1.5 to 2% of the standard cells, every logic cell within 20 um of a complete cluster | 1,496 (1.95%) and 68 ties, 17.85 um | 1,496 (1.94% of 77,028) and 68 ties, 17.82 um (68 of 68 clusters complete), `make spare-record` | yes |
| core_clk setup at SS at least +25 ps (goal) | +30.6 ps | +35.6 ps | yes |
| Setup at TT and FF, fab_clk | +218.0, +265.3 ps; fab_clk +138.6 ps at SS | +218.3, +268.9 ps; fab_clk +167.4 ps at SS | yes |
| Hold at SS, TT and FF in both modes | +15.7, +7.8, +2.6 ps | +13.0, +7.6, +2.1 ps | yes |
| Worst slew within 98% of its limit | 309.8 ps SS (96.8%), 283.0 TT, 280.9 FF | 305.0 ps SS (95.3%), 264.6 TT (82.7%), 268.7 FF (84.0%), `make slew-check` | yes |
| IR drop within 3% per rail | 1.79%, 1.73% | 1.79%, 1.73% | yes |
| Power of all but the SRAMs at most 12.60 mW | 12.82 mW | 12.63 mW | no |
| Outline, pins, fanout rule | as release 1.1 | same die and abstract (the LEF equals release 1.3's); register fanout at most 24 (`make routed-checks`) | yes |
| CI near 20 minutes | 986 s on `3d74a88`, 1,125 s on `35c8996` | 686 s on `7614752` and 701 s on `c3c63d9`, each beside a sign-off run | yes |

Release 1.3 against release 1.4, both from their sign-off runs:

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Standard cells (with spares and their ties) | 76,718 | 77,028 |
| Synthesized cells (`synth_units.txt`), flops | 67,063, 8,198 | 67,551, 8,101 |
| Cell area, utilization | 9,659.6 um2, 57.82% | 9,628.0 um2, 57.71% |
| Setup SS / TT / FF | +30.6 / +218.0 / +265.3 ps | +35.6 / +218.3 / +268.9 ps |
| Hold SS / TT / FF | +15.7 / +7.8 / +2.6 ps | +13.0 / +7.6 / +2.1 ps |
| Worst slew SS / TT / FF | 309.8 / 283.0 / 280.9 ps | 305.0 / 264.6 / 268.7 ps |
| Power on the workload (TT), total | 50.31 mW | 50.12 mW |
| clock, sequential, combinational | 2.88, 3.78, 6.16 mW | 2.89, 3.77, 5.97 mW |
| SRAMs, leakage | 37.48, 1.13 mW | 37.49, 1.13 mW |
| IR drop VDD, VSS | 1.79%, 1.73% | 1.79%, 1.73% |
| Wire length | 683,697 um | 665,019 um |
| Clock-tree cells, hold cells | 1,636, 2,742 | 1,535, 2,894 |
| Flow to GDS (stage times) | 9,011 s | 8,119 s of stages, 4,203 of them in the slew stage |

The size target is missed because the sorter, merge and update pass came out two
to three times their estimates (`doc/plan.rst`, Units: 19,974 synthesized cells
against 11,000, 14,292 against 6,500 and 13,351 against 4,000), and two lanes
would not reach the figure either (about 5,500 synthesized cells fewer). The
size check of sign-off reads the synthesized netlist against the locked planned
size: 65,299 logic cells, within its 75,000.

## Release 1.3

Release 1.3 is commit `f336231`: release 1.2's function in the RTL and 68
clusters of spare cells, signed off from a clean clone (SIGNOFF PASS, 29 passed;
`--release` PASS, 31 passed; `runs/release_1_3.rst`). Two of its targets were
judged against weaker checks than the requirements set. Its stage report set the
lanes' parameter copy row aside, and with only SRAM capture and ports aside the
report fails on its rebuilt routed database (`metric_lane sweep` at 394.6 ps
against the 646.8 ps floor, `runs/release_1_4.rst`). Its size was judged against
its own cell count, and it placed 76,718 cells against the requirements' about
50,000. Its power of all but the SRAMs was 12.82 mW against 12.60 mW.

## Release 1.2

Release 1.2 is commit `3592bfa`: release 1.1's routed database with ECO 1,
which takes a user whose rate is zero out of a sweep's list
(`doc/interface.rst`, Sweeps), made as patches to a copy of release 1.1's
sources, a netlist edit and a route of the changed nets (`runs/eco1.rst`,
`runs/eco_cases.rst`). It was signed off from a clean clone of `e10ab2a` with
`3592bfa`'s fix to its own routed checks: SIGNOFF PASS on both configurations,
`--release` PASS, 22 cells added, setup +35.1 ps at SS. Its figures, views and
configuration are those of its commit. ECO 1's files have left the tip, and
release 1.3 carries its function in the RTL.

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
`runs/release_1_0.rst`; `runs/signoff.csv` and `views/` now hold release 1.4's.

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
word (`key`). Only the SRAM capture registers are set aside, and paths from ports
or into SRAMs are not register to register. Sweep control's stages are printed
on their own lines and not judged, since the rule covers the lanes, sorter and
merge. The report of the release 1.4 run:

| Unit | Stage | Worst path | Delay (ps) | Margin over the floor (ps) |
|---|---|---|---|---|
| bitonic_sort16 | batch | `u_bitonic_sort16.g_stage2[2].g_swap_copy[7].sort_stage2_swap` to `u_bitonic_sort16.batch_keys[225]` | 1,003.6 | 356.8 |
| bitonic_sort16 | slot | `g_lane[1].u_metric_lane.key[13]` to `u_bitonic_sort16.g_slot[0].g_swap_copy[6].slot_swap` | 1,014.3 | 367.5 |
| bitonic_sort16 | sort_stage1 | `u_bitonic_sort16.g_slot[3].g_swap_copy[0].slot_swap` to `u_bitonic_sort16.g_stage1[2].sort_stage1_keys[52]` | 1,030.0 | 383.2 |
| bitonic_sort16 | sort_stage2 | `u_bitonic_sort16.g_stage1[2].sort_stage1_keys[19]` to `u_bitonic_sort16.g_stage2[1].g_swap_copy[3].sort_stage2_swap` | 1,028.4 | 381.6 |
| metric_lane | key | `g_lane[2].u_metric_lane.stage1_rate[15]` to `g_lane[2].u_metric_lane.key[12]` | 1,018.4 | 371.6 |
| metric_lane | stage1 | `g_lane[3].u_metric_lane.capture_queue[3]` to `g_lane[3].u_metric_lane.stage1_rate[8]` | 1,049.6 | 402.8 |
| topk_merge | list | `u_topk_merge.g_stage1[3].g_swap_copy[5].merge_stage1_swap` to `u_topk_merge.list_keys[332]` | 1,016.1 | 369.3 |
| topk_merge | merge_stage1 | `u_bitonic_sort16.batch_keys[321]` to `u_topk_merge.g_stage1[3].g_swap_copy[3].merge_stage1_swap` | 1,028.2 | 381.4 |
| topk_merge | running | `u_topk_merge.g_stage1[3].g_swap_copy[5].merge_stage1_swap` to `u_topk_merge.g_running[3].running_keys[68]` | 1,015.5 | 368.7 |
| sweep_ctrl (printed) | lane | `u_bsr_decoder.bias_value[0]` to `u_sweep_ctrl.lane_group[24]` | 494.4 | not judged |
| sweep_ctrl (printed) | sweep | `u_bsr_decoder.bias_value[1]` to `u_sweep_ctrl.sweep_group[1]` | 403.3 | not judged |

The `lane` stage is the four per-lane snapshots, which Yosys names after
`sweep_ctrl`'s `lane_*` outputs. The same script on release 1.3's rebuilt
routed database fails on `metric_lane sweep` at 394.6 ps (`runs/release_1_4.rst`).

## Open items

Sign-off:

- The SRAMs have typical views only, so every SRAM timing path, the power and
  the IR drop are estimates (sign-off's notes say so on every run).
- Hold at FF is +2.1 ps in release 1.4 (+2.6 ps in release 1.3, +1.5 ps in
  releases 1.1 and 1.2), on a scan path into `u_grant_update.front_queue[118]`
  that has no cell left to slow down. Hold repair works to 10 ps on placement
  parasitics, and after routing the slew stage mends only endpoints below 0 ps,
  so a later change that lengthens a leaf clock net can take this below 0.

Release 1.4:

- The block places 77,028 cells (75,464 without the spares and their ties)
  against the requirements' about 50,000. The sorter, merge and update pass
  came out two to three times their estimates, and two lanes would not reach
  the figure either (Release 1.4).
- The power of all but the SRAMs is 12.63 mW on the workload, against the target
  of 12.60 mW (release 1.2's 12.35 mW plus 2%). Release 1.3's 12.82 mW came down
  with the 97 flops and one clock gate that the parameter row held and with
  fewer clock-tree cells (1,535 against 1,636), but no change aimed at power was
  made in this release. The plan's trace of release 1.3's extra power (the spare
  flops on the free-running tree, the slew stage's upsized drivers, the hold
  cells) has not been done.
- Each snapshot flop in `sweep_ctrl` has only QN, and since the module is kept
  through ABC, each drives the lane through an inverter at the module's output
  (390 `INVx1` in `sweep_ctrl` against 114 in release 1.3). The cell count rose
  by 488 at synthesis for 97 fewer flops.
- The release run was not one uninterrupted `make signoff`: it stopped in the
  slew stage's third round and again at the final stage's setup, and rounds 1
  and 2 were kept for the fixes (`runs/release_1_4.rst`, Release run).
- Release 1.4 needed three whole-design routes in the slew stage where release
  1.3 needed one, and they took 15 ps of setup that the second swaps won back.
  The cause was one scan-enable net of 104 loads that the placement repair drove
  with a single `BUFx24`; the repair before the tree does not see the detour
  that makes its far pins slow. Hold cells rose from 2,742 to 2,894, and their
  cause has not been traced either.
- The spare clusters in the north band's two outer columns stand in empty
  rows, since the placer leaves those corners free (`doc/images/placed.png`);
  they count toward the mix and serve no logic cell nearby.
- Spare flops stand at 11 of the 20 core chain ends (`doc/design_review.rst`,
  row 34), and the record fails if a later swap changes a spare flop's cell
  (row 35).
- `GRT_MAX_WIRE_LENGTH` stays off. At 80 um the global router stopped with
  `GRT-0183`, and at 100 um it cost 1,680 cells and 46 ps of setup at global
  route.
- Releases 1.1, 1.2 and 1.3 fail lock at their commits, as the lock now holds
  the planned size of 50,000 cells, and for 1.1 and 1.2 release 1.3's cases and
  bench list. Every other check there is unchanged.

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

- The slew stage's guard for a net left dont_touch after repair has not been
  seen to act. The route's retry after `DRT-1231` acted in the first release
  1.3 build and in the slew-stage trials (it reads the pin from the router's
  log lines); the release run's whole-design route did not meet the error.

Verification:

- Two mutants survive in the mutant run. `tests/cases/README.rst` proves that neither
  can change an output, and lists the one case item that coverage does not reach.
- The rtl check rests 100 of 25,885 compare points on 20,000 random cycles, not on
  a proof.
- The locked `dense` case drains each buffer size it tests in one pass, so it reads
  a queue back to the unit only up to 1,032 units; the 95 larger table entries
  (short index 31, long indices 162 to 255) it sees only as a rate at the PRB
  budget's limit. The cases `large_levels` and `large_saturated` of `tests/cases`
  read those back to the unit (`tests/cases/README.rst`, Large buffer sizes). They
  run in CI (`make extra-bench`) and in the coverage and mutant checks as
  `[[extra_bench]]`, but not in sign-off's gate simulation (they passed once on
  release 1.4's two netlists from sign-off's four starts, `runs/release_1_4.rst`),
  and a release's coverage and mutant bars count only the twelve locked runs.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`. It runs the model's tests, the case generator
against `tests/cases` (`make cases-check`), the bench on `large_levels` and
`large_saturated` (`make extra-bench`), the unit benches of the lane, the
sorter and the whole block on Verilator and Icarus (`make unit-test`), the bench,
coverage and mutants (`signoff run signoff/uls_rank.toml --only
lock,design,bench,coverage,mutants`), the four-state reset simulation in Icarus,
the flow through detailed placement, the floorplan, scan and placement checks,
the scan shift simulation, the spare-cell checks and their probe, and `signoff
run --early` on the placed database. `.ci/run` installs what it needs and calls
it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow`; `place` includes the spare cells (`3_2_spares`) |
| `make cts`, `make repair`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | back-end stages into `build/flow`; `eco` swaps threshold voltages on the routed, extracted design, buffers the nets still over their slew limit, and swaps again on the result |
| `make signoff` | the flow to GDS, `make handoff`, `signoff run signoff/uls_rank.toml`, then `make routed-checks` |
| `make routed-checks` | design report (utilization, SLVT share, cells by purpose, clock-tree cells per clock and gated branch, hold buffers by place and cell), stage and fanout reports, reset and scan simulations, port-register skew and the worst slew against 98% of its limit at SS, TT and FF, and the spare record, on the final database and netlist |
| `make spare-record` | the spare record of the final database (`build/flow/reports/spare_cells.tsv`, committed as `runs/spare_cells.tsv`) and its checks |
| `make placed-spares`, `make spare-record-probe` | the same checks on the placed database, and on 14 copies of it with one damage each and with a 15 um limit, where each check must fail with its own line |
| `make clone-record` | regenerates `runs/clone_record.rst` from the databases before cloning and after routing |
| `make hold-origin` | the final database's hold buffers by place, and by the corner and slack after the tree that asked for them |
| `make handoff` | GDS, LEF, netlists with and without physical cells, SPEF, mode SDCs, Liberty at SS and FF and the timing read-back of each mode into `build/handoff`; the abstract read back in OpenROAD against the GDS pins |
| `make cases-check`, `make unit-test` | the generated cases against `tests/cases`, and the unit benches |
| `make extra-bench` | the bench in Verilator on the cases `large_levels` and `large_saturated`, outside the twelve runs of `design.json` |
| `make ci` | everything that CI runs |
| `make picture`, `make routed-picture` | the placement picture (spare cells in magenta) and the routed layout picture (from the GDS) in `doc/images` |
| `tb/run_bench.sh all` | bench runs in Verilator, outside sign-off |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the model |

Releases 1.0 to 1.3 are built from their commits (`c339685`, `6ab37a1`,
`3592bfa`, `f336231`) by `make signoff` in a clean clone. Every check passes
there but lock, since the lock now holds the planned size of 50,000 cells and,
for releases 1.0 to 1.2, release 1.3's cases and bench list.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan and specification (`plan.rst`, `interface.rst`), review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python model, its tests and the case generator |
| `tb/`, `tests/` | top-level testbench, SRAM simulation models, vector cases in `tests/cases` (the twelve locked ones and two more), unit benches, fault patches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `signoff/` | the sign-off configuration (`uls_rank.toml`), the locked limits and the pending list |
| `eco/` | the ECO scripts kept from ECO 1 as the start of the next ECO (`eco/README.rst`); outside the build and CI, last run by ECO 1 at `3592bfa` |
| `views/` | release 1.4's abstract and SS and FF timing models, generated by `make handoff` |
| `runs/` | table and records of the runs, the spare record and the clone record |
