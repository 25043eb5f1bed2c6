Release 1.3 build
=================

Release 1.3 is the next base-layer implementation: ECO 1 folded into the RTL,
68 clusters of spare cells, and release 1.1's outline, pins, clocks and modes.
One flow ran in this checkout from ``4d070e9`` on, four threads a stage and
eight for routing. Later commits changed only the slew stage's route procedure
(``flow/route_procs.tcl``, ``flow/route_slew.tcl``) and the records, so every
stage up to ``5_4_swap`` is that of ``4d070e9``. The flow stops in the slew
stage's first round, where the detailed route of the new buffers' nets leaves 45
shorts on M6. Release 1.3 has no routed database yet and is not signed off.

Synthesis and floorplan
-----------------------

The folded RTL synthesizes to 67,063 cells and 7,922 um2 against release 1.1's
68,033 and 8,019 um2 (``build/flow/reports/synth_units.txt``). The floorplan's
sizing rule then gives a core of 193.752 x 149.040 um and a die of 30,376 um2,
outside the locked outline goal (30,590 to 30,592 um2). ``CORE_SIZE`` now sets
release 1.1's core, 194.454 x 149.580 um, and the floorplan report gives the
computed size beside it::

    cell area with scan flops      8563.8 um2 (8198 flops)
    core                       194.454 x 149.580 um
    core sized from the cells  193.752 x 149.040 um
    die                        198.774 x 153.900 um
    utilization                     53.59 %

Spare cells
-----------

The first spare stage put 60 clusters on the lane channels, above the user-bank
pairs and over the north band, and two or three repeaters in each bus fence. Its
placed database failed the spare record at once::

    worst distance from a logic cell to a complete cluster: 49.32 um (_064430_ at 3.02, 43.34 um)
    FAIL  _064430_ at (3.02, 43.34) um lies 49.32 um from the nearest complete cluster (limit 20)

The bus columns hold about 2,000 lane and repair cells outside the fence groups
(the detailed placer puts them there, and release 1.1's final database has them
too), so each fence now holds a column of four full clusters as its members. The
same run showed that ``global_connect`` skips a dont_touch cell (ODB-0383): the
stage now connects the supplies first and sets dont_touch after.

=======================================  ====================  ====================
Spare record                             Placed (``3_4``)      Routed (``5_3_eco``)
=======================================  ====================  ====================
complete clusters                        68 of 68              68 of 68
spare cells, tie cells                   1,496, 68             1,496, 68
logic cells                              69,409                75,152
worst distance to a complete cluster     17.85 um              17.85 um
widest cluster                           2.95 um               3.02 um
=======================================  ====================  ====================

``make spare-record-probe`` failed the record on a damaged copy (a gate removed,
an output and a flop's D on a neighbour's tie net) and on a 15 um limit.

Checks before routing
---------------------

=====================================================  ======================================
Check                                                  Result
=====================================================  ======================================
``signoff run --only lock,design,bench,coverage,``     PASS: bench 16 of 16, lines 99.77%,
``mutants,faults``                                     branches 99.79%, mutants 93.3%
                                                       (control 100%), ``no_rate_term`` caught
``signoff run --only equiv,structure,crossings,size``  PASS, with a copy of the configuration
on the placed database                                 whose ``odb`` names ``3_4_place.odb``
``make placed-check``, ``scan-sim``, ``early``         PASS; 12 of 12 chains shift, 8,298 flops
``make unit-test``                                     PASS on Verilator and Icarus
``.ci/run`` on a clean clone of ``32fcacb``            PASS, 748 s
=====================================================  ======================================

Flow
----

Stage times (seconds)::

    1_synth 57   2_1_floorplan 4   2_2_pdn 41   2_3_scan 2   3_1_global_place 184
    3_2_clone 3   3_2_spares 2   3_3_stitch 4   3_4_place 28   3_5_report 41
    4_1_cts 190   4_2_repair 1126   5_1_global_route 1210   5_2_route 1472
    5_3_eco 186   5_3_extract 38   5_4_swap 4

Timing at SS in the flow's own reports, against release 1.1's run:

