release_1_2: the D2 room rule and the bank order laid out on both steppings
===========================================================================

Release 1.2 changes three things. D2 waits only for the room that its pair takes, instead of for two free entries in both queues, the commit buffer and the free list. Both lookups of a pair reach their slice-table bank, so a training write with slot 1's PC takes the bank by rule 2. The B round judges its route and its slew and capacitance limits before it writes anything that make takes as built. This run froze the RTL, laid out the A stepping on release 1.1's outline, pins, macro places and grid, built the B stepping by ECO round 1 on it, and signed both off. The A stepping is signed off with only the rate goal open. The B stepping misses 1.20 ns by 23.9 ps at SS, so release 1.2 is not released.

The RTL freeze
--------------

The first version of the D2 rule, commit b095f6b, put the marks into D2's stall. D1's advance follows from that stall, and it drives the chip enable, address and write data of every slice bank, so a path ran from one bank's read data through the tag compare, the marks and the stall to another bank's address. Its placement ended with the worst setup path at +0.1 ps at SS on that path, already in SLVT cells, so no ECO round could have taken it to the B stepping's 1.20 ns::

    front.slices.gen_bank[1].bank_instance.macro.macro/rd_out[8]   239.8
    _075943_/Y (NAND2x1_ASAP7_75t_SL)                              1127.6
    front.slices.gen_bank[12].bank_instance.macro.macro/addr_in[3] 1154.9
    slack (MET)                                                       0.1

Commit 8398486 keeps the function and moves the late signals to the ends of their cones. D2 forms its stall for each of the four ways that the pair can be steered, and the marks select one. Each bank forms its pins with and without the pair's lookups, and D1's advance selects between them. A proof by induction in Yosys (``sat -tempinduct``) found the new bank equal to the old one on every output, and on its address and write data whenever the chip enable and write enable that use them are set.

That version passed the bench, but CI's four-state check failed on the RTL, with ``fe_ready`` unknown for 298 cycles from cycle 169. D1's advance now depends on the marks, and the served and forced bits that form them held X until the first lookup. Commit 3caa088 resets those bits, and the check then passed on the RTL and on the synthesized netlist. Its RTL is the freeze.

========================== ================= ================= =================
Figure                     b095f6b           8398486           3caa088
========================== ================= ================= =================
Cells, synthesized         64,855            66,326            65,881
Setup WNS at placement     +0.1 ps           +58.9 ps          +54.0 ps
SLVT cells at placement    1,038, 1.6%       130, 0.2%         422, 0.7%
Setup WNS after scan       not run           +1.9 ps           -4.4 ps
Setup WNS at global route  not run           +26.1 ps          +4.9 ps
========================== ================= ================= =================

Commit 8398486 was stopped in detailed routing when the four-state check failed, and commit 3caa088 went through the whole flow. The scan stage of commit 3caa088 took 35 minutes, most of it in setup repair, and left -4.4 ps at SS. Its worst paths run from a slice bank's read data through the marks and D2's advance to the enables of the main queue's entry gates, with the banks' clocks 224 ps later than the gates'. Global routing's repair brought it to +4.9 ps.

The A stepping
--------------

``make own-checks own-checks-b THREADS=12`` in the project's checkout at commit 3caa088, with ``build`` linked to a folder that held only the stopped tries, whose stamps made every stage run again from synthesis. From ``logs/*.time`` and the stage reports:

================= ============ ==========================================================
Stage             Minutes      Figures
================= ============ ==========================================================
Synthesis         2.9          65,881 cells
Floorplan, grid   1.0          47.89% starting utilization
Global placement  13.8
Placement         3.0          setup +54.0 ps at SS, 422 SLVT cells
Clock tree        7.5          24 macro clock gates, each within 7.2 ps of its target
Scan              35.4         1,010 hold cells, setup -4.4 ps at SS, hold +3.3 ps at FF
Global route      15.6         no overflow, setup +4.9 ps at SS, hold +9.2 ps at FF
Detailed route    65.5         19,075, 3,520, 2,824, 95, then 1 for nine passes, then 0 markers, peak 31.5 GB
ECO               29.6         963, 8, 1, 1, 0 markers, 70 cells touched, stopped on slew
================= ============ ==========================================================

