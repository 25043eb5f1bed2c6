Design review
=============

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. A second reading of the plan found three more
cases (rows 11 to 13). Each row below gives the failing case, its severity, the fix
that the plan and the specification now carry, and the test or run that covers it.
Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Weights A, sweep G1, weights B. The weights packet needs no memory job and
       lands a few cycles in, so most of G1 would be ranked with B. A shift packet
       during a pass would split the group between two shifts.
     - high
     - Group, PRB budget, weights and bias are copied into each lane when the sweep
       is accepted. The shift is latched with the grant header.
     - bench run ``test=cfg_in_flight``
   * - 2
     - The batch register loaded from the four-input sorter's register, and the
       output buffer loaded from the running list, are copy stages of about 130 ps
       against a floor of 647 ps.
     - high
     - The four-input sorter writes straight into its batch slot. The output buffer
       loads from the last merge stage with the running list.
     - stage report on the placed design (and on the routed design later)
   * - 3
     - Sweep G1, grant G1, sweep G2. Two passes of 256 rows plus drains hold G2 back
       for about 544 cycles, and its sweep takes about 806 cycles.
     - high
     - One pass over the rows. A sweep of another group pauses it at a row boundary,
       and a sweep of the same group waits for its end.
     - bench runs ``test=workload`` (sweep_cycles) and ``test=pass_pause +gaps=1 +seed=1``
   * - 4
     - Sweeps A, B, C queued and m_topk_tready low from cycle 260. C's first batch
       merges into B's finished list.
     - high
     - A sweep is accepted only after the previous list has left the block.
     - bench run ``test=backpressure +stall_hold=900``
   * - 5
     - A three-beat packet cut by a core reset after beat 1. The neighbour still
       holds beat 2, which would be decoded as a header.
     - high
     - Header beats are marked on all three streams. After reset the receivers drop
       beats until a marked header.
     - bench runs ``test=reset_bsr``, ``test=reset_grant``, ``test=reset_topk``
   * - 6
     - s_grant_ready high mid-message. The synchronized reset reaches the logic
       while the ready register still shows 1, so a beat enters logic in reset.
     - high
     - The synchronizer's output gates both readies and m_topk_tvalid at the port.
       The specification gives the assertion latency.
     - bench check that no handshake completes from the synchronized reset to the
       end of the clear, in the three reset runs
   * - 7
     - Three lanes: 1024/3 rows is not whole, four banks do not split over three
       lanes, and four cycles of three lanes give 12 keys.
     - medium
     - The lane count is 4 or 2, whichever synthesis puts nearer 50,000 cells.
     - first synthesis record (``runs/trial_synthesis.rst``): four lanes kept, with
       the reasons, although two would land nearer 50,000 cells
   * - 8
     - A lane-valid register cloned after the chains were stitched is left off every
       chain, so full scan fails.
     - medium
     - Cloning runs after global placement and before stitching, and the chain
       split counts the clones.
     - chain report of the stitch stage and the fanout report; scan shift
       simulation of every chain on the routed netlist (``make scan-sim-final``,
       run by ``make signoff``), which also requires as many flops in the netlist
       as on the chains. Release 1.0 shifts 12 of 12 chains
       (``runs/release_1_0.rst``), and so does release 1.1
       (``runs/release_1_1.rst``).
   * - 9
     - 6,000 um2 of cells and 7,022 um2 of SRAM over 184 by 141 um is 50.2%, not 54%.
     - low
     - The outline is derived from the synthesized area at 54%.
     - utilization item of ``scripts/check_floorplan.py``
   * - 10
     - The kit's SRAM models OR each write into the old word, so the clear never
       removes X and queues never drain.
     - low
     - Our simulations use models that replace the word.
     - every bench run (the drain and clear results show in the lists)
   * - 11
     - Sweep A reads row 255 while request B waits. The output buffer is still empty,
       so B would be accepted and its parameters would reach A's last rows in the
       lanes. A later stall on m_topk would then lose a list.
     - high
     - A sweep is accepted only when no earlier sweep remains anywhere in the block,
       up to the last beat of its list.
     - bench runs ``test=backpressure`` and ``test=workload``
   * - 12
     - A grant for group A completes during a sweep of B, then a sweep of A arrives.
       No pass of A is running yet, so the sweep would rank queues that still hold
       the bytes just served. A BSR waiting behind a pass could likewise be overtaken
       by a sweep behind it.
     - high
     - Requests take effect in the order of their last beats. A sweep waits for
       every earlier s_bsr packet and for any accepted grant message of its group.
     - bench run ``test=pass_pause +gaps=1 +seed=1``
   * - 13
     - With ``avg - (avg >> k) + (served >> k)`` both terms vanish below ``2^k``. At
       k = 8 a user served 255 bytes every slot keeps an average of 0 for ever, and a
       starved user keeps 255, so the starved user loses every sweep.
     - high
     - ``avg = ((avg << k) - avg + served + d) >> k`` with a 16-bit dither register
       stepped once per pass, so averages move in both directions and the expected
       value is unbiased. The model follows it bit for bit.
     - model test of the dither case; bench runs ``test=workload`` and
       ``test=saturation``

