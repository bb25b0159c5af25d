closure_pad: register rows rebuilt and read multiplexers padded, routed clean
=============================================================================

Run ``closure_td`` routed for three hours and still had 3,633 markers, most of them over the register file. Two changes went at that area. The register rows' clock trees are rebuilt by hand after the tree builder (run ``closure_rows``), and the read multiplexers' OA22x2 and OA222x2 cells are padded by a site on either side at legalization (``PIN_DENSE_MASTERS``), for the router's pin access. This run rebuilt the block with both from an empty build folder, on six threads up to global route and thirteen for detailed routing. The machine had been replaced since run ``closure_td``, and it is about twice as fast: synthesis took 2.1 minutes against 5.7 and the timing-driven global placement 12.7 against 30.5, so minutes here do not compare with minutes in the older records.

Detailed routing converged in its seventh pass, after 49.5 minutes, with no marker and no antenna fault.

Cause and fix
-------------

On run ``closure_td``'s global-route database the router's markers were mostly on M2, and over the register file the bins held 400 to 480 OA22x2 and OA222x2 each, with 34 and 40 pins a square micron of their own area. Every cell already had a free site on its right, but an OA22x2 could still abut its left neighbour's padding, so two multiplexer cells often stood one site apart. With ``PIN_DENSE_MASTERS`` padded on both sides, legalization keeps two sites on the left of each. Global placement was unchanged, so the bins' cell and pin counts were too, and only the gaps moved. Counted on the two global-route databases by a short script outside the repository:

=========================================== ===================== =====================
Smallest gap of an OA22x2 or OA222x2        Rows rebuilt only     Rows rebuilt, padded
=========================================== ===================== =====================
One site                                    2,860                 1,003
Two sites                                   484                   2,056
Three or more                               4,418                 4,703
=========================================== ===================== =====================

The first column is the same flow without the padding, taken to global route beside this run from the same synthesis. Its global route also had no overflow (40.55% of the tracks) and ended with setup at -2.8 ps at SS and hold at +10.1 ps at FF. It was not routed further.

Stages
------

The tree stage rebuilt the rows as in run ``closure_rows``::

    Register rows: 46 rebuilt, 230 builder's buffers removed, 184 leaf buffers placed
    worst clock slew at a register 78.9 ps, bypass_queue.gen_bank[1].gen_row[6].stored_payload[33]$_DFF_P_/CLK

From ``reports/6_scan_summary.rpt``, ``reports/7_congestion.rpt`` and ``reports/7_groute_summary.rpt``::

    cells 69393, of which 945 added by hold repair
    Total          3164521       1283414           40.56%             0 /  0 /  0
    setup WNS 31.6 ps at SS
    hold WNS 3.3 ps at FF, 15.4 ps at SS

Detailed routing
----------------

From ``logs/8_route.log``::

    [INFO DRT-0199]   Number of violations = 26423.
    [INFO DRT-0267] cpu time = 02:27:34, elapsed time = 00:12:18, memory = 23847.00 (MB), peak = 26232.54 (MB)
    [INFO DRT-0199]   Number of violations = 4067.
    [INFO DRT-0267] cpu time = 03:16:53, elapsed time = 00:16:19, memory = 25286.52 (MB), peak = 29749.51 (MB)
    [INFO DRT-0199]   Number of violations = 3117.
    [INFO DRT-0267] cpu time = 02:36:59, elapsed time = 00:13:06, memory = 24622.67 (MB), peak = 29749.51 (MB)
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0267] cpu time = 00:52:17, elapsed time = 00:04:34, memory = 24384.83 (MB), peak = 29749.51 (MB)
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:40:33, elapsed time = 00:49:31, memory = 24320.89 (MB), peak = 29749.51 (MB)
    [INFO ANT-0002] Found 0 net violations.

=========== ============================= =============================
Pass        ``closure_td``                ``closure_pad``
=========== ============================= =============================
1           28,910 markers, 53.5 minutes  26,423 markers, 12.3 minutes
2           4,421 markers, 75.0 minutes   4,067 markers, 16.3 minutes
3           3,633 markers, 62.6 minutes   3,117 markers, 13.1 minutes
4           stopped at 2,670, 40%         77 markers, 4.6 minutes
5 to 7      not run                       13, 6, 0 markers, 3.1 minutes
=========== ============================= =============================

The second pass's markers were still thickest over the register file, but less so than in run ``closure_td`` (208, 197, 194 and 180 in its four hottest bins, against 317, 309, 259 and 226). Of the 4,067, 1,960 were end-of-line keep-out faults, mostly on M2 and spread over the whole die. The fourth pass, the first that only repairs markers, took them from 3,117 to 77, where run ``closure_td``'s fourth pass had left 2,670 at 40%. Which of the two changes did the most is not known, since the rows-only layout was not routed.

