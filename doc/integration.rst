Wattrelos-ISU integration notes
===============================

This note is for the team that places the block in the chip. It says what we hand over for each stepping, how the views are made, and what the top must provide at the block's pins. The ports themselves, their encodings and their cycle-level behaviour are in the interface document.

In each release the block comes in two steppings with one netlist function, one outline and one pin plan. The A stepping runs the core clock at 1.25 ns (800 MHz). The B stepping is the A database brought to 1.20 ns (833 MHz) by a timing ECO that swaps, sizes and buffers cells only, so its abstract is the A stepping's and either can be placed in the same slot.

Release 1.1
-----------

Release 1.1 puts a clock gate on each clock pin of the block's memory macros, 24 in all, so that a bank's clock runs only in the cycles in which the bank may be accessed. The ports and their behaviour are unchanged, and each interface keeps its edge.

``scan_en`` opens these gates as it opens every other clock gate in the block, so in scan shift every bank is clocked on every edge, as in release 1.0.

The block's power changes, since the slice-table banks were clocked in every cycle and are accessed in few of them. The run record ``power_split`` splits the power of both releases by part. On the workload the A stepping draws 47.3 mW in release 1.1 (run ``release_1_1_signoff``) against 78.1 mW in release 1.0.

Release 1.1 keeps release 1.0's outline, pins, macro places and grid, so its abstract has the same shape and pins. Its views are written by the same targets into the same folders, as told under Views. Release 1.0 is rebuilt from its own commit, which the README names.

Views
-----

``make views`` writes the A stepping's views into ``build/wattrelos/views`` and ``make views-b`` the B stepping's into ``build/wattrelos_b/views``. ``make check-views`` and ``make check-views-b`` hold them to a few rules: every view present, a timing arc on every output of the abstract that is not constant, the two corners apart, and both clocks in each mode's constraints.

============================ ===============================================================================
File                         What it holds
============================ ===============================================================================
``wattrelos.lef``            Abstract: outline, signal pins on M4 and M5, supply pins on M9, M1 to M7 blocked
``wattrelos_SS.lib``         Timing model at SS (slow cells, 0.63 V, 100 C), written with only SS loaded
``wattrelos_FF.lib``         Timing model at FF (fast cells, 0.77 V, 0 C), written with only FF loaded
``wattrelos.v``              Final netlist without fill and taps
``wattrelos.spef``           Parasitics extracted from the routed layout
``wattrelos_func.sdc``       A stepping, function mode at 1.25 ns
``wattrelos_func_b.sdc``     B stepping, function mode at 1.20 ns
``wattrelos_shift.sdc``      Scan shift at 10 ns, for both steppings
============================ ===============================================================================

The GDS is ``9_final.gds`` in each build folder. The fakeram and fakeregfile cells in it are empty, as the platform ships them, and are filled by the memory views at the top.

The two Liberty models describe function mode, with ``scan_en`` at 0, and have no arc on ``scan_out``. Scan shift at the top is timed on the netlist and SPEF with ``wattrelos_shift.sdc``.

Each model is written in a session of its own, with only its corner's Liberty loaded, since with both loaded the fast model takes the slow clock-to-output. The models leave out the driving cell on the clock ports and the 10 fF load that our constraints put on every port, since the writer would count both into every arc. The top adds its own.

The platform's extraction rules have one corner, so one SPEF serves both timing corners, as it does in our sign-off.

Each model gives an output one clock-to-output delay per load and slew, and it follows the late path. At the fast corner this is later than the earliest path by up to about 120 ps (``lsu_req_valid`` read 402 ps in the FF model against 292.5 ps earliest in the timer, on the clock-tree database). The FF model therefore hides hold misses at the top on the block's outputs. Hold at the top must be timed on the netlist and SPEF instead.

The memory macros have only typical Liberty views. Timing through them uses the typical view at both corners with a derate of 10% on their delays and checks, and their power is the typical view's. Every timing and power figure that passes through a macro is therefore an estimate.

Pins
----

Each interface has one edge, and every pin sits on the edge's own layer.

======== ======= ====== =====================================================================
Edge     Layer   Pins   Ports
======== ======= ====== =====================================================================
North    M5      424    Front end, ``fe_``
East     M4      148    Load-store unit, ``lsu_``
South    M5      130    Multiply/divide unit, ``mdu_``
West     M4      127    AXI4-Lite ``axi_``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, scan
======== ======= ====== =====================================================================

