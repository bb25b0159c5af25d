power_split: where the sign-off power goes, and the macros' clock pins
======================================================================

Sign-off gives the workload's power as one total with a few parts. This record splits it by kind of macro and, inside the macros, splits off the Liberty energy of their clock pins. The purpose is to justify an RTL change that gates each macro clock pin by its access. ``scripts/power_split.py`` makes the tables from a sign-off folder, using the Python 3 standard library only. Given two folders, it prints them side by side as before and after, with a change column, so that the same command can compare release 1.1's sign-off with this one.

Release 1.0: A and B stepping (run ``eco_steps``)
-------------------------------------------------

Release 1.0 is run ``eco_steps``: commit 9ab8e5d, signed off from a clean clone by::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

Its outputs are ``/var/cache/wattrelos/steps/build/signoff/wattrelos`` (A) and ``.../wattrelos_b`` (B). Both were read only. The split below comes from::

    python3 scripts/power_split.py --label A --label B \
        --macro-mw /var/cache/wattrelos/steps/src/signoff/wattrelos.limits.toml \
        /var/cache/wattrelos/steps/build/signoff/wattrelos /var/cache/wattrelos/steps/build/signoff/wattrelos_b

The command took 3.4 s. ``--macro-mw`` names the configuration that the sign-off used; it is the same file as ``signoff/wattrelos.limits.toml`` in this tree. Sign-off's own lines, from the ``power`` and ``ir`` checks of A's ``report.json``::

    total: 78.13 mW on the run test=workload, mode func, corner TT
    period/clk: the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.25 ns
    the power of fakeregfile_32x46, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    drop/VDD: 1.693 % (at most 3), 11.9 mV at commit.gen_bank[1].bank_instance.macro.macro (41.91, 108.624)
    drop/VSS: 1.4794 % (at most 3), 10.4 mV at commit.gen_bank[2].bank_instance.macro.macro (59.99, 107.856)

and from B's::

    total: 81 mW on the run test=workload +period_ns=1.2, mode func_b, corner TT
    drop/VDD: 1.7546 % (at most 3), 12.3 mV at commit.gen_bank[1].bank_instance.macro.macro (41.91, 108.624)
    drop/VSS: 1.5333 % (at most 3), 10.7 mV at commit.gen_bank[2].bank_instance.macro.macro (59.99, 107.856)

``power.log`` ends with ``PINS 263783`` and ``SCRIPT FINISHED`` for both steppings. The IR figures in ``report.json`` (``ir_drop_pct``, ``ir_drop_mv``) are those of the worse rail, VDD, only. The drop on each rail is given only in the text of the ``checks.ir.items`` entries ``drop/VDD`` and ``drop/VSS``, to 0.1 mV. The script reads it from there and checks that the worse rail matches the figure.

How sign-off counts macro power
-------------------------------

``power/power.tcl`` reads the cell Liberty, ``power/macro0.lib`` (fakeram7_64x28) and ``macro1.lib`` (fakeregfile_32x46), the SPEF and ``activity/activity.tcl``. It then writes ``sta::instance_power`` for each instance to ``power/instances.tsv``. The specification's 0.3 mW for each slice-table bank and 0.5 mW for each commit-buffer bank (``[power.macro_mw]`` in ``signoff/wattrelos.limits.toml``; doc/specification.rst, Static IR drop) does not enter in ``power.tcl``. Sign-off adds it to each bank after OpenSTA has run::

    instances |= {name: instances[name] + milliwatts / 1e3 for name in copies}

As a result, the 6.8 mW is inside ``macro_power_mw`` and ``power_mw`` but not inside ``internal_power_mw``, ``switching_power_mw`` or ``leakage_power_mw``: 61.757 + 6.885 + 2.684 + 6.800 = 78.126 mW. The script checks these identities on every folder, and stops if they fail. The other identity it checks is clock tree, sequential, combinational, macro and pad power summing to the total.

