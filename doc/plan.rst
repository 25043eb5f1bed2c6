Plan of uls_rank
================

``uls_rank`` is the buffer-status and proportional-fair ranking engine of the
uplink MAC scheduler. It keeps queue estimates and average rates for 1,024 users,
decodes BSR MAC CEs and configuration from an AXI4-Stream, and on each sweep request
returns the 16 users of one cell and beam group with the highest proportional-fair
metric. Grant messages then drain the queues of the served users and move the
average rates of the whole group. Our SoC carries two copies.

The block is one flat hardened level on ASAP7, closed at 850 MHz at SS (0.63 V,
100 C) with 5% OCV and held for hold at FF too. With about 50,000 cells and eight
SRAMs a flat run fits in two hours on eight threads, so the four lanes are kept apart
by the floorplan and not by partitions. Everything seen at the ports is specified in
the interface description (``interface.rst``). This page covers how the block is
built, and derives its main sizes and margins.

Data flow
---------

::

   s_bsr ──► bsr_decoder ──► cfg_regs                 s_grant ──► grant_update
                  │  jobs          │ weights, bias            │ pass
                  ▼                ▼                          ▼
              bank_seq ◄──── sweep_ctrl ─── snapshots ───► metric_lane x4
                  │  row r                                    │ key {M, ~user}
                  ▼                                           ▼
   4 x sram_queue, 4 x sram_user ──── read data ──► lanes ──► sort_quad ─► bitonic_sort16
                                                                           │ sorted batch
                                                                           ▼
                                                  m_topk ◄── topk_tx ◄── topk_merge

   tbus_in ──► tbus_pipe stage 1 ─────────── stage 2 ──► tbus_out   (fab_clk)

A sweep reads row ``r`` of all eight banks in cycle ``r``, for ``r`` from 0 to 255.
Lane ``i`` gets user ``4r+i`` (bank ``i``), forms its key and hands it on. Each
cycle's four keys are sorted by a four-input sorter into one slot of a 16-key batch
register, the rest of the bitonic network sorts the full batch, and the merge folds
the batch into the running top 16. After the last batch the output buffer holds the
list, and ``topk_tx`` sends it as nine beats.

Units
-----

=================================  =============================================  ============
Unit                               Function                                       Cells
=================================  =============================================  ============
``metric_lane`` (4 copies)         queue sum, LCG select, rate, two logs, metric  4 x 4,400
``sort_quad``, ``bitonic_sort16``  the batch network                              11,000
``topk_merge``                     running top 16 and output buffer               6,500
``bsr_decoder``, ``cfg_regs``      packet decode, weights, shift                  4,000
``grant_update``                   grant receive, decay and drain                 4,000
``bank_seq`` and SRAM wrappers     clear, arbitration, read-modify-write          2,500
``sweep_ctrl``, ``topk_tx``        acceptance, row counter, lane control, list    2,500
``tbus_pipe``                      two 528-bit fabric stages                      1,100
total                                                                             about 49,000
=================================  =============================================  ============

The figures are the estimates that sized the floorplan. The synthesized counts are
in the run records. The number of lanes is the main size parameter. We planned four
and would accept two, with one user per lane per cycle either way. Three cannot be
built, because four banks do not split over three lanes and four cycles of three
lanes are 12 keys, not 16.

The block has four lanes, and its planned size is the measured count: 68,631 cells
synthesized and 77,799 placed after the tree and repair. The estimate above is kept
as the one that sized the floorplan. By unit, the trial synthesis
(``runs/trial_synthesis.rst``) gave about 2,300 cells a lane, while the batch network,
the merge and the update pass came out two to three times their estimates. Two
lanes would have removed about 4,500 cells of 65,581 and halved the throughput, so
four lanes are the decided configuration.

Memories
--------

=============  ===================  =====  ===================================================
Group          Macro                Count  Row
=============  ===================  =====  ===================================================
queue banks    ``fakeram_256x128``  4      eight 16-bit estimates, LCG k in bits 16k+15 to 16k
user banks     ``fakeram7_256x32``  4      avg [17:0], se_index [21:18], group [29:22],
                                           attached [30]
=============  ===================  =====  ===================================================

