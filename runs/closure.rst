Closure run
===========

The first routed design (``routed_design``) missed setup by 54.3 ps, hold by
35.7 ps on the scan inputs, port skew by 1.7 ps on one register and the slew and
capacitance limits on 1,285 and 12 pins. This record gives, class by class, the
cause that the reports showed, the fix that went into the flow, the trials that
decided it, and the figures of the release run: one ``make signoff`` on a clean
checkout. Timing is at SS in the functional mode unless a line says otherwise.

Setup: margin from the measured degradation
-------------------------------------------

The lane keys reach the sorter's slot and stage-2 registers over long nets beside
queue banks 1 and 2. Their delay grows at each step that makes the wires more
real, and the last run measured how much::

    after repair, placement parasitics    +10.5 ps
    global route, its own parasitics      -50.3 ps
    detailed route, extracted             -54.3 ps

Repair after the tree now aims at +75 ps (``SETUP_MARGIN``), which covers the 65 ps
lost and leaves a little. It reaches it mostly by swaps to SLVT, whose share was
0.12% against a ceiling of 28%. A trial with that margin from the committed
clone database (``flow_e2``, six threads) ended repair at +75.0 ps, and at +60.0 ps
after legalization, with 1,061 threshold-voltage swaps and 159 upsized cells::

    [INFO RSZ-0051] Resized 1220 instances: 159 up, 0 up match, 0 down, 1061 VT
    Cells 81581: LVT 74053 (90.8%), RVT 5144 (6.3%), SLVT 2384 (2.9%)

That trial also capped wires at 50 um. The cap buffered 2,334 long wires with
3,330 buffers, cost 2.3% of area and lowered fab_clk's slack from +150.6 to
+111.9 ps, and the global router then needed more than 27 extra passes to remove
overflow, against 11 before. It was stopped there. The nets that detour are
short by their Steiner trees (``drained_queue[175]`` has two loads 48 um apart),
so a cap does not reach them, and the flow sets none. The routed ECO swaps
threshold voltages again on the extracted design, with 10 ps of margin
(``flow/route_eco.tcl``).

Hold and port skew: chain ends
------------------------------

Both misses sat on the ends of scan chains. A chain's first flop is a port
register through ``scan_in`` and its last through ``scan_out``, and the three
registers that the tree clocked late were chain ends on gated branches::

    g_lane[1].u_metric_lane.stage1_offset[12]   head of chain 0   558.7 ps
    g_lane[1].u_metric_lane.stage1_rate[4]      head of chain 2   526.7 ps
    u_sweep_ctrl.lane_group[0]                  tail of chain 1   563.9 ps
    mean of the 188 core_clk port registers                        484.5 ps

(late arrival at SS on the views of the earlier ECO, ``scripts/port_skew_report.tcl``;
sign-off takes the mean of early and late arrival and reads 526 against 465.5 ps
for ``lane_group[0]``). A late clock at the head flop also turns the short path
from ``scan_in`` into a hold miss.

Stitching (``flow/scripts/stitch.py``) now puts half of a chain's flops on the
free tree at its head and half at its tail, and runs each chain in the direction
that puts its head near its ``scan_in`` pin. Nine of the twelve chains start and
end on the free tree. Chains 1, 2 and 7 lie in the lane channels, where every flop
is gated, so their ends stay on gated branches.

For those, an ECO step moved each port register whose clock came more than 30 ps
from its clock's mean onto a net of its own branch (same clock gate, through
buffers only) that is clocked nearer the mean, within 80 um. On the earlier ECO's
views all three moved, and the spread fell from 471.9 to 563.9 ps to 471.9 to
512.5 ps. The step needs the moved clock pins routed again, so it left the flow
with the routed hold repair (below).

Slew and capacitance
--------------------

Repair at placement keeps 20% of slew and capacitance in hand for the detoured
nets. On the routed design, ``repair_design`` cannot read the extracted
parasitics. It stops on a net whose stored guides miss a pin, before any change::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9646/Y'
    and net 'net9646' at grid (47595, 62415): found route to 2 pins, expected 3

