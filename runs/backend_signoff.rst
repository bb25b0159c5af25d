backend_signoff: routed database, GDS and the first whole sign-off run
======================================================================

This run rebuilt the block from synthesis in an empty build folder with the committed flow, twelve threads throughout, and took it for the first time through detailed routing, the ECO stage, fill, the GDS and the views to a whole ``signoff run signoff/wattrelos.toml`` in both modes. It decides what the closure work has to fix.

Rebuild to global route
-----------------------

The timing-driven placement now runs in routability mode, as the stock flow does. Its wire estimate stayed below target, so it inflated nothing, and every figure up to global route came out as in run ``backend_full``. From ``logs/4_place.log`` and ``reports/7_groute_summary.rpt``::

    [INFO GPL-1005] Routability final weighted congestion: 0.9476
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)
    setup WNS 24.9 ps at SS
    hold WNS 10.0 ps at FF, 25.0 ps at SS

Where the hold cells go
-----------------------

Hold repair after the tree and after global route left 5,736 HB delay cells, about 8% of the cells. We followed each chain of them to the pin that it ends on, on the global-route database. 5,115 end on the SI pin of a scan flop, so the repair is almost all on the shift links. Each of those links joins two flops on different clock leaf nets, and none joins two flops of one leaf:

=================================== ================ ===================
Scan link                           With hold cells  Without hold cells
=================================== ================ ===================
Both flops on one clock leaf        0                2,949
Flops on two different clock leaves 5,115            2,521
=================================== ================ ===================

The chains are stitched by location before the tree exists, so a chain crosses from leaf to leaf at random, and the skew between two leaves often exceeds the hold slack that a direct QN-to-SI link has. The cells crowd the flop arrays: on the clock-tree database, the 20 x 15 um bins over the two issue queues hold up to 311 hold cells each and reach 78% cell density, against 62% for the placement. Stitching the chains again after the tree, with the flops of each leaf kept together, should remove most of them. It is not done in this run.

Detailed routing
----------------

``ROUTE_PASSES`` now ends detailed routing after three passes, markers or not, so that the run reaches the GDS and sign-off in a known time. The passes gave the same counts as in run ``backend_full``, and the third took as long as the second. From ``logs/8_route.log``::

    [INFO DRT-0199]   Number of violations = 29780.
    [INFO DRT-0267] cpu time = 07:02:43, elapsed time = 00:40:42, memory = 25055.83 (MB), peak = 28276.75 (MB)
    [INFO DRT-0199]   Number of violations = 5323.
    [INFO DRT-0267] cpu time = 11:21:05, elapsed time = 01:07:33, memory = 26917.77 (MB), peak = 32221.43 (MB)
    [INFO DRT-0199]   Number of violations = 4415.
    [INFO DRT-0267] cpu time = 09:48:42, elapsed time = 01:01:09, memory = 25729.55 (MB), peak = 32221.43 (MB)

Of the 4,415 markers left, 2,050 are on M2, 883 on M3 and 843 on M4, and 1,380 of the M2 ones are end-of-line keep-outs. ``scripts/marker_map.py`` counted them by 20 x 15 um bin and drew the map below (south at the bottom, red for the busiest bin). The two bins over the register file, x 120 to 160 um and y 30 to 45 um, hold 1,013 markers, and the busier of them went from 524 to 593 in the third pass, so the router is not converging there:

.. image:: backend_signoff_markers.png
   :width: 240
   :alt: Marker map of the routed database: one hot spot in the south-east quarter, over the register file

We read the cells of those two bins on the global-route database. Each holds about 1,370 cells at 70% density and 18 signal pins per um2, the most of any bin. Besides the register file's flops and its OA22 and OA222 read multiplexers, each holds 84 to 88 BUFx12 clock buffers and 34 clock gates of the per-register clock gating, and about 150 hold cells. The queue bins reach 78% density but hold fewer pins and few markers, so it is pins and wires, not area, that the router cannot resolve. Three changes follow, each for the next run: stitching the scan chains by clock leaf (above), smaller leaf buffers under the register file's clock gates, and padding for the register file's cells in placement.

ECO on the extracted routes
---------------------------

``flow/extract.tcl`` extracts the routed database in a session of its own, because extraction drops the router's patches from the database in memory, and the ECO session reads its SPEF. On the routes, setup was 4.3 ps better than at global route and hold at FF slightly below zero, on a write from ``port3`` into the register file, whose clock arrives 60 ps after that of the flop that launches it. From ``logs/8_eco.log``::

    routed: setup WNS 29.2 ps at SS, hold WNS -0.3 ps at FF, 21.9 ps at SS
    [INFO RSZ-0046] Found 188 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    ECO touched 127 cells

The ECO's reroute then began a full first pass of the router over the whole block, and eleven minutes in it had reached 30% with 1,958 markers. With three passes it would have taken as long as the main route, nearly three hours, to repair 0.3 ps of hold on a layout that still has 4,415 markers. We stopped it, and the ECO stage is now left out of the flow by default (``ECO=0``) until detailed routing ends clean, so fill and the views start from ``8_route.odb``. The hold miss at FF stays open for sign-off to measure.

Fill, GDS and our own checks
----------------------------

``flow/finish.tcl`` filled the rows from ``8_route.odb`` and wrote the final views, and KLayout streamed the GDS with the platform's layer map. The picture is the final database at 800 pixels (``make image-final``), with the supply grid hidden:

