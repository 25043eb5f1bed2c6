Hold repair 1.1
===============

Release 1.0 repaired hold after the tree with BUFx2 cells and a 20 ps margin at
SS and FF, and inserted 11,264 of them (821 um2, 8.1% of the cell area). The
baseline (``baseline_1_0.rst``) shows that FF sets the count and that 4,226
buffers, 3,831 of them on scan shift paths, stand behind slack that was already
between 10 and 20 ps after the tree. A same-leaf shift path (QN straight to the
next flop's SI) has about 15 to 20 ps of hold slack at FF with the 8 ps hold
uncertainty, so the upper half of the margin asks for a buffer on most of them.

Every trial below ran the repair stage at four threads from a tree database and
was judged with placement parasitics after the stage, and at global route where
one ran. The release 1.0 databases are a rebuild of ``c339685``. The 1.1 tree is
the ``flow/cts.tcl`` of ``clock_tree_1_1.rst``.

Cause
-----

Hold endpoints below a given slack after the tree, at FF with placement
parasitics, on release 1.0's tree (``4_1_cts.odb``)::

    slack below     0 ps    5 ps   10 ps   15 ps   20 ps
    scan SI          68     217     604   1,677   5,582
    flop D          814   1,055   1,235   1,476   1,672
    SRAM pins       536     629     683     703     708
    all           1,424   1,908   2,531   3,871   7,979

At SS the counts are 691 below 0 ps and 1,270 below 20 ps, almost all flop D
and SRAM pins. The delay of one cell at FF (10 ps input slew, 0.72 fF) against
its area, from the kit's RVT Liberty:

==============  ========  =========  =========  ==========
Cell            Area um2  FF ps      SS ps      FF ps/um2
==============  ========  =========  =========  ==========
BUFx2           0.0729    16.7       31.6       229
HB1xp67         0.0583    14.8       28.3       254
HB2xp67         0.0729    21.7       42.2       298
HB3xp67         0.0875    29.4       57.8       336
HB4xp67         0.1021    37.8       74.8       371
==============  ========  =========  =========  ==========

The repair picks the buffer with the most delay per area that is not dont_use,
so with the HB cells allowed it takes HB4xp67 everywhere. The flow keeps the HB
cells dont_use for every other repair.

Trials
------

============  ====  ==================  ===============  ======  ========  ========
Trial         Tree  Hold cells          Margin           Cells   Setup SS  Hold FF
============  ====  ==================  ===============  ======  ========  ========
release 1.0   1.0   11,264 BUFx2        20 ps            84,505  +54.6 ps  +12.3 ps
A             1.0   7,180 HB4           20 ps            80,422  +16.5 ps  +12.2 ps
B             1.0   2,462 HB4           10 ps            75,711  +32.5 ps  +4.1 ps
C             1.1   3,717 BUFx2         10 ps, 2 passes  76,141  +73.9 ps  +10.0 ps
integration   1.1   1,970 HB4           10 ps, 2 passes  74,394  +35.1 ps  +10.0 ps
D (the flow)  1.1   1,969 HB4, 1 BUFx2  10 ps, 2 passes  74,394  +71.8 ps  +10.0 ps
============  ====  ==================  ===============  ======  ========  ========

Cells are the standard cells after the repair stage, setup and hold the worst
slack of core_clk after it (placement parasitics, scan_en free).

The delay cells alone (A) cut the count by a third, since most endpoints need
one cell of either kind. The margin does most of the rest (B). The HB4xp67 cell
has 75 to 85 ps at SS, and where a hold endpoint also ends a long path it
takes setup slack that a BUFx2 would leave: setup after the repair fell from
+54.6 to +16.5 ps in A and to +32.5 ps in B.

Passing the setup margin (75 ps) to the hold repair as well (D) keeps the
delay cells off the endpoints where setup has no room for them. The repair then
fixed the same 2,032 endpoints with the same number of cells, and setup after
the stage was +71.8 ps, above release 1.0's +54.6 ps. A BUFx2 pass for what the
delay cells leave found nothing to do in D; it stays in the flow for a design
where it would.

Legalizing the new cells took 6 ps of the margin at FF (B ends at +4.1 ps
against its 10 ps margin), on a handful of endpoints. A second pass after the
first legalization found 1 to 4 endpoints and restores the margin (C and the
integration end at +10.0 ps).

Global route
------------

On trial B's database the global-route stage stopped in its first design-rule
round::

    [ERROR GRT-0183] Net net17302: heap underflow during 3D maze routing.

``net17302`` is a net that the repair made, from ``wire17302`` to
``wire17301``, and ``wire17301`` stood at (103.2, 75.6) um, inside
``g_bank[2].u_queue_bank.u_macro``, before legalization. The repair's own
incremental route runs before the new cells are legalized, and a pin inside the
macro's blockage has no path. The router version has this fault (a heap
underflow in the 3D maze stage). A full route in the same session after the
error stopped with ``GRT-0171`` (invalid grid position), so the stage cannot
recover from it in place.

