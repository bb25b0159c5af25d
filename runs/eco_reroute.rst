eco_reroute: routing only the changed nets after an ECO
=======================================================

The ECO stage of the A flow and the B stepping's rounds used to give every net that an edit touched a new route and then call ``detailed_route`` on the whole database. The router has no list of nets to route: its first passes went over every net of the die. In run ``closure_leaves`` the first pass took 9.4 minutes and left about 420 markers for 13 new or resized cells, and the stage took 25.7 minutes. The B round of run ``eco_b_round1`` spent 26.9 of its 30.1 minutes in the router.

Commit f20102d tried a route that holds every net that keeps its wire while the router runs (``flow/reroute.tcl`` there). Each held net's wire is detached, its shapes (each via as its layer boxes) become special wires, which the router keeps as fixed shapes, and its guides are taken off and kept, since the router reads the guides of every net. After the route, each held net gets its own wire and guides back. All trials below ran on run ``closure_leaves``'s routed database.

Trials on a small edit
----------------------

A scratch script outside the repository swapped ten BUFx2 to BUFx4, legalized them with every other cell locked, took the wires off their 20 nets and ran the incremental global route and then the held route, on four threads.

=================================== ================================================================
Trial                               Result
=================================== ================================================================
Held nets, router as called before  0 markers in 4 passes, then a segmentation fault in ``dbITerm::setAccessPoint`` while the router wrote its access points back
Same, ``-no_pin_access``            ``DRT-0218 Guide is not connected to design`` on the changed nets
Access points destroyed first       0 markers in 4 passes (80, 14, 13, 0), 463.8 s, of which 73.9 s to hold 66,576 nets
=================================== ================================================================

In the third trial a script compared every net's wire with the routed database: 66,810 nets had the same wire entries and length, and 18 of the 20 changed nets had new ones. The held route therefore destroyed the database's access points before it called the router, which computes them again.

The A stepping's ECO stage
--------------------------

``make eco`` on four threads, beside other work, touched the same 13 cells as run ``closure_leaves`` and routed their 26 nets. The router reached one marker by its fifth pass and kept it for more than 16::

    violation type: Short
        srcs: net:_006087_ net:net10532
        bbox = (132.1870, 33.8940) - (132.2330, 33.9120) on Layer M2

One of the two is a held net whose M2 wire crosses a new hold buffer, and the router cannot move a held wire. A second ``detailed_route`` in the same session, with the nets of the markers freed, stopped with ``DRT-0053 updateGCWorker cannot find frNet in DRWorker``. So the nets that may block a changed cell were found before the route: every net with an M1 or M2 shape within 0.1 um of the outline of a new, moved or refooted cell loses its wire and is routed too. A Vt swap keeps the outline and pins and frees nothing.

On eight threads, with a B round on four threads beside it, the stage then routed 89 nets, 26 changed and 63 over its 13 cells. From ``logs/8_eco.log`` and ``reports/8_eco_summary.rpt``::

    Held 66520 nets as special wires, 63 nets over 13 changed cells routed again, 89 to route, 63.9 s
    routed: setup WNS 13.9 ps at SS, hold WNS 7.3 ps at FF, 21.2 ps at SS
    after ECO: setup WNS 14.0 ps at SS, hold WNS 10.0 ps at FF, 21.2 ps at SS
    nets rerouted 89
    router violations 0

========================== ========================= =========================
Figure                     Whole-die passes          Held nets
========================== ========================= =========================
Nets routed                every net                 89
Router passes and markers  7 passes to 0             650, 62, 42, 6, 0
Router time                not split out             8.8 min
Stage time                 25.7 min, 13 threads      13.4 min, 8 threads
Setup WNS at SS after      +14.1 ps                  +14.0 ps
Hold WNS at FF after       +10.0 ps                  +10.0 ps
========================== ========================= =========================

The router's passes still went over the whole die, since it builds its workers everywhere, but only the 89 nets were routed in them. The stage's peak memory was 24.5 GB, most of it in the router, since every held shape is loaded as a fixed shape.

Sign-off on the result
----------------------

The router's own count was zero, but sign-off was not. We filled and streamed the database (``make finish``) and ran ``signoff run signoff/wattrelos.toml --only routing,drc,lvs`` on it::

    PASS  lvs          7 of 7 items passed, 130 s
    FAIL  routing      5 of 11 items passed, 869 s
        fail rules/Corner_Spacing/M2: 98 in .../routing/violations.txt: _001895_ and _028053_ at 107.235 87.111 um, ...
        fail rules/Corner_Spacing/M3: 65 in .../routing/violations.txt: ...
        fail rules/Lef58EolKeepOut/M4: 9 in .../routing/violations.txt: ...