The ECO stage
-------------

The ECO stage (``flow/eco.tcl``) ran for the first time to its end, on twelve threads, in 28.7 minutes. On the extracted routes it found 3 slew faults and 12 hold endpoints under its 10 ps margin, and touched 15 cells: 12 HB4xp67 hold cells and 3 BUFx2 of SLVT for the slew, all new, on nets of 2 to 23 pins. From ``reports/8_eco_summary.rpt``::

    routed: setup WNS 36.7 ps at SS, hold WNS 5.8 ps at FF, 20.9 ps at SS
    after ECO: setup WNS 37.6 ps at SS, hold WNS 10.0 ps at FF, 20.9 ps at SS
    cells touched 15 of 69458 before the ECO
    router violations 0

Only the nets of the 15 cells lost their wires, but the router still went over the whole die. Its first pass took 9.4 minutes and left 422 markers, its next ones 297, 293 and 0, in 24.7 minutes of the stage's 28.7. The router has no mode that limits its passes to the changed nets, and ``detailed_route`` on a routed database rips up and routes again inside every window of its first pass. A reroute of only the changed nets needs the other nets held, as in a scratch session that makes them special nets; we have not written that.

Sign-off
--------

Fill, the GDS and the views followed, and ``signoff run signoff/wattrelos.toml -j 12 --record`` judged the result in both modes in 11.3 minutes. Routing, DRC, LVS, IR drop, slack and the electrical checks passed, so their rows came out of ``signoff/pending``. Only the clock slew at TT failed:

    fail slew/func/TT: 83.535 ps (at most 60), bypass_queue.gen_bank[1].gen_row[7].stored_payload[33]$_DFF_P_/CLK; 107 of 10593 pins over

Worst slack by mode and corner, from sign-off's report (ps):

====== ====== ========= ======= ===============================================================
Mode   Corner Setup     Hold    Worst hold endpoint
====== ====== ========= ======= ===============================================================
func   SS     +37.6     +20.8   ``scan_in[7]`` to ``axi.write_data_tail[0]``
func   TT     +143.7    +10.7   ``lsu_resp_index[3]`` to ``lsu.responses.entry_data[0][97]``
func   FF     +194.3    +5.6    ``lsu_resp_index[3]`` to ``lsu.responses.entry_data[0][97]``
shift  SS     +5,388    +20.8   as in func
shift  TT     +5,541    +10.7   as in func
shift  FF     +5,616    +5.6    as in func
====== ====== ========= ======= ===============================================================

The worst setup path at SS runs from ``front.d2[199]`` to ``main_queue.gen_bank[1].gen_row[2].stored_payload[23]``. Against the B stepping's 1.20 ns, the same database has setup at -12.4 ps (TNS -149.6 ps) at SS, read at the start of ECO round 1. The worst slew at SS is 0.3152 ns at ``place11210/A``, against 0.32. The static drop is 11.9 mV (1.69%) on VDD at the commit-buffer bank ``commit.gen_bank[1]`` and 10.4 mV (1.48%) on VSS at ``commit.gen_bank[2]``, against 21 mV, with the grid of run ``grid_estimate``, which had estimated 1.7% and 1.5%. Power on the workload is 78.1 mW.

Before and after
----------------

=========================================== ==================== ====================
Figure                                      ``backend_signoff``  ``closure_pad``
=========================================== ==================== ====================
Router markers at the end                   4,415, capped        0
Detailed routing passes                     3                    7
Sign-off routing shorts                     359                  0
DRC rule faults                             179                  0
LVS shorts                                  182                  0
Static drop VDD, VSS                        7.43%, 8.31%         1.69%, 1.48%
Setup WNS at SS                             +29.2 ps             +37.6 ps
Hold WNS at FF                              -0.3 ps              +5.6 ps
Pins over the slew limit at SS              76                   0
Worst clock slew at TT                      63.6 ps              83.5 ps
Pins over the clock slew limit              4                    107
Power on the workload                       79.8 mW              78.1 mW
=========================================== ==================== ====================

What failed or went unchecked
-----------------------------

The clock slew at TT is worse than before. All 107 pins are bypass-queue flops. Each bypass-queue entry clocks 99 flops spread over 135 x 100 um, and the builder gave each eight leaves of 15 to 21 flops over about 40 x 18 um, at the cluster size (30) and diameter (40) set for run ``closure_route``. Grouping sign-off's TT slews by leaf net, the ten worst leaves are all such leaves, from 60.7 to 83.5 ps, and the worst other leaf is a main-queue leaf of 10 flops at 54.6 ps. The fix belongs in the tree stage and is the next run. We did not read which of the two layout changes the router needed, how much of the first pass's time is the rows' share, or why the ECO router's first pass found 422 markers near 15 new cells.
