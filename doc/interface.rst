Wattrelos-ISU interface
=======================

The block has four interfaces, one on each edge of its outline: the front end on the north, the load-store unit (LSU) on the east, the multiply/divide unit (MDU) on the south, and AXI4-Lite with the clocks, resets and scan ports on the west. This document gives every port, its encoding and its timing, and the outcome wherever two requests can meet on one address or resource. The testbench and the reference model are written from it.

Conventions
-----------

Every link is valid/ready. A transfer happens at a rising edge of its clock when valid and ready are both high in the cycle before that edge. A sender keeps valid and its payload stable until the transfer. A payload output has no defined value in a cycle in which its valid is low. Slot 0 of a pair is always the older instruction.

Every output of the block leaves from a flip-flop, and no path runs combinationally from an input to an output. A ready that the block receives (``lsu_req_ready``, ``lsu_sdata_ready``, ``mdu_req_ready``, ``axi_bready``, ``axi_rready``) is used in the same cycle to hold the output register behind it. Inbound links (``fe_``, ``lsu_resp_``, ``mdu_resp_``, the AXI address and write channels) are captured in two-entry skid buffers, so the ready that the block drives comes from a register and may be high in a cycle in which the block could not otherwise take a transfer.

Port budgets are given as a share of the period of the port's clock, measured from the mean clock arrival at the block's registers. The share is the neighbour's part of the cycle: an input arrives that late, and an output must be valid that early before the next edge. On the LSU, for example, an input arrives at 562.5 ps and an output must be valid by 687.5 ps.

========================= ============ ==================================
Interface                 Clock        Neighbour's share (input, output)
========================= ============ ==================================
Front end (``fe_``)       ``clk``      40%
LSU (``lsu_``)            ``clk``      45%
MDU (``mdu_``)            ``clk``      55%
AXI4-Lite (``axi_``)      ``axi_clk``  35%, also for ``axi_rst_n``
``rst_n`` and scan        ``clk``      40%
========================= ============ ==================================

Clocks, resets and scan
-----------------------

=============== ===== ===== ==========================================================
Port            Dir   Bits  Meaning
=============== ===== ===== ==========================================================
``clk``         in    1     Core clock, 1.25 ns
``axi_clk``     in    1     AXI4-Lite clock, 2.5 ns, rising edges aligned with ``clk``
``rst_n``       in    1     Core reset, active low, synchronous to ``clk``
``axi_rst_n``   in    1     AXI reset, active low, synchronous to ``axi_clk``
``scan_en``     in    1     Scan shift enable, 0 in function
``scan_in``     in    8     Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
``scan_out``    out   8     Scan chain outputs, each ANDed with ``scan_en``, so 0 in function
=============== ===== ===== ==========================================================

Each reset pin is registered once by its own clock at entry. A domain is in reset in every cycle in which that register is asserted, which is the cycle after ``rst_n`` (or ``axi_rst_n``) is first sampled low up to and including the cycle in which it is first sampled high. No port accepts a transfer while the logic behind it is in reset, because every ready output is its register ANDed with the inverse of the reset register. In the first cycle after a domain leaves reset its ready outputs are high, so an access offered in that cycle completes.

A core reset alone clears the whole back end, the event counters and the slice table's valid state (by a sweep, see below). The physical registers have no reset, so every architectural register is undefined after a core reset until an instruction writes it. While it is held, ``fe_ready``, ``lsu_resp_ready`` and ``mdu_resp_ready`` are low, ``lsu_req_valid``, ``lsu_sdata_valid``, ``mdu_req_valid``, ``fe_redirect_valid``, ``fe_trap_valid`` and ``lsu_commit`` are low, and ``lsu_flush`` and ``mdu_flush`` are high, so the neighbours cancel everything that they had accepted. ``fe_retire_valid`` is not masked, so in the first cycle of a core reset it can still report instructions that retired in the cycle before. AXI keeps working. Counters read as zero and writes to them are dropped.

An AXI reset alone returns the AXI slave and the configuration registers to their reset values while the core keeps running with those values. No AXI channel is ready while it is held, and ``axi_bvalid`` and ``axi_rvalid`` are low in every cycle of it. A response that was pending when the AXI reset started is lost. A write performed at the AXI edge at which an AXI reset starts may or may not take effect, and its response is lost. The AXI reset also clears the counter snapshot, but not the counters.

