Wattrelos-ISU specification
===========================

Wattrelos-ISU is the issue and integer-execute back end of an RV32IM efficiency core. The die carries 32 of these cores, and they run storage and data-movement firmware in which pointer-chasing loads dominate. The core stays in order, but we let the instructions that compute load and store addresses run ahead of a consumer that is stalled on a slow load. We find those instructions with a PC-indexed slice table and steer them into a second in-order queue, which is the load slice core of *Implementing the Load Slice Core on a RISC-V based microarchitecture* (sections 2.2.3 to 2.2.6) built on a renamed pipeline.

Every port, field, encoding, register and fixed latency is given in the interface document, and the outcome wherever two requests meet is given there too. That document is the contract for the testbench and the reference model. This one explains how the block meets it, how it is laid out and why it has the sizes it has. The block is closed in the ASAP7 kit for the A stepping and brought to a faster clock by a timing ECO for the B stepping. The RTL, the testbench and the flow now exist. The bench figures below come from the sign-off bench run named under Test plan, and the synthesis figures from runs ``synth_phys48`` and ``phys_regs`` in runs/. Figures from placement on go into runs/ as those stages finish. Every size, margin and cell count here that names no run is still the plan's.

Normal operation
----------------

Each cycle the front end can hand us a pair of decoded instructions with their PCs, and slot 0 is always the older. We rename both, look their PCs up in the slice table and steer each into one of two 16-entry in-order queues. Loads, store addresses, FENCE, FENCE.I and the instructions that the slice table marks go to the bypass queue. Everything else goes to the main queue. A store is split in two, with its address in the bypass queue and its data in the main queue.

Up to two instructions issue each cycle, to two ALUs and an address pipe. The address and data halves of a store issue apart, and each takes one of the two slots. The two queue heads are considered first, oldest first between them, and the entry behind a head takes only a slot that the heads leave free. So when the main queue waits for the data of a load, the bypass queue can still issue the next load and the instructions that compute its address. In the load slice core only the two heads are considered and the bypass head always wins (*Implementing the Load Slice Core on a RISC-V based microarchitecture*, section 3.3). We pick by age instead, so that a long run of bypass work cannot hold back an older main-queue head. Renaming and a scoreboard keep every result right whatever order the two queues issue in (*Superscalar and Out-of-Order Execution*, section "Register Renaming"), and the commit buffer retires up to two instructions a cycle in program order, so exceptions stay precise.

The slice table is trained as the program runs. When a load, a store address or a marked instruction dispatches, a producer table tells us which PC last wrote each of its address sources, and we write those PCs into the slice table. The next time round a loop those producers are marked, and they train their own producers in turn, so the slice grows backward by one level per iteration. Steering is a performance hint only. A wrong or missing mark changes the queue that an instruction waits in, never its result.

Multiply, divide and every memory access are done by neighbouring blocks. We send them requests through request buffers and take their results on a third register-file write port that the two share. Configuration and eight event counters sit behind an AXI4-Lite slave on its own clock. On independent code we dispatch, issue and retire two instructions a cycle.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - D0
     - The pair is taken from the front-end port, with ``fe_valid[0]`` and ``fe_ready`` both high, and held in the input register.
   * - D1
     - The two PCs address their slice-table banks. The map table and the producer table are read, dependences inside the pair are resolved, and the writes that the pair in D2 is making (map table, free list, producer table and marks) are forwarded.
   * - D2
     - The bank words are compared with the PC tags, which gives the marks. Destinations get physical registers from the free list. Each instruction is written into its queue and into the commit buffer, and the training writes are chosen and registered for the banks. An instruction waits here only for the room that it takes, which is an entry of each queue that it writes (a store writes one into each), one commit-buffer entry, and one free register if it writes a register. When slot 0 has its room and slot 1 lacks its own, slot 0 leaves alone and slot 1 moves into slot 0's place with its mark and its renamed sources, and the pair in D1 waits until D2 is empty.
   * - I
     - Up to two instructions are selected against the scoreboard, the units and the request-buffer credits. Each one broadcasts its destination, so its consumers are ready in the next cycle.
   * - R
     - The register file is read on four ports and every operand picks its bypass source.
   * - X
     - The ALUs compute, branches resolve and the address pipe forms addresses. A mispredict sends its redirect. The done flag of an ALU operation is set at the end of the cycle.
   * - W
     - The result is written into the register file. A read in the same cycle sees it.
   * - C
     - Up to two done entries retire from the head of the commit buffer. Their old physical registers go back to the free list, and retired stores are released on ``lsu_commit``.

Branches, JAL and JALR always go to the main queue, whatever their mark, so control transfers resolve in program order and only the oldest mispredict can reach the front end. An MDU operation issues from an ALU slot and leaves on the MDU port. The data half of a store also issues from an ALU slot, which passes its ``rs2`` to the store-data buffer. At most one MDU operation and one store-data half issue a cycle. Loads, store addresses and both fences go through the address pipe, so the LSU sees them in program order. ECALL, EBREAK and instructions flagged illegal or with a fetch fault are not executed. Each takes a commit-buffer entry and nothing else, no queue entry, register or producer-table entry, no training candidate and no count in ``bypass_dispatched``, and it traps when it reaches the head of the commit buffer.

Issue, the scoreboard update and the bypass select close in one cycle, because a dependent ALU operation must issue in the cycle after its producer. This is the wakeup and select loop of *Rethinking Dynamic Instruction Scheduling and Retirement for Efficient Microarchitectures*, section 2.2.2, cut down to four candidates. That loop runs from the queue heads across the register file to the ALUs and back. It is the hardest path in the block, so ``issue_select`` and ``scoreboard`` are designed and timed first. The three bypass sources are the two ALU result registers and the result register of write port 3, which carries load data and MDU results.

