eco_steps: the ECO reroute in router steps
==========================================

In run ``release`` the ECO stage and the B round spent 29.8 and 30.2 minutes in ``detailed_route`` for 13 and 302 changed cells. Its first two passes went over the whole die, 10.4 and 11.9 minutes in the ECO stage. Run ``eco_reroute`` showed that holding the other nets as special wires leaves rule violations that the router does not see. This run routes in steps of our own instead, with every net a routed net, and builds and signs off both steppings with them from a clean checkout.

How the steps work
------------------

``detailed_route -single_step_dr`` prepares the router (pin access, track assignment) and returns. Each ``drt::step_dr`` then runs one pass with the window size, offset, maze passes, costs, marker decay, rip-up mode and guide following given, and ``drt::step_end`` writes the routes back. ``flow/reroute.tcl`` runs one pass in rip-up mode 3 and then passes in mode 0 at shifting offsets until no marker is left, with ``ROUTE_PASSES`` as a guard that fails the stage. It also fails on a net left without a wire, and it keeps the stage's handling of DRT-1231. The ECO stage (``flow/eco.tcl``) and the B round (``eco/end_round.tcl``) both call it.

The trial
---------

A scratch script took the wires off 21 nets of run ``release``'s ECO database (every 3,000th signal net) and ran the steps on twelve threads::

    Router pass 7 0 3 8 0 8 1.0 3 1: 196 markers, 541 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 7 markers, 505 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 0 markers, 56 s

A comparison of every net's wire with the input (entries, length and guides) found 66,696 nets unchanged and 145 changed: the 21 freed nets and 124 beside the markers. ``drt::check_drc`` over the whole die found 1,163 violations, all among the input's 1,164, which sign-off passes (run ``eco_reroute``), and none new.

The run
-------

A clean clone of commit 9ab8e5d had ``build`` linked to an empty folder and ran::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

It built the A stepping to its GDS, ran our own checks on it, built the B stepping by its ECO round, ran our own checks on that, and signed off both configurations, in 176 minutes. A CI dry run of the same commit ran beside its first ten minutes, synthesis and most of global placement.

Every stage before the ECO gave run ``release``'s figures. Detailed routing left the same markers in each pass (26,141, 3,830, 3,246, 34, 7, 7, 0) and took 44.0 minutes against 57.0. The ECO stage touched the same 13 cells, two slew buffers and eleven hold buffers. From ``logs/8_eco.log``::

    routed: setup WNS 13.9 ps at SS, hold WNS 7.3 ps at FF, 21.2 ps at SS
    ECO touched 13 cells
    Router pass 7 0 3 8 0 8 1.0 3 1: 427 markers, 516 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 5 markers, 530 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 1 markers, 72 s
    Router pass 7 -1 8 8 32 8 0.95 0 0: 0 markers, 15 s
    after ECO: setup WNS 14.4 ps at SS, hold WNS 9.7 ps at FF, 21.6 ps at SS

The B round swapped, sized and rerouted as in run ``release``. From ``logs/round1.log``::

    round 1 touched 302 cells: 0 added, 302 resized, 0 moved; 714 nets rerouted
    Router pass 7 0 3 8 0 8 1.0 3 1: 1787 markers, 662 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 13 markers, 586 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 0 markers, 16 s
    round 1 after, extracted: setup WNS 17.6 ps, TNS 0.0 ps at SS; hold WNS 10.0 ps, TNS 0.0 ps at FF

``make wire-changes`` (``scripts/wire_changes.py``) compares every signal net's wire, entry by entry, between the routed database and the ECO's. It counts a wire that the router took up and laid again on the same path as changed. On the A stepping, ``8_route.odb`` against ``8_eco.odb``, and on the B stepping, ``0_start.odb`` against ``1_eco.odb``::

    66345 signal nets of two pins or more with the same wire, 251 changed, 13 added, 0 removed, 0 without a wire after
    65183 signal nets of two pins or more with the same wire, 1426 changed, 0 added, 0 removed, 0 without a wire after

Against whole-die passes on the same input
------------------------------------------

Run ``release``'s stage times came from a slower machine state (its detailed route took 57.0 minutes for the same passes), so they do not measure the steps. We ran the ECO stage of commit bbba8e1, the router's own whole-die passes, on a copy of this run's ``8_route.odb``, alone on the machine on twelve threads (``make eco`` in a clone of that commit, the build folder copied with its stamps), and the B round of the same commit on a copy of this run's B input (``make eco-b-round1``). The whole-die ECO touched the same 13 cells and routed::

    [INFO DRT-0199]   Number of violations = 427.
    [INFO DRT-0199]   Number of violations = 291.
    [INFO DRT-0199]   Number of violations = 290.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    after ECO: setup WNS 14.1 ps at SS, hold WNS 10.0 ps at FF, 21.2 ps at SS
    66424 signal nets of two pins or more with the same wire, 172 changed, 13 added, 0 removed, 0 without a wire after

