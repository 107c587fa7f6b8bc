M1 to M5: routing the post-route repair, and core_clk's skew on extracted wires
===============================================================================

All five trials read J3's antennas database (RTL c9639ee, route stage of b385d20, the base of
sign-off run S1), at 8 threads unless stated. Before them the repair stage routed its changes
with every other net held as fixed special wiring, which either stopped (DRT-0206, DRT-0218) or
converged slowly (J5: 58,274 violations after the first iteration, 2,899 after the eleventh).

M1: a plain detailed route on a routed database
-----------------------------------------------

Every 400th signal net (0.25%) lost its wires, and ``detailed_route`` ran with no net held.
The router kept the routed nets: its first iteration was 70% done after 41 s with 357
violations. It then stopped with ``DRT-1231 Pin u_pacer.g_buffer[4].u_bucket.threshold[10]$_DFF_PN0_/RESET_B
does not have access point``, on a reset net that the probe had not touched.

M2: the repair with the incremental global route during the repairs
-------------------------------------------------------------------

``global_route -start_incremental`` before the repairs and ``estimate_parasitics
-global_routing`` under the extraction stopped repair_design at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_089156_/Y' and net '_037167_' at grid (2004450, 1804350): found route to 1 pins, expected 2

The stored guides of some nets reach only part of their pins (the estimate also warned
``EST-0026 Missing route to pin`` on others). The second attempt went back to the placement
estimate under the extraction and started the incremental route only after the edits, with each
changed cell stepped one site aside and back so that the router marks its nets. repair_timing
reached +0.058 ns against its margin of 0.17 ns (11 endpoints left), 1,496 instances changed and
3,324 nets lost their wires. Detailed routing stopped three times with DRT-1231 on RESET_B pins
of three reset nets (the retry takes the named net's wires off each time), then ran: 48,699
violations after the first iteration, 32,097 after the second. It was stopped there for M4,
which carries the same repairs and the skew step.

M3: core_clk's registers on the flow's extraction
-------------------------------------------------

On J3's database with the flow's extraction at ss, 12,248 core_clk registers are clocked from
3.874 to 4.587 ns, 98% of them within 3.955 to 4.368 ns. The 41 latest are index SRAM 0's
port-0 capture registers and the ingress tick registers:

.. code-block:: text

   4.587 u_index.port0_capture[0][23]$_DFF_P_/CLK
   CHAIN u_index.port0_capture[0][23]$_DFF_P_/CLK: clock_balance_155648285(clkbuf_16,fo7) <- clkbuf_leaf_449_core_clk_regs(clkbuf_16,fo2) <- clkbuf_6_53__f_core_clk_regs(clkbuf_16,fo13) <- ...

Each such group sits behind a clkbuf_16 that the tree stage's balancing put between it and a
trunk net, one stage below the trunk's other loads. The earliest are pacer buffer 0's request
words behind their clock gate (3.874 ns). The new step (``flow/clock_skew.tcl``) bypasses such
isolating buffers where a leaf lies wholly above 99% of the registers by more than a tenth of
the window, and puts a clkbuf_2 ahead of every leaf that ends more than the window before the
latest remaining register. On the placement estimate for the new nets and the extraction for the
rest, a window of 0.45 ns gave 9 bypasses and 252 delays and 0.454 ns of skew; setup (-0.70 ns)
and hold (+0.30 ns) were unchanged at ss. The first attempt stopped with EST-0104 in
insert_buffer after the bypasses' odb edits, so the delays now go in first.

M4: the repair with the skew step
---------------------------------

The window is 0.46 ns: 9 bypasses and 212 delays, skew 0.713 to 0.471 ns on the estimate.
repair_design then resized 445 cells and added 175 buffers (658 slew and 6 capacitance pins),
repair_timing reached +0.141 ns on its estimate (3 endpoints inside its margin, 127 resized, 34 added,
7 removed, 130 pin swaps), and the antenna step made 209 buffers buf_16 and inserted 491
buf_12. 1,680 instances changed and 3,654 nets lost their wires. After the same three DRT-1231
retries, detailed routing stopped converging:

.. code-block:: text

   49250 32305 31455 28393 27530 27297 27211 27179 27156   (violations after each iteration)

The new and larger cells stand on wires of unchanged nets that were laid over the empty rows,
and the router did not move those wires. M4 was stopped after the ninth iteration.

M5: nets beside the changed cells routed again
----------------------------------------------

As M4, and every net whose wires pass within 1 um of a changed cell also loses its wires
(12,840 nets) and is routed within its stored guides.
After the same three DRT-1231 retries, detailed routing ran as below and was stopped after the
fifth iteration, at about 5 minutes an iteration:

.. code-block:: text

   185873 131587 126988 112196 195758   (violations after each iteration)

The first three iterations keep the routed nets fixed; once the router could rip them up, the
count rose. A fresh global and detailed route of the same placement (J3's route stage) had
104,153 violations after the first iteration and 8,013 after the fifth.

Consequence
-----------

The repair stage no longer routes only what it changed. The fast corner's session goes first
and leaves the nets that it changed without wires, and the slow corner's session, after its
repairs, takes the wires off every signal net and routes the block again from a fresh global
route with jumpers (``reroute_all`` in ``flow/route_changes.tcl``), as the route stage does. The
ECO rounds keep the incremental route of the changed nets and their neighbours, since an ECO's
change is smaller (trial E4).

M6: the repair with a fresh route of the whole block
----------------------------------------------------

The repair stage of b2b34ff on J3's antennas database, 8 threads. The fast corner's session
found 2 hold endpoints within its margin at ff (worst +0.019 ns), resized 2 cells (hold +0.022
ns) and left their nets without wires. The slow corner's session made the same repairs as M4
(9 bypasses and 212 delays, skew 0.471 ns on the estimate; 445 resized and 175 buffers for slew
and capacitance; setup +0.141 ns on the estimate, 3 endpoints inside the 0.17 ns margin; 209 buf_16 and 491 buf_12 antenna
gates), then took the wires off all 91,830 signal nets. The fresh global route had no
overflow (8,962,941 um), found 362 antenna violations at a 10% margin and left 188 after 200
jumpers on 182 nets. Detailed routing, after the same three DRT-1231 retries, tracked J3's
route of the same placement:

.. code-block:: text

   J3: 104153 70406 66556 20348 8013 4567 3036 2574 1865 1309 523 179 88 59 26 26 2 2 2 2 1 1 0
   M6: 106025 73154 66697 20509 8580 5073 3100 2411 2047 1346 418 229 194 166 122 117 82 82 22 10 10 1 1 1 1 1 1 0

It reached 0 violations after 28 iterations (``detailed route: every net, 7617 s``; J3's took
5,394 s), and the slow session took 8,118 s in all. On the flow's extraction of the routed
result at ss, before and after the repair (J3's database, then M6's):

.. list-table::
   :header-rows: 1

   * - figure
     - before (J3)
     - after (M6)
   * - setup WNS, TNS, endpoints
     - -0.698 ns, -138.9 ns, 486
     - -0.537 ns, -94.1 ns, 341
   * - hold at ss
     - +0.316 ns
     - +0.226 ns
   * - pins over the slew limit, over the capacitance limit
     - 956, 6
     - 642, 2
   * - nets over an antenna ratio
     - 520
     - 432
   * - core_clk insertion delay and skew
     - 3.874 to 4.587 ns, 0.713 ns
     - 3.972 to 4.506 ns, 0.534 ns
   * - axi_clk skew
     - 0.493 ns
     - 0.530 ns
   * - DRC markers after detailed routing
     - 0
     - 0

Setup came out 0.68 ns worse than the repair's own estimate (+0.141 ns, with 3 endpoints inside
the 0.17 ns margin): the repairs were sized on J3's wires, and the fresh route lays other
wires. The skew step reached 0.534 ns where its estimate gave 0.471 ns, and it left axi_clk
alone, whose skew rose from 0.493 to 0.530 ns with the new wires. The project's clock check on
M6's final database fails on both (``make clock-check``, func at ss).

The project's scan shift check passed on M6's final database (16 of 16 chains), with the chain
list of J3's stage reports, since the repair stage does not restitch.

Sign-off of M6 (S2) and the loss of M6's databases
--------------------------------------------------

``signoff run signoff/drr.toml -j 8`` was started on M6's final database, in M6's clone of
b2b34ff. The machine was shut down before it ended, and the clone, its databases, its logs and
the layout picture of M6 were lost with it, so no report of S2 exists. Of the checks whose
result it had printed by then, design, size, structure, bench, equiv, crossings, grid,
placement, coverage, gatesim, parasitics, corners, power, macros, ir, mutants, constrained,
exceptions, sdc, routing and rtl had passed; antenna, electrical and clocks were open
(clocks 20 of 22 items) and slack failed on setup (41 of 42 items). drc, lvs and record had not
printed a result. The figures of M6 above are the flow's own reports, read before the loss; none
is sign-off's. The runs after the loss rebuild every stage from committed files in a clean
clone (run F1).
