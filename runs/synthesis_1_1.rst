Register polarity in synthesis
==============================

Every ASAP7 flop we use (DFFHQNx1 and x2, and the SDFHx1 and x2 that replace them
at 2_3_scan) has only the inverted output QN. ``dfflibmap`` therefore puts an
inverter behind each register, and ABC, which maps each unit of
``SYNTH_KEEP_MODULES`` on its own, can only absorb it into logic of the same unit.
Where the register drives a unit port, a kept wire or another register's D, the
inverter stays. In the release 1.0 flow (``d82d811``, built in a clean clone),
5,079 of 8,198 flops drive an inverter at 2_3_scan, and synthesis gives 11,746
inverters.

Cause
-----

We dumped the units after ABC, in a synthesis of ``d82d811`` with a JSON dump
added, and sorted the 5,103 register inverters by what they drive. 2,409 drive only a unit port and about 950 only other registers' D
(``tbus_pipe`` alone has 1,056, half at its port and half between its two stages).
Another 1,550 drive logic of their own unit that ABC did not absorb, and about 160
drive kept wires. The keep attribute that ``synth.tcl`` sets on the per-lane copies'
flops changes nothing here, because synthesis without that line gives the same cell
count and the same 8,198 flops.

=================  =========================  ====================
Unit               Inverters, ``d82d811``     Inverters, trial
=================  =========================  ====================
bitonic_sort16     3,024                      2,977
grant_update       2,492                      1,229
topk_merge         2,190                      2,065
metric_lane (x4)   1,758                      1,619
tbus_pipe          1,056                      0
bsr_decoder        536                        325
others             690                        553
total              11,746                     8,768
=================  =========================  ====================

Change
------

The trial flow legalizes every register to ``$_DFF_P_`` before ``dfflibmap``.
``flow/scripts/register_polarity.py`` then chooses, unit by unit, the registers
that store ~D. A register stored inverted gives its true value at QN, so the
inverter moves to its D side, where ABC merges it into the next-state logic. A
register feeding another register's D takes the opposite polarity to it, so the
pair needs no inverter. Registers with logic on both sides are inverted too,
because ABC absorbs the D-side inverter more often. ``flow/inverted_register.v``
maps each chosen register as NOT, flop, NOT. The smaller netlist would shrink the
core, so ``floorplan.py`` now takes ``CORE_SIZE``, release 1.0's core, and the die
stays 198.774 x 153.900 um.

Results
-------

Synthesis statistics, the floorplan and placement reports, and the placed stage
report (SS, placement parasitics, ideal clocks). Each build ran ``make place`` from
an empty build folder with THREADS=4. The build of the trial was made before a
comment was added to ``synth.tcl``, and synthesis at the trial gives the same
``1_synth.v`` byte for byte. The "D-side only" column is the trial with
both logic weights of ``register_polarity.py`` set to 0, so only registers at
ports, kept wires and other registers are inverted. That build was made from an
uncommitted working tree. "All registers" was run to synthesis only.

============================  ===========  ===========  ===========  ===========
Figure                        ``d82d811``  D-side only  Trial        All regs
============================  ===========  ===========  ===========  ===========
Registers stored inverted     0            2,898        5,364        8,198
Synthesized cells             68,639       67,651       65,195       67,659
Inverters                     11,746       9,561        8,768        11,775
Buffers                       2,870        3,004        2,708        2,755
Flops                         8,198        8,198        8,198        8,198
Area (um2, stat)              8,063.2      8,062.8      7,866.3      7,951.4
Flops driving INV, 2_3_scan   5,079        2,996        3,027        -
Cells, 2_3_scan               68,631       67,643       65,187       -
Cell area, 2_3_scan (um2)     8,660.8      8,660.5      8,463.9      -
Cells, 3_4_place              70,276       69,486       67,512       -
Cell area, 3_4_place (um2)    8,811.7      8,830.8      8,677.8      -
Flops driving INV, 3_4_place  5,184        3,223        3,097        -
core_clk WNS (ps)             -12.1        -46.3        -52.1        -
core_clk TNS (ps)             -48.1        -442.7       -5,270.2     -
core_clk failing endpoints    4            33           166          -
fab_clk WNS (ps)              162.5        150.3        145.7        -
============================  ===========  ===========  ===========  ===========

From ``build/flow/reports/3_place_timing.txt`` of the trial::

    clock          wns_ps       tns_ps    failing
    core_clk        -52.1      -5270.2        166
    fab_clk         145.7          0.0          0

    Hold (ideal clocks): 12.2 ps

