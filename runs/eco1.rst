ECO 1 (release 1.2)
===================

Release 1.2 leaves every user with a zero rate out of a sweep's list
(``doc/interface.rst``, Sweeps). It was made as an ECO on release 1.1's final
database, as ``make`` builds it, with release 1.1's RTL, flow scripts, model,
bench and cases left as they are. The case changes are recorded in
``eco_cases.rst``.

The netlist edit
----------------

Each lane's eligibility register (``g_lane[N].u_metric_lane.stage1_eligible``)
takes ``eligible & (|capture_se_index) & (|sweep_prb)``. The flops are SDFHx1
with only a QN output, and each register's QN is its complement (the D of
``capture_se_index`` is the SRAM's read data itself), so the edit ANDs the
complements to find "all zero":

=================================  =======  ==================================================
Cell (lane N)                      Type     Function
=================================  =======  ==================================================
``eco1_laneN_se_index_zero_and4``  AND4x1   the four ``capture_se_index`` QN, so se_index == 0
``eco1_laneN_prb_low_zero_and5``   AND5x1   ``sweep_prb[4:0]`` QN
``eco1_laneN_prb_high_zero_and4``  AND4x1   ``sweep_prb[8:5]`` QN
``eco1_laneN_rate_nonzero_aoi21``  AOI21x1  not (prb == 0 or se_index == 0)
``eco1_laneN_eligible_and2``       AND2x2   old eligibility and the term, to the register's D
=================================  =======  ==================================================

That is 20 cells, and 52 nets gain a pin (nine ``sweep_prb`` and four
``capture_se_index`` QN nets a lane). The patched RTL, synthesized with the
release flow's settings, differs from release 1.1's netlist all through the
mapping, as ABC's choices move with any change, so sign-off's ``equiv`` proves
the ECO's database against that netlist register by register.

Trials
------

The stage was first run on a copy of release 1.1's build from its release run.
Three faults showed there, each fixed in the scripts before the release run.

* The netlist edit first named each net after the cell that drives it. The SPEF
  reader takes ``NAME:N`` for pin ``N`` of instance ``NAME``, so every node of
  those nets was lost (``STA-1652 ... pin eco1_lane1_rate_nonzero:40 not
  found``). Cells now carry a suffix of their type.
* ``set_dont_touch [get_cells ...]`` with the database's escaped names matched
  nothing (``STA-0349 instance 'g_lane\\[2\\]...' not found``), 80,000 times.
  dont_touch is now set through the database.
* The incremental global route gave no guides to two of the new 2-pin nets in
  lane 1, and the detailed router left them open with no message. Sign-off
  found them: ``routing``, ``lvs`` and ``parasitics`` failed with ``2 of 76485
  signal nets open: eco1_lane1_eligible ... eco1_lane1_prb_low_zero``. Marking
  the nets again in the same session did not help (``rerouting 0 nets``), and
  making each net again under its own name did (``rerouting 2 nets``, 9 and 12
  guides). Both routes now mark every changed net after legalization, make
  again any net left without guides, and stop on a net without guides or
  without wires.

The script review (``doc/design_review.rst``, rows 18 to 22) found that hold
repair could not buffer in front of a start flop while every start cell was
dont_touch, and that the DRT-1231 retry stripped the escapes from the pin name.
Both were fixed. The release flow's slew stage (``flow/route_slew.tcl``) has the
same retry fault, and stays as it is because release 1.1's scripts are frozen.

Checks seen to fail
-------------------

The netlist edit stops on a register name that the database lacks:

::

    $ make build/eco/flow/eco_1_edit.odb ECO_ELIGIBLE=u_metric_lane.stage1_eligble
    no register g_lane[*].u_metric_lane.stage1_eligble in build/flow/6_final.odb
    $ ... ECO_SE_INDEX=u_metric_lane.capture_se_idx
    register g_lane\[0\].u_metric_lane.capture_se_idx\[0\]$_DFF_P_ is not in build/flow/6_final.odb

The guide check stopped the second trial's route on ``net
eco1_lane1_prb_low_zero has no global-route guide``, before the fix above.

