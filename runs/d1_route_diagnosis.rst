D1: where detailed routing of the merger-mapped netlist stalls
==============================================================

P11's and P14's detailed routes stayed about twice as high as J3's from their sixth iteration
on, and P14's ninth and tenth iterations took 17 and 27 minutes with 1.8 and 1.3 threads busy
on average, the mark of a few workers that do not finish. D1 ran the route stage of commit
1b80998 (the same as d894c55's) on P14's global-route database, which is F2's byte for byte,
with two changes for diagnosis only (``runs/trials/d1_route.sh``): the database is written just
before detailed routing, and the router writes its violation report after every iteration. It
ran at 6 threads beside F2's route of the same database at 8 (route stage of main, 1b80998).

The two routes are the same: both had 105,329 violations after the first iteration and 72,322
after the second, so the router's result does not depend on the thread count here, and D1's
reports describe F2's route. D1 was stopped by hand after its sixth iteration (index 5), when
the reports had shown what they were for.

.. list-table::
   :header-rows: 1

   * - iteration (index)
     - violations
     - in the south-west mouth (x below 230 um, y 580 to 700 um)
     - in the north-west mouth (x below 240 um, y 1260 to 1400 um)
     - elsewhere
   * - 4
     - 9,085
     - 4,219
     - 273
     - 4,593
   * - 5
     - 5,941
     - 4,089
     - 250
     - 1,602

The reports of iterations 1 to 3 hold at most 10,000 markers of one type and are not counted
here; iteration 3's already had 3,978 in the south-west mouth. ``runs/d1_drc_sixth_iteration.png``
(``make drc-map`` on iteration 5's report) shows the mouth as the one dark spot beside the
top-left corner of the south-west queue SRAM. Outside the two mouths the route fell like J3's
(J3: 8,013 and 4,567 in all after the same iterations). F2's own counts after iterations 6 to 8
were 4,839, 4,277 and 3,981.

What is in the south-west mouth
-------------------------------

Read on D1's database before detailed routing:

- 97 port pins on the west edge between y 560 and 720 um, one every 1.65 um
  (``buf_frag_data[320]`` and on), with their input buffers, 48 hold delay cells, 39 antenna
  gates (buf_12) and 21 buf_16, 91 scan flops, 14 clock gates and 54 clkbuf_16 of the port
  clocks' leaves, all within 60 um of the edge.
- The crossbar's lane muxes: the a22oi and a221oi cells there feed ``u_xbar.g_link[k].u_lane
  .hold_a_word`` of all four links, and their data and select nets are split by the placement's
  buffers into nets of 8 to 12 pins over about 100 um.
- Cell area (taps left out, decap cells counted) fills the 25 um column at x 25 to 50 um to 91 to 102% from y 560 to
  720 um (F2's global-route database: 71 to 96%; F1's, RTL c9639ee: 84 to 100%); the route
  stage's antenna gates and slew buffers raise the next column from 28 to 48% to 41 to 68%.
- The mouth carries the west band's north-south wires into the channel.

The stalled markers are met1 and met2 shorts (1,869 and 1,362 of the 4,089) between these
buffered nets, in the same bins from iteration 3 to 5.

Consequence: D2, padding in the mouths
--------------------------------------

Lowering the global router's room in the mouths overflowed (G2, in ``g1_channel_adjustments.rst``),
since they are full at global route already. Commit 19bb239 therefore gave every cell in the
two mouths (x 10 to 260 um, y 540 to 740 um and 1260 to 1420 um; 3,044 cells) a site of padding
on each side at the route stage's legalizations; a trial of the legalization alone on F2's
global-route database moved them by up to 55.5 um (12,150 um in all). D2 ran the route stage of
19bb239 with make on F2's global-route database, 8 threads beside F2 (the route stage's setup
estimate after its repair: -0.023 ns, 5 endpoints; F2: 0.000 ns):

.. code-block:: text

   F2: 105329 72322 67368 21280 9085 5941 4839 4277 3981 3864 3596 2853   (violations after each iteration)
   D2: 105298 72874 67686 21156 9479 6481 5742                             (stopped by hand)

D2 stood above F2 from the fifth iteration on, so the padding did not clear the stall; it was
stopped after its seventh iteration and taken out again (commit 0e4bb9a). Its router wrote no
report per iteration, so where its violations lay is not known. F2's tenth to twelfth
iterations took 14, 19 and 31 minutes, with 1.1 to 1.4 threads busy on average: the mouth's
workers.

D3 ran the same route stage by hand (a variant of ``flow/route.tcl`` of 19bb239, see
``runs/trials/d3_route.sh``, with the mouths widened to x 10 to 300 um, y 500 to 780 and 1220 to 1460 um, 4,803 cells, and
two sites of padding on each side; 5 threads, below the others' priority) with a report after
every iteration:

.. list-table::
   :header-rows: 1

   * - after iteration (index) 4
     - violations
     - south-west mouth (x below 230 um, y 580 to 700 um)
     - north-west mouth
     - elsewhere (outside the widened mouths)
   * - D1 (no padding)
     - 9,085
     - 4,219
     - 273
     - 4,232
   * - D3 (two sites, widened)
     - 10,449
     - 5,348
     - 219
     - 4,458

More padding put more violations into the south-west mouth, not fewer. D3 was stopped after
that iteration. Padding in the route stage is not the remedy; the mouth's cells have to stay
out of it from placement on (trial P15).

F2's route until the machine's shutdown
---------------------------------------

F2's detailed route (route stage of 1b80998, 8 threads, F2's global route) went on beside the
trials; its mouth iterations ran on one thread:

.. code-block:: text

   violations: 105329 72322 67368 21280 9085 5941 4839 4277 3981 3864 3596 2853 1760 1682 1240 985
   minutes:    13 10 9 13 5 5 5 4 9 14 19 31 21 26 24 about 30

It reached 985 violations after the sixteenth iteration, about four hours after it began, and
was ended in the seventeenth by the shutdown of the machine. The machine was replaced and F2's
databases were lost with it, so no routed database of this netlist without the blockages exists.
