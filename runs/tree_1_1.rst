tree_1_1: macro clock gates in the clock tree
=============================================

Release 1.1 puts a clock gate in front of each of the 24 macro clock pins. Release 1.0 hung each macro pin on the register tree through a BUFx12 of its own beside the pin, fed from the input net of the nearest leaf buffer. The gate now sits where that buffer sat, and its delay lands on every path launched from the bank's read data. The tree stage (``flow/cts.tcl``) finds each macro clock pin by the macro's Liberty clock pin, follows it back to its gate, takes the gate off ``clk`` before the builder runs, and places it beside the pin. Once the tree is built, it measures each pin's target, the arrival that release 1.0's BUFx12 would give it on this tree, by hanging such a buffer on the pin for one timing update. Each gate is then fed and sized to meet that target at SS and FF.

The targets are release 1.0's way of clocking the pin measured on the release 1.1 tree and placement, not the arrivals of release 1.0's own database. That database was on a machine that has since been replaced, and it was not rebuilt.

First attempt: feeding from higher levels
-----------------------------------------

The first version put every gate as an ICGx4 on the leaf's input net or one or two buffer levels above it, and kept the level nearest the target. It ran on a trial placement of the 1.1 netlist whose core was 0.108 um wider than release 1.0's, before the floorplan was fixed to release 1.0's outline. A buffer level is about 60 ps at SS, so no level came near enough. Five gates took the second level up, whose nets are driven from the trunk up to 100 um away, and their wires slowed every flop below that trunk buffer. The gates on the leaf nets were then up to 73 ps late.

Second attempt: the leaf net and a choice of cells
--------------------------------------------------

Every gate now hangs on the leaf's input net, where release 1.0's BUFx12 hung, and takes one of four cells, ``MACRO_GATE_CELLS`` (ICGx4 and ICGx8DC, each in LVT and SLVT). Each cell is tried with every gate made that cell, and each gate keeps the cell whose arrivals come nearest its target at SS and FF. On the same trial placement every pin came within 6 ps at SS and 4 ps at FF of its target.

The first try of run ``release_1_1`` placed the design on release 1.0's outline and was stopped in detailed routing (see runs/release_1_1.rst). Its tree was 21 ps late at SS at the read and write pins of commit-buffer banks 1 and 2, where the trials had put ICGx4 SLVT 5 ps late. Those four gates shared the leaf input net ``clknet_4_7_0_clk_regs`` with four more macro gates and 13 leaf buffers, up to 50 um from its driver. In the trial with every gate an ICGx4 SLVT, the other gates on that net were ICGx4 too, while in the final choice three of them were ICGx8DC SLVT, whose larger clock input slowed the whole net. A second pass, with every other gate's cell held, would see that. It was not added, since the release run had started. The second try, on rows cut back from the keep-out, placed the cells a little differently, and there every gate came within 6.2 ps.

================================== ==================== ==================== ==================== ====================
Tree stage                         Trial, levels        Trial, four cells    First try            ``release_1_1``
================================== ==================== ==================== ==================== ====================
Worst pin against target, SS       +72.8 ps, -56.5 ps   +6.0 ps, -3.1 ps     +20.8 ps, -6.4 ps    +6.2 ps, -3.9 ps
Worst pin against target, FF       +33.4 ps, -28.1 ps   +2.2 ps, -3.9 ps     +11.8 ps, -5.9 ps    +4.1 ps, -4.2 ps
Setup WNS at SS, before repair     -122.1 ps            -98.8 ps             -190.1 ps            -147.1 ps
Hold WNS at FF, before repair      -54.9 ps             -42.8 ps             -50.2 ps             -34.7 ps
Worst clock slew at a register     64.4 ps (bank 0)     55.9 ps              58.6 ps              55.7 ps (bank 14)
================================== ==================== ==================== ==================== ====================

From ``reports/5_cts_macro_clocks.rpt`` of run ``release_1_1``, whose tree stage took 7.4 minutes, the pins furthest from their targets::

    pin                                                        gate                   target  final target  final     hold    setup
                                                                                          SS     SS     FF     FF   inputs read data
    commit.gen_bank\[1\].bank_instance.macro.macro/rclk        ICGx8DC_ASAP7_75t_SL    425.2  431.4  224.4  228.5    -12.6    571.9
    front.slices.gen_bank\[14\].bank_instance.macro.macro/clk  ICGx4_ASAP7_75t_SL      417.7  423.6  219.7  223.4      5.6    -27.4
    front.slices.gen_bank\[9\].bank_instance.macro.macro/clk   ICGx8DC_ASAP7_75t_L     405.5  401.6  215.4  211.5     64.5      2.7

Hold and setup at the tree are before any repair. The scan stage then repairs both, ending at +11.9 ps setup at SS and +7.8 ps hold at FF with 1,170 hold cells, against 1,053 in run ``closure_leaves`` of release 1.0.

At global route
---------------

``make macro-clocks`` makes the global routes again on ``7_groute.odb`` and reports each pin beside its target and tree arrival. Every arrival rises with the routed wires, the flops' too, so the route column is not compared with the target. What matters is the slack around the macros. In run ``release_1_1`` the smallest hold slack at any macro input is +7.8 ps at FF (commit-buffer bank 2) and the smallest setup slack through any bank's read data +47.5 ps at SS (slice-table bank 3)::

    commit.gen_bank\[2\].bank_instance.macro.macro/rclk        ICGx8DC_ASAP7_75t_SL    419.2  420.2  443.8  221.3  220.3  237.9      7.8    133.4
    front.slices.gen_bank\[3\].bank_instance.macro.macro/clk   ICGx4_ASAP7_75t_SL      421.0  426.7  434.1  222.8  225.1  228.6     27.4     47.5

The stage itself ended with setup at +5.6 ps at SS and hold at +10.1 ps at FF, no overflow and 40.80% of the tracks, where release 1.0 had +37.9 ps, +5.7 ps and 40.54% (run ``closure_leaves``). Before its repair it read -55.5 ps of setup.

What was not done
-----------------

Release 1.0's own arrivals were not read, as said above. The route column of ``make macro-clocks`` comes from routes made again without the global-route stage's extra adjustments over pin-dense bins. The paths behind the lower setup slack at global route, +5.6 ps against release 1.0's +37.9 ps, were not read before detailed routing started. We read them afterwards in ``reports/7_groute_setup.rpt`` of the third try, which matches the second to the tenth of a picosecond. All ten worst paths start at the input ``mdu_req_ready`` and pass through one hold buffer, ``hold14770`` (HB4xp67, 102.5 ps at SS), on a NAND output whose other fanout needed hold. The gates play no part in them::

     2    2.3   47.9  102.5 1269.7 v hold14770/Y (HB4xp67_ASAP7_75t_L)
    ...
                               5.6   slack (MET)

The 117 more hold cells than release 1.0 were not traced.
