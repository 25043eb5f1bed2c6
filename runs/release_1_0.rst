Release 1.0 run
===============

The whole ``make signoff SIGNOFF_FLAGS=--record`` of ``c339685`` from a fresh
clone with an empty build folder, eight threads for routing and four for the
other stages, as every whole run before. The clone stayed on that one commit
from start to end. It carries the routed ECO's slew stages of ``slew_eco.rst``.
Release 1.0 is ``c339685``.

Flow
----

Stage times (the stage lines of the make log, seconds)::

    1_synth 93   2_1_floorplan 5   2_2_pdn 69   2_3_scan 2   3_1_global_place 255
    3_2_clone 2   3_3_stitch 7   3_4_place 34   4_1_cts 239   4_2_repair 4175
    5_1_global_route 1821   5_2_route 3688   5_3_extract 82   5_3_eco 376
    5_4_swap 5   5_5_slew 1824   6_1_final 390   6_2_shift_report 249   6_3_gds 29

    7_0_netlist 11   7_1_lef 19   7_2_liberty_ss 121   7_3_liberty_ff 121
    7_4_sdc_func 185   7_4_sdc_shift 143   7_5_handoff_check 1   7_6_timing_func 107
    7_6_timing_shift 79   7_7_lef_pins 1   7_8_lef_gds 9

The flow to GDS took 13,345 s in its stages (3 h 42 min), the hand-off views
13 minutes. Against the release run (``release.rst``), detailed route took 3,688 s
for 3,247 and repair 4,175 s for 4,643, with the same passes; the slew stage took
1,824 s for the slew_eco build's 1,442. A ``signoff run --release`` of the
slew_eco build shared the machine from synthesis into repair.

The databases compared are byte for byte those of the earlier whole runs and
of the slew_eco build: the repaired, global-route and routed databases equal
those of the whole run of ``72c9bf4``, and the ECO, slew-stage and final databases
equal the slew_eco build's (MD5 of each ``.odb``). Detailed routing converged
in the same nine passes, the slew stage's route in the same four (264, 5, 3,
0), with no ``DRT-1231`` retry. The hand-off views equal the slew_eco build's
byte for byte, the GDS apart from the dates in its library and structure
headers and the SPEF apart from its ``*DATE`` line. So the views in ``views/``
and the routed picture stand for this run.

Sign-off
--------

``signoff run signoff/uls_rank.toml -j 8 --record``, started by ``make signoff``
(44 min)::

    SIGNOFF PASS uls_rank: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes the record: this run wrote
``runs/signoff.csv``, which is committed from it. Against the release run's
record, the cell area is 10,194.5 um2 (10,193.8), hold 4.07 ps (4.17), power
51.47 mW (51.48) and wire length 690,915 um (691,143); the rest is equal.

* lock: the specification's limits equal the locked file. rebuilt: the LEF is
  equal to the one just built, and 0 entries of either Liberty file differ.
* slack, 36 of 36 items: setup +20.2 ps SS, +199.7 ps TT, +282.8 ps FF in the
  functional mode; hold +12.8, +11.0 and +4.1 ps in both modes; shift setup
  +5,374.2 ps SS, +5,553.7 TT, +5,654.9 FF.
* clocks, 16 of 16: port skew of core_clk 24.6 ps at SS (17.3 TT, 13.8 FF) on
  ``g_lane[1].u_metric_lane.stage1_rate[4]`` against a mean of 466.9 ps, and of
  fab_clk 13.9 ps (9.9, 7.7) over its 1,056 port registers. Clock-pin slew
  38.7 ps at TT against 60.
* electrical: 0 slew and 0 capacitance pins over at SS, TT and FF. Worst slew
  319.5 ps at SS (``_072832_/B2``), 302.9 ps at TT and 300.8 ps at FF (``_070009_/C``),
  against 320; worst load 17.9 fF at FF against 23.04.
* routing and lvs: 0 of 86,232 signal nets open, 0 shorts, 0 router
  violations, no net above M7; every port labelled on its pin.
* drc: no marker outside the 16 stock rules (35,239 markers there), 64 of 320
  windows.
* ir: VDD 1.79% (12.5 mV), VSS 1.73% (12.1 mV), both at ``g_bank[1].u_user_bank``.
  power: 51.5 mW on the functional workload at TT, 37.5 mW of it SRAM Liberty
  power, 1.1 mW leakage.
* mutants 93.3% (28 of 30; control 20 of 20), coverage 99.77% lines and 99.79%
  branches, bench 16 of 16 items, gatesim 24 of 24.
* Every other check passed: design, size, equiv, rtl, structure, crossings,
  placement, macros, grid, corners, parasitics, sdc, constrained, exceptions and
  goals (die 30,591 um2, sweep overhead 21 cycles).

Release bars
------------

``signoff run signoff/uls_rank.toml --release -j 5 --out build/signoff/release``
ran on the same build folder and views while the run above was going on (50
min), and applied the release bars, under which an open item fails::

    SIGNOFF PASS uls_rank: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the run above, apart from the time of one RTL
simulation; ``record`` passed its 18 items against the ``runs/signoff.csv`` that
run had written. The same command on the slew_eco build, before this run, had
passed as well (30 passed).

Own checks
----------

``make routed-checks``, the last step of ``make signoff``, passed on the same
views: utilization 59.66%, SLVT 1.40% of 85,313 cells (limit 28%), stage report
1,005.3 to 1,051.5 ps against the floor of 646.8 ps (the README's table), fanout
at most 24 loads, reset simulation 3 of 3 four-state runs on ``6_final.v``, scan
shift 12 of 12 chains on the final database, and port-register skew 24.6 / 17.3 /
13.8 ps for core_clk and 13.9 / 9.9 / 7.7 ps for fab_clk (SS / TT / FF), equal to
sign-off's. ``make clone-record`` in the same clone gave ``clone_record.rst``
unchanged: one register, 32 clones, at most 24 loads per copy.

``make signoff`` exited 0 after 17,793 s (4 h 57 min): the flow to GDS, the
hand-off views (13 min), sign-off (44 min) and the own checks (17 min).

Left as found
-------------

* The worst slew at SS is 319.5 ps against 320 ps, on ``_072832_/B2``, a net that
  was under the limit before the ECO, so the ECO's 2% margin did not touch it.
* The slew stage's guards (a net left dont_touch, a new route after
  ``DRT-1231``) did not act in this run either.
* The DRC deck ran on 64 of the die's 320 windows, as sign-off draws them.