All 178 violations are corner spacing (166 on M2 to M5) and end-of-line rules on M4, each between two nets, and the nets that recur are long ones such as ``net10165`` (17 times) and ``net10367`` (16). The router checks a routed shape against a special wire without these rules, so a rerouted net could pass corners of held wires that the whole-die route would have kept apart. Run ``closure_leaves``'s whole-die route of the same edit passed the same check.

So the held route is not in the flow. ``flow/eco.tcl`` and ``eco/end_round.tcl`` are back to whole-die passes, which sign-off passed in runs ``closure_leaves`` and ``eco_b_round1``. The held route stays in commit f20102d for a later attempt, which would have to give the router the held shapes as something that it checks with every rule.

Where the held route breaks the rules
-------------------------------------

The router's own checker, ``drt::check_drc`` over the whole die (3 to 4 minutes on eight threads), reports 1,164 violations on run ``release``'s ECO database, which sign-off passed, and 1,347 on the held route's, made from run ``closure_leaves``'s routed database, which run ``release`` rebuilt with the same figures. All 1,164 of the first are among the second. The 183 new ones are 166 corner-spacing, 12 end-of-line keep-out, 4 end-of-line spacing and 1 metal-spacing violations, each between a rerouted net and a held one, close to the 178 that sign-off found. So the checker, run against the routed input, sees what the held route misses, but mending it needs the router with those nets as routed nets.

Three more attempts
-------------------

All three ran on run ``release``'s databases on eight threads.

Nets near the route kept as routed nets. ``flow/reroute.tcl`` was changed so that a net with a shape within 3 um of a guide of a net to route, or of a changed cell, keeps its wire as a routed net, which the router checks with every rule, and only nets farther away are held. In the A stepping's ECO stage that kept far more nets than expected::

    Held 40330 nets as special wires, 26190 nets near the route kept, 63 nets over 13 changed cells routed again, 89 to route, 68.4 s

The router's first pass routed the kept nets again too, since its first passes take up every routed net in each of its windows, and ended with 5,071 markers after 11.7 minutes. We stopped the stage in its second pass. For part of that time a second copy of the same stage ran in the same folder, started by a make target that depended on the final database (since changed), so the pass time is slower than the stage alone would give.

Router steps of our own. ``detailed_route -single_step_dr`` prepares the router and ``drt::step_dr`` runs one pass with the window size, offset, costs and rip-up mode given. A scratch script took the wires off 21 nets of the ECO database (every 3,000th signal net) and ran one step in rip-up mode 3 and then steps in mode 0, with no net held. The first step took 12.7 minutes and left 196 markers, the second was at 60% after 7 minutes with 107 when we stopped it. Each step builds the router's windows over the whole die, and with every net a routed net one step costs as much as one of the whole-die passes, 10.4 minutes for the first in run ``release`` on twelve threads. Run ``eco_steps`` ran the same steps to the end on twelve threads. The later steps worked only where markers lay, and the route changed only the freed nets and those beside its markers, so the flow now routes that way. That run also found that the router's own whole-die passes keep most wires too, and that the steps saved only 3.4 minutes on A and 0.8 on B.

Held nets, routed nets at twice the spacing. Back to the held route of commit f20102d, the nets to route got a non-default rule of twice the spacing on every layer (``create_ndr -spacing *2``, ``assign_ndr``), 36 nm on M2, so that a new wire could not come within the 20 nm of the corner-spacing rule or the 31 nm of the end-of-line rules of a held shape. The router could not keep that spacing: its first pass ended with 6,594 markers after 7.9 minutes and its second with 6,472, and we stopped the stage. The router writes its marker report only at its end, so we did not see where the markers lay.

=================================== ===================== ================== ==================================
Attempt                             Nets the router took  First pass         Result
=================================== ===================== ================== ==================================
Every other net held (f20102d)      89                    650 markers        router clean, 183 new violations
Nets within 3 um kept               26,279                5,071 markers      stopped in the second pass
Own steps, no net held              145 (21 freed)        196 markers        clean, run ``eco_steps``
Held, twice the spacing             89                    6,594 markers      stopped in the second pass
Whole-die passes (run ``release``)  every net             427 markers        clean, sign-off passes
=================================== ===================== ================== ==================================

What failed or went unchecked
-----------------------------

The held route failed sign-off's routing check, as above, and the attempts with nets kept near the route and with twice the spacing were stopped. The router steps are taken further in run ``eco_steps``. The B round's held route on four threads was killed by the kernel's out-of-memory killer at 24.7 GB in its router's first pass, with a sign-off check and a placement running beside it, and was not run again. A DRT-1231 stop and a second router call in one session were seen only as above.
