ci_global_place: CI cut to the global placement
===============================================

``make ci`` took about 45 minutes (the dry run of commit 3bf277a took 42), against an aim of 20. Its parts, read from that dry run's log and ``logs/*.time``, were the bench group of ``signoff run`` (lock, design, bench, coverage, mutants) at about 5 minutes, synthesis 4.5, floorplan 0.3, power grid 1.3, the placement stage 26.2, ``signoff run --early`` about 3 and our own checks about 3, all one after another.

Cause and fix
-------------

Most of the placement stage is repair: the resizer inside timing-driven global placement, then ``repair_design`` and ``repair_timing`` after it. None of CI's checks reads timing, and CI must check the flow only through global placement, so we split ``flow/place.tcl`` in two:

- ``flow/global_place.tcl`` (``make global-place``): ties, port buffers, global placement, legalization, then the checks that stop the flow, every supply pin on a supply net and the grid connected (``check_power_grid``), the constraints read without a warning, and every endpoint constrained and clocked. It writes ``4_global_place.odb``, on which CI runs ``signoff run --early``, the floorplan check and the SLVT check with their twins.
- ``flow/place.tcl`` (``make place``): electrical and setup repair and the legal placement, as before.

``.ci/run`` now calls ``make -j 3 --output-sync=target ci``, so the bench group runs beside synthesis and placement.

CI's global placement is not timing-driven. With ``-timing_driven``, the resizer inside the placer times the design again for each net that it repairs, in one thread. In three attempts on this machine it had not finished after 9 to 13 minutes, and gdb, read twice, showed it in ``GraphDelayCalc::findDelays`` under ``RepairDesign::repairNet``. Buffering the 10,679-pin ``scan_en`` port first did not change that. For a while the sign-off flow placed without timing too. Run ``closure_route`` showed what that cost, and the flow is timing-driven again.

Failed dry run
--------------

The first dry run of the new target failed twice:

- ``check-slvt`` ran before its database existed (``FAIL slvt: no database build/wattrelos/4_global_place.odb``): ``EARLY_DATABASE`` was set after ``flow/checks.mk`` had read it into a prerequisite list. It is now set before the include.
- The supply check stopped the global placement with ``[ERROR PSM-0069] Check connectivity failed on VDD``, with thousands of cells reported unconnected: on an unlegalized placement most cells are off their rails. The stage now legalizes before the check.

Result
------

The second dry run, of commit bf873e8 on a clean clone with an empty ``HOME``, passed (exit status 0) in 21 minutes 41 seconds, while a twelve-thread flow run shared the machine. Commit 6ac8f88 put timing-driven placement back into the sign-off flow and left it out in CI only (``make ci`` sets ``PLACE_TIMING_DRIVEN`` to 0). Its dry run, also on a clean clone with an empty ``HOME`` and beside other runs, passed in 17 minutes 53 seconds::

    PASS  mutants      2 of 2 items passed, 237 s
    PASS  sdc          21 of 21 items passed, 118 s
    check-slvt fails as it should on both bad inputs
    32 passed, 0 failed
    check-floorplan fails as it should on all three bad inputs
    real	17m52.629s
    exit=0

================================ ============== =============
Part                             Before (min)   After (min)
================================ ============== =============
Bench group (beside the flow)    about 5        about 5
Synthesis                        4.5            5.7
Floorplan and power grid         1.6            1.9
Placement                        26.2           4.0 (global)
``--early`` and own checks       about 6        about 6
Whole ``make ci``                about 42       17.9
================================ ============== =============

The After column is the dry run of commit 6ac8f88.

The SLVT check in CI now reads a database with no SLVT cell yet (repair makes them), so it can only fail there on its twin's bad input. It holds the final database in ``make signoff``. 
