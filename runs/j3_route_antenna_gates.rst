J3: route stage with antenna gates
==================================

J3 ran main's route stage of commit b385d20 on R11's global-route database (RTL c9639ee, main
a803ebe), 8 threads: two rounds of larger gates at the sinks that the router's estimate puts
over the antenna ratio (``flow/antenna_buffers.tcl``), each with legalization and a fresh
global route, then jumpers, decap and detailed routing. Trials J1 and J2 give the reasons.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - R13 (no diodes, no gates)
     - R14 (16,515 diodes, fresh global route)
     - J3
   * - cells added before detailed routing
     - 0
     - 16,515 diodes
     - 1,466 buf_12, 1,054 buffers made buf_16
   * - antenna nets, estimate before detailed routing
     - 1,509 (margin 0)
     - 101
     - 209 (margin 10)
   * - first iteration
     - 108,271
     - 104,749
     - 104,153
   * - fourth and fifth iterations
     - 19,865, 7,706
     - 22,243, 10,002
     - 20,348, 8,013
   * - end of detailed routing
     - 0 after 17 iterations, 4,455 s
     - 209 after 19, stopped
     - 0 after 23, 5,394 s
   * - antenna nets after detailed routing
     - 1,453
     - -
     - 520
   * - setup at ss, global-route parasitics
     - -0.516 ns, TNS -73.5
     - -
     - -0.481 ns, TNS -65.5

The tool's lines:

.. code-block:: text

   antenna sinks: 6373 diodes marked 1943 sinks on 1780 nets, and were removed
   antenna buffers: 772 buffers made buf_16, 1094 buf_12 inserted, 27 sinks left below 0.8 ns of setup slack, 49 on clock paths, 1 already buf_16
   antenna sinks: 1304 diodes marked 749 sinks on 657 nets, and were removed
   antenna buffers: 282 buffers made buf_16, 372 buf_12 inserted, 26 sinks left below 0.8 ns of setup slack, 49 on clock paths, 20 already buf_16
   [INFO GRT-0302] Inserted 205 jumpers for 193 nets.
   [INFO GRT-0012] Found 209 antenna violations.
   detailed route: every net, 5394 s
   route: 0 DRC markers, 520 antenna nets

Stage run time 6,050 s, peak memory 8.8 GB.

Reading
-------

Detailed routing converged as R13 did, in six more iterations, which were short (2 to 26
violations). The gates cost the router little, where R14's diodes had left hundreds of
violations around the pins for many iterations.

The estimate found 209 nets over the ratio with a 10% margin, and detailed routing left 520.
Of the 520, the median is 1.60 times the limit and the 90th percentile 3.8. 68 of the
reported pins are the new buf_12 gates and 21 pins are buf_16, where a larger gate is no longer
available, and those nets need a repeater along the wire. The rest go to the post-route repair,
which gives their gates larger ones in its own routing pass (commit 6706869).

K1 and T5: a second routing pass on a routed block
--------------------------------------------------

K1 ran the antenna stage of b385d20 on R13's routed database at 6 threads. Its first round gave
the gates of 1,453 nets larger ones (655 buffers made buf_16, 1,048 buf_12 added), routed the
15,679 changed and neighbouring nets with 75,751 held in 3,939 s to 0 violations, and left 462
nets over the ratio. The second round stopped before routing:

.. code-block:: text

   [WARNING DRT-0215] Pin _064240_/A not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net u_index.g_group\[2\].u_group.read_buffer\[0\]

T5 repeated it with 20 gates a round on R13, with and without a global route for the nets
without wires, and both failed the same way in the second round on about 330 nets, clock nets
among them. A script that held and released every net compared 2,000 nets' guides and found
them restored exactly. Holding also clears the pins' stored access points, and the nets that
failed are those that the first pass had held. The post-route stages therefore run pin_access
before each routing pass (6 minutes at 4 threads), and trial T7 tests that.

Not checked
-----------

- The route stage's own hold figures load both corners (-0.289 ns at ss, -0.792 ns at ff), which
  the flow knows to mislead for axi_clk; one-corner figures come from the repair stage.
- Why detailed routing leaves more than twice the estimate's nets was not examined.