Each clock pin (``clk``; ``rclk`` and ``wclk``) carries ``internal_power`` with ``rise_power`` and ``fall_power`` of 1.345 at both slews. The energy unit is ``capacitive_load_unit`` times the voltage unit squared, 1 pF x (1 V)^2 = 1 pJ. No ``when`` condition applies, so a pin is charged 1.345 pJ on every edge whether or not the bank is accessed. The activity gives every clock pin two edges a cycle, and gives each enable pin its share of time set::

    set "::so::activity(front.slices.gen_bank\[0\].bank_instance.macro.macro.clk)" {1.6e+09 0.499912}
    set "::so::activity(front.slices.gen_bank\[0\].bank_instance.macro.macro.ce_in)" {1.82082e+08 0.139601}
    set "::so::activity(commit.gen_bank\[0\].bank_instance.macro.macro.ren_in)" {6.78565e+06 0.926665}
    set "::so::activity(commit.gen_bank\[0\].bank_instance.macro.macro.wen_in)" {2.26188e+06 0.928079}

On A, one clock pin costs 1.345 pJ x 1.6e9 edges/s = 2.152 mW. The 16 slice-table banks, one pin each, come to 34.432 mW. The 4 commit-buffer banks, two pins each, come to 17.216 mW. Together that is 51.648 mW, which is 84.5% of the 61.096 mW of macro power and 66.1% of the 78.126 mW total. On B, at 1.2 ns, a pin costs 1.345 pJ x 1.667e9 = 2.242 mW, and the clock pins come to 53.800 mW (85.1% of the macros, 66.4% of the total).

The rest of the macro power splits as follows:

* Leakage: ``cell_leakage_power`` of 128.9 uW a bank.
* The added 0.3 and 0.5 mW a bank.
* Switching: on the read-data nets of commit-buffer banks 0 and 2, 32 uW in all.
* Other internal power: 0.013 pJ on each toggle of the single-bit enable pins ``ce_in``, ``we_in``, ``ren_in`` and ``wen_in``. That is 2.37 uW on slice bank 0, for example: 0.013 pJ x (1.82082e8 + 5.65471e5)/s.

Checked on every bank of both steppings, the internal power in ``instances.tsv`` equals clock pins plus enable pins to within 0.2 nW. The Liberty also gives 0.013 pJ to the address and data buses (``addr_in``, ``wd_in``, ``raddr_in``, ``wdata_in``, and so on), and those toggle, but OpenSTA charged nothing for them. The macro power adds up with 0.000 mW not attributed.

========================================= ========== ==========
Part (mW)                                 A, 1.25 ns B, 1.20 ns
========================================= ========== ==========
Total, ``power_mw``                       78.126     80.997
Clock tree                                3.858      4.018
Sequential                                6.864      7.148
Combinational                             6.307      6.579
Macros, ``macro_power_mw``                61.096     63.251
Slice-table banks (16 fakeram7_64x28)     41.332     42.769
Slice: clock pins ``clk``                 34.432     35.867
Slice: enable pins' internal power        0.038      0.040
Slice: leakage                            2.062      2.062
Slice: ``power.macro_mw``, 0.3 a bank     4.800      4.800
Slice: mean a bank, ``instances.tsv``     2.283      2.373
Commit-buffer banks (4 fakeregfile_32x46) 19.764     20.483
Commit: clock pins ``rclk``, ``wclk``     17.216     17.933
Commit: enable pins and switching         0.032      0.034
Commit: leakage                           0.516      0.516
Commit: ``power.macro_mw``, 0.5 a bank    2.000      2.000
Commit: mean a bank, ``instances.tsv``    4.441      4.621
Macro clock pins, share of the total      66.1%      66.4%
Leakage, all cells and macros             2.684      2.688
Static drop VDD (mV, %)                   11.9, 1.69 12.3, 1.75
Static drop VSS (mV, %)                   10.4, 1.48 10.7, 1.53
Saving if each macro clock pin is gated   30.874     32.161
========================================= ========== ==========

The clock tree figure, 3.9 mW, does not include the macros' clock pins, which sign-off counts as macro power. Those pins take 13 times as much as the whole clock tree.

Accesses and what gating could save
-----------------------------------

The activity counts, for each enable pin, the share of the 3,536.9 ns run in which it is set. The enables change only just after clock edges, and each bank's share times the 2,829.5 cycles of the run (run.log: ``SIGNOFF clock clk 1.250000 2829``) comes out a whole number of cycles. So it counts the cycles in which each bank is accessed.

