release_1_1: release 1.1 built in the project's checkout, failing one sign-off check
====================================================================================

This run builds release 1.1 in the project's own checkout, with ``build`` linked to an empty folder, so that sign-off's ``lock`` check is judged. The command is::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

It builds the A stepping to its GDS, runs our own checks on it, builds the B stepping by ECO round 1, runs our own checks on that, and signs off both configurations. It took three tries from an empty folder. The third, at commit 9833ad4, ran through detailed routing, and a fourth command finished it, with the figures given below. Sign-off failed its electrical check, and run ``release_1_1_signoff`` (runs/release_1_1_signoff.rst) later built and signed off release 1.1 in one command.

The first two tries
-------------------

The first try started at commit b0a4476. Its detailed routing cleared every marker but one by its sixth pass, an M2 spacing between net ``net9554`` and the keep-out's obstruction at (93.515, 74.592) um. The net's buffer ``place9585``, a BUFx6f, abutted the keep-out's west edge, and its pin access left the wire 13 nm from the obstruction. After 19 passes the marker was still there, and the stage would have run on to its 64-pass limit and failed, so we stopped the run. Commit 508b706 stops the rows 0.216 um (``KEEPOUT_ROW_GAP``) short of the keep-out on its west and east sides. No cell of the later placements lies within 0.216 um of the keep-out.

