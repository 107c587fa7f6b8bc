X1: a routed piece of the block as a test vehicle for routing changes
=====================================================================

Routing a change on a routed database converged only as a full route on J3's and S1's
databases (M4, M5, E4). One explanation was read in the detailed router's source: a design
that has routed nets runs the first three iterations in an incremental rip-up mode, and from
the fourth on the schedule's rip-up-all steps apply unless some net is fixed, so that every net
could be routed again there. X1 tested that explanation, and the remedy it suggests (one fixed
net), on a piece small enough to route in minutes.

The piece: D1's database just before detailed routing (RTL 665dc03, merger mapped apart, route
stage of d894c55 on P14's global route), with every instance outside a 200 x 200 um window of
the channel (x 1400 to 1600 um, y 900 to 1100 um) removed, and every net that then has a port
or fewer than two pins removed with it. 2,500 instances and 1,633 nets remain; a fresh global
route and a detailed route at one thread took it to 0 violations in five iterations (758, 382,
316, 29, 0; 110 s).

The change: every fourth buf, inv, nand2, nor2, and2, or2, a21oi, o21ai, a22o and mux2 of
drive 1 or 2 became drive 4 (159 cells), with the other cells locked during legalization,
inside ``global_route -start_incremental`` and ``-end_incremental``; the 397 nets on their pins
lost their wires. Detailed routing then ran at one thread, once as it is and once with an
extra net holding a 2 um met2 wire of type FIXED in the die's corner.

.. list-table::
   :header-rows: 1

   * - figure
     - without a fixed net
     - with a fixed net
   * - violations after each iteration
     - 377, 136, 133, 0
     - 377, 136, 133, 0
   * - detailed route
     - 141 s
     - 147 s
   * - untouched nets whose wires changed (by shape, of 1,236)
     - 53
     - 53

Reading
-------

With this router build the fourth iteration does not route every net again: 4% of the nets
that the change did not touch got new wires, those beside the markers, and the fixed net changed
nothing. The explanation is wrong for this build and the remedy is not used. The piece routes a
change of this kind in four iterations, about as many as its own first route needed. Why the
whole block's routes of a change stall (M4, E4) is therefore still open; the next test is a
change of the same kind on a routed database of the whole block.

Scripts: ``runs/trials/x1_piece.tcl`` makes the piece and ``runs/trials/x1_change.tcl`` makes
the change and routes it (``X1_ANCHOR`` 0 or 1). The count of untouched nets with new wires
compares each net's wire shapes before and after; run before routing (``X1_SKIP=1``) it reads 0.
The database before detailed routing comes from trial D1 (``runs/trials/d1_route.sh``).
