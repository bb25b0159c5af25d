phys_regs: choosing the physical register count
===============================================

With the first synthesis above 50,000 cells at every count, we looked for the smallest ``PHYS_REGS`` that still meets both bench goals. We ran ``signoff run signoff/wattrelos.toml --only bench`` on the RTL of commit 7699d9d with only the default of ``PHYS_REGS`` changed.

.. list-table::
   :header-rows: 1

   * - ``PHYS_REGS``
     - ``bench_sustained_ipc``
     - ``bench_max_issue_latency``
     - Runs passing
   * - 44
     - 2
     - 19
     - 12 of 12
   * - 45
     - 2
     - 3
     - 12 of 12
   * - 46
     - 2
     - 3
     - 12 of 12
   * - 48
     - 2
     - 3
     - 12 of 12

At 44 the latency run, which keeps divides in flight while it times loads, saw a load wait 19 cycles from the port to issue. Dispatch stalls when fewer than two registers are free, and the divides hold their destinations until they retire. The run still passes, because the goal is judged by sign-off, not by the bench. From 45 up the latency is the pipeline's three cycles.

We set 46, one register above the edge that this run shows, since another instruction mix could move the edge by one. Each register saved from 48 is worth about 140 cells. What was not measured is the latency at 45 and 46 under other mixes of long operations, and the cell count at 46 itself, which the next synthesis gives.
