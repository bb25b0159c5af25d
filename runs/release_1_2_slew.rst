release_1_2_slew: bypass-queue leaves split by their slew
=========================================================

A clean build of commit 594cc81 on other machines failed sign-off's clock check in both steppings, with 14 flops of the bypass queue at up to 70.1 ps at TT against 60 (``bypass_queue.gen_bank[0].gen_row[2].stored_payload[32]``). Run ``release_1_2_rows`` had given 56.3 ps at TT on the same RTL and flow. This run builds commit 594cc81 again from an empty folder to find the cause, mends the tree stage (commit c3bdd2d), and then builds and signs off both steppings from that commit in one ``make signoff``.

The clean build
---------------

``make own-checks THREADS=12`` at commit 594cc81, with ``build`` linked to an empty folder, gave 66,901 cells at synthesis and +52.1 ps at placement, as in run ``release_1_2_split``. The tree stage split 55 leaves and moved 53 buffers, and its report put the worst register clock pin at 57.2 ps at SS on placement wires, a flop of bypass-queue entry 4. We stopped the build during detailed routing.

A probe script outside the repository timed every clock leaf at TT, on placement wires after the scan stage and on global-route parasitics (ps):

============================================== ====== ======== ========== ============
Leaf                                           Flops  Box (um) Placement  Global route
============================================== ====== ======== ========== ============
``clkbuf_3_7_0`` of bypass entry 2 (bank 0)    21     39.6     49.6       63.0
``clkbuf_3_7_0`` of bypass entry 4 (bank 0)    21     39.7     51.5       60.8
``clkbuf_3_7_0`` of bypass entry 0 (bank 0)    15     39.3     34.7       50.7
``clkbuf_leaf_34_clk_regs``                    30     23.6     below 26.2 46.8
============================================== ====== ======== ========== ============

The two slowest leaves each drive 21 flops from one BUFx12 over a box just under the 40 um of ``LEAF_SPLIT_SPAN``, so the tree stage's wide-leaf step left them whole and their buffers where the builder put them. Their flops' pins stood well apart from every other leaf's already on placement wires, and the one of entry 2 is the leaf of all 14 pins that sign-off found over the limit.

The mend
--------

Commit c3bdd2d makes the wide-leaf step also take a leaf whose slowest flop clock pin is over ``LEAF_SPLIT_SLEW_PS`` (45 ps) at SS on placement wires, and it moves or splits such a leaf as it does a wide one. The step logs each leaf it takes by slew. On this placement it took exactly the two leaves above::

    clkbuf_3_7_0_bypass_queue.gen_bank\[0\].gen_row\[2\].entry_clock: 21 flops over 39.8 um, clock slew 55.3 ps at SS
    clkbuf_3_7_0_bypass_queue.gen_bank\[0\].gen_row\[4\].entry_clock: 21 flops over 39.4 um, clock slew 56.6 ps at SS
    Wide leaves: 57 split, 53 buffers moved to their flops

The next leaf had under 40 ps at SS, so the limit lies in the gap. A trial of the new stage on three threads, from the clean build's placement in a folder of its own, took the slowest leaf at global route from 63.0 to 48.4 ps at TT, that of entry 0.

The thread count
----------------

The trial's tree stage and the project build's on twelve threads gave the same reports and the same database, but their scan stages did not: one flop of ``main_queue.gen_bank[1].gen_row[2]`` came out mirrored on three threads and not on twelve, and from there the global routes differ (854,153 and 854,536 vias, setup +41.9 and +25.9 ps). Run ``release_1_2_rows`` ran its tree, scan and global-route stages on four threads in a trial folder and the rest on twelve, so its layout is not the one that a clean build makes, and its 56.3 ps is not what a clean build gives. Commit 314e5a7 makes twelve threads the Makefile's default, so that ``make signoff`` builds what the records give.

The build
---------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit c3bdd2d ran in the project's checkout, with the clean build's synthesis and placement stages copied into an empty build folder with their stamps, and every stage from the tree on run again. Global route gave +25.9 ps of setup at SS, +10.0 ps of hold at FF and no overflow, with the slowest clock leaf at 48.4 ps at TT by the probe. Detailed routing reached 0 markers in 60.7 minutes with a peak of 30.4 GB. On its extracted routes the probe read the slowest clock leaf at 47.4 ps at TT, ``clkbuf_leaf_34_clk_regs``, and entry 0's at 44.6 ps.