A dependent pair
~~~~~~~~~~~~~~~~

Take the pair ``add a0, a1, a2`` and ``sub a3, a0, a4``, taken at the port in cycle 10 with ``a1``, ``a2`` and ``a4`` ready. In D1 we see that ``sub`` reads the register that ``add`` writes in the same pair, so ``sub`` gets the physical register that ``add`` is given in D2. Both go to the main queue.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - ``add``
     - D0
     - D1
     - D2
     - I
     - R
     - X
     - W, C
     -
     -
   * - ``sub``
     - D0
     - D1
     - D2
     -
     - I
     - R
     - X
     - W, C
     -
   * - ``fe_retire_valid``
     -
     -
     -
     -
     -
     -
     -
     - ``add``
     - ``sub``

``add`` issues in cycle 13 and broadcasts its destination, so ``sub`` is ready and issues in cycle 14. In its X cycle ``sub`` takes ``a0`` from the result register of the ALU that ran ``add``. Each instruction retires in its W cycle and shows on ``fe_retire_valid`` one cycle later, because that output is registered.

Learning a slice
~~~~~~~~~~~~~~~~

This loop sums two streams. The load at 0x200 misses often and its consumer at 0x204 holds up the main queue. The load at 0x210 takes its address from a short chain of ALU work, and we would like it to overlap the first load.

.. code-block:: text

   0x200  lw   t2, 0(a2)       slow load
   0x204  add  t3, t3, t2      waits for the slow load
   0x208  slli t0, a1, 2
   0x20c  add  t1, a0, t0
   0x210  lw   t4, 0(t1)
   0x214  add  t5, t5, t4
   0x218  addi a1, a1, 1
   0x21c  bne  a1, a3, 0x200

The pairs start at 0x200, 0x208, 0x210 and 0x218, and their PCs fall in banks 0 to 7 of row 8. A training write reaches the banks together with the lookups of the pair two behind the one that made it. Only one write in this loop meets a lookup in its bank. In the third iteration the pair at 0x208 trains 0x218 just as the pair at 0x218 looks it up, so the write takes bank 6 and the lookup is marked (rule 2 under Slice table).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Iteration
     - Trained
     - Steered to the bypass queue
   * - 1
     - 0x20c, the producer of ``t1``, by the load at 0x210
     - the two loads
   * - 2
     - 0x208, the producer of ``t0``, by the marked add at 0x20c
     - the loads and 0x20c
   * - 3
     - 0x218, the producer of ``a1``, by the marked shift at 0x208
     - the loads, 0x20c, 0x208 and 0x218
   * - 4 on
     - nothing new
     - the loads, 0x20c, 0x208 and 0x218

The load at 0x200 and the add at 0x20c also train the setup instructions that wrote ``a2`` and ``a0`` before the loop. In the first three iterations the load at 0x210 still waits for something that sits in the main queue behind the add at 0x204, since the shift of the third iteration reads ``a1`` from the increment of the second, which went to the main queue. From the fourth iteration on, its whole slice is in the bypass queue, so it issues while the add at 0x204 still waits for the slow load, and the two loads overlap. How far the bypass queue can run ahead is then limited by the free physical registers and the commit buffer. The reference walks a similar loop in *Implementing the Load Slice Core on a RISC-V based microarchitecture*, section 2.2.8.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 52 33 15

   * - Unit
     - Modules
     - Planned cells
   * - Issue select and scoreboard
     - ``issue_select``, ``scoreboard``
     - 2,000
   * - Register file, ``PHYS_REGS`` by 32 bits, 4 read and 3 write ports, flip-flops with a clock gate per row
     - ``register_file``, ``operand_bypass``
     - 12,000
   * - Two in-order queues, two writes and two head reads each
     - ``issue_queue`` (two instances)
     - 11,000
   * - Rename: map table, retirement map, free list
     - ``rename_map``, ``free_list``
     - 2,500
   * - Producer table
     - ``producer_table``
     - 3,000
   * - Slice-table control: lookup, tag compare, training arbitration, clearing sweep
     - ``slice_table``, ``slice_bank`` (16)
     - 1,500
   * - Dispatch: input register, steering, stalls
     - ``dispatch``
     - 1,500
   * - Execute: two ALUs with branch resolution, address pipe
     - ``alu`` (two), ``address_pipe``
     - 4,000
   * - Commit-buffer control, completion state, retire
     - ``commit_buffer``, ``commit_bank`` (4), ``retire``
     - 3,000
   * - LSU and MDU ports, skid and request buffers, write-port 3 arbitration
     - ``lsu_port``, ``mdu_port``, ``shift_buffer``, ``result_arbiter``
     - 1,500
   * - AXI4-Lite slave, configuration registers, event counters
     - ``axi_lite_slave``, ``config_regs``, ``event_counters``
     - 3,500
   * - Wrappers for the clock gate and the two macros
     - ``clock_gate``, ``sram_64x28``, ``regfile_32x46``
     -
   * - Total before buffering, clock tree and scan
     - top module ``wattrelos``
     - 45,500

These are the plan's estimates, with which buffering, the clock tree and scan were to bring the total to about 50,000 placed cells. The ``shift_buffer`` module also holds the front-end skid buffer in ``dispatch``. The first synthesis came out well above the plan (run ``synth_phys48``), and we set ``PHYS_REGS`` from it as told under Physical registers and throughput. The block is one flat level. The one-cycle issue loop runs from the queue heads through the register file to the ALUs, so any partition boundary would cut it.

Memories
--------

The block has 20 macros, 16 slice-table banks and four commit-buffer banks. From release 1.1 each macro clock pin has a clock gate of its own inside the macro's wrapper, 24 gates in all: one on the ``clk`` pin of each slice-table bank, and one on each of the ``rclk`` and ``wclk`` pins of each commit-buffer bank.