User ``u`` lives in bank ``u[1:0]``, row ``u[9:2]``. Both macros are single-port
without a write mask, so every partial update is a read-modify-write. They sit
behind the wrappers ``sram_queue`` and ``sram_user``. Their Liberty views are
typical only, so sign-off derates them by 10% and every SRAM timing figure is an
estimate. The kit's behavioural models OR each write into the old word. Our own
simulations use models that replace the word (``tb/models``), since with the kit's
models the clear after reset would never take.

Bank sequencer
~~~~~~~~~~~~~~

``bank_seq`` owns all eight SRAM ports and runs one job at a time.

===========  ==========================================================  ===================
Job          What it does                                                Cycles
===========  ==========================================================  ===================
clear        writes zero to every row after reset                        256
sweep reads  reads row r of all banks in cycle r                         256
update pass  reads and writes row r of all banks, two cycles a row       about 520
decoder job  read-modify-write of one user's queue or user row, which    about 6, and 4 more
             a long BSR precedes with four cycles of index lookup (two   for a long BSR
             LCGs a cycle)
===========  ==========================================================  ===================

The order of jobs follows the order rules of the interface description. A sweep of
another group pauses a running pass at the next row boundary, after the rows in
flight are written, and the pass resumes where it stopped. A sweep of the pass's own
group is not accepted until the pass ends. Decoder jobs wait for a pass, except one
that was accepted before the grant message completed. Because the pass changes only
users of its own group, and user configuration jobs cannot run during a pass, the
point where a sweep pauses the pass never changes what either of them computes.

Metric lane
-----------

Each lane computes, for one user a cycle, the queue sum ``Q`` (19 bits), the lowest
non-empty LCG, the rate ``min(SE x prb, 256 Q)`` (17 bits), the two fixed-point logs,
and the 12-bit metric, as the interface description defines them. The logs use a
leading-zero count, a normalising shift and the 16-entry table ``T``, with truncation,
so ``L`` of an 18-bit value is at most 287 (9 bits).

When a sweep request is accepted, ``sweep_ctrl`` loads the sweep's group, PRB
budget, weights and bias (93 bits) into one snapshot register for each lane, and
the lane reads its snapshot directly in stage 1. A configuration packet behind the
request therefore never reaches a sweep in flight. Each snapshot sits behind its
own clock gate, so synthesis keeps the four copies and the placer puts each next
to its lane. A single register read by all four lanes would put the hop across
the die (394.6 ps to lane 2 in release 1.3) in front of stage 1's PRB multiplier
and weight mux. A sweep is accepted only after the previous list has left the
block, so a snapshot never changes under a lane that still holds users.

From release 1.2 a user is eligible only when its rate is non-zero, so a user
with ``se_index`` 0, or any user in a sweep with ``prb`` 0, is left out of the list.
The lane ANDs ``rate_nonzero = (|capture_se_index) & (|sweep_prb)`` into the input
of the eligibility register (``stage1_eligible``). Release 1.2 made this change as
an ECO on release 1.1's routed database, and the RTL has it from release 1.3.

The sort key is ``{M, ~user}``, 22 bits. Ties go to the lower user ID and no two
keys are equal, so the order is total and the list is unique.

Sorter and merge
----------------

The 16-key bitonic network has ten compare-exchange layers. The first three sort
each cycle's four lane results as they arrive. One four-input sorter
(``sort_quad``) does layers 1 and 2, and the layer-3 compares are registered with
the keys in that row's slot of the batch register, one copy of each compare result
for each 11 bits that it steers. Odd slots are stored in reverse, which gives the
rising order that the bitonic pattern needs, so one sorter serves all four slots.
The layer-3 muxes and the other seven layers run on the assembled batch in three
register stages, cut inside the distance-4 layer of the 16-key merge:

=======================  ========================================================  ========
Register row             Logic before it                                           Estimate
=======================  ========================================================  ========
slot                     layers 1 and 2, layer-3 compares                          935 ps
``sort_stage1``          layer-3 muxes, 8-key distance 4 and 2                     766 ps
``sort_stage2``          8-key distance 1, 16-key distance 8, distance-4 compares  808 ps
``sort_stage3``          distance-4 muxes, distance 2 and 1                        761 ps
``merge_stage1``         max step, distance 8, distance-4 compares                 809 ps
``running``, ``buffer``  distance-4 muxes, distance 2 and 1                        766 ps
=======================  ========================================================  ========

