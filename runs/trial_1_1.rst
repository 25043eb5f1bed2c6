Release 1.1 trial build
=======================

This build takes the release 1.1 flow (``d40e987``) from synthesis to the
hand-off views and the whole sign-off run, before the release run itself. It
was built in stages in trial folders while other runs shared the machine:
synthesis to the tree in one folder, the repair stage of trial D
(``hold_repair.rst``) in another, and global route to the views there after
the scripts were brought level with ``d40e987`` (the repair script differed in
comments and one report line). It is not a clean run, so its stage times are
indicative, and the release run must repeat it. Its views are the ones
committed in ``views/``.

Sign-off (``signoff run signoff/uls_rank.toml -j 8``, 1,051 s) ended::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 9493.1, recorded as 10194 (within 204)
            fail power_mw: 50.161, recorded as 51.475 (within 1.03)
            fail wire_length_um: 6.7699e+05, recorded as 6.9092e+05 (within 1.38e+04)
    SIGNOFF FAIL uls_rank (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Every other check passed. The record check compares with ``runs/signoff.csv``,
which holds release 1.0's figures until a run with ``--record`` writes it anew.
The lock check found no lock from the trial folder. ``make routed-checks`` ran
after it (below).

Against release 1.0
-------------------

Release 1.0's figures are from its rebuild (``baseline_1_0.rst``), which equals
the release 1.0 run. Cells and areas come from ``scripts/design_report.py``,
slack and power from sign-off, insertion from the flow's final report at SS.

=================================  ===================  ===================
Figure                             Release 1.0          Trial build
=================================  ===================  ===================
Standard cells                     85,313               75,464
Cell area                          10,194.5 um2         9,493.1 um2
Hold cells                         11,264 (821.2 um2)   1,979 (202.0 um2)
Clock-tree cells                   2,655 (371.0 um2)    1,837 (255.8 um2)
Delay buffers in the trees         1,106 (+34 builder)  870
Dummy loads                        411                  0
Repair buffers on long wires       816 (167.7 um2)      1,068 (200.3 um2)
Inverters                          11,777               11,777
core_clk insertion, SS             411.0 to 559.1 ps    311.7 to 458.6 ps
Setup slack SS / TT / FF           +20.2 / +199.7 /     +35.2 / +220.1 /
                                   +282.8 ps            +257.5 ps
Hold slack SS / TT / FF            +12.8 / +11.0 /      +8.1 / +5.0 /
                                   +4.1 ps              +0.6 ps
Power, workload                    51.47 mW             50.16 mW
  clock network                    3.27 mW              2.96 mW
  sequential                       3.68 mW              3.70 mW
  combinational                    7.04 mW              6.01 mW
  SRAM (macro group)               37.48 mW             37.48 mW
  leakage, within the groups       1.14 mW              1.13 mW
Everything but the SRAMs           13.99 mW             12.68 mW (-9.4%)
Wire length                        690,915 um           676,991 um
Utilization                        59.66%               57.25%
SLVT share                         1.40%                0.87%
Flow stages                        5,937 s              4,609 s
=================================  ===================  ===================

Power by cell kind, from sign-off's ``power/instances.tsv`` (mW):

==========================  ===========  ===========
Cells                       Release 1.0  Trial build
==========================  ===========  ===========
hold cells                  1.25         0.17
tree buffers (clkbuf)       1.98         1.97
delay buffers (clkdelay)    0.59         0.69
builder's delay chains      0.18         0
dummy loads                 0.09         0
clock gates                 0.04         0.08
long-wire repair buffers    1.44         1.34
placement repair buffers    2.55         2.55
flops                       3.68         3.70
==========================  ===========  ===========

The workload power of everything but the SRAMs fell by 1.31 mW (9.4%), short of
the 10% that release 1.1 aims at by 0.09 mW. The hold cells gave 1.08 mW of it
and the tree 0.24 mW. The 870 delay buffers draw more than the 1,106 did, since
the gates' ICGx4 drive them harder, and the ICGx4 gates twice the ICGx1's. The
3,108 buffers of the placement stage's repair (``place*``) draw 2.55 mW, as many
as the whole tree, in both builds. 95.7% of the cells are LVT.

Stage times (s), this build against the release 1.0 rebuild:

===================  ===========  ===========
Stage                Release 1.0  Trial build
===================  ===========  ===========
synthesis            44           56
floorplan and grid   43           50
placement stages     172          197
clock trees          125          149
repair               1,925        589
global route         828          983
detailed route       1,850        1,410
extraction and ECO   168          227
slew and hold ECO    600          726 (three rounds, two extractions)
final and shift      170          208
GDS                  11           13
===================  ===========  ===========

``make routed-checks`` on the trial build passed every part: the design report
(SLVT 0.87%), the stage report (every stage at least 55% of the period), the
fanout report (24 loads at most), 3 of 3 four-state reset runs on
``6_final.v``, 12 of 12 chains shifted on the final database, port-register
skew at SS, TT and FF (core_clk 23.5 ps at SS against 58.8 ps), and the slew
check::

    PASS  worst slew at SS 311.2 ps, 97.2% of its 320.0 ps limit (g_lane[2].u_metric_lane.sweep_bias[7]$_DFF_P_/D); 0 of 244325 pins over 98%
    PASS  worst slew at TT 288.6 ps, 90.2% of its 320.0 ps limit (_072929_/B2); 0 of 244325 pins over 98%
    PASS  worst slew at FF 282.1 ps, 88.2% of its 320.0 ps limit (_072929_/B2); 0 of 244325 pins over 98%

The same slew check on release 1.0's final database fails at SS (319.5 ps,
99.9%, 8 pins over 98%). The make targets ran with the final database, its SPEF
and netlist marked as up to date, because the trial folder's earlier stages are
older than some scripts.

