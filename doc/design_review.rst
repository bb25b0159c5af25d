Wattrelos-ISU design review
===========================

The plan was reviewed before any design work, against the requirements and the plan alone. Concrete cases were worked through it step by step in three passes, one for ordinary operation, one for limits, errors and mode changes, and one that recomputed the budgets. Only faults that could be shown with a failing case were kept. The eleven findings of the first table were each checked against the plan, and the plan now carries every fix. No fix eases a requirement.

A second reading of the plan and the requirements, made while the interface and the specification were written, found five more cases. They are in the second table. All five change the design, and each is held as a fix to the plan. The fixes now stand in the specification and the interface document.

The plan for release 1.1, which puts a clock gate on each macro clock pin, was reviewed in the same way, and the third table holds cases 17 to 19, which are findings 12 to 14 of that review. Their fixes stand in the specification.

Every case here was found by reasoning over the plan. The last column of the first two tables names the bench run that now exercises each case, by its plusargs, and says whether it passes. The sign-off bench run passes on the release 1.1 RTL, and its figures are given in the test plan of the specification. Finding 10 belongs to the floorplan check, ``make check-floorplan``, and to the sign-off power-grid check, and both passed on the final databases of release 1.0 (run ``release``). The last column of the third table names the checks and records that cover each case. Runs ``release_1_1`` and ``release_1_1_signoff`` built the layout of release 1.1, and the second, which signed it off, covers cases 18 and 19.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A training write for the next pair is always dropped. In the loop ``lw t1,8(a0)`` at 0x100, ``lw t0,0(a0)``, ``add a0,a1,t0`` at 0x108 and ``bne``, the loads in D2 train 0x108 in bank 2 while the pair at 0x108 looks up bank 2 from D1. The lookup wins on every iteration and the add is never marked.
     - high
     - When a training write and a lookup in one bank carry the same PC, the write takes the bank and the lookup is reported as marked.
     - ``test=pointer_chase``, which runs this loop and compares the bypass and training counts of its steady iterations exactly with the model's slice table. Passes.
   * - 2
     - D1 reads the map table and the producer table before the pair in D2 has written them. Two back-to-back pairs that each start with ``addi a0,a0,1`` leave ``a0`` one short.
     - high
     - The writes of the pair in D2 (map table, free list, producer table and marks) are forwarded to the pair in D1.
     - ``test=dependent_pairs``, with back-to-back pairs that write and read ``a0``. Passes.
   * - 3
     - Setting ``PHYS_REGS`` from the cell count alone can break the rate. Renaming holds 12 registers at two instructions a cycle, so at 40 only 9 are free and ALU code runs at 1.5 a cycle.
     - high
     - ``PHYS_REGS`` is chosen within 44 to 64. The rate is measured on independent ALU code, on load and ALU pairs and on store and ALU pairs.
     - ``test=workload``, which gives ``bench_sustained_ipc`` at the chosen count of 46. Passes, but the figure, the rate of the store pairs, misses its floor, and the load pairs run below two as well. The miss is listed in tb/pending.
   * - 4
     - Registering a received ready, or reading a neighbour's readiness at issue, loses or doubles transfers. An ``axi_rready`` seen a cycle late gives a second read beat. An LSU that drops its ready after two loads have issued leaves the second load nowhere to go, because R and X cannot stall. An MDU result that loses write port 3 has the same problem.
     - high
     - A received ready holds its output register directly. Inbound links enter two-entry skid buffers. Outbound requests go through four-entry request buffers, and issue counts their credits.
     - ``test=backpressure +seed=5``, with random back-pressure on every link and a check of both response readies in every cycle, and ``test=axi_registers`` with three reads and three writes queued. Both pass.
   * - 5
     - FENCE in the main queue lets a younger load pass it. With ``sw`` (its data waiting on a slow load), ``fence w,r`` and ``lw``, the load reaches the LSU first.
     - high
     - FENCE and FENCE.I go to the bypass queue and through the address pipe, in order with loads and store addresses.
     - ``test=fence_order``, with this ``sw``, ``fence`` and ``lw``, checked on the order of LSU requests. Passes.
   * - 6
     - A younger branch on the wrong path redirects a second time. Also, a trap at commit in the cycle of a redirect flushes the branch, which then never retires, and ``fe_ready`` stays low for ever.
     - high
     - A redirect-pending bit blocks later redirects until a flush. A flush wins over a redirect in the same cycle and clears the bit.
     - ``test=mispredict_trap``, with back-to-back mispredicts and a trap older than a mispredict. Passes.
   * - 7
     - A core reset alone leaves requests that the LSU and MDU had accepted. A divide for commit-buffer entry 7 and physical register 33 returns after the reset and writes a register that has been given out again, and an unreleased store is written later.
     - high
     - ``lsu_flush`` and ``mdu_flush`` are held high through a core reset, and on a flush the LSU discards every unreleased store.
     - ``test=core_reset +seed=8``, with loads, stores and divides in flight. Passes.
   * - 8
     - FENCE.I redirects before older stores are visible, so the front end fetches stale code.
     - high
     - FENCE.I waits at the head of the commit buffer for ``lsu_drained``, then flushes and redirects with ``fe_redirect_sync``.
     - ``test=fence_order`` with its FENCE.I variants, and ``test=mispredict_trap`` with a store before FENCE.I and a 40-cycle drain. Both pass.
   * - 9
     - Oldest first over all four candidates can keep an empty bypass queue waiting past the five-cycle issue limit. A ready load loses both slots to older main-queue entries for three cycles or more.
     - high
     - The two heads are selected first, oldest first between them. The entries behind the heads take only the slots that are left.
     - ``test=latency``, which gives ``bench_max_issue_latency`` while the main queue is busy. Passes, and the figure meets the limit. It keeps at most 40 instructions in flight, so a full window is not covered.
   * - 10
     - The ring cannot face every slice-table bank's pins to the centre. ``fakeram7_64x28`` has every pin on its west edge on M4, and R90 would turn its M4 supply stripes parallel to the M5 straps.
     - medium
     - Only R0 and MY are used. The side banks face the centre, and the north and south banks face the vertical centre line.
     - ``make check-floorplan`` (macro orientation), which ``make check-floorplan-fails`` requires to fail on a bank turned R90, and the sign-off power-grid check. Both pass on the final databases of release 1.0 (run ``release``).
   * - 11
     - A ready output stays high in the first cycle of a reset, so a transfer is accepted and lost.
     - high
     - Each reset pin is registered once at entry, and a domain is in reset while that register is asserted. Every ready output is ANDed with its inverse.
     - ``test=core_reset +seed=8`` and ``test=axi_reset +seed=9``, which check that no ready is high in reset and that an access in the first cycle after it completes. Both pass.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A store counted as done once its data enters our store-data buffer. A store retires while ``lsu_sdata_ready`` holds its data in the buffer, and a younger mispredicted branch then flushes. Emptying the buffer loses the retired store's data, and keeping it would later send the data of wrong-path stores.
     - high
     - A store is done only when the LSU has taken its data. A flush can then empty every request buffer.
     - ``test=backpressure +seed=5``, with store data held not ready while a younger branch mispredicts. Passes.
   * - 13
     - The redirect-pending bit blocks a FENCE.I redirect. A branch younger than a FENCE.I that waits for the drain is mispredicted and sets the bit. When the FENCE.I retires, either its redirect is blocked and the bit stays set, so the core hangs with ``fe_ready`` low, or its flush clears the bit without a redirect, so the front end carries on from the branch target and skips the instructions after the FENCE.I.
     - high
     - The bit blocks only redirects from execute. A FENCE.I redirect at commit is always sent, and its flush clears the bit.
     - ``test=mispredict_trap``, with a mispredicted branch younger than a FENCE.I that waits for a 40-cycle drain. Passes.
   * - 14
     - ``lsu_commit`` and ``lsu_flush`` can meet in the plan. A store and a mispredicted branch right behind it retire in the same cycle, and the plan sends the store's release and the flush together. If the flush acted first, the LSU would discard a store that has retired.
     - high
     - The back end flushes in the cycle after the retirement, in which nothing retires, so the store is released on ``lsu_commit`` a cycle before ``lsu_flush`` is high and the two never meet.
     - ``test=mispredict_trap``, with a store retiring together with a mispredicted branch. Passes. The bench prints the number of cycles with both high, 0 in every run, but does not fail on it.
   * - 15
     - FENCE.I retires on a stale ``lsu_drained``. A store is released in the cycle in which the LSU still drives 1, because it has not yet seen the release. FENCE.I registers that 1, retires, and the front end fetches stale code.
     - high
     - ``lsu_drained`` is low from the cycle after a non-zero ``lsu_commit`` until the stores are visible. FENCE.I uses only a registered value sampled after the last release.
     - ``test=mispredict_trap``, with a store then FENCE.I released while ``lsu_drained`` is still high. Passes.
   * - 16
     - An old-path pair is taken after a trap or a FENCE.I flush. The front end learns of the flush only from ``fe_trap_valid`` or ``fe_redirect_valid``, so a pair that it still offers from the old path in that cycle would be taken if ``fe_ready`` were high.
     - high
     - ``fe_ready`` is low in every cycle with ``fe_trap_valid`` or ``fe_redirect_valid`` high, and the front end offers only the new path from the next cycle.
     - ``test=mispredict_trap``, with old-path pairs taken in the cycle before a trap shows, and every run for ``fe_ready`` low beside ``fe_redirect_valid`` and ``fe_trap_valid``. Passes.