The estimates are register-to-register paths at SS from the flow's own synthesis of
the sorter and merge alone, with ideal clocks and no wires. Placed figures are in the
run records.

The merge keeps the running top 16 in falling order. It forms
``max(r_i, b_(15-i))`` of the running list and the sorted batch, which is bitonic,
and sorts it with four half-cleaner layers in two register stages. A batch arrives
every four cycles, so the merge has four cycles for its recurrence and must not take
an extra stage. On the sweep's last batch the output buffer loads from the last merge
stage together with the running list, so no register row is a plain copy.

Pipeline and timing budget
--------------------------

At SS an LVT gate takes about 25 ps and a flop's clock-to-output about 70 ps. A
compare-exchange on 22-bit keys (compare, select buffered to 44 mux inputs, mux) is
about 250 ps. The stage budget at 1,176 ps is::

    1176 - 35 (setup uncertainty) - 70 (clock to output) - 25 (setup)
         - 50 (5% OCV on about 1,000 ps) ≈ 1,000 ps, about 950 ps of logic with wires

which is three compare-exchange layers. Every register-to-register stage in the
lanes, sorter and merge must also use at least 55% of the period (647 ps), since a
stage with slack spends a flop row across a wide datapath. Only the SRAM capture
registers and paths from or to ports are set aside. The logic therefore goes
into few full stages. The stage into the sweep snapshots carries no logic, because
their inputs are registers of the decoder and ``cfg_regs``. It belongs to sweep
control, outside the rule's units, and the stage report prints it on its own line
without judging it. Where a stage boundary falls inside a compare-exchange layer,
the compare result is registered with the data, one copy for each group of at most
24 loads.

Fanout matters as much as depth here. Each sorter compare steers a pair of 22-bit
muxes, and the lane-valid and sweep-control registers reach all four lanes. Control
that reaches every lane is registered once per lane in the RTL and marked so that
flat synthesis keeps the copies. After global placement, and before the scan chains
are stitched, the flow clones any register in the lanes, sorter or merge that still
drives more than 24 loads, and records each clone.

Latency of a sweep
~~~~~~~~~~~~~~~~~~

From a batch's last SRAM read to its sorted batch the latency is fixed in the RTL and
frozen with it, at most 18 cycles. The frozen figures are in the RTL's localparams
and the run records. A sweep then takes::

    1 (acceptance to first read) + 256 (reads) + 1 (SRAM) + 3 (lane)
      + 4 (sort) + 2 (merge) + 9 (list beats)

cycles, about 277, against the limit of 256 + 40 = 296. From a batch's last read to
its sorted batch the RTL takes 9 cycles (frozen limit 18).

Port budgets
~~~~~~~~~~~~

Inputs arrive 530 ps after the mean clock arrival at the port registers, which leaves
about 1176 - 530 - 35 - 25 ≈ 590 ps inside, so every input goes into a register
through a few gates at most. Outputs are required 470 ps (m_topk) or 530 ps (ready)
before the next edge, which leaves about 670 ps, so every output comes straight from a
register. The ready outputs pass one AND gate with the synchronized reset.

Clocks, resets and modes
------------------------

==========  ==========================  ==================================
Clock       Period                      Registers
==========  ==========================  ==================================
core_clk    1.176 ns (850 MHz)          everything except the bus
fab_clk     1.000 ns, asynchronous      the two transport bus stages
==========  ==========================  ==================================

In the ``func`` mode both clocks run at speed and scan_en is 0. In ``shift`` scan_en
is 1 and both clocks run at 10 ns. The two domains exchange no data, so the reset
input is the only asynchronous path into the core.

``core_rst_n`` goes through a two-flop synchronizer (``reset_sync``) on core_clk.
All resets are synchronous, since no ASAP7 scan flop has an asynchronous reset, and
only control and valid registers are reset. The synchronizer's output gates
``s_bsr_tready``, ``s_grant_ready`` and ``m_topk_tvalid`` directly, ahead of the reset
pipeline, so no transfer completes once reset reaches the block. Registered copies of
the reset, one per unit, feed the control registers.

