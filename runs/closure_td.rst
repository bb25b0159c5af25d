closure_td: timing-driven placement again, global route clean
=============================================================

Run ``closure_route`` placed without timing and its global route did not converge. This run took the same synthesis, floorplan and grid databases and ran the stages from global placement to global route again, in a folder of its own on six threads, with two changes: global placement timing-driven again (as in commit 6ac8f88), and the milder pin-dense rule of commit 64c7eef (bins over 16 pins a square micron, M2 0.65 and M3 0.5, in place of 15, 0.7 and 0.6). Every other script and setting was the committed flow's, comments aside. Detailed routing of its global-route database was then started on twelve threads, and its databases were copied into the build folder with their stamps brought up to date by hand, so that ``make`` goes on from them.

Global route
------------

It converged after 11 extra iterations, with no overflow. From ``reports/7_congestion.rpt``::

    Pin-dense bins: 24 of 933
    M2              319126        199019           62.36%             0 /  0 /  0
    M3              537748        312918           58.19%             0 /  0 /  0
    M4              551819        305937           55.44%             0 /  0 /  0
    Total          3161801       1285599           40.66%             0 /  0 /  0

and from ``reports/7_groute_summary.rpt`` and ``logs/7_groute.log``::

    setup WNS -7.2 ps at SS
    hold WNS 10.1 ps at FF, 24.4 ps at SS
    Repair round 2: hold WNS 10.1 ps at FF, 145 cells added so far

The worst setup path comes in at the ``mdu_req_ready`` port and ends on ``mdu.requests.entry_data[2][56]``, TNS -110.4 ps. Detailed routing gave 4 ps more setup than global route in run ``backend_signoff``; whether it does so here is open.

Before and after
----------------

=========================================== ==================== ==================== ====================
Figure                                      ``backend_signoff``  ``closure_route``    ``closure_td``
=========================================== ==================== ==================== ====================
Timing-driven global placement              yes                  no                   yes
Setup WNS at SS after the placement stage   not kept             +39.8 ps             +56.5 ps
SLVT cells after the placement stage        not kept             1,282                27
Hold cells after the tree's repair          5,078                924                  1,050
Scan links between two clock leaves         7,636                777                  777
Clock-tree buffers                          1,419                1,057                1,027
HPWL after the tree's repair, um            498,482              631,950              580,769
Densest 20 x 15 um bin                      78%, 16.4 pins/um2   73%, 16.6 pins/um2   62%, 12.8 pins/um2
Global route                                0 overflow, 35.2%    did not converge     0 overflow, 40.7%
Global-route wire length, um                811,323              --                   909,742
Setup WNS at SS after global route          +24.9 ps             --                   -7.2 ps
Hold WNS at FF after global route           +10.0 ps             --                   +10.1 ps
=========================================== ==================== ==================== ====================

The padding took the densest bins down from 16 to 18 pins a square micron to under 13, and the register file's bins are no longer among the densest. It costs wire: 17% more HPWL and 12% more global-route wire than run ``backend_signoff``, and 5.5 points more of the tracks. The scan stage took 6 minutes here, against 35 in run ``closure_route``, whose setup repair had a hundred picoseconds to make up.

=============== ======== ========
Stage           Minutes  Peak GB
=============== ======== ========
Global place    30.5     2.15
Place (repair)  5.3      1.79
Clock tree      12.4     1.67
Scan and repair 6.0      1.62
Global route    14.7     3.25
=============== ======== ========

The global placement took 30.5 minutes on six threads, against 6.9 without timing, because of the resizer inside it; the placement stage after it has little left to repair.

Detailed routing
----------------

Detailed routing of this run's global-route database started on twelve threads. Its first pass ended with about as many markers as run ``backend_signoff``'s and took longer; its second left 17% fewer. From ``logs/8_route.log``::

    [INFO DRT-0199]   Number of violations = 28910.
    [INFO DRT-0267] cpu time = 09:17:56, elapsed time = 00:53:31, memory = 24679.25 (MB), peak = 27711.17 (MB)
    [INFO DRT-0199]   Number of violations = 4421.
    [INFO DRT-0267] cpu time = 12:44:24, elapsed time = 01:14:59, memory = 27362.50 (MB), peak = 31610.58 (MB)

=========== ============================= =============================
Pass        ``backend_signoff``           ``closure_td``
=========== ============================= =============================
1           29,780 markers, 40.7 minutes  28,910 markers, 53.5 minutes
2           5,323 markers, 67.6 minutes   4,421 markers, 75.0 minutes
=========== ============================= =============================

The markers after the second pass still gather over the register file, though less tightly. From ``scripts/marker_map.py`` on ``reports/8_route_drc.rpt-1.rpt``, which drew ``closure_td_markers_pass2.png`` (bins of 20 x 15 um, north up)::

    layer M2 2255
    layer M3 853
    layer M4 706
    bin x 140-160 y 30-45 um: 317
    bin x 120-140 y 30-45 um: 309
    bin x 120-140 y 45-60 um: 259
    bin x 140-160 y 45-60 um: 226

.. image:: closure_td_markers_pass2.png
   :width: 240
   :alt: Router markers after the second pass, hottest over the register file in the south-east

In run ``backend_signoff`` the two hottest bins held 524 and 508 after the second pass. The register file's 20 x 15 um bins are now at 51 to 56% of cell area and about 15 pins a square micron on average, close to the pin-dense rule's 16 (which is judged on 5 um bins; which of these were held back was not read). Each still holds 43 to 60 BUFx12 of the register rows' clock tree and 244 to 306 OA22x2 of the read multiplexers. The next layout change belongs there: a lower density or a higher rule for the register file's area, and fewer, smaller leaf buffers under the row gates. The third pass left 3,633 markers after 62.6 minutes, by layer M2 1,742, M3 734, M4 604, V3 114 and V4 112, and the same bins still led (x 140-160 y 30-45 um 289, x 120-140 y 30-45 um 244, x 120-140 y 45-60 um 235). The fourth pass, the first that only repairs markers, had reached 2,670 markers at 40% about six minutes in when the machine was replaced, and the run ended with it. Its logs and databases were in the build folder and are gone, so the figures of passes 3 and 4 are those read from the log while it ran, and no GDS or sign-off run of this layout exists.

=========== =============================
Pass        ``closure_td``
=========== =============================
3           3,633 markers, 62.6 minutes
4           2,670 markers at 40%, stopped
=========== =============================

Three passes took over three hours and the register file's bins were still the worst, so we did not start this layout again. Run ``closure_rows`` rebuilt the register rows' clock trees, and the next routed layout carries that.

Run closure_route's global route
--------------------------------

Run ``closure_route``'s global route, and a second one of its scan database with this run's pin-dense rule, were stopped after 90 and 75 minutes. Both were still in FastRoute's extra iterations, each then taking minutes, and both had begun a second round of fifty after ``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_registers.gen_row\[11\].row_clock``. Neither wrote a congestion report.
