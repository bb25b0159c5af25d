release_1_2_leaves: wide clock leaves of the ungated trees
==========================================================

Run ``release_1_2_split`` laid out the RTL of commit b60c16f, and its A stepping failed sign-off on clock slew at TT at 13 clock pins of port 3's result register. Commit 3139a3c mends the tree stage. This run built the A stepping again from its clock tree on, then the B stepping, and both failed sign-off on clock slew at 3 pins of register row 45. Commit d9e8334 upsizes such leaves in the ECO stage, and commit 30a5ac0 gives that stage a second pass for the hold that the upsized leaves' reroute moves. The second build of the A stepping from its ECO stage on meets hold, but fails clock slew at TT at the same 3 pins, so release 1.2 is not signed off.

The wide clock leaf
-------------------

The worst pin, that of ``port3.result_value[7]``, lies on the leaf ``clkbuf_leaf_142_clk_regs``. In run ``release_1_2_split``'s database its BUFx12 stood at (179.6, 26.2) um, at the east end of its box, and drove 30 flops over a half perimeter of 61 um at the tree stage. The tree stage moves or splits such leaves, but it picked the builder's buffers by the name pattern ``clkbuf_<level>_...``, which the gated trees of the queue entries use. The ungated trees of clk and clk_regs name their leaves ``clkbuf_leaf_<n>_...``, so none of their 188 leaves was looked at, and 13 of them spanned more than the 40 um of ``LEAF_SPLIT_SPAN``. Commit 3139a3c takes those names too. On the same placement the stage now splits 55 leaves and moves 53 buffers (43 and 52 before), and the widest leaf of clk_regs left spans 50.7 um with 8 flops.

Before the rebuild we ran ``make eco-b-dry`` on a copy of run ``release_1_2_split``'s A database, in a folder of its own, to learn whether the B round could meet 1.20 ns on this RTL. Its Vt swaps alone took 233 cells to SLVT and the estimated setup from -37.9 to +16.2 ps at SS, where run ``release_1_2``'s round had ended at -23.9 ps. The path class through the entry-gate enables is gone, and what leads now is short enough for SLVT cells.

The A stepping, first build
---------------------------

