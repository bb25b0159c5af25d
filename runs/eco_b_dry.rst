eco_b_dry: round 1 of the B stepping, up to global route
========================================================

A first try of ``eco/round1.tcl`` at the B stepping's 1.20 ns (``make eco-b-dry``, which stops after legalization and the incremental global route). It ran on a copy of run ``backend_signoff``'s final database and its extracted parasitics, three threads, since no clean A database existed yet. It shows what the round does and how long it takes; it is not a B database. Nothing was detailed-routed, extracted again or signed off.

Worst paths before the round
----------------------------

At 1.20 ns the A database misses setup at SS on 77 endpoints, WNS -20.8 ps and TNS -472.6 ps. 74 of them start at a slice-table bank's read data (``rd_out``) and run through the hit compare (XNOR2, OR4x1 trees, AND4x1, AND5x2):

======================================================== =========
Endpoint                                                 Endpoints
======================================================== =========
``front.slices.write_pc_q`` D                            29
Bypass-queue ``stored_payload`` D                        22
Bypass- and main-queue ``entry_gate`` ENA (clock gates)  19
Queue head registers and others                          7
======================================================== =========

The worst runs from ``front.slices.gen_bank[8]``'s ``rd_out[11]`` to ``bypass_queue.gen_bank[1].gen_row[4].entry_gate``. The bank's clock-to-output (240 ps) and the clock tree (the bank clocked at 364 ps, the gate at 173 ps) are frozen, and every cell in between was LVT, several OR4x1 and AND3x1 driving 13 to 14 fF at 136 to 179 ps of slew. So the round works on the compare logic.

What the round did
------------------

1. SLVT swaps of the combinational LVT cells on paths under a 15 ps target, ranked by how many failing paths share a cell and by how much they miss, 200 a pass. Pass 1 swapped 200 cells (WNS -0.4 ps), pass 2 the other 56 (WNS +15.7 ps). An SLVT cell has the LVT cell's pins and outline, so its wires stay and the extracted parasitics stay exact for it.
2. ``repair_timing`` for setup, sizing and buffering only, found nothing left under the target.
3. Hold repair at FF to a 3 ps margin: 20 HB4xp67 buffers on 19 endpoints.
4. Legalization with every other cell locked, and the incremental global route of the 33 nets that lost their wires.

From ``reports/round1_summary.rpt``::

    round 1 before: setup WNS -20.8 ps, TNS -472.6 ps at SS; hold WNS -0.3 ps, TNS -0.6 ps at FF
    round 1 after, extracted parasitics, 33 nets to reroute as estimated: setup WNS 15.7 ps, TNS 0.0 ps at SS; hold WNS 3.2 ps, TNS 0.0 ps at FF
    round 1 touched 276 cells: 20 added, 256 resized, 0 moved; 33 nets rerouted

=========================== ========== ==========
Figure                      Before     After
=========================== ========== ==========
Setup WNS at SS             -20.8 ps   +15.7 ps
Setup TNS at SS             -472.6 ps  0.0 ps
Hold WNS at FF              -0.3 ps    +3.2 ps
Cells touched (of 70,402)   --         276 (0.39%)
SLVT cells                  79         335 (0.5%)
=========================== ========== ==========

``make eco-budget`` passed on the round's database, and ``make eco-budget-fails`` saw it fail on a database with 6.00% of its cells swapped to SLVT and on a missing database. The round took about 5.5 minutes, three of them reading the database and both parasitics files.

What failed or was not done
---------------------------

- The detailed route of the round was stopped after 10 minutes, still in pin access: on a database with the 4,415 markers of run ``backend_signoff`` the router reworks all of them, which took run ``backend_signoff``'s own ECO stage 27.5 GB and over ten minutes for 30% of a pass on twelve threads.
- The 33 rerouted nets carry the resizer's estimates, not extracted parasitics. The worst setup path through a new buffer keeps 806.8 ps.
- No sign-off check but ``lock`` ran on ``signoff/wattrelos_b.toml``. The shift mode and leakage after the swaps were not read.