Release 1.2 ECO
---------------

The plan for ECO 1 (a user whose rate is zero is not eligible, made on release
1.1's routed database) was read against the requirements, the specification, the
RTL, the model, the case generator, the bench and the flow scripts, and cases
were worked through it (rows 14 to 17). The ECO's scripts were then read the same
way, with the specification change and the requirements, working a sweep with
``prb`` 0, ``se_index`` changed between sweeps and during one, grants for a user
with ``se_index`` 0, a reset in mid-sweep, scan shift through the edited lanes
and the frozen placement and clock tree beside the new cells (rows 18 to 22).
That second reading took place after the edit and the first route had been tried
on a copy of release 1.1's final database, and before the release run.
Configurations are named as in ``signoff/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The term adds a pin to each lane's nine ``sweep_prb`` and four
       ``capture_se_index`` nets. Such a net was routed at 212 um for 131 um of
       half-perimeter with 341 ps of slew, and release 1.1 had 2.7 ps of room at
       SS. The release flow's slew round may upsize a start driver and locks only
       cells whose master is unchanged, so that cell would move. The start
       database is also filled to the last site.
     - high
     - Fillers come out first and the rows are filled once at the end. Every start
       cell is locked by name around each legalization, a start cell that drives
       a changed net is dont_touch while ``repair_design`` runs, and every step
       checks every start cell's place.
     - ``frozen`` of ``uls_rank_eco1`` (cells_moved 0), the ECO's start-cell
       report, and a round with a lowered slew target (``runs/eco1.rst``)
   * - 15
     - The bench opens ``tests/cases`` unless ``+cases`` is given, so the patched
       RTL fails ``saturation``, whose third list expects count 16 where release
       1.2 sends 0. A bench patched under ``build/`` would escape the lock.
     - high
     - No bench patch. The ECO's design description runs the locked ``tb/`` and
       points every run at the copy's cases with ``+cases``.
     - bench of ``uls_rank_eco1``; the same runs without ``+cases`` fail at
       ``saturation`` (``runs/eco_cases.rst``)
   * - 16
     - ``saturation`` sweeps with ``prb`` 0 and configures user 714 with
       ``se_index`` 0. ``random`` draws ``se_index`` from 0 to 15 and ``prb`` from
       0 to 511, so all its lists change, and its grant and BSR files with them.
     - medium
     - Both are regenerated in the copy with their own seeds and their list
       changes recorded. The nine other cases stay byte-equal.
     - ``make eco-model-test``, ``make eco-cases-check`` in CI, the bench of
       ``uls_rank_eco1``
   * - 17
     - The mutant draw cannot be told to take the new term, and CI running only
       lock, design and bench on the ECO would leave coverage and mutants on
       release 1.1's RTL.
     - medium
     - A fault removes the term (``eco/faults/no_rate_term.patch``, fails the
       bench). CI runs coverage and mutants on ``uls_rank_eco1`` and only lock,
       design and bench on ``uls_rank``.
     - ``faults`` of ``uls_rank_eco1``; CI
   * - 18
     - From a clean checkout nothing made ``build/eco/src``, so the ECO's design
       description named files that did not exist, and ``make signoff`` ran only
       ``uls_rank``.
     - high
     - ``make eco-src`` builds the copy from HEAD, the ECO's synthesis and stages
       depend on it, and ``make signoff`` runs both configurations.
     - CI on a clean clone; the release 1.2 run
   * - 19
     - With only the RTL patched, the copy's model and cases were release 1.1's,
       so the ECO's bench failed against the ECO, and no case sent a sweep with
       ``prb`` 0 or set ``se_index`` from 0 between two sweeps.
     - high
     - The model and generator patches, the model tests and the case
       ``zero_rate`` (row 16).
     - ``make eco-model-test``; extra bench ``test=zero_rate`` of
       ``uls_rank_eco1``
   * - 20
     - The rounds held every start cell dont_touch during hold repair. Every hold
       endpoint is a start flop, and OpenROAD inserts no buffer in front of a
       dont_touch load, so a rerouted scan link short of hold (lane 0's
       ``sweep_prb[2]`` to ``sweep_prb[1]``, with +1.5 ps at FF in release 1.1)
       could not be mended.
     - medium
     - Only start cells that drive a changed net are held, and only while
       ``repair_design`` runs. Hold repair holds nets alone, and the lock and the
       place check keep the start cells where they were.
     - ``eco/eco_round.tcl``; hold at every corner in sign-off
   * - 21
     - The router prints a pin with the database's escapes
       (``g_lane\[0\]...``), and the retry after DRT-1231 stripped them, so it
       could never find the pin. The ECO's first route had no retry at all.
     - medium
     - The escapes are kept, and both ECO routes use one retry procedure. The
       release flow's slew stage has the same fault and stays as it is, since its
       scripts are frozen (README, open items).
     - not exercised: no ECO route has met DRT-1231
   * - 22
     - ``make eco`` already named the release flow's routed timing ECO.
     - low
     - The ECO's targets are ``eco1``, ``eco1-handoff`` and
       ``eco1-routed-checks``.
     - ``Makefile``

Release 1.3 base
----------------

The plan for release 1.3 (ECO 1's function in the RTL, spare cells for later
metal-only ECOs, and release 1.1's outline, pins, clocks and modes) was read
against the requirements and the project as it stood at release 1.2: the locked
files, the ECO scripts, the flow and the sign-off configuration. Cases were worked
through it, and the spare grid was computed again from the core and the SRAM band
(rows 23 to 27). Row 28 came from the placed database of the release 1.3 run.
Rows 29 to 37 came from a second reading of the spare scripts and the fold-in,
kept apart from their writing, once the first routed database with spares
existed. It worked a spare flop in shift and functional mode, a cluster in a
lane channel beside hold buffers and the clock tree, the tie cells, ECO 1's
term in lane 3 on the nearest clusters, and the lock and CI on the first landing,
with queries on the placed and routed databases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Spare flops with a tied clock. A spare flop whose CLK sits on its cluster's
       tie cell is an unclocked register, which fails sign-off's constrained
       check and the early check. Present at stitching, it stops the stitcher,
       which finds no scan clock. Added after stitching, it is on no chain, so
       the placed check and the scan simulation's flop count fail.
     - high
     - Spares are made after cloning and before stitching. Each spare flop has
       its D tied low, its clock on the free-running ``core_clk`` tree near its
       cluster and its place on one of the ten core chains, which count it.
     - early and constrained checks, ``make placed-check``, and the scan
       simulation of 12 chains
   * - 24
     - The kept ECO scripts cannot make a metal-only change. The ECO route picks
       the nets of cells missing from the start record, and every spare is in
       that record, so a rewired spare's nets keep their old wires and its new
       pins stay open. The rounds insert buffers and delay cells and legalize
       them, which a base-layer freeze fails at the first cell.
     - high for the next ECO
     - Release 1.3 keeps the scripts and writes the spare record. The metal-only
       ECO routes a net list written by its edit, takes spares from the record in
       place of repair cells, never removes fill, and is judged with
       ``base_layers`` in the ``keep`` list of ``[frozen]`` (``eco/README.rst``).
     - the next ECO's ``frozen`` check with ``base_layers`` (not yet run)
   * - 25
     - ``zero_rate`` cannot be a thirteenth bench run. The bench takes twelve runs
       at most, and the locked run list already holds twelve. The case README
       names ECO 1's configuration and RTL line numbers that the fold-in moves,
       so it cannot be locked.
     - high
     - The locked run list replaces the workload run with gaps and stalls by
       ``+test=zero_rate +gaps=1 +stall=20 +seed=2``. The lock holds the twelve
       case folders and not the README.
     - bench and gatesim of ``uls_rank``; mutants compared with release 1.2's
       score
   * - 26
     - A hold floor of +5 ps is neither reached nor seen. The routed sessions load
       only the slow and fast corners, so TT (+6.2 ps in release 1.2) is never
       repaired, and the routed hold round repairs to +3 ps, so an endpoint at
       +1.5 ps comes back every round and the last round stops the flow. Raising
       the placed repair margin from 10 to 14 ps would cost about 1,500 to 2,000
       delay cells.
     - medium
     - No hold floor above 0, with the 8 ps hold uncertainty as the margin. Setup
       at SS of at least +25 ps stays, as a goal of the configuration.
     - hold at SS, TT and FF in sign-off; the setup goal
   * - 27
     - A square 20 um grid of clusters misses the 20 um rule (27 um at 56
       clusters, with 15.66 um channels and 2 um halos), an 18 um grid leaves a
       lane channel without a cluster, and no cluster serves the bus columns. A
       cluster of about 12 cells holds about one each of NAND2, NOR2, AND2 and
       OR2, while ECO 1's term from two-input gates needs eleven of them and an
       AOI21 in each lane, the gates of three clusters.
     - medium
     - Clusters on each channel's centre line at a 20 um pitch, a grid of about
       19.5 by 17 um over the north band, two above each user-bank pair, and
       spares in each bus fence (row 28). About 20 cells a cluster with the mix of
       ``plan.rst`` (Spare cells), 1.5 to 2% of the cells.
     - the spare record's worst distance and counts on the final database; the
       worked mapping of ECO 1's term (``plan.rst``, Spare cells)
   * - 28
     - The bus columns hold about 2,000 lane and repair cells outside the fence
       groups, as release 1.1's final database does. With spare repeaters alone
       in the fences, the worst distance from a logic cell to a complete cluster
       was 49.3 um.
     - medium
     - Four full clusters in each bus fence, on its centre line.
     - spare record of the placed database (17.85 um)
   * - 29
     - The 1,428 open spare-gate outputs have no parasitics. The routed
       port-skew, slew and stage reports count every driver without parasitics
       against a 1% guard (766 of 76,619 nets), so on the routed database all
       three stop with 1,460 bare drivers.
     - high
     - A driver counts only when its net has a load (``scripts/parasitic_check.tcl``,
       shared by the three reports).
     - the three reports on ``5_3_eco.odb`` with its SPEF (0 loaded drivers
       bare), and on a SPEF holding 100 of the nets, where all three fail
   * - 30
     - The spare record's probe proves less than it claims. All damages go
       into one copy and cascade into whole-cluster and distance failures, and
       any non-zero exit counts, a traceback too. Removing the output or flop-D
       check left the probe passing, and the clock, SE, chain, dont_touch and
       placement checks were never damaged.
     - medium
     - One damaged copy per check on a cluster whose loss keeps the distance
       under 20 um, each needing its own FAIL line and no traceback. A tie
       cell's dont_touch and a foreign load on a tie net are checked as well.
     - ``make spare-record-probe`` (15 damages); each check removed in turn
       from a copy of the script made the probe miss exactly its damage
   * - 31
     - The ECO scripts' release cleared dont_touch on every cell, so a
       metal-only ECO built on them would free all 1,428 spare gates and 68 tie
       cells, and the spare record would fail on its result.
     - medium
     - The hold records what it sets and the release clears only that, and
       ``release_all`` stops unless exactly the dont_touch found before is left.
     - hold and release around an empty change on ``5_3_eco.odb``: 1,496 kept
       (HEAD's scripts kept none)
   * - 32
     - Nothing said that a tie net losing a pin must be routed again. Its old
       wire would still land on the moved pin and short it to the new net.
     - medium
     - ``eco/README.rst`` and ``integration.rst`` put every such tie net on the
       list of changed nets.
     - the next metal-only ECO's route and LVS (not yet run)
   * - 33
     - The worked mapping of ECO 1's term named no cluster. Lane 3's inputs lie
       far apart, so no single cluster is within 20 um of all of them.
     - low
     - The example names its cluster and the wire lengths (``plan.rst``, Spare
       cells).
     - the mapping's check over all 2^14 inputs
   * - 34
     - Stitching puts free flops at the head and tail of a chain, so spare
       flops stand at 11 of the 20 core chain ends, one chain running from
       y = 12.7 to 33.7 um while the scan ports are at y = 153.6 um.
     - low
     - None in release 1.3. Port skew and hold in shift mode pass, and the
       chains shift.
     - ``make port-skew``, sign-off's timing in shift mode, ``make scan-sim-final``
   * - 35
     - The spare flop is not dont_touch, so a swap or resize could change its
       cell, and the record, which asks for ``SDFHx1_ASAP7_75t_L``, would fail.
     - low
     - None. The record fails on such a change, and no spare appears in the
       swap list of release 1.3.
     - ``make spare-record`` on the final database
   * - 36
     - ``make unit-test`` wrote its logs into ``build/`` without making it, so
       it failed alone in a fresh clone.
     - low
     - The target makes ``build/``.
     - ``make unit-test`` in a fresh clone (CI)
   * - 37
     - The design report's SLVT share counted the 1,564 spare and tie cells as
       logic, about 2% too low.
     - low
     - The share is taken over logic cells without spares and tie cells, and
       the share over all standard cells is printed beside it.
     - ``make design-report``