The reason is power. The macros' Liberty charges a clock pin on every edge, whether or not the bank is accessed. In release 1.0, which clocked every macro pin in every cycle, those pins took 51.648 of the 78.126 mW that the ``test=workload`` run drew at the A stepping and the typical corner, while a slice-table bank had its chip enable set in only 14.0% of the cycles on average (run ``eco_steps``, split by part in the record ``power_split`` in runs/). That record puts the saving from gating every pin at no more than 30.874 mW, nearly all of it in the slice table. It also notes that this share of the power comes from the fake macros' Liberty, which charges each edge and no access, so it describes the model rather than a real SRAM.

A gate's enable is set in every cycle in which its bank is accessed, and it may be set in a few cycles more. A bank whose clock is stopped sees no edge, and that leaves its contents and its read data just as an edge with the chip enable low would leave them. So the bank's own chip, read and write enables still decide every access, unchanged from release 1.0, and the gate only keeps from the pin the edges that would do nothing. The gate samples its enable during the cycle and passes the edge that ends it, the edge at which the bank takes that cycle's access. The enable must therefore be computed in the access cycle itself, from the flops that drive the bank's own enables. An enable taken from a decision of an earlier stage opens the edge of the wrong cycle (case 17 of the design review).

Each wrapper asserts at every edge of ``clk`` that an access has its clock enabled, or the test enable set. ``sram_64x28`` holds one assertion, on the chip enable, and ``regfile_32x46`` two, on the read and on the write enable. They run in every bench run, and synthesis drops them, so a gate-level run sees a wrong enable only through the bench's own checks.

Slice table
~~~~~~~~~~~

The slice table has 1,024 entries in 16 single-port ``fakeram7_64x28`` banks, each behind an ``sram_64x28`` wrapper, with one entry in each 28-bit word. PC[5:2] selects the bank and PC[11:6] the row, so the two PCs of a sequential pair always fall in different banks.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [19:0]
     - Tag, PC[31:12]
   * - [20]
     - Valid
   * - [27:21]
     - Written as 0 and ignored on read

A lookup hits when the word is valid and its tag matches. For example, PC 0x0000_120c reads row 8 of bank 3 and is marked when that word holds tag 0x00001 with its valid bit set.

Each cycle the table serves the two lookups of the pair in D1 and up to two training writes. A pair is looked up once, in the cycle in which it leaves D1, however long it waits. It chooses its training writes in the cycle in which it leaves D2. When slot 0 leaves D2 alone, slot 0 chooses among its own candidates as it leaves, and slot 1 among its own when it follows. The writes are chosen in D2 and registered, so they reach the banks in the next cycle, together with the lookups of the pair two behind the one that trained. A single-port bank does one access a cycle, and a bank is given out in this order:

1. The clearing sweep, while it runs, takes every bank.
2. A training write whose PC equals the PC of a lookup in the same bank takes the bank, and that lookup is reported as marked, for either slot.
3. The lookup of slot 0, then the lookup of slot 1.
4. Training writes, older candidate first.

A lookup that loses its bank reads as unmarked, and a training write that loses its bank is dropped and counted in ``training_dropped``. So when both lookups fall in one bank and no write carries either PC, slot 0 reads and slot 1 reads as unmarked. Of two writes in one bank, the younger writes and the older is dropped when only the younger has the PC of a lookup there. For example, a jump at 0x7010 and its target at 0x7050 make a pair whose PCs both fall in bank 4, in rows 0 and 1, since PC[5:2] is 4 for both. If a training write of 0x7050 reaches the banks with their lookups, the write takes bank 4 and writes row 1, 0x7050 is reported as marked, and 0x7010 reads as unmarked. Without that write, 0x7010 reads row 0 and 0x7050 reads as unmarked.

Rule 2 is there for short loops. In a tight loop the PC that a pair trains is often the PC that is being looked up in the same cycle, in the same bank. If the lookup won, that write would be dropped on every iteration and the slice would never grow. In the loop of review finding 1 the pair two behind the loads is their own next instance, whose lookups fall in other banks, so the add is trained before its next lookup. Rule 2 covers a write whose PC is itself looked up by that pair, as with 0x218 in the third iteration of the loop under Learning a slice.

Training candidates come from the producer table, which holds, for each of ``x1`` to ``x31``, PC[31:2] of the instruction that last wrote it at dispatch and whether that instruction was marked. A load or a store gives one candidate, the producer of its base register. A marked instruction gives the producer of each source that it reads. So a pair has at most four candidates for the two write slots, and they are taken oldest first: slot 0 before slot 1, and ``rs1`` before ``rs2``. A producer that was itself marked already has a valid entry, so it is not written again. A register with no producer since the last core reset gives no candidate. A flush leaves the producer table as it is, since a wrong-path producer can at worst train an entry that is never used.

The macros have no reset, so the valid bits are cleared by a sweep. It starts when a core reset ends and on a COMMAND write, and it writes one row of every bank invalid each cycle, so the whole table in 64 cycles. During the sweep lookups miss, and training writes are dropped without being counted. The front-end port keeps accepting, and the instructions dispatched meanwhile are steered as unmarked.

A bank's clock gate is enabled in a cycle in which the sweep runs, in which a registered training write falls in the bank, or in which the pair in D1 has a valid slot whose PC falls in the bank. We call such a slot a lookup candidate, and it counts whether or not the pair leaves D1 in that cycle. The chip enable asks more. A lookup takes the bank only when the pair advances and it wins the order above, and a write only when it wins that order. The clock enable leaves out the advance, which depends on whether D2 stalls, and the arbitration, and it comes from the same flops as the chip enable in the same cycle, so it is set whenever the chip enable is. For example, while D2 holds its pair, the pair in D1 keeps its banks' gates open with their chip enables low. Every bank, clocked or not, then keeps the word that it read for the pair in D2, which the compare still uses.

