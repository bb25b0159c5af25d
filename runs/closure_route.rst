closure_route: the closure flow's first run, stopped at global route
=====================================================================

This run rebuilt the block from an empty build folder with the closure flow of commits 2d8b727 and bf873e8, on twelve threads, to attack the causes that run ``backend_signoff`` found: hold cells on scan links between clock leaves, a crowded clock tree over the register file, pin crowding that global route did not see, and a grid too weak for the 3% drop. The stages up to the scan stage did what they were meant to do. The layout got harder to route, though: the wire length after the scan stage rose by 27%, and global route had to run its overflow iterations for over half an hour. No detailed route, GDS or sign-off run came of it.

What changed, and what it did
-----------------------------

**Scan after the tree.** The clock tree is now built on the placed design (``make cts``), and the scan stage (``make scan``) stitches the chains afterwards, the flops of each clock leaf next to each other, then repairs setup and hold. Seven chains of 1,496 or 1,497 flops on ``clk`` and one of 120 on ``axi_clk``, none ending on a reset entry register. From ``reports/6_scan.rpt`` and ``reports/6_scan_summary.rpt``::

    Links between flops of two clock leaves: 777
    hold WNS 3.7 ps at FF, 24.1 ps at SS
    cells 72319, of which 926 added by hold repair

**Clock tree.** Sink clusters of up to 30 within 40 um, in place of the builder's defaults. ``reports/5_cts_tree.rpt``::

    Total number of Buffers Inserted: 1049.
      BUFx12_ASAP7_75t_L: 1056

**Grid.** The denser M8 of run ``grid_estimate``, estimated there at 11.9 mV on VDD and 10.4 mV on VSS. The pdn stage took 1.8 minutes, and global route derates M5 to M7 by the same shares as before (17.5%, 22.7% and 11.3%), so the stack pads cost little routing.

**Padding and pin-dense bins.** Every cell is padded by a site on both sides in global placement and on its right in detailed placement, and global route holds back 70% of M2 and 60% of M3 in the 5 um bins with over 15 pins a square micron: 138 of the 928 bins.

======================================== ==================== ====================
Figure                                   ``backend_signoff``  ``closure_route``
======================================== ==================== ====================
HB hold cells after the tree's repair    5,078                924
Scan links between two clock leaves      7,636                777
Scan links with hold cells               4,609                251
Clock-tree buffers                       1,419                1,057
BUFx12 in the busiest 20 x 15 um bin     85                   52
Densest bin over the register file       71%, 18.3 pins/um2   73%, 16.6 pins/um2
Densest bin over the queues              78%, 16.4 pins/um2   64%, 12.6 pins/um2
HPWL after the tree, um                  498,482              631,950
Setup WNS at SS after the tree's repair  +42.1 ps             -11.4 ps
======================================== ==================== ====================

The first column's figures are those of run ``backend_signoff``'s clock-tree database (``6_cts.odb``, after its hold repair), except the two bin rows, which are of its global-route database. The second column's are of this run's scan database (``6_scan.odb``). Both were counted with the same scripts. Of the 251 links with hold cells, 239 join two leaves, 4 lie inside a leaf and 8 come from the scan-in ports.

What went wrong
---------------

Global placement is no longer timing-driven (run ``ci_global_place`` gives the reason), so the resizer's repairs came after legalization instead of inside the placer: ``repair_design`` inserted 7,047 buffers (+11.9% area, against 4,321 inside the placer in run ``backend_signoff``), and the legalizer, with the new padding, pushed them and their neighbours aside. HPWL grew from 379k um after global placement to 536k after the placement stage and 632k after the scan stage, where run ``backend_signoff`` had 449k and 498k. Setup repair after the tree ran for 35 minutes and still left -11.4 ps at SS (TNS -356 ps), on queue entry writes (``main_queue.gen_bank[1].gen_row[5].stored_control[17]``).

Global route then met overflow in its first pass and ran its extra iterations, slower each time (about three minutes an iteration by the 25th). A second global route of the same scan database with a milder pin-dense rule (66 bins over 16 pins/um2, M2 0.65 and M3 0.5) also had to run them.

Stage times
-----------

=============== ======== ========
Stage           Minutes  Peak GB
=============== ======== ========
Synthesis       5.2      0.37
Floorplan       0.5      0.67
Power grid      1.8      0.85
Global place    6.9      1.86
Place (repair)  26.4     1.83
Clock tree      14.9     1.75
Scan and repair 34.9     1.68
=============== ======== ========

Not done
--------

No detailed route, extraction, ECO, GDS or sign-off run. The grid's drop on a new layout, the clock slew at TT, and the routing markers are not measured. The ECO stage has still not run on a clean routed database.
