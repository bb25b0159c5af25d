ir_split: the final grid's static drop by layer and via level
=============================================================

Run ``release`` measured a static drop of 11.9 mV on VDD (1.69%) and 10.4 mV on VSS (1.48%) at the typical corner, against a budget of 21 mV a rail (3% of 0.7 V). Run ``grid_estimate`` sized the grid to that budget with a share for each part of the path, but only split the drop of the old grid, and only by making one layer group ideal at a time, whose parts overlap. This run splits the final grid's drop into parts that add up to it.

Method
------

Sign-off leaves the current in every resistor of its network (``ir/NET.current.csv``) and the voltage at every pin (``ir/NET.voltage.csv``), but no node voltages. ``make ir-split`` takes the resistances from the same grid: ``flow/ir_split.tcl`` sets the per-layer resistances that sign-off's analysis used (read from ``ir/NET.tcl``, since the kit's LEF gives M8 and M9 none) and writes the network with ``write_pg_spice``. ``scripts/ir_split.py`` then gives each resistor the drop of its current times its resistance, and finds the drop at every node as the least sum of drops over the paths from a source. That least sum is exact: from any node of a mesh that only sinks current, a path that keeps climbing in voltage reaches a source. The path from a pin is split by the layer or via level of each step. A macro's terminal is tied to all of its pin shapes, so for a macro the split is the mean over its pin nodes, weighted by the current that each passes to the macro.

The split must agree with sign-off before it is written. On both rails the least sums matched sign-off's voltage at all 429,233 pins within 1.9 uV. Where sign-off turned the M8 pins into wires it meshed 239 (VDD) and 244 (VSS) resistors differently from ``write_pg_spice``, and those take the median of their layer's resistors of the same direction and length. ``make ir-split-fails`` lowers every current by a tenth, and the script then stops::

    ir_split.py: split differs from sign-off's pin voltages by 1.187 mV
    ir_split.py fails as it should on currents a tenth too low

``write_pg_spice`` stops with ``map::at`` while it writes the sinks, after the whole resistive network. The sinks are not used, so ``flow/ir_split.tcl`` lets that one error pass, and the script checks that the network ends at the sinks header.

Where the drop is
-----------------

Sign-off takes each whole M9 strap as an ideal source, so nothing drops on M9. The worst pins on both rails are the commit-buffer banks in the north-west, which draw 4.45 mW each. From ``build/wattrelos/reports/ir_split_VDD.rpt`` and ``ir_split_VSS.rpt``::

    worst node drop by layer: M1 7.00 mV, M2 6.97 mV, M3 3.36 mV, M4 11.85 mV, M5 11.23 mV, M6 7.21 mV, M7 5.68 mV, M8 4.00 mV, M9 0.00 mV
    worst node drop by layer: M1 6.41 mV, M2 6.38 mV, M3 3.02 mV, M4 10.36 mV, M5 9.61 mV, M6 6.21 mV, M7 4.79 mV, M8 3.27 mV, M9 0.00 mV

The table groups the parts as run ``grid_estimate`` budgeted them. The first two columns are the worst macro pin of each rail (commit bank 1 on VDD, bank 2 on VSS), the last two the worst pin on the M1 rails, a filler cell at (47.4, 115.8) on VDD and (47.4, 115.6) on VSS, beside those banks.

=================================== ======== ========== ========== ========== ==========
Part (mV)                           Budget   VDD macro  VSS macro  VDD rail   VSS rail
=================================== ======== ========== ========== ========== ==========
Macro pins, M4 and V4               3        2.45       1.76       0          0
M5 to a stack                       3        0.91       1.29       0.60       0.67
Stacks V5 to V7, M6 and M7 pads     3        4.66       4.34       1.20       0.67
M8 to M9, M8 and V8                 3        3.83       2.96       0.44       0.56
Rails, V1 to V4 under the cells     2        0          0          4.75       4.53
Margin                              7
Total                               21       11.85      10.36      7.00       6.41
=================================== ======== ========== ========== ========== ==========

The M8 share runs along 10.5 um (VDD) and 11.6 um (VSS) of strap: the banks' pins lie about midway between two M9 straps, which are 21.6 um apart, and the current crosses to M9 at the nearer one. The stacks from M5 to M8 are the largest share at the banks, 4.7 and 4.3 mV against 3, and the M8 run to M9 is over its share on VDD. The rails under the cells take 4.75 mV against 2. Each rail's total stays at 56% (VDD) and 49% (VSS) of the budget, because M5, the macro pins and the rails at the banks take less than their shares, so the grid meets the limit with 9.2 mV to spare and we leave it as it is.

The B stepping's databases, split in the same way from its own sign-off folder, give 12.28 mV (VDD) and 10.73 mV (VSS) at the same banks, with the same order of parts.

What was not done
-----------------

The split is of the paths to the worst pins only, not of the whole die. We did not try the grid with more stacks at the banks or M9 straps closer than 21.6 um, since the drop is within its limit. Electromigration was not checked, as the kit gives no current limits.