A slice-table bank has ``ce_in`` set in 395.3 cycles on average, 14.0% of them. This averages 2.235 banks a cycle. The 64-cycle clearing sweep takes all 16 banks, 1,024 bank-cycles of the 6,324 (``we_in`` is set in 74.0 cycles of each bank, 88.0 in bank 10). Outside the sweep, 1.92 banks a cycle are accessed on average. That agrees with the design's at most 4 of 16 a cycle, though an average cannot show the maximum.

A commit-buffer bank has ``ren_in`` set in 2,621.5 cycles (92.6%) and ``wen_in`` in 2,626.0 (92.8%). The workload is the full-rate loop (``FIGURE sustained_ipc 2.000``). We did not find out which of the remaining 7% of cycles, about 205, the banks miss.

A gated clock pin would see two edges in each accessed cycle and none in the others. At the Liberty energy, that saves 1.345 pJ x (edges a second - 2 x duty / period) on each pin:

* Slice-table banks: 29.622 mW on A (104.8 nJ of the 121.8 nJ that their clock pins take over the run) and 30.857 mW on B.
* Commit-buffer banks: 1.252 and 1.304 mW.
* In all: 30.874 mW on A, 39.5% of 78.126 mW, and 32.161 mW on B, 39.7%. That is 109.2 nJ of the workload's 276.3 nJ (A) and 275.0 nJ (B).

The power is therefore in the clock pins of the slice-table banks, which are clocked in every cycle but accessed in one cycle of seven. The commit-buffer banks are written and read in nearly every cycle of full-rate dispatch and retire. Gating their clock pins saves little on this workload, and would pay only when the core stalls.

This estimate is an upper bound. It counts an enable set only in the cycles of an access. A gate whose enable is set in more cycles, for example one that is set before arbitration decides, saves 2.69 pJ less for each such cycle. The estimate does not count the power of the gates themselves or of their enable logic, and sign-off's flat 0.3 and 0.5 mW a bank stay as they are. The worst static drop is at commit-buffer banks 1 and 2 on both rails, whose own saving is small. We did not estimate how far the drop would fall.

A bad input
-----------

The script stops with status 1 and a message on a missing file, a missing figure key, an unparsable line of ``instances.tsv``, ``activity.tcl`` or a Liberty file, a clock-pin energy table that depends on the slew, and sums that do not match sign-off's figures. On copies of the A folder in ``/tmp`` (the unchanged files linked):

* A copy of ``instances.tsv`` with line 200,000 cut after its fourth column::

      power_split.py: /tmp/power_split_bad/cut/power/instances.tsv line 200000: 4 columns, not 6: 'FILLER_167_1063\tFILLER_ASAP7_75t_L\t0.0\t0.0'

* The file cut short at 12,345,678 bytes::

      power_split.py: /tmp/power_split_bad/trunc/power/instances.tsv line 165771: 1 columns, not 6: 'FILLER_1'

* A ``report.json`` without ``macro_power_mw``::

      power_split.py: /tmp/power_split_bad/nokey/report.json: no figure macro_power_mw

* No ``instances.tsv``::

      power_split.py: no file /tmp/power_split_bad/nofile/power/instances.tsv

Each of these exited with status 1.

What was not done
-----------------

The split covers only what sign-off charges. The fake macros' Liberty has no access energy, and its clock-pin energy is charged on every edge, so the share of the clock pins is a property of this model, not a measurement of a real SRAM. Nothing here was measured by a gate-level run of a gated design. The cycles of an access are taken from the enables' share of time in the zero-delay workload run, not counted by a monitor. We did not find out why OpenSTA charges nothing for the buses' internal power tables. The gating estimate uses ``ce_in``, ``ren_in`` and ``wen_in`` as the access, and which enable pin serves which clock pin is written into the script (``ACCESS_PIN``).

Release 1.1: A and B stepping (run ``release_1_1_signoff``)
-----------------------------------------------------------