The minimum reset length is 4 core_clk cycles. The synchronizer shifts the pulse by
two edges without shortening it, so every unit's reset register sees the reset for at
least four cycles, which is more than the one cycle that a synchronous reset needs and
covers a first edge lost to metastability. After release the bank sequencer clears all
eight SRAMs in 256 cycles, and the readies stay low until the clear is done. The bus
has no reset and core_rst_n does not touch it.

Every pipeline stage with a valid is clocked through the ``clock_gate`` wrapper (an
ICG whose test enable is scan_en), so idle lanes, sorter and merge draw no clock
power between sweeps.

Floorplan
---------

The core is a 1.3:1 rectangle, wider than tall, sized for 54% utilization at the
floorplan with the macros counted. The SRAMs take
4 x 16.72 x 84.0 + 4 x 8.36 x 42.0 = 7,022 um2. With the planned 6,000 um2 of cells
that is a core of 24,100 um2, near 177 by 136 um. The flow derives the outline again
from the synthesized area (scan flops counted). Release 1.1's netlist gave 8,660.8 um2
of cells, so its core is 194.454 by 149.580 um (29,087 um2) and the die 198.774 by
153.900 um, with the SRAM band 84 um tall and 163 um wide and the lane channels 15.7 um.

That outline is frozen. The SoC floorplan holds the block at release 1.1's size, and
release 1.4 keeps its outline, pins, clocks and modes. Its RTL synthesizes to
7,934 um2 of cells against release 1.1's 8,019 um2 (8,568.8 against 8,660.8 um2 with
scan flops), and the rule above would shrink the core to 193.752 by 149.040 um.
``CORE_SIZE`` in ``flow/flow.mk`` therefore sets release 1.1's core, and the
floorplan report gives the size computed from the cells beside it. Release 1.4
comes to 53.60% at the floorplan, before the spare cells, which add 162.6 um2
(about 0.6 points).

The plan follows the data flow. BSRs and grants enter on the north edge, the SRAMs
stand on the south edge with the lanes between their pins, and the ranked list leaves
north.

::

    north:  s_bsr ........ core_clk core_rst_n scan m_topk ........ s_grant
    +------------------------------------------------------------------------+
    | bsr_decoder cfg_regs   sort_quad bitonic_sort16 topk_merge  grant_update |
    | bank_seq               sweep_ctrl        topk_tx                         |
    +--+------+----+-----+-----+----+------+------+----+-----+-----+----+------+--+
    |S1| Q0 > | L0 | <A0 | A1> | L1 | <Q1  | Q2 > | L2 | <A2 | A3> | L3 | <Q3  |S2|
    +--+------+----+-----+-----+----+------+------+----+-----+-----+----+------+--+
    south: SRAMs flush with the core edge

Q0 to Q3 are the queue banks (16.72 by 84 um) and A0 to A3 the user banks (8.36 by
42 um). Every macro's pins face its lane's channel (mirrored about Y west of a
channel, R0 east of it), and pinless sides abut. The SRAM band is
4 x 16.72 + 4 x 8.36 = 100.3 um of macros and four channels of 15 to 16 um, never
under 14 um so that their rows get taps, about 162 um. The channels open into the
north band above the short user banks. S1 and S2 are the two fabric bus stages,
fenced in columns at the west and east ends of the SRAM band (528 scan flops of about
0.13 um2 each, about 70 um2 a column).

The bus pins take the west (``tbus_in``) and east (``tbus_out``) edges within the
SRAM band, bit 0 at the south, each bit at the same height on both edges. 528 pins
over 84 um is a pitch of 0.16 um, two and a half M6 tracks (0.064 um). The wires cross
on M6 over the SRAMs, which block only M1 to M4, so the bus stays out of the sorter's
area and its repeaters land in the lane channels. ``fab_clk`` enters on the west edge
at the top of the band. Our three streams, core_clk, core_rst_n and the scan ports
take the north edge above the units that use them: about 230 pins over 177 um.

Signals route on M1 to M7. M8 and M9 carry power only.

Spare cells
-----------