In the ``shift`` mode ``scan_en`` is 1 and both clock pins carry the 10 ns shift clock. Every clock gate is forced open by ``scan_en``. The chains are stitched by location after placement, so their order is in ``reports/scan_chains.txt`` of the build and not in the RTL. Every link runs from QN to SI and inverts, so a chain of odd length shifts out the complement of what went in.

Front end (north)
-----------------

Inbound pair
~~~~~~~~~~~~

============== ===== =========== ================================================================
Port           Dir   Bits        Meaning
============== ===== =========== ================================================================
``fe_valid``   in    [1:0]       Bit 0: slot 0 holds an instruction. Bit 1 only with bit 0
``fe_ready``   out   1           The block takes the whole pair at the next edge
``fe_pc``      in    [1:0][31:0] PC of each slot, a multiple of 4
``fe_uop``     in    [1:0][93:0] Decoded instruction of each slot, fields below
============== ===== =========== ================================================================

The fields of ``fe_uop`` (``uop_t`` in ``rtl/wattrelos_pkg.sv``), from bit 0 upwards:

==================== ======== ====================================================================
Field                Bits     Meaning
==================== ======== ====================================================================
``unit``             [2:0]    0 ALU, 1 branch, 2 load, 3 store, 4 MDU, 5 FENCE, 6 FENCE.I, 7 system
``function_code``    [6:3]    Per unit, see below
``rd``               [11:7]   Destination register
``rs1``              [16:12]  First source register
``rs2``              [21:17]  Second source register
``rd_valid``         [22]     The instruction writes ``rd``. Ignored when ``rd`` is 0
``rs1_valid``        [23]     The first operand is ``rs1``, else 0 (or the PC, see ``pc_relative``)
``rs2_valid``        [24]     The instruction reads ``rs2``
``immediate_valid``  [25]     The second ALU operand is the immediate, not ``rs2``
``pc_relative``      [26]     The first ALU operand is the PC (AUIPC)
``predicted_taken``  [27]     The front end fetched ``predicted_target`` next. 0 outside the branch unit (branches, JAL and JALR)
``illegal``          [28]     The instruction is illegal or unsupported (CSR access, MRET)
``fetch_fault``      [29]     The fetch of this instruction faulted
``immediate``        [61:30]  Sign-extended immediate (shifted for LUI and AUIPC)
``predicted_target`` [93:62]  Next PC that the front end used after this instruction. The PC plus 4 outside the branch unit, since the block checks the prediction of the branch unit alone
==================== ======== ====================================================================

Function codes:

============ ===========================================================================
Unit         ``function_code``
============ ===========================================================================
ALU          {funct7[5], funct3}: 0 ADD, 8 SUB, 1 SLL, 2 SLT, 3 SLTU, 4 XOR, 5 SRL, 13 SRA, 6 OR, 7 AND. LUI is ADD with ``rs1_valid`` 0, AUIPC is ADD with ``pc_relative``
Branch       funct3 of BEQ (0), BNE (1), BLT (4), BGE (5), BLTU (6), BGEU (7); 2 JAL, 3 JALR
Load, store  funct3: 0 byte, 1 half, 2 word, 4 byte unsigned, 5 half unsigned
MDU          funct3: 0 MUL, 1 MULH, 2 MULHSU, 3 MULHU, 4 DIV, 5 DIVU, 6 REM, 7 REMU
System       0 ECALL, 1 EBREAK
============ ===========================================================================

The pair is accepted whole when ``fe_valid[0]`` and ``fe_ready`` are high. ``fe_ready`` is low in every cycle in which the core is in reset, a redirect is pending (from the cycle after a mispredicted branch executes until it retires), ``fe_redirect_valid`` is high, or ``fe_trap_valid`` is high. After a cycle with ``fe_redirect_valid`` or ``fe_trap_valid`` high, the front end withdraws the pair that it was offering and offers only instructions of the new path, starting in the next cycle. The block still discards any pair accepted in a cycle in which it flushes.

