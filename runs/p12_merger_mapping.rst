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

P12 tree and global route
-------------------------

P12 then ran ``make cts global-route`` (flow of b2c7a91). Figures at ss on each stage's
estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - P11 (665dc03, full script)
     - P12 (merger mapped apart)
   * - setup after the tree
     - -0.287 ns, 8 endpoints
     - met (0 endpoints)
   * - core_clk insertion delay and skew after the tree
     - 4.331 to 4.775 ns, 0.444 ns
     - 4.506 to 4.935 ns, 0.430 ns
   * - setup at global route, before repair
     - -0.917 ns, 322 endpoints
     - -0.828 ns, 448 endpoints
   * - skew step on core_clk
     - 73 delays, 0.453 to 0.534 ns
     - 1 delay, 0.442 to 0.411 ns
   * - setup after repair, both corners loaded
     - -0.564 ns, 70 endpoints, TNS -10.8 ns
     - -0.072 ns, 7 endpoints, TNS -0.224 ns
   * - setup at ss alone, after both hold sessions
     - -0.564 ns, 70 endpoints
     - -1.030 ns, 68 endpoints, TNS -22.3 ns
   * - hold at ss alone, at ff alone
     - +0.205 ns, +0.093 ns
     - +0.327 ns, +0.082 ns
   * - global-route stage time
     - 37 minutes
     - 33 minutes

Two faults of the global-route stage showed here.

- The fast corner's hold session, which loads ff alone and so sees no slow-corner setup, fixed
  466 hold endpoints and put a dlygate4sd3_1 on input port ``buf_frag_valid[9]``. At ss that cell
  takes 1.16 ns, ahead of a load that ends a 6 ns path into ``u_xbar.g_link[2].u_lane.remaining``,
  and 68 endpoints of the link lanes then missed 12.5 ns by up to 1.03 ns:

  .. code-block:: text

     5.000   9.717 ^ input external delay
     1.162  10.950 ^ hold51013/X (dlygate4sd3_1)
     0.814  15.137 v _097553_/X (or3_4)
            16.816 v u_xbar.g_link[2].u_lane.remaining[9]$_DFFE_PN0P_/D
            -1.030   slack (VIOLATED)

- On P11 the skew step raised core_clk's skew from 0.453 to 0.534 ns. Run again on P11's tree
  database with every leaf's change printed, it showed the cause: a delay buffer unloads its
  leaf's parent net, and the leaves that stay on that net then arrive 30 to 112 ps earlier
  (``clknet_leaf_638_core_clk_regs`` from 4.186 to 4.074 ns). With up to three rounds, each on a
  fresh estimate, the same database went from 0.453 ns to 0.534, 0.425 and 0.433 ns (73, 34 and
  2 delays, 193 s for the three rounds).

Not run: routing and sign-off of P12's netlist, and sign-off's equivalence check on it.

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
