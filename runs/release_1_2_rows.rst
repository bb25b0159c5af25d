release_1_2_rows: eight clock leaves a register row
====================================================

Run ``release_1_2_leaves`` left both steppings of the RTL of commit b60c16f one check short of sign-off, with 3 flops of register row 45 over the 60 ps clock slew limit at TT. This run rebuilds the register rows' clock trees with eight leaf buffers a row instead of four (commit adb2be3), and builds both steppings again from the clock tree on. Commit 6c56f71 adds a second ECO pass for setup. Both steppings then passed every sign-off check but the rate goal, which stays open with its pending row.

The row's clock
---------------

Each of the 46 register rows has its own clock gate for its 32 flops, and those flops lie in every bit column of the array. The tree stage puts the row's ICGx4 in the middle of its flops and, before this run, four BUFx12 under it, each in the middle of one quarter of the flops. So the 46 gates stand close together near (135, 28) um, and each gate's net reaches four leaves over about 67 um of half perimeter.

We read the rows' nets in run ``release_1_2_leaves``'s final DEF and SPEF. The gate nets were routed with 66 to 200 um of wire, row 45's with 149 um and 75 vias, and their slews at the leaf inputs spread from 67 to 225 ps at SS. Row 45's leaf 1 drives 8 flops over 48 um of half perimeter on 87 um of wire with 71 vias, behind a 207 ps input. Both stages of the path are long and resistive, and the worst row is the one where both routes came out long. Stronger cells at either end had hardly helped in run ``release_1_2_leaves``.

Five tree stages
----------------

We tried five tree stages, each from run ``release_1_2_leaves``'s placement database in a folder of its own, taken through global route by ``make BUILD=<folder> <folder>/7_groute.odb`` with the settings on make's command line. The first two ran the tree stage of commit 6fb3830 with ``ROW_LEAF_BUFFERS=8``, the second with ``ROW_GATE=ICGx8DC_ASAP7_75t_L`` as well, on six threads each. The other three ran the tree stage of commit adb2be3, which moves each leaf ``ROW_LEAF_PULL`` of the way from the middle of its flops towards the gate, on four threads each. A probe script outside the repository read every flop's clock pin and every row leaf's input on the global-route parasitics at SS (ps):

=============================== ============ ============ ============ ========== ==========
Tree stage                      Rows' worst  Worst leaf   Mean leaf    Setup WNS  Max slew
                                flop pin     input        input        at SS      violations
=============================== ============ ============ ============ ========== ==========
Four leaves, release_1_2_leaves 64.3         218.1        90.5         +8.6       1
Eight at their flops            34.7         276.2        164.0        -11.9      0
Eight at their flops, ICGx8DC   39.2         357.1        129.8        +4.3       9
Eight, pull 0.35                35.6         154.3        97.4         +31.7      0
Eight, pull 0.5                 46.7         121.8        79.7         +50.4      28
Eight, pull 0.65                60.7         76.3         65.7         +39.7      20
=============================== ============ ============ ============ ========== ==========

The leaf input columns take each row's slowest leaf input. The last column counts the global-route stage's own report of pins over the 320 ps limit. The ICGx8DC trial's include row 4's leaf inputs at up to 357 ps, and those of the pull 0.5 and 0.65 trials are signal nets that the stage's repair left. With eight leaves at a pull of 0.35 no row pin came out over 35.6 ps, and the slowest leaf input is 64 ps below the four leaves' and 122 ps below that of the eight leaves at their flops. We did not judge the versions by their setup slack, since the worst path of five of them starts at a register of ``front.d2`` and that of the pull 0.5 at a slice-table macro, none of which the rows clock. Commit adb2be3 sets ``ROW_LEAF_BUFFERS`` to 8 and ``ROW_LEAF_PULL`` to 0.35. The bypass queue's worst pin read 68.2 ps at this stage, about as in run ``release_1_2_leaves`` (67.9 ps), since its tree did not change.

The A stepping
--------------

The trial folder of the pull 0.35 was made the project's build folder, since its stamps match commit adb2be3, and ``make own-checks THREADS=12`` went on from detailed routing. The router reached 0 markers in 68.5 minutes with a peak of 29.1 GB. On the extracted routes, before the ECO stage, the rows' worst flop pin read 39.6 ps at SS and their slowest leaf input 177.4 ps (row 4), where run ``release_1_2_leaves`` had 70.6 and 225.2 ps. The worst flop pin of the design was now the bypass queue's, at 61.8 ps at SS.

The ECO stage's first pass found setup at +4.1 ps and hold at +2.3 ps. It added 12 slew buffers and 22 hold buffers and resized one cell, and after its reroute setup had fallen to -17.1 ps::

    routed: setup WNS 4.1 ps at SS, hold WNS 2.3 ps at FF, 12.3 ps at SS
    after ECO: setup WNS -17.1 ps at SS, hold WNS 10.0 ps at FF, 28.3 ps at SS

All of the ten worst paths start at ``front.d2[196]``, whose output now passed a new slew buffer (44.2 ps) and a new HB4 hold buffer (86.1 ps) before its fanout. The stage repairs on the extracted parasitics, but the nets of the cells it adds have none, and the resizer timed them on wire-load models (EST-0027 in the log). The stage judged only hold after its reroute and went on, and we stopped the flow in our own checks.

Commit 6c56f71 makes a first pass under zero setup at SS hand its database to a second pass, as a first pass under zero hold already did. We renamed the first pass's output to ``8_eco_first.odb`` and ran the second pass through a make target given on the command line, after ``make build/wattrelos/stamps/eco``, so that the first pass was not repeated.