Release 1.4 is the base for later metal-only ECOs. Such a change can rewire cells
and lengthen wires, but it cannot add or move a cell, so the gates a fix needs must
already stand near the logic it touches. The flow places 68 clusters of spare cells
over the standard-cell area, with the SRAMs and their halos aside, so that every
logic cell lies within 20 um (Manhattan, cell centre to cluster centre) of a
complete cluster.

=================  ========  ===========================================================
Area               Clusters  Points
=================  ========  ===========================================================
lane channels      16        four on each channel's centre line, 21 um apart
user-bank pairs    4         two above each abutting pair, on the seam
north band         40        a 10 x 4 grid, 19.4 by 15.9 um
bus fences         8         four on each fence's centre line, members of the fence
=================  ========  ===========================================================

The channel pitch is ``SPARE_CHANNEL_PITCH`` (20 um) fitted to the 84 um band, and
the north grid ``SPARE_NORTH_PITCH`` (19.5 by 17 um) fitted to whole columns and
rows. A square 20 um grid misses the distance rule (``design_review.rst``,
row 27). The bus columns were first planned with two or three spare repeaters each,
since their fences hold only bus flops and repeaters. The placed database shows
about 2,000 lane and repair cells inside the column areas but outside the fence
groups, as release 1.1's final database does, and with repeaters alone the worst
distance was 49.3 um. Each fence therefore holds four full clusters.

A cluster holds 22 spares and one tie cell:

=================================  ===========
Cells                              Per cluster
=================================  ===========
``INVx2``, ``BUFx2``               2, 1
``NAND2x1``, ``AND2x2``            3, 3
``NOR2x1``, ``OR2x2``              3, 3
``AND4x1``, ``OR4x1``              1, 1
``AOI21x1``, ``OAI21x1``           1, 1
``AOI22x1``, ``XOR2x2``            1, 1
``SDFHx1`` (scan flop)             1
``TIELOx1`` (tie cell)             1
=================================  ===========

Every spare is LVT, the design's own threshold voltage, because a metal-only change
cannot swap an implant. A cluster takes 2.39 um2, and the 68 clusters hold 1,496
spares and 68 tie cells. The cells are named ``spare_<cluster>_<kind>_<index>``
(``spare_c12_NAND2x1_0``), and the tie cell ``spare_<cluster>_tie`` drives the net
``spare_<cluster>_lo``.

Each spare gate is dont_touch, so repair neither sizes nor removes it. All its
inputs sit on its cluster's tie net and its output is open. The spare flop is a
full member of the design. Its D is on the tie net, its CLK on the ``core_clk``
port net before the clock tree is built, so it becomes a leaf of the free-running
tree near its cluster, and its SE on ``scan_en``. Stitching puts its SI and QN in
one of the ten core chains. A flop with a tied clock would be an unclocked
register, which sign-off's constrained check and the early check fail, and a flop
on no chain fails our chain checks (``design_review.rst``, row 23).

The spares come from their own stage, ``3_2_spares`` (``flow/scripts/spares.py``),
after cloning (``3_2_clone``) and before stitching (``3_3_stitch``). No spare is
then a clone's load, the spare flops join the chains, and detailed placement
legalizes every spare among the logic. The stage puts each cluster in a block three
rows tall at its point, and at placement the widest cluster reaches 2.95 um from
its centre to its farthest cell. Note that ``global_connect`` skips dont_touch cells
(ODB-0383), so the stage connects the supplies before it sets dont_touch.

