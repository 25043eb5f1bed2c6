Release run
===========

The second whole ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an
empty build folder, eight threads for routing and four for the other stages. It
carries the fixes of ``closure.rst`` (second round): balancing of nested clock
leaves, design-rule repair on global-route parasitics with unchanged cells
locked, a hold margin of 20 ps after the tree, and threshold-voltage swaps for
hold in the routed ECO.

The clone started on ``ce176b6``. During the repair stage, before make reached
global route, it was moved to ``c822ce6``, which drops the hold repair at global
route: in a trial that repair had made no progress in 15 minutes. The two
commits differ in ``flow/global_route.tcl`` (that repair), an unused variable in
``flow/backend.mk``, the hand-off recipe, the port-skew report and documents.
The stages before global route are the same in both, and every later stage ran
as ``c822ce6`` runs it. The running make had read the older ``Makefile``, whose
``signoff`` target does not build the hand-off views, so ``make handoff`` ran
after the flow, in the same clone, while sign-off ran.

Flow
----

Stage times (``make backend_times`` and the synthesis-to-placement logs,
seconds)::

    1_synth 128   2_1_floorplan 6   2_2_pdn 75   2_3_scan 3   3_1_global_place 358
    3_2_clone 3   3_3_stitch 9   3_4_place 51   4_1_cts 333   4_2_repair 4643
    5_1_global_route 1590   5_2_route 3247   5_3_extract 69   5_3_eco 276
    5_4_swap 5   6_1_final 267   6_2_shift_report 196   6_3_gds 27

The flow to GDS took 3 h 8 min (11,286 s in its stages). Repair is now the
longest stage: at 20 ps of hold margin it found 7,964 short endpoints (2,535 at
10 ps) and inserted 11,264 hold buffers (4,940 before).

Clock tree (SS, placement parasitics): core_clk sinks from 445.0 to 503.6 ps,
mean 454.2 ps, 1,024 delay buffers for 653 leaves; the largest clock-pin slew is
50.6 ps.

===========================================  ==========================  ==================
core_clk at SS (SS / FF for hold)             Setup                       Hold
===========================================  ==========================  ==================
after repair, placement parasitics           +54.6 ps                    +26.6 / +12.3 ps
global route                                 -12.6 ps (8 ends)           +14.0 / +10.2 ps
after design-rule repair (795 slew and 6     -12.6 ps (8 ends)           +14.0 / -8.6 ps
capacitance pins to 0, one round)                                        (20 ends)
detailed route, extracted                    -31.5 ps (37 ends)          +3.2 / +1.2 ps
after the ECO: 137 setup and 4 hold swaps    +25.3 ps                    +3.2 / +4.2 ps
final, func mode (flow's report)             +20.3 ps                    +12.7 / +4.2 ps
===========================================  ==========================  ==================

fab_clk keeps +158.1 ps of setup. The shift mode has +5,388 ps of setup at SS
and +10.5 / +11.9 ps of hold at SS / FF in the flow's report. Detailed route
converged to 0 violations in nine passes (18,004, 2,910, 2,462, 90, 5, 4, 4, 3
and 0). The ECO's own extraction still
shows 31 design-rule lines (worst slew 367.7 ps against 320 ps on
``u_grant_update.g_stage2_lane[1].g_lcg[7].estimate[7]``): nets that routing
made longer than global route had them.

Cells: 85,304 after global route, 1.4% SLVT after the ECO.

Sign-off
--------

::

    SIGNOFF FAIL uls_rank (not signed off): 26 passed; failed: electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* electrical: ``slew/func/SS: 31 pins over; worst u_grant_update.g_stage2_lane[1].
  g_lcg[7].estimate[7]$_DFF_P_/D 0.3677 ns (at most 0.32), _104542_/Y 0.3575 ns``;
  5 pins at TT and 3 at FF (worst ``place12512/A``, 334.5 and 333.3 ps), the same
  in the shift mode. Capacitance has no pin over (worst 16.6 fF against 23.04 fF
  at SS). The closure run had 1,169 slew pins at SS. The global-route repair
  cleared every pin that global-route parasitics showed, and detailed routing
  lengthened a few of those nets again. The pin is listed in ``signoff/pending``.
* slack, 36 of 36 items: setup +20.2 ps SS, +200.2 ps TT, +282.8 ps FF; hold
  +12.8, +11.4 and +4.2 ps; shift setup +5,374 ps at SS, shift hold as in the
  functional mode.
* clocks, 16 of 16: port skew of core_clk 24.6 ps at SS (17.3 TT, 13.8 FF) on
  ``g_lane[1].u_metric_lane.stage1_rate[4]`` against a mean of 466.9 ps, and of
  fab_clk 13.9 ps (9.9, 7.7). Clock-pin slew 38.7 ps at TT.
* routing and lvs: 0 of 86,223 signal nets open, 0 shorts, 0 router violations.
* drc: no marker outside the 16 stock rules (35,231 markers there), 64 of 320
  windows.
* ir: VDD 1.79% (12.5 mV), VSS 1.73% (12.1 mV). power: 51.5 mW on the functional
  workload, 37.5 mW of it SRAM Liberty power, 1.1 mW leakage.
* Every other check passed: design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, corners,
  parasitics, sdc, constrained, exceptions and goals. ``runs/signoff.csv`` is this
  run's record.

The project's own checks (``make routed-checks``) on the same views all passed:
utilization 59.66%, SLVT 1.38% of 85,304 cells, stage report 1,005.3 to
1,051.8 ps against 647 ps, fanout at most 24 loads, reset simulation 3 of 3,
scan shift 12 of 12 chains, and port-register skew 24.6 / 17.3 / 13.8 ps
(core_clk, SS / TT / FF), equal to sign-off's. ``make signoff`` took 4 h 4 min
(14,631 s) and exited with an error, as it must after SIGNOFF FAIL.

Hand-off views
--------------

``make handoff`` in the same clone, from the same final database, built every
view in 13 minutes. The abstract has 1,288 signal pins on M4 to M7 and the two
supply pins on M8 and M9. The models have 1,297 ports each, with core_clk to
``m_topk_tvalid`` at 656.5 ps at SS and 362.3 ps at FF. The timing read-back of
the netlist, the SPEF and each mode's written SDC in OpenSTA gave the final
reports' figures exactly: +20.3 / +12.7 ps (func) and +5,388.0 / +10.5 ps
(shift), setup / hold at SS. The abstract and the two models are committed in
``views/`` and named under ``[[rebuilt]]``; ``signoff run --only rebuilt``
passed against this build.

Next
----

* Slew: a step in the routed ECO that gives the driver of each pin over the
  limit a faster threshold voltage (no wire changes), checked at every corner,
  or a slew margin at global route that covers what detailed routing adds.
* Hold costs 11,264 buffers at a 20 ps margin after the tree, and repair takes
  77 minutes. Hold repair at global route would need less margin before it, but
  it made no progress with the router's incremental mode on.