The second pass resized three cells, one up and two to SLVT, which took its estimate from -17.1 to +12.5 ps, and added one hold buffer. It ran for 32.4 minutes with a peak of 33.2 GB, and its router reached 0 markers in two passes (232, 0)::

    routed: setup WNS -17.1 ps at SS, hold WNS 10.0 ps at FF, 28.3 ps at SS
    after ECO: setup WNS 12.6 ps at SS, hold WNS 10.1 ps at FF, 29.0 ps at SS

``make own-checks THREADS=12`` then found the ECO stage up to date and ran the finish stage (3.4 minutes) and our own checks, which passed, each with its failing twins: floorplan, scan (10,594 flops in 8 chains), four-state on the RTL and on ``9_final.v``, SLVT (229 of 67,910 cells, 0.3%) and views. The final report gives +12.6 ps of setup at SS, +10.1 ps of hold at FF and -37.4 ps against 1.20 ns, with 67,930 cells, fill and taps aside. ``make -o build/wattrelos/9_final.odb image-final THREADS=2`` drew the final database as runs/release_1_2_rows_floorplan.png and, at 800 pixels, runs/release_1_2_rows_layout.png.

The A sign-off
--------------

``signoff run signoff/wattrelos.toml -j 12 --record`` took 20.1 minutes::

    PASS  clocks       16 of 16 items passed, 1192 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_sustained_ipc: 1.362 (at least 1.98) [open: ...]
    SIGNOFF OPEN wattrelos (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The only open item is the rate goal, which tb/pending lists with its cause. The worst clock slew at TT is 56.26 ps, at ``bypass_queue.gen_bank[0].gen_row[4].stored_payload[15]``, with no pin over the limit. Setup is +12.6 ps at SS and hold +10.2 ps at FF, power on the workload 46.85 mW (29.05 mW of it in the macros), and the static drop 1.50% on VDD and 1.31% on VSS.

The B stepping
--------------

``make own-checks-b THREADS=12`` ran after the A sign-off, alone on the machine, and its round took 34.3 minutes with a peak of 34.8 GB, 29.2 of them in detailed routing. From ``reports/round1_summary.rpt`` of ``build/wattrelos_b``::

    round 1 before: setup WNS -37.4 ps, TNS -5403.8 ps at SS; hold WNS 10.2 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 15.9 ps, TNS 0.0 ps at SS; hold WNS 10.3 ps, TNS 0.0 ps at FF
    round 1 touched 353 cells: 0 added, 353 resized, 0 moved, 0 with pins swapped; 835 nets rerouted
    router violations 0
    electrical violations 0

The router's passes left 2,111, 16 and 0 markers. ``make eco-budget`` counted 353 of 67,930 A instances touched, 0.52%, and 582 SLVT cells, 0.9%, and it and the views check failed as they should on their bad inputs. The floorplan, scan, four-state and SLVT checks passed on the B database.

``signoff run signoff/wattrelos_b.toml -j 12 --record`` then took 20.8 minutes and ended ``SIGNOFF OPEN wattrelos_b (not signed off): 28 passed; open: goals``. The frozen check passed, and the clock slew at TT is 56.26 ps at the same bypass-queue pin in all three modes. Setup is +15.9 ps at SS against 1.20 ns and hold +10.3 ps at FF, power 48.42 mW (29.87 mW in the macros), and the static drop 1.55% on VDD and 1.36% on VSS. Both sign-offs wrote ``runs/signoff.csv``, which this run's record commit holds.

=============================== ======================== ========================
Figure                          Run release_1_2_leaves   This run
=============================== ======================== ========================
Clock slew at TT, worst         63.0 ps, 3 pins over     56.3 ps, none over
Rows' worst clock pin at SS     70.6 ps                  39.6 ps, before the ECO
A setup WNS at SS, 1.25 ns      +16.3 ps                 +12.6 ps
A against 1.20 ns               -33.7 ps                 -37.4 ps
B setup WNS at SS, 1.20 ns      +20.2 ps                 +15.9 ps
A and B hold WNS at FF          +9.7, +9.2 ps            +10.2, +10.3 ps
B ECO share                     291 cells, 0.43%         353 cells, 0.52%
A and B power on the workload   46.8, 48.4 mW            46.85, 48.42 mW
Sign-off                        FAIL, clocks             OPEN, rate goal only
=============================== ======================== ========================

The rows' figures are our probe's on the extracted routes, those of run ``release_1_2_leaves`` before its BUFx24 trial. The other figures are sign-off's, but for A against 1.20 ns, from ``9_final_summary.rpt``'s report, and the B share, from ``make eco-budget``.

What failed or went unchecked
-----------------------------

* Neither stepping is signed off in the sense of ``SIGNOFF PASS``, since the rate goal stays open with its pending row. Every other check passed on both.
* The ECO stage's second pass was run from the renamed first-pass database by a command-line target, not through the recipe's retry, which still has not run in either of its uses.
* The ECO stage's repairs still time their new cells' nets on wire-load models. The second pass repairs the damage after the reroute, but the cause is not mended.
* The trials were judged on global-route parasitics only. The chosen tree is the only one that was routed.
* The worst clock pin now lies on the builder's bypass-queue tree, 3.7 ps within the limit at TT. The rows' gate nets were shortened by the pull, but we did not read why the router had routed some of them to twice their half perimeter.
* The ECO stage's clock-leaf rule did not fire in this run, so its effect on this tree is not known.
* No release run (``SIGNOFF_FLAGS=--release``) was made, and release 1.1 stays the released block.