The second try started at commit 8ab4147 from an empty build folder. Its detailed routing ended with no marker, but the A ECO stage stopped with DRT-1231, a pin without access point, on the scan-enable pins of two flops whose nets the ECO had not touched::

    [ERROR DRT-1231] Pin main_queue.gen_bank\[1\].gen_row\[2\].stored_payload\[45\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin bypass_queue.gen_bank\[0\].gen_row\[3\].stored_payload\[16\]$_DFF_P_/SE does not have access point

The stage destroys such a net's wires and routes again, but it looked for the router's old message form and found no pin (fixed in c15b955). Two more ``make signoff`` commands in the same build folder redid the ECO stage. In the first, the retry kept 374 markers through 62 passes of 0 to 1 s, since the stopped pass had never ended the router's steps (fixed in fed6696). In the second, the retry ended its first pass at 936 markers and the router stopped with DRT-0206, a connectivity error, on the nets of the new cells, for example ``net9282`` at the new hold buffer ``hold14791``. The stopped pass had left those nets part-routed, and the retry took them as done.

Commit 9833ad4 changes the reroute in two ways. Before each route, every pin's stored access points are cleared, so that pin access runs afresh over every cell. After DRT-1231, the retry takes the wires off the pins' nets and off every net of the first list again. We tried it on the second try's routed database, with a copy of its build folder in a clone, before starting the third try. Pin access found an access point for every pin (``#stdCellPinNoAp = 0``), and the router still stopped with DRT-1231 on the same two pins at the same point of its first pass. So the stored access points are not the cause, and the comment in ``flow/reroute.tcl`` that says they are was wrong. The retry, on 22 nets, then ran without DRT-0206. Its first pass ended at 1,008 markers in 777 s and its second stood at 527 when we stopped the trial, so that the third try could have the memory for its detailed routing. Pin access took 80 s with the access points cleared against 87 s before, and the clearing stays in the release commit. The cause of DRT-1231 on these two pins was not found.

The third try
-------------

The third try started at commit 9833ad4 from an empty build folder again. Every stage up to detailed routing gave the second try's figures to the tenth of a picosecond, and the ECO stage met DRT-1231 on the same two pins. The retry in the same process then routed the 22 nets without DRT-0206, but its passes ended where the trial's had been heading::

    Router pass 7 0 3 8 0 8 1.0 3 1: 1008 markers, 687 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 375 markers, 657 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 374 markers, 30 s
    Router pass 7 -1 8 8 32 8 0.95 0 0: 374 markers, 0 s
    Error: eco.tcl, 85 detailed routing after the ECO left 374 violations, listed in build/wattrelos/reports/8_eco_drc.rpt

Of the 374 markers, 296 were metal spacing, 46 shorts and 24 end-of-line keep-outs, most of them on M1 and M2 between the ``axi_clk`` tree's nets and the supply rails near the die's west edge. The stopped first attempt had reached the same count, 374, when it stopped, and the passes after the second found no window to work in. So a route in the same process after a stopped one cannot be used at all. Commit 6c24400 ends the process instead: the stage lists the pin's net in a retry file and exits with status 3, and the Make recipe runs the stage again from its input database, where the script takes the wires off the listed nets before it routes. The B round is run in the same way.

A fourth ``make signoff`` with the same flags, at commit 6c24400 in the same build folder, redid the ECO stage and everything after it and kept the earlier stages, whose scripts and settings are the same at both commits. The release 1.1 figures come from the third try's stages up to detailed routing and from this command after them.

The A stepping
--------------

From ``logs/*.time``, ``logs/8_route.log`` and the stage reports, on twelve threads:

================= ============ ==========================================================
Stage             Minutes      Figures
================= ============ ==========================================================
Synthesis         2.4          66,259 cells
Floorplan, grid   0.9          core 182.736 x 130.68 um, 47.98% starting utilization
Global placement  13.2
Placement         2.4
Clock tree        7.8          24 macro clock gates, each within 6.2 ps of its target
Scan              4.5          1,170 hold cells, setup +11.9 ps at SS, hold +7.8 ps at FF
Global route      10.1         no overflow, setup +5.6 ps at SS, hold +10.1 ps at FF
Detailed route    58.2         27,357, 4,304, 3,308, 79, 4, 4, 0 markers, peak 30.8 GB
ECO, attempt 1    12.2         stopped on DRT-1231, 2 nets listed
ECO, attempt 2    31.7         634, 1, 0 markers, 10 cells touched
Finish            2.7          fill, views, GDS
================= ============ ==========================================================

The ECO trial ran on twelve threads beside the stages from synthesis to global route, and a CI dry run at the lowest priority and ``make macro-clocks`` on three threads ran beside detailed routing, so those stage times are longer than on an idle machine. The ECO stage's second attempt takes the wires off the two listed scan-enable nets and the 20 nets of the touched cells, and routes them with no stop::

    Routed afresh, listed by an earlier attempt: 2 nets
    Router pass 7 0 3 8 0 8 1.0 3 1: 634 markers, 713 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 1 markers, 744 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 0 markers, 98 s

``reports/8_eco_summary.rpt``::

    routed: setup WNS 22.8 ps at SS, hold WNS 6.4 ps at FF, 24.0 ps at SS
    after ECO: setup WNS 23.1 ps at SS, hold WNS 10.4 ps at FF, 26.8 ps at SS
    cells touched 10 of 70133 before the ECO
    router violations 0

The repair added 2 buffers for three slew and one capacitance violation and 8 hold buffers. Against the B stepping's 1.20 ns the final A database reads -19.6 ps at SS (``reports/9_final_summary.rpt``), where release 1.0's read -35.9 ps.

``make image-final`` drew runs/release_1_1_floorplan.png, at 480 pixels with the banks, the keep-out and the pin edges marked, and runs/release_1_1_layout.png, the full routed picture at 800 pixels, from the final A database.

The B stepping
--------------

ECO round 1 ran on a copy of the A database in 33.6 minutes, with no router stop, so its retry was not exercised. From ``reports/round1_summary.rpt`` of ``build/wattrelos_b``::

    round 1 before: setup WNS -19.6 ps, TNS -583.2 ps at SS; hold WNS 10.4 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 18.1 ps, TNS 0.0 ps at SS; hold WNS 10.6 ps, TNS 0.0 ps at FF
    round 1 touched 229 cells: 0 added, 229 resized, 0 moved; 563 nets rerouted
    router violations 0

and from ``make eco-budget``::

    PASS eco budget: 229 of 66289 A instances touched, 0.35% against 5% (0 added, 229 resized, 0 moved, 0 removed); SLVT 367 of 66269 standard cells, 0.6% against 25% (fill and taps aside) in build/wattrelos_b/9_final.odb

The round's router went 1,379, 13 and 0 markers in three passes. Release 1.0's round 1 made 302 swaps from -35.9 ps, and this one 229 from -19.6 ps.

Sign-off
--------

Our own checks passed on both final databases, each failing as it should on its bad inputs: floorplan, scan, four-state, SLVT (0.2% on A, 0.6% on B) and views, and on B the ECO budget. ``signoff run`` then failed one check on each configuration, ``electrical``, and passed every other one that applies::

    fail slew/func/SS: 5 pins over; worst _098407_/A2 0.3269 ns (at most 0.32), _098441_/A2 0.3264 ns (at most 0.32)
    SIGNOFF FAIL wattrelos (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wattrelos_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The five pins are A2 inputs of OA22x2 cells on one net, ``net10145``, which the buffer ``place10177`` drives to 21 pins. Read on the A ECO stage's own extraction, the same five pins are over, so the stage ended with them and did not look. The stage's slew repair ran on the routed parasitics before its reroute, and found only three other nets over. So the reroute most likely lengthened this net's wires, although the routed slew of ``net10145`` was not read. On the same extraction 12 pins are above 95% of the limit, 88 above 90% and 507 above 80%.

Commit cad5660 gives the ECO stage's slew repair a margin of 10% (``ECO_SLEW_MARGIN_PCT``) and makes the stage stop, with its database renamed, on any slew or capacitance violation on its extracted routes. The stop, run on this run's ``8_eco.odb`` and ``8_eco.spef``, reports ``electrical violations 5``. After the run, ``make eco THREADS=12`` ran the stage with the margin on the same routed database, in 43 minutes. Its slew repair put 10 buffers on 12 nets, the stage touched 18 cells, its first attempt stopped on DRT-1231 on the same two pins, and the second routed to 827, 6 and 0 markers. From its ``reports/8_eco_summary.rpt``::

    after ECO: setup WNS 23.1 ps at SS, hold WNS 10.5 ps at FF, 26.8 ps at SS
    cells touched 18 of 70133 before the ECO
    electrical violations 0

The finish, the B round and sign-off were not run on it in this run. Run ``release_1_1_signoff`` carried the change through all of them from an empty build folder, and its figures replaced this run's in ``runs/signoff.csv``.

Figures
-------

From sign-off's ``report.json`` of both configurations, beside release 1.0's from run ``release`` (commit f641099):

============================================ ================= =================
Figure                                       Release 1.0       ``release_1_1``
============================================ ================= =================
A power on the workload at 1.25 ns           78.1 mW           47.3 mW
A macro power, and its share                 61.1 mW, 78%      30.2 mW, 64%
B power on the workload at 1.20 ns           81.0 mW           48.9 mW
B macro power, and its share                 63.3 mW, 78%      31.1 mW, 64%
A static drop, VDD and VSS                   1.69%, 1.48%      1.59%, 1.39%
B static drop, VDD and VSS                   1.75%, 1.53%      1.64%, 1.44%
A setup WNS at SS, 1.25 ns                   +14.1 ps          +10.8 ps
A setup WNS at SS against 1.20 ns            -35.9 ps          -19.6 ps
B setup WNS at SS, 1.20 ns                   +17.2 ps          +18.1 ps
A and B hold WNS at FF                       +10.0, +9.9 ps    +10.4, +10.6 ps
Cells, synthesized and final                 66,039, 65,774    66,239, 66,269
B ECO share of the A instances               302 swaps, 0.46%  229 swaps, 0.35%
A clock slew at TT                           53.5 ps           54.4 ps
Electrical check                             passed            5 slew pins over
============================================ ================= =================

Release 1.0's macro power, B static drop and clock slew are those of run ``eco_steps`` (runs/power_split.rst and the README of release 1.0), which matched run ``release`` in power. The A figure against 1.20 ns is the flow's own (``reports/9_final_summary.rpt``), and release 1.0's is that of run ``closure_leaves``, whose database release 1.0 shipped. The B setup figure is the round's own extracted figure, since sign-off's worst setup for B over its modes is that of ``func`` at 1.25 ns (+67.9 ps). The power split of both databases is in runs/power_split.rst.

What failed or went unchecked
-----------------------------

* Sign-off's electrical check, on both configurations, as above. The fix is committed and its ECO stage ends clean, but sign-off has not run on it.
* The cause of DRT-1231 on the two scan-enable pins was not found. Clearing the stored access points does not prevent it.
* The B round met no router stop, so its retry in a new process has not been exercised.
* The ``--release`` run was not started, and the release 1.1 figures above are not release figures.
* The stages up to detailed routing ran at commit 9833ad4 and the rest at commit 6c24400, not in one command.
