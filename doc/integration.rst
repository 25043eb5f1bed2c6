Integration notes
=================

These notes are for the SoC team that places the two copies of ``uls_rank``.

Views
-----

The hand-off views are built by ``make handoff`` into ``build/handoff`` from the
final database of the flow.

================================  ==========================================================
File                              Contents
================================  ==========================================================
``uls_rank.gds``                  Layout. The SRAMs are empty cells, because the PDK has no
                                  layout for them.
``uls_rank.lef``                  Abstract with the pins and one obstruction per layer over
                                  the block.
``uls_rank.v``                    Routed netlist without fill and tap cells.
``uls_rank_physical.v``           Routed netlist with every cell, fill and taps included.
``uls_rank.spef``                 Extracted parasitics. One rule set serves both corners.
``uls_rank_ss.lib``               Timing model at SS.
``uls_rank_ff.lib``               Timing model at FF.
``uls_rank.func.sdc``             Functional mode constraints.
``uls_rank.shift.sdc``            Scan shift mode constraints.
``timing_func.txt``,              The netlist, the SPEF and the SDC of each mode timed
``timing_shift.txt``              again in OpenSTA (``sta``) at SS.
``manifest.txt``                  Commit of the build and SHA-256 of every file above.
================================  ==========================================================

``make signoff`` builds the same views before it runs sign-off, and sign-off's
``rebuilt`` check compares them with the ones committed in ``views/``, which
hold release 1.4's. The abstract equals release 1.1's, since the outline and
pins are unchanged, and the timing models differ. Each file's first line
says that ``make handoff`` generated it. The GDS, the netlists and the SPEF are
built and never committed. Earlier releases keep their views at their own
commits: release 1.0 at ``c339685``, release 1.1 at ``6ab37a1``, release 1.2
(ECO 1) at ``3592bfa`` and release 1.3 at ``f336231``.

The timing read-back reads the netlist without physical cells, the SPEF and the
written SDC of one mode in OpenSTA's own binary with the SS libraries. It fails
unless the worst setup and hold slack of ``core_clk`` are within 1% (at least
0.1 ps) of the flow's final report of that mode. With an altered reference
(+2.0 ps on the setup line) it failed as it must.

The abstract obstructs M1 to M9 over everything the block draws, which is the whole
outline except the 2.1 um below the first row at the south edge. Nothing can be
routed across the block. Signal pins lie on M4 to M7 and the supply pins on M8 and M9. The
build compares every pin of the abstract with the database and stops on any
difference.

OpenROAD then reads the abstract back with the technology LEF into a fresh
database. Every pin shape, the supply pins' M8 and M9 shapes among them, must
equal a pin shape (datatype 251) of the same name and layer in the GDS within one
GDS database unit (0.25 nm), and each pin needs its label (datatype 2) on one of
its shapes on every layer it uses. Every pin shape and label at the top of the
GDS must belong to a pin of the abstract. The GDS names a pin shape by its net,
so a shape is named by the label on it, or by the labels on its net's other
shapes. The report is ``build/flow/reports/7_8_lef_gds.txt``. With one pin moved
by 96 nm, and with one pin renamed, in a copy of the abstract it failed as it must.

The timing models describe the functional mode (``scan_en`` at 0) at one corner each.
Each is written in an OpenSTA session of its own that has loaded only that corner's
cell libraries (the SRAMs have a typical view only, which both corners use). When
both corners are loaded in one session, the FF model receives the SS clock-to-output
delays, which would hide hold problems at the SoC level. A model contains

* setup and hold values of every input against its capturing clock,
* clock-to-output delays, as tables over the output load,
* the minimum and maximum insertion delay of ``core_clk`` and ``fab_clk``.

The clock insertion delay is part of every clock-to-output and check value, so the
SoC must time the block with propagated clocks. With an ideal clock, OpenSTA subtracts
the insertion delay from these values. The models do not include our port driver
(``BUFx2_ASAP7_75t_R`` in the SDC), the 5 fF output load or the SDC derates, because
the SoC applies its own. An input pin's capacitance covers its wire inside the block.
The build loads both models back into OpenSTA and fails unless the clock-to-output
delay of ``m_topk_tvalid`` is at least 10% smaller at FF than at SS.

The two SDCs are written by OpenSTA from the final database. Every port budget then
names the register that the block's own constraints chose as its reference (the
``-reference_pin`` of ``set_input_delay`` and ``set_output_delay``), so the files
stand alone with the netlist and the SPEF.

Placement and pins
------------------

* The block is a 1.3:1 rectangle. The SRAMs stand on its south edge, and M1 to M4 are
  blocked over them.
* ``tbus_in`` pins are on the west edge and ``tbus_out`` on the east edge, on M6,
  within the SRAM band, bit 0 at the south, each bit at the same height on both
  edges. The bus owner's wires can therefore run straight through the outline.
  ``fab_clk`` enters on the west edge at the top of the band.
* Every other signal pin is on the north edge. ``s_bsr`` sits at the north-west,
  ``s_grant`` at the north-east, ``m_topk``, the clock, the reset and the scan ports
  in the middle.
* Signals use M1 to M7. M8 and M9 carry the block's supply pins (VDD, VSS) as a
  mesh, to be joined from the SoC grid above.

Clocks and resets
-----------------

* ``core_clk`` (850 MHz) and ``fab_clk`` (1.0 GHz) are asynchronous and exchange no
  data inside the block.
* ``core_rst_n`` is asynchronous, active low, at least 4 core_clk cycles long, with
  core_clk running. It does not touch the transport bus.
* Port budgets assume external delays of 530 ps on s_bsr and s_grant, 470 ps on
  m_topk and 500 ps on the bus, against the mean clock arrival at the port
  registers, a BUFx2_ASAP7_75t_R driver and 5 fF on every output.