The slew and hold stage's first round put 9 delay cells on the hold endpoints
that the swaps left short (``hold_repair.rst``) and routed them in 564 s; the
second and third rounds found nothing to change.

Next: delay cells in the clock trees
------------------------------------

The power target misses by 0.09 mW, and the balancing's BUFx2 delay buffers
are the clock power that the tree changes left. At SS the kit's HB4xp67 gives
2.0 to 2.3 times a BUFx2's delay for about 40% of its internal energy (Liberty
``rise_power`` 0.07 against 0.18 at the smallest load). Trial E, from the same
placed database, built each balancing chain of a count of 20 ps steps from
HB4xp67_ASAP7_75t_L cells worth 2.3 steps each and BUFx2 for the rest, so that a
chain falls short rather than past its target and the next round adds the
rest. A chain that drives flops ends on a BUFx2: with a delay cell driving a
leaf's flops the largest clock-pin slew was 100.6 ps. Its tree stage and repair
gave::

    core_clk    7174 sinks  min  336.1  p5  341.4  mean  351.3  p95  364.3  max  406.4 ps
    core_clk target 354.0 ps, 387 delay buffers, 653 leaves
    Largest clock-pin slew: 50.5 ps
    Tree cell area, clock gates aside: 201.9 um2

==============================  ===============  ===============
Figure                          Trial build      Trial E
==============================  ===============  ===============
Delay cells in the trees        870 BUFx2        314 BUFx2,
                                                 121 HB4xp67
core_clk p5 to p95 at the tree  340.3 to 357.2   341.4 to 364.3
Tree cell area                  230.0 um2        201.9 um2
Cells after repair              74,394           74,064
Hold cells after repair         1,970            2,057
Setup SS / hold FF after        +71.8 / +10.0    +74.2 / +10.0
repair (placement)              ps               ps
Cells after global route        75,455           75,131
Setup SS / hold FF after        -24.6 / -8.6     -29.2 / -3.0
global route                    ps               ps
Global-route violations left    0                0
==============================  ===============  ===============

From the trial build's per-cell powers (0.79 uW for each BUFx2 delay buffer)
and the Liberty ratio, the delay cells would draw about 0.29 mW instead of
0.69 mW. That was an estimate: at global route trial E met no router fault and left
fewer hold endpoints short at FF (6 against 24). The spread of the core_clk
leaves grew by 6 ps at p95.

Trial E to sign-off
-------------------

The same trial folder then went on from its global-route database through
detailed route, the ECO, the slew and hold rounds, the final reports, GDS and
the hand-off views with ``make signoff`` (scripts of ``7abde9e``, the flow
change above and nothing else, against the trial build's ``d40e987``). Sign-off
ran on that build with the views of the trial build still in ``views/`` and the
record row in ``signoff/pending``::

    SIGNOFF FAIL uls_rank (not signed off): 27 passed; failed: rebuilt; open: record; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` failed because the committed Liberty views were the trial build's
(the LEF was equal), and ``record`` is the listed row; every other check
passed, and ``make routed-checks`` passed every part. The views of this build
are the ones now in ``views/``.

==================================  ===============  ===============
Figure (sign-off's unless named)    Trial build      Trial E
==================================  ===============  ===============
Placed cells                        75,464           75,133
Cell area                           9,493.1 um2      9,479.7 um2
Hold cells (design report)          1,979            2,057
Clock-tree cells (design report)    1,837            1,402
Delay cells in the trees            870              435
Setup SS / TT / FF                  +35.2 / +220.1   +35.1 / +221.6
                                    / +257.5 ps      / +259.3 ps
Hold SS / TT / FF                   +8.1 / +5.0      +9.6 / +6.2
                                    / +0.6 ps        / +1.5 ps
Worst slew SS / TT / FF             97.2 / 90.2      97.2 / 87.6
(``make slew-check``)               / 88.2%          / 87.1%
core_clk insertion at SS (flow's    311.7 to         308.5 to
final report)                       458.6 ps         452.9 ps
Clock network power                 2.96 mW          2.64 mW
Sequential power                    3.70 mW          3.70 mW
Combinational power                 6.01 mW          6.01 mW
All but the SRAMs                   12.68 mW         12.35 mW
Against release 1.0 (13.99 mW)      -9.4%            -11.7%
Total power                         50.16 mW         49.83 mW
Wire length                         676,991 um       677,230 um
==================================  ===============  ===============

The clock network's power fell by 0.32 mW, less than the 0.40 mW estimated
from the per-cell figures, and takes the power of all but the SRAMs past the
target. Detailed route took 1,205 s, the ECO 137 s, the slew and hold rounds
618, 73 and 69 s with 48 s of extraction, the final reports 122 s and the
shift report 77 s. The release run of 1.1 takes this flow.
