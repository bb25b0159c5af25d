grid_estimate: the power grid sized to the drop budget
======================================================

Run ``backend_signoff`` measured a static drop of 52.0 mV on VDD (7.43%) and 58.2 mV on VSS (8.31%) against 3% of 0.7 V, 21 mV a rail at the typical corner. The worst points were the commit-buffer banks on the north-west and the slice-table banks on the north edge, with the drop spread over the whole die and rising to the north. This run finds where the drop is and sizes the grid to the budget. Its figures are estimates: they keep run ``backend_signoff``'s placement, wiring and per-instance power, and change only the grid. The sign-off figure on a new layout is in run ``closure_route``.

Method
------

Sign-off leaves the analysis script that it ran in its folder (``ir/VDD.tcl`` and ``ir/VSS.tcl``). We ran that script again on the final database, outside the repository, in two ways: with one layer group's resistance set near zero at a time, to see how much of the drop each group carries, and with the grid wiring removed and drawn again by a candidate grid script, with the new M9 pin shapes as the sources, as sign-off takes them. These runs are not committed, since the script is sign-off's. Our grid script is ``flow/pdn.tcl``.

Where the drop was
------------------

Each row is how much the drop at the worst point falls when that group is made ideal. The grid is a mesh, so the parts overlap and add up to more than the total.

===================================== ========== ==========
Layer or via level made ideal         VDD (mV)   VSS (mV)
===================================== ========== ==========
M1 and M2 rails                       5.8        7.0
V1 to V4 under the M5 straps          9.8        7.3
M4, the macros' supply pins           8.6        3.8
M5 straps, 0.12 um at 5.4 um          34.5       47.0
M6 straps, 0.288 um at 5.4 um         20.4       10.9
V5 to V7 stacks from M5 to M8         10.7       13.2
M8 straps, 1.6 um at 21.6 um          2.3        2.9
V8 to M9                              0.2        0.3
===================================== ========== ==========

Sign-off takes each whole M9 strap as an ideal source, so the drop is all below M9, and most of it is current running along the thin M5 straps between a row or a macro and the nearest M8 strap. M8 had six straps a net at 21.6 um. The last ones were at y 117.5 (VDD) and 112.1 (VSS) against a core top of 132.84, so the top rows and the north banks were 14 to 19 um of M5 away from M8, while the south edge had straps at y 4.1 and 9.5. Each commit-buffer bank (6.4 mA, 6.08 um wide) was crossed by a single M5 strap of each net.

Budget and grid
---------------

We gave each part of the path a share of the 21 mV and kept 7 mV for the next placement and tree:

============================================ ======
Part                                          mV
============================================ ======
Macro pins (M4, V4) into M5                   3
M5 from a row or a macro to M8                3
V5 to V7 stacks to M8                         3
M8 to M9                                      3
Rails and V1 to V4 under the cells            2
Margin                                        7
============================================ ======

The new grid puts a VDD and a VSS M8 strap, 1.6 um wide and 1.0 um apart, in every gap between two M6 pairs, a pitch of 5.4 um a net instead of 21.6. Every row is then within 2.7 um of M8 of each net, and every macro has both nets' M8 across it. The macros get M5 straps of their own at 0.96 um, on the M5 tracks, so that a macro's current leaves through 5 to 15 straps a net instead of 1 to 3. The rails, the core M5 and M6 straps and M9 are as before, and M7 holds no strap, only the pads of the stacks.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - Run ``backend_signoff``
     - 52.0 mV (7.43%)
     - 58.2 mV (8.31%)
   * - M8 spread evenly at 5.4 um a net
     - 11.9 mV
     - 259.7 mV, since the VSS stacks fell on VDD M6 and were dropped
   * - M8 at 10.8 um a net
     - fails (PSM-0069): a macro without both nets' M8 across it is not connected
     - fails in the same way
   * - M8 pair in each gap between M6 pairs
     - 11.9 mV (1.69%), commit bank 1
     - 10.4 mV (1.48%), commit bank 2

The last row is ``flow/pdn.tcl``. The stacks went from about 206 to about 1,100 a net and the V8 arrays from 54 to 216. The stack pads take about 6 of the 84 M7 tracks in each 5.4 um column, every 2.7 um, and the macro straps about 40% of the M5 tracks over the macros.

If the slice-table banks' clocks were gated by their access, so that the macros drew a quarter of their power, the estimate would fall to 7.1 mV on VDD and 5.7 mV on VSS with this grid, and to 14.8 and 20.0 mV with the old one. The grid alone meets the budget with margin, so the RTL stays frozen.

Not checked here
----------------

The deck's rules on the new via arrays and on M8 straps 1.0 um apart, the routability cost of the pads and macro straps, and electromigration (ASAP7 gives no current limits). The largest branch current fell from 5.3 to 3.1 mA.
