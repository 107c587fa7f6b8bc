P12: the merger mapped apart, and P13: where global placement spends its time
=============================================================================

P12: the merger mapped from its balanced structure
--------------------------------------------------

In P11 (RTL 665dc03, synthesis against 9.0 ns) the merge loop met 12.5 ns at placement by
0.124 ns and missed the plan's 12.0 ns by 0.376 ns. Its compares are written as trees of
(less, equal) pairs, but ABC's script rewrites them into chains. Trials at a synthesis target of
6.0 and 7.0 ns gave exactly the netlist of 9.0 ns (69,947 cells, 669,758.6 um2, worst slack
+1.488 ns), so the target is not what keeps the chains: the script's rewriting recovers area on
every path shorter than the design's longest. On the merger synthesized alone, ABC put its
longest path at 8.07 ns with the script and at 6.63 ns with a structural hash, a balance and a
plain mapping (``strash; balance; map``), which keep the tree.

``flow/synth.tcl`` now elaborates the merger on its own, joins it to the top as a module, maps it
with the balanced script and the rest with the full script, and then flattens. The register
names are unchanged, and the netlist of the committed script is identical to P12's (``cmp`` of
``synth.v``). P12 ran ``make synth place`` at 8 threads in a clone of b2c7a91 with that change.

.. code-block:: text

   P11   8.484  u_merger.g_entry[0].extend_compare$_DFF_P_/D   (synthesis, ideal clocks, no wires)
   P12   7.497  u_merger.g_entry[0].extend_compare$_DFF_P_/D

   P12 at placement, 12.0 ns, ss, ideal clocks
     0.684  0.684 ^ u_merger.below_top[31]$_DFF_PN1_/Q (sdfstp_1)
     1.325  8.814 v _109501_/X (or4_4)
     0.278 10.092 v place27396/X (buf_2)
            10.092 v u_merger.g_entry[5].extend_compare$_DFF_P_/D (sdfxtp_1)
             1.067   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure, ss, ideal clocks
     - P11 (full script)
     - P12 (merger mapped apart)
   * - cells, cell area in synthesis
     - 69,947, 669,758.6 um2
     - 72,202, 673,873.8 um2
   * - merger synthesized alone (``make synth-units``)
     - 7,766 cells
     - 9,971 cells
   * - worst slack at synthesis, 12.5 ns
     - +1.488 ns
     - -6.827 ns (see below)
   * - placement: WNS, TNS, endpoints at 12.5 ns
     - -0.061 ns, -0.430 ns, 13
     - 0.000 ns, 0, 0
   * - placement: WNS, TNS, endpoints at 12.0 ns
     - -0.561 ns, -49.9 ns, 184
     - -0.495 ns, -24.1 ns, 138
   * - merge loop at placement, 12.0 ns
     - -0.376 ns
     - +1.067 ns
   * - utilization, placement stage time
     - 52.0%, 4,264 s
     - 52.0%, 3,459 s

The plan's target for the loop, 12.0 ns at placement with ideal clocks, is met with 1.07 ns to
spare. The worst endpoints at 12.0 ns are now the pacer's grants (-0.49 ns), the issue groups'
dropped counters (-0.45 ns) and the ingress window registers (-0.43 ns, the loop's first
cycle), none of them in the merger.

The balanced mapping leaves a few enables of the merger unbuffered, the worst a nor4_1 on 61
loads at 13 ns of slew in the synthesis timing report, which therefore reads -6.827 ns at
12.5 ns. The placement's repair_design buffers them (no such path at placement). The change
costs 2,255 cells (72,202 against the locked ceiling of 74,000) and 0.6% of cell area.

Not run: the tree, routing and sign-off of P12's netlist (its tree and global route were
started after this record), and sign-off's equivalence check on the new netlist.

P13: global placement time
--------------------------

CI spends most of its time in global placement, and the full placement stage takes about an
hour. P13 ran ``make global-place`` at 4 threads on b2c7a91 with every line of the log
timestamped, once as committed (P13a) and once without ``-routability_driven`` (P13b, stopped
in its second timing-driven iteration once P13a had shown the split).

.. list-table::
   :header-rows: 1

   * - step of P13a
     - minutes
   * - pre-placement buffering, initial placement and Nesterov iterations to overflow 0.63
     - 1.4
   * - timing-driven iteration 1: repair_design (3,642 buffers, 4,352 resized)
     - 3.8
   * - timing-driven iteration 1: no output
     - 5.5
   * - timing-driven iteration 1: rebuffering of 65,627 pins
     - 15.3
   * - 15 routability iterations, each reverted
     - 4.0
   * - timing-driven iteration 2 (overflow 0.195): repair_design and rebuffering
     - 6.7
   * - rest of the placement, scan stitching
     - 0.6
   * - total
     - 37.3

The routability mode costs 4 minutes, and P13b reached the end of the first timing-driven
iteration at the same time as P13a (08:57). The first timing-driven iteration, at an overflow
of 0.63, takes two thirds of the time, and most of it in the resizer's rebuffering. Moving or
dropping that iteration would change the placement of every later stage, and was not tried.
