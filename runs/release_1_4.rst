Release 1.4 build
=================

Release 1.4 is release 1.3 without the lanes' parameter copy row. In release 1.3
sweep control latched the sweep's group, PRB budget, weights and bias at
acceptance, and one cycle later each lane copied them into its own
``sweep_group``, ``sweep_prb``, ``sweep_weights`` and ``sweep_bias``. That second
row held 372 flops with no logic in front of them, and the stage report set it
aside as ``sweep`` (``STAGE_ASIDE``), although the stage rule sets aside only
ports and SRAM capture. Now sweep control keeps one snapshot for each lane,
loaded at acceptance (``c51ace4``), the lanes read it in stage 1, and the stage
report sets aside only SRAM capture. Sweep control's own stages are printed on
their own lines and not judged (``fc3e212``).

Cause on release 1.3's routed database
--------------------------------------

Release 1.3's flow was run again in a clean clone of ``f336231`` (``make final``,
four threads a stage and eight for routing, at low priority beside the release
run). Its stage times and timing equal release 1.3's record where both have
them (setup -76.8 ps after the tree, +71.6 ps after repair, -13.0 ps at global
route, +35.0 ps after the swaps). The stage report of ``fc3e212`` on its final
database and SPEF, with only SRAM capture aside:

::

    unit             stage          result    delay    slack  worst path
    metric_lane      capture         aside    281.5    831.9  u_reset_pipeline.g_copy[6].reset_copy -> g_lane[0].u_metric_lane.capture_valid
    metric_lane      key              PASS   1049.3     79.3  g_lane[3].u_metric_lane.stage1_rate[14] -> g_lane[3].u_metric_lane.key[20]
    metric_lane      stage1           PASS   1041.7     45.0  g_lane[3].u_metric_lane.capture_queue[85] -> g_lane[3].u_metric_lane.stage1_offset[5]
    metric_lane      sweep            FAIL    394.6    676.1  u_sweep_ctrl.lane_prb[8] -> g_lane[2].u_metric_lane.sweep_prb[8]
    ...              (sorter and merge stages PASS, 997.7 ps at least)
    Printed, not judged (sweep_ctrl, outside the lanes, sorter and merge):
    sweep_ctrl       lane            shown    327.1    755.5  u_bsr_decoder.bias_value[0] -> u_sweep_ctrl.lane_group[0]
    sweep_ctrl       param           shown    233.7    825.8  u_bsr_decoder.header_type[3] -> u_sweep_ctrl.g_lane[1].param_load
    sweep_ctrl       sweep           shown    304.9    762.8  u_bsr_decoder.bias_value[1] -> u_sweep_ctrl.sweep_group[1]
    Overall: FAIL

The reason for four snapshots rather than one register read by all lanes is the
hop across the die. On the same database, the worst path into each lane's copy
and the worst path from the copies into stage 1, at SS from the launching clock
pin (``sweep_prb`` feeds the rate multiplier, ``sweep_weights`` the weight mux):

====  ========  ========================  ============================  ==========
Lane  Hop (ps)  ``sweep_prb`` to stage 1  ``sweep_weights`` to stage 1  Sum (ps)
====  ========  ========================  ============================  ==========
0     251.6     943.3                     527.7                         1,195.0
1     251.6     939.2                     627.6                         1,190.7
2     394.6     987.3                     687.2                         1,381.9
3     393.9     938.5                     679.0                         1,332.4
====  ========  ========================  ============================  ==========

With one central register read by every lane, the hop and the stage-1 path
would fall in one cycle. Their sum is over the 1,176 ps period in every lane,
so each lane gets its own snapshot, placed beside it.

Synthesis and floorplan
-----------------------

=====================================  ============  ============
Synthesis (``synth_units.txt``)        Release 1.3   Release 1.4
=====================================  ============  ============
flops                                  8,198         8,101
``metric_lane`` (4), flops             1,295         923
``sweep_ctrl``, flops                  114           389
``sweep_ctrl`` cells                   234           783
cells                                  67,063        67,551
cell area                              7,922.0 um2   7,934.1 um2
=====================================  ============  ============

