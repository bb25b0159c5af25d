closure_rows: the register file's row clocks rebuilt by hand
=============================================================

Run ``closure_td``'s router markers gather over the register file, whose 20 x 15 um bins hold the read multiplexers and a large share of the clock tree. Each of the 46 register rows has its own clock gate, and each gate clocks the row's 32 flops. Those flops lie in every bit column of the array, so every row's tree spans the whole array, about 74 x 40 um. The tree builder gave each row an H-tree of its own, 230 BUFx12 for the 46 rows, and two nets of each row tree with the tree's non-default rule of double spacing. In the four bins over the array, x 120 to 160 and y 30 to 60 um, that came to 175 BUFx12 among 4,236 cells.

This run rebuilds the rows' trees after the builder has run: its buffers under each row gate are taken out, and each row gets ``ROW_LEAF_BUFFERS`` BUFx12 straight under its gate, each driving one part of the row's flops. The parts come from halving the flops across the longer side of their box, so four buffers drive about 37 x 20 um each. The gate is swapped to ``ROW_GATE`` and moved to the middle of its flops. We tried three versions, each from run ``closure_td``'s placement database in a folder of its own on three threads, with the committed flow otherwise unchanged. Detailed routing went on with run ``closure_td``'s layout at the same time, so none of these versions has been routed.

The three versions
------------------

With two buffers a row and the gate left as it was, the row flops' clock slew grew. We judged slew and arrival by a short script outside the repository, which loads the typical libraries in place of the slow ones and reads each flop's clock pin on the global-route parasitics. There the rows' worst clock slew at TT rose from 76.9 to 105.7 ps. The estimate reads high (sign-off's extraction gave 63.6 ps as the worst in run ``backend_signoff``), but it ranks the versions. That version went through global route and was set aside for its slew.

With four buffers a row and the ICGx1 left where placement put it, the slew at SS on placement parasitics fell from 46.8 to 43.7 ps, but the rows' clock arrived 96 ps later on average (436.2 ps against 340.1). The ICGx1 could not drive the wire to four buffers spread over the array. It was stopped after the tree.

With four buffers and an ICGx4 in the middle of its row, the slew fell to 37.3 ps and the arrival stayed within 6 ps of the builder's tree (mean 345.5 against 340.1 ps, latest 369.9 against 365.9). This is the version now in ``flow/cts.tcl``. The trial folders were lost when the machine was replaced, so ``flow/cts.tcl`` holds the same rebuild written again from this description. On run ``closure_td``'s placement, rebuilt from an empty build folder, its tree stage printed the same counts as the trial's, 46 rows rebuilt, 230 buffers removed and 184 placed, and the same worst clock slew at a register, 78.9 ps at SS.

Before and after
----------------

=========================================== ==================== ==================== ====================
Figure                                      ``closure_td``       two buffers a row    four, ICGx4 centred
=========================================== ==================== ==================== ====================
Buffers under the row gates                 230                  92                   184
Rows' worst clock slew, TT, global route    76.9 ps              105.7 ps             53.0 ps
Rows' mean clock arrival, TT, global route  274.3 ps             296.1 ps             276.8 ps
Hold cells after the scan stage             1,060                716                  948
Setup WNS at SS after the scan stage        +8.2 ps              +8.2 ps              +5.4 ps
Global route                                0 overflow, 40.7%    0 overflow, 41.0%    0 overflow, 40.5%
Global-route wire length, um                909,742              912,910              902,477
Setup WNS at SS after global route          -7.2 ps              +19.1 ps             +24.3 ps
Setup TNS at SS after global route          -110.4 ps            0                    0
Hold WNS at FF after global route           +10.1 ps             +10.3 ps             +4.5 ps
Hold cells added at global route            145                  321                  85
=========================================== ==================== ==================== ====================

The slew and arrival rows are the script's, the others come from the stages' reports (``5_cts_clock.rpt``, ``6_scan_summary.rpt``, ``7_groute_summary.rpt``, ``7_congestion.rpt``). Over the array's four bins the third version has 4,147 cells at 51% of the area and 14.3 pins a square micron, against 4,236 cells, 53% and 14.4, with 91 BUFx12 in place of 175. The pin density barely moved: the read multiplexers' OA22x2 and OA222x2, about 1,500 cells there, carry half of those pins, and the rows' trees never did.

The stages took 16.9, 10.4 and 14.1 minutes for the tree, scan and global route on three threads, beside the twelve-thread router.

What this does not show
-----------------------

Whether the array's bins route with fewer markers is open until this layout is routed. Setup at global route came out 31 ps better than run ``closure_td``'s, but the tree, the scan stage's repair and global route all changed, and we have not read which of them gave it. The gate moved up to the middle of its row, and the gate's enable path then grew; the scan stage's repair met setup there. The bypass queue's flops, whose trees the builder still makes, read 87.3 ps in the same estimate (80.9 in run ``closure_td``); the tree's report now prints the worst clock slew at a flop at SS, 78.9 ps there, so that the next run shows it without the script.