The ECO stage met no DRT-1231 stop this time. It repaired the routed database from -22.7 to +13.6 ps of setup at SS and from -1.1 to +8.7 ps of hold at FF, and routed again to no marker, but it then stopped on its extracted routes, as it is meant to::

    Error: eco.tcl, 121 15 slew or capacitance violations after the ECO, listed in build/wattrelos/reports/8_eco_electrical.rpt
    _099977_/A2                           320.00  337.86  -17.86 (VIOLATED)
    _100060_/B1                           320.00  322.22   -2.22 (VIOLATED)

The 15 pins lie on three nets, each driven by a BUFx6f that placement added and each reaching 17 or 20 OA22x2 inputs of the register file's read multiplexers over about 46 x 30 um. The drivers' own slews are 107 to 137 ps, and the rest is the wires' resistance. The routed database before the ECO has the same 15 violations within 0.2 ps, so the reroute did not make them. ``repair_design -slew_margin 10`` in the ECO stage works on its own estimate of these nets and leaves them alone. Tried by hand on the routed database, it changed none of the three at a 10% margin, and at 30% it buffered two of them but left the third and touched 163 nets.

The fix
-------

Commit 7cc11c6 makes the ECO stage read the violators on the extracted parasitics after ``repair_design``. For each such net it moves the half of the loads farthest from the driver onto a new net behind a new BUFx6f at their centre, before setup and hold repair, and the stage's reroute routes both nets again. We ran the stage of that commit by hand on the same routed database, in a clone with a copy of ``8_route.odb`` and ``8_route.spef``, on twelve threads::

    nets over the slew limit on the extracted routes: 3
    split net12962: 10 of 20 loads behind eco_split_buffer1
    split net13166: 10 of 20 loads behind eco_split_buffer2
    split net13581: 9 of 17 loads behind eco_split_buffer3
    Router pass 7 0 3 8 0 8 1.0 3 1: 1150 markers, 653 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 6 markers, 666 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 0 markers, 13 s

=========================== ================== ==================
``8_eco_summary.rpt``       commit 3caa088     commit 7cc11c6
=========================== ================== ==================
Setup WNS at SS             +13.6 ps           +13.6 ps
Hold WNS at FF              +8.7 ps            +10.3 ps
Cells touched               70                 73
Router markers at the end   0                  0
Electrical violations       15                 0
=========================== ================== ==================

The stage's inputs are the same in the clone and in the project's folder, so we copied its ``8_eco.odb``, ``8_eco.spef``, reports and log into the project's folder, where make's content stamp for the stage then matched, and ``make own-checks THREADS=12`` went on from the finish stage.


The A stepping's sign-off
-------------------------