The 97 fewer flops are the central parameter register (93) and the four
``param_load`` flops that pulsed the lanes' loads. Five clock gates (the central
register's and one in each lane) gave way to four snapshot gates. The cell count
rose by 488. The flops have only QN, and since ``sweep_ctrl`` is kept as a module
through ABC, each snapshot flop needs an inverter at the module's output (390
``INVx1`` in ``sweep_ctrl`` against 114), where the lanes' copies fed their QN
straight into stage 1's logic. The rest is ABC's spread between the four lanes
(2,559 to 3,070 cells each in release 1.3, 2,635 to 2,981 now).

The floorplan is release 1.3's: core 194.454 x 149.580 um, die 198.774 x 153.900
um, 53.60% utilization at the floorplan (53.59% in release 1.3), 8,568.8 um2 of
cells with scan flops.

Flow
----

Stage times (seconds), four threads a stage and eight for routing::

    1_synth 66   2_1_floorplan 2   2_2_pdn 37   2_3_scan 1   3_1_global_place 142
    3_2_clone 1   3_2_spares 1   3_3_stitch 4   3_4_place 16   4_1_cts 112
    4_2_repair 643   5_1_global_route 836   5_2_route 1115   5_3_extract 19
    5_3_eco 142   5_4_swap 3   5_5_slew_1 1504   5_5_extract_1 18   5_5_slew_2 1354
    5_5_extract_2 22   5_5_slew_3 1276   5_5_extract_3 22   5_5_slew_4 62
    5_5_extract_4 21   5_5_slew_5 69   5_6_extract 23   5_6_eco 104   5_6_swap 2
    6_1_final 116   6_2_shift_report 80   6_3_gds 12   hand-off 294

The stages took 8,119 s, 4,203 of them in the slew stage's five rounds.

Timing at SS in the flow's own reports:

=======================================  ============  ============
Point                                    Release 1.3   Release 1.4
=======================================  ============  ============
after the tree                           -76.8 ps      -50.4 ps
after repair                             +71.6 ps      +72.7 ps
after global route and its repair        -13.0 ps      -19.8 ps
routed, before the swaps                 -21.4 ps      -27.5 ps
after the threshold-voltage swaps        +35.0 ps      +35.3 ps
after the slew stage                     not recorded  +20.2 ps
after the second swaps                   none          +35.6 ps
final                                    +30.6 ps      +35.6 ps
=======================================  ============  ============

Global route had no overflow (29% usage). Detailed route converged in five
passes (16,861, 2,790, 2,038, 120, 0 violations). The placed stage report passed
with every lane, sorter and merge stage over its floor, stage 1 of the lanes
least at 1,073.4 ps on placement parasitics.

Slew stage and the second swaps
-------------------------------

The routed swaps left 59 pins over the 313.6 ps target, where release 1.3 had
six. Most are the SE pins of two sorter stage-1 groups, on one scan-enable net
of 104 loads (``net12597``, a ``BUFx24`` of the placement repair). Round 1's
``repair_design`` stopped on that net's guides (RSZ-0074) and ran on Steiner
estimates, which split it once. The 79-load half kept a ``BUFx24`` with a 63 ps
output slew and 324 ps at its far SE pins, from wire resistance. Round 2 split
it again. Each round then upsized the drivers of every net over 80% of the
target and routed the whole design again, which moved other nets' detours.

=====  ==========================================  ================================
Round  Change                                      Route
=====  ==========================================  ================================
1      59 pins over the limit, 478 over 250.9 ps;  whole design on its guides,
       188 drivers upsized, one buffer, one delay  0 violations, 1,504 s
       cell for a spare flop's SI at -0.8 ps
2      43 pins over (the scan-enable net);         whole design, 0 violations,
       34 drivers upsized, one buffer, one delay   1,354 s
       cell for an SRAM data pin at -0.0 ps
3      3 pins over (319.4 ps at most); 19 drivers  whole design, 0 violations,
       upsized, two buffers                        1,276 s
4, 5   nothing over the limit or short of hold     none
=====  ==========================================  ================================

The flow at ``fc3e212`` allowed three rounds, the last only checking, and
stopped at round 3 with the three pins over the target (``hold16194/A`` at
319.4 ps, the SE pins of ``g_lane[0].u_metric_lane.u_stage1_gate`` and
``u_bitonic_sort16.g_slot[2].u_clock_gate`` at 318.9 and 316.4 ps). Five rounds
are allowed now (``835d1bd``), and the rounds' rules are made from the count.
Rounds 1 and 2 do not depend on it, so their databases were kept.

