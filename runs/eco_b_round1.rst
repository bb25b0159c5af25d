eco_b_round1: the B stepping's first ECO round on routed A databases
=====================================================================

ECO round 1 (``eco/round1.tcl``, ``make eco-b``) reads a copy of the A stepping's final database with its extracted parasitics, times it against 1.20 ns in mode ``func_b``, swaps LVT cells on the paths under its 15 ps target to SLVT, sizes and buffers what is left, repairs hold at FF, and routes what changed. We ran it first on run ``closure_pad``'s database, the first routed A database with no marker, and then on run ``closure_leaves``'s, the signed-off one.

On run closure_pad's database
-----------------------------

From ``reports/round1_summary.rpt``, on four threads in 3.4 minutes::

    round 1 before: setup WNS -12.4 ps, TNS -149.6 ps at SS; hold WNS 5.0 ps, TNS 0.0 ps at FF
    round 1 after, extracted: setup WNS 21.0 ps, TNS 0.0 ps at SS; hold WNS -4.9 ps, TNS -16.1 ps at FF
    round 1 touched 222 cells: 0 added, 222 resized, 0 moved; 0 nets rerouted

Two SLVT passes swapped 222 cells, and neither sizing nor hold repair found anything to do. ``signoff run signoff/wattrelos_b.toml`` on the result failed ``routing``, ``lvs`` and ``parasitics`` on the same 549 open nets, for example::

    fail opens: 549 of 66664 signal nets open: _005169_ (_076045_/A on M1 at 105.975 72.495 um does not reach _075610_/A), ...

None of the named cells had been swapped. A short script outside the repository counted the wire shapes of those nets: 669, 309 and 108 for the first three in the round's starting copy, none in its result, and no net of two pins or more was without a wire in the start. The round had kept the wires of swapped cells, since an SLVT cell has the LVT cell's outline and pins, and routed nothing. But ``global_route -end_incremental`` takes the wires off the nets of every cell whose master changed, Vt swaps too, so those nets were left open. The extraction after the round then saw them without parasitics; whether the hold miss comes from that we did not read. ``eco/end_round.tcl`` now routes every net of two pins or more that has no wire after the incremental global route, and fails the round if any is still open after detailed routing.

The same sign-off run failed three more items, each now addressed in ``signoff/wattrelos_b.toml``:

- ``power``: the workload ran at 1.25 ns against mode ``func_b``'s 1.20 ns. The configuration now passes ``+period_ns=1.2`` to the workload and names ``func_b`` as the power mode.
- ``sdc``: the locked limits' clock and port entries for mode ``func`` matched no mode. The configuration now signs off mode ``func`` at 1.25 ns as well, since a B part must also meet the A stepping's clock.
- ``clocks``: the clock slew at TT, as in run ``closure_pad``, which run ``closure_leaves`` fixed in the A flow.

``record`` failed too, since ``runs/signoff.csv`` had no row for ``wattrelos_b`` yet.

On run closure_leaves's database
--------------------------------

The signed-off A database starts further from 1.20 ns, since its moved leaf buffers clock the bypass queue earlier. From ``logs/round1.log``::

    round 1 before: setup WNS -35.9 ps, TNS -5951.5 ps at SS; hold WNS 10.0 ps, TNS 0.0 ps at FF
    SLVT pass 1: 200 of 1054 cells, setup WNS -8.1 ps at SS
    SLVT pass 2: 102 of 102 cells, setup WNS 17.1 ps at SS
    round 1 touched 302 cells: 0 added, 302 resized, 0 moved; 714 nets rerouted

The 714 nets are those that the incremental global route left without wires. The first attempt on four threads was killed by the kernel's out-of-memory killer at 28.5 GB, in the router's first pass, while ``make signoff``'s DRC ran beside it; the second ran on ten threads alone. Its router's first pass went over the whole die and left 1,805 markers.
The router converged in four passes (1,805, 231, 194 and 0 markers), in 26.9 of the round's 30.1 minutes. From ``reports/round1_summary.rpt`` and ``make eco-budget``::

    round 1 after, extracted: setup WNS 17.2 ps, TNS 0.0 ps at SS; hold WNS 9.9 ps, TNS 0.0 ps at FF
    router violations 0
    PASS eco budget: 302 of 65794 A instances touched, 0.46% against 5% (0 added, 302 resized, 0 moved, 0 removed); SLVT 527 of 65774 standard cells, 0.8% against 25% (fill and taps aside) in build/wattrelos_b/9_final.odb

==================================== ======================= =======================
Figure                               Before the round        After the round
==================================== ======================= =======================
Setup WNS at SS, 1.20 ns             -35.9 ps                +17.2 ps
Setup TNS at SS                      -5,951.5 ps             0
Hold WNS at FF                       +10.0 ps                +9.9 ps
SLVT cells                           225                     527
Instances touched                    --                      302 (0.46%)
==================================== ======================= =======================

``signoff run signoff/wattrelos_b.toml -j 12 --record`` then passed every check in modes ``func_b``, ``func`` and ``shift``, in 15.8 minutes, and wrote the B stepping's figures to ``runs/signoff.csv``::

    SIGNOFF PASS wattrelos_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +17.2 ps in ``func_b`` (from a commit-buffer bank's read data to ``retire_stage``) and +61.4 ps in ``func``, hold at FF +9.9 ps, the clock slew at TT 53.5 ps, the static drop 1.75% on VDD and 1.53% on VSS, and power on the workload at 1.20 ns 81.0 mW.

What failed or went unchecked
-----------------------------

This is one round. Its router still runs whole passes over the die for 714 nets, and the record check of the B stepping compares nothing until the next run. We did not read the B stepping's worst paths beyond the first, nor try sizing before the swaps.
