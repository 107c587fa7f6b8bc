F3: every stage from a clean clone, with the west mouths blocked at placement
==========================================================================

F3 ran ``make antennas`` at 8 threads in a clean clone of 644eb32 (RTL 665dc03, merger mapped
apart, soft blockages over the channel's two west mouths at placement), on a replaced machine
with an empty build folder: synthesis, floorplan, placement, the tree, the global-route stage,
the route stage and the antenna stage. It started at 19:25 and had its routed database at 21:53.

Figures
-------

Every figure up to the global route equals P15's, which ran the same placement by a trial
script on F2's floorplan database.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run time
   * - synthesis
     - 72,202 cells, cell area 673,874 um2 (equal to P12)
     - under 2 minutes with the floorplan
   * - placement
     - 12.5 ns at ss, ideal clocks: -0.054 ns, 1 endpoint; 12.0 ns: -0.554 ns, 111 endpoints,
       TNS -29.2 ns; utilization 51.8%
     - 2,029 s
   * - tree
     - setup met, hold +0.101 ns at ss; core_clk 4.197 to 4.639 ns at ss, skew 0.442 ns
     - 304 s
   * - global-route stage
     - after repair (both corners): -0.003 ns, 1 endpoint; ss alone after its hold session:
       setup met, hold +0.278 ns; ff alone: hold +0.075 ns; core_clk skew 0.450 ns, axi_clk
       0.419 ns at ss on the estimate
     - 1,174 s and two hold sessions of 54 s
   * - route stage, before detailed routing
     - the antenna gates' slew repair and setup repair: setup met at ss on the estimate
     - about 16 minutes
   * - detailed routing
     - 0 violations after 23 iterations, 6.83 m of wire; 452 antenna nets
     - 68 minutes (route stage 5,056 s in all)

Detailed routing, violations after each iteration, against F2's route of the same netlist
without the blockages (route stage of 1b80998 in both):

.. code-block:: text

   F3: 101411 70248 67910 20005 7095 3448 1903 1196 786 551 166 75 39 37 35 32 23 23 19 6 2 2 0
   F2: 105329 72322 67368 21280 9085 5941 4839 4277 3981 3864 3596 2853 1760 1682 1240 985 (ended)

F3's iterations took 10, 11, 10 and 12 minutes for the first four, 2 to 5 minutes up to the
twelfth and under a minute after it. F2's from the ninth on took 9 to 31 minutes each on about
one thread, in the south-west mouth (D1). Emptying the mouths at placement removed the stall.

Post-route repair
-----------------

``make repair`` then ran on F3's database in the same clone (commit 644eb32), from 21:54 to
23:29. The fast corner's session (190 s) fixed one hold endpoint and left 2 nets unrouted. The
slow corner's session, on the flow's extraction with the placement estimate for changed nets:

.. list-table::
   :header-rows: 1

   * - figure at ss (flow's extraction)
     - before the repairs
     - after the repairs and the fresh route
   * - setup
     - -0.353 ns, 56 endpoints, TNS -5.96 ns
     - -0.041 ns, 3 endpoints, TNS -0.085 ns
   * - hold
     - +0.239 ns
     - +0.285 ns
   * - core_clk
     - 3.969 to 4.666 ns, skew 0.697 ns
     - 4.085 to 4.671 ns, skew 0.586 ns
   * - pins over their slew limit; capacitance
     - 589; 0
     - 703; 1
   * - antenna nets
     - 452
     - 385

The skew step delayed 456 early leaves in one round (4.100 to 4.666 ns on its own estimate);
repair_design resized 180 instances and put in 94 buffers; repair_timing 9 buffers, 29 sizes
and 6 pin swaps; the antenna step made 189 buffers buf_16 and put in 380 buf_12; 1,337
instances changed in all, on 2,397 nets. The fresh route reached 0 violations after 22
iterations in 79 minutes:

.. code-block:: text

   103188 71780 69205 20918 7373 3244 2099 1387 1047 704 327 125 37 13 10 9 9 38 5 5 5 0

Its sign-off is S4.

Trial R2: the skew step in up to three rounds
---------------------------------------------

R2 ran ``make repair`` at 8 threads on a copy of F3's build folder in a clone of 644eb32 whose
``flow/repair.tcl`` took the skew step in up to three rounds (the rounds of c395ec6, without its
scan_en change). The later rounds bypass nothing. On the stage's own parasitics (extraction,
with the placement estimate for changed nets):

.. code-block:: text

   clock skew: core_clk before, 3.969 to 4.666 ns at ss_100C_1v60, skew 0.697 ns
   clock skew: core_clk after 0 bypasses and 456 delays, 4.100 to 4.666 ns at ss_100C_1v60, skew 0.566 ns
   clock skew: core_clk after 0 bypasses and 127 delays, 4.205 to 4.666 ns at ss_100C_1v60, skew 0.461 ns
   clock skew: core_clk after 0 bypasses and 0 delays, 4.205 to 4.666 ns at ss_100C_1v60, skew 0.461 ns

After the repairs (1,459 instances changed, on 2,518 nets) the fresh route reached 0
violations after 17 iterations, and the stage ended at 00:33 (6,080 s for the slow session,
beside other runs). ``make final`` and ``make clock-check`` followed:

.. list-table::
   :header-rows: 1

   * - figure at ss after the fresh route (flow's extraction)
     - F3 (one round)
     - R2 (three rounds)
   * - core_clk, clock check
     - 4.085 to 4.671 ns, skew 0.586 ns
     - 4.072 to 4.653 ns, skew 0.581 ns
   * - setup
     - -0.041 ns, 3 endpoints
     - -0.184 ns, 4 endpoints, TNS -0.366 ns
   * - hold
     - +0.285 ns
     - +0.272 ns
   * - pins over their slew limit; capacitance
     - 703; 1
     - 669; 2
   * - antenna nets
     - 385
     - 393

The two later rounds moved the earliest leaves from 4.100 to 4.205 ns on the stage's own
parasitics, but after the fresh route the earliest lay at 4.072 ns: the balance made on the
earlier wires did not stay. The likely cause, not yet measured, is that the fresh route lays
the tree's nets again. The rounds were taken out again (603092b); R2 was not signed off.