``scripts/spare_record.py`` reads a placed or routed database and writes the spare
record, one line a spare with its cluster, name, cell, kind, place and tie net,
and each cluster's centre and spread. It fails unless every cluster holds the full
mix with its gates and tie cell dont_touch, their inputs on the cluster's own tie
net, no other load on that net and their outputs open, every spare flop has its D
on the tie net, its clock from ``core_clk`` through buffers alone, its SE on
``scan_en`` and its place on a chain, and every logic cell (taps, fill, macros and spares aside) lies within the 20 um
limit (``SPARE_MAX_DISTANCE``). ``make placed-spares`` runs it on the placed
database and ``make spare-record`` on the final one, as one of the routed checks of
``make signoff``. The final database's record is committed as
``runs/spare_cells.tsv``, and the next ECO takes its spares from it.
``make spare-record-probe`` writes one damaged copy of the placed database for
each check, all on cluster ``c36``, whose loss keeps the worst distance under
20 um. There are fourteen damages (a gate removed, the tie cell removed or
disconnected, a foreign load on the tie net, a gate's or the tie cell's
dont_touch cleared, a gate input or output moved, a gate unplaced, and the spare
flop's D, clock, SE, scan input and scan output broken), and the distance limit
is lowered to 15 um on the undamaged copy. Each must fail with its own line and
without a traceback.

===========================================  ====================  ====================
Spare record                                 At placement          Final database
===========================================  ====================  ====================
complete clusters                            68 of 68              68 of 68
spare cells, tie cells                       1,496, 68             1,496, 68
logic cells                                  69,920                75,464
worst distance to a complete cluster         17.81 um              17.82 um
widest cluster, centre to farthest cell      2.63 um               3.85 um
===========================================  ====================  ====================

The worst cell is ``_097343_`` at (131.38, 64.94) um at placement and
``_102532_`` at (66.58, 65.47) um in the final database.

Sign-off's equivalence, structure and crossings checks passed on release 1.3's
placed database with the spares in place, and again in release 1.4's sign-off
run.

Example: ECO 1 on one cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1's term shows what a cluster can do. Suppose release 1.4 had been built
without it. The flops of ``capture_se_index`` and of the lane's PRB snapshot
(``u_sweep_ctrl.lane_prb``) have only QN, so with ``s0`` to ``s3`` the QN outputs
of ``capture_se_index`` and ``p0`` to ``p8`` those of the snapshot, ten spares
rebuild the input of ``stage1_eligible``. ``low`` is the cluster's own tie net.

In lane 3 of release 1.4's final database the flops lie apart. Bits 0 and 1 of
``capture_se_index`` stand near (156.8, 72.5) um and bits 2 and 3 near
(161.0, 38.0) um, the PRB snapshot (``lane_prb[35:27]``) near (161.0, 75.0) um
and ``stage1_eligible`` at (151.2, 85.7) um. No cluster is within 20 um of all
of them. The best single cluster, ``c14`` at (156.4, 54.3) um, is 36.6 um from
``stage1_eligible``. Split over two clusters, the ``AND4x1`` goes in ``c14``
(23.1 um from the farthest ``capture_se_index`` flop) and the other nine gates
in ``c15`` at (156.3, 75.2) um, 7.5 um from the farthest snapshot flop and
15.6 um from ``stage1_eligible``, with one cluster-to-cluster wire (``z_se``)
of 21 um. The distances are Manhattan, from cluster centre to cell centre
(``runs/spare_cells.tsv``).

===========  ===================================  =====================================
Spare        Inputs                               Output
===========  ===================================  =====================================
``AND4x1``   s0, s1, s2, s3                       z_se (``se_index`` is 0)
``AND2x2``   p0, p1                               a1
``AND2x2``   p2, p3                               a2
``AND2x2``   p4, p5                               a3
``NAND2x1``  a1, a2                               n1
``NAND2x1``  a3, p8                               n2
``NAND2x1``  p6, p7                               n3
``OR4x1``    n1, n2, n3, low                      prb_nz (``prb`` is not 0)
``OAI21x1``  A1 = prb_nz, A2 = low, B = eligible  w
``NOR2x1``   z_se, w                              new eligible, to ``stage1_eligible``
===========  ===================================  =====================================

The last two gates give ``~z_se & prb_nz & eligible``, the old eligibility with the
rate term. The mapping was checked against ``eligible & rate_nonzero`` over all
2^14 combinations of its inputs. The two clusters' other spares stay free for
another fix.

Power grid
----------

The grid has M1 rails, M5 and M6 straps (M5 over the SRAMs, to reach their M4 supply
pins) and an M8 and M9 mesh that carries the block's supply pins. Static drop must
stay within 3% on each rail, with 3 mW in each queue bank and 1.5 mW in each user
bank on top of the cells' own power from the workload run.

Clock trees
-----------

core_clk feeds about 7,000 flops through the clock gates, and the eight SRAM clock
pins. The SRAM clock pins are taken off the tree builder's macro tree and hung on the
register tree, since a separate macro tree clocks them far from their flops and costs
hold buffers. fab_clk feeds only the two bus columns, balanced to each other because
both sit on port paths.

Each clock port drives a BUFx16f placed at the port, because the SDC's BUFx2 driver
cannot drive the 60 to 120 um of wire to the first tree buffer. The builder places
no dummy loads, and its own delay chains, which balanced the clock gates against
the free registers 40 to 80 ps past the large gated trees, are taken out. A clock
gate drives its tree directly as an ICGx4, without the builder's buffer behind it.
Long-wire repair splits leaf nets at 40 um and upper nets only above 80 um, so that
no branch takes a string of weak repair buffers that its neighbours lack. The
gated branches are then balanced to a high quantile of the leaf latencies by chains
of the kit's HB4xp67 delay cells, each worth about 2.3 BUFx2 steps at SS for 40% of
a BUFx2's internal energy, with BUFx2 for the remainder; a chain that drives flops
ends on a BUFx2, since a delay cell driving a leaf's flops gives 100 ps of clock
slew, and a leaf within 15 ps of the target takes none. Where a repair
buffer hangs a leaf net below another leaf net, the upper leaf's tap takes only the
smallest deficit among its own sinks and the leaves below it, and its own sinks
take the rest behind a buffer of their own, so that no leaf is pushed past the
target. The five grant_update gates, with 318 to 544 flops each spread over most of
the die, set the insertion delay: about 350 ps at SS at placement, against about
455 ps before these changes (``runs/clock_tree_1_1.rst``).

The global router gives the clock layers (M4 to M7) only to tree nets that drive no
register. Leaf nets route like data on M2 and up and detour where the lane channels
are crowded, so leaf clusters are kept within 25 um and clock-gate clusters within
60 um.

Scan
----

Every flop is a scan flop (SDFH, which has only QN, so the chains invert). The
twelve chains never mix clock domains. Ten carry core flops, the 68 spare flops
among them, and two the bus (528 each), split from the flop counts so that the
longest chain is as short as possible, and stitched by location after cloning and
the spare cells. At placement the chains hold 8,298 flops, 724 or 725 on each core
chain. Within a chain the flops of one clock gate follow each other, because a
shift path between two gated branches needs hold buffers for their skew. No chain
ends on a synchronizer's first stage. A shift path from one flop's QN to the next
flop's SI on the same leaf has 15 to 20 ps of hold slack at FF, so hold repair's
margin decides whether it takes a hold cell (``runs/hold_repair.rst``).

Flow
----

The flow is our own OpenROAD Tcl stages under make, with Python on OpenDB for
floorplan, pins, macros, scan, cloning and spares: synthesis (Yosys with
read_slang), floorplan and pins, power grid, scan swap, global placement, register
cloning, spare cells, scan stitch, detailed placement, clock trees, timing repair,
routing, ECO, fill, GDS and hand-off views. Each stage saves a database.

Timing repair after the tree keeps margins for what routing takes: 75 ps of setup,
10 ps of hold, and 20% of slew and capacitance against a slew limit of 313.6 ps,
98% of Liberty's. Hold repair uses the kit's RVT delay cells (HB4xp67), which
give the most delay per area, only where setup keeps its 75 ps margin, and BUFx2
elsewhere. Every hold cell then moves to the middle of its loads, so that the
weak delay cell never drives a long wire, and a second pass after legalization
restores what the moves took. Global route repairs slew and capacitance again on
its own parasitics, with every unchanged cell locked while the new buffers are
legalized.

The routed ECO swaps threshold voltages, faster for setup (to a 35 ps margin) and
slew and slower for hold, so that no wire changes. A net that stays over its slew
limit with the fastest driver is long from a detour. In a round with such a net,
the slew stage steps up the drivers of every net over 80% of the limit, buffers
the nets that a stronger driver cannot mend, and routes the whole design again on
its guides, because routing the changed nets alone among the kept wires left
shorts over the SRAM band. Its result is extracted and checked again, up to five
rounds with the last only checking, because each whole-design route moves other
long nets too. The same rounds put delay cells on any hold endpoint that the swaps
leave below 0 ps at SS or FF, since routing moves leaf clock arrivals that the
repair timed on placement parasitics. The routes take some setup slack, so the
swaps run once more on the slew stage's result.
LVT comes first (flops and clock buffers), SLVT only where a path needs it and on
at most 28% of cells, and RVT where slack allows, for leakage.

Release 1.2 was made as an ECO on release 1.1's routed database, with release
1.1's RTL, flow scripts, model, bench and cases left as they were. New cells went in
front of the eligibility registers, were legalized with every start cell locked,
and only the nets that gained or lost a pin were routed again (``runs/eco1.rst``,
commit ``3592bfa``). Release 1.3 folded that change into the RTL, model and cases,
and the release flow builds it whole.

A functional change after release 1.4 is a metal-only ECO on its final database.
It rewires spares taken from the spare record and routes only the nets that its
edit lists, among the kept wires. It adds no repair cell, removes no fill, and is
signed off with release 1.4's base layers frozen (``integration.rst``, Engineering
changes, and ``eco/README.rst``). Such a change can lengthen a wire but cannot move
a cell, so release 1.4 keeps at least 25 ps of setup slack at SS, a goal of its
sign-off configuration. Hold stays at or above 0 at SS, TT and FF in both modes,
with the 8 ps hold uncertainty as its margin. We set no higher hold floor, because
raising the placed repair margin from 10 to 14 ps would cost about 1,500 to 2,000
delay cells.