Setup at SS was +35.3 ps after the routed swaps and +20.2 ps after the slew
stage, under the +25 ps goal of the sign-off configuration. The swaps now run
again on the slew stage's extracted result (``5_6_eco``, ``c950b87``): 20 cells
swapped in place, 3 of them for hold, setup +35.6 ps and hold +2.1 ps at FF,
no pin over the slew target, and every wire kept::

    After the ECO: 20 cells swapped in place (0 of them for slew, 3 for hold)
    corner check  clock            wns
    slow   setup  core_clk        35.6
    fast   hold   core_clk         2.1
    Slew (limit 313.6 ps, target 307.3 ps): 0 pins over the limit before the ECO, 0 after the slew swaps, 0 at the end
    Hold endpoint with no cell to slow down: u_grant_update.front_queue[118]$_DFF_P_/SI (2.1 ps)

Release run
-----------

The build ran in a clean clone of ``c51ace4`` with an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``). It stopped at the slew stage's third
round (above), and the clone took ``835d1bd``, whose change only adds rounds, so
rounds 1 and 2 stood. At its final stage setup at SS was +20.2 ps, and its
sign-off was stopped. The second swaps (``5_6_extract``, ``5_6_eco``,
``5_6_swap``) ran from a make file with the rules of ``c950b87``, and the clone
then took that commit and found them up to date. ``make signoff
SIGNOFF_FLAGS=--record`` at ``c950b87`` built the final stage, GDS and views and
ran to the end.

Final timing in the flow's report (func mode, extracted)::

    corner check  clock            wns
    slow   setup  core_clk        35.6
    slow   setup  fab_clk        167.4
    slow   hold   core_clk        12.7
    fast   hold   core_clk         2.1
    Cells 77028: LVT 72735 (94.4%), RVT 3488 (4.5%), SLVT 805 (1.0%)

