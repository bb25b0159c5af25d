release_1_1_signoff: release 1.1 from an empty build folder in one command
==========================================================================

This run builds and signs off release 1.1 in the project's own checkout, at commit a405c44, with ``build`` linked to an empty folder. It is one command::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

It builds the A stepping to its GDS and views, runs our own checks on it, builds the B stepping by ECO round 1, runs our own checks on that, and signs off both configurations. Run ``release_1_1`` had needed two commands at two commits, and sign-off failed its electrical check on five slew pins left by the ECO stage's reroute (runs/release_1_1.rst). Commit cad5660 gave the ECO stage's slew repair a 10% margin and a stop on any slew or capacitance violation on its extracted routes, and this run is the first to carry that change through the finish, the B round and sign-off.

The check before the run
------------------------

Before starting, we ran the finish stage by hand on the database that the margin ECO had written on run ``release_1_1``'s routed database (the trial in runs/release_1_1.rst), in a clone of the same commit, and then sign-off's electrical and slack checks alone on it with ``signoff run signoff/wattrelos.toml --only electrical,slack``::

    PASS  slack        36 of 36 items passed, 508 s
    figures: period_ns=1.25 setup_slack_ns=0.009674 hold_slack_ns=0.010475

The electrical check passed too. Every stage up to detailed routing is the same at a405c44 as at 9833ad4, so the run was expected to reach that database again.

The A stepping
--------------