The slew stage and the ECO scripts share one changed-net route
(``flow/route_procs.tcl``). When the router stops on a pin without an access point
(DRT-1231), that pin's net loses its wires and the route runs again. The router
names the pin with the database's escapes, which the retry keeps. The slew stage
of releases 1.1 and 1.2 stripped them and could never find such a pin.

Verification
------------

The specification and the Python model (``model/uls_model.py``) come first. The
model is bit-exact at the ports and has its own tests. ``model/gen_cases.py`` turns
ordered request lists into the vector files of ``tests/cases``, and the top-level
testbench drives them into the RTL and checks every list beat against the model.
The bench was written from the specification alone. Its runs are listed in
``design.json``.

Those twelve runs are locked. ``dense`` reads every buffer size index back through a
queue that one grant pass drains to 8 units, which holds only for queues up to
1,032 units. The same generator writes two more cases into ``tests/cases``:
``large_levels`` and ``large_saturated`` read back the 95 larger table entries to
the unit, each from a queue drained over up to 64 passes. They run in ``make
extra-bench`` and, as ``[[extra_bench]]`` of ``signoff/uls_rank.toml``, in the
coverage and mutant checks; gate simulation runs the twelve alone.

Our own scripts cover what the sign-off command does not measure: utilization and the
floorplan rules, the SLVT share, the stage report (each stage's worst routed path at
least 55% of the period), the fanout report (at most 24 loads on any register in the
lanes, sorter and merge), a scan shift simulation through every chain, a
four-state reset simulation, and the spare record's checks.

RTL freeze
----------

The RTL is frozen at the sources that ``7f76b2d`` last changed under ``rtl/``. The
first full pass to GDS and sign-off (``runs/routed_design.rst``) called for no RTL
change: its setup misses after routing (lane to sorter, 54 ps) close by
threshold-voltage swaps on the routed database, and its other open items (hold on
the scan inputs, port skew, slew on routed nets) lie in the layout and the flow.
Bench, gate simulation, equivalence, rtl, structure and crossings passed on it. From here on a change under ``rtl/`` needs a reason from a
report, a review or a failing test, and its commit names that reason.

Risks
-----

=====================================================  ==============================================
Risk                                                   Plan
=====================================================  ==============================================
Fanout of compare results and lane control sets the    per-lane control in the RTL, clones after
critical paths                                         placement, compare results registered with
                                                       copies
Neither the latency nor the merge recurrence takes     stage grouping fixed at the first placed
an extra stage                                         timing, while RTL changes are cheap
The bus takes the sorter's area                        bus confined to the SRAM band, over the macros
                                                       on M6
SRAM views are typical only                            10% derate, SRAM figures marked as estimates
SRAM inputs need 50 ps of hold at every corner         room for hold buffers in the lane channels
=====================================================  ==============================================