Commit buffer
~~~~~~~~~~~~~

The commit buffer has 64 entries in four ``fakeregfile_32x46`` macros, each behind a ``regfile_32x46`` wrapper with one read and one write port. An entry's static fields need more than one 46-bit word, so each entry spans a pair of banks as a 92-bit word, and the row is the entry index without its lowest bit.

.. list-table::
   :header-rows: 1

   * - Bank
     - Entries
     - Bits of the entry
   * - 0
     - even
     - [45:0]
   * - 1
     - even
     - [91:46]
   * - 2
     - odd
     - [45:0]
   * - 3
     - odd
     - [91:46]

Entries are allocated in order, so a pair always takes one even and one odd entry. Dispatch writes at most one entry of each parity a cycle and commit reads one of each, so every bank sees at most one write and one read a cycle. The banks hold the fields that are fixed at dispatch: the PC, ``rd``, the new and old physical registers and the kind of instruction. Commit reads the head a cycle ahead of need and never uses a word read in the cycle in which it was written, so we don't depend on the macro's read-during-write behaviour.

Everything that changes after dispatch is kept in flip-flops: the done, fault and mispredict flags of every entry, and one register for the cause and value of the oldest fault. These are written at completion by the ALUs, the address pipe and write port 3 in the same cycle, which the macros' single write port could not take. Fault and mispredict marks are registered once before they reach their flags, so those flags are set a cycle after completion. In the cycle between, retire reads the registered marks of the two head entries directly, so a mispredicted branch still retires in its W cycle. There is no register for a mispredict target, because the redirect leaves from X and commit needs no target.

A bank's read gate is enabled by exactly the bank's read enable, and its write gate by exactly its write enable. On full-rate code dispatch writes and commit reads in nearly every cycle, so these gates save little there, and they pay when the core stalls (record ``power_split``).

The kit ships no simulation model that matches the Liberty of either macro, so we keep our own in sim/macros for the testbench.

Redirects, flushes and traps
----------------------------

Mispredicts
~~~~~~~~~~~

A branch is resolved in X. When it is mispredicted we send ``fe_redirect_valid`` with the correct next PC in the next cycle and set the redirect-pending bit. While the bit is set, ``fe_ready`` is low, and no later mispredict from X sends a redirect, so a younger branch on the wrong path cannot redirect the front end a second time. The older instructions keep executing. The back end flushes in the cycle after the branch retires, and nothing retires in that cycle: both queues, the request buffers and every younger commit-buffer entry are emptied, the map table is restored from the retirement map, the free list is rebuilt, and the bit is cleared. ``lsu_flush`` and ``mdu_flush`` are high for one cycle after the flush, which is the cycle after the ``fe_retire_valid`` that reports the branch, and any response taken in the flush cycle or in the cycle with the flush outputs high is discarded.

A flush wins over a redirect in the same cycle. Say a trap at commit flushes in the cycle in which a younger branch resolves as mispredicted. If that branch still redirected, it would set the pending bit, it would never retire, and ``fe_ready`` would stay low for ever.

The redirect-pending bit blocks only redirects from X. A FENCE.I redirect at commit is always sent, and the FENCE.I's own flush clears the bit. Without that, a mispredicted branch younger than a waiting FENCE.I would set the bit first. If the bit then blocked the FENCE.I redirect and stayed set, the core would hang with ``fe_ready`` low. If the flush cleared it without a redirect, the front end would carry on from the branch target and skip the instructions after the FENCE.I.

Traps
~~~~~

Faults are recorded when an instruction completes and taken when it reaches the head of the commit buffer, in program order. The trapping instruction does not retire. We flush as for a mispredict, clear the redirect-pending bit and raise ``fe_trap_valid`` for one cycle. A trap and a FENCE.I redirect never leave in the same cycle. The causes and values are listed in the interface document.

A taken branch or jump to a target that is not a multiple of 4 is a fault, not a mispredict. It sends no redirect from X, and it traps with the target as its value when it reaches the head.

Stores and the flush
~~~~~~~~~~~~~~~~~~~~

A store is done only when the LSU has answered its address and has taken its data, with ``lsu_sdata_valid`` and ``lsu_sdata_ready`` both high. Data that is still in our own store-data buffer does not count. This lets a flush empty every request buffer. If a store could retire with its data still in our buffer, the flush would either lose a retired store's data or, if the buffer were kept, send a wrong-path store's data later.

A store that retires is released on ``lsu_commit`` in the next cycle, and the LSU writes released stores to memory in order. Nothing retires in a flush cycle, so ``lsu_commit`` is never high in a cycle with ``lsu_flush`` high, and a store is released at least a cycle before the ``lsu_flush`` that follows it. For example, a store and a mispredicted branch behind it retire together in cycle 77. Both show on ``fe_retire_valid`` and the store on ``lsu_commit`` in cycle 78, in which the back end flushes, and ``lsu_flush`` is high in cycle 79. The store has retired, so it survives.

FENCE and FENCE.I
~~~~~~~~~~~~~~~~~

FENCE and FENCE.I go through the bypass queue and the address pipe to the LSU, in order with the loads and store addresses, so no younger load can pass a fence. The LSU answers a fence once it has ordered it against every earlier access.

FENCE.I then waits at the head of the commit buffer until every released store is visible, because the front end must not fetch code that an older store is still writing. We register ``lsu_drained`` at entry and use only a registered 1 that was sampled in a cycle after the last cycle with a non-zero ``lsu_commit``. The LSU for its part holds ``lsu_drained`` low from the cycle after a non-zero ``lsu_commit`` until the stores so released are visible. For example, when ``lsu_commit`` releases a store in cycle 60, the LSU drives ``lsu_drained`` low from cycle 61 until the store is visible. A 1 that it drove in cycle 60, before it had seen the release, is stale and we never use it. Otherwise the FENCE.I could retire on that 1 and the front end would fetch stale code. Once the value is usable, FENCE.I retires, flushes and sends a redirect to its own PC plus 4 with ``fe_redirect_sync`` set.

