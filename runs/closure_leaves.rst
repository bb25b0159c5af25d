closure_leaves: wide clock leaves split, the A stepping signed off
==================================================================

Run ``closure_pad`` passed every sign-off check but the clock slew at TT, 83.5 ps against 60 ps at 107 bypass-queue flops. Each bypass-queue entry has a clock gate for its 99 flops, which lie over most of the die, and the builder gave each entry eight leaves. It leaves each leaf buffer at its tap point, up to 20 um from its flops, so a leaf of 21 flops had a box of 40 x 18 um with the buffer included. Grouping sign-off's TT slews of run ``closure_pad`` by leaf net, every leaf over 60 ps was such a leaf.

The tree stage now reworks the builder's leaves whose box, buffer included, has a half perimeter over ``LEAF_SPLIT_SPAN`` (40 um). Each such buffer moves to the middle of its flops, and a leaf of more than ``LEAF_SPLIT_SINKS`` (12) flops gets a second BUFx12 on the same input net for one half of them. This run started from run ``closure_pad``'s placement database, copied with its stamps into a new build folder, and ran the stages from the tree on, with six threads to global route and thirteen after it.

Tree and global route
---------------------

From ``logs/5_cts.log`` and ``reports/5_cts_clock.rpt``::

    Register rows: 46 rebuilt, 230 builder's buffers removed, 184 leaf buffers placed
    Wide leaves: 49 split, 62 buffers moved to their flops
    worst clock slew at a register 50.7 ps, commit.gen_bank[3].bank_instance.macro.macro/rclk

The worst register is now a commit-buffer bank's clock pin, which sign-off's clock slew check does not count. A first version split only leaves of more than 14 flops and measured the box without the buffer. It split 23 leaves, left the bypass queue's worst leaf as it was (the same 78.9 ps at SS on placement parasitics), and was stopped after the tree. On the placement parasitics at SS, read by a short script outside the repository, the worst flop leaf went from 78.9 ps to 45.4 ps, an ungated leaf of 30 flops.

The scan stage added 1,053 hold cells (945 in run ``closure_pad``), and global route ended with no overflow at 40.54% of the tracks, setup at +37.9 ps at SS and hold at +5.7 ps at FF.

Detailed routing
----------------

From ``logs/8_route.log``, on thirteen threads::

    [INFO DRT-0199]   Number of violations = 26141.
    [INFO DRT-0267] cpu time = 02:01:22, elapsed time = 00:10:11, memory = 23993.08 (MB), peak = 26639.85 (MB)
    [INFO DRT-0199]   Number of violations = 3830.
    [INFO DRT-0267] cpu time = 03:06:10, elapsed time = 00:15:19, memory = 25116.09 (MB), peak = 29554.23 (MB)
    [INFO DRT-0199]   Number of violations = 3246.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:31:47, elapsed time = 00:43:10, memory = 24040.50 (MB), peak = 29554.23 (MB)

=========== ============================= =============================
Pass        ``closure_pad``               ``closure_leaves``
=========== ============================= =============================
1           26,423 markers, 12.3 minutes  26,141 markers, 10.2 minutes
2           4,067 markers, 16.3 minutes   3,830 markers, 15.3 minutes
3           3,117 markers, 13.1 minutes   3,246 markers, 10.3 minutes
4           77 markers, 4.6 minutes       34 markers, 4.7 minutes
5 to 7      13, 6, 0, 3.1 minutes         7, 7, 0, 2.6 minutes
Whole stage 49.5 minutes                  43.2 minutes
=========== ============================= =============================

ECO stage and sign-off
----------------------

The ECO stage took 25.7 minutes and touched 13 cells. Its router passes left 427, 291, 290, 7 and 0 markers, again over the whole die. From ``reports/8_eco_summary.rpt``::

    routed: setup WNS 13.9 ps at SS, hold WNS 7.3 ps at FF, 21.2 ps at SS
    after ECO: setup WNS 14.1 ps at SS, hold WNS 10.0 ps at FF, 21.2 ps at SS

