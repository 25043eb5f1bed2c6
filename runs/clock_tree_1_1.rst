Clock trees 1.1
===============

In release 1.0 core_clk reached its 7,174 flops 445 to 504 ps after the port at
SS, close to half the 1,176 ps period, and fab_clk reached the two bus fences
307 to 326 ps after its port. Balancing added 1,106 BUFx2 delay buffers and the
tree builder left 411 dummy loads. With 5% OCV on every cell and net, that much
uncommon clock path costs setup and hold on every path, and hold repair after
the tree inserted 11,264 hold buffers. This record follows the tree from the
release 1.0 databases (``c339685``) to the ``flow/cts.tcl`` committed with it.
Every trial ran the CTS stage alone from the release 1.0 placed database at four
threads. Figures are at SS with placement parasitics unless a line says
otherwise.

Cause
-----

Trial 0 ran the release script with balancing off (``CTS_BALANCE_QUANTILE=0``),
which gives the tree as built::

    core_clk    7174 sinks  min  324.3  p5  347.8  mean  399.9  p95  454.1  max  506.4 ps
    bus_stage1   528 sinks  min  266.5  p5  276.4  mean  289.1  p95  307.6  max  308.6 ps
    bus_stage2   528 sinks  min  282.3  p5  282.9  mean  300.7  p95  315.7  max  316.3 ps

Balancing delays every leaf to the p95 of this spread, so the release
insertion is the p95 of the built tree. A walk of the tree through every cell
(arrival at each input and output, mean of early and late) showed four causes.

The root. The SDC drives each clock port through a BUFx2, and the builder's
first buffer sits in the middle of the sinks, 60 um from the core_clk port and
120 um from the fab_clk port. The 40 um long-wire repair split the core_clk
wire with a BUFx4f and a BUFx3, so the first tree buffer saw the edge at 71 ps.
Left unsplit (trial 1, repair at 150 um), the fab_clk port wire alone took 88 ps.

The builder's own latency balancing. The builder treats the 84 clock gates as
macro sinks with an insertion delay and balances them against the 225 free
registers with BUFx8 chains (34 ``delaybuf`` cells, not counted by the release
report). The free registers sat behind seven of them in series, 206 ps at the
root of their tree, and the small gates behind up to four. The chains aimed
40 to 80 ps past the large gated trees (trial 6), so the balancing that
followed had to lift those trees instead. Dropping the builder's balancing
(``-no_insertion_delay``, trial 3) put the gates into the register tree and
took 1,372 delay buffers. Trials 6 and 8, one with ``-delay_buffer_derate 0``
and one with ``-balance_levels``, gave identical trees with the same 28 builder
delay buffers.

The long-wire repair on the upper tree. At 40 um it put 158 buffers on 89 nets,
122 of them BUFx3 to BUFx6f at 25 to 30 ps each, up to five stages on some
branches from the root to a gate and none on others. Together with the
builder's chains, the gates saw the clock between 200 and 367 ps.

The large gated trees. The five grant_update gates drive 318 to 544 flops each,
over a half-perimeter of 167 to 196 um, and the four lane capture gates 167
each. Below an ICGx1 and its root BUFx8 they take four to seven stages, 95 to
205 ps, against 50 to 77 ps for most of the 73 gates of 8 to 96 flops. These
set the floor. Most small gates sit within 10 um of the centroid of their
flops. The gates 25 to 58 um away drive flops spread over 115 to 209 um, where
moving the gate would shorten the tree little, so it was not tried.

Levels on the way to the earliest gate (``u_back_gate``) and to a free register,
in trial 0 and in trial 15, the committed tree before its gate step:

======================================  ===========================  ===========================
Stage                                   Trial 0 (release script)     Trial 15
======================================  ===========================  ===========================
Port wire to first tree buffer          2 repair buffers, 71.2 ps    BUFx16f at the port, 43.0 ps
Gate ``u_back_gate`` CLK                200.6 ps, 6 stages           198.2 ps, 4 stages
Its flops                               347 to 386 ps                361 to 377 ps
Free register ``clear_done`` CLK        324.3 ps, 7 delaybuf ahead   368.6 ps, 11 BUFx2 ahead
======================================  ===========================  ===========================

Fix
---

``flow/cts.tcl`` now:

* builds without dummy loads (``-dont_use_dummy_load``);
* takes the builder's ``delaybuf`` chains out, so that balancing delays each
  gate and leaf by what it lacks;