A round with the slew target lowered to 255 ps (``make eco1-slew-probe``, on the
ECO's routed database in a folder of its own, with ``eco/eco_round.tcl`` as of
``8dea28a``) found 388 pins over it, among them lane 1's ``sweep_prb[0]`` net at
``eco1_lane1_prb_low_zero_and5/A`` (258.9 ps). It inserted 248 buffers on 170
nets, resized no start cell, and routed with 0 violations; all 79,803 start
cells were in place after legalization and after the route.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``e10ab2a`` with
an empty build folder, four threads for the stages and eight for routing, the
clone on that one commit from start to end. A CI check of the same commit
(``.ci/run`` with an empty HOME, 942 s, passed) shared the machine for the first
16 minutes.

Release 1.1's flow ran as in its own release run (``release_1_1.rst``); this
machine was slower (repair 1,050 s for 704, global route 1,455 s for 927,
detailed route 1,850 s for 1,385), and its sign-off figures equal those of
release 1.1's run in ``signoff.csv``. The ECO stage then ran on
``build/flow/6_final.odb``:

::

    1_synth 59   eco_1_edit 5   eco_2_route 718   eco_2_route_extract 31
    eco_3_round_1 77   eco_3_round_1_extract 29   eco_3_round_2 76
    eco_3_round_2_extract 29   eco_3_round_3 74   eco_4_final 141
    eco_5_shift_report 97   6_3_gds 13   eco_6_start_cells 6

1,355 s in all, against 1,303 s for the same scripts on a copy of release 1.1's
build in the trials. From ``build/eco/flow/reports/eco_2_route.txt`` and the
stage logs:

::

    cells added: 20
    [INFO RSZ-0037] Found 2 long wires.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    after legalization: 79803 start cells in place, 0 with another threshold voltage
    New cells after repair: 22
    Nets to route: 78, of which 56 had wires
    Nets left without guides by the incremental global route, made again and routed: 2
      eco1_lane1_prb_low_zero
      eco1_lane1_eligible
    Router violations after the ECO route: 0
    after detailed route: 79803 start cells in place, 0 with another threshold voltage

The detailed router took six passes (171, 11, 5, 4, 4, 0 violations) of about
three and a half minutes each, most of the route step's 718 s. The two buffers are
BUFx3 in SLVT (``wire16983``, ``wire16984``), on the old eligibility nets of
lanes 2 and 3, which now run to an AND2 placed beside the register. The three
rounds read (``eco_3_round_1.txt``, the same in all three)::

    corner check  clock            wns         tns  failing
    slow   setup  core_clk        35.1         0.0        0
    slow   hold   core_clk         5.6         0.0        0
    fast   hold   core_clk         1.5         0.0        0
    Slew pins over 313.6 ps: 0
    Hold endpoints below 0 ps at SS or FF: 0
    No net to change; the database is written unchanged

So no round had work to do. The changed ``sweep_prb`` nets stayed below the
rounds' 313.6 ps target; the slew probe above shows a round acting on them when
the target is lowered below their 258.9 ps.

