P15: soft placement blockages over the channel's west mouths
============================================================

D1 found detailed routing stalled in the channel's south-west mouth, beside the top-left corner
of the south-west queue SRAM, and padding the mouth's cells in the route stage made it worse (D2,
D3; ``d1_route_diagnosis.rst``). P15 keeps global placement out of the two west mouths, so that
their room is left to the port cells at the edge and to the wires that pass.

P15 ran ``runs/trials/p15_place.sh`` in a clone of main at 0261015: two soft blockages,
x 40 to 260 um by y 560 to 720 um and by y 1270 to 1410 um, are created just before global
placement, and make ran placement, the tree and the global-route stage at 8 threads, from F2's
floorplan database (RTL 665dc03, merger mapped apart; the floorplan and synthesis stamps equal
F2's). A soft blockage keeps out global placement only; the legalizer and the resizer may still
put cells there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - F2 (no blockage)
     - P15
   * - placement: setup at 12.5 ns, ideal clocks
     - met, 0 endpoints
     - -0.054 ns, 1 endpoint
   * - placement: at 12.0 ns
     - -0.495 ns, 138 endpoints, TNS -24.1 ns
     - -0.554 ns, 111 endpoints, TNS -29.2 ns
   * - placement run time (8 threads)
     - 3,658 s, beside P14's detailed route (8 threads)
     - 1,798 s, beside F2's detailed route (one or two threads)
   * - tree: setup, hold at ss
     - met, +0.103 ns
     - met, +0.101 ns
   * - tree: core_clk at ss
     - 4.506 to 4.935 ns, skew 0.430 ns
     - 4.197 to 4.639 ns, skew 0.442 ns
   * - global route before its repairs (both corners loaded)
     - -0.828 ns, 448 endpoints, TNS -117.6 ns
     - -1.172 ns, 255 endpoints, TNS -76.7 ns
   * - global route after the stage, ss alone: setup; hold
     - -0.060 ns, 2 endpoints; +0.327 ns
     - met; +0.278 ns
   * - global route after the stage, ff alone: hold
     - +0.082 ns
     - +0.075 ns
   * - core_clk skew at ss, global route's estimate after the stage
     - 0.411 ns
     - 0.450 ns (axi_clk 0.419 ns)
   * - overflow; wire length
     - 0; 8.64 m
     - 0; 8.43 m
   * - global-route stage run time
     - 28 minutes
     - 23 minutes

Cell area (taps left out) in 25 um columns from the west edge after placement, in the rows of
the south-west mouth (y 560 to 720 um): F2 33 to 55% in x 25 to 50 um and 17 to 35% in
x 50 to 75 um; P15 23 to 54% and 0 to 52%, with the columns from x 50 to 225 um at 0 to 3% in
y 560 to 720 um, and the same in the north-west mouth (y 1280 to 1400 um). The two placers'
first timing-driven iterations made the same moves (4,158 and 4,260 cells resized, 3,467 and
3,444 buffers), so the shorter run time is most likely the lighter load on the machine, not the blockages.

The global-route stage first stopped with EST-0104 (inconsistent parasitics state) in the
resizer's first command after the skew step, which had bypassed one of axi_clk's balancing
buffers by odb edits (axi_clk's skew rose from 0.431 to 0.535 ns with it). Since 55baec8 that
step adds delays only, and the stage ran again on P15's tree database.

Detailed routing
----------------

P15's global-route database then went through the route stage of main (the same as F2's) with
a report after every iteration (``runs/trials/d1_route.sh``, 8 threads, beside F2's route):

.. list-table::
   :header-rows: 1

   * - iteration
     - F2 (no blockage), whole block
     - P15, whole block
     - D1 (F2's route), south-west mouth (x below 230 um, y 580 to 700 um)
     - P15, south-west mouth
     - D1, north-west mouth (x below 240 um, y 1260 to 1400 um)
     - P15, north-west mouth
   * - first
     - 105,329
     - 101,411
     - -
     - -
     - -
     - -
   * - second
     - 72,322
     - 70,248
     - -
     - -
     - -
     - -
   * - third
     - 67,368
     - 67,910
     - 1,598
     - 24
     - 342
     - 50

The mouths' counts are the markers of the router's report after the third iteration that lie in
each window. P15's route was ended after its third iteration by the shutdown of the machine,
which was then replaced, and its databases were lost with it; so were F2's (985 violations after
the sixteenth iteration, run F2). The blockages went into the placement stage (flow/place.tcl,
644eb32) on the strength of the third iteration, and run F3 rebuilds every stage with them from a
clean clone.