* puts a BUFx16f (``CTS_ROOT_BUFFER``) at each clock port;
* keeps the 40 um repair for leaf nets only, since the repair takes no list of
  nets. Its buffers on nets that drive no flop come out again, and a second
  pass at 80 um (``CTS_UPPER_WIRE_LENGTH``) buffers only the longer upper wires;
* takes out the BUFx8 that the builder puts behind each clock gate and makes
  the gate an ICGx4 (``CTS_GATE_CELL``), which drives its tree directly. That
  took 23 ps off the mean insertion, 136 delay buffers and 84 tree buffers
  (trial 17 against trial 15);
* leaves a leaf alone within 15 ps of the target (``CTS_BALANCE_TOLERANCE``,
  was 8). At 8 ps (trial 12) core_clk took 252 more delay buffers and its p5 to
  p95 spread was 19.4 ps against 17.7 ps at 15 ps (trial 13);
* counts every tree cell by kind and reports their area. The release report
  missed the builder's delay buffers and the repair buffers.

Trial 17 ran the committed code (its copy differs only in comments and one
report line). Without the gate step, the committed script run by ``make cts``
in the clone gave a report identical to trial 15. Trial 17's report::

    core_clk    7174 sinks  min  336.1  p5  340.3  mean  348.6  p95  357.2  max  406.4 ps
    bus_stage1   528 sinks  min  243.8  p5  244.3  mean  252.7  p95  260.7  max  261.1 ps
    bus_stage2   528 sinks  min  244.0  p5  244.4  mean  253.7  p95  258.8  max  259.0 ps

      builder's delay buffers taken out: 28
      repair buffers taken off the upper nets: 64
      core_clk target 354.0 ps, 822 delay buffers, 653 leaves
      fab_clk  target 258.5 ps, 48 delay buffers, 67 leaves
    Largest clock-pin slew: 50.5 ps
    Tree cell area, clock gates aside: 230.0 um2

In trial 15 the core_clk maximum (431 ps) was a single flop
(``g_lane[1].u_metric_lane.capture_user[9]``) placed 60 um from the rest of its
gated group, which the repair reaches through three buffers, and the next
latest flops were in the ``g_write[0]`` gated tree at 417 ps.

Results
-------

The hold and setup columns come from a session set up as
``flow/repair_timing.tcl`` sets it up (``flow/session.tcl``,
``flow/repair_sdc.tcl``, ``estimate_parasitics -placement``) on each
``4_1_cts.odb``, before any repair. Hold counts are endpoints below the slack
given. Skew is ``report_clock_skew`` at SS; on core_clk its worst setup pair is
a flop launching into a clock gate's enable.

====================================  ==============================  ==============================
Figure                                Release 1.0 (``c339685``)       Trial 17 (committed)
====================================  ==============================  ==============================
core_clk min / p5 / mean / p95 / max  445.0 / 447.3 / 454.2 / 463.6   336.1 / 340.3 / 348.6 / 357.2
                                      / 503.6 ps                      / 406.4 ps
bus_stage1 min / mean / max           310.4 / 316.4 / 324.0 ps        243.8 / 252.7 / 261.1 ps
bus_stage2 min / mean / max           307.0 / 314.4 / 325.5 ps        244.0 / 253.7 / 259.0 ps
SRAM clock pins                       447.8 to 463.6 ps               340.5 to 352.1 ps
Setup skew, core_clk / fab_clk        312.0 / 70.5 ps                 216.6 / 60.2 ps
Hold skew, core_clk / fab_clk         185.4 / -100.4 ps               -148.4 / -85.0 ps
Delay buffers                         1,106 BUFx2 + 34 BUFx8          870 BUFx2
Dummy loads                           411                             0
Repair buffers                        158                             103
Tree buffers (builder, SRAM, ports)   862                             780
Clock gates                           84 ICGx1                        84 ICGx4
All tree cells, gates aside           2,571, 348.9 um2                1,753, 230.0 um2
Largest clock-pin slew                50.6 ps                         50.5 ps
Hold worst, SS / FF                   -49.0 / -33.8 ps                -33.8 / -29.6 ps
Hold endpoints < 20 / 10 / 5 ps, SS   1,271 / 837 / 756               920 / 690 / 633
Hold endpoints < 20 / 10 / 5 ps, FF   7,981 / 2,531 / 1,908           7,598 / 2,033 / 1,503
Hold endpoints < 0 ps, SS / FF        691 / 1,425                     596 / 1,236
Setup WNS / TNS, SS                   -70.6 / -5,094.0 ps             -61.1 / -1,938.5 ps
Hold endpoints found by repair        7,964                           7,589
Hold buffers (``hold*``)              11,264                          9,984
After repair: setup SS, hold SS / FF  +54.6 / +26.6 / +12.3 ps        +62.6 / +34.9 / +12.4 ps
Repair stage time, four threads       4,643 s                         1,867 s
====================================  ==============================  ==============================

