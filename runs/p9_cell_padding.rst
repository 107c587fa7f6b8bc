P9: cell padding in global placement
====================================

P9 tested whether spreading the channel's cells opens detailed routing (R12). Two clean clones
of main at commit e23a0e1 ran ``make global-route NUM_THREADS=7`` side by side, each with one
change to place.tcl: ``global_placement`` took ``-pad_left 1 -pad_right 1`` (P9a) or
``-pad_left 2 -pad_right 2`` (P9b), with the density of 0.5 kept. P9a's global-route database
then ran one detailed-routing iteration without antenna repair (7 threads, 12 min), as trial D1
did on R10's database. Timing is at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (no padding)
     - P9a (1 site)
     - P9b (2 sites)
   * - placement WNS / endpoints at 12.5 ns
     - -0.039 / 15
     - -0.010 / 27
     - -0.006 / 2
   * - tree WNS / endpoints
     - -0.145 / 34
     - -0.299 / 54
     - -0.493 / 145
   * - global route wire length
     - 8.80 m
     - 9.14 m
     - 10.04 m
   * - global route overflow
     - 0
     - 0
     - 147, stopped with GRT-0116
   * - global route after repair and hold
     - -0.516 / 329
     - -0.546 / 297
     - -
   * - met1 demand at global route
     - 40%
     - 43%
     - 48%
   * - first detailed-routing iteration, no diodes
     - 108,025 (D1, on R10)
     - 99,842
     - -

Two sites of padding spread the cells over the bands (the placement density map is even), but
the longer wires overflow at the SRAM gaps. One site kept the router's overflow at zero and cut
the first iteration's violations by 8% only, with the same share in the channel (79% of the
mapped markers against 82%). The met1 shorts fell from 61,202 to 56,256. Pin access is
therefore not the main cause: the channel carries more wire on met1 and met2 than the router can
place, whatever the cells' spacing.

place.tcl is unchanged. The demand itself has to come down or move up, and the candidates that
R12's figures point to are the 1,660 to 1,861 clkbuf_2 stages that the leaf balance adds, each
with its own leaf wiring in the channel, the 15,000 diodes of the antenna repair, and the
global router's layer assignment, which leaves met4 at 10%. Clock nets appear in only 11% of
the first iteration's mapped markers (R12), so the balance stages alone will not explain it.
None of these was tried.