The front end after a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fe_ready`` is low in every cycle in which ``fe_trap_valid`` or ``fe_redirect_valid`` is high. The front end offers only instructions of the new path from the next cycle on. Without this, the pair that the front end was still offering from the old path could be taken in the cycle in which it learns of a trap or a FENCE.I flush, after the flush that should have removed it. A pair taken in the cycle in which we flush is discarded.

Resets
------

Resets are synchronous, because no ASAP7 scan flip-flop has an asynchronous reset. Each reset pin is registered once by its own clock where it enters, and a domain is in reset in every cycle in which that register is asserted. Every ready output is its own register ANDed with the inverse of that reset register, so no port accepts a transfer while the logic behind it is in reset, including the first cycle, when the ready register may still be high. In the first cycle after the reset register falls the ready outputs are high, so an access offered in that cycle completes. The exact cycles, and every output held during reset, are given in the interface document.

A core reset alone clears the back end, the event counters and, by the sweep, the slice table. The physical registers have no reset, so every architectural register is undefined after a core reset until an instruction writes it. ``lsu_flush`` and ``mdu_flush`` stay high through it, so the neighbours drop every request that they had accepted. Otherwise a divide accepted before the reset could return afterwards and write a physical register that had since been given to another instruction, or an unreleased store could be written later. AXI keeps working during a core reset, counters read as zero and writes to them are dropped.

An AXI reset alone returns the AXI slave and the configuration registers to their reset values while the core keeps running with those values. No AXI channel is ready while it is held, and a response pending when it started is lost.

Clocks and scan
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - Core clock, function mode. One tree from the west edge, with the macro clock gates hung on the register tree rather than on a tree of their own
   * - ``axi_clk``
     - 2.5 ns
     - AXI4-Lite clock, function mode. A small tree on the west side
   * - both pins
     - 10 ns
     - Scan shift, with ``scan_en`` high

``axi_clk`` is half the core clock and synchronous to it, and the chip delivers the rising edges of both aligned at our pins. There are no asynchronous domains in function mode, so we put no synchronizers between the two clocks. Every path between them is timed as an ordinary synchronous path, over one core period, and we take no multicycle or false path between them. The AXI ports are timed against ``axi_clk`` itself, the clock that drives them at the boundary.

Clock gates sit behind the ``clock_gate`` wrapper on the register-file rows, the queue entries, the event counters and the macro clock pins. Each has its test enable on ``scan_en``, so every gate is open during shift, and shift clocks every bank on every edge, as release 1.0 did. Synthesis in a CI dry run of commit 912e35c, whose RTL is release 1.1's, gave 110 clock gates, one for each register-file row, queue entry and counter and one for each macro clock pin. A queue entry's gate opens when a write may use the entry's port, which dispatch knows before the marks, so the entry also takes a word when the instruction goes to the other queue or waits in D2. Such an entry is free, and the queue counts only the writes that are made.

A macro clock gate adds its own delay between the tree and the macro pin, and that delay lands on every path launched from the bank's read data (case 18 of the design review). The clock-tree stage therefore treats the macro clock gates apart. It finds each macro clock pin by the Liberty clock pin of the macro and follows it back to its gate, and it takes the gates off ``clk`` before the tree is built, so that the builder does not give them a tree of their own. Each gate is placed beside its macro pin. For each pin the stage measures the arrival that release 1.0 gave it, with a BUFx12 fed as the nearest leaf buffer is, and takes that as the pin's target. It then feeds each gate from the input net of that leaf buffer, where release 1.0's BUFx12 hung, and gives it the cell of ``MACRO_GATE_CELLS`` that brings the pin nearest its target at both SS and FF. Feeding a gate from one or two tree levels higher was tried first and dropped, since the gates' long wires on the trunk slowed every flop below it. The stage reports every pin's target and arrival with the hold of the macros' inputs and the setup of the paths from their read data, before routing. The release 1.1 run records in runs/ give these figures. The stage has not yet run on the release 1.1 netlist.

Every flip-flop is scanned. There are eight chains, 0 to 6 on ``clk`` and 7 on ``axi_clk``, so no chain changes clock and none needs a lockup latch. They are stitched by location after placement. Until then the scan ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The outline is a landscape rectangle with an aspect ratio of 1.4:1 at 48% starting utilization. Release 1.0's netlist gave a core of 182.736 by 130.68 um at that utilization, and the floorplan stage now keeps that core fixed, so that a later netlist keeps release 1.0's outline, pins, macro places and grid. The floorplan check still holds the starting utilization to 48%. Each interface has its own edge, facing its neighbour.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``fe_`` (front end)
   * - East
     - ``lsu_`` (load-store unit)
   * - South
     - ``mdu_`` (multiply/divide unit)
   * - West
     - ``axi_``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The logic follows the data flow from north to south. Dispatch, rename and the producer table sit under the front-end pins, then the two queues, issue select and the scoreboard, then the register file and bypass, the two ALUs, the address pipe toward the LSU on the east, and the MDU port on the south. Retire sits in the north-west beside the commit-buffer banks, and the AXI slave, the configuration registers and the counters sit on the west side near their pins.