Insertion fell by 106 ps on core_clk and by 61 to 64 ps on fab_clk, and the
tree lost 32% of its cells and 34% of its area. The delay buffers fell by 24%
only: without the builder's chains each small gate and each free-register leaf
takes its own BUFx2 chain. Hold improved less than insertion. Of the 7,981 FF
endpoints below 20 ps in release 1.0, 5,584 are scan inputs (SI) on short
shift paths, and the tree alone does not lift those past the 20 ps repair
margin: 7,598 endpoints remain below it. Repair at the flow's 20 ps hold
margin (``make repair`` on trial 17's database, committed scripts) inserted
9,984 hold buffers, 11% fewer than release 1.0, and ended with the same FF
hold and 8 ps more setup. On trial 15's tree, made by ``make cts`` in the
clone, it inserted 10,189::

    [INFO RSZ-0046] Found 7589 endpoints with hold violations.
        final |       0 |    9984 |            0 |    +4.5% |  20.001 |   0.000 | u_bank_seq.tag_job$_SDFF_PP0_/SI
    [INFO RSZ-0032] Inserted 9984 hold buffers.

Trials
------

Each trial wrote its database and reports to a folder of its own.

=====  ====================================================  ==================================================
Trial  Change                                                Outcome
=====  ====================================================  ==================================================
0      release script, balancing off                         tree as built, above
1      release script, repair at 150 um, balancing off       p95 438.8 ps, clock-pin slew 131.5 ps
2      release script, repair at 70 um                       422 to 467 ps, 871 + 42 delay buffers
3      trial 2 with ``-no_insertion_delay``                  409 to 486 ps, 1,372 + 42 delay buffers
4      trial 2 with port buffers                             416 to 454 ps, 861 + 42 delay buffers
5      trial 4 without dummy loads, balancing off            p95 419.1 ps
6      trial 5 at 80 um, ``-delay_buffer_derate 0``          p95 397.9 ps, 28 builder delay buffers
7      trial 6 without the option, builder chains out,       349 to 419 ps, 973 + 72 delay buffers,
       balancing on                                          clock-pin slew 98.2 ps
8      trial 6 with ``-balance_levels`` in place of the      identical to trial 6
       derate
9      trial 7 with 1 of 28 chain buffers out, port buffer   413 to 441 ps: the repair split the port wire
       30% inward, repair at 60 um                           again
10-11  trial 7 with ``set_dont_touch`` on the upper nets     stopped: the repair fails on them (RSZ-3006)
12-13  trial 7 with leaf-only repair at 40 um, tolerance     366 / 360 ps min, 1,268 / 999 delay buffers
       8 / 15 ps
14     trial 13 with the 80 um upper pass, chains kept       379 to 440 ps, 656 + 26 delay buffers,
       and trimmed while their p20 stays on target           setup WNS -85.4 ps
15     trial 13 with the 80 um upper pass                    360 to 431 ps, 958 + 48 delay buffers
16     trial 14 with the p50                                 373 to 444 ps, 648 + 24 delay buffers
17     trial 15, gates as ICGx4 without their root BUFx8     committed
=====  ====================================================  ==================================================

Trial 14 cut the delay buffers by 40% by keeping most of the builder's chains,
but the branches behind them stayed up to 60 ps past its trim target of
380.6 ps, and setup before repair lost 17 ps of WNS and 6,800 ps of TNS against
trial 15. Its FF hold
endpoints below 5 ps rose to 1,718.

Not done or not checked
-----------------------

Global and detailed routing, timing on routed parasitics and sign-off have not
run on the new tree. In trial 15 the upper nets carry unbuffered wires of up to
154 um half-perimeter, and slew at tree-cell inputs reaches 108.8 ps, with 28
inputs above 80 ps against 7 in release 1.0 (116.1 ps worst), all far below the
320 ps limit. Trial 17 was not walked cell by cell.
The ICGx4 gates drive their trees' first level directly; their output slew
was not read apart from the clock-pin slews below them. The free registers
still wait behind chains of up to 11 BUFx2 (trial 15).
