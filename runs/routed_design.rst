First routed design and its sign-off run
========================================

The global-route database of ``global_route`` went on to detailed routing, a timing
ECO on the routed and extracted design, fill, GDS and the whole sign-off run. This
record gives the router's and the tools' own lines, the causes of what failed and
the fixes, with figures before and after. Timing is in the functional mode with
scan_en free (as the flow repairs) unless a line says otherwise; sign-off's own
figures hold scan_en at 0 in func and at 1 in shift.

Global route without repair
---------------------------

The global-route stage no longer repairs. Its hold repair and incremental route had
turned +0.2 ps of hold at FF into -19.2 ps (``global_route``), and its setup repair
never finished. Both now run on the routed design (``flow/route_eco.tcl``). The
database that went to detailed routing is the stage's database before repair, as
written in the earlier run; the committed stage was run again from the repaired
database and gave the same guides, byte for byte, and the same timing::

    slow   setup  core_clk       -50.3     -4188.6      244
    slow   hold   core_clk        -7.8        -7.8        1
    fast   hold   core_clk         0.2         0.0        0
    Total          3963928       1173260           29.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 799433 um

Detailed route
--------------

``make route`` on eight threads, M2 to M7 with the clock nets on M4 to M7, 77,799
cells. The router converged in nine passes and 42 min 51 s (2,987 s for the stage,
12.1 GB at most)::

    [INFO DRT-0199]   Number of violations = 16868.   (0th pass, 14 min 33 s)
    [INFO DRT-0199]   Number of violations = 2869.
    [INFO DRT-0199]   Number of violations = 2128.
    [INFO DRT-0199]   Number of violations = 113.
    [INFO DRT-0199]   Number of violations = 30.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Wire by layer: M2 107,399 um (15%), M3 157,677 (23%), M4 137,516 (20%), M5 85,858
(12%), M6 154,699 (22%), M7 34,402 (5%); 677,552 um in all, against 799,433 um at
global route.

Routed timing and the first sign-off run
----------------------------------------

``flow/final.tcl`` first stopped at the fill: ``[ERROR DPL-0050] No fillers found
for RVTN``. The design holds RVT and SLVT cells beside LVT ones, and the filler
must match its neighbours' implant, so ``FILL_CELLS`` now lists the fillers of
all three threshold voltages. The routed design, filled, extracted and streamed
with the committed final stage and GDS recipe, then went through the whole
``signoff run`` (four cores, a configuration under ``build/`` that names these
views and is otherwise the committed one). It took 50 minutes::

    SIGNOFF FAIL uls_rank (not signed off): 25 passed; failed: slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

What failed, in sign-off's words:

* slack: ``setup/func/SS: -0.054343 ns ... g_lane[0].u_metric_lane.key[15]
  to u_bitonic_sort16.g_slot[1].g_swap_copy[7].slot_swap; 134 of 17260
  endpoints miss``; hold in both modes ``-0.035748 ns`` (SS), ``-0.023224``
  (TT) and ``-0.018199`` (FF), ``scan_in[0] to
  g_lane[1].u_metric_lane.stage1_offset[12]/SI``, two to six endpoints.
* clocks: ``port_skew/func/SS/core_clk: 0.060504 ns (at most 0.0588),
  u_sweep_ctrl.lane_group[0]/CLK at 0.526, mean 0.4655; 1 of 187 port registers
  over``.
* electrical: ``slew/func/SS: 1285 pins over; worst _102003_/A 0.7857 ns (at
  most 0.32)``; ``capacitance/func/SS: 12 pins over; worst _106076_/Y 41.78 fF
  (at most 23.04)``; the same in shift, fewer at TT and FF.
* record: ``runs/signoff.csv has no row for uls_rank``; the first run to record
  is the one below.

