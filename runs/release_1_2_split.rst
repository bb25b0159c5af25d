release_1_2_split: slot 0 leaves D2 alone, laid out again
==========================================================

Commit b60c16f lets slot 0 leave D2 alone when only slot 1 lacks room, and opens each issue-queue entry's clock gate on the ports that a write may use, known before the marks. Run ``release_1_2`` had found the B stepping's worst paths at the main queue's entry-gate enables. This run laid the new RTL out on release 1.1's outline, pins, macro places and grid, and began the B stepping. The A stepping fails sign-off on clock slew at TT, and the B round was killed for lack of memory, so release 1.2 is not released.

The RTL
-------

On run ``release_1_2``'s B database, timed at 1.20 ns, the 32 worst clk endpoints were entry-gate enables, the main queue's from -23.9 ps and the bypass queue's from +1.5 ps, while the entries' data pins, clocked about 180 ps later, had +29.7 ps. With b60c16f the gate enables come from D2's registers and the queues' room. ``signoff run signoff/wattrelos.toml --only lock,design,bench,coverage,mutants`` on commit d9a4322, whose RTL is b60c16f's, passed all five checks: coverage 942 of 942 lines and 368 of 368 branches, mutants 29 of 30 and 19 of 20. On b60c16f alone mutant 29 had survived, and d9a4322's new ``test=pointer_chase`` loop catches it.

The A stepping
--------------

``make own-checks own-checks-b THREADS=12`` at commit b60c16f, with ``build`` linked to an empty folder. From ``logs/*.time`` and the stage reports:

================= ============ ==========================================================
Stage             Minutes      Figures
================= ============ ==========================================================
Synthesis         2.6          66,901 cells
Global placement  11.3
Placement         2.1          setup +52.1 ps at SS, 19 SLVT cells
Clock tree        5.9          setup -1.1 ps at SS
Scan              5.9          1,099 hold cells, setup +16.0 ps at SS, hold +0.1 ps at FF
Global route      8.6          no overflow, setup +34.3 ps at SS, hold +9.9 ps at FF
Detailed route    50.0         0 markers, peak 30.7 GB
ECO               25, twice    38 cells touched, 0 markers, setup +12.1 ps, hold +9.2 ps
================= ============ ==========================================================

The scan stage took 5.9 minutes where run ``release_1_2``'s took 35.4, and global routing ended 29 ps higher, since the entry-gate enables no longer wait for the marks.

The ECO stage's first attempt stopped on its extracted routes::

    _070395_/B1                           320.00  320.72   -0.72 (VIOLATED)
    _070393_/B1                           320.00  320.71   -0.71 (VIOLATED)

Both pins are loads of net16655, the output of a BUFx3 repeater that ``repair_design`` had built in that attempt, driving 12 loads up to 70 um away. The repair judged it on wire-load estimates (warning EST-0027), and the split of nets over the limit only reads nets that already have extracted routes. Commit b2fb581 makes the stage list such a net and end with status 3, so that the next attempt splits it. We ran that second attempt in the same folder through a make target given on the command line, which runs the stage's recipe without clearing the list, with the list holding net16655, instead of repeating the first attempt::

    split net13098: 9 of 17 loads behind eco_split_buffer1
    split net16655: 6 of 12 loads behind eco_split_buffer2
    electrical violations 0

The finish stage gave +12.1 ps of setup at SS and +9.2 ps of hold at FF, and -37.9 ps against 1.20 ns. Our own checks passed with their failing twins: floorplan, scan (10,594 flops in 8 chains), four-state on the RTL and the final netlist, SLVT (255 of 67,583 cells, 0.4%) and views.

Sign-off of the A stepping
--------------------------

``signoff run signoff/wattrelos.toml -j 6 --record`` took 21 minutes::

    FAIL  clocks       14 of 16 items passed, 1231 s
            fail slew/func/TT: 74.397 ps (at most 60), port3.result_value[7]$_DFF_P_/CLK; 13 of 10594 pins over
    SIGNOFF FAIL wattrelos (not signed off): 26 passed; failed: clocks; open: goals

Every other check passed: setup +12.1 ps, hold +9.2 ps, power 46.7 mW, equivalence, LVS, electrical and IR. The 13 clock pins over the slew limit were not read further. Its ``runs/signoff.csv`` was not kept, since the run failed.

The B stepping
--------------

The B round began on the final A database beside the A sign-off and was killed by the kernel for lack of memory in its reroute, at 31.4 GB, 7.6 minutes into routing. The round's figures are therefore unknown. At 1.20 ns the A database's worst path now runs from a D2 register through the tag compare, the marks and D1's advance to the skid buffer's data pins, with a 59.8 ps hold buffer before the endpoint; the entry-gate enables no longer lead.

What failed or went unchecked
-----------------------------

* The A sign-off fails on clock slew at TT at 13 pins of the result register of port 3. Not looked into.
* The B round did not finish, and the B stepping was not signed off. It must not run beside a sign-off on this machine.
* ``repair_design`` in the ECO stage times the nets that it builds on wire-load models. The listed retry covers the case met here, not the cause.
