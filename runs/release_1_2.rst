release_1_2: the D2 room rule and the bank order laid out on both steppings
===========================================================================

Release 1.2 changes three things. D2 waits only for the room that its pair takes, instead of for two free entries in both queues, the commit buffer and the free list. Both lookups of a pair reach their slice-table bank, so a training write with slot 1's PC takes the bank by rule 2. The B round judges its route and its slew and capacitance limits before it writes anything that make takes as built. This run freezes the RTL, lays out the A stepping on release 1.1's outline, pins, macro places and grid, builds the B stepping by ECO round 1 on it, and signs both off.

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

What is not done
----------------

The finish stage then wrote the A stepping's final database in 2.6 minutes, at +13.6 ps of setup at SS and +10.3 ps of hold at FF (``reports/9_final_summary.rpt``), and our own checks passed on it, each failing as it should on its bad inputs: floorplan, scan (eight chains of 10,593 flops), four-state on the RTL and the final netlist, SLVT (861 of 66,745 cells, 1.3%) and views. The B stepping has not been built, and neither configuration has been signed off, so the figures of sign-off, power and static drop are not yet known. The B round's new stop before it writes has not run on a B database. The new split step has run once, on this database, and its failing path, a net with fewer than four loads or a split that still leaves a violation, is caught only by the stage's final electrical stop.
