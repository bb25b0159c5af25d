Runs
====

Each run that decided something has a record of its own in this folder. Figures are at SS for setup and FF for hold, in ps, and areas in um2 of standard cells.

=================== ================ ========= ====== ======== ============ ===== ========== =======================================
Run                 Stage reached    WNS       TNS    Hold WNS Overflow     DRC   Cell area  Decided
=================== ================ ========= ====== ======== ============ ===== ========== =======================================
synth_phys48        synthesis        --        --     --       --           --    10,432     RTL array reads reworked
phys_regs           bench            --        --     --       --           --    --         ``PHYS_REGS`` = 46
place_phys46        placement        +52.9     0      --       --           --    10,350     placed timing met, trial netlist done
backend_first       global route     +34.0     0      +9.1     not read     --    12,940     go on to detailed route
backend_full        detailed route   +24.9     0      +10.0    0            --    12,425     hold rounds; detailed route too slow
backend_signoff     sign-off         +29.2     0      -0.3     0            3,843 12,425     routing capped; ECO left out; pending
grid_estimate       IR estimate      --        --     --       --           --    --         M8 pair in every M6 gap
ci_global_place     CI dry run       --        --     --       --           --    --         CI stops at global placement
eco_b_dry           B round 1 trial  +15.7     0      +3.2     --           --    --         SLVT swaps first, then sizing
closure_route       global route     -11.4     -356   +3.7     not ended    --    --         hold cells down; wires +27%
closure_td          global route     -7.2      -110   +10.1    0            --    --         timing-driven placement back; route
closure_rows        global route     +24.3     0      +4.5     0            --    --         register rows' trees rebuilt by hand
closure_pad         sign-off         +37.6     0      +5.6     0            0     9,955      routing clean; clock slew at bypass queue
closure_leaves      sign-off         +14.1     0      +10.0    0            0     9,980      wide clock leaves split; all checks pass
eco_b_round1        B sign-off       +17.2     0      +9.9     --           0     9,980      302 SLVT swaps; B passes at 1.20 ns
eco_reroute         ECO, sign-off    +14.0     0      +10.0    --           178   --         three change-only routes fail; whole-die kept
release             release, A and B +14.1     0      +10.0    0            0     9,980      both steppings pass with release bars
ir_split            IR split         --        --     --       --           --    --         stacks and M8 lead at the banks; grid kept
eco_steps           sign-off A and B +14.4     0      +9.7     0            0     9,980      ECO in router steps; both pass
power_split         power split      --        --     --       --           --    --         gate the macro clock pins (release 1.1)
tree_1_1            global route     +5.6      0      +10.1    0            --    --         macro gates on leaf nets, cell by target
release_1_1         sign-off A and B +10.8     0      +10.4    0            0     10,031     electrical fails; ECO slew margin
release_1_1_signoff release, A and B +9.7      0      +10.5    0            0     10,032     both pass in one command; 1.1 released
release_1_2         sign-off A and B +0.6      0      +10.3    0            0     10,122     A open on the rate; B misses 1.20 ns
release_1_2_split   sign-off A       +12.1     0      +9.2     0            0     10,190     A fails clock slew; B round out of memory
release_1_2_leaves  sign-off A and B +16.3     0      +9.7     0            0     10,193     both fail clock slew at row 45; ECO rules
release_1_2_rows    sign-off A and B +12.6     0      +10.2    0            0     10,249     eight row leaves; ECO repeats on setup
release_1_2_slew    sign-off A and B +14.0     0      +9.6     0            0     10,247     slow leaves split; twelve threads
=================== ================ ========= ====== ======== ============ ===== ========== =======================================

The cell area of ``place_phys46`` is the synthesized area; the placed design adds port buffers, repair buffers and taps to it. The timing figures of ``backend_full`` are those at global route, since detailed routing had not ended when it was recorded. Those of ``backend_signoff`` are sign-off's on the routed database, and its DRC figure is the markers that sign-off's router check found. The figures of ``eco_b_dry`` are against the B stepping's 1.20 ns on run ``backend_signoff``'s database, not routed. Those of ``closure_route`` are after the scan stage's repair, before global route, and those of ``closure_td`` at global route. The cell areas of ``closure_pad`` and ``closure_leaves`` are sign-off's ``cell_area_um2``, and their timing figures sign-off's on the final database. Those of ``eco_b_round1`` are sign-off's against 1.20 ns on the B database built from run ``closure_leaves``. Those of ``eco_reroute`` are the ECO stage's own on run ``closure_leaves``'s routed database, and its DRC figure is the violations of sign-off's routing check. Those of ``release`` are the A stepping's at sign-off; the B stepping's are those of ``eco_b_round1`` again. Those of ``eco_steps`` are the A stepping's at sign-off; the B stepping's are +17.6 ps and +10.0 ps against 1.20 ns. Those of ``tree_1_1`` are the global-route stage's in run ``release_1_1``. Those of ``release_1_1`` are the A stepping's at sign-off, which failed only its electrical check; the B stepping's are +18.1 ps and +10.6 ps against 1.20 ns. Those of ``release_1_1_signoff`` are the A stepping's at sign-off; the B stepping's are +18.1 ps and +10.5 ps against 1.20 ns. Those of ``release_1_2`` are the A stepping's at sign-off, after the ECO stage of commit 7cc11c6 was run by hand on the routed A database; the B stepping's are -23.9 ps and +8.2 ps against 1.20 ns, and B's sign-off fails on that setup slack. Those of ``release_1_2_split`` are the A stepping's at sign-off, which failed on clock slew at TT; its B round did not finish. Those of ``release_1_2_leaves`` are the A stepping's at the sign-off of its first build, which failed on clock slew at TT; the B stepping's are +20.2 ps and +9.2 ps against 1.20 ns. Those of ``release_1_2_rows`` are the A stepping's at sign-off; the B stepping's are +15.9 ps and +10.3 ps against 1.20 ns, and both sign-offs are open only on the rate goal. Its tree, scan and global-route stages ran on four threads, so a clean build does not make its layout. Those of ``release_1_2_slew`` are the A stepping's at sign-off; the B stepping's are +16.3 ps and +9.6 ps against 1.20 ns, and both sign-offs are open only on the rate goal.
