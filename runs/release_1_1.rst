Release 1.1 run
===============

The whole ``make signoff SIGNOFF_FLAGS=--record`` of ``6ab37a1`` from a fresh
clone with an empty build folder, four threads for the stages and eight for
routing, as every whole run before. The clone stayed on that one commit from
start to end. It carries the flow of trial E (``trial_1_1.rst``): the release
1.1 trees with HB4xp67 delay chains, hold repair with HB4xp67 at a 10 ps
margin, and the slew and hold rounds. Release 1.1 is ``6ab37a1``.

Flow
----

Stage times (the stage lines of the make log, seconds)::

    1_synth 59   2_1_floorplan 3   2_2_pdn 47   2_3_scan 2   3_1_global_place 157
    3_2_clone 1   3_3_stitch 4   3_4_place 22   4_1_cts 138   4_2_repair 704
    5_1_global_route 927   5_2_route 1385   5_3_extract 24   5_3_eco 122   5_4_swap 3
    5_5_slew_1 639   5_5_extract_1 25   5_5_slew_2 87   5_5_extract_2 25   5_5_slew_3 63
    6_1_final 115   6_2_shift_report 81   6_3_gds 12

    7_0_netlist 5   7_1_lef 6   7_2_liberty_ss 49   7_3_liberty_ff 44   7_4_sdc_func 66
    7_4_sdc_shift 59   7_5_handoff_check 0   7_6_timing_func 33   7_6_timing_shift 24
    7_7_lef_pins 1   7_8_lef_gds 4

The flow to GDS took 4,645 s in its stages (1 h 17 min), the hand-off views
291 s. Trial E's own sign-off run and checks shared the machine from synthesis
into repair, a CI check of a later commit (``efa98c0``, records only) shared
global and detailed route, and the release bars' run below shared the own
checks. Against the release 1.0 rebuild on this machine (``baseline_1_0.rst``, 5,937 s in its
stages), repair took 704 s for 1,925, since it inserts a fifth of the hold
buffers, and detailed route 1,385 s for 1,850; the slew and hold rounds took
839 s for 600, since each round after the first extracts and checks the routed
result again.

===================  ===========  ===========
Stage                Release 1.0  Release 1.1
===================  ===========  ===========
synthesis            44           59
floorplan and grid   43           52
placement stages     172          184
clock trees          125          138
repair               1,925        704
global route         828          927
detailed route       1,850        1,385
extraction and ECO   168          149
slew and hold ECO    600          839
final and shift      170          196
GDS                  11           12
flow, in stages      5,937        4,645
===================  ===========  ===========

