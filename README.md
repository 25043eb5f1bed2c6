# uls_rank

Matosinhos-ULS `uls_rank` is the uplink MAC scheduler's buffer-status decoder and
proportional-fair ranking engine. It keeps queue estimates and average rates for
1,024 users in eight SRAMs, decodes BSR MAC CEs and configuration from a 64-bit
AXI4-Stream, ranks the users of one cell and beam group in a 256-cycle sweep of
four metric lanes, a bitonic sorter and a top-16 merge, and applies grant messages
to queues and averages. A 528-bit transport bus of another block passes through on
its own clock. The target is signed-off GDS on ASAP7 at 850 MHz.

![Routed layout from release 1.1's GDS (release 1.2 adds 22 cells and reroutes 78 nets, which do not stand out at this scale): metals M1 to M9 in their own colours; the eight SRAMs on the south edge show only the grid's straps, since the kit gives them no layout](doc/images/routed.png)

## Status

Release 1.2 is **signed off**. It is release 1.1 with one functional change made
as an ECO on release 1.1's routed database: a user with a zero rate
(`se_index` 0, or a sweep's `prb` 0) is not eligible for the sweep's list
(`doc/interface.rst`, Sweeps). One `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of `e10ab2a` with an empty build folder rebuilt release 1.1 and
applied the ECO, and sign-off ended SIGNOFF PASS on both configurations
(`signoff/uls_rank.toml`, release 1.1; `signoff/uls_rank_eco1.toml`, release
1.2); its last step, `make eco1-routed-checks`, failed on two faults of its own
make rules, which `3592bfa` fixed. `make signoff SIGNOFF_FLAGS=--record` again
in the same clone at `3592bfa` rebuilt nothing of either flow and passed whole,
and `signoff run signoff/uls_rank_eco1.toml --release` on that build ended
SIGNOFF PASS (Release 1.2 below, `runs/eco1.rst`).

Release 1.1 (`6ab37a1`) stays signed off. The same `make signoff` rebuilds it
(`make signoff-release` alone builds and signs off only release 1.1), and in
the release 1.2 run its views equalled the committed ones in `views/` and its
sign-off figures those of its own release run. Release 1.0 (`c339685`) stays
buildable (Release 1.0 below).

The table below gives release 1.2's figures, from the release 1.2 run of
`e10ab2a` (Release 1.2 below) unless it names another source. Release 1.1's are
in the Release 1.1 section. `signoff/pending` holds no row.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| core_clk setup slack, func | 850 MHz, 0 ps | +35.1 ps SS, +221.7 ps TT, +259.6 ps FF | release 1.2, signoff slack |
| fab_clk setup slack, func | 1.0 GHz, 0 ps | +155.4 ps SS | release 1.2, flow's final report |
| Hold slack, func and shift | 0 ps | +11.0 ps SS, +6.2 ps TT, +1.5 ps FF | release 1.2, signoff slack |
| Scan shift setup at 100 MHz | 0 ps | +5,445.4 ps SS | release 1.2, signoff slack |
| Clock tree | slew 60 ps, port registers within 5% | 39.0 ps; port skew core_clk 24.5 ps SS, 17.5 TT, 13.6 FF against 58.8; fab_clk 10.9, 9.4, 8.3 against 50 | release 1.2, signoff clocks |
| Slew, capacitance | Liberty and SDC limits | none over at SS, TT or FF (worst slew 310.9 ps at SS against 320, worst load 17.6 fF against 23.04) | release 1.2, signoff electrical |
| Routing | no overflow, no violation, no open | release 1.1's routing with 78 nets routed again by the ECO (0 violations in 6 passes); 0 opens in 76,485 signal nets; 677,745 um | release 1.2, signoff routing |
| DRC, LVS | no marker, no mismatch | drc pass (0 markers beyond the stock rules, 64 of 320 windows); lvs pass | release 1.2, signoff |
| Static IR drop | at most 3% per rail | VDD 1.78% (12.5 mV), VSS 1.72% (12.1 mV) | release 1.2, signoff ir |
| Power, func workload | recorded | 49.83 mW (SRAMs 37.48 mW, of it 19.5 mW Liberty and 18.0 mW the limits' per-macro figure; all but the SRAMs 12.35 mW; leakage 1.1 mW) | release 1.2, signoff power |
| Uncertainty, derates, port budgets | as specified | as specified in both modes | release 1.2, signoff sdc |
| Sweep overhead (sweep_cycles - 1024/lanes) | at most 40 | 277 - 256 = 21 | release 1.2, signoff goals |
| Last read to sorted batch | at most 18 cycles | 9 cycles | RTL localparams, unit benches |
| Batch merge | within 4 cycles | 2 cycles | sorter unit bench |
| SLVT share | at most 28% | 1.01% of 75,155 cells | release 1.2, `scripts/design_report.py` |
| Outline | 1.3:1 at 54%, die 30,590 to 30,592 um2 | die 198.774 x 153.900 um (30,591 um2), core 194.454 x 149.580 um, 53.92% at the floorplan | release 1.2, signoff size and frozen; `scripts/check_floorplan.py` |
| Utilization at the end | recorded | 57.21% (cells, taps and macros over the core) | release 1.2, `scripts/design_report.py` |
| Pins | bus west and east in bit order, streams north | as specified | `scripts/check_floorplan.py` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, clocks M4 to M7, grid on M1, M2, M5 to M9 | flow, signoff routing |
| Stage floor | every stage at least 55% of the period | 1,011.6 to 1,056.7 ps routed (floor 646.8) | release 1.2, `scripts/stage_report.tcl` |
| Register fanout | at most 24 loads | 24 at most | release 1.2, `scripts/fanout_report.py`; clones in `runs/clone_record.rst`, equal in both releases |
| Reset | no control output unknown after reset | 3 of 3 four-state runs on the final netlist | release 1.2, `scripts/reset_sim.sh` |
| Full scan | 12 chains, clock gating | 12 of 12 chains shift on the final database, 84 ICGs | release 1.2, `scripts/scan_sim.sh` |
| Port-register skew, own measure | 5% of the period | core_clk 24.5 ps SS, 17.5 TT, 13.6 FF; fab_clk 10.9, 9.4, 8.3 (equal to sign-off's) | release 1.2, `scripts/port_skew_report.tcl` |
| Worst slew, own measure | 98% of the limit at every corner | 310.9 ps SS (97.1%), 280.2 ps TT (87.6%), 278.8 ps FF (87.1%) | release 1.2, `scripts/slew_report.tcl` |
| Cells | measured size, four lanes | release 1.1's 75,133 and 22 cells of the ECO: 75,155 (release 1.2's patched RTL synthesizes to 67,661 on its own, which serves only as the equivalence reference) | release 1.2, signoff size and frozen |
| Bench, gate simulation | pass | 12 runs on release 1.2's cases, and `zero_rate` in coverage and mutants; gatesim 24 of 24 on both netlists | release 1.2, signoff bench and gatesim |
| Mutants | 85% all, 70% control | 93.3%, control 100% | release 1.2, signoff mutants |
| Coverage | 90% lines and branches | 99.77% lines, 99.79% branches | release 1.2, signoff coverage |
| Abstract against GDS pins | every pin shape equal within 0.25 nm, every label on its pin | 1,288 signal and 2 supply pins: 1,320 shapes equal, 1,292 labels on their pins | release 1.2, `make eco1-handoff` (`flow/scripts/lef_pins.py`, `flow/scripts/gds_pins.py`) |
| Hand-off timing read-back | final report's slack within 1% | func +35.1 / +9.7 ps, shift +5,443.4 / +16.1 ps setup / hold at SS, equal to the flow's final reports | release 1.2, `make eco1-handoff` (`flow/handoff.tcl`) |

## Release 1.2

Release 1.2 is commit `3592bfa`: release 1.1's database with ECO 1, which takes
a user whose rate is zero out of a sweep's list (`doc/interface.rst`, Sweeps).
Release 1.1's RTL, flow scripts, model, bench and cases are unchanged: the
change lives in `eco/` as patches that `make eco-src` applies to a copy in
`build/eco/src`, a netlist edit, and the route and repair scripts of the ECO
stage (`runs/eco1.rst`; cases in `runs/eco_cases.rst`). Later commits add only
the records of its run.

- Release run: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
  `e10ab2a` with an empty build folder, four threads for the stages and eight
  for routing. It rebuilt release 1.1 to GDS and its views, applied the ECO, and
  ran both sign-offs: SIGNOFF PASS for `signoff/uls_rank.toml` (28 passed; lock,
  frozen, antenna, levels, faults and record not applicable) and SIGNOFF PASS
  for `signoff/uls_rank_eco1.toml` (30 passed; lock, antenna, levels and record
  not applicable). `make routed-checks` passed on release 1.1's database. `make
  eco1-routed-checks` failed on two faults of its own rules: the stage and
  fanout reports found no `hierarchy.tsv` in the ECO's reports folder, and the
  clone record was compared by `cmp` with release 1.1's although its header
  names the routed database that it read. Every other routed check passed. The
  run took 9,278 s (2 h 34 min 38 s) and exited 2. `runs/signoff.csv` is its
  record.
- `3592bfa` fixed both rules. `make signoff SIGNOFF_FLAGS=--record` again in the
  same clone at `3592bfa` rebuilt nothing of either flow (no stage ran; the
  rules changed only our own checks) and exited 0 after 2,737 s (45 min 37 s):
  both sign-offs SIGNOFF PASS again with the same verdicts, `--record` wrote
  figures equal to the committed `runs/signoff.csv`, and `make routed-checks`
  and `make eco1-routed-checks` passed. The clone record of release 1.2's
  database equals release 1.1's after the header.
- `signoff run signoff/uls_rank_eco1.toml --release --out
  build/signoff/uls_rank_eco1_release`, from this checkout at `3592bfa` with its
  build folder linked to the clone's, on that build and views:
  SIGNOFF PASS (32 passed, lock and record among them; antenna and levels not
  applicable), 1,374 s.
- Rebuilding release 1.1 without the ECO: `make signoff-release` (or `make gds
  handoff`) in a clean clone builds release 1.1 alone, and `make signoff` builds
  both. Release 1.1's database (`build/flow/6_final.odb`) is the ECO's start and
  is not changed by it; its figures in this run equal those of release 1.1's own
  run (`runs/signoff.csv`, row `uls_rank`).
- CI (`make ci` through `.ci/run`, clean clone, empty HOME): 942 s on `e10ab2a`
  beside the release run's flow, 637 s on `3bda447` alone.
- Views: `views/` holds release 1.1's abstract and timing models, and
  `views/release_1_2/` release 1.2's. The LEF is the same; the Liberty port
  timing of `s_grant_valid` and `s_grant_last` differs by up to 1.3 ps, beyond
  the rebuilt check's tolerance, so each release keeps its own set.

Targets of release 1.2, each from the release run of `e10ab2a` (signoff figures
from `build/signoff/uls_rank_eco1/report.json`, own checks from `make
eco1-routed-checks`):

| Target | Release 1.1 | Release 1.2 | Met |
|---|---|---|---|
| SIGNOFF PASS on both configurations, `--release` PASS on the ECO's, routed checks on the ECO's database | PASS (28 passed) | PASS (30 passed); `--release` PASS (32 passed); routed checks passed once their two rule faults were fixed (`3592bfa`) | yes, after the fix |
| frozen: no start cell moved or removed; ports, pins, pin order, outline, clock tree equal | start | 6 of 6 kept; 0 moved, 0 removed, 0 resized | yes |
| Cells added at most 100 | | 22 (20 of the edit, 2 wire buffers of the route's repair) | yes |
| Nets rerouted at most 1,000 | | 78 (56 had wires) | yes |
| The ECO configuration's fault caught | | `no_rate_term` caught by the bench (`saturation`, list 2) | yes |
| No register added or removed; scan chains, clock trees, clone record unchanged | 8,230 flops, 12 chains, 1,402 tree cells | 8,230 flops, 12 of 12 chains shift, 1,402 tree cells, clone record equal | yes |
| core_clk setup at SS at least +30.1 ps | +35.1 ps | +35.1 ps | yes |
| Setup positive at TT and FF | +221.6 / +259.3 ps | +221.7 / +259.6 ps | yes |
| Hold not negative at any corner, either mode | +9.6 / +6.2 / +1.5 ps (SS / TT / FF, both modes) | +11.0 / +6.2 / +1.5 ps (both modes) | yes |
| Worst slew within 98% of its limit at SS, TT and FF | 310.9 ps (97.2%), 280.4, 278.8 ps | 310.9 ps (97.1%), 280.2, 278.8 ps | yes |
| Power of all but the SRAMs within 1% of 12.35 mW | 12.35 mW | 12.35 mW (+0.03%) | yes |
| ECO stage under an hour at the flow's thread counts | | 1,355 s (22 min 35 s) | yes |

Before and after, from sign-off's figures in the two configurations of the same
run (the design report for cells by kind):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Standard cells | 75,133 | 75,155 |
| logic | 45,731 | 45,751 (AND4x1 8, AND5x1 4, AOI21x1 4, AND2x2 4) |
| wire buffers | 1,084 | 1,086 (two BUFx3 in SLVT on lanes 2 and 3's old eligibility nets) |
| Cells removed, resized, moved | | 0, 0, 0 |
| Nets rerouted | | 78: 52 `sweep_prb` and `capture_se_index` nets that gain a pin, 4 old eligibility nets, 22 new |
| Cell area | 9,479.7 um2 | 9,482.0 um2 |
| Utilization | 57.20% | 57.21% |
| Wire length, vias | 677,230 um, 795,344 | 677,745 um, 796,017 |
| Setup slack SS / TT / FF, func | +35.1 / +221.6 / +259.3 ps | +35.1 / +221.7 / +259.6 ps |
| Setup slack SS, shift | +5,442.9 ps | +5,445.4 ps |
| Hold slack SS / TT / FF, func and shift | +9.6 / +6.2 / +1.5 ps | +11.0 / +6.2 / +1.5 ps |
| Worst slew SS / TT / FF | 310.9 / 280.4 / 278.8 ps | 310.9 / 280.2 / 278.8 ps |
| Worst stage (metric lane, stage1) | 1,046.9 ps | 1,056.7 ps (`capture_se_index[1]` to `stage1_rate[4]`, lane 3) |
| Port skew core_clk SS / TT / FF | 23.9 / 17.4 / 13.6 ps | 24.5 / 17.5 / 13.6 ps |
| Power, workload at TT | 49.831 mW | 49.834 mW |
| clock network | 2.636 mW | 2.637 mW |
| sequential | 3.703 mW | 3.703 mW |
| combinational | 6.007 mW | 6.010 mW |
| SRAM macros | 37.484 mW | 37.484 mW |
| leakage, within the groups | 1.131 mW | 1.131 mW |
| all but the SRAMs | 12.346 mW | 12.350 mW (+0.03%) |
| Static IR drop VDD / VSS | 1.78% / 1.72% | 1.78% / 1.72% |

Wall time of the ECO stage by step in the release run (s), from release 1.1's
final database to GDS (`make eco1-times`), at the flow's thread counts (four,
eight for routing):

| Step | Time |
|---|---|
| synthesis of the patched RTL (the equivalence reference) | 59 |
| netlist edit | 5 |
| legalization, incremental global route, detailed route | 718 |
| extraction | 31 |
| round 1, extraction | 77, 29 |
| round 2, extraction | 76, 29 |
| round 3 (check only) | 74 |
| fill, final database and report, func | 141 |
| final report, shift | 97 |
| GDS | 13 |
| start-cell check | 6 |
| total | 1,355 |

The three rounds found no slew pin over 313.6 ps and no hold endpoint below 0
ps, and wrote their databases unchanged. The release 1.1 part of the same run
took 1,050 s in repair and 1,455 s in global route against 704 s and 927 s in
release 1.1's own run: this machine was slower, and a CI check shared the first
20 minutes; its databases and figures are the same.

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
- Hold at FF is +1.5 ps in releases 1.1 and 1.2 (release 1.0: +4.1 ps), on a scan shift
  link inside one sorter stage. Hold repair works to 10 ps on placement
  parasitics, and after routing the slew stage mends only endpoints below 0 ps,
  so a later change that lengthens a leaf clock net can take this below 0.

Release 1.2 (ECO 1):

- The release run's own `make signoff` exited 2 on two faults of `make
  eco1-routed-checks`' rules; the passing `make signoff` is a second run in the
  same clone at `3592bfa`, which ran no flow stage. No whole run from a clean
  clone of `3592bfa` has been made.
- Sign-off's drc judges 64 of the 320 windows of the die in a run. Fourteen draws on release 1.2's
  build (the release run's and `--seed` 2 to 14) passed and held 20 of the
  ECO's 22 cells in checked windows; lane 3's AOI21 and `se_index` AND4 lay in
  none (`runs/eco1.rst`, What was not checked).
- The case `zero_rate` runs in sign-off's coverage and mutants only (as
  `[[extra_bench]]`), not in the bench check, gatesim or the release bars. The
  bench check and gatesim run `saturation` and `random`, which change under the
  new rule, on the copy's cases.
- The second review of the ECO (`doc/design_review.rst`, rows 18 to 22) read the
  scripts after the netlist edit had first run on a copy of the database, not
  before.
- `flow/route_slew.tcl`, frozen with release 1.1, keeps the fault of its
  `DRT-1231` retry (the pin name loses its escapes) that the ECO's scripts fix.
  No run has met `DRT-1231`.
- `make eco1-routed-checks` runs the reset simulation on the locked cases in
  `tests/cases`; its three runs use cases that are byte-equal in the copy.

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

The test command is `make ci`. It runs the model's tests (release 1.1's and the
patched copy's), a `cmp` of the nine cases that release 1.2 leaves unchanged, the
bench of release 1.1 (`signoff run signoff/uls_rank.toml --only lock,design,bench`),
the bench, coverage and mutants of release 1.2 (`signoff run
signoff/uls_rank_eco1.toml --only lock,design,bench,coverage,mutants`), the
four-state reset simulation in Icarus, the flow through detailed placement, the
floorplan, scan and placement checks, the scan shift simulation, and `signoff run
--early` on the placed database. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make repair`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | back-end stages into `build/flow`; `eco` swaps threshold voltages on the routed, extracted design and buffers the nets still over their slew limit |
| `make signoff` | release 1.1: the flow to GDS, `make handoff`, `signoff run signoff/uls_rank.toml`, then `make routed-checks`; beside it release 1.2: `make eco1 eco1-handoff`, `signoff run signoff/uls_rank_eco1.toml`, then `make eco1-routed-checks` |
| `make eco-src`, `make eco-model-test`, `make eco-cases-check` | the patched copy of the RTL, model and cases in `build/eco/src`, its model tests, and the `cmp` of its nine unchanged cases |
| `make eco1` | ECO 1 on release 1.1's final database into `build/eco/flow`: synthesis of the patched RTL, netlist edit, route, slew and hold rounds, fill, final reports, GDS and the start-cell check; `make eco1-times` lists its steps' wall times |
| `make eco1-handoff`, `make eco1-routed-checks` | release 1.2's hand-off views into `build/eco/handoff`, and the routed checks and clone record on its final database; `make eco1-clone-compare` compares that record with `runs/clone_record.rst` after the header |
| `make eco1-slew-probe` | one slew round with the target lowered to 255 ps in `build/eco/slew_probe`, which must buffer a changed `sweep_prb` net and move no start cell |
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
| `signoff/` | sign-off configurations of release 1.1 (`uls_rank.toml`) and release 1.2 (`uls_rank_eco1.toml`), the locked limits and the pending list |
| `eco/` | ECO 1 (release 1.2): patches for the copy, its design description, netlist edit and route scripts, make rules |
| `views/` | release 1.1's abstract and SS and FF timing models, generated by `make handoff`; `views/release_1_2/` release 1.2's, generated by `make eco1-handoff` |
| `runs/` | table and records of the runs |
