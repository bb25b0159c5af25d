eco_steps: the ECO reroute in router steps
==========================================

In run ``release`` the ECO stage and the B round spent 29.8 and 30.2 minutes in ``detailed_route`` for 13 and 302 changed cells. Its first two passes went over the whole die, 10.4 and 11.9 minutes in the ECO stage, although the route changed the wires of only 153 nets there (a comparison of every net's wire entries, length and guides before and after). Run ``eco_reroute`` showed that holding the other nets as special wires leaves rule violations that the router does not see. This run routes in steps of our own instead, with every net a routed net.

How the steps work
------------------

``detailed_route -single_step_dr`` prepares the router (pin access, track assignment) and returns. Each ``drt::step_dr`` then runs one pass with the window size, offset, maze passes, costs, marker decay, rip-up mode and guide following given, and ``drt::step_end`` writes the routes back. ``flow/reroute.tcl`` runs one pass in rip-up mode 3 and then passes in mode 0 at shifting offsets until no marker is left, with ``ROUTE_PASSES`` as a guard that fails the stage. It also fails on a net left without a wire, and it keeps the stage's handling of DRT-1231.

The trial
---------

A scratch script took the wires off 21 nets of run ``release``'s ECO database (every 3,000th signal net) and ran the steps on twelve threads::

    Router pass 7 0 3 8 0 8 1.0 3 1: 196 markers, 541 s
    Router pass 7 -2 8 8 32 8 0.95 0 0: 7 markers, 505 s
    Router pass 7 -4 8 8 32 8 0.95 0 0: 0 markers, 56 s

A comparison of every net's wire with the input (entries, length and guides) found 66,696 nets unchanged and 145 changed: the 21 freed nets and 124 beside the markers. ``drt::check_drc`` over the whole die found 1,163 violations, all among the input's 1,164, which sign-off passes (run ``eco_reroute``), and none new.

The first pass still goes over the whole die. The later passes took time by their markers, 505 s with 196 spread over the die and 56 s with seven, so mode 0 works only where markers lie.