The databases are byte for byte those of trial E's build: the synthesized
netlist and the tree, repair, global-route, routed, slew-stage and final
databases have the same MD5 as there, and the hand-off views equal the ones committed from it in ``views/``
(sign-off's ``rebuilt`` check below). Detailed routing converged in seven
passes (17,740, 2,679, 2,141, 76, 11, 11, 0 violations), the first slew and
hold round's route in five (51, 2, 3, 3, 0). That round buffered the one pin
that the threshold-voltage swaps left above 313.6 ps
(``u_tbus_pipe.tbus_out[406]$_DFF_P_/D``, 316.3 ps) and found no hold endpoint
below 0 ps at SS or FF; the second and third rounds found nothing to change.

Sign-off
--------

``signoff run signoff/uls_rank.toml -j 8 --record``, started by ``make
signoff`` (989 s)::

    SIGNOFF PASS uls_rank: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes the record: this run wrote
``runs/signoff.csv``, which is committed from it.

* lock was not applicable: the clone's folder has no locked files beside it to
  compare with. The release bars' run below, from the project's own checkout,
  compared them. rebuilt: the LEF and both Liberty views equal the committed
  ones.
* slack, 36 of 36 items: setup +35.1 ps SS, +221.6 ps TT, +259.3 ps FF in the
  functional mode; hold +9.6, +6.2 and +1.5 ps in both modes (worst at FF,
  ``u_bitonic_sort16.g_stage2[2].sort_stage2_keys[66]`` to the SI pin of
  ``sort_stage2_keys[68]``, a shift link); shift setup +5,442.9 ps SS,
  +5,595.0 TT, +5,677.6 FF.
* clocks, 16 of 16: port skew of core_clk 23.9 ps at SS (17.4 TT, 13.6 FF)
  on ``u_grant_update.beat_served[9]`` against a mean of 358.2 ps, and of
  fab_clk 11.4 ps (9.7, 8.6) over its 1,056 port registers. Clock-pin slew
  39.0 ps at TT against 60.
* electrical: 0 slew and 0 capacitance pins over at SS, TT and FF. Worst slew
  310.9 ps at SS (``_072582_/A2``), 280.4 ps at TT
  (``u_tbus_pipe.tbus_out[416]/D``) and 278.8 ps at FF (the SE pin of
  ``u_bitonic_sort16.g_stage1[2].u_clock_gate.u_icg``), against 320; worst
  load 17.6 fF at FF against 23.04.
* routing and lvs: 0 of 76,463 signal nets open, 0 shorts, 0 router
  violations, no net above M7; every port labelled on its pin.
* drc: no marker outside the 16 stock rules (33,683 markers there), 64 of 320
  windows.
* ir: VDD 1.78% (12.5 mV), VSS 1.72% (12.1 mV), both at
  ``g_bank[1].u_user_bank``. power: 49.8 mW on the functional workload at TT,
  37.5 mW of it SRAM, 1.1 mW leakage; clock network 2.64 mW, sequential
  3.70 mW, combinational 6.01 mW.
* mutants 93.3% (28 of 30; control 20 of 20), coverage 99.77% lines and 99.79%
  branches, bench 16 of 16 items, gatesim 24 of 24.
* Every other check passed: design, size, equiv, rtl, structure, crossings,
  placement, macros, grid, corners, parasitics, sdc, constrained, exceptions and
  goals (die 30,591 um2, sweep overhead 21 cycles).

Release bars
------------

``signoff run signoff/uls_rank.toml --release -j 6 --out build/signoff/release``
ran from the project's own checkout, on the same build folder and views, once
the run above had written ``runs/signoff.csv`` (committed from it unchanged),
while that run's own checks were going on (1,006 s). It applied the release
bars, under which an open item fails::

    SIGNOFF PASS uls_rank: 30 passed; not applicable: frozen, antenna, levels, faults

lock passed there (0 of 41 locked files missing or changed, no pending row
off the locked list, the locked limits included),
and ``record`` passed its 18 items against the ``runs/signoff.csv`` that the
run above had written. Its other figures equal those of the run above, apart
from the time of one RTL simulation. The checkout held ``6ab37a1``'s files
with only records and documents changed after it.

Own checks
----------

``make routed-checks``, the last step of ``make signoff``, passed every part
(588 s): utilization 57.20%, SLVT 1.01% of 75,133 cells (limit 28%), stage
report 1,011.6 to 1,046.9 ps against the floor of 646.8 ps (the README's
table), fanout at most 24 loads over 3,904 registers, reset simulation 3 of 3
four-state runs on ``6_final.v``, scan shift 12 of 12 chains on the final
database, port-register skew 23.9 / 17.4 / 13.6 ps for core_clk and 11.4 /
9.7 / 8.6 ps for fab_clk (SS / TT / FF), equal to sign-off's, and the slew
check::

    PASS  worst slew at SS 310.9 ps, 97.2% of its 320.0 ps limit (_072582_/A2); 0 of 243663 pins over 98%
    PASS  worst slew at TT 280.4 ps, 87.6% of its 320.0 ps limit (u_tbus_pipe.tbus_out[416]$_DFF_P_/D); 0 of 243663 pins over 98%
    PASS  worst slew at FF 278.8 ps, 87.1% of its 320.0 ps limit (u_bitonic_sort16.g_stage1[2].u_clock_gate.u_icg/SE); 0 of 243663 pins over 98%

The design report of the final database (``scripts/design_report.py``)::

    purpose                   cells     area_um2
    logic                     45731      4892.32
    inverters                 11777       524.43
    flops                      8230      2999.84
    place buffers              3108       280.74
    hold buffers               2057       209.79
    clock tree                 1402       227.58
    wire buffers               1084       206.34
    input buffers               643        47.04
    output buffers              577        42.06
    rebuffer buffers            351        32.44
    load_slew buffers            94        12.70
    tie cells                    51         2.23
    scan_input buffers           12         0.87
    scan_output buffers          12         0.87
    clone buffers                 4         0.48

    clock         gates  buffers   delays    loads    other    flops    srams   area_um2
    core_clk         84      701      387        0       98     7174        8     208.16
    fab_clk           0       79       48        0        5     1056        0      19.42
    total            84      780      435        0      103     8230        8     227.58

    Hold buffers (prefix hold): 2057 cells, 209.79 um2
    scan shift 432, flop D 260, SRAM write data 68, SRAM address 45, SRAM enables 13,
    tbus stages 528, ports 119, other logic 592; HB4xp67_ASAP7_75t_R 2052, BUFx2_ASAP7_75t_R 5

``make clone-record`` in the same clone after the run regenerated
``clone_record.rst`` equal to the committed file (one register, 32 clones, at
most 24 loads per copy), and ``make routed-picture`` drew
``doc/images/routed.png`` from this run's GDS.

``make signoff`` exited 0 after 6,516 s (1 h 48 min 36 s): the flow to GDS, the
hand-off views, sign-off (989 s) and the own checks (588 s).

Power by cell kind
------------------

From sign-off's ``power/instances.tsv`` of this run, by instance name prefix
(mW), against the trial build (``trial_1_1.rst``) and release 1.0:

==========================  =============  ===========  ===========
Cells (name prefix)         Cells, 1.1     Release 1.0  Release 1.1
==========================  =============  ===========  ===========
hold cells (``hold``)       2,057          1.25         0.17
tree buffers (``clkbuf``)   780            1.98         1.98
delay cells (``clkdelay``)  435            0.59         0.35
builder's delay chains      0              0.18         0
dummy loads (``clkload``)   0              0.09         0
clock gates (ICG)           84             0.04         0.09
placement repair            3,108          2.55         2.51
(``place``)
flops                       8,230          3.68         3.70
==========================  =============  ===========  ===========

The 435 delay cells draw 0.35 mW where the trial build's 870 BUFx2 drew 0.69
mW (``trial_1_1.rst``). The hold cells draw 0.17 mW against 1.25 mW.

Left as found
-------------

* Hold at FF is +1.5 ps, on a scan shift link inside one sorter stage. The
  flow repairs hold to 10 ps on placement parasitics and the slew stage mends
  only endpoints below 0 ps after routing, so a later change that lengthens a
  leaf clock net can take this below 0.
* The 3,108 buffers of the placement stage's repair draw 2.51 mW, as much as
  the clock tree's buffers, and are release 1.0's; they were not worked on.
* The QN inverters (11,777) stay (``synthesis_1_1.rst``).
* The slew stage's guards (a net left dont_touch, a new route after
  ``DRT-1231``) did not act in this run.
* The DRC deck ran on 64 of the die's 320 windows, as sign-off draws them.
