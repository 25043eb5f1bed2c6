Global route of the repaired database
=====================================

The repaired database of ``clock_tree`` was rebuilt from ``f4c623e`` (every figure
of that record came out the same) and routed globally on M2 to M7. Routing found
space everywhere, but timing on the global-route parasitics was far from met, so
detailed routing was not started. This record gives the causes and the changes
that brought the routed estimate to -50.3 ps setup and -7.8 ps hold.

First global route
------------------

``flow/global_route.tcl`` as committed in ``f4c623e`` (pin access, layer
adjustments of 0.3 on M2 and M3, 10% of the nets marked critical). The router
needed 13 extra rounds to clear its overflow and ended with none::

    Total          3963934       1207139           30.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 829135 um

=============  ==========  ==================  ==================
Corner         Check       core_clk            fab_clk
=============  ==========  ==================  ==================
SS             setup       -306.4 ps (660)     +113.1 ps
SS             hold        -147.2 ps (797)     +27.7 ps
FF             hold        -142.7 ps (1287)    +0.8 ps
=============  ==========  ==================  ==================

Counts of failing endpoints are in parentheses. The setup repair that follows in
the same stage had not finished its first pass after 30 minutes, and the stage was
stopped. Without the critical-net option and without pin access (the stage now
runs that way) the figures were about the same: -289.7 ps setup and -131.0 /
-120.1 ps hold.

Causes
------

Most long nets detour. Guides of nets with a bounding box over 10 um are 1.02
times the box at the median and 1.9 times at the 90th percentile, and 1.17 and
1.72 times for clock nets. The detours gather between x = 80 and 120 um below
y = 100 um, where the queue banks 1 and 2 stand back to back (33.4 um of M1 to M4
blockage) between the lane channels of lanes 1 and 2.

* Data. With ideal clocks, the placed database goes from +21.7 ps with placement
  parasitics to -176.9 ps with global-route parasitics. On the worst path (lane 1
  key to the sorter's slot register) an ``INVx1`` drives 10.9 fF at placement and
  26.1 fF after global route, with 340 ps of slew.
* Clock. The router gives the clock layers (M4 to M7) only to tree nets without
  registers. Leaf nets take the signal layers and detour like data: the leaf net
  ``clknet_leaf_15_u_grant_update.front_clk`` spans 51 um and was given about
  190 um, mostly on M2 and M3. The worst hold path has its capture flop
  226 ps (FF) later than its launch flop, and setup skew reached 380 ps.
* Hold buffers. Repair after the tree added 8,904 hold buffers, 4,840 of them on
  scan-in pins. The chains were stitched by location, so successive flops often
  sat on different clock gates, whose branches the tree balances only to about
  10 ps.

What was tried
--------------

Each trial was judged at global route. Placement trials were routed with ideal
clocks, tree trials after their own repair.

=========================================  ==========  ================  ==========  =========
Trial                                      Extra       core_clk setup    Hold SS /   Cells
                                           rounds      at global route   FF (ps)     after
                                                                                     repair
=========================================  ==========  ================  ==========  =========
placement, density 0.60 (as committed)     12          -176.9 (ideal)    -           70,263
placement, density 0.50                    12          -194.5 (ideal)    -           -
placement, repair_design -max_wire_length  over 27     -58.4 placed,     -           -
30 um                                                  stopped
scan chains ordered by clock gate          11          -258.6            -88.1 /     79,433
                                                                         -85.6
chains by clock gate and tree clusters     12          -245.1            -155.1 /    77,799
of 25 and 60 um                                                          -147.1
the same, resistance-aware routing         12          -50.3             -7.8 /      77,799
(``make groute``)                                                        +0.2
=========================================  ==========  ================  ==========  =========

Ordering each chain by clock gate cut the failing hold endpoints after the tree
from 2,552 to 1,005 (FF), the repaired cell count by 3,378 and the repair time from
2,655 to 842 s, and it cut the hold misses at global route by a third. Lower
density lost 18 ps at global route, and wire-length buffering lost 80 ps at
placement and left the router still clearing overflow after 27 rounds, so both
were dropped.

The new chain order moves the scan nets and so the detailed placement: the placed
database now reads -12.8 ps with ideal clocks (4 endpoints, from +21.7 ps), which
repair after the tree takes back. With both changes the block is 5,012 cells smaller after repair than at first, the
repair took 471 s, and setup at global route is 61 ps better. The worst hold path is
now on a small gated tree (``u_grant_update.g_write[1]``), whose tree nets drive no
register, route on M4 and up, and still detour: a buffer there drives 45 fF at FF and
the next one sees 117 ps of wire delay. The hold misses shrank in number and total
(710 endpoints and -22,811 ps at FF, from 1,287 and -45,291 ps) but not at the worst.
Setup still loses about 200 ps on long lane-to-sorter nets.

The router's resistance-aware layer assignment then put the long nets and the tree
nets on the upper layers, where M4 to M7 have about half the resistance of M2 and
M3. On the same database the routed estimate improved to -50.3 ps setup (244
endpoints, TNS -4,188.6 ps), -7.8 ps hold at SS (one endpoint) and +0.2 ps at FF,
with 799,433 um of wire and 29.60% of the resources used::

    slow   setup  core_clk       -50.3     -4188.6      244
    slow   hold   core_clk        -7.8        -7.8        1
    fast   hold   core_clk         0.2         0.0        0

The stage then repairs design rules (384 buffers on 233 slew misses) and hold
(271 buffers, 10 ps margin) and routes the changed nets again. After that the
estimate reads -70.4 ps setup (239 endpoints), -8.6 ps hold at SS and -19.2 ps at FF
(59 endpoints). The incremental route seems to lose part of the resistance-aware
assignment, since hold repair had closed every endpoint before it. The stage took
1,357 s on four threads.

Changes
-------

* ``flow/scripts/stitch.py``: within a chain, the flops of one clock gate follow
  each other.
* ``flow/cts.tcl``: leaf clusters of at most 16 sinks within 25 um, and clock-gate
  clusters of 4 within 60 um (the builder had chosen 50 um leaves and 176 um gate
  clusters), so that leaf nets stay short where they detour.
* ``flow/global_route.tcl``: resistance-aware routing, no pin access (the
  detailed router runs its own) and no critical nets. The database and the worst
  paths are written before repair, and setup repair is left out of this stage,
  because on the first estimate it made no progress in 30 minutes.

Next
----

Timing at global route is now near the target, so the next run goes on to detailed
routing, and the remaining setup misses (lane to sorter) are repaired on the routed
database. The crowding in the lane channels stays, and the router still detours
there.

A first start of detailed routing stopped at once with ``[ERROR DRT-0509]
-bottom_routing_layer is deprecated``, so ``flow/detail_route.tcl`` bounds the layers
with ``set_routing_layers`` again.

Not done
--------

Detailed routing, fill, GDS and the full sign-off run did not start. The hand-off
views, the routed checks and ``make signoff`` therefore have run only on earlier
databases (see the README).
