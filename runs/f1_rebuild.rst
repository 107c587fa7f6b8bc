F1: the flow rebuilt from a clean clone, with the skew step at global route
============================================================================

The machine that held trial M6 and its sign-off S2 was replaced, so every stage was built again
from committed files. F1 ran ``make synth place cts`` at 8 threads in a clean clone of b45de0b,
and the later stages from c91c17e with 9319d8f's fix, whose stage inputs up to the tree are
those of b45de0b, so make kept the tree stage's output. The RTL is c9639ee.

Rebuild
-------

Synthesis, placement and the tree gave R11's figures exactly: 68,034 cells, setup at placement
-0.039 ns on 15 endpoints (559 at 12.0 ns), utilization 51.9%, and after the tree -0.145 ns on
34 endpoints with core_clk skew 0.344 ns at ss. The global route before its repairs gave R11's
-0.940 ns on 893 endpoints. Placement took 4,025 s, the tree 1,054 s and the global-route
stage 3,880 s, with other runs beside it.

Skew step at global route
-------------------------

The global-route stage now balances core_clk's and axi_clk's leaves on the global route's
estimate before its repairs and hold sessions (commit c91c17e). Its first run stopped in the
first insert_buffer:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

The detailed placer had not run in that session. One detailed_placement before pin access
builds its grid on the legal placement, and the global route after it was unchanged (9319d8f).

.. list-table::
   :header-rows: 1

   * - figure at ss, global route's estimate
     - before the step
     - after the step
     - after repair and the hold sessions
   * - core_clk insertion delay, skew
     - 3.957 to 4.459 ns, 0.502 ns
     - 4.003 to 4.433 ns, 0.430 ns
     - 4.003 to 4.508 ns, 0.505 ns
   * - axi_clk skew
     - 0.475 ns
     - 0.428 ns
     - 0.428 ns
   * - setup WNS, TNS, endpoints
     - -0.940 ns, -381.7 ns, 893
     - -1.024 ns, -365.4 ns, 881
     - -0.429 ns, -81.4 ns, 418
   * - hold, each corner alone
     - -
     - -
     - +0.036 ns at ss, +0.064 ns at ff

The step bypassed 9 balancing buffers and delayed 53 leaves of core_clk, and delayed 24 leaves
of axi_clk. R11's global route ended at -0.516 ns on 329 endpoints after the same repairs. The
repairs and the legalization after them moved the latest core_clk registers back out by
0.075 ns. The skew on this estimate is not the extracted one: on J3's route of R11's global
route the estimate gave 0.50 ns and the flow's extraction 0.713 ns.

Route stage
-----------

Two rounds of antenna gates (786 and 280 buffers made buf_16, 1,098 and 354 buf_12 inserted)
took setup to -0.546 ns on the estimate. The slew repair after them, new in c91c17e, found 522
slew and 6 capacitance violations, resized 305 cells and added 176 buffers, and left setup at
-0.645 ns on 538 endpoints, with core_clk's skew at 0.528 ns. Jumpers went on 216 nets.

Detailed routing tracked J3's route of R11's global route, more slowly, with two 8-thread runs
and CI beside it. Violations after each iteration:

.. code-block:: text

   J3: 104153 70406 66556 20348 8013 4567 3036 2574 1865 1309 ...  0 after 23
   F1: 104849 71660 66847 21143 9450 5295 3336 2568 2292 1692

F1 was stopped by hand in its eleventh iteration, about 2.5 hours into the route stage, so that
the work could land. It has no routed database, no extracted timing and no antenna or DRC
figure, and the antennas and post-route repair stages were not run. Whether the skew step at
global route holds core_clk's extracted skew under 0.50 ns is therefore still open.