Redirect, trap and retire
~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ============ ==============================================================
Port                  Dir   Bits         Meaning
===================== ===== ============ ==============================================================
``fe_redirect_valid`` out   1            Fetch from ``fe_redirect_pc``, one cycle
``fe_redirect_pc``    out   [31:0]       The correct next PC
``fe_redirect_sync``  out   1            A FENCE.I retired: drop every instruction already fetched
``fe_trap_valid``     out   1            A precise trap at commit, one cycle
``fe_trap_pc``        out   [31:0]       PC of the trapping instruction
``fe_trap_cause``     out   [3:0]        Cause, numbered as in the privileged architecture
``fe_trap_value``     out   [31:0]       Trap value (faulting address, PC or 0)
``fe_retire_valid``   out   [1:0]        Instructions retired this cycle, bit 0 the older
``fe_retire_pc``      out   [1:0][31:0]  Their PCs
===================== ===== ============ ==============================================================

A mispredict is found when a branch executes. The branch is mispredicted when its outcome differs from ``predicted_taken``, or when it is taken to a target other than ``predicted_target``. The block then raises ``fe_redirect_valid`` for one cycle with the correct next PC and sets its redirect-pending bit. While that bit is set, no later mispredict sends a redirect. When the branch retires, the back end flushes every younger instruction and clears the bit.

FENCE.I waits at the head of the commit buffer until ``lsu_drained`` shows that every released store is visible (see the LSU), then retires, flushes, and sends a redirect to its own PC plus 4 with ``fe_redirect_sync`` set. This redirect is always sent, even when a younger mispredict had set the redirect-pending bit, and its flush clears the bit.

Traps are taken at commit, in program order, when the trapping instruction reaches the head. The block flushes, clears the redirect-pending bit and raises ``fe_trap_valid`` for one cycle. A trapping instruction does not retire, so it does not show on ``fe_retire_valid``. The causes and values are:

=================================== ======= ============================
Case                                Cause   Value
=================================== ======= ============================
``fetch_fault``                     1       PC of the instruction
``illegal``                         2       0
EBREAK                              3       PC of the instruction
ECALL                               11      0
Taken branch or jump to a PC that   0       The target
is not a multiple of 4
LSU fault on a load or a store      from    ``lsu_resp_data``
address                             LSU
=================================== ======= ============================

A taken branch or jump to a misaligned target is not treated as a mispredict. It sends no redirect, and it traps when it reaches the head. ``fetch_fault`` has priority over ``illegal``. The redirect, trap and retire outputs are registered. When a flush and a redirect fall in the same cycle, the flush wins: a redirect from a branch that the flush removes is never sent. A trap and a FENCE.I redirect are never sent in the same cycle.

``fe_retire_valid`` and ``fe_retire_pc`` report each retired instruction, including the mispredicted branch and the FENCE.I that flush after they retire. The front end may use them to train its predictor. They carry no request and have no ready.

Load-store unit (east)
----------------------

========================= ===== ======== ===============================================================
Port                      Dir   Bits     Meaning
========================= ===== ======== ===============================================================
``lsu_req_valid``         out   1        A request
``lsu_req_ready``         in    1        The LSU takes it
``lsu_req_kind``          out   [1:0]    0 load, 1 store address, 2 FENCE, 3 FENCE.I
``lsu_req_size``          out   [2:0]    funct3 of the load or store
``lsu_req_address``       out   [31:0]   Address, ``rs1`` plus the immediate. 0 for fences
``lsu_req_index``         out   [5:0]    Commit-buffer index of the instruction
``lsu_req_destination``   out   [5:0]    Physical destination of a load
``lsu_req_write``         out   1        The load writes a register
``lsu_sdata_valid``       out   1        Store data
``lsu_sdata_ready``       in    1        The LSU takes it
``lsu_sdata_data``        out   [31:0]   The store's ``rs2``, not shifted
``lsu_sdata_index``       out   [5:0]    Commit-buffer index of the store
``lsu_resp_valid``        in    1        A response
``lsu_resp_ready``        out   1        The block takes it
``lsu_resp_index``        in    [5:0]    Index of the request answered
``lsu_resp_destination``  in    [5:0]    Echo of ``lsu_req_destination``
``lsu_resp_write``        in    1        Echo of ``lsu_req_write``, 0 for store addresses and fences
``lsu_resp_data``         in    [31:0]   Load data, extended; the trap value when ``lsu_resp_fault``
``lsu_resp_fault``        in    1        The access faults
``lsu_resp_cause``        in    [3:0]    Trap cause when ``lsu_resp_fault``
``lsu_commit``            out   [1:0]    Stores released this cycle: 01 one, 11 two, oldest first
``lsu_flush``             out   1        Cancel every request accepted before
``lsu_drained``           in    1        Every released store is visible
========================= ===== ======== ===============================================================