=======================================  ============  ============
Point                                    Release 1.1   Release 1.3
=======================================  ============  ============
placement, ideal clocks                  not recorded  -11.8 ps
after the tree                           -54.2 ps      -76.8 ps
after repair                             +74.2 ps      +71.6 ps
after global route and its repair        -29.2 ps      -13.0 ps
routed, before the swaps                 not recorded  -21.4 ps
after the threshold-voltage swaps        +35.0 ps      +35.0 ps
=======================================  ============  ============

Detailed route converged in seven passes (18,288, 3,038, 2,268, 113, 15, 1, 0).
The swaps left six slew pins over 313.6 ps, three of them bus stages
(``u_tbus_pipe.tbus_out[360]``, ``[508]`` and ``[375]`` at 347.6 to 361.1 ps),
and one hold endpoint at -12.8 ps at FF, all for the slew stage.

Slew stage
----------

The first round buffers five nets with ten cells and routes the 15 changed nets
among the kept wires.

1. The route stopped with DRT-1231 on a pin of a net beside the change::

       [ERROR DRT-1231] Pin g_lane\[0\].u_metric_lane.sweep_weights\[36\]$_DFF_P_/SE does not have access point
       Error: route_slew.tcl, 162 5_5_slew_1 route attempt 1: DRT-1231

   The error that ``detailed_route`` raises says only ``DRT-1231``, and the pin
   is in the log line alone, so the retry of release 1.1's slew stage and of the
   ECO scripts could never have found it. ``flow/route_procs.tcl`` now tees the
   router's output and takes the pin from there. The next run's retry took
   ``net12338`` (a ``scan_en`` branch) off and routed again.

2. That route ended with 45 shorts, 44 on M6 and one on M2, unchanged for 60
   passes. Each of the new nets runs along one M6 track with one kept net over
   the SRAM band and the lane channels: ``net11870`` (``place11870`` to the new
   ``wire17762``) with ``g_bank[0].u_user_bank.read_data[12]`` at y = 58.13 um
   from x = 67.6 to 87.8 um, ``net17761`` with ``net11558`` at y = 58.82 um from
   x = 147.6 to 179.5 um, and four more such pairs. The markers stand every 4 um,
   one for each global-route cell.

3. Three more runs each changed one thing, and none cleared the shorts:

   =====================================================  =====================
   Change                                                 Violations left
   =====================================================  =====================
   the nets of the shorts given new guides and routed     45, the same places
   every signal wire removed, the design routed again     45, the same places
   on its guides (25 minutes)
   M6 global-route adjustment 0.5 in the stage            50
   =====================================================  =====================

   The first two are taken out of the flow again. The whole-design route shows
   that the guides decide it. The new buffers stand in the lane channels
   (``wire17758``, ``wire17760`` and ``wire17762`` at x = 118.3 um) and above
   the user banks of lanes 2 and 3 (x = 143 to 147 um), so each new net must
   cross a queue bank on M6, the only horizontal layer over the SRAMs. That
   band's M6 tracks carry the 528 bus bits at a pitch of two tracks besides the
   straps.

A split of long nets before detailed routing
--------------------------------------------

``GRT_MAX_WIRE_LENGTH`` (``flow/global_route.tcl``, off by default) passes a
maximum wire length to the global-route stage's design-rule rounds, so that
such nets get their buffers while every net is still routed together. A trial
at 80 um from the repair stage's database, in a build folder of its own, stopped
in the first round's incremental global route::

    [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
    [ERROR GRT-0183] Net net11844: heap underflow during 3D maze routing.

This is the global router's fault listed under Open items in the README (a
repair buffer over an SRAM before legalization). A trial at 100 um, started
after it, passed the first round's incremental global route and left 25 slew
pins for the second (1,072 before the first, as in the flow's own run). It was
still in the second round when the session ended, so whether its detailed route
and slew stage come out clean is not known.

What was not run
----------------

No run got past ``5_5_slew_1``: no final database, GDS, hand-off views,
sign-off on a routed database, routed checks or ``--release``. The spare record
was read on ``5_3_eco.odb``, the routed database after the swaps. A slew-stage
trial with ``ECO_BUFFER_MAX_WIRE_LENGTH=100`` made the same ten cells and was
stopped before its route ended. The way forward is to keep the slew stage's new
nets off full M6 rows over the SRAM band. Two ways are open: mend the bus
stages' slew before detailed routing, where global and detailed route see them
with every other net, or put the stage's buffers where their nets need not cross
a queue bank.