The ECO stage needed all three of its attempts, 68 minutes in all. The router of the first stopped on DRT-1231 at the scan-enable pin of ``main_queue.gen_bank[0].gen_row[7].stored_payload[46]``, as it does in every build (README, open items). The second came out with 6 pins of ``net16769`` over the slew limit, a net that the stage's own repair had built, and listed it. The third split that net's farther 9 of 17 loads behind a new buffer and passed, with 37 cells touched and no clock leaf over 64 ps at SS::

    routed: setup WNS 13.8 ps at SS, hold WNS 2.2 ps at FF, 15.1 ps at SS
    after ECO: setup WNS 14.0 ps at SS, hold WNS 10.0 ps at FF, 21.1 ps at SS

The final report gives -36.0 ps against the B stepping's 1.20 ns. Our own checks passed on the A stepping, each with its failing twins: floorplan, scan (10,594 flops in 8 chains), four-state on the RTL and on ``9_final.v``, SLVT (232 of 67,896 cells, 0.3%) and views. ``make -o build/wattrelos/9_final.odb image-final THREADS=2`` drew the final database as runs/release_1_2_slew_floorplan.png and, at 800 pixels, runs/release_1_2_slew_layout.png.

The B round took 34.5 minutes with a peak of 34.2 GB. From ``reports/round1_summary.rpt`` of ``build/wattrelos_b``::

    round 1 before: setup WNS -36.0 ps, TNS -4200.4 ps at SS; hold WNS 9.6 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 16.3 ps, TNS 0.0 ps at SS; hold WNS 9.6 ps, TNS 0.0 ps at FF
    round 1 touched 282 cells: 0 added, 282 resized, 0 moved, 0 with pins swapped; 626 nets rerouted

``make eco-budget`` counted 282 of 67,916 A instances touched, 0.42%, and 514 SLVT cells, 0.8%, and it and the views check failed as they should on their bad inputs. The floorplan, scan, four-state and SLVT checks passed on the B database.

The sign-offs
-------------

``make signoff`` then ran ``signoff run`` on both configurations with ``--record``, after the B round, alone on the machine. The A stepping's ran for about 28 minutes, most of them in its clocks check::

    PASS  clocks       16 of 16 items passed, 1698 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_sustained_ipc: 1.362 (at least 1.98) [open: ...]
    SIGNOFF OPEN wattrelos (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The worst clock slew at TT is 47.377 ps, at ``front.d2[156]``, with none of the 10,594 flop pins over the limit in either mode. Setup is +14.0 ps at SS and hold +9.6 ps at FF, power on the workload 46.85 mW (29.05 mW of it in the macros), and the static drop 1.50% on VDD and 1.31% on VSS.

The B stepping's ended ``SIGNOFF OPEN wattrelos_b (not signed off): 28 passed; open: goals``. The frozen check passed, and the clock slew at TT is 47.38 ps in all three modes. Setup is +16.3 ps at SS against 1.20 ns and hold +9.6 ps at FF, power 48.41 mW (29.86 mW in the macros), and the static drop 1.55% on VDD and 1.36% on VSS. Both sign-offs wrote ``runs/signoff.csv``, which this run's record commit holds.

==================================== ======================== ========================
Figure                               Clean build of 594cc81   This run
==================================== ======================== ========================
Slowest clock leaf at global route   63.0 ps at TT            48.4 ps at TT
Clock slew at TT, worst              70.1 ps, 14 pins over    47.4 ps, none over
A setup WNS at SS, 1.25 ns           not built                +14.0 ps
B setup WNS at SS, 1.20 ns           not built                +16.3 ps
A and B hold WNS at FF               not built                +9.6, +9.6 ps
B ECO share                          not built                282 cells, 0.42%
Sign-off                             FAIL, clocks             OPEN, rate goal only
==================================== ======================== ========================

The global-route figures are our probe's. The clean build's sign-off figure is that of the build on other machines, since ours stopped before sign-off. The other figures of this run are sign-off's, but for the B share, from ``make eco-budget``.

What failed or went unchecked
-----------------------------

* Neither stepping is signed off in the sense of ``SIGNOFF PASS``, since the rate goal stays open with its pending row. Every other check passed on both.
* Our clean build of commit 594cc81 stopped during detailed routing, so we did not see its routed slews, nor whether the ECO stage's clock-leaf rule fired on the leaf of entry 2 there.
* The build's synthesis and placement came from the clean build of the same files, not from the same command, and the stages from the tree on ran in the project's checkout. No run has built commit c3bdd2d or later from an empty folder in one command.
* The tree stage's limit was set from one placement. A leaf whose route comes out much slower than its placement estimate is still judged only by the ECO stage's clock-leaf rule, which did not fire in this run.
* We did not find which step of the scan stage mirrors a flop differently on another thread count, nor whether detailed routing depends on it too.
* The ECO stage again met DRT-1231 on a scan-enable pin and a slew violation on a net of its own repair, and needed all three attempts. A fourth would have failed the build.
* No release run (``SIGNOFF_FLAGS=--release``) was made, and release 1.1 stays the released block.