Review of the release 1.1 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A clock enable taken from the pair in D2 opens the wrong cycle. A load at 0x1040 in D2 in cycle t trains its producer at 0x101C, in bank 7. The write reaches bank 7 from the registered write slots in cycle t+1, when the gate that opened for cycle t is closed again. The write is lost while the training counter still counts it, and the slice never grows.
     - high
     - Each gate's enable is computed in the access cycle from the flops that drive the bank's own enables, and is exact or a superset of the access in that cycle. Each wrapper asserts that every access has its clock.
     - ``test=pointer_chase``, whose training counts are compared with the model, the wrapper assertions in every bench run, and ``make check-gate-mutants``. The released enable passes, and the mutants without the write term and without the sweep term both stop on the assertion. With the assertion removed, the bench catches the first and passes the second, a weakness given in the test plan of the specification.
   * - 18
     - The gate's delay lands on the paths launched from a bank's read data, and a tree script that looks only on the clock port's net finds no macro pin behind the gates. A small ICG driving a 25 fF macro clock pin adds, by estimate, about 100 ps at SS.
     - high
     - The tree stage finds each macro pin through its gate, places the gate beside its macro on the nearest leaf's input net, and gives it the ICGx4 or ICGx8DC, in LVT or SLVT, whose arrival comes nearest the pin's release 1.0 arrival at SS and FF. The hold of the macros' inputs and the paths from their read data are read before routing.
     - The tree stage's report ``5_cts_macro_clocks.rpt`` and ``make macro-clocks`` at global route (run ``tree_1_1``). Every macro pin comes within 6.2 ps of its target at SS and 4.2 ps at FF. At global route the macros' inputs hold by +7.8 ps at FF and their read data meet setup by +47.5 ps at SS.
   * - 19
     - Changing the RTL in place moves the base that the B stepping's 5% and its frozen clock tree are measured against, and release 1.0 could no longer be rebuilt from the working tree.
     - high
     - Release 1.1 is a new netlist revision with its own RTL freeze at commit 51c3a4d. Its B stepping is an ECO of the release 1.1 A database, within 5% of its instances and equivalent to its netlist. Release 1.0 stays buildable from its own commit, which the README names.
     - Run ``release_1_1_signoff``, whose B round touched 215 of 66,297 A instances (0.32%, ``make eco-budget``), whose B netlist sign-off proved equivalent to the A netlist, and which signed off both configurations of release 1.1. Release 1.0 is rebuilt from commit f641099 as the README says, and its scan stage was rebuilt that way in a clone for runs/release_1_1_signoff.rst.

Later changes to the architecture get the same review, and their cases are added here.
