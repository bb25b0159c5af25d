place_phys46: the full design placed at 1.25 ns
===============================================

This run is ``make ci`` from a clean clone of commit 186e7e2, with ``PHYS_REGS`` at 46 and eight threads, the same command that CI runs. It synthesized, floorplanned, built the grid and placed the whole design with timing-driven global placement, port buffering, electrical repair and setup repair at SS with a 50 ps margin. Clocks are ideal at this stage, and hold is not judged before the clock tree.

The earlier placements on the same floorplan, of the RTL before the timing changes of commit 7699d9d, already met setup with 54.7 ps and 60.6 ps to spare. The second of them showed 10,761 slew violations, all on the ``scan_en`` net. Function mode holds ``scan_en`` at 0 by case analysis, which hid the net from port buffering and electrical repair, so it reached every scan flop unbuffered. Placement now lifts the case analysis for those two commands and sets it again before timing repair, and this run has no electrical violation left.

The worst paths end at the training-write registers of the slice table, where D2 picks two of the four training candidates. The register file, the issue loop and the X-stage branch resolution, which were the worst paths of the unplaced trials, are not among the first hundred.

From ``build/wattrelos/reports/4_place_summary.rpt`` and ``4_place_setup.rpt``::

    worst slack max 52.9
    tns max 0.0
    slvt cells 6 of 62543, 0.0%
    Endpoint: front.slices.write_pc_q[45]$_DFF_P_
                                  52.9   slack (MET)

From the floorplan check (``make check-floorplan``)::

    PASS outline aspect: 182.412 x 130.140 um, 1.402:1
    PASS starting utilization: 48.03% of 23739 um2
    PASS keep-out placement blockage: expected [93.366, 67.23, 105.366, 79.23] um
    PASS macro orientation R0 or MY
    NOTE scan chains are not stitched yet: every SI is open and every scan_out is tied low
    28 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (69,121-cell RTL)
     - This run
   * - Synthesized cells
     - 69,121
     - 65,454
   * - Placed cells
     - 66,490
     - 62,543
   * - WNS at SS, ideal clocks
     - +54.7 ps
     - +52.9 ps
   * - TNS at SS
     - 0
     - 0
   * - SLVT cells
     - 8
     - 6
   * - Electrical violations
     - not read
     - 0
   * - Placement minutes (8 threads)
     - 26.7
     - 32.3

The picture (``runs/place.png``) shows the logic drawn toward the north and the centre, where the front-end pins and the commit-buffer banks are, and a thinly used south-west quarter. The south row of slice-table banks is therefore far from the dispatch logic that reads it. Its paths still meet timing, but they will be watched after the clock tree. Hold, clock skew, congestion and everything after placement were not judged in this run.