.. code-block:: text

                              north: fe_
      +------------------------------------------------------------+
      | S   C C C C     S       S       S        S                 |
      |                 dispatch, rename, producer table           |
      | S   retire      main queue      bypass queue            S  |
   W  |                 issue select, scoreboard                   |  E
      | S   AXI slave   register file  [KO]  address pipe       S  |
      |     config      and bypass           LSU port              |
      | S   counters    ALU 0  ALU 1  MDU port                  S  |
      |       S        S        S        S        S                |
      +------------------------------------------------------------+
                              south: mdu_

      S slice-table bank, C commit-buffer bank, KO keep-out

The slice-table banks ring the logic, five on the north edge, five on the south and three on each side, each a few microns in from the core edge. Every pin of ``fakeram7_64x28`` is on its west edge on M4, and its M4 supply stripes run horizontally. We use only R0, with the pins to the west, and MY, with the pins to the east. Both keep the M4 stripes horizontal, so the vertical M5 straps cross and connect them. R90 would turn the stripes parallel to M5, and the grid could not reach them. So the side banks face the centre, and the north and south banks face the vertical centre line, since no legal orientation turns their pins to the south or the north.

The commit-buffer banks sit in the north-west, between rename, which writes them, and retire, which reads them. The register file and the bypass wrap the keep-out on its west and south sides.

The keep-out is 12 by 12 um with its south-west corner at the centre of the core. It holds the chip's thermal and process monitor, which the chip floorplan places over this core's hot spot. It blocks cells and routing on M1 to M4, so the register-file read ports and result buses, which want that area most, route around it or above it on M5 to M7. It is also where congestion is most likely.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use
   * - M1, M2
     - Standard-cell rails, which stop at the keep-out, and signals.
   * - M3, M4
     - Signals. The macros' supply pins are on M4.
   * - M5, M6
     - Straps, which also cross the macros' M4 supply pins, and signals.
   * - M7
     - Signals, and the grid's via stacks only.
   * - M8, M9
     - Straps from the top, where the block's supply pins lie.

The flow's floorplan, pin and grid scripts place the macros and pins, draw the grid and make the keep-out, and they find their objects by query.

Sizes and margins
-----------------

Issue latency
~~~~~~~~~~~~~

An instruction must issue within five cycles of reaching the port when its queue is empty and its operands are ready. In our pipeline D0, D1 and D2 come before I, so such an instruction issues three cycles after D0. A ready head never waits for an entry behind a head, and it waits for the other queue's head only when both need the same unit. The address pipe serves the bypass queue alone and there are two ALUs, so an ALU operation never waits, and a load, store address or fence waits only for room in the LSU request buffer. A store's data half likewise waits only for room in the store-data buffer. Only an MDU operation can wait for the other head, while older MDU operations take the MDU port first.

These three cycles hold while D2 can move. D2 holds an instruction only while it lacks its own room or an older instruction lacks room, as the D2 row under Pipeline gives it, and a window full of long operations delays issue as well. For example, with the main queue full, a pair of a load in slot 0 and a branch in slot 1 sends the load to the empty bypass queue at once, and the branch waits in D2. The ``test=latency`` run measures port-to-issue time with one queue full of waiting instructions and the other empty, both ways round, and with such a pair in each of four kinds, but it never fills the commit buffer or the free list.

That leaves two cycles of the budget spare. We plan no stage in them now. If the wire to the far slice-table banks does not close within D1 and D2, a repeater stage can be added, and the latency table of the interface document then changes with it.

Physical registers and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``x0`` needs no physical register, so 31 are always mapped and the rest are free for renaming. A register given out in D2 cannot be given out again for six cycles, from D2 through retire of the instruction that frees it and back through the free list. At two instructions a cycle, renaming therefore holds 12 registers beyond the mapped ones.

.. list-table::
   :header-rows: 1

   * - ``PHYS_REGS``
     - Free
     - Held by renaming
     - Left for queueing
     - ALU rate a cycle
   * - 40
     - 9
     - 12
     - none
     - 1.5
   * - 44
     - 13
     - 12
     - 1
     - 2
   * - 48
     - 17
     - 12
     - 5
     - 2

Any count from 40 to 64 is accepted, but below 44 no register is left over those that renaming holds, so any wait in a queue drops the rate even on independent ALU code. We therefore use 44 to 64. A load or a divide holds its registers far longer, so on such code the count sets the window, and the rate falls below two. At 46, independent pairs of a load and an ALU operation run at 1.78 a cycle with an LSU that answers in the next cycle. Independent pairs of a store and an ALU operation run at 1.33 a cycle at any count, since each pair needs three issue slots, the store's two halves and the ALU operation, and two slots issue a cycle. The ``test=workload`` run measures the rate on independent code as ``bench_sustained_ipc``, in loops that hold such pairs together with the loop's own instructions, and its floor and result are given under Test plan.

The plan was 48, to be moved toward whichever count brings the first synthesis nearest 50,000 cells. The flow's synthesis gave 66,688 cells at 48 (run ``synth_phys48`` in runs/), so every count in range lies above 50,000 and the smallest is nearest. At 44, though, the ``test=latency`` run, which keeps divides in flight while it times loads, measured an issue latency of 19 cycles, far over the limit, because D2 waited for free registers (run ``phys_regs``). At 45 and 46 it measured the pipeline's three cycles, as at 48. We use 46, one register above the smallest count that meets the latency limit, and each register saved from 48 is about 140 cells.

Setup
~~~~~

Setup is signed off at SS, 0.63 V and 100 C. The core period less 40 ps of setup uncertainty leaves 1.21 ns, and the 5% OCV derate on the data path leaves about 1.15 ns of delay before derating for clock-to-output, logic, wire and setup. The A flow repairs to 50 ps of positive slack rather than to zero, which is the difference between the A and B periods. A path that closes with that margin, about 1.10 ns before derating, already meets the B period in the A database, and the ECO is left with the paths that the A flow could not bring that far.

Hold
~~~~

