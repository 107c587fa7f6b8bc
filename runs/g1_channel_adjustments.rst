G1 and G2: global-route adjustments raised in parts of the die, rejected
========================================================================

Detailed routing of the merger-mapped netlist stays about twice as high as J3's from its sixth
iteration on (P14), and most of what is left are shorts and spacing on met1 and met2, while the global
route fills met4 to 10% of its capacity. L1 had raised the adjustments on met1 to met3 over
the whole die and overflowed in the three 60 um gaps between the SRAMs. G1 raised them only in
the channel between the SRAM rows, away from the gaps and the SRAM edges, to see whether the
router then lifts the channel's long wires to met3 and met4.

Both runs read P14's global-route database (RTL 665dc03 with the merger mapped apart, flow
3447d8f, the same database as F2's), applied the flow's layer adjustments (0.2, 0.05, 0, 0),
routed globally from scratch with ``-congestion_iterations 50 -resistance_aware
-allow_congestion`` at one thread, and timed on the router's estimate with both corners loaded
(setup at ss is the figure to read; hold with both corners loaded is not sign-off's).

.. list-table::
   :header-rows: 1

   * - figure
     - base (flow's adjustments)
     - G1a (channel: met1 0.45, met2 0.35)
   * - region
     - -
     - x 203 to 2709 um, y 650 to 1295 um
   * - overflow after 50 extra iterations
     - 0
     - 193 (met1 40, met2 70, met3 69, met4 14)
   * - wire length
     - 8.69 m
     - 10.20 m
   * - usage of met1 / met2 / met3 / met4 capacity
     - 39.8 / 30.3 / 31.7 / 10.1%
     - 42.7 / 41.1 / 44.4 / 23.0%
   * - setup WNS at ss, estimate
     - -0.100 ns
     - -8.617 ns, 2,263 endpoints
   * - core_clk skew at ss, estimate
     - 0.412 ns
     - 2.176 ns
   * - router time
     - 328 s
     - 1,358 s

Reading
-------

met4's share doubled, but the channel then lacks room: the wire grew 17%, 193 edges stayed
over capacity, and the detours reached the clock nets and the merge loop. The channel's met1
and met2 are needed where they are; the router does not have spare upper-layer room to take
their wires. A second variant with the bands raised too (G1b) was stopped before its end, since
it constrains strictly more than G1a. Not a flow setting; the layer item stays open.

G2: the west mouths of the channel
----------------------------------

D1 then found the violations that detailed routing does not clear in the channel's south-west
mouth (``d1_route_diagnosis.rst``). G2 raised met1 to 0.5 and met2 to 0.4 only in the two west
mouths (x 10 to 240 um, y 560 to 720 um and y 1260 to 1400 um), on the same database and in the
same way. The router did not clear its overflow in 50 extra iterations (204 edges over, met2
117 and met4 68; the base needed 19), and the wire grew 6% (9.20 m). Its congestion report
also gave met1 and met2 about three times their capacity of the base run (2,623,687 and
2,963,503 against 862,347 and 1,071,652), so with region adjustments set the router no longer
applies the layer adjustments as before; that was not pursued. A variant that raised met3 too
(G2b) was stopped before its end. The mouths are full at global route already, so the route
stage spreads their cells instead (``flow/route.tcl``, west mouths; run D2).

Scripts: ``runs/trials/g1_region_adjustments.tcl`` for both trials.