Requests leave in program order of the bypass queue: loads, store addresses and fences are never reordered against each other. Store data leaves in the main queue's order, under the same commit-buffer index as its address. The LSU answers each load, store address and fence once, in any order. A store address is answered with its fault status, and a fence once the LSU has ordered it against every earlier access.

A store is done, and may retire, only when its address has been answered and its data has been taken by the LSU (``lsu_sdata_valid`` and ``lsu_sdata_ready``). Data waiting in the block's own request buffer does not count. A store whose address faults traps at the head without waiting for its data, and the LSU need not take that data. When a store retires, the block releases it on ``lsu_commit`` in the next cycle. The LSU writes released stores to memory in order.

``lsu_flush`` is high for one cycle after the back end flushes, and in every cycle in which the core is in reset. The back end flushes in the cycle after the instruction that causes it retires or traps, and nothing retires in that cycle. So ``lsu_flush`` is high in the cycle after ``fe_trap_valid``, after the FENCE.I's ``fe_redirect_valid``, or after the ``fe_retire_valid`` that reports the mispredicted branch, and ``lsu_commit`` is never high in a cycle with ``lsu_flush`` high. ``lsu_req_valid``, ``lsu_sdata_valid`` and ``mdu_req_valid`` are low in every cycle in which ``lsu_flush`` is high, so no request or store data is taken in that cycle. After a cycle of ``lsu_flush`` the LSU returns no response to any request that it accepted before, and discards every store that it holds and that has not been released. The block discards any response that it takes in the cycle in which it flushes or in the cycle with ``lsu_flush`` high.

``lsu_drained`` must be low from the cycle after a cycle with ``lsu_commit`` non-zero until the stores so released are visible. The block registers ``lsu_drained`` at entry, and a FENCE.I retires only on a registered 1 that was sampled in a cycle after the last cycle with ``lsu_commit`` non-zero. A stale 1, driven before the LSU could see the last release, is never used.

Multiply/divide unit (south)
----------------------------

========================= ===== ======== ===============================================================
Port                      Dir   Bits     Meaning
========================= ===== ======== ===============================================================
``mdu_req_valid``         out   1        A request
``mdu_req_ready``         in    1        The MDU takes it
``mdu_req_function``      out   [2:0]    funct3 of the M extension
``mdu_req_operand_a``     out   [31:0]   ``rs1``
``mdu_req_operand_b``     out   [31:0]   ``rs2``
``mdu_req_index``         out   [5:0]    Commit-buffer index
``mdu_req_destination``   out   [5:0]    Physical destination
``mdu_req_write``         out   1        The result is written to a register
``mdu_resp_valid``        in    1        A result
``mdu_resp_ready``        out   1        The block takes it
``mdu_resp_data``         in    [31:0]   Result
``mdu_resp_index``        in    [5:0]    Echo of ``mdu_req_index``
``mdu_resp_destination``  in    [5:0]    Echo of ``mdu_req_destination``
``mdu_resp_write``        in    1        Echo of ``mdu_req_write``
``mdu_flush``             out   1        Cancel every request accepted before
========================= ===== ======== ===============================================================

The MDU answers every request once, in any order, and never faults. ``mdu_flush`` behaves as ``lsu_flush``.

Write port 3
~~~~~~~~~~~~

Load data and MDU results share the register file's third write port and the third bypass source. When both hold a result that writes a register in the same cycle, the one that lost the previous such contention goes first, and the other waits in its skid buffer, so neither can starve the other. A response that writes no register (a store address, a fence, or ``write`` 0) does not use the port.

AXI4-Lite (west)
----------------

The slave has a 12-bit address and 32-bit data, on ``axi_clk``. The protection signals are not used and are not ports.