Hold is checked at FF as well as SS, with 8 ps of hold uncertainty. The macros' inputs need about 50 ps of hold each, so hold repair must cover the paths into the macros as well as those between flip-flops.

Port budgets
~~~~~~~~~~~~

The interface document gives each port's budget as the share of its clock period that the neighbour uses. An input reaches our pin that long after the clock edge, and an output must reach our pin early enough to leave the neighbour that long before the next edge. Our side has the rest of the period, less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Neighbour's share
     - Ours
   * - ``fe_``
     - ``clk``
     - 500 ps
     - 710 ps
   * - ``lsu_``
     - ``clk``
     - 562.5 ps
     - 647.5 ps
   * - ``mdu_``
     - ``clk``
     - 687.5 ps
     - 522.5 ps
   * - ``axi_``, including ``axi_rst_n``
     - ``axi_clk``
     - 875 ps
     - 1,585 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - 710 ps
   * - every port in shift mode
     - shift clock
     - 4,000 ps
     - 5,960 ps

Every output leaves a flip-flop and every inbound link enters a skid buffer, so the only logic at a port is a received ready holding the output register behind it. The tightest budget, ours on the MDU port, is far more than that needs.

Area and outline
~~~~~~~~~~~~~~~~

The placed cells estimated under Units take about 6,800 um². The slice-table banks at 14.63 by 6.0 um and the commit-buffer banks at 6.08 by 16.8 um add about 1,800 um². Divided by the starting utilization, that gives a core of about 17,900 um², and the aspect ratio makes it about 158 by 113 um. This was the plan's outline. The synthesized netlist is larger than the estimate (run ``synth_phys48``), and the floorplan stage sizes the core from the netlist, so the outline grows with it. Its measured size is left to the layout records in runs/.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flip-flops and the clock tree use LVT, and SLVT goes only onto critical paths. We hold SLVT to 15% of the cells at the A stepping under the 25% cap. Even if every instance that the ECO touches became SLVT, the count would stay near 20%, so the ECO keeps room under the cap.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail. The block is one flat level, so the limit is not shared out further inside it. We use 0.3 mW for each slice-table bank and 0.5 mW for each commit-buffer bank, so the macros draw 6.8 mW. The ring spreads the slice-table load around the outline. The commit-buffer banks draw more each and sit together in the north-west, so that corner carries the densest macro load. The cell power comes from the activity of the ``test=workload`` run.

The B stepping
--------------

The netlist freezes at 800 MHz for the A stepping. The B stepping starts from the routed A database and reaches 833 MHz, a period of 1.20 ns, in timing ECO rounds. Each round is a script that swaps threshold voltages, resizes and buffers, and none moves the outline, the pins, the macros, the grid or the clock tree. The rounds together add, resize or move at most 5% of the instances. Each round is proved equivalent to the frozen netlist, signed off with the B configuration and logged with WNS, TNS and the instances it touched.

Each release freezes a netlist of its own (case 19 of the design review). Release 1.1 freezes the RTL of commit 51c3a4d, and its B stepping is an ECO of the release 1.1 A database, held to 5% of that database's instances and proved equivalent to its netlist. Release 1.0 is still built from its own commit.

Test plan
---------

A Python reference model in model/ runs each program of ``tests/cases/`` and writes the expected retire trace, the LSU and MDU requests, the flushes, the final memory and the counter windows. The generator that writes the cases is committed beside it. The self-checking SystemVerilog testbench drives models of the front end, the LSU, the MDU and an AXI master, and a model of write port 3. Every run checks these:

* every retire (``fe_retire_valid`` and ``fe_retire_pc``) against the model's order, and every trap and redirect,
* every LSU and MDU request with all its fields, where wrong-path requests are allowed up to each flush,
* that a store is released only after its address has been answered and its data taken,
* the final memory, which includes a dump of ``x1`` to ``x30``,
* the counters read over AXI, against the events counted at the ports,
* the port rules of the interface document in reset,
* a watchdog that fails the run after 2,000 cycles with no retire or trap.