The finish stage wrote the A stepping's final database in 2.6 minutes, at +13.6 ps of setup at SS and +10.3 ps of hold at FF (``reports/9_final_summary.rpt``). ``make own-checks own-checks-b THREADS=12`` in the next session found every A stage up to date by its stamp and ran our own checks on it, each failing as it should on its bad inputs: floorplan, scan (eight chains of 10,593 flops), four-state on the RTL and the final netlist, SLVT (861 of 66,745 cells, 1.3%) and views. ``signoff run signoff/wattrelos.toml -j 6 --record`` then took 32 minutes::

    PASS  slack        36 of 36 items passed, 402 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_sustained_ipc: 1.362 (at least 1.98) [open: ...]
    SIGNOFF OPEN wattrelos (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the rate goal is open, and it is on the pending list. Sign-off's worst setup path at SS is an input, ``mdu_req_ready`` to an MDU request register, at +0.6 ps, where the flow's own final report gave +17.7 ps on that input and +13.6 ps on its worst path, between registers. Sign-off starts the input's budget at the clock arrival of a register behind a counter's clock gate, 375.0 ps at SS, and the flow's constraints at 357.9 ps, which accounts for most of the gap. The input crosses a BUFx24 with 72 loads on its way.

``make -o build/wattrelos/9_final.odb image-final THREADS=2`` drew the A stepping's final database as runs/release_1_2_floorplan.png, with the banks, keep-out and port groups marked, and runs/release_1_2_layout.png, at 800 pixels.

The B stepping
--------------

``make own-checks-b THREADS=12`` copied the A stepping's final database into ``build/wattrelos_b`` and ran ECO round 1 on it. The A database misses 1.20 ns by 36.4 ps at SS, against 19.7 ps for release 1.1's, on the path class that the scan stage already found hardest: from a slice bank's read data or a D2 register through the hit compare, the marks and D2's advance to the enable of a main-queue entry gate, whose clock arrives 215 to 220 ps before the launching register's.

The round first stopped in its setup repair, six minutes in::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_090971_/Y' and net '_040163_' at grid (44745, 49875): found route to 1 pins, expected 2

Net ``_040163_`` joins an OA21x2 to two buffers within two global-route cells, and its guides are the same as global routing made them. A full ``global_route`` before the repair routed no net, since every net has its wires. With that net's wires taken off and the net routed globally before the repair, the repair ran through. Commit 0dfe1f3 makes that the round's retry: the round writes the net to ``round1_resizer_nets.txt`` and ends with status 3, and the next attempt, in a new process, takes the listed nets' wires off before the repair. The first trial below and the final round each met the stop once and went on in their second attempt, and the second trial did not meet it::

    round1: attempt 1 stopped, 1 nets listed for the next
    Routed globally before the repair, listed by an earlier attempt: 1 nets

The round's setup repair then made almost nothing. The resizer builds no buffer on a routed net (RSZ-0075, 427 warnings in one repair), and sizing alone took the worst path from -25.7 ps after the Vt swaps to -24.1 ps, with three cells resized. We ran the round up to the end of its setup repair three times on the same database:

=============================================== ============ ==============
Setup repair after the Vt swaps                 Resized      Worst, estimate
=============================================== ============ ==============
Sizes and buffers, as in release 1.1            3            -24.1 ps
The same, 285 path nets unwired and rerouted    3            -24.1 ps
Sizes, buffers, pin swaps and cloning           53, 26 swaps +2.9 ps
=============================================== ============ ==============

No gate was cloned, and taking the wires off the nets of the paths under the target did not let the resizer buffer them. Sign-off's frozen check allows swaps of like pins, so the round now swaps them, and the round's own list and ``make eco-budget`` count the cells whose pins were swapped.

Trial 1 ran the whole round with pin swaps. Its resizer ended at +2.9 ps, but the extracted routes gave -28.7 ps. All of the twenty worst paths began at slice bank 11, whose hit compare sits by the bank at the south edge. Its result leaves a BUFx10 at (81.2, 2.2) um on one wire to an OA222x2 at (159.0, 64.0) um, about 140 um away, and that OA222x2's input slew was 168 ps against the buffer's 15 ps. The OA222x2 took 117.0 ps, where it had taken 106.6 ps before the round swapped its pins. From there the path runs to D2's logic on the west side, near x = 30 um, and back on a 98 um wire to the entry gates in the middle.

Trial 2 added a repeater step. Every load whose slew exceeded its driver's by 60 ps, or whose wire took 20 ps, on a net under the target got a BUFx10 halfway to it, 23 in all. The resizer ended at +13.5 ps, but the extracted routes gave -96.3 ps and a TNS of -14,727 ps. Each repeater took 38 to 57 ps, one served two loads 87 um apart, and the one on the entry gate's enable made that stage 13.5 ps slower. Only the OA222x2 gained, from 117.0 to 101.8 ps with its repeater. We took the step out.

The final round is commit 0dfe1f3: Vt swaps read ten paths an endpoint instead of three, then sizes, buffers and pin swaps, as in trial 1. From ``reports/round1_summary.rpt`` of ``build/wattrelos_b``::

    round 1 before: setup WNS -36.4 ps, TNS -573.9 ps at SS; hold WNS 10.3 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS -23.9 ps, TNS -150.4 ps at SS; hold WNS 8.2 ps, TNS 0.0 ps at FF
    round 1 touched 336 cells: 0 added, 311 resized, 13 moved, 28 with pins swapped; 812 nets rerouted
    router violations 0
    electrical violations 0

============================ ============= ============= =============
Round on the A database      Trial 1       Trial 2       Final
============================ ============= ============= =============
SLVT swaps                   214           276           276
Repeaters                    none          23            none
Cells touched                276           360           336
Resizer's last setup WNS     +2.9 ps       +13.5 ps      +4.7 ps
Extracted setup WNS at SS    -28.7 ps      -96.3 ps      -23.9 ps
Extracted hold WNS at FF     +8.3 ps       +6.8 ps       +8.2 ps
Router markers by pass       1,819, 11, 0  3,214, 18, 0  2,045, 11, 0
============================ ============= ============= =============

Its worst path is trial 1's, from bank 11, at -23.9 ps. Our own checks passed on the B database, each with its failing twins: the ECO budget (336 of 66,765 A instances, 0.50%, and SLVT 1.7%), views, floorplan, scan, four-state and SLVT.

The B stepping's sign-off
-------------------------

``signoff run signoff/wattrelos_b.toml -j 4 --record`` on that database took 50 minutes, beside the next round::

    FAIL  slack        53 of 54 items passed, 850 s
            fail setup/func_b/SS: -0.023894 ns (at least 0), front.slices.gen_bank[11].bank_instance.macro.macro/rd_out[10] to main_queue.gen_bank[0].gen_row[6].entry_gate.gate/ENA; 15 of 21910 endpoints miss, by 0.1504 ns in all
    FAIL  lvs          6 of 7 items passed, 494 s
            fail gds/wires: 106162 wires, vias or pins of the database are missing from the GDS: on M2 at 93.519 22.185 um, ...
    FAIL  drc          2 of 7 items passed, 2075 s
    SIGNOFF FAIL wattrelos_b (not signed off): 25 passed; failed: drc, lvs, slack; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's setup slack equals the round's own. The frozen check passed, with the pin swaps. The GDS failures have a cause of their own. The round wrote the B database before extraction but its DEF after it, and extraction drops the router's patches from the database in memory, so the DEF and the GDS streamed from it lacked those wires and vias, and the drc check then found the open via enclosures and corners. Release 1.1's round wrote its views before extraction, and commit b095f6b moved them after the checks. Commit 539b509 writes the DEF, netlist and constraints with the database, before extraction, under unchecked names, and renames them when the checks pass. The round was run again with it, in the same folder.

The round of commit 539b509 took the same steps, met the RSZ-0074 stop in its first attempt again, routed 2,045, 11 and 0 markers, and ended at the same -23.9 ps, TNS -150.4 ps and +8.2 ps. Its DEF is 123.6 MB, where the round before wrote 72.0 MB, and our own checks passed on it again. ``signoff run signoff/wattrelos_b.toml -j 8 --only lvs,drc --out /var/cache/wattrelos/so/b_gds`` then judged its GDS::

    PASS  lvs          7 of 7 items passed, 129 s
    PASS  drc          3 of 3 items passed, 313 s
    SIGNOFF PARTIAL wattrelos_b (not signed off): 2 passed; not run: ...

The other checks were not run again on the rebuilt B database, whose odb, parasitics and netlist are those that the full sign-off judged: the round is the same in every step up to its writes. B's ``runs/signoff.csv`` rows are those of the full sign-off.

The B stepping's other figures from the full sign-off: power 47.5 mW on the workload at 1.20 ns, 29.8 mW of it in the macros, static drop 1.55% on VDD and 1.35% on VSS, hold +8.2 ps at FF, clock slew 55.8 ps at TT.

The round's stop
----------------

``make eco-b-fails THREADS=12`` at commit 1cf87bc ran the round on the routed A database from before its ECO stage, whose 15 pins over the slew limit lie on three nets with 268 to 318 ps of setup slack at 1.20 ns, which the round does not touch. It took the whole round and stopped::

    round 1 touched 444 cells: 6 added, 414 resized, 13 moved, 26 with pins swapped; 1055 nets rerouted
    Error: round1.tcl, 79 20 slew or capacitance violations after round 1, listed in build/checks/wattrelos_b_stop/reports/round1_electrical.rpt

It wrote ``1_eco_failed.odb`` and no ``1_eco.odb``, DEF, netlist or constraints, and the target passed. Its extracted setup on that start was -19.9 ps at SS, 4 ps better than the round on the final A database; we did not look into why.

What failed or went unchecked
-----------------------------

* The B stepping misses 1.20 ns by 23.9 ps at SS, so release 1.2 is not released. The paths cross the die twice, from slice bank 11 to its hit merge and from D2's logic to the entry gates. A layout that places D2's advance logic and the hit merges near the entry gates, or gives the entry gates' clock useful skew, would change the A stepping and has not been tried.
* The repeater trial's cost was read only from its extracted result. Smaller repeaters, or repeaters on the two longest wires alone, were not tried.
* The A stepping's ECO stage has no retry for RSZ-0074. It did not meet the stop in this run.
* Sign-off's A setup is 13 ps below the flow's report because of where it starts the input budget of ``mdu_req_ready``. The flow's constraints were not changed.
