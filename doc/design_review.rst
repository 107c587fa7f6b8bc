DRR design review
=================

The plan was reviewed twice by reading before the RTL, and again for each change of the merge
loop after the first full run. Each row gives the failing case that
the review worked through, its severity, the change that the specification or the plan took,
and the testbench run or flow step that covers it. Runs are named by their plusargs
(``+test=NAME``). Where a run has not yet passed, the Status section of the README lists it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Buffer 0 alone on link 0 sends two 4-word pages. The framer adds header word 1 and the CRC, so the second fragment leaves 7 cycles after its echo word, and each further fragment adds 2 cycles until the skids fill.
     - serious
     - The lane selection holds the buffer's ready low for one cycle after the echo word and one after the last payload word, and the framer fills those cycles. Every word takes exactly 5 cycles.
     - ``latency`` (every word's latency asserted), ``workload``
   * - R2
     - Slots 105 to 107 of buffer 3 issue, then a burst window over 100 to 109 for every buffer arrives. A horizon at 107 would skip slots 100 to 104.
     - serious
     - A fetched-slot map of 16 x 128 bits, aged by the newest end, replaces the horizon. Merging only saves entries.
     - ``merge``
   * - R3
     - Link 1 is held not-ready for 4,000 cycles. With one shared issue position, buffers on the other links wait behind the stalled entry until their pages are overwritten.
     - serious
     - An issue position per buffer. A full queue stalls only its own buffer, and an entry retires when every buffer of its mask has left it.
     - ``link_stall``
   * - R4
     - A divider reset by ``core_rst_n`` stops axi_clk during a core reset, so a status read never completes.
     - serious
     - The toggle and ``axi_phase`` are reset by the core-clock copy of ``axi_rst_n``.
     - ``resets`` (core reset with an AXI access in flight), four-state check of ``axi_phase``
   * - R5
     - A 131-slot window reads index entries 104 to 106 twice, and a slot that the buffer has overwritten returns newer data.
     - serious
     - Decode clamps a window to its newest 128 slots. The request carries slot bits 13:7, the buffer flags an overwritten page in the echo word, and a slot that has left the history is dropped and counted.
     - ``history``
   * - R6
     - PAGE_SHIFT changes from 4 to 8 in mid-traffic, or an AXI reset restores another value, and new slots compare below issued ones.
     - serious
     - PAGE_SHIFT and LINK_MAP are static while enabled (SLVERR). Enabling clears the table, positions and marks. Slots are compared by serial-number arithmetic.
     - ``axi``, ``resets``, ``wrap``
   * - R7
     - ``ts_rst_n`` falls just before a core edge while the read side pops, and a Gray pointer jumps from 0111 to 0000 under the other side's synchronizer.
     - serious
     - A Gray pointer is cleared only while both FIFO resets are asserted. One side's reset stops that side, and the read side empties the FIFO one Gray step at a time.
     - ``resets`` (each reset alone in each cycle of a transfer), ``crossing``, FIFO assertions
   * - R8
     - No sky130hd cell drives an SRAM address pin under 0.04 ns at ss, so repair stops (RSZ-0090).
     - serious
     - A run-time Liberty copy without the limit, a maximum transition in the SDC, and the pins listed for sign-off with that reason. The 60 um gaps carry both neighbours' side pins.
     - electrical check of the first full sign-off run
   * - R9
     - About 1,046 ts_clk flops against 9,400 on core_clk cannot make 16 chains within 10%.
     - moderate
     - Balance within each clock: 14 core chains within 10%, 2 ts chains no longer.
     - floorplan and scan check in CI
   * - R10
     - The 46% outline at 3:2 leaves about 4 um for a 2766 um macro row.
     - moderate
     - The outline is derived from the measured area, and the aspect ratio moves toward 1.6 and the bands narrow before any gap does.
     - floorplan script and check in CI

Second review
-------------

Every case below held for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With PAGE_SHIFT 11 a slot has 37 significant bits. At a newest end of 2^37 - 1, the window of slots 0 to 3 compares as 2^37 slots old under a 44-bit difference, and every later trigger is dropped.
     - serious
     - Slot sums and differences are taken modulo 2^(48 - PAGE_SHIFT), and the sign comes from the top significant bit.
     - ``wrap`` at PAGE_SHIFT 4 and 11
   * - S2
     - Buffer 0 finishes an entry (slots 10 to 20) in the cycle in which a window for slots 21 to 30 with the same mask merges into it. The buffer leaves, and slots 21 to 30 are never requested.
     - serious
     - A buffer sets the closed flag first, looks again in the next cycle, and leaves only if nothing was added.
     - ``merge`` (arrival swept over the finishing cycle)
   * - S3
     - The fetched mark is set when the request is queued, two cycles after the test. Two windows with masks 0x0001 and 0x0011 fetch slot 5 twice, and a late set can mark a slot that has just entered the history.
     - serious
     - The mark is set in the pick cycle. An ageing clear of the same mark in that cycle wins, and the picked slot is not requested.
     - ``merge``
   * - S4
     - A core reset after 40 of 100 payload words leaves the buffer offering word 41, which the router then takes as an echo word.
     - serious
     - The interface note makes it an integration rule that the buffers drop partial fragments and outstanding requests, and the link receivers drop partial frames, on a core reset.
     - ``resets`` (core reset in mid-fragment)
   * - S5
     - ``axi_rst_n`` clears the configuration asynchronously under running core logic, so two link arbiters can see different link maps in one cycle.
     - serious
     - The core logic reads core-clock copies of the configuration, cleared synchronously from the synchronized AXI reset. A started fragment keeps its lane until it ends.
     - ``resets`` (AXI reset alone in mid-traffic), crossing check
   * - S6
     - Buffer 0 has fetched slots 0 to 99 and gets a window for 0 to 100. Stepping through fetched slots one per cycle issues slot 100 after about 100 cycles.
     - serious
     - The next unfetched slot of the window is found from the 128-bit map in one cycle.
     - ``latency`` (overlapping windows)

Third review
------------

The frozen RTL and its first full run (R7) were reviewed against the specification and the
run's reports (cases T1 to T3). The merge loop's restructure then changed the architecture, so
the changed plan was reviewed by reading, with only the requirements and the plan, before its
RTL was written (cases M1 to M4). A small model of the loop, mapped to the ss library and sized,
served for M2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Eight back-to-back windows with eight different buffer masks and no overlap. The table keeps its tail place free, so it stores seven and stalls the FIFO on the eighth, below the 8 to 16 entries that the specification accepts.
     - serious
     - Head, tail and every issue position carry a lap bit. Every place holds a window, the table is full when head and tail differ only in the lap bit, and a buffer waiting at the tail tells it from a full table's head entry by that bit.
     - ``merge`` (eight back-to-back windows, fill, drain and refill)
   * - T2
     - In R7 every worst path is the merge loop: a window register, a 44-bit serial compare of 13 gates (6.2 ns), the oldest-hit pick and a four-level buffer tree into the data enables of 1,184 table flops, 11.44 ns of data and -1.74 ns at 12.5 ns after routing.
     - serious
     - The end + 1 registers go, the ingress registers s - 1, each compare is a tree of (less, equal) pairs, each entry's enable is its own hit with no older hit decoded from the head, and the tail place loads every taken window while only its valid flag and the tail pointer wait for the OR of the hits.
     - ``merge``; runs R8 and R10 (global route -0.224 ns against R7's -1.324 ns); detailed routing not yet run
   * - T3
     - core_clk skew in R7 is 1.65 ns at ss on extracted wires. The window registers are launched from a gated branch 0.5 ns late, the SRAM clock pins hang on the nearest leaf, and 135 clock pins are over 150 ps of slew at tt.
     - serious
     - The tree is rebuilt: one root at the south pin, each clock gate cloned to its own leaf at the centroid of its registers, the SRAM clock pins seated among their capture registers with a buffer each, the leaves balanced after the tree, the divider's gate on an early tap of its own, and a skew target of 0.5 ns at ss that the clock check enforces.
     - clock check after the tree (run C5) and on the final database, sign-off clock checks
   * - M1
     - A buffer outside an entry's mask stays on it while its queue is full, the entry retires, and seven later windows bring the tail round to the buffer's place with the other lap bit, which reads as a full table's head entry.
     - serious
     - Not reachable in the RTL: a position moves past an entry whose mask leaves its buffer out at the next edge, whatever the queue, and an entry retires only after every buffer of its mask has left it. The order head <= position <= tail is asserted in the issue groups in every cycle.
     - every bench run (assertion ``position_in_table``)
   * - M2
     - The plan's budget of 7.7 ns for the loop leaves out OCV and underestimates the compare and the enables. A sized model gives 8.9 ns of cells and 0.45 ns of OCV, which leaves about 2 ns for skew and wire, not 4.
     - moderate
     - The budget in the plan is taken from the sized model with OCV (9.7 ns). The loop needs the tree's skew near 0.5 ns.
     - placement and routing of the next full run
   * - M3
     - The window register's side of the SRAM row is not stated. If it stays north and the table sits south, about 600 um of wire lands inside the loop.
     - serious
     - Seeding the window and table registers together south of the row (run P8) gained 10 ps in the loop and cost 0.36 ns on the decode path, so the timing-driven placer keeps the window registers beside the decode and the table below the gap.
     - run P8
   * - M4
     - The OR of the hits also reaches the tail pointer, and the tail place's closed and leave flags would wait for it too if they were cleared on append.
     - minor
     - The plan names the tail pointer, and the flags are cleared while a place is empty, never on append. No window is taken in the cycle of a table clear.
     - ``merge`` (fill, drain and refill), ``resets``

Fourth review
-------------

Setup at the last routed database still missed 12.5 ns in the merge loop's second cycle, which
ends at the table's end registers through a buffer tree to 44 data enables. The change that
writes a merging entry's end one cycle after its hit, with an extend flag per entry and one
shared end register, was reviewed by reading, with only the requirements and the changed plan,
before its RTL was written (cases W1 to W3). Nine further cases held: back-to-back merges into
one entry, a window that hits only the new end, a merge before retirement or a close, a full
table whose head retires, a clear after a merge, a stall after a merge, reset, scan shift and
the issue groups' view of the end.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The table is full, its head entry (buffer 4, slots 10 to 20) is the oldest hit of a waiting window (21 to 30), and no window is taken. An extend flag set without the take shows end 30 to the issue groups, buffer 4 issues 21 to 30 from the head entry, and the window, taken later, is appended and issues them again.
     - serious
     - The flag is set only for a taken window: take, oldest hit and an end earlier than e.
     - equivalence of the merger with the end written at the hit (``make equivalence-merge_end_flag``), ``merge``
   * - W2
     - Each flag drives 44 output selects, 44 end enables and 2 compare selects, and each shared bit drives 8 selects, 8 end inputs and 2 compares. The issue groups' path from the table's end gains the buffering and the select, and the plan gave it no budget.
     - minor
     - Each flag is kept twice, one copy for the compare selects only. The plan budgets the output select at about 1.45 ns ahead of the issue groups.
     - placement of the next full run
   * - W3
     - The clock-tree section still gave the old loop budget (7.7 ns, about 4 ns left, 1.5 ns of margin).
     - minor
     - The section gives 8.2 ns, 3.4 ns left and 1.2 ns of margin at 0.5 ns of skew.
     - none needed
