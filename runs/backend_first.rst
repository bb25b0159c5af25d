backend_first: scan, clock trees and global route, first pass
=============================================================

This is the first pass of the stages after placement, run in a scratch build from the placed database of the RTL before ``PHYS_REGS`` moved to 46 (10,655 flip-flops), with eight threads. It ran ``flow/scan.tcl``, ``flow/cts.tcl`` and the global step of ``flow/route.tcl``, and it was in detailed routing when this record was written. Its figures decide that the scripts go on to detailed routing, and they show the three problems below.

Scan stitching put every flip-flop on one of eight chains by location, seven of 1,505 flops on ``clk`` and one of 120 on ``axi_clk``, with the two reset entry registers kept off the chain ends. SDFH has only QN, so every chain of odd length shifts out the complement. The scan shift check (``make check-scan``) passed on this database and on the one after the clock tree.

The clock tree hung the 20 macros on the register tree after it was built, with BUFx12 buffers (1,412 of them, 10,743 sinks) on M5 wire. Before repair, the macros' clock arrived up to 380 ps after the port against 184 ps at the earliest flop, so the setup skew report read 228 ps and hold at the macros' inputs failed. Repair at FF then added 13,745 hold buffers, 16% of all cells, most of them on the short shift paths from one scan flop's QN to the next SI, which the flow times with ``scan_en`` free.

From ``reports/6_cts_summary.rpt`` and ``reports/7_groute_summary.rpt``::

    worst slack max 38.4     (after the tree, SS)
    worst slack min 11.4     (after the tree, FF)
    cells 83111, of which 13745 added by hold repair
    worst slack max 34.0     (after global route, SS)
    worst slack min 9.1      (after global route, FF)

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - After global route
   * - Setup WNS at SS
     - +55.2 ps
     - +38.4 ps
     - +34.0 ps
   * - Hold WNS at FF
     - --
     - +11.4 ps
     - +9.1 ps
   * - Cells
     - 67,935
     - 83,111
     - 83,111
   * - Utilization
     - 48%
     - --
     - 54%

The problems found are these. First, the hold buffers cost area and routing, and the macros' late clock is the part that the tree can still improve. Second, the own four-state check fails the stitched netlist: ``scan_out[4]`` and ``scan_out[6]`` are unknown in function mode after reset, because their chains end on flops that reset never sets. The stitching step must either end each chain on a flop that reset sets or gate each ``scan_out`` with ``scan_en``. Third, the global router's congestion figures were not written to the log, so overflow was not read for this run. Detailed routing, antenna repair, fill, GDS and every sign-off check after placement were not reached when this was recorded.