``signoff run signoff/wattrelos.toml -j 10 --record`` passed every check in both modes. Its only failing item was the pending row of the clock slew, which no longer failed, so the row and with it ``signoff/pending`` were removed::

    PASS  clocks       slew/func/TT: 53.451 ps (at most 60), registers.gen_row[8].value[11]$_DFF_P_/CLK; 0 of 10593 pins over

Worst slack by mode and corner, from sign-off's report (ps):

====== ====== ========= ======= ================================================================================
Mode   Corner Setup     Hold    Worst hold endpoint
====== ====== ========= ======= ================================================================================
func   SS     +14.1     +21.1   ``scan_in[7]`` to ``axi.write_data_tail[0]``
func   TT     +150.2    +17.7   ``scan_in[7]`` to ``axi.write_data_tail[0]``
func   FF     +196.3    +10.0   ``lsu.responses.entry_data[0][23]`` to ``lsu.responses.entry_data[0][17]/SI``
shift  SS     +5,388    +21.1   as in func
shift  TT     +5,563    +17.7   as in func
shift  FF     +5,634    +10.0   as in func
====== ====== ========= ======= ================================================================================

The worst setup path at SS runs from ``front.d2[199]`` through the slice table's hit compare to ``bypass_queue.gen_bank[0].gen_row[4].stored_payload[23]``, 23.5 ps closer than in run ``closure_pad``: the moved leaf buffers clock the bypass queue earlier. The worst slew at SS is 0.3144 ns at ``_083896_/B``, against 0.32. The static drop is 11.9 mV (1.69%) on VDD and 10.4 mV (1.48%) on VSS, as in run ``closure_pad``, and power on the workload 78.1 mW. The SLVT share of the final database is 0.3% (225 of 65,774 cells), by ``check-slvt``. Our own checks passed on the final database, and each failed on its bad inputs.

Static drop
-----------

``scripts/ir_map.py`` drew sign-off's pin voltages (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) in 2 x 2 um bins, blue for no drop and red for the net's worst, north up::

    429233 pins, worst drop 11.9 mV (1.69%) at commit.gen_bank\[1\].bank_instance.macro.macro (41.9, 108.6)
    429233 pins, worst drop 10.4 mV (1.48%) at commit.gen_bank\[2\].bank_instance.macro.macro (60.0, 107.9)

.. image:: closure_leaves_ir_vdd.png
   :width: 240
   :alt: Static drop on VDD, worst at the supply pins of two commit-buffer banks in the north-west

.. image:: closure_leaves_ir_vss.png
   :width: 240
   :alt: Static drop on VSS, worst at the same banks

The worst points are still the commit-buffer banks' own supply pins, but at 57% of the 21 mV budget. The rows stay in the lower part of the scale, and the north edge, the worst place in run ``backend_signoff``, shows only a few brighter bins beside the banks there. We did not split this run's drop by layer again, as run ``grid_estimate`` did for the old grid.

Before and after
----------------

=========================================== ==================== ====================
Figure                                      ``closure_pad``      ``closure_leaves``
=========================================== ==================== ====================
Worst clock slew at TT                      83.5 ps              53.5 ps
Flops over the 60 ps clock slew limit       107                  0
Clock-tree buffers added by our own steps   184                  233
Hold cells after the scan stage             945                  1,053
Setup WNS at SS, sign-off                   +37.6 ps             +14.1 ps
Hold WNS at FF, sign-off                    +5.6 ps              +10.0 ps
Detailed routing                            49.5 minutes         43.2 minutes
ECO stage                                   28.7 minutes         25.7 minutes
Sign-off verdict                            FAIL, clock slew     all checks pass
=========================================== ==================== ====================

What failed or went unchecked
-----------------------------

The setup margin at SS fell by 23.5 ps, which the B stepping's ECO has to make up at 1.20 ns. The ECO stage still reroutes through a whole router pass (see run ``closure_pad``). The moved leaf buffers lengthen the nets above them, and we did not read the skew between the moved and the unmoved leaves beyond what the hold and port-skew checks show.