From ``logs/*.time`` and the stage reports, on twelve threads. The flow from synthesis to the GDS took 142 minutes.

================= ============ ==========================================================
Stage             Minutes      Figures
================= ============ ==========================================================
Synthesis         2.6
Floorplan, grid   1.1          core 182.736 x 130.68 um, 47.98% starting utilization
Global placement  14.7
Placement         2.2
Clock tree        7.5          24 macro clock gates, each within 6.2 ps of its target
Scan              4.2          1,170 hold cells, setup +11.9 ps at SS, hold +7.8 ps at FF
Global route      9.8          no overflow, setup +5.6 ps at SS, hold +10.1 ps at FF
Detailed route    59.6         27,357, 4,304, 3,308, 79, 4, 4, 0 markers, peak 30.5 GB
ECO, attempt 1    11.6         stopped on DRT-1231, 2 nets listed
ECO, attempt 2    25.9         827, 6, 0 markers, 18 cells touched, peak 33.4 GB
Finish            2.5          fill, views, GDS
================= ============ ==========================================================

Every figure up to detailed routing equals run ``release_1_1``'s, and the ECO stage gave the trial's figures again. Its first attempt stopped on the same two scan-enable pins::

    [ERROR DRT-1231] Pin main_queue.gen_bank\[1\].gen_row\[2\].stored_payload\[45\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin bypass_queue.gen_bank\[0\].gen_row\[3\].stored_payload\[16\]$_DFF_P_/SE does not have access point

and the Make recipe ran the stage again in a new process, which routed with no stop::

    [INFO RSZ-0038] Inserted 10 buffers in 12 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    Routed afresh, listed by an earlier attempt: 2 nets
    Router pass 7 0 3 8 0 8 1.0 3 1: 827 markers, 640 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 6 markers, 640 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 0 markers, 1 s

``reports/8_eco_summary.rpt``::

    routed: setup WNS 22.8 ps at SS, hold WNS 6.4 ps at FF, 24.0 ps at SS
    after ECO: setup WNS 23.1 ps at SS, hold WNS 10.5 ps at FF, 26.8 ps at SS
    cells touched 18 of 70133 before the ECO
    router violations 0
    electrical violations 0

Against the B stepping's 1.20 ns the final A database reads -19.7 ps at SS (``reports/9_final_summary.rpt``).

Our own checks then passed on the A database, each failing as it should on its bad inputs: floorplan (32 items), scan (eight chains of 10,593 flops), four-state on the RTL and the final netlist, SLVT (141 of 66,277 cells, 0.2%) and views.

The B stepping
--------------

ECO round 1 ran on a copy of the A database in 26.8 minutes, peaking at 33.8 GB, and its router met no stop, so its retry in a new process was again not exercised. From ``reports/round1_summary.rpt`` of ``build/wattrelos_b``::

    round 1 before: setup WNS -19.7 ps, TNS -589.9 ps at SS; hold WNS 10.5 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 18.1 ps, TNS 0.0 ps at SS; hold WNS 10.5 ps, TNS 0.0 ps at FF
    round 1 touched 215 cells: 0 added, 215 resized, 0 moved; 515 nets rerouted
    router violations 0

Its router went 1,361, 8 and 0 markers in three passes, 23.6 of the round's minutes. ``make eco-budget``::

    PASS eco budget: 215 of 66297 A instances touched, 0.32% against 5% (0 added, 215 resized, 0 moved, 0 removed); SLVT 356 of 66277 standard cells, 0.5% against 25% (fill and taps aside) in build/wattrelos_b/9_final.odb

Our own checks passed on the B database too: the budget and its two bad inputs, views, floorplan and scan against the A floorplan and chains, four-state and SLVT.

Sign-off
--------

``signoff run`` passed every check that applies on both configurations. The electrical check, which failed run ``release_1_1``, passed on both::

    PASS  electrical   13 of 13 items passed, 263 s
    PASS  slack        36 of 36 items passed, 264 s
    SIGNOFF PASS wattrelos: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wattrelos_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check wrote 14 figures of each configuration to ``runs/signoff.csv``, which commit ac03c0a holds. ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at that commit, in the same build folder, then rebuilt no stage. It ran our own checks again, which passed, and sign-off with the release bars, in 35 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wattrelos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wattrelos_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore commit ac03c0a, whose stage inputs are those of a405c44.

Figures
-------

From sign-off's ``report.json`` of both configurations unless named, beside run ``release_1_1`` and release 1.0's run ``release``:

============================================ ================= ================= =======================
Figure                                       Release 1.0       ``release_1_1``   ``release_1_1_signoff``
============================================ ================= ================= =======================
A power on the workload at 1.25 ns           78.1 mW           47.3 mW           47.3 mW
A macro power, and its share                 61.1 mW, 78%      30.2 mW, 64%      30.2 mW, 64%
B power on the workload at 1.20 ns           81.0 mW           48.9 mW           48.9 mW
A static drop, VDD and VSS                   1.69%, 1.48%      1.59%, 1.39%      1.59%, 1.39%
B static drop, VDD and VSS                   1.75%, 1.53%      1.64%, 1.44%      1.64%, 1.44%
A setup WNS at SS, 1.25 ns                   +14.1 ps          +10.8 ps          +9.7 ps
A setup WNS at SS against 1.20 ns            -35.9 ps          -19.6 ps          -19.7 ps
B setup WNS at SS, 1.20 ns                   +17.2 ps          +18.1 ps          +18.1 ps
A and B hold WNS at FF                       +10.0, +9.9 ps    +10.4, +10.6 ps   +10.5, +10.5 ps
Cells, synthesized and placed                66,039, 65,774    66,239, 66,269    66,239, 66,277
B ECO share of the A instances               302 swaps, 0.46%  229 swaps, 0.35%  215 swaps, 0.32%
A clock slew at TT                           53.5 ps           54.4 ps           54.4 ps
Electrical check                             passed            5 slew pins over  passed
============================================ ================= ================= =======================

The A figures against 1.20 ns are the flow's own (``reports/9_final_summary.rpt``), release 1.0's from run ``closure_leaves``. The B setup of ``release_1_1_signoff`` is sign-off's in mode ``func_b`` at SS, and that of ``release_1_1`` the round's own. The two runs differ only from the ECO stage on, where this run put 10 slew buffers and 8 hold buffers and run ``release_1_1`` 2 and 8. Sign-off's A setup is 1.1 ps lower here, and the B round made 14 fewer swaps.

Hold cells against release 1.0
------------------------------

Release 1.1's scan stage adds 1,170 hold cells where release 1.0's added 1,053. To see whether the macro clock gates cause that, we rebuilt release 1.0 from commit f641099 up to its scan stage in a clone, on three threads beside this run, which gave 1,053 again, and split both scan databases' hold cells by the loads past each chain of them::

    openroad -python scripts/hold_loads.py build/wattrelos/6_scan.odb

=============================== =========== ===========
Loads past the chain            Release 1.0 Release 1.1
=============================== =========== ===========
Logic                           668         735
Flop scan input ``SI``          328         320
Flop data input ``D``           10          62
Macro inputs                    33          21
Flop ``SI`` and logic           4           2
All chains                      1,043       1,140
Hold cells                      1,053       1,170
=============================== =========== ===========

Fewer chains feed macro inputs in release 1.1, so the gates on the macro clock pins do not add hold cells in front of their own macros. The growth lies on logic and on flop data inputs. Of release 1.1's 62 chains into ``D`` pins, 56 start at AO21x1 and AOI21x1 cells, against 5 in release 1.0. Their paths and clocks were not read, so the cause is still open.

What failed or went unchecked
-----------------------------

* The ECO stage's first attempt stopped on DRT-1231 on the same two scan-enable pins as in every build of release 1.1, and its second attempt, in a new process, cost 11.6 minutes more. The cause was not found.
* The B round met no router stop, so its retry in a new process has still not run.
* The hold-cell growth above was split by load but not traced to its paths.
* The check before the run ran the finish by hand in a clone, not through ``make``, and only the electrical and slack checks of sign-off.
