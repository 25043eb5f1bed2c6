Runs
====

Every run that decided something, failed ones too. Timing is at SS (0.63 V, 100 C)
with 5% OCV, in the functional mode, with placement parasitics and ideal clocks
until the clock tree is built. Hold with ideal clocks says little and is given
only for completeness. SRAM timing rests on the macros' typical-only view, derated
by 10%, so every SRAM path figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS core / fab (ps)
     - TNS core (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, cell area
   * - `trial_synthesis`_
     - working tree before ``7f76b2d``
     - detailed placement
     - -100.2 / +161.8
     - -6,938.8 (117 endpoints)
     - +12.3
     - not routed
     - not routed
     - 65,581 synthesized, 7,849 um2
   * - `first_placement`_
     - ``2915c94``
     - detailed placement
     - +21.7 / +162.5
     - 0
     - +12.2
     - not routed
     - not routed
     - 68,639 synthesized, 70,263 placed, 8,661 um2 at the floorplan

   * - `clock_tree`_
     - ``2915c94`` placed database, tree and repair scripts of this record
     - timing repair after the clock tree
     - +10.9 / +141.1 (FF hold +3.8 / +9.7)
     - 0
     - +14.1 SS, +3.8 FF
     - 0 at global route
     - not routed
     - 82,811 cells

   * - `global_route`_
     - ``f4c623e``, repaired database of ``clock_tree``
     - global route
     - -306.4 / +113.1
     - -61,819.0 (660 endpoints)
     - -147.2 SS, -142.7 FF
     - 0 after 13 extra rounds
     - not routed
     - 82,811 cells
   * - `global_route`_
     - chains by clock gate, tree clusters of 25 and 60 um
     - global route
     - -245.1 / +150.7
     - -33,370.5 (498 endpoints)
     - -155.1 SS, -147.1 FF
     - 0 after 12 extra rounds
     - not routed
     - 77,799 cells
   * - `global_route`_
     - the same, resistance-aware routing
     - global route
     - -50.3 / +150.0, -70.4 after the stage's repair
     - -4,188.6 (244 endpoints)
     - -7.8 SS, +0.2 FF; -19.2 FF after repair
     - 0 after 12 extra rounds
     - not routed
     - 77,799 cells

   * - `routed_design`_
     - this record's flow, global-route database of ``b252acd``
     - GDS and the whole sign-off run
     - -54.3 / +161.5 (+10.1 after the ECO's swaps, not routed)
     - -2,819.9 (134 endpoints)
     - -35.7 SS, -23.2 TT, -18.2 FF (scan inputs)
     - 0; detailed route 0 violations
     - 0 beyond stock rules
     - 77,799 cells, 57.35%
   * - `closure`_
     - ``make signoff`` on a clean clone of ``1661b78``, moved to ``e7d0e03`` before the ECO
     - GDS, the whole sign-off run and the own checks (3 h 18 min)
     - +10.3 / +151.8 after the ECO's swaps (-67.1 routed before it)
     - 0
     - -1.0 SS, -1.2 TT, -1.3 FF (update pass)
     - 0; detailed route 0 violations in 5 passes
     - 0 beyond stock rules; 99 open nets from the ECO
     - 78,207 cells, 57.50%, SLVT 1.95%
   * - `release`_
     - ``make signoff`` on a clean clone of ``ce176b6``, moved to ``c822ce6`` during repair
     - GDS, the whole sign-off run and the own checks
     - +20.2 / +158.1 after the ECO's swaps (-31.5 routed before it)
     - 0
     - +12.8 SS, +11.4 TT, +4.2 FF
     - 0; detailed route 0 violations in 9 passes
     - 0 beyond stock rules; LVS pass
     - 85,304 cells, 59.66%, SLVT 1.38%
   * - `slew_eco`_
     - ECO, final and hand-off stages of ``fb8dd0f`` on the release run's routed database, and ``signoff run``
     - GDS, the whole sign-off run and the own checks
     - +20.2 / +158.2
     - 0
     - +12.8 SS, +11.0 TT, +4.1 FF
     - 0; slew stage route 0 violations in 4 passes
     - 0 beyond stock rules; LVS pass
     - 85,313 cells, 59.66%, SLVT 1.40%
   * - `slew_eco`_ (whole run)
     - ``make signoff`` on a clean clone of ``72c9bf4``
     - GDS, the whole sign-off run and the own checks (4 h 1 min); SIGNOFF OPEN on the slew row
     - +20.2 / +158.1, byte-equal to the release run
     - 0
     - +12.8 SS, +11.4 TT, +4.2 FF
     - 0; detailed route 0 violations in 9 passes
     - 0 beyond stock rules; LVS pass
     - 85,304 cells, 59.66%, SLVT 1.38%

   * - `release_1_0`_
     - ``make signoff`` on a clean clone of ``c339685`` (release 1.0)
     - GDS, the whole sign-off run and the own checks (4 h 57 min); SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +20.2 / +158.2
     - 0
     - +12.8 SS, +11.0 TT, +4.1 FF
     - 0; detailed route 0 violations in 9 passes, slew stage 0 in 4
     - 0 beyond stock rules; LVS pass
     - 85,313 cells, 59.66%, SLVT 1.40%

   * - `baseline_1_0`_
     - ``make signoff`` on a clean clone of ``c339685`` (release 1.0), rebuilt as the baseline of hold buffers, clock trees and power
     - GDS, the whole sign-off run and the own checks; SIGNOFF PASS, figures equal to release 1.0's
     - +20.2 / +158.2
     - 0
     - +12.8 SS, +11.0 TT, +4.1 FF
     - 0; detailed route 0 violations in 9 passes, slew stage 0 in 4
     - 0 beyond stock rules; LVS pass
     - 85,313 cells, 59.66%, SLVT 1.40%; 11,264 hold buffers, 2,655 clock-tree cells

   * - `synthesis_1_1`_
     - ``d82d811`` and trial synthesis scripts (registers stored inverted; flat mapping)
     - detailed placement; sign-off's rtl and equiv checks on the placed databases
     - -52.1 / +145.7 inverted, -45.2 flat (-12.1 / +162.5 release flow)
     - -5,270.2 inverted, -936.1 flat
     - not judged
     - not routed
     - not routed
     - 67,512 placed (inverted, rtl FAIL), 62,872 placed (flat, rtl PASS)
   * - `clock_tree_1_1`_
     - release 1.0 placed database, tree scripts of this record (trials 0 to 17)
     - timing repair after the clock tree
     - -61.1 before repair, +62.6 after (placement parasitics)
     - -1,939 before repair
     - +34.9 SS, +12.4 FF after repair
     - not routed
     - not routed
     - 1,753 tree cells (2,571), 9,984 hold buffers with release 1.0's repair
   * - `hold_repair`_
     - release 1.0 and 1.1 trees, hold repair trials A to D
     - timing repair; global route for B, C and the integration
     - +71.8 after repair in D (placement parasitics)
     - 0 after repair
     - +10.0 FF after repair; GRT-0183 in B's global route
     - 0 at global route
     - not routed
     - 1,970 hold cells in D (11,264), 74,394 cells after repair
   * - `trial_1_1`_
     - scripts of ``d40e987``, built in stages in trial folders
     - GDS, views and the whole sign-off run; SIGNOFF FAIL on the record only
     - +35.2 / +156.5
     - 0
     - +8.1 SS, +5.0 TT, +0.6 FF
     - 0; detailed route 0 violations
     - 0 beyond stock rules; LVS pass
     - 75,464 cells, 9,493.1 um2, 57.25%, SLVT 0.87%; 1,979 hold cells, 1,837 tree cells
   * - `trial_1_1`_, trial E
     - scripts of ``7abde9e`` (HB4xp67 delay chains in the trees)
     - GDS, views and the whole sign-off run; SIGNOFF FAIL on the rebuilt views and the record only
     - +35.1 / +155.9
     - 0
     - +9.6 SS, +6.2 TT, +1.5 FF
     - 0; detailed route 0 violations
     - 0 beyond stock rules; LVS pass
     - 75,133 cells, 9,479.7 um2, 57.20%, SLVT 1.01%; 2,057 hold cells, 1,402 tree cells; 12.35 mW without the SRAMs
   * - `release_1_1`_
     - ``6ab37a1``, whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
     - GDS, views, SIGNOFF PASS (28 passed), own checks passed
     - +35.1 / +155.9
     - 0
     - +9.6 SS, +6.2 TT, +1.5 FF
     - 0; detailed route 0 violations in 7 passes
     - 0 beyond stock rules; LVS pass
     - 75,133 cells, 9,479.7 um2, 57.20%, SLVT 1.01%; 2,057 hold cells, 1,402 tree cells; 49.83 mW

   * - `eco1`_ (release 1.2)
     - ``e10ab2a``, whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone; ``3592bfa`` (own-check rules) again in the same clone
     - release 1.1 to GDS, ECO 1 on its database to GDS and views, SIGNOFF PASS on both configurations (28 and 30 passed), own checks passed after the fix; cases in `eco_cases`_
     - +35.1 / +155.4
     - 0
     - +11.0 SS, +6.2 TT, +1.5 FF
     - 78 nets rerouted; ECO route 0 violations in 6 passes
     - 0 beyond stock rules; LVS pass
     - 75,155 cells (22 added, 0 removed, resized or moved), 9,482.0 um2, 57.21%; 49.83 mW; ECO stage 1,355 s

   * - `release_1_3`_
     - ``8fd15fb`` to ``c32a349`` from a clean clone (stopped twice in the slew stage for its fixes); ``make signoff SIGNOFF_FLAGS=--record`` again at ``35c8996`` with the views
     - GDS, views, SIGNOFF PASS (29 passed), ``--release`` PASS (31 passed), own checks passed
     - +30.6 / +138.6
     - 0
     - +15.7 SS, +7.8 TT, +2.6 FF
     - 0; detailed route 0 violations; slew stage 175 drivers upsized and the design routed again, 0 violations
     - 0 beyond stock rules; LVS pass
     - 76,718 cells with 1,496 spares and 68 tie cells, 9,659.6 um2, 57.82%, SLVT 1.08%; 2,742 hold cells, 1,636 tree cells; 50.31 mW

   * - `release_1_4`_
     - ``c51ace4`` to ``c950b87`` from a clean clone (stopped in the slew stage's third round and in its sign-off for the fixes); ``signoff run --release`` at ``7614752`` with the views
     - GDS, views, SIGNOFF PASS (``--release``, 31 passed), own checks passed
     - +35.6 / +167.4
     - 0
     - +13.0 SS, +7.6 TT, +2.1 FF
     - 0; detailed route 0 violations; slew stage three whole-design routes (188, 34 and 19 drivers upsized), 0 violations; 20 cells swapped after it
     - 0 beyond stock rules; LVS pass
     - 77,028 cells with 1,496 spares and 68 tie cells, 9,628.0 um2, 57.71%, SLVT 1.09%; 2,894 hold cells, 1,535 tree cells; 50.12 mW

.. _eco1: eco1.rst
.. _release_1_3: release_1_3.rst
.. _release_1_4: release_1_4.rst
.. _eco_cases: eco_cases.rst
.. _release_1_1: release_1_1.rst
.. _trial_1_1: trial_1_1.rst
.. _hold_repair: hold_repair.rst
.. _clock_tree_1_1: clock_tree_1_1.rst
.. _synthesis_1_1: synthesis_1_1.rst
.. _baseline_1_0: baseline_1_0.rst
.. _release_1_0: release_1_0.rst
.. _slew_eco: slew_eco.rst
.. _release: release.rst
.. _closure: closure.rst
.. _routed_design: routed_design.rst
.. _global_route: global_route.rst
.. _trial_synthesis: trial_synthesis.rst
.. _clock_tree: clock_tree.rst
.. _first_placement: first_placement.rst

The second run is the one that CI repeats on every landing (``make ci`` from a clean
checkout, 533 s on this machine, 738 s once the reset and scan simulations joined,
1,286 s on ``1661b78``; with release 1.2's model tests, case comparison and
bench, coverage and mutants, 942 s on ``e10ab2a`` beside a release run and
637 s on ``3bda447`` alone). Its reports are in ``build/flow/reports``, and
short excerpts are in the records.