Two ways round it were tried and were not kept:

* Nets whose pins span an SRAM left out of the design-rule rounds: 3,026 nets,
  and the rounds then fixed 7 of 1,030 violations. The worst were HB4xp67
  outputs at 600 to 840 ps on 40 um nets (``hold15835/Y`` 795.6 ps).
* The same nets, where over their limits, split first on Steiner estimates
  (50 um longest wire), which route nothing before legalization: 343 nets took
  364 cells, and 366 violations were left (median 351 ps), since their routes
  detour around the macros and the Steiner trees do not show it.

The delay cells that drove 20 to 40 um nets were left at their drivers by the
repair. The flow now moves every hold cell more than 5 um from the middle of its
loads to that middle before each legalization (251 cells on the integration
tree), so the long wire stays with the original driver.

Scan order
----------

The chains already follow the clock gates (``doc/plan.rst``, Scan). On release
1.0's final database, 5,273 shift links join two flops on the same leaf net and
took 0.69 hold buffers a link, 2,589 join two leaves of one gated branch (0.94),
and only 184 cross from one branch to another (1.27). The need lies on the
same-leaf links, which no order can remove, so the stitch was left as it is and
the margin and the cell were changed instead.

Clock routing
-------------

Release 1.0's margin was set by what routing took from hold (12.3 ps after the
repair, 1.2 ps at FF on the routed design before the ECO), which comes mostly
from the leaf clock nets: the global router gives the clock layers only to tree
nets without registers and routes every leaf net as a signal net, and this
router version has no mode that routes clock nets first. Trial B therefore
added a hold repair with a 5 ps margin to the global-route stage, on that
stage's parasitics, where the leaf nets have their routes. It never ran: the
stage stopped on GRT-0183 in the design-rule round before it (above). With
the design-rule round as in release 1.0 a second repair in that stage meets
the same fault, so the flow keeps hold repair after the tree, with its second
pass, and leaves what routing takes to the routed ECO's threshold-voltage swaps.
On trial B's global route the worst hold at FF went from +4.1 to +2.3 ps before
the design-rule round.

Routed
------

The trial build of the flow (``trial_1_1.rst``) routed trial D's repaired
database. Before the routed ECO, hold at FF was -6.9 ps on 16 endpoints, and the
threshold-voltage swaps left 9 of them below 0 ps, all in ``u_sweep_ctrl``::

    Hold endpoint with no cell to slow down: u_sweep_ctrl.lane_bias[3]$_DFF_P_/D (-5.4 ps)
    Hold endpoint with no cell to slow down: u_sweep_ctrl.lane_weights[59]$_DFF_P_/D (-3.7 ps)

Each is a configuration register (``u_cfg_regs.bias[3]``) through one RVT
inverter to a lane register, with the capture clock 41 ps later than the launch
clock at FF after routing, where the repair had seen them at 10 ps or more. The
slew stage now also takes such endpoints: delay cells on their nets, with every
other net dont_touch, up to the swaps' 3 ps margin, routed among the kept wires.
Its first round put 9 delay cells on the 9 nets, the detailed router finished
with 0 violations, and the second round's extraction found no endpoint below
0 ps. The final database of the trial has +0.6 ps at FF and +7.3 ps at SS.