Sign-off at ``c950b87``::

    FAIL  rebuilt      1 of 3 items passed, 1 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 16 s
    SIGNOFF FAIL uls_rank (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

Its figures against release 1.3's (``runs/signoff.csv``)::

    setup_slack_ns  0.030642 -> 0.035643     hold_slack_ns   0.002561 -> 0.002133
    cell_area_um2   9659.59  -> 9627.96      power_mw        50.3071  -> 50.1205
    wire_length_um  683697   -> 665019       synth_cells     67661    -> 68149

Routed checks, all passed::

    PASS  SLVT share 1.09% of 75413 logic cells, spares and tie cells aside (limit 28%)
    Overall: PASS   (stage report: every lane, sorter and merge stage over 646.8 ps, the shortest 1,003.6 ps)
    Overall: PASS   (fanout report, at most 24 loads)
    PASS  3 of 3 reset runs on the 6_final.v, four-state
    PASS  12 of 12 chains shift
    Overall: PASS   (port skew at SS, TT and FF)
    PASS  worst slew at SS 305.0 ps, 95.3% of its 320.0 ps limit (hold16194/A); 0 of 247906 pins over 98%
    PASS  worst slew at TT 264.6 ps, 82.7% of its 320.0 ps limit (place11158/A); 0 of 247906 pins over 98%
    PASS  worst slew at FF 268.7 ps, 84.0% of its 320.0 ps limit (u_bitonic_sort16.g_stage1[0].sort_stage1_keys[19]$_DFF_P_/SE)
    PASS  spare cells of build/flow/6_final.odb: 68 complete clusters of 68, worst 17.82 um

The routed stage report, with sweep control printed::

    metric_lane      capture         aside    236.0    855.6  u_bank_seq.lane_read_user[5] -> g_lane[0].u_metric_lane.capture_user[5]
    metric_lane      key              PASS   1018.4     74.0  g_lane[2].u_metric_lane.stage1_rate[15] -> g_lane[2].u_metric_lane.key[12]
    metric_lane      stage1           PASS   1049.6     44.3  g_lane[3].u_metric_lane.capture_queue[3] -> g_lane[3].u_metric_lane.stage1_rate[8]
    Printed, not judged (sweep_ctrl, outside the lanes, sorter and merge):
    sweep_ctrl       lane            shown    494.4    567.8  u_bsr_decoder.bias_value[0] -> u_sweep_ctrl.lane_group[24]
    sweep_ctrl       sweep           shown    403.3    679.1  u_bsr_decoder.bias_value[1] -> u_sweep_ctrl.sweep_group[1]
    Overall: PASS

With the views, pictures and ``runs/signoff.csv`` committed (``7614752``),
``signoff run signoff/uls_rank.toml --release`` ran from the checkout on the same
build::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uls_rank: 31 passed; not applicable: frozen, antenna, levels
    927 s

``signoff run --release`` at ``c3c63d9``, with the records committed, passed
again (31 passed, 944 s). ``.ci/run`` on clean clones passed in 820 s on
``fc3e212``, 686 s on ``7614752`` and 701 s on ``c3c63d9``, each beside the build
or a sign-off run.

Before the build, the RTL passed ``signoff run --only lock,design,bench`` (16 of 16
items), ``--only coverage,mutants`` (99.76% lines, 99.79% branches, mutants 93.3%
with control 100%) and ``--only faults`` (``no_rate_term`` caught), and the unit
benches on Verilator and Icarus. The lane's unit bench failed on a copy with a
bias bit flipped and on one with the group compare missing bit 7.

Rebuild and the extra cases
---------------------------

The cases of ``tests/extra`` came after the release (``3bccd6e``, ``ce9cdaf``). They
change no file that the flow reads. To sign off the checkout with them, release
1.4 was built again by ``make signoff`` in a clean clone of ``889b528``, four
threads a stage and eight for routing. The stages took 8,140 s, and the sign-off
and its figures equal the release run's: SIGNOFF PASS (30 passed; lock not
applicable in a clone outside the project's folder), setup +35.6 ps, hold
+2.1 ps, 68,149 synthesized cells, 9,628.0 um2, 665,019 um of wire, 50.12 mW.
Every routed check passed, and the spare record equals ``runs/spare_cells.tsv``.

``signoff run signoff/uls_rank.toml --release`` at ``230a6eb`` on that build
gave SIGNOFF PASS (31 passed, lock among them; frozen, antenna and levels not
applicable) in 1,130 s, beside the routed checks.

The gate simulation binaries of that sign-off, for the synthesized and the
final netlist, ran ``large_levels`` and ``large_saturated`` with
``+cases=tests/extra`` from the four starts that sign-off uses (all ones and
three seeds), each with the command line of its ``dense`` run. All 16 runs
passed (55,512 and 70,499 cycles; up to 34 s a run on the final netlist). This
was run once here; sign-off's gate simulation runs only the twelve runs of
``design.json``.

Later, at ``dd17fe9``, the two cases moved from ``tests/extra`` into
``tests/cases``, beside the twelve locked ones, with byte-equal files. The bench
now finds them in its default folder, so ``make extra-bench`` and
``[[extra_bench]]`` drop ``+cases=tests/extra``. ``make bench-check`` on that
commit passed lock, design, bench, coverage and mutants.

=========================  ==========================================
Check                      Result at ``dd17fe9``
=========================  ==========================================
lock                       0 of 43 locked files missing or changed
bench                      16 of 16 items
coverage, lines            840 of 842 (``rtl/bank_seq.sv`` 174, 175)
coverage, branches         477 of 478 (``rtl/bank_seq.sv`` 174)
mutants, all               28 of 30 (survivors 1 and 24)
mutants, control           20 of 20
=========================  ==========================================

With line 290 of ``rtl/bsr_decoder.sv`` at 8816, ``make extra-bench`` on that
commit fails ``large_levels`` at m_topk beat 11, as before the move.

What was not checked
--------------------

The power target for all but the SRAMs (12.60 mW) is missed at 12.63 mW, and
no change aimed at power was made. The size target (about 50,000 placed cells)
is missed at 77,028. The SRAMs have typical views only, so their paths, power
and IR drop are estimates, as sign-off notes on every run. The hop sums above
add two separately timed paths and are not one timed path. The worked ECO 1
mapping in ``doc/plan.rst`` was placed on release 1.4's database by distance
only, not routed. The cause of the 152 more hold cells was not traced.