=============== ==== ====== =============== =============== ==== ====== ============
Port            Dir  Bits   Meaning         Port            Dir  Bits   Meaning
=============== ==== ====== =============== =============== ==== ====== ============
``axi_awvalid`` in   1      Write address   ``axi_arvalid`` in   1      Read address
``axi_awready`` out  1                      ``axi_arready`` out  1
``axi_awaddr``  in   [11:0]                 ``axi_araddr``  in   [11:0]
``axi_wvalid``  in   1      Write data      ``axi_rvalid``  out  1      Read data
``axi_wready``  out  1                      ``axi_rready``  in   1
``axi_wdata``   in   [31:0]                 ``axi_rdata``   out  [31:0]
``axi_wstrb``   in   [3:0]                  ``axi_rresp``   out  [1:0]
``axi_bvalid``  out  1      Write response
``axi_bready``  in   1
``axi_bresp``   out  [1:0]
=============== ==== ====== =============== =============== ==== ====== ============

A write needs both its address and its data. The slave takes them in either order and answers each write once, in order. Reads are answered in order. The AW, W and AR channels each enter a two-entry buffer. A write is performed when its address and its data are both at the heads of their buffers and the B channel is free, which with an idle slave is one AXI cycle after the later of the two handshakes. A read is performed likewise when the R channel is free. So at most one performed write waits for B and one performed read for R, while each inbound buffer can still hold two more. A write and a read performed at the same AXI edge see the registers as they were before it.

Registers are word-wide, and addresses are taken with bits [1:0] ignored. Every higher address bit is decoded, so no register has an alias. Any other address reads 0 and answers SLVERR (2), and a write to it is dropped and answers SLVERR. Every access to a register answers OKAY (0), and a write to a read-only register is dropped. CONTROL and COMMAND hold their bits in byte 0, so a write to either acts only when ``axi_wstrb[0]`` is set. The counters ignore the strobes.

Registers
~~~~~~~~~

================= =========== ====== ======= ============================================================
Address           Name        Access Reset   Meaning
================= =========== ====== ======= ============================================================
0x000             ID          RO     see     0x5754_0100, the block's identifier and revision
0x004             CONTROL     RW     0x7     Bit 0 steering enable, bit 1 training enable, bit 2 counting enable. Bits 31:3 read 0
0x008             COMMAND     WO     0       Bit 0: start a slice-table clearing sweep. Bit 1: clear all counters. Reads 0
0x00C             STATUS      RO     --      Bit 0: a clearing sweep is running. Bit 1: the core is in reset
0x100 + 8n        COUNTn_LOW  RW     0       Bits 31:0 of counter n. A write clears the whole counter
0x104 + 8n        COUNTn_HIGH RO     0       Bits 47:32 of counter n, from the snapshot taken by the last read of a low word
================= =========== ====== ======= ============================================================

With steering disabled every marked instruction goes to the main queue (loads, stores and fences still go to the bypass queue). With training disabled no training write is made. A CONTROL write acts from the core cycle that starts at the AXI edge at which it is performed, as a counter clear does.

The eight 48-bit event counters count core cycles, each while counting is enabled and the core is not in reset:

=== ====================== ========================================================================
n   Event                  Counted per core cycle
=== ====================== ========================================================================
0   ``cycles``             1
1   ``retired``            instructions shown on ``fe_retire_valid``, 0 to 2
2   ``bypass_dispatched``  instructions written to the bypass queue in the core cycle before, 0 to 2
3   ``training_written``   training writes made to the slice table in the core cycle before, 0 to 2
4   ``training_dropped``   training writes dropped because their bank was taken, in the core cycle before, 0 to 2
5   ``mispredicts``        1 in a cycle with ``fe_redirect_valid`` high and ``fe_redirect_sync`` low
6   ``traps``              1 in a cycle with ``fe_trap_valid`` high
7   ``dispatch_stalls``    cycles in which the front end offered a pair and ``fe_ready`` was low
=== ====================== ========================================================================

Each event of the table is registered once before it is counted, so a count shows its event one core cycle late, and a retirement first shows in ``retired`` two cycles after it retires. ``bypass_dispatched``, ``training_written`` and ``training_dropped`` are registered once more at their source, as the table gives them, so they show their event two core cycles late. Each counter is kept as two 24-bit halves with a registered carry between them, and a read adds a carry that is still pending, so every read returns the exact count.

A 48-bit value is read consistently by reading the low word first and then the high word of the same counter. The read of a low word copies bits 47:32 of that counter into a single snapshot register in the same cycle in which bits 31:0 are taken, and every high-word read returns the snapshot. A read of another counter's low word in between replaces the snapshot. A core reset and an AXI reset clear the snapshot.

