Release 1.0 baseline
====================

Figures of release 1.0 that later changes to hold repair, the clock trees or
power are measured against. They come from a rebuild of ``c339685`` (release
1.0): ``make signoff`` in a clean clone with an empty build folder, four threads
for the stages and eight for routing, as in ``release_1_0.rst``. Its flow took
5,937 s in its stages on this machine (repair 1,925 s, detailed route 1,850 s),
and sign-off ended::

    SIGNOFF PASS uls_rank: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The rebuild's sign-off figures equal those that the release 1.0 run wrote to
``runs/signoff.csv`` (setup +20.198 ps, hold +4.072 ps, cell area 10,194.5 um2,
power 51.4747 mW, wire length 690,915 um), so its databases stand for release
1.0. Detailed routing took the same nine passes, the slew stage's route the
same four. ``make signoff`` exited 0 after 2 h 9 min, with the own checks passed:
3 of 3 reset runs on ``6_final.v``, 12 of 12 chains shifted on the final
database, and port skew equal to sign-off's.

The counts below are from ``make hold-origin`` of this record's commit, which
runs the design report on the final database and ``scripts/hold_origin.tcl``
on the tree stage's. It ran on copies of the rebuild's ``4_1_cts.odb`` and
``6_final.odb``.

Hold buffers
------------

Repair after the tree (``4_2_repair``, 1,925 s) fixes hold at SS and FF together
with a margin of 20 ps at both corners (``HOLD_MARGIN``). From its log::

    [INFO RSZ-0046] Found 7964 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11264 hold buffers.

Hold in ``4_repair_timing.txt`` (placement parasitics, scan_en free, so shift
paths are repaired too):

==========  ========  =============================  ===================
Corner      Clock     After the tree                 After repair
==========  ========  =============================  ===================
SS          core_clk  -49.0 ps, 171 endpoints        +26.6 ps
SS          fab_clk   -35.4 ps, 520 endpoints        +48.9 ps
FF          core_clk  -33.8 ps, 888 endpoints        +12.3 ps
FF          fab_clk   -26.2 ps, 537 endpoints        +19.7 ps
==========  ========  =============================  ===================

After routing, sign-off's hold slack is +12.8 ps at SS, +11.0 ps at TT and
+4.1 ps at FF in both modes.

Repair inserts every hold buffer (prefix ``hold``) as a ``BUFx2_ASAP7_75t_R``.
In the final database 11,255 are still that cell, 3 became ``BUFx3_ASAP7_75t_R``
in the global-route stage's design-rule repair and 6 became
``BUFx2_ASAP7_75t_L`` in the routed ECO's swaps. They take 821.2 um2, 8.1% of
the standard-cell area.

