R12: detailed routing of R10's database, stopped unconverged
============================================================

R12 took R10's global-route database (R8's placement, RTL c9639ee, tree C5, global route and
hold by corner of flow 2ae6a72) and ran the route stage of commit db38d70 on it (6 threads), from
the same commands as the make rule. Its synthesized netlist is identical to main's, but its
placement predates the SRAM read-register move, so main does not rebuild this database.

Antenna repair at global route went as in R10 (2,682 nets over the ratio, 94 left after five
rounds, 15,284 diodes). Detailed routing then ran ten iterations in 2 h 56 min and was stopped,
because the count was falling by 6% an iteration and each took longer than the one before:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 166,242
     - 114,378
     - 106,210
     - 39,492
     - 22,146
     - 16,478
     - 13,845
     - 12,220
     - 10,581
     - 9,913
   * - minutes
     - 16
     - 15
     - 15
     - 20
     - 13
     - 11
     - 12
     - 14
     - 19
     - 25

R7, on the frozen RTL, had 103,355 after the first iteration, 9,412 after the fifth and
converged in 33. After R12's eighth iteration the rest were nearly all on met1 and met2:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0   1071      0    870      0    147      0      0
   Short                0   4923     12   4327      0    724      1    126
   Total wire length on LAYER met1 = 2500329 um.
   Total wire length on LAYER met2 = 2448555 um.
   Total wire length on LAYER met3 = 1882265 um.
   Total wire length on LAYER met4 = 368606 um.

Where the violations are
------------------------

A first iteration alone on the same database without the diodes (trial D1, 8 threads, 12 min)
gave 108,025 violations. Its report lists at most 10,000 markers of each type, so 29,904 were
mapped (``make drc-map``, ``r12_drc_first_iteration.png``):

.. code-block:: text

   drc_map: below row 1      257 markers (1%)
   drc_map: SRAM row 1      1499 markers (5%)
   drc_map: rows 1 to 2    24411 markers (82%)
   drc_map: SRAM row 2      1582 markers (5%)
   drc_map: above row 2     2155 markers (7%)

Four fifths lie in the channel between the two SRAM rows, spread over its whole length, with the
west band next. That is where R8's placement density map is highest, while the south band and
most of the north band hold almost no cells. Since R7, the channel has taken the rebuilt loop's
per-entry compares, 192 clock gate clones and 1,660 balance buffers of the tree, and 15,000
diodes, at a global-placement density of 0.5 with no cell padding.

Of D1's 29,904 mapped markers, 3,407 (11%) name a clock net among their sources, and 1,780 (6%)
a net of the leaf balance's delay stages, so the tree's wiring is not the bulk of the conflict.

Next
----

Trial P9 placed with cell padding in global placement. One site cut the first iteration's
violations from 108,025 to 99,842, and two sites overflowed the global route, so the padding was
not taken into the flow (``p9_cell_padding.rst``).
