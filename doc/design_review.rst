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