Sign-off of both configurations in the same run (``build/signoff/*/report.json``):

::

    SIGNOFF PASS uls_rank: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS uls_rank_eco1: 30 passed; not applicable: lock, antenna, levels, record
    frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
            cells_added 22, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 78
    equiv   8230 of 8230 registers' next states proved equal to the synthesised netlist
    goals   setup_slack_ns 0.035097 (at least 0.0301); hold_slack_ns 0.00146 (at least 0);
            cells_added 22 (at most 100); nets_rerouted 78 (at most 1000); power_mw 49.834
    faults  no_rate_term caught by bench:run/test=saturation,cases=cases: BENCH FAIL m_topk beat 18
            (lists.hex line 18, list 2)
    mutants 93.3 % (28 of 30), survivors 1 (grant_update.sv:148) and 24 (metric_lane.sv:259)

Lock was not applicable in the clone, which has no locked copy beside it; the
``--release`` run below compared it.

``make routed-checks`` passed on release 1.1's database. ``make
eco1-routed-checks`` passed the design report, the reset simulation (3 of 3),
the scan simulation (12 of 12 chains), port skew and slew at SS, TT and FF, and
failed on two faults of its own make rules:

::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/eco/flow/reports/hierarchy.tsv'
    make[3]: *** [Makefile:90: routed-fanout-report] Error 1
    Error: stage_report.tcl, 64 couldn't open "build/eco/flow/reports/hierarchy.tsv": no such file or directory
    runs/clone_record.rst build/eco/flow/reports/clone_record.rst differ: byte 169, line 5

The stage and fanout reports read the hierarchy that synthesis writes in the
flow's reports folder, and the ECO's folder had none. The clone record names the
routed database in its header (``build/eco/flow/6_final.odb`` for
``build/flow/6_final.odb``), and ``cmp`` stopped there. ``make signoff`` exited 2
after 9,278 s (2 h 34 min 38 s).

``3592bfa`` copies the ECO synthesis's ``hierarchy.tsv`` (equal to release
1.1's, by ``cmp``) into the ECO's reports, and compares the clone record after
its header (``make eco1-clone-compare``). That comparison was seen to fail on a
copy of the record with one figure changed, and on an empty record. With the
fix, ``make eco1-routed-checks`` on the same build passed in 662 s; the stage
report gives 1,011.6 to 1,056.7 ps (floor 646.8), the worst now lane 3's
``capture_se_index[1]`` to ``stage1_rate[4]``, whose source register has the
ECO's AND4 as a new load (1,046.9 ps was release 1.1's worst stage); the fanout
report gives 24 loads at most, and the clone record equals release 1.1's in its
78 lines.

``make signoff SIGNOFF_FLAGS=--record`` again in the same clone at ``3592bfa``
ran no flow stage (the make log has no stage line), ran both sign-offs and both
sets of routed checks, and exited 0 after 2,737 s (45 min 37 s)::

    SIGNOFF PASS uls_rank: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS uls_rank_eco1: 30 passed; not applicable: lock, antenna, levels, record
    PASS  clone record of build/eco/flow/6_final.odb equals runs/clone_record.rst after the header (78 lines)

Its ``--record`` left ``runs/signoff.csv`` in the clone equal to the committed
one. ``signoff run signoff/uls_rank_eco1.toml --release`` from the project's
checkout at ``3592bfa``, with its build folder linked to the clone's, ended
``SIGNOFF PASS uls_rank_eco1: 32 passed; not applicable: antenna, levels`` in
1,374 s, lock and record passing.

CI
--

``make ci`` now runs release 1.2's model tests, the ``cmp`` of its nine
unchanged cases, and its bench, coverage and mutants, and release 1.1's bench
alone. ``.ci/run`` on a clean clone with an empty HOME passed in 942 s on
``e10ab2a`` (beside the release run's flow) and in 637 s on ``3bda447`` alone.

Before and after
----------------

From the two configurations of the same run. Setup at SS and hold at TT and FF
are unchanged to 0.1 ps. Hold at SS rose from +9.6 to +11.0 ps on the same
endpoint (``scan_in[6]`` to ``u_bank_seq.g_bank[2].select_job``), most likely
because the router laid its wires again beside a changed net (not traced). The FF hold of a
path that the ECO did not touch (``u_bsr_decoder.job_queue_data[76]`` into
``g_bank[1].u_queue_bank.u_macro``) fell from +2.3 to +1.7 ps in the flow's
final report, likely for the same reason; the worst FF hold, +1.5 ps on a sorter scan
link, is unchanged. Power on the workload rose by 0.004 mW (0.03%), 0.002 mW of it
combinational and 0.001 mW clock network. The README's Release 1.2 section has the
full table.

What was not checked
--------------------

* Sign-off's drc runs the deck on 64 of the 320 windows of the die. In the
  release run 10 of the 22 new cells lay in a checked window
  (``scripts/eco_drc_windows.py`` on the windows' GDS in
  ``build/signoff/uls_rank_eco1/drc``). Thirteen more draws on the same build
  (``signoff run signoff/uls_rank_eco1.toml --only drc --seed N`` for N = 2 to
  14, each in a folder of its own, 765 to 1,214 s each) all passed, and the
  fourteen draws together held 20 of the 22 cells; lane 3's AOI21
  (161.622, 69.120) and ``se_index`` AND4 (161.676, 71.280) lay in no checked
  window in any draw. The router
  reported 0 violations on every changed net.
* The extra bench case ``zero_rate`` runs in coverage and mutants only, not in
  the bench check, in gatesim or at ``--release``, since ``[[extra_bench]]``
  feeds only those two checks. The bench check runs the twelve runs of
  ``eco/design.json`` on the copy's cases, ``saturation`` and ``random`` among
  them.
* The reset simulation of ``make eco1-routed-checks`` reads the locked cases in
  ``tests/cases``; its three runs use cases that are byte-equal in the copy.
* The second review (``doc/design_review.rst``, rows 18 to 22) took place after
  the netlist edit had first run on a copy of the database, not before it.
* ``flow/route_slew.tcl`` keeps the DRT-1231 retry fault fixed in the ECO's
  scripts; no run has met DRT-1231.