A counter clear, by a write to a low word or by COMMAND bit 1, acts in the core cycle that starts at the AXI edge at which the write is performed. It zeroes the counter and its registered event, so the events of that core cycle and of the one before it, as the table gives them, are not counted. Counting restarts with the events of the next core cycle. For example, a clear of ``retired`` performed at the AXI edge that starts core cycle 100 drops the instructions reported on ``fe_retire_valid`` in cycles 99 and 100. A read performed at that same edge still returns the old count, and one performed at the next AXI edge returns 0.

A clearing sweep starts two core cycles after the AXI edge at which its COMMAND write is performed, because the request is registered on the core clock. So a STATUS read performed at the next AXI edge does not yet show the new sweep in bit 0. A core reset holds the sweep at its first row, so bit 0 also reads 1 from the second cycle of a core reset on.

Latency
-------

These are the pipeline's fixed delays, with no stall and every buffer empty. The testbench measures issue latency from them, because issue itself is not visible at the ports.

=============================================================================== ===============
From, to                                                                        Cycles
=============================================================================== ===============
Pair taken at the port (D0, ``fe_valid[0]`` and ``fe_ready`` high) to issue (I) 3
Issue of a load, store address or fence to ``lsu_req``                          3
Issue of an MDU operation to ``mdu_req``                                        3
Issue of a store's data half to ``lsu_sdata``                                   3
Issue of an ALU operation to ``fe_retire_valid``                                4
Mispredicted branch issue to ``fe_redirect_valid``                              3
=============================================================================== ===============

For example, a load taken at the port in cycle 10 into an empty bypass queue with its base register ready issues in cycle 13 and shows on ``lsu_req_valid`` in cycle 16. An instruction waits longer only while an older queue head takes the slot it needs, while a result it reads is not yet ready, or while it or an older instruction waits in D2 for a queue entry, a commit-buffer entry or a free register that it takes.

Meeting requests
----------------

The table gives the outcome wherever two or more requests can meet on one address or resource.

=============================================================== =====================================================================================================================
Case                                                            Outcome
=============================================================== =====================================================================================================================
Two slice-table lookups in one bank                             Slot 0 reads the bank, and slot 1 reads as unmarked
A lookup and a training write in one bank, same PC              The write takes the bank and the lookup is reported as marked
A lookup and a training write in one bank, different PC         The lookup takes the bank and the write is dropped and counted
Two training writes in one bank                                 The older candidate writes, the younger is dropped and counted
More than two requests in one bank                              Given out in the order under Slice table in the specification. With both lookups and a write of slot 1's PC, the write takes the bank, slot 1 is reported as marked and slot 0 reads as unmarked. With a lookup and two writes of which only the younger has the lookup's PC, the younger writes and the older is dropped and counted
The clearing sweep against lookups and training                 Lookups miss and training writes are dropped, but not counted, until the sweep ends. The front-end port still accepts
Load data against an MDU result on write port 3                 The one that lost the previous contention goes first, see write port 3
A response in a flush cycle                                     Discarded, see the LSU
A commit-buffer read of a word written in the same cycle        Never used: commit reads its head ahead of need from words written at least a cycle before
An AXI write and read of one register at the same edge          The read returns the value from before the write
An AXI access to a counter during a core reset                  Reads return 0, writes are dropped, both answer OKAY. A COMMAND counter clear is dropped too
A counter event in the core cycle of a clear or the one before  Not counted, since the clear also zeroes the registered event
A redirect and a flush in the same cycle                        The flush wins, and the redirect is not sent (a FENCE.I redirect is part of its own flush)
A store that retires with a younger instruction that flushes    Released on ``lsu_commit`` at least a cycle before ``lsu_flush``, so the store is kept. The two are never high in one cycle, see the LSU
=============================================================== =====================================================================================================================

A pair's training writes reach the banks two cycles after its own lookups, so they meet the lookups of the pair two behind it. A clearing sweep starts after a core reset ends and on a COMMAND write, and writes every row of every bank invalid in 64 core cycles. After a core reset it runs in the 64 core cycles that follow the last cycle of reset, and writes row 0 again in the first of them. A COMMAND write during a sweep restarts it.

An AXI access counts as during a core reset when the core's reset register is high in the core cycle that ends at the AXI edge at which the access is performed.