The design report places each buffer by what it drives through other buffers,
and the first row that matches counts. A scan shift path runs from a flop's QN
to SI pins only, the tbus row covers the bus pipeline with its ports, and the
ports row every other port. The places are the same in the repaired and the
final database. ``make hold-origin`` then takes the worst hold slack behind each
buffer after the tree (``4_1_cts.odb``, in the repair stage's own session) at
each corner, at the endpoints it drives or on the worst path through the logic
pins it drives. A buffer counts under the corners where that slack was below
the 20 ps margin, and under the lower of the two slacks:

=================  =======  ========  =======  =======  =========  ==========  ==========
Place              Buffers  SS and    FF only  Neither  Below 0    0 to 10 ps  10 to 20
                            FF                                                 ps
=================  =======  ========  =======  =======  =========  ==========  ==========
scan shift         4,547    239       4,247    61       104        551         3,831
flop D             1,121    526       586      9        414        559         139
SRAM write data    703      280       422      1        603        95          4
SRAM address       141      137       4        0        141        0           0
SRAM enables       33       0         33       0        22         10          1
tbus stages        2,106    2,106     0        0        2,106      0           0
ports              431      431       0        0        422        9           0
other logic        2,182    810       1,346    26       1,463      442         251
total              11,264   4,529     6,638    97       5,275      1,666       4,226
=================  =======  ========  =======  =======  =========  ==========  ==========

After the tree 1,271 endpoints were below 20 ps at SS and 7,981 at FF. No
buffer was asked for by SS alone, so FF sets the count. 4,226 buffers (37.5%)
stand behind slack that was between 10 and 20 ps after the tree, which a 10 ps
margin would not have repaired. 3,831 of those are on scan shift paths. The bus
pipeline's 2,106 buffers all fix violations at both corners. 97 buffers stand
behind slack that was above 20 ps after the tree. Design-rule and setup repair
run before hold repair in the same stage and are the likely cause, which was
not traced further.

Clock trees
-----------

The trees as the design report traces them from the clock ports, through
buffers and clock gates. The final database holds the same tree cells as
``4_1_cts.odb``:

========  =====  =======  =====  ===========  =====  =====  ====  ========
Clock     Gates  Buffers  Delay  Dummy loads  Other  Flops  SRAM  Area
                          buf.                                    (um2)
========  =====  =======  =====  ===========  =====  =====  ====  ========
core_clk  84     784      1,024  404          176    7,174  8     346.49
fab_clk   0      78       82     7            16     1,056  0     24.48
total     84     862      1,106  411          192    8,230  8     370.97
========  =====  =======  =====  ===========  =====  =====  ====  ========

Buffers are the tree builder's ``clkbuf*``, delay buffers the balancing
``clkdelay*`` chains, dummy loads the builder's ``clkload*`` cells. The other
cells on clock nets are the tree builder's ``delaybuf`` cells (34) and the
buffers of the tree stage's clock-net repair (``wire`` 119, ``max_length`` 39). The 2,655 tree
cells are 3.6% of the standard-cell area.

Per gated branch, summed by unit. Cells that feed one gate alone, such as the
delay chain in front of it, count with that gate, and the design report lists
each of the 84 gates:

=========================  =====  =======  =====  ===========  =====  =====
Branch                     Gates  Buffers  Delay  Dummy loads  Other  Flops
                                           buf.
=========================  =====  =======  =====  ===========  =====  =====
core_clk free tree         -      58       71     15           47     217
fab_clk free tree          -      78       82     7            16     1,056
metric lanes (4)           16     160      307    82           77     1,280
u_bank_seq                 6      20       20     2            0      72
u_bitonic_sort16           16     144      111    111          1      1,472
u_bsr_decoder              6      64       85     43           19     473
u_cfg_regs                 1      9        0      7            0      76
u_grant_update             24     204      313    54           29     2,343
u_sweep_ctrl               2      12       24     7            3      109
u_topk_merge               12     108      93     80           0      1,088
u_topk_tx                  1      5        0      3            0      44
=========================  =====  =======  =====  ===========  =====  =====

The eight SRAM clock pins hang on core_clk's free tree.

core_clk insertion delay, to the flops' clock pins:

=============================================  ===============  =========  ===============
Source                                         SS               TT         FF
=============================================  ===============  =========  ===============
``4_cts_clocks.txt``, placement parasitics,    445.0 / 454.2 /  -          -
min / mean / max                               503.6 ps
``6_final_func.txt``, extracted, min to max    411.0 to         -          233.5 to
(rising edge)                                  559.1 ps                    312.6 ps
sign-off ``clocks``, mean at the 187 port      466.9 ps         336.8 ps   262.0 ps
registers (port skew)                          (24.6)           (17.3)     (13.8)
=============================================  ===============  =========  ===============

fab_clk's port registers have a mean of 315.1 ps at SS (13.9 ps port skew).

Cells
-----

Standard cells of the final database by purpose (design report). Buffers that
repair stages added go by their name prefix:

======================================  ======  =========
Purpose                                 Cells   Area um2
======================================  ======  =========
logic                                   45,731  4,892.42
inverters                               11,777  523.36
hold buffers                            11,264  821.19
flops                                   8,230   2,999.84
placement repair buffers (``place``)    3,108   280.71
clock tree, clock gates included        2,655   370.97
``wire`` buffers                        816     167.71
port buffers (``input``, ``output``)    1,220   89.10
setup repair (``rebuffer``, ``clone``)  343     31.45
slew repair (``load_slew``)             94      13.73
scan port buffers                       24      1.74
tie cells                               51      2.23
total                                   85,313  10,194.47
======================================  ======  =========

Power
-----

Sign-off's power check on the functional workload (``test=workload``, 14,374 ns
at TT, final netlist with its parasitics), from ``report.json`` and
``power/instances.tsv`` of ``build/signoff/uls_rank``:

==============================  ========
OpenSTA group                   mW
==============================  ========
clock network                   3.27
sequential (registers)          3.68
combinational                   7.04
macro (SRAM)                    37.48
total                           51.47
leakage, within the groups      1.14
==============================  ========

The SRAM group is 19.48 mW of the macros' own Liberty power and 18.0 mW that
the limits state for them (``power.macro_mw``, 3.0 mW per queue bank and 1.5 mW
per user bank), so the "37.5 mW of SRAM Liberty power" of the earlier records
holds the stated 18.0 mW too. 1.03 mW of the leakage is the macros'. Summed from the
per-instance table over the design report's hold list, the hold buffers draw
1.25 mW (0.78 mW at the bus stages, 0.35 mW on scan shift paths, whose QN nets
toggle with the functional data), and the ``clkbuf``, ``clkdelay`` and
``clkload`` cells with the clock gates 2.70 mW.

Not computed
------------

* The hold slack that hold repair itself saw. It runs after design-rule and
  setup repair in the same session, with no database written in between, so
  ``make hold-origin`` reads the slack after the tree. This is why 97 buffers
  show no short slack.
* The power of the 192 other cells on clock nets by themselves. The named tree
  cells and the clock gates give 2.70 mW of the clock network's 3.27 mW, and
  the rest is OpenSTA's grouping, which was not broken down further.