The worst paths moved into ``grant_update`` (``capture_row`` into the ``taken``
counters, 32 cells), where ABC restructured the next-state logic of inverted
registers. Most inverters removed sat at unit ports, off the critical paths, while
D-side inverters were added in front of critical registers.

Equivalence
-----------

Sign-off cannot prove a register stored inverted. We copied the placed database of
the trial (``make place FLOW_DIR=build/flow_fixed``) to ``build/flow/6_final.odb``,
next to the same ``1_synth.v``, and ran::

    signoff run signoff/uls_rank.toml --only rtl --out build/signoff_rtl_fixed -j 4
    FAIL  rtl          3 of 6 items passed, 148 s
            fail outputs: 577 of 597 outputs differ from the RTL: m_topk_tlast, m_topk_tuser, m_topk_tvalid, s_bsr_tready, s_grant_ready and 572 more
            fail registers: 7604 of 8235 registers' next states differ from the RTL: g_lane[0].u_metric_lane.capture_attached, ...
            fail macros: 716 of 728 macro inputs differ from the RTL: g_bank[3].u_user_bank.u_macro/addr_in[0], ...
    SIGNOFF FAIL uls_rank (not signed off): 0 passed; failed: rtl; ...

``points.txt`` holds, for example, ``differs registers u_tbus_pipe.tbus_out[0]``
and ``differs outputs tbus_out[0]``. 5,325 of the 5,364 inverted registers are
listed as differing, and so is most of what they feed. The other 39 (``u_bank_seq.state[0]``
among them) are not listed, and we did not find out why. The same command on the placed
database of ``d82d811`` passed (7 of 7 items, 99 of 26,147 points on random
cycles). ``--only equiv`` passed (6 of 6 items), but only because
``files.synth`` already holds the inverted registers. No subset of the inversion
can be proved, because every inverted register fails on its own. Inverted storage
is therefore not for release, and the trial flow was not merged.

Other checks on the trial passed. ``scripts/reset_sim.sh`` with ``NETLIST`` set
to its ``1_synth.v`` passed 3 of 3 four-state runs, and ``make reset-sim`` (RTL)
passed too. ``make scan-sim`` shifted 12 of 12 chains, and ``make placed-check``
passed 9 of 9 floorplan items (utilization 53.24% against 54 +- 1) and the
placement items. Scan swap, cloning and stitching follow QN whatever the register
stores, and the scan bench expects one inversion per stage.

Unit boundaries
---------------

The unit boundaries cost more than the inverters do. We removed the ``keep_hierarchy`` loop from ``synth.tcl`` of ``d82d811``, so that
ABC maps the flat design with every register at its RTL polarity, and kept
``CORE_SIZE``. That build used an uncommitted working tree.

============================  ===========  ===========
Figure                        ``d82d811``  Flat mapping
============================  ===========  ===========
Synthesized cells             68,639       60,185
Inverters                     11,746       10,185
Buffers                       2,870        1,889
Area (um2, stat)              8,063.2      7,197.7
Flops driving INV, 2_3_scan   5,079        4,242
Cells, 3_4_place              70,276       62,872
Cell area, 3_4_place (um2)    8,811.7      8,059.7
core_clk WNS (ps)             -12.1        -45.2
core_clk TNS (ps)             -48.1        -936.1
core_clk failing endpoints    4            48
============================  ===========  ===========

Most of that gain comes from logic that ABC shares across units, not from
inverters. The worst path is now inside ``metric_lane`` (``capture_se_index`` to
``stage1_rate``, 28 cells). With the die locked, utilization falls to 50.94%, and
``scripts/check_floorplan.py`` fails its 54 +- 1% item. Synthesis also loses the
per-unit cell counts of ``synth_units.txt``. Sign-off proves this netlist, as the
same two commands on its placed database show::

    PASS  rtl          7 of 7 items passed, 172 s
            note: not a full proof: 99 of 26090 compare points rest on 20000 random cycles (...)
    PASS  equiv        6 of 6 items passed, 27 s

Flat mapping, or a coarser split of the units, is therefore a way to the
boundary inverters that sign-off can accept. It needs a new core size or
utilization setting, and its timing needs work first.

Left open
---------

* The flat mapping was taken only to placement. Nothing after placement was
  run for any build here, so routed timing and hold are unknown.
* Placed timing of a variant in between (only ``tbus_pipe`` and port registers
  inverted) was not run. It would still fail rtl.
* Whether sign-off pairs renamed inverted registers at the opposite polarity was
  not tried, because the name also stays on the register's output net.
