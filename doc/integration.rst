Wattrelos-ISU integration notes
===============================

This note is for the team that places the block in the chip. It says what we hand over, how the views are made, and what the top must provide at the block's pins. The ports themselves, their encodings and their budgets are in the interface document.

Views
-----

``make views`` writes the hand-off views of the final database into ``build/wattrelos/views``, and ``make check-views`` holds them to a few rules: every view present, a timing arc on every output of the abstract that is not constant, and the two corners apart.

====================== ===============================================================================
File                   What it holds
====================== ===============================================================================
``wattrelos.lef``      Abstract: outline, signal pins on M4 and M5, supply pins on M9, M1 to M7 blocked
``wattrelos_SS.lib``   Timing model at SS (slow cells, 0.63 V, 100 C), written with only SS loaded
``wattrelos_FF.lib``   Timing model at FF (fast cells, 0.77 V, 0 C), written with only FF loaded
``wattrelos.v``        Final netlist without fill and taps
``wattrelos.spef``     Parasitics extracted from the routed layout
``wattrelos.sdc``      Function-mode constraints after the clock tree
====================== ===============================================================================

The GDS is ``build/wattrelos/9_final.gds``. The fakeram and fakeregfile cells in it are empty, as the platform ships them, and are filled by the memory views at the top.

The timing models are written without the driving cell on the clock ports and without the 10 fF load that our constraints put on every port, since the writer would count both into every arc. The top adds its own.

Each model gives an output one clock-to-output delay per load and slew, and it follows the late path. At the fast corner this is later than the earliest path by up to about 120 ps (``lsu_req_valid`` read 402 ps in the FF model against 292.5 ps earliest in the timer, on the clock-tree database). The FF model therefore hides hold misses at the top on the block's outputs. Hold at the top must be timed on the netlist and SPEF instead.

Outline and supplies
--------------------

Signals use M1 to M7 only, and the block's supply grid comes up to M8 and M9, with the supply pins on the M9 straps. The top may route over the block on M8 and M9 between the straps, which the abstract gives as obstructions. The grid also leaves pin shapes on M8 where its straps meet the west and east edges.

Clocks and resets
-----------------

``clk`` (1.25 ns) and ``axi_clk`` (2.5 ns) are one synchronous pair: the chip must bring their rising edges to our pins aligned. Inside the block, buffers at the ``axi_clk`` pin bring the mean arrival of its tree to that of ``clk``, so paths between the two domains are timed as any other path. The port budgets count from the mean clock arrival at our registers, so the top's clock tree must allow for the block's insertion delay.

Each reset is synchronous to its own clock and is registered once at entry.

Scan
----

Seven chains run on ``clk`` and one on ``axi_clk``, stitched by location after placement. The chain order is in ``build/wattrelos/reports/scan_chains.txt``. Each chain's output is ANDed with ``scan_en``, so ``scan_out`` is 0 in function mode. Every link inverts, so a chain of odd length shifts out the complement of what went in. ``make check-scan`` shifts a pattern through every chain of the final database in Icarus.