Everything else passed: bench, coverage (99.8% of lines and branches), mutants
(93.3%, control 100%), gate simulation (24 of 24), equivalence, rtl (100 of 26,147
compare points on random cycles), structure, crossings, placement, macros, grid,
routing (no router violation), power (50.5 mW, 37.5 of it in the SRAMs' Liberty),
IR drop (1.80% on VDD, 12.6 mV, at most 3%), drc (no marker outside the rules that
stock blocks break, on 64 of 320 windows), lvs, sdc, constrained, exceptions and
the throughput goal (21 cycles of overhead, at most 40). The flow's own final
report agreed with sign-off on setup to the picosecond (-54.3 ps) and on hold
within 1 ps.

The project's own checks on the same views all passed: utilization 57.35%, SLVT
0.12%, stage report (every lane, sorter and merge stage at least 647 ps of delay;
the sorter's slot and stage-2 paths the longest at 1,103 to 1,114 ps), fanout
report (24 loads at most), reset simulation of the final netlist (3 of 3 runs,
four-state) and the scan shift of all 12 chains.

Causes
~~~~~~

* Setup: long lane-to-sorter nets, as at global route; detailed routing gave
  -54.3 ps against -50.3 ps estimated.
* Hold: the scan inputs. ``scan_in[0]`` reaches its first flop through two
  buffers, and the tree delivers that flop's clock 70 ps after the port's
  reference. The stage's own margin had left these in place because global route
  gave them +0.2 ps.
* Slew and capacitance: nets that the router made much longer than their Steiner
  trees, in the update pass (``u_grant_update``): ``drained_queue[175]`` has two
  loads 48 um apart and 37.7 fF of wire after routing, on a ``NOR2x1``. Placement
  repair judged them by their Steiner trees and saw no miss.
* Port skew: ``u_sweep_ctrl.lane_group[0]`` sits on a leaf that the tree
  balanced 60.5 ps late at SS, 1.7 ps over 5% of the period.

Timing ECO on the routed design
-------------------------------

``flow/route_eco.tcl`` (``make eco``) repairs on the extracted routed design, with
scan_en free as in the other repair stages. Extraction before the ECO, through
the flow's own timing session::

    slow   setup  core_clk       -54.3     -2819.9      134
    slow   hold   core_clk       -46.2       -48.4        2
    fast   hold   core_clk       -21.1       -25.8        6

Setup closes in place: ``repair_timing -setup -sequence vt_swap,sizeup_match``
swapped 192 cells to a lower threshold voltage and took the worst slack to
+10.1 ps (``[INFO RSZ-0051] Resized 192 instances: 0 up, 0 up match, 0 down, 192
VT``), with no wire moved. The rest took five runs to find a working order:

==  ======================================================  ==================================================
#   Stage as run                                            Outcome
==  ======================================================  ==================================================
1   incremental global route started, global-route          ``[ERROR RSZ-0074] Failed to build tree from
    estimates, repair_design                                global routes for pin 'place9659/Y' ... found
                                                            route to 14 pins, expected 16``
2   placement estimates before extraction                   the same; extraction makes the detailed routes
                                                            the estimates' source again
3   incremental global route started only after repair      ``Signal 11`` in
                                                            ``grt::GlobalRouter::addDirtyNet``, from the
                                                            router's callback on the first swap
4   a fresh global route before repair                      RSZ-0074 again
5   ``est::set_parasitics_src placement`` before            repairs run: 107 buffers and 158 resized cells for
    repair_design and hold repair                           423 slew and 12 capacitance misses, 344 hold
                                                            buffers; 1,177 nets changed
==  ======================================================  ==================================================

In run 5 the detailed router kept the old wires of the untouched nets and routed
every net again over them; its first pass ended with 2,597,064 violations and was
stopped. The committed stage therefore removes every signal wire after the
incremental global route and routes the whole design again on the guides (run 6).

With placement estimates, repair_design judges routed nets by their Steiner trees.
On the routed design it left 329 of 1,299 slew and capacitance pins over their
limits at SS (a separate session on the extracted database; a second
repair_design found 160 slew misses and changed nothing).

Run 6 routed the design again from its guides, 18,302 violations after the first
pass (16,868 in the first detailed route), then 2,659, 1,782, 265, 233, 201,
197, 186, 173 and 164 after the tenth, two to four minutes a pass. It had not
converged when this record was written, so the stage stays out of the chain to the
final database (``flow/backend.mk``), and the final database is built from the
routed database as it came from ``make route``.

How the figures were made
-------------------------

``make route`` ran from the global-route database described above. The final
stage (``flow/final.tcl``, both modes) and the GDS recipe of ``flow/backend.mk``
ran on that routed database in a folder of their own, with the environment that
make exports, while the ECO was being tried; their views were then copied into
``build/flow``, where make takes them as up to date. The sign-off run above read
them through a configuration in ``build/`` that differs from
``signoff/uls_rank.toml`` only in the paths of ``odb`` and ``gds``. The committed
configuration was then run in full on the same views with ``--record`` (eight
cores, 33 minutes), which wrote ``runs/signoff.csv``. It gave the same items and
figures, and ended::

    SIGNOFF FAIL uls_rank (not signed off): 25 passed; failed: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was written while that run went on, after the run had read
the list, so the run shows the failures as plain failures. Each of its 20 failing
items falls under one of the list's five rows, and each row covers a failing
item; the next run reads the list from the start. The project's own routed checks ran first on the views
in that folder and again through ``make routed-checks``.

Next
----

* Make the ECO's route converge, or route only the changed nets, and move the
  stage into the chain; setup and hold then close by its own figures.
* Repair slew on the routed nets with routed estimates: find why the stored and
  fresh guides miss pins (RSZ-0074), or buffer the long update-pass nets at
  placement.
* Port skew: pull ``u_sweep_ctrl.lane_group[0]`` onto an earlier leaf.
* The lane channels' detours stay the root of the setup and slew misses.
