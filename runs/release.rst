release: both steppings from a clean checkout in one make signoff
=================================================================

This run rebuilt the block from an empty build folder. A clean clone of commit f641099 had ``build`` linked to an empty folder, and one command built the A stepping to its GDS, the B stepping by its ECO round, the views of both, ran our own checks on both and signed off both configurations with the release bars::

    make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"

Every stage ran on twelve threads, alone on the machine except for a layout picture and a short check of the B views on an older build folder early on.

The A stepping
--------------

The stages gave the same figures as run ``closure_leaves``, whose scripts they share. Detailed routing left the same markers in every pass, and the ECO stage touched the same 13 cells. The netlist and the 800-pixel layout picture are byte for byte those of run ``closure_leaves`` (``closure_leaves_layout.png``).

From ``logs/*.time`` and ``logs/8_route.log``:

================= ============ ========================================================
Stage             Minutes      Figures
================= ============ ========================================================
Synthesis         2.7          66,059 cells, 10,593 flops
Global placement  14.6
Placement         2.1
Clock tree        5.3
Scan              4.2
Global route      5.6          hold +5.7 ps at FF after its repair
Detailed route    57.0         26,141, 3,830, 3,246, 34, 7, 7, 0 markers
ECO               33.4         13 cells touched, setup +14.1 ps at SS, hold +10.0 ps at FF
Fill and GDS      2.4
================= ============ ========================================================

Detailed routing took 57.0 minutes on twelve threads, against 43.2 on thirteen in run ``closure_leaves``. Its first pass used 2 hours 48 minutes of processor time against 2 hours 1 minute there, so the difference is more than the one thread; we did not find out why.

Our own checks on the A database all passed and each failed on its bad inputs::

    PASS scan: 10593 flops in 8 chains of 1496 1496 1496 1496 1496 1496 1497 120, each pattern out of its scan_out after the chain's length ...
    PASS four-state 9_final.v: 21 control outputs 0 or 1 in all 464 cycles from cycle 3 ...
    PASS slvt: 225 of 65774 standard cells SLVT, 0.3% against the cap of 25% ...
    PASS views: 7 views in build/wattrelos/views, 829 signal pins of which 396 outputs (16 constant), 1172 arcs at SS and 1172 at FF ...

Slew before the ECO
~~~~~~~~~~~~~~~~~~~

The slew limit at SS is the Liberty's 320 ps. On this run's routed database, before the ECO stage, with its extracted parasitics read at SS (``report_check_types -max_slew -violators`` in a scratch session), ten pins on two nets were over it::

    place10252/A                          320.00  331.47  -11.47 (VIOLATED)
    place10250/A                          320.00  330.36  -10.36 (VIOLATED)
    _098215_/A2                           320.00  329.53   -9.53 (VIOLATED)
    ...
    place10768/A                          320.00  328.62   -8.62 (VIOLATED)
    _100280_/A2                           320.00  325.17   -5.17 (VIOLATED)

Eight are the loads of net ``_046757_``, driven by the OR3x1 ``_097970_``, and two of ``net10737``, one of twelve loads of the BUFx2 ``place10769``. Repair at global route works on estimated wires and left both, so the cause is the routed wiring of weak drivers. The ECO stage's ``repair_design`` on the extracted routes found them (``Found 2 slew violations``) and put a buffer on each net, and sign-off's electrical check found no pin over the limit. Run ``backend_signoff``'s 76 pins had no such ECO behind them, but its database and sign-off folder no longer exist, so their nets were not read.

The B stepping
--------------

ECO round 1 on the copy of this A database gave the figures of run ``eco_b_round1`` again, in 34.3 minutes, of which 30.2 in detailed routing. Its router went over the whole die and left 1,805, 231, 194 and 0 markers. The round's peak memory was 33.1 GB, and the A stepping's detailed route and ECO stage peaked at 29.4 and 32.2 GB, so nothing large may run beside them on this machine. From ``reports/round1_summary.rpt``::

    round 1 before: setup WNS -35.9 ps, TNS -5951.5 ps at SS; hold WNS 10.0 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 17.2 ps, TNS 0.0 ps at SS; hold WNS 9.9 ps, TNS 0.0 ps at FF
    round 1 touched 302 cells: 0 added, 302 resized, 0 moved; 714 nets rerouted
    router violations 0

Our own checks on the B database all passed, and the budget check failed on its two bad inputs::

    PASS eco budget: 302 of 65794 A instances touched, 0.46% against 5% (0 added, 302 resized, 0 moved, 0 removed); SLVT 527 of 65774 standard cells, 0.8% against 25% ...
    PASS views: 7 views in build/wattrelos_b/views, 829 signal pins of which 396 outputs (16 constant), 1172 arcs at SS and 1172 at FF ...
    PASS slvt: 527 of 65774 standard cells SLVT, 0.8% against the cap of 25% ...

Sign-off
--------

The first ``make signoff`` took 174 minutes to this point and then stopped, since ``signoff run`` refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

We then ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in the same clone. It rebuilt nothing, since every stamp held, ran our own checks on both databases again and signed off both configurations.
From ``make signoff``'s log, on twelve threads in 35 minutes::

    SIGNOFF PASS wattrelos: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wattrelos_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed in both, every figure within its bar of ``runs/signoff.csv``, and each figure equal to the one recorded from runs ``closure_leaves`` and ``eco_b_round1``. Worst slack by mode and corner (ps), from sign-off's reports:

============ ======= ======= ======= ======== ======== ========
Stepping     Mode    Setup   Setup   Setup    Hold     Hold
                     SS      TT      FF       SS       FF
============ ======= ======= ======= ======== ======== ========
A            func    +14.1   +150.2  +196.3   +21.1    +10.0
A            shift   +5,388  +5,563  +5,634   +21.1    +10.0
B            func_b  +17.2   +127.5  +174.3   +21.2    +9.9
B            func    +61.4   +150.0  +196.8   +21.2    +9.9
B            shift   +5,388  +5,563  +5,634   +21.2    +9.9
============ ======= ======= ======= ======== ======== ========

The worst A setup path runs from ``front.d2[199]`` to a bypass-queue payload flop. The static drop is 1.69% on VDD and 1.48% on VSS on A, and 1.75% and 1.53% on B, each worst at a commit-buffer bank. Power on the workload is 78.1 mW on A at 1.25 ns and 81.0 mW on B at 1.20 ns, and the clock slew at TT 53.5 ps on both. ``signoff run --release`` applies the release bars, and with none pending and no fault of our own listed, it judged the same checks as a plain run.

What failed or went unchecked
-----------------------------

The ``lock`` check had nothing to judge in the clone, which lies outside the project's folder, so the locked limits were compared only in the project's own checkout (CI runs that check). The DRC deck ran on 54 of the die's 266 windows, as sign-off draws them. Two more draws on the A layout, ``signoff run signoff/wattrelos.toml --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, passed in 582 and 643 seconds. The draws may overlap, so at most 162 windows have been checked, and the B layout had only its sign-off draw. The first ``make signoff`` ended with the error above instead of a verdict, so the verdicts come from the second, which rebuilt nothing. The B views were built and checked by ``make signoff`` but not compared with the A views beyond the view check's own rules.