On Steiner estimates it ran, and found 223 slew and 12 capacitance misses with no
margin (627 and 13 with 15%), which it repaired with 26 buffers and 158 resized
cells. Those need new wires, so design-rule repair left the routed ECO with the
rest (below).

Routed ECO that keeps the untouched wires
-----------------------------------------

The ECO of ``routed_design`` routed every net again and took 2 h 35 min. Two
things had made the kept-wire route fail then. Extraction re-encodes the wires of
the database that it reads, so the ECO now reads a SPEF from a session of its own
(``flow/eco_extract.tcl``). Repair drops the wires of every net it edits, and the
router's first three passes route only the nets without wires. Trials on the
routed database of ``routed_design``, eight threads:

==  =====================================================  ==================================================
#   ECO as run                                             Route
==  =====================================================  ==================================================
1   three port registers moved; 294 slew buffers, 213      15,667 violations after the first pass (12 min)
    resized and 739 hold buffers at 12 ps of margin;       and 2,436 after the second; the third stopped on
    2,461 nets without wires                               ``DRT-1231 Pin u_bank_seq.lane_read_user\[36\]
                                                           $_DFF_P_/SI does not have access point``, a net
                                                           that the ECO had not touched
2   the same moves, 26 slew and 46 hold buffers (5 ps      15,719 and 1,082 violations; the third pass
    of margin); 471 changed nets and the 6,118 nets of     stopped on ``DRT-1231`` at ``u_bitonic_sort16.
    cells within 1 um of a changed cell without wires;     batch_slots\[125\]$_DFF_P_/SE``; the route
    after a DRT-1231 the neighbourhood widens and the      started again with 7,823 more nets (3 um) and
    route runs again                                       had 10,613 violations at 60% of its first pass
                                                           when it was stopped
3   threshold-voltage swaps only (as committed)            no route needed: 192 swaps, setup -54.3 to
                                                           +10.1 ps, 11 min
==  =====================================================  ==================================================

Before trial 2 the timing of the planned changes was good: setup +10.1 ps, hold
+7.3 ps at SS and +5.0 ps at FF, on the extracted parasitics of the unchanged
nets. We read the two stops as the kept wires taking every access point of a pin
on a net that the router had to route again beside the changes, which happens
once the changes reach crowded rows. So the ECO keeps to swaps, and hold, port
skew and design rules must close before the route.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ``1661b78`` with an
empty build folder, eight threads for routing and four for the other stages. The
ECO script changed twice while the run was in its early stages, and the clone
was moved to ``e7d0e03`` before make reached the ECO. The two commits differ only
in ``flow/route_eco.tcl``, ``flow/port_registers.tcl`` and the ECO settings of
``flow/backend.mk``, which the running make had already read and which the new
script no longer uses, so every stage ran as ``e7d0e03`` would run it. Stage times
(``make backend_times``, seconds)::

    1_synth 146   2_1_floorplan 7   2_2_pdn 113   2_3_scan 3   3_1_global_place 299
    3_2_clone 4   3_3_stitch 9   3_4_place 49   4_1_cts 365   4_2_repair 2544
    5_1_global_route 871   5_2_route 2855   5_3_extract 82   5_3_eco 277
    6_1_final 308   6_2_shift_report 204   6_3_gds 37

The flow to GDS took 2 h 16 min and the whole ``make signoff`` 3 h 18 min
(11,892 s), sign-off and the project's own checks included. Repair at the
larger margin is now the second longest stage.

======================================  ====================  ====================
Setup, core_clk at SS                   routed_design         release run
======================================  ====================  ====================
after repair, placement parasitics      +10.5 ps              +58.8 ps
global route                            -50.3 ps (244 ends)   -17.5 ps (10 ends)
detailed route, extracted               -54.3 ps (134 ends)   -67.1 ps (32 ends)
after the ECO's swaps                   not in the chain      +10.3 ps (36 swaps)
sign-off, SS / TT / FF                  -54.3 / +186 / +264   +10.3 / +232 / +278
======================================  ====================  ====================

The margin moved global route by 33 ps, but detailed routing took 50 ps more
from there, against 4 ps in the last run. M7 carries less wire than before
(26,812 um against 34,402); we have not yet traced the key nets' layers. The
ECO's swaps closed the rest. fab_clk has +151.8 ps.