Issue is not visible at the ports, so the bench times a load's issue from ``lsu_req_valid`` through the fixed latency in the interface document. Steering is not checked against a queue. The ``bypass_dispatched``, ``training_written`` and ``training_dropped`` counters show it over AXI instead. The runs are named by their plusargs and kept short, because the gate-level and mutation checks repeat them many times.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks beyond the common checks
   * - ``test=workload``
     - Three steady windows of independent code at the built ``PHYS_REGS``, with an LSU that takes every request and store-data transfer at once and answers in the next cycle: ALU code, pairs of a load and an ALU operation, and pairs of a store and an ALU operation. Prints each window's rate and ``FIGURE sustained_ipc``, the lowest of them, without failing on it. The whole run gives the activity for power.
   * - ``test=latency``
     - Loads into an empty bypass queue beside ready ALU work and divide chains in the main queue. Then four phases, each behind a load that the LSU keeps back for 120 cycles. In two, 15 and then 16 branches that wait for that load fill the main queue, and loads follow for the empty bypass queue. In the other two, 15 and then 16 stores whose address halves wait for it fill the bypass queue, and ``mul``, ``mulh``, ``mulhsu`` and ``mulhu`` follow for the empty main queue. Prints ``FIGURE issue_latency``, the worst port-to-issue time of all these samples, and fails on any sample over 5 cycles.
   * - ``test=pointer_chase``
     - The loop of review finding 1, the loop under Learning a slice, slices spread over all 16 banks and over several rows and pages, 32 same-PC loops (one for each bank and lookup slot) and a loop with two writes in one bank, and six iterations of a loop from a cleared table whose jump and its target share bank 4, so that the target is trained by rule 2 of the bank order, and a loop entered at its last pair, whose training write of a producer in bank 1 reaches the bank during the front end's pause before the loop, with no lookup beside it. The counters ``retired``, ``bypass_dispatched``, ``training_written`` and ``training_dropped`` are read at 122 checkpoints, and their differences are compared exactly with the model's slice table. The loop from a cleared table must give 15, 10 and 0. The 2 windows in which a lookup can take a write's bank are checked on the retire count only.
   * - ``test=pointer_chase_unsteered``
     - The same program with steering and training off. The bypass count is exact in every window.
   * - ``test=mispredict_trap``
     - Back-to-back mispredicts, traps of every cause, a trap older than a mispredict, a younger mispredict behind a FENCE.I that waits for a 40-cycle drain, and a store then FENCE.I released while ``lsu_drained`` is still 1. At least one old-path pair is taken in the cycle before a trap shows on ``fe_trap_valid``, and none may retire. A store and a mispredicted branch retire in the same cycle.
   * - ``test=backpressure +seed=5``
     - Random back-pressure on every link, with contention on write port 3 required. Store data is held not ready while a younger branch mispredicts, and the LSU and MDU models answer in flush cycles, which must be dropped. The port-3 model requires ``lsu_resp_ready`` and ``mdu_resp_ready`` to follow the loser-first rule in every cycle.
   * - ``test=fence_order``
     - A ``sw`` whose data waits on a slow load, then FENCE and ``lw``, with FENCE.I variants.
   * - ``test=dependent_pairs``
     - Back-to-back pairs that write and read ``a0``, inside a pair and between pairs, and pairs that read a result of the second ALU two pairs after it.
   * - ``test=core_reset +seed=8``
     - A core reset with loads, stores and divides in flight. Every reset-cycle port rule, counters reading 0 and STATUS bit 1 set during the reset, a pair offered in the first cycle after it taken and completed, and the sweep that follows.
   * - ``test=axi_reset +seed=9``
     - An AXI reset of 40 AXI cycles with a response pending, while the core keeps retiring. A read in the first cycle after it completes, and CONTROL reads 7 again.
   * - ``test=axi_registers``
     - Every register, SLVERR, strobes, address bits [1:0] ignored, clear by write and by COMMAND, counting disabled, a sweep restarted, a write and a read in the same cycle, and three reads and three writes queued.
   * - ``test=random +seed=11``
     - 300 generated instructions of every kind, with traps of every cause and random back-pressure. The second half runs at a far page.

The sign-off bench run, ``signoff run signoff/wattrelos.toml --only bench,coverage,mutants``, passes all 16 bench items on the RTL frozen at commit 3caa088, with ``PHYS_REGS`` at 46, and gives the figures below, those of a CI dry run of that commit. ``bench_sustained_ipc`` misses its floor, and the miss is listed in tb/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - ``bench_sustained_ipc``
     - 1.362, from 2.000 on the loop of ALU code, 1.778 on the loop of load pairs and 1.362 on the loop of store pairs
     - at least 1.98, missed
   * - ``bench_max_issue_latency``
     - 3 cycles
     - at most 5 cycles
   * - Lines and branches covered
     - 922 of 922 lines, 365 of 365 branches
     - 90%
   * - Mutants caught over all modules
     - 29 of 30
     - 26
   * - Mutants caught in control logic
     - 19 of 20
     - 14

Only the latency run prints ``issue_latency``, so ``bench_issue_latency`` and ``bench_max_issue_latency`` are the same figure. The bench misses these mutants:

* Keeping an MDU response that is taken in the cycle with ``mdu_flush`` high. Its only effect at the ports is on ``fe_redirect_pc`` while ``fe_redirect_valid`` is low, which the interface leaves undefined.
* Reloading the counter snapshot in every AXI cycle. It shows only past 2\ :sup:`32` events, which no short run reaches.

The bench does not check counters past 2\ :sup:`24` and 2\ :sup:`32` events, output values while their valid is low, slice training across flushes exactly, or scan mode. The latency run fills one queue at a time, but not the commit buffer or the free list, as told under Issue latency. Sign-off's gate-level simulation ran every bench run on the synthesized netlist and on the netlist of the clock-tree database, from three random starts and from all ones, and all 24 passed (run ``backend_full``). It has not yet run on the routed netlist, nor on any netlist of release 1.1.

The clock-gate mutant check, ``make check-gate-mutants``, builds the bench in Verilator on copies of the RTL and runs ``test=pointer_chase`` with three slice-table clock enables: the released one, one without the training-write term and one without the sweep term. The released enable passes, and both mutants stop on the assertion in ``sram_64x28``. The check then runs both mutants again with the assertion removed, and prints what the bench's own checks make of them without judging it. Without the write term, a lost training write is still counted, so the slice never grows, and the bench fails at checkpoint 1 with 90 bypass dispatches and 90 training writes against the model's 150 and 30. Without the sweep term, the bench passes. This is a weakness of the bench: no check of ``test=pointer_chase`` sees a sweep that leaves the table as it was, and only the assertion catches that mutant, so a gate-level run of that test would not. The other runs were not tried on it. ``make check-gate-mutants-fails`` runs the check on a copy whose assertion always holds and requires it to fail, and it does, on the write mutant, which runs to the end.

The floorplan check, ``make check-floorplan``, holds the placed design, or any later one, to the outline's aspect and starting utilization, the keep-out, the pin sides, the macro orientations, the scan chains and their clocks, the signal wiring on M1 to M7 and the supply straps and pins on M8 and M9. ``make check-floorplan-fails`` requires it to fail on a bank turned R90, on a signal wire moved to M8 and on a missing database, and ``make check-floorplan-scan-fails`` on a chain whose end gate is tied high instead of to ``scan_en``. The scan shift simulation, ``make check-scan``, shifts a pattern through every chain of a stitched database. Timing, the power grid and IR drop are sign-off checks on the layout, and their results go into runs/ with the layout figures.