The pin plan is placed by ``flow/pins.tcl`` from the floorplan, and the B stepping keeps it exactly.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` are one synchronous pair, ``axi_clk`` at twice the period of ``clk``. The chip must bring their rising edges to our pins aligned. Inside the block, buffers at the ``axi_clk`` pin bring the mean arrival of its tree to that of ``clk``, so paths between the two domains are timed as any other path.

=========== ====================== ====================== ======================================
Clock       A stepping             B stepping             Scan shift
=========== ====================== ====================== ======================================
``clk``     1.25 ns                1.20 ns                10 ns
``axi_clk`` 2.50 ns                2.40 ns                10 ns, edges aligned with ``clk``
=========== ====================== ====================== ======================================

Both clocks carry 40 ps of setup and 8 ps of hold uncertainty, and timing uses 5% on-chip variation.

``rst_n`` is synchronous to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Each is registered once by its own clock at entry, so the top drives them as ordinary synchronous inputs within their port budgets.

Port budgets
------------

The neighbour takes a share of the period of the port's own clock, and we take the rest. The shares are the same in both steppings, so the B stepping's budgets are those of the A stepping scaled by 1.20 over 1.25.

=============================== ============ =========== ===========================
Ports                           Clock        Share       A / B stepping
=============================== ============ =========== ===========================
Front end ``fe_``               ``clk``      40%         500 / 480 ps
Load-store unit ``lsu_``        ``clk``      45%         562.5 / 540 ps
Multiply/divide ``mdu_``        ``clk``      55%         687.5 / 660 ps
AXI4-Lite and ``axi_rst_n``     ``axi_clk``  35%         875 / 840 ps
``rst_n`` and scan              ``clk``      40%         500 / 480 ps
=============================== ============ =========== ===========================

Each share is an input delay or an output delay at the maximum, with 0 at the minimum. They count from the mean clock arrival at our registers, which the constraints name as a reference register. The top's clock tree must therefore allow for the block's insertion delay. Every port is driven by a BUFx4 and loads 10 fF in our timing. In scan shift, every port has 40% of the 10 ns shift clock.

Keep-out
--------

A 12 by 12 um square with its south-west corner at the centre of the core is kept for the chip's thermal and process monitor, which the chip floorplan places over this core's hot spot. The block has no cell, row, tap, rail or wire in it on M1 to M4. Our signals may cross it on M5 to M7, and the grid's straps above M4 run over it as everywhere else.

Outline and supplies
--------------------

The die is 187.056 by 135.0 um. Signals use M1 to M7 only. The block's grid has M1 and M2 rails, M5 and M6 straps, M8 straps at a 5.4 um pitch and M9 straps at a 21.6 um pitch, with the supply pins ``VDD`` and ``VSS`` on the M9 straps. The grid also leaves pin shapes on M8 where its straps meet the west and east edges. The top may route over the block on M8 and M9 between the straps, which the abstract gives as obstructions.

The specification allows 3% static drop per rail from the top's bumps to the cells. Our sign-off measures the block's own part, fed at the M9 straps, which we read as this level's share. For release 1.1, run ``release_1_1_signoff`` measured 1.59% on VDD and 1.39% on VSS on the A stepping and 1.64% and 1.44% on the B stepping, at the typical corner. That leaves the top at least 1.3% on VDD and 1.5% on VSS for its own grid and bumps. Release 1.0 drew more, 1.75% and 1.53% on its B stepping (run ``eco_steps``), so a top built for release 1.0 keeps its margin.

Scan
----

Seven chains run on ``clk`` and one on ``axi_clk``, stitched along the clock tree's leaves after the tree is built. The chain order is in ``build/wattrelos/reports/scan_chains.txt`` and the B stepping keeps it. Each chain's output is ANDed with ``scan_en``, so ``scan_out`` is 0 in function mode. Every link inverts, so a chain of odd length shifts out the complement of what went in. ``make check-scan`` shifts a pattern through every chain of the final database in Icarus.

Rebuilding the databases
------------------------

Both databases are rebuilt from the repository alone by::

    make signoff

It builds the A stepping from synthesis to its GDS in ``build/wattrelos``, then copies the A database into ``build/wattrelos_b`` and runs the B stepping's ECO round there (``make eco-b``), writes the views of both, runs our own checks on both, and signs off both configurations. ``make finish`` rebuilds the A database alone and ``make eco-b`` the B database from an A database that exists. A stage is redone only when the content of its inputs changes.