The whole-die B round swapped and resized the same 302 cells and routed::

    [INFO DRT-0199]   Number of violations = 1787.
    [INFO DRT-0199]   Number of violations = 214.
    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 0.
    round 1 after, extracted: setup WNS 17.2 ps, TNS 0.0 ps at SS; hold WNS 10.0 ps, TNS 0.0 ps at FF
    65872 signal nets of two pins or more with the same wire, 737 changed, 0 added, 0 removed, 0 without a wire after

================= ================= ================= ================= =================
Figure            A, whole die      A, steps          B, whole die      B, steps
================= ================= ================= ================= =================
First two passes  8.6, 7.9 min      8.6, 8.8 min      8.3, 8.9 min      11.0, 9.8 min
Markers by pass   427, 291, 290,    427, 5, 1, 0      1,787, 214, 181,  1,787, 13, 0
                  7, 0                                0
Router time       22.1 min          18.9 min          22.2 min          21.1 min
Stage time        25.9 min          22.5 min          26.0 min          25.2 min
Peak memory       32.5 GB           32.6 GB           33.6 GB           33.3 GB
Wires changed     172, 13 added     251, 13 added     737               1,426
Setup at SS       +14.1 ps          +14.4 ps          +17.2 ps          +17.6 ps
Hold at FF        +10.0 ps          +9.7 ps           +10.0 ps          +10.0 ps
================= ================= ================= ================= =================

The router's own passes do not lay every wire again either. They visit every window of the die in their first two passes, but keep the wire of a net that they have no reason to move, so they changed fewer wires than the steps. On A the first pass costs the same 8.6 minutes both ways, and the second about as much. The steps save their time after that: their second pass left 5 markers where the router's own left 291, and the router's own then needed three more passes, 5.6 minutes, where the steps needed 1.5. On B the steps' first pass, in rip-up mode 3, took 2.7 minutes longer than the router's own, and the stage came out 0.8 minutes shorter. The steps changed the wires of about twice as many nets on B.

Sign-off
--------

From ``make signoff``'s log::

    SIGNOFF PASS wattrelos: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wattrelos_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

With ``--record`` the record check has nothing to compare, and the run wrote its figures into ``runs/signoff.csv``. Our own checks passed on both databases and each failed on its bad inputs, as in run ``release``. Worst slack by mode and corner (ps), from sign-off's ``slack`` check:

============ ======= ======= ======= ======== ======== ========
Stepping     Mode    Setup   Setup   Setup    Hold     Hold
                     SS      TT      FF       SS       FF
============ ======= ======= ======= ======== ======== ========
A            func    +14.4   +149.9  +196.0   +21.1    +9.7
A            shift   +5,388  +5,563  +5,634   +21.1    +9.7
B            func_b  +17.6   +127.8  +174.6   +21.3    +10.0
B            func    +60.1   +150.3  +197.1   +21.3    +10.0
B            shift   +5,388  +5,563  +5,635   +21.3    +10.0
============ ======= ======= ======= ======== ======== ========

The A stepping's worst hold path at FF runs from a ``port3`` result flop into the register file, and the B stepping's is a scan link inside the load response buffer. The static drop is 1.69% on VDD and 1.48% on VSS on A and 1.75% and 1.53% on B, the clock slew at TT 53.5 ps on both, and the workload's power 78.1 and 81.0 mW, as in run ``release``. Against run ``release``'s record, the slacks moved by 0.5 ps at most and the wire length by 50 um.

What failed or went unchecked
-----------------------------

Neither way routes the changed nets alone. The steps' first pass visits every window of the die, 516 s on A and 662 s on B, as long as the router's own first pass, and their second routes every window that holds a marker, which after the first pass lie all over the die. We found no router setting that starts from the changed nets alone without holding the others, and holding them fails sign-off (run ``eco_reroute``). The steps saved 3.4 minutes of the A stage and 0.8 of the B round, and changed the wires of 79 and 689 more nets than the router's own passes. That gain is small. They stay in the flow since both steppings are signed off with them, and going back to the router's own passes needs only the ECO scripts of commit bbba8e1.

The wire comparison counts a net as changed when its wire entries differ, which a net taken up and laid again on the same path also does. The trial's comparison of entry counts, length and guides is coarser, so its 145 and this run's counts are not alike. No ``drt::check_drc`` was run on this run's databases; sign-off's routing, DRC and LVS checks passed on both. The DRC deck ran on 54 of the die's 266 windows in each sign-off, as sign-off draws them. Two more draws on each layout, ``signoff run --only drc --seed 2`` and ``--seed 3`` with their own ``--out`` on six threads, passed in 351 and 383 s on A and in 385 and 359 s on B. The draws may overlap, so at most 162 windows of each layout have been checked. The ``lock`` check had nothing to judge in the clone, which lies outside the project's folder. The detailed route took 44.0 minutes against run ``release``'s 57.0 with the same markers in every pass, and we did not find out why.