Test
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at 10 ns, every
clock gate is open, and the twelve chains run from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 9 are core_clk flops, chains 10 and 11 the bus flops. The core chains
also hold the 68 spare flops, whose D is tied low. Each chain inverts at every
stage, because the scan flops have only an inverted output. The chain lists
are in ``build/flow/reports/scan_chains.txt`` after the stitch stage.

Clock insertion
---------------

The mean clock arrival at the block's registers, which is the reference of every
port budget, is 358.2 ps at SS, 258.7 ps at TT and 202.7 ps at FF for
``core_clk`` in the release 1.1 run (``runs/release_1_1.rst``, sign-off's
figures), against 466.9, 336.8 and 262.0 ps in release 1.0. Every port register
lies within 23.9 ps of that mean at SS (17.4 ps at TT, 13.6 ps at FF), against the
58.8 ps that the budgets allow. ``fab_clk``'s port registers lie within 11.4 ps of
its mean (253.4 ps at SS, against 315.1 ps in release 1.0). The arrivals at the
registers of ``core_clk`` span 308.5 to 452.9 ps at SS (the flow's final report).
The views carry these insertion delays, so an SoC that balanced its clock to
release 1.0's views must balance again.

Power
-----

The IR-drop limit of 3% per rail covers the block alone. At the SoC level the drop of
the SoC grid adds to it, so the SoC budget must leave the block its share.

In the release 1.1 run, the block's own static drop was 1.78% (12.5 mV) on VDD and
1.72% (12.1 mV) on VSS, of the 3% per rail, fed over its M9 pin shapes. The
functional workload drew 49.8 mW (release 1.0: 51.5 mW), of which 37.5 mW is the
SRAMs' (19.5 mW from their Liberty views and 18.0 mW that the limits add per macro,
3.0 mW for each queue bank and 1.5 mW for each user bank) and 1.1 mW leakage. The
rest, 12.3 mW, splits into 2.6 mW for the clock network, 3.7 mW for the registers
and 6.0 mW for the combinational cells. The SRAM views are typical only,
so both figures are estimates.

Engineering changes
-------------------

Release 1.4 is a new implementation of the block from its RTL. It is release
1.3's function with one register row fewer: the lanes read sweep control's
per-lane parameter snapshots and keep no copy of their own. Its outline, pins,
clocks, modes, latency and throughput are those of releases 1.1 to 1.3, so a
floorplan built with any of them takes release 1.4 as it is, with its own timing
models, netlist, SPEF and GDS. Its base layers are new. Release 1.3 was the
first base with ECO 1's zero-rate term in the RTL, and release 1.2 was release
1.1's routed database with 22 cells added by ECO 1.

Release 1.4 carries 68 clusters of spare cells for later metal-only ECOs, spread
so that every logic cell lies within 20 um of a complete cluster (``plan.rst``,
Spare cells). The spare gates have their inputs tied low and their outputs open,
and the spare flops sit on the core clock tree and the core scan chains, so they
draw leakage and some clock power but change no function. The spare record
(``runs/spare_cells.tsv``, written by ``scripts/spare_record.py`` through
``make spare-record`` from the final database and committed with release 1.4's
views) lists every spare with its cluster, cell, place and tie net.

A later change to release 1.4 is made as a metal-only ECO on its final database.
The ECO takes its spares from the spare record. The edit moves their inputs from
the tie net to the logic, connects their outputs, and writes the list of nets
that it changed. Only those nets lose their wires and are routed again among the
kept ones. Every tie net that loses a pin must be on that list, because moving an
input off the tie net changes the tie net too. Otherwise its old wire still lands
on the moved pin and shorts it to the new net. The ECO adds no repair cell and
removes no fill, and a sign-off configuration of its own judges it with the base
layers of release 1.4's final database frozen. Only the block's metal and via
layers change, and the SoC takes the ECO's views in place of release 1.4's.

The scripts in ``eco/``, which ECO 1 used, stay as the start of that flow, and
``eco/README.rst`` gives what they do and what a metal-only ECO must change in
them. They keep the spares' dont_touch. While repair runs they hold other nets
and cells, and afterwards they release only what they held, so the spare gates
and tie cells are still dont_touch when the spare record checks the ECO's
result.

``make backend handoff`` builds release 1.4 and its views, and ``make signoff``
signs it off and runs our own checks on the routed design, the spare record
(``make spare-record``) among them. ``make placed-spares`` checks the spares of the
placed database, and ``make spare-record-probe`` shows that each of those checks
fails on a copy with its own damage, and the distance check on a tighter limit.
Releases 1.1, 1.2 and 1.3 are built from their commits (``6ab37a1``, ``3592bfa``
and ``f336231``), where ``make signoff`` builds release 1.1, at ``3592bfa`` ECO 1
on it, and at ``f336231`` release 1.3.

Not checked
-----------

* The SRAMs have typical views only. Every SRAM timing path and the SRAM power
  rest on them, derated by 10% at SS, so those figures are estimates.
* The GDS holds the SRAMs as empty cells, since the kit has no layout for them.
  DRC and LVS cover the block around them, not inside them.
* The technology LEF has no antenna rules, so no antenna check runs. The kit has
  no current-density limits, so electromigration is not checked.
* Sign-off's DRC reads 64 of the 320 windows of the layout. Static IR drop is
  checked, dynamic drop is not.
* The timing models cover the functional mode. Shift-mode timing at the SoC
  level needs the netlist, the SPEF and ``uls_rank.shift.sdc``.
* Scan is checked by flushing all twelve chains in simulation of the routed
  netlist. No test patterns were generated, so stuck-at coverage is not known.