Release 1.1 was split by the same script on the sign-off folders of run ``release_1_1_signoff`` (runs/release_1_1_signoff.rst), where both configurations passed sign-off::

    python3 scripts/power_split.py --label A --label B --macro-mw signoff/wattrelos.limits.toml \
        build/signoff/wattrelos build/signoff/wattrelos_b

Release 1.0's sign-off folders were on the machine that has since been replaced, so the before column is this record's table above, not a second folder given to the script. Sign-off's own lines from A's and B's ``report.json``::

    total: 47.3 mW on the run test=workload, mode func, corner TT
    total: 48.88 mW on the run test=workload +period_ns=1.2, mode func_b, corner TT

=========================================== ========== ========== ========== ==========
Part (mW)                                   A, 1.0     A, 1.1     B, 1.0     B, 1.1
=========================================== ========== ========== ========== ==========
Total, ``power_mw``                         78.126     47.300     80.997     48.881
Clock tree                                  3.858      3.923      4.018      4.085
Sequential                                  6.864      6.877      7.148      7.162
Combinational                               6.307      6.277      6.579      6.541
Macros, ``macro_power_mw``                  61.096     30.224     63.251     31.093
Slice: clock pins ``clk``                   34.432     4.811      35.867     5.012
Slice: leakage and ``power.macro_mw``       6.862      6.862      6.862      6.862
Commit: clock pins ``rclk``, ``wclk``       17.216     15.964     17.933     16.629
Commit: leakage and ``power.macro_mw``      2.516      2.516      2.516      2.516
Macro clock pins, share of the total        66.1%      43.9%      66.4%      44.3%
Static drop VDD                             1.693%     1.586%     1.755%     1.643%
Static drop VSS                             1.479%     1.386%     1.533%     1.436%
=========================================== ========== ========== ========== ==========

Run ``release_1_1``, whose sign-off failed on five slew pins, gave the same figures to within 2 uW. The gates took the slice-table clock pins from 34.4 to 4.8 mW on A. Each slice-table pin now sees 0.224 edges a ns instead of 1.6, since a bank's ``ce_in`` is set in 395 of the workload's 2,830 cycles. The commit-buffer pins barely fell, from 17.2 to 16.0 mW. Their ``ren_in`` and ``wen_in`` are set in 2,622 and 2,626 of the 2,830 cycles, since the buffer reads and writes in almost every cycle of this workload, so their gates stay open and now carry 34% of A's power. That is what limits release 1.1's power on this workload. The clock tree grew by 0.07 mW with the 24 gates. The drop fell on both rails of both steppings, by 0.09 to 0.11 points, with the lower current. The 55 mW aim for A is met at 47.3 mW on the first attempt, so no further attempt was made.

Release 1.2: A and B stepping (run ``release_1_2``)
---------------------------------------------------

Release 1.2's workload is longer and mixes loads and stores into its windows, 4,827.5 cycles against release 1.1's 2,830, so its figures do not compare like for like with those above. The split comes from the two sign-off folders of run ``release_1_2``, in 4.2 s::

    python3 scripts/power_split.py --label A --label B --macro-mw signoff/wattrelos.limits.toml \
        build/signoff/wattrelos build/signoff/wattrelos_b

=========================================== ========== ==========
Part (mW)                                   A, 1.25 ns B, 1.20 ns
=========================================== ========== ==========
Total, ``power_mw``                         46.014     47.542
Clock tree                                  3.821      3.979
Sequential                                  6.728      7.007
Combinational                               6.524      6.798
Macros, ``macro_power_mw``                  28.941     29.757
Slice: clock pins ``clk``                   4.610      4.802
Commit: clock pins ``rclk``, ``wclk``       14.872     15.492
Static drop VDD                             1.493%     1.547%
Static drop VSS                             1.305%     1.352%
=========================================== ========== ==========

A slice-table bank has ``ce_in`` set in 589.5 of the 4,827.5 cycles, and a commit-buffer bank has ``ren_in`` and ``wen_in`` set in 4,161.5 and 4,179.0, 86% of them, so the commit-buffer pins again carry about a third of A's power. The B figures come from the sign-off whose GDS lacked the wires that the DEF fix restored, and the rebuilt B database has the same netlist and parasitics.