Detailed route converged in five passes (18,202, 3,066, 2,446, 162 and 0
violations), 678,512 um of wire. Global route had no overflow after ten extra
passes.

Sign-off::

    SIGNOFF FAIL uls_rank (not signed off): 21 passed; failed: routing, lvs,
    parasitics, slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

* routing, lvs and parasitics: ``99 of 79126 signal nets open``, for example
  ``_017625_ (place10244/A on M1 ... does not reach place10250/A)``. These are the
  nets of the 36 swapped cells. The ECO made its swaps in a session with the
  global router's incremental mode on, and the router's callbacks dropped the
  wires of every net on a swapped cell. The flow now writes the swaps as a list
  and makes them in a plain OpenDB session on the routed database
  (``flow/scripts/apply_swaps.py``), which stops unless every net keeps its wire.
  The same 36 swaps made that way on the release run's routed database, with the
  committed final stage and GDS recipe in a side folder and ``signoff run --only
  routing,lvs,parasitics,slack`` on a copy of the configuration that names those
  views, gave routing, lvs and parasitics PASS. Slack then showed one more miss
  that the open nets had hidden: setup -4.1 ps at SS from ``s_grant_last`` to
  ``u_grant_update.grant_ready``. No whole run has read the fixed flow yet.
* slack: hold misses by 1.0 ps at SS and 1.3 ps at FF, ``u_grant_update.
  back_queue[238]`` to ``pass_queue_data[171]/SI`` and two more ends in the update
  pass, register to register, where the capture clock comes about 50 ps after the
  launch clock. Repair left +0.8 ps at FF (its 10 ps margin was not reached
  there), global route +0.5 ps, and routing took the rest. The scan inputs, the
  last run's misses, now hold.
* clocks: port skew 116.4 ps at SS (85.4 TT, 66.9 FF) against 58.8 ps, on
  ``u_bitonic_sort16.sort_stage2_last``, the head of chain 5. It is on the free
  tree, but on one of its latest leaves (577 ps against a mean of 460). A free
  tree flop is not enough: the chain ends must sit on leaves near the mean.
* electrical: 1,169 slew pins at SS (502 TT, 308 FF), worst 644 ps on
  ``_072607_/A2``, and 11 capacitance pins, worst 35.3 fF, against 1,285 and 12
  in the last run with no margin at placement. They are nets that detour after
  placement, and the routed repair that would fix them needs new wires.

Everything else passed, setup in both modes at every corner among it: bench,
coverage (99.77% of lines, 99.79% of branches), mutants (93.3%, control 100%),
gate simulation (24 of 24), equivalence, rtl, structure, crossings, placement,
macros, grid, corners, power (50.4 mW), IR drop (1.79%, 12.6 mV), drc (no marker
outside the stock rules, 64 of 320 windows), sdc, constrained, exceptions and the
sweep overhead goal (21 cycles).

The project's own checks (``make routed-checks``) on the same views: utilization
57.50%, SLVT 1.95% of 78,207 cells, stage report PASS (1,006 to 1,059 ps against
647 ps), fanout report PASS (24 loads at most), reset simulation 3 of 3 and scan
shift 12 of 12 chains. The port-register skew report failed at every corner,
with 127.5 ps at SS (93.1 TT, 72.6 FF) on ``sort_stage2_last``, against
sign-off's 116.4 ps. It takes the mean of early and late arrival, as sign-off
does, but its mean was that of the 187 port registers (449.2 ps), where sign-off
counts from the mean of all the clock's registers (460.3 ps), the reference of
the port budgets. The report now uses that mean too; on the same views it gives
116.4 ps at SS, equal to sign-off. Its header line still said late arrival and
is corrected. ``make signoff`` therefore
ended with an error, as it must.

Second round: fixes before the route
------------------------------------

