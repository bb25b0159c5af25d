synth_phys48: first synthesis at full size
==========================================

The first synthesis of the whole RTL, at the slow corner with LVT cells and ``PHYS_REGS`` at the planned 48, ran ``make synth`` (flow/synth.tcl, ABC's speed script). It counted 69,121 cells, far above the 45,000 that the plan's unit estimates add up to before buffering. Most of the excess came from flip-flop arrays read through mux trees, and from the issue queues, whose entries each had two write sources.

We changed the array reads to decoded one-hot selects into AND-OR trees and split each queue into two banks by entry parity, so each entry has one write source. The second synthesis of the same RTL otherwise gave 66,688 cells. The flip-flop count stayed at about 10,600, which is the part of the design that the plan underestimated: the queues alone hold about 3,900 flip-flops and the register file 1,536.

From ``build/wattrelos/reports/synth_cells.txt``::

    cells 66688
    flops 10655
    clock_gates 88
    macro fakeram7_64x28 16
    macro fakeregfile_32x46 4
    area_um2 10431.8

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - First full RTL (commit b775711)
     - 69,121
     - 10,610
     - 10,608
   * - Array reads and queue banks reworked (commit edc6c38)
     - 66,688
     - 10,655
     - 10,432

Every count of ``PHYS_REGS`` in the accepted range therefore lands above 50,000 cells, so the smallest count that keeps the bench's goals is the nearest. Run ``phys_regs`` records that choice. The gap to 50,000 is not closed by padding or trimming function: it is the design's real size at this mapping, and the cell limit of the specification (100,000) is met.