``make own-checks THREADS=12`` at commit 3139a3c, in the folder of run ``release_1_2_split``, with the machine to itself but for a CI dry run of that commit during the clock tree and scan stages. Synthesis and placement were up to date by their stamps, and every stage from the clock tree on ran again. From ``logs/*.time`` and the stage reports:

================= ============ ==========================================================
Stage             Minutes      Figures
================= ============ ==========================================================
Clock tree        6.7          setup -3.1 ps at SS
Scan              6.1          1,107 hold cells, setup +22.7 ps at SS, hold -8.0 ps at FF
Global route      9.7          no overflow, setup +8.6 ps at SS, hold +9.6 ps at FF
Detailed route    61.3         0 markers, peak 31.1 GB
ECO               29.0         49 cells touched, 0 markers, peak 32.8 GB
Finish            3.0          67,631 cells, fill and taps aside
================= ============ ==========================================================

The ECO stage found -1.9 ps of setup at SS and -2.0 ps of hold at FF on the extracted routes, and one net over the slew limit, which it split. Its setup repair resized four cells and its hold repair added 27 buffers. The router then reached 0 markers in four passes, and the stage ended in its first attempt::

    routed: setup WNS -1.9 ps at SS, hold WNS -2.0 ps at FF, 9.4 ps at SS
    after ECO: setup WNS 16.3 ps at SS, hold WNS 9.7 ps at FF, 32.9 ps at SS

The final report gives -33.7 ps against the B stepping's 1.20 ns. Global routing ended 26 ps lower than in run ``release_1_2_split``. Its worst path starts at ``front.d2[384]``, whose output passes a 91.9 ps HB4 hold buffer before it fans out to the tag compare, and ends at ``front.d2[96]`` through D1's advance. We did not look into which stage's hold repair put that buffer there, or why, since the ECO stage ended above the limit.

Our own checks passed, each with its failing twins: floorplan, scan (10,594 flops in 8 chains), four-state on the RTL and on ``9_final.v``, SLVT (225 of 67,611 cells, 0.3%) and views. ``make -o build/wattrelos/9_final.odb image-final THREADS=2`` drew this final database as runs/release_1_2_leaves_floorplan.png and, at 800 pixels, runs/release_1_2_leaves_layout.png.

The B stepping, first build
---------------------------

``make own-checks-b THREADS=12`` ran alone on the machine, in 36.9 minutes with a peak of 34.4 GB. From ``reports/round1_summary.rpt`` of ``build/wattrelos_b``::

    round 1 before: setup WNS -33.7 ps, TNS -2597.3 ps at SS; hold WNS 9.7 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 20.2 ps, TNS 0.0 ps at SS; hold WNS 9.2 ps, TNS 0.0 ps at FF
    round 1 touched 291 cells: 0 added, 291 resized, 0 moved, 0 with pins swapped; 643 nets rerouted
    router violations 0
    electrical violations 0

Two passes of Vt swaps took 291 cells to SLVT and the estimate to +20.0 ps, and the resizer had nothing left to size. The router's first pass left 2,162 markers and its next two 23 and 0. ``make eco-budget`` counted 291 of 67,631 A instances touched, 0.43%, and 516 SLVT cells, 0.8%. The views check and the budget check passed with their failing twins.

=============================== ======================== ========================
Figure                          Run release_1_2_split    First build
=============================== ======================== ========================
Clock slew at TT, worst         74.4 ps, 13 pins over    63.0 ps, 3 pins over
A setup WNS at SS, 1.25 ns      +12.1 ps                 +16.3 ps
A against 1.20 ns               -37.9 ps                 -33.7 ps
B setup WNS at SS, 1.20 ns      not built                +20.2 ps
A and B hold WNS at FF          +9.2 ps, not built       +9.7, +9.2 ps
B ECO share                     not built                291 cells, 0.43%
=============================== ======================== ========================

The first sign-off
------------------

``signoff run signoff/wattrelos.toml -j 12 --record`` took 17.9 minutes and ``signoff run signoff/wattrelos_b.toml -j 12 --record`` after it 22.5 minutes. Both failed on one check::

    FAIL  clocks       14 of 16 items passed, 1061 s
            fail slew/func/TT: 62.962 ps (at most 60), registers.gen_row[45].value[19]$_DFF_P_/CLK; 3 of 10594 pins over
    SIGNOFF FAIL wattrelos (not signed off): 26 passed; failed: clocks; open: goals

    FAIL  clocks       21 of 24 items passed, 1332 s
            fail slew/func_b/TT: 62.961 ps (at most 60), registers.gen_row[45].value[19]$_DFF_P_/CLK; 3 of 10594 pins over
    SIGNOFF FAIL wattrelos_b (not signed off): 27 passed; failed: clocks; open: goals

Every other check passed on both, the frozen check among them on B. The figures were A setup +16.3 ps and hold +9.7 ps at 1.25 ns, B setup +20.2 ps and hold +9.2 ps at 1.20 ns, and power 46.8 and 48.4 mW. Their ``runs/signoff.csv`` was not kept.

The three pins are flops of register row 45 on the leaf ``clknet_row_45_1``, one of the four BUFx12 that the tree stage builds by hand under each row's ICGx4 for 8 flops. The leaf has the same pins and places as in run ``release_1_2_split``, but detailed routing gave it 17.8 fF of wire against 12.6 fF there. We tried three fixes on the final database and its parasitics, timing at SS (ps):

=============================== ================== ================== ==================
Change at rows 45 and 38        Row 45 leaf input  ``value[19]`` pin  Row 38 ``value[6]``
=============================== ================== ================== ==================
As built                        179.3              70.6               69.2
Row gate an ICGx8DC             142.0              69.6               68.1
Leaf buffer a BUFx16f           179.3              65.6               63.2
Leaf buffer a BUFx24            179.3              63.4               61.9
=============================== ================== ================== ==================

The row gate's drive hardly reaches the flops, since the slew comes from the leaf's own wire. Sign-off's 62.96 ps at TT against our 70.6 ps at SS, and run ``release_1_2_split``'s 74.4 against 81.5 ps, give 0.89 to 0.91 of the SS slew at TT. Commit d9e8334 makes every clock leaf with a flop pin over 64 ps at SS on the extracted routes a BUFx24 in the ECO stage, before its setup and hold repair, and leaves those buffers free to move in its legalization. The ECO stage's stamp changed, so ``make own-checks`` redid the A stepping from that stage on.

The second ECO stage
--------------------

The stage made BUFx24s of ``clkbuf_row_38_1`` and ``clkbuf_row_45_1``, touched 58 cells, and its router reached 0 markers in four passes (1,413, 16, 2, 0). Setup and slew held, but hold did not::

    routed: setup WNS -1.9 ps at SS, hold WNS -2.0 ps at FF, 9.4 ps at SS
    after ECO: setup WNS 16.4 ps at SS, hold WNS -6.4 ps at FF, 21.4 ps at SS

The one path under zero is the scan link from ``registers.gen_row[38].value[6]``, on the upsized leaf, to ``registers.gen_row[39].value[31]/SI``. The stage had repaired hold after the swap, on the leaf's old parasitics, and the leaf's new route put its clock about 16 ps earlier at FF. The stage then went on without a stop, since it only judged setup, slew and capacitance. We stopped the flow in the finish stage.

Commit 30a5ac0 makes the stage judge hold on its extracted routes. A first pass under zero writes its database as ``8_eco_first.odb`` and ends with status 3, and the recipe's next attempt repairs that database again and routes it. A second pass under zero fails the stage. The first pass of commit 30a5ac0 does what that of d9e8334 did, so we renamed the stage's output to ``8_eco_first.odb`` and ran the second attempt through a make target given on the command line, after ``make build/wattrelos/stamps/eco``, instead of repeating the first pass.


The upsizing fell short at row 45. Timed on the first pass's database and parasitics, its leaf came out of the reroute with 17.9 fF of wire again, and the BUFx24's larger input took the leaf's input slew from 179.3 to 207.2 ps at SS::

    68.3 registers.gen_row[45].value[19]$_DFF_P_/CLK  leaf clkbuf_row_45_1 in 207.2
    68.1 registers.gen_row[45].value[15]$_DFF_P_/CLK  leaf clkbuf_row_45_1 in 207.2
    67.1 registers.gen_row[45].value[31]$_DFF_P_/CLK  leaf clkbuf_row_45_1 in 207.2

Our trial on the old parasitics had given 63.4 ps, with the old input slew. The second pass reported these pins as still over the rule and went on. It touched 9 cells, its router reached 0 markers in five passes (301, 2, 1, 1 and 0), and it ended with hold met::

    after ECO: setup WNS 16.4 ps at SS, hold WNS 10.2 ps at FF, 32.9 ps at SS

The second build
----------------

``make own-checks THREADS=12`` then found the ECO stage up to date and ran the finish stage and our own checks, which passed with their twins (SLVT 225 of 67,627 cells, 0.3%). The final report gives +16.4 ps of setup at SS, +10.2 ps of hold at FF and -33.6 ps against 1.20 ns, with 67,647 cells. We stopped the B round that followed a minute in, and ran ``signoff run signoff/wattrelos.toml -j 12 --only clocks --out /var/cache/wattrelos/so/r6_clocks``, which took 13.4 minutes::

    FAIL  clocks       14 of 16 items passed, 805 s
            fail slew/func/TT: 63.693 ps (at most 60), registers.gen_row[45].value[19]$_DFF_P_/CLK; 3 of 10594 pins over

The BUFx24 made the worst pin 0.7 ps worse at TT, where it gained 2.3 ps at SS, so 0.93 of the SS slew here. Row 38's leaf left the list. The B stepping of the second build was not built, and neither stepping was signed off.

=============================== ================== ================== ==================
Figure                          First build        Second build       Source
=============================== ================== ================== ==================
Worst clock slew at TT          63.0 ps            63.7 ps            ``clocks``
Row 45 ``value[19]`` at SS      70.6 ps            68.3 ps            our own timing
A setup WNS at SS, 1.25 ns      +16.3 ps           +16.4 ps           ``9_final_summary.rpt``
A hold WNS at FF                +9.7 ps            +10.2 ps           ``9_final_summary.rpt``
A against 1.20 ns               -33.7 ps           -33.6 ps           ``9_final_summary.rpt``
=============================== ================== ================== ==================

What failed or went unchecked
-----------------------------

* Neither stepping of release 1.2 is signed off. The last layout fails clock slew at TT by 3.7 ps at 3 pins of register row 45's leaf ``clknet_row_45_1``, whose route carries 17.9 fF of wire in both builds against 12.6 fF in run ``release_1_2_split``. We did not read why the router takes that longer route, and a split of the leaf or a route for it ahead of the signal nets was not tried.
* The ECO stage's rule of 64 ps at SS rests on three pins' ratios of TT to SS slew, from 0.89 to 0.93. With a stronger buffer behind a slower input the ratio moved, and the rule made the worst pin worse at TT.
* The second ECO pass was run from the first pass's renamed database by a command-line target, not through the recipe's retry, which has not run.
* Only the clocks check of sign-off ran on the second build.
* A hold repair before detailed routing put a 91.9 ps HB4 on the worst setup path at global route, from ``front.d2[384]``. Not looked into.
* The CI dry run of commit 3139a3c passed in 10.3 minutes. Commits d9e8334 and 30a5ac0 change only the ECO stage, which CI does not run, and had no CI dry run.
