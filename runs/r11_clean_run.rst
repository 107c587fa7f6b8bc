R11: full run of main from a clean clone, stopped in detailed routing
======================================================================

R11 ran ``make final NUM_THREADS=8`` in a clean clone of main (commit 82dda1c, RTL c9639ee,
whose synthesized netlist is identical to R8's). It was stopped and restarted twice on the way,
each time with make reusing the stages whose inputs had not changed:

- after placement, to take the table's late clock (a54cd68), which trial U1 then rejected;
- after placement again, at 7322db1, which reverts it, so that the tree and global route of R11
  are those of main;
- after the route stage stopped with GRT-0183, at a803ebe (antenna repair at global route with
  diodes only).

It was stopped for good in the third iteration of detailed routing, at 05:45, because global
route after repair missed 12.5 ns by 0.516 ns and detailed routing was converging no faster than
R10's (below). Its cores went to trial L1.

Figures
-------

Timing at ss_100C_1v60 on the stage's own parasitics, hold at ff_n40C_1v95 with that corner
alone after the hold sessions.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at 12.5 ns
     - TNS
     - endpoints
     - other
   * - placement
     - -0.039
     - -0.449
     - 15
     - 559 endpoints fail at 12.0 ns, utilization 51.9%, 320 SRAM read registers moved to their pins
   * - tree
     - -0.145
     - -1.764
     - 34
     - core_clk skew 0.344 / 0.150 ns (ss / ff), 1,861 balance buffers
   * - global route, before repair
     - -0.940
     - -381.7
     - 893
     - 0 overflow, usage met1 40%, met2 31%, met3 34%, met4 10%
   * - global route, after repair and hold
     - -0.516
     - -73.5
     - 329
     - hold +0.090 ns at ff, +0.228 ns at ss
   * - detailed route
     - -
     - -
     - -
     - 188,450 violations after the first iteration, 127,100 after the second

300 of the 329 failing endpoints at global route are the merge loop's second cycle, from
``u_ingress.window_before`` to the table's end registers, as in R10, but 0.29 ns worse on this
placement. The rest are ``u_merger.newest_end`` into the page index (18) and the loop's first
cycle from ``u_ingress.page_ticks`` (11).

GRT-0183
--------

The route stage's antenna repair stopped in the incremental route after its first diodes:

.. code-block:: text

   [INFO GRT-0012] Found 2600 antenna violations.
   [INFO GRT-0302] Inserted 1502 jumpers for 1328 nets.
   [INFO GRT-0015] Inserted 8395 diodes.
   [ERROR GRT-0183] Net net45876: heap underflow during 3D maze routing.

net45876 is a scan-enable net from a buf_16 to about 130 SCE pins in the page index. The same
call on R10's database had passed. Three variants of the call were run on R11's global-route
database, 2 threads each:

.. list-table::
   :header-rows: 1

   * - repair_antennas options
     - result
     - nets left over the ratio
   * - -ratio_margin 30 -diode_only
     - passed in 115 s, 16,515 diodes
     - 101
   * - -ratio_margin 20
     - GRT-0183 on a clock leaf net of the crossbar
     - -
   * - -ratio_margin 40
     - passed in 219 s, 19,806 diodes and 2,385 jumpers
     - 104

The flow takes the first. The fault is OpenROAD's (heap underflow in 3D maze routing after
diode insertion), and upstream now recovers the edge instead of stopping.

Not checked
-----------

The SRAM read registers' move and buffers (place.tcl) reached global route for the first time
here. Whether they cleared the SRAM output capacitance misses of R7 was not measured, since no
extraction of R11 was made.
