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