.. image:: backend_signoff_layout.png
   :width: 480
   :alt: Routed layout of the final database, the 20 macros round the edges and the keep-out near the centre

On the final database and netlist, ``make own-checks`` passed every one of our checks and saw each fail on its bad inputs. The floorplan check passed its items at 52.03% utilization, the scan shift simulation shifted a pattern through all eight chains (10,593 flops), no control output was unknown after reset on ``9_final.v``, 79 of 70,382 cells are SLVT (0.1%), and the six hand-off views passed their check.

Global route, from ``logs/7_groute.log``, with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              326843        183694           56.20%             0 /  0 /  0
    M3              546745        268439           49.10%             0 /  0 /  0
    M4              551830        267823           48.53%             0 /  0 /  0
    Total          3189854       1135727           35.60%             0 /  0 /  0

The whole sign-off run
----------------------

``signoff run signoff/wattrelos.toml --record -j 12`` took 33 minutes and ended ``SIGNOFF FAIL`` with 21 checks passed. The function group (design, bench, coverage, mutants, goals), the logic group (size, structure, crossings, equiv, rtl, gatesim), placement, macros, grid, power, parasitics, corners, constraints, exceptions and sdc passed. Its figures are in ``runs/signoff.csv``, and each failing item is a row of ``signoff/pending``:

=========== ======================================================================================
Check       What failed
=========== ======================================================================================
routing     3,843 markers and 359 shorts, in 32 items (rules by layer, and shorts)
drc         179 faults in 12 rules, M4 and V4 spacing most, all within the router's marker areas
lvs         182 shorts
ir          7.43% on VDD and 8.31% on VSS against 3%
electrical  76 pins over the 0.32 ns slew limit at SS in both modes, worst 0.351 ns
clocks      clock slew 63.6 ps against 60 ps at 4 register-file flops, at TT in both modes
slack       hold at FF -0.337 ps on 3 endpoints in both modes
=========== ======================================================================================

Worst slack by mode and corner, in ps, from ``report.json``:

====== ====== ====== ====== ====== ====== ======
Mode   Setup  Hold   Setup  Hold   Setup  Hold
       SS     SS     TT     TT     FF     FF
====== ====== ====== ====== ====== ====== ======
func   +29.2  +22.9  +157.9 +15.1  +214.4 -0.3
shift  +5361  +22.9  +5532  +15.1  +5613  -0.3
====== ====== ====== ====== ====== ====== ======

The worst setup path at SS runs from a slice-table bank's read data through the hit compare to the enable of a bypass-queue clock gate, from ``reports/9_final_setup.rpt``::

     2   17.8   14.6  239.8  603.6 ^ front.slices.gen_bank[8].bank_instance.macro.macro/rd_out[11] (fakeram7_64x28)
     1   12.8  145.1   75.2 1293.8 ^ _115096_/Y (AND3x1_ASAP7_75t_SL)
               147.6   11.3 1305.1 ^ bypass_queue.gen_bank[1].gen_row[4].entry_gate.gate/ENA (ICGx1_ASAP7_75t_L)
                              29.2   slack (MET)

The worst hold path at FF is the write of a ``port3`` result into the register file, whose clock arrives 60 ps later, from ``reports/8_eco_hold_before.rpt``::

   0.0  192.8 ^ port3.result_value[18]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   0.0  263.5 v registers.gen_row[22].value[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
 253.3  253.3   clock network delay (propagated)
         -0.3   slack (VIOLATED)

Power on the workload at 1.25 ns is 79.8 mW, 61.1 mW of it in the macros at the specification's 0.3 and 0.5 mW a bank. The static drop maps below come from sign-off's pin voltages, drawn by ``scripts/ir_map.py`` in 2 x 2 um bins, VDD on the left and VSS on the right, from no drop (blue) to the worst pin (red). On both rails the drop grows towards the north edge and is worst at the macros in the north-west, the commit-buffer banks on VDD and a slice-table bank on VSS. It is spread over the whole die rather than at a few points, so the grid itself, not a local current, is short of what 3% needs:

.. image:: backend_signoff_ir_vdd.png
   :width: 280
   :alt: Static drop on VDD, rising to the north edge and worst at the north-west commit-buffer banks

.. image:: backend_signoff_ir_vss.png
   :width: 280
   :alt: Static drop on VSS, rising to the north edge and worst at a north-west slice-table bank

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend_full``
     - ``backend_signoff``
   * - Stage reached
     - detailed route, third pass
     - GDS and the whole sign-off run
   * - Setup WNS at SS
     - +24.9 ps, global route
     - +29.2 ps, routed
   * - Hold WNS at FF
     - +10.0 ps, global route
     - -0.3 ps, routed
   * - Router markers after three passes
     - not reached
     - 4,415
   * - Static drop, VDD and VSS
     - not measured
     - 7.43% and 8.31%

What failed or went unchecked
-----------------------------

Detailed routing was stopped by its pass limit, not by convergence, so every layout and deck result of this run is for a layout with known markers. The ECO stage was stopped in its reroute and left out, and so has still not completed on any database. We did not rerun sign-off to see that the ``signoff/pending`` rows match the failing items. ``reports/8_route_summary.rpt`` lacks the design area, because ``report_design_area`` takes no redirection: its line went to the log. The same holds for the summaries of placement, scan, the tree and global route, whose scripts we did not change in this run, and ``flow/finish.tcl`` now catches the line. The three changes named above, restitched chains, smaller clock buffers under the register file's gates and padding for its cells, are not tried yet, and neither is a stronger supply grid.
