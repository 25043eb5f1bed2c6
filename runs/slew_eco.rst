Slew ECO
========

The release run (``release.rst``) ended with 31 slew pins over the 320 ps limit
at SS, 5 at TT and 3 at FF, on 20 nets. Global route had repaired every pin on
its own parasitics, and detailed routing then made these nets longer again.
This record covers the two ECO stages that now close them on the routed
design. Both ran on the release run's routed database and its extracted SPEF
(``5_2_route.odb``, ``5_2_route.spef``), in a side folder, with the committed
flow of the stages before. The stages before the ECO are unchanged, so a whole
run gives the same routed database.

Cause
-----

For each pin, the driver's own output slew and the far pin's slew were read
on the extracted parasitics, and the driver was tried one threshold voltage
faster. The routed length was read from the wires.

===============================================  ===================  ======  ==========  ===========  ==========
Far pin (worst of its net)                       Driver               Fanout  HPWL (um)   Routed (um)  Faster VT
===============================================  ===================  ======  ==========  ===========  ==========
``u_grant_update...estimate[7]/D``, 367.7 ps     INVx1, LVT           1       48.2        112.4        320.5 ps
``u_tbus_pipe.tbus_out[478]/D``, 350.3 ps        BUFx3, LVT           1       125.4       212.4        331.5 ps
``place12512/A``, 343.5 ps                       BUFx10, LVT (57 ps)  9       122.2       274.6        337.9 ps
``g_lane[2]...sweep_prb[6]/D``, 341.2 ps         BUFx6f, LVT (95 ps)  2       131.1       212.3        333.8 ps
``u_tbus_pipe.tbus_out[409]/D``, 337.0 ps        BUFx3, LVT           1       109.8       187.8        322.1 ps
``_070009_/C``, 322.7 ps                         BUFx5, LVT           9       107.1       177.3        313.5 ps
===============================================  ===================  ======  ==========  ===========  ==========

Fifteen of the 20 nets have a weak driver, and a faster threshold voltage
brings them under the limit without any change to the wires. The other five
are routed 1.6 to 2.3 times their half-perimeter. On them the slew comes from
the wire's resistance: a BUFx10 with 57 ps at its output still gives 338 ps at
the far pins. Only a buffer that splits the wire helps there.

Fix
---

``flow/route_eco.tcl`` now has a slew step after the setup swaps. Each driver
of a net with a pin over the limit steps to faster threshold voltages until
every load is within 2% of the limit (``ECO_SLEW_MARGIN``). The wires stay, so
the final extraction gives the same slews. The hold swaps that follow leave
these drivers alone, and a hold swap that would put a load over the target is
undone. The swaps fixed 23 of the 31 pins, and timing did not move: setup
+25.3 ps at SS and hold +3.2 / +4.2 ps at SS / FF, as before.

The new stage ``flow/route_slew.tcl`` (``5_5_slew``) takes the nets that are
still over. It makes every other net dont_touch and runs ``repair_design`` on
the extracted parasitics. Only the new and resized cells are legalized, their
nets lose their wires, and the detailed router routes them among the kept
wires. A pin left without access (``DRT-1231``) would cost its net's wires
too, and the route would run again (up to ``ECO_ROUTE_ATTEMPTS``). Neither
attempt below met one.

===  =============================================  ===================================  ======================
#    Buffer stage                                   Route (8 threads)                    Final, SS
===  =============================================  ===================================  ======================
1    slew margin 20%: 1 buffer and 1 resize on      0 violations after the first         6 pins over, worst
     5 nets, 4 nets changed                         pass; stage 1,415 s                  337.9 ps (3 nets)
2    slew margin 20% and a maximum wire length of   264, 5, 3 and 0 violations in four   0 pins over
     50 um: 9 buffers and 1 resize on 5 nets,       passes; stage 1,442 s
     15 nets changed
===  =============================================  ===================================  ======================

Repair buffers a net by its Steiner tree, which for these nets is about half
the routed length, so in attempt 1 three nets looked fine to it and kept their
wires. ``RSZ-0037 Found 4 long wires`` in attempt 2 shows the maximum wire
length at work.

Result
------

Flow's final report of attempt 2, func mode, extracted parasitics:

==========================  =================  =================
                            Release run        Slew ECO
==========================  =================  =================
Slew pins over, SS          31                 0
core_clk setup, SS          +20.3 ps           +20.3 ps
core_clk hold, SS / FF      +12.7 / +4.2 ps    +12.6 / +4.1 ps
fab_clk setup, SS           +158.1 ps          +158.2 ps
Cells                       85,304             85,313
==========================  =================  =================

``signoff run signoff/uls_rank.toml -j 8`` on this build (43 min) passed 28
checks. Electrical failed on one item only, the pending row for slew::

    FAIL  electrical   13 of 14 items passed, 711 s
            fail pending/slew/*: nothing fails under the pending row uls_rank:electrical:slew/*: remove the row
    SIGNOFF FAIL uls_rank (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults

Its slew items read 0 pins over at each corner, worst 319.5 ps at SS
(``_072832_/B2``), 302.9 ps at TT and 300.8 ps at FF. Setup is +20.2 ps at SS
and hold +4.1 ps at FF in both modes. ``[[rebuilt]]`` compared the release
run's views with this build's and passed (the LEF is equal, the Liberty areas
differ by 0.004%), and ``record`` passed against ``signoff.csv``. The lock check
was not applicable in the side folder. The views of this build are now the
released ones, and the row is gone from ``signoff/pending``.

Whole run of the previous commit
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ``72c9bf4``,
the commit before the slew stages, with an empty build folder, and took 4 h 1 min
(14,450 s). It rebuilt the release run byte for byte: the synthesis netlist, the
placement, tree, repair, global-route, routed, swapped and final databases, the
final netlist, the abstract and both timing models, with the same nine router
passes. The routed design's SPEF differs only in its ``*DATE`` line. Sign-off
ended::

    SIGNOFF OPEN uls_rank (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The open item was the pending slew row (the same 31 pins at SS), and
``[[rebuilt]]`` passed, the first whole run to compare released views. The own
checks passed. So the slew_eco build is what a whole run of the slew stages
gives, but a whole ``make signoff`` from a clean clone has not yet run with them.

The slew list is read from OpenSTA's own check, and a line that it cannot read
stops the stage. Given a report line without its ``(VIOLATED)`` mark, in a Tcl
session with a stand-in for the report command, it stopped with ``unparsed line
of the slew check``. The stage's other guards (a net left dont_touch after
repair, a retry after ``DRT-1231``) have not been seen to act.

The release 1.0 run (``release_1_0.rst``) has since run ``make signoff`` from a
clean clone with the slew stages and repeated this build byte for byte.