The closure run left hold, port skew, slew and capacitance open, and the ECO
could not add cells. Each fix below was tried on that run's own databases
(``4_1_cts``'s input, ``4_2_repair`` and ``5_2_route``), at SS with the stage's
own parasitics, before it went into the flow.

**Port skew: nested leaves.** The two late port registers sat on leaf nets
below other leaf nets (repair buffers that the tree builder hangs below a leaf
buffer). Balancing decided leaf by leaf. A lower leaf that came first took its
delay in the same round as the leaf above it, and the upper leaf's delay, sized
from its own early sinks, pushed every leaf below it past the target. The
chains of the late registers show it: ``clkbuf_leaf_6_core_clk_regs`` had three
delay buffers of its own under five of its parent's. ``flow/cts.tcl`` now finds
all deficits of a round first. A leaf's tap takes the smallest deficit among its
own sinks and the leaves below it, and its own sinks take the rest behind a
buffer of their own. Trials on the closure run's placed database (placement
parasitics, SS, mean of early and late arrival):

=================================  ===================  =========================
Balancing                          core_clk sinks       core_clk port registers
=================================  ===================  =========================
closure run                        445.0 to 575.4 ps    446.6 to 575.3 ps
deficits found first               up to 531.5 ps       up to 520.7 ps
smallest deficit below the tap     379.2 to 503.6 ps    446.6 to 474.4 ps
own sinks take the rest            445.0 to 503.6 ps    446.6 to 474.4 ps (mean
(committed)                                             449.9, +24.5 ps at most)
=================================  ===================  =========================

The latest sinks left (503.6 ps) are lane registers behind a clock gate, at the
end of three repair buffers in series, and none is a port register.

**Slew and capacitance: repair on global-route parasitics.** Placement
parasitics showed no design-rule miss after repair, and global-route parasitics
showed 805 lines on the same database (799 slew and 6 capacitance pins). The
global-route stage now repairs design rules on its own parasitics, then
legalizes and routes the changed nets incrementally. Trials from the closure
run's ``4_2_repair``:

======================================  =============  ======================  ===========
Global-route stage                      Slew and cap   Setup SS                Hold SS / FF
======================================  =============  ======================  ===========
global route only (closure run)         805 lines      -17.5 ps (10 ends)      +12.6 / +0.5
repair, legalization free               74 lines       -30.1 ps (28 ends)      -40.9 / -52.6
repair, unchanged cells locked          0 (one round)  -17.5 ps (9 ends)       +12.6 / -12.9
======================================  =============  ======================  ===========

The repair resized 173 cells and put 800 buffers on 464 nets. Free
legalization moved 117 clock buffers and 236 hold buffers to make room, and the
incremental route then routed their nets again, which moved the clock
arrivals. With every unchanged cell locked, only the new and resized cells
move. The new buffers still make the data on those nets earlier, so hold at FF
fell to -12.9 ps on 46 endpoints. Hold repair on the same parasitics, at a margin
of 15 ps, now follows in the same stage. The hold margin after the tree rises
from 10 to 20 ps, since routing took 11 ps of the last run's.

**Routed ECO: hold by slower threshold voltages.** The ECO stays in place
(no cell added, moved or resized). Setup now aims at +25 ps, since the ECO's
+10.1 ps became -4.3 ps in sign-off on ``s_grant_last``; on the closure run's
routed database that took 104 swaps and reached +25.4 ps. For hold, each
endpoint under +3 ps gives the cell on its path with the most setup slack (at
least 40 ps) the next slower threshold voltage. Trials, same database:

* The first version crashed in ``sta::Path::minMax``: a property query freed the
  path ends that it was still reading. Path ends are now copied before any query.
* The second swapped 215 cells, 75 of them clock buffers, since the path's pins
  include the clock network; hold passed there, but by moving clock arrivals.
  Pins on the clock network are now left out.
* The third (committed) swapped 16 data cells. Hold at FF went from 4 failing
  endpoints to 1, and the one left, ``pass_queue_data[171]/SI`` at -1.0 ps, has
  only RVT hold buffers on its path. The report lists each endpoint that has
  no cell to slow down.

Next
----

The second release run (``release.rst``) carried the second round of fixes. It
closed setup, hold, port skew, capacitance, routing and LVS, and left 31 slew
pins at SS, which that record follows.
