DRR runs
========

``signoff.csv`` beside this file holds the main figures that sign-off's record check compares
with. It is written by ``signoff run signoff/drr.toml --record`` and was last written from R7's
database with the sources and constraints of commit 7d45b0b.

Every run that decided something, in order. Timing is setup at ss_100C_1v60 with 5% derates and
ideal clocks unless the stage says otherwise, hold at ff_n40C_1v95. A dash means the stage did
not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS at 12.5 ns
     - TNS
     - fails at 12.0 ns
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - P1
     - working tree between 1656001 and 892b685
     - placement
     - -3.735
     - -10006
     - 3754
     - +0.070
     - -
     - -
     - 65,725
     - ``p1_p2_page_index.rst``
   * - P2
     - 892b685
     - placement
     - -2.419
     - -4973
     - 3465
     - +0.071
     - -
     - -
     - 63,834
     - ``p1_p2_page_index.rst``
   * - S3
     - ea25079
     - synthesis
     - -0.672
     - -4.8
     - -
     - -
     - -
     - -
     - 73,074
     - ``s3_window_entries.rst``
   * - P4
     - d50fd93 (WINDOW_ENTRIES 8)
     - placement
     - -0.032
     - -0.032
     - 179
     - +0.073
     - -
     - -
     - 67,231
     - ``p4_retimed.rst``
   * - R5
     - d50fd93 (WINDOW_ENTRIES 8)
     - global route (detailed route stopped in its third iteration)
     - -4.449 (propagated clocks)
     - -263.8
     - -
     - -0.509 (ff)
     - 0
     - 70,258 after iteration 1
     - 67,231
     - ``r5_clock_tree_route.rst``
   * - R6
     - d50fd93 (WINDOW_ENTRIES 8)
     - full sign-off run (route stage rerun to completion, flow 2093cbc)
     - -4.575 (sign-off, extracted)
     - -307.6
     - -
     - -1.944 (shift, ss); +0.020 (func, ff)
     - 0
     - 0 (router and DRC deck)
     - 67,223
     - ``r6_tree_rebuilt.rst``
   * - R7
     - b5c0ece (WINDOW_ENTRIES 8), the frozen RTL
     - full sign-off run from ``make signoff`` (flow efcb95e to routing, 7d45b0b after)
     - -1.743 (sign-off, extracted)
     - -1549
     - 924 after placement
     - -0.704 (ss), -0.263 (ff)
     - 0
     - 0 (router and DRC deck)
     - 67,198
     - ``r7_release_run.rst``
   * - P8
     - b5c0ece (WINDOW_ENTRIES 8)
     - placement, merge-loop registers seeded (flow bb42e9b and a seed script, 4 threads)
     - -0.361
     - -5.1
     - 1105
     - +0.071
     - -
     - -
     - 67,198
     - ``p8_seeded_merger.rst``
   * - C1
     - b5c0ece (WINDOW_ENTRIES 8), R7's placement
     - clock tree (4 threads)
     - -0.202 (propagated clocks)
     - -4.45
     - -
     - -0.994 (ff, both corners loaded)
     - -
     - -
     - -
     - ``c1_clock_tree.rst``
   * - C2
     - b5c0ece (WINDOW_ENTRIES 8), R7's placement
     - clock tree (4 threads)
     - -0.176 (propagated clocks)
     - -8.54
     - -
     - -0.891 (ff, both corners loaded)
     - -
     - -
     - -
     - ``c1_clock_tree.rst``
   * - G8
     - b5c0ece (WINDOW_ENTRIES 8), R7's tree database
     - global route and hold repair by corner (flow 4e2c676)
     - -1.103 (global-route estimate)
     - -695.4
     - -
     - +0.093 (ff alone), +0.252 (ss alone)
     - 0
     - -
     - 67,198
     - ``g8_global_route.rst``
   * - E1
     - b5c0ece, ECO round 1 on R7's database (a trial, not the signed-off base)
     - round 1 edits and legalization; detailed routing stopped by hand
     - -2.243 at 12.0 ns before the round (sign-off extraction); -2.202 after the edits (estimated)
     - -2595 before, -2273 after (estimated)
     - 2,442 before
     - -0.704 (ss), -0.263 (ff) before; 0 at ss after the edits (estimated)
     - -
     - -
     - 1,467 instances touched of 2,080 allowed
     - ``eco_rounds.rst``
   * - C3
     - a7ac3f1 (WINDOW_ENTRIES 8), R8's placement
     - clock tree (4 threads)
     - -0.234 (propagated clocks)
     - -14.43
     - -
     - -1.070 (ff, both corners loaded)
     - -
     - -
     - -
     - ``c3_leaf_balance.rst``
   * - C4
     - a7ac3f1 (WINDOW_ENTRIES 8), R8's placement
     - clock tree (4 threads)
     - -0.499 (propagated clocks)
     - -1.80
     - -
     - -1.101 (ff, both corners loaded)
     - -
     - -
     - -
     - ``c3_leaf_balance.rst``
   * - R8
     - c9639ee (merge loop restructured, every table place usable)
     - global route with hold by corner (placement a7ac3f1, tree C2, route stage 3ed0532)
     - -0.622 (global route, propagated)
     - -121.6
     - 570 after placement
     - +0.096 (ff alone), +0.287 (ss alone)
     - 0
     - -
     - 68,034
     - ``r8_loop_restructured.rst``
   * - S9
     - 7780a51 with the compare mapped alone (not kept)
     - placement (4 threads)
     - -0.938
     - -286.0
     - 619
     - +0.070
     - -
     - -
     - 68,934
     - ``r8_loop_restructured.rst``
   * - C5
     - a7ac3f1 (WINDOW_ENTRIES 8), R8's placement
     - clock tree (4 threads)
     - -0.499 (propagated clocks)
     - -0.50
     - -
     - -0.350 (ff, both corners loaded)
     - -
     - -
     - -
     - ``c5_divider_tap.rst``
   * - R10
     - c9639ee (R8's placement)
     - global route with hold by corner, tree C5 (flow 2ae6a72); detailed route stopped in its fifth iteration (39,492 violations)
     - -0.224 (global route, propagated)
     - -7.4
     - 1076 at global route
     - +0.098 (ff alone), +0.292 (ss alone)
     - 0
     - -
     - 68,034
     - ``r10_tree_c5_global_route.rst``
   * - E2
     - b5c0ece, ECO trials on R7's database with held nets (not the signed-off base)
     - 22 hold buffers routed to the end; round 1 stopped in its second routing iteration
     - -2.243 at 12.0 ns before (sign-off extraction); -2.222 after 22 hold buffers (estimated)
     - -2595 before, -2570 after (estimated)
     - 2,442 before
     - 0 at ss after the edits (estimated)
     - -
     - 0 router violations (22 buffers); 81,499 after round 1's first iteration
     - 22 and 1,467 instances touched
     - ``e2_eco_routing.rst``
   * - U1
     - c9639ee (R8's placement), flow a54cd68
     - clock tree with the table's registers 0.29 ns late, global route with hold by corner
     - -0.311 (global route, propagated); 563 endpoints after the hold sessions
     - -33.7
     - -
     - +0.098 (ff alone)
     - 0
     - -
     - 68,034
     - ``u1_table_late_clock.rst``
   * - R11
     - c9639ee, main 82dda1c to a803ebe from a clean clone
     - detailed route stopped in its third iteration (127,100 violations)
     - -0.516 (global route, propagated)
     - -73.5
     - 559 at placement
     - +0.090 (ff alone), +0.228 (ss alone)
     - 0
     - -
     - 68,034
     - ``r11_clean_run.rst``
   * - R12
     - c9639ee, R10's global-route database, route stage of db38d70
     - detailed route stopped in its tenth iteration (9,913 violations)
     - -0.224 (R10's global route)
     - -7.4
     - -
     - -
     - 0
     - 9,913 (not converged)
     - 68,034
     - ``r12_route_r10.rst``
   * - L1
     - c9639ee, R10's tree database
     - global route alone with adjustments 0.45, 0.35, 0.1, 0
     - -4.591 (before repair, slow corner alone)
     - -
     - -
     - -
     - 7,001
     - -
     - 68,034
     - ``l1_layer_adjustments.rst``
   * - P9a
     - c9639ee, main e23a0e1 with one site of cell padding in global placement
     - global route, and one detailed-routing iteration without diodes (99,842 violations)
     - -0.546 (global route, propagated)
     - -61.4
     - -
     - +0.093 (ff alone)
     - 0
     - 99,842 after the first iteration
     - 68,034
     - ``p9_cell_padding.rst``
   * - P9b
     - c9639ee, main e23a0e1 with two sites of cell padding in global placement
     - global route stopped with GRT-0116
     - -0.006 (placement)
     - -0.012 (placement)
     - -
     - -
     - 147
     - -
     - 68,034
     - ``p9_cell_padding.rst``
   * - D2
     - c9639ee, R11's global-route database, route stage without diodes
     - first detailed-routing iteration (5 threads)
     - -0.516 (global route, propagated)
     - -73.5
     - -
     - +0.090 (ff alone)
     - 0
     - 108,271 after the first iteration
     - 68,034
     - ``d2_d3_diodes.rst``
   * - D3
     - c9639ee, R11's global-route database, 7,444 diodes (ratio margin 0)
     - first detailed-routing iteration (5 threads)
     - -0.516 (global route, propagated)
     - -73.5
     - -
     - +0.090 (ff alone)
     - 0
     - 164,317 after the first iteration
     - 68,034
     - ``d2_d3_diodes.rst``
   * - G9
     - c9639ee, R11's tree database, global route without -resistance_aware
     - global route, stopped in its setup repair
     - -1.356 (before repair)
     - -544.2
     - -
     - -
     - 0
     - -
     - 68,034
     - ``d2_d3_diodes.rst``
   * - R13
     - c9639ee, R11's global-route database, route stage of 6896d73 (no diodes)
     - detailed route, converged in 17 iterations; antenna stage stopped (DPL-0033)
     - -0.843 (routed, extracted)
     - -157.4
     - 981
     - +0.016 (ff alone, extracted)
     - 0
     - 0, 1,453 antenna nets
     - 68,034
     - ``r13_route_without_diodes.rst``
   * - A1
     - b5c0ece, R7's routed database, antenna stage of 6896d73
     - first antenna round, stopped at its 43rd iteration
     - -
     - -
     - -
     - -
     - -
     - 87
     - 67,198
     - ``a1_a2_antenna_rounds.rst``
   * - A2
     - b5c0ece, R7's routed database, neighbours routed again
     - first antenna round, 64 iterations; stopped in the second
     - -
     - -
     - -
     - -
     - -
     - 3, 141 antenna nets
     - 67,198
     - ``a1_a2_antenna_rounds.rst``
   * - E3
     - c9639ee, R13's routed database, repair stage of 382ca61 at ss, antenna rounds off
     - post-route repair, routed with neighbours (0 violations)
     - -2.494 (routed, extracted; -0.843 before)
     - -692.6
     - -
     - +0.295 (ss alone)
     - -
     - 0
     - 68,034
     - ``e3_post_route_repair.rst``
   * - R14
     - c9639ee, R11's global-route database, route stage of 5d2bfcc (diodes, fresh global route)
     - detailed route, stopped in its 20th iteration
     - -0.516 (global route, propagated, R11)
     - -73.5
     - -
     - +0.090 (ff alone, R11)
     - 0
     - 209 after the 19th iteration
     - 68,034
     - ``r14_route_fresh_global_route.rst``
   * - J1
     - c9639ee, R11's global-route database, jumpers alone
     - global route, antenna estimate
     - -
     - -
     - -
     - -
     - 0
     - 820 antenna nets estimated (1,509 before)
     - 68,034
     - ``j1_j2_antenna_gates.rst``
   * - J2
     - c9639ee, R11's global-route database, larger gates at 1,943 sinks, fresh global route, jumpers
     - global route, antenna estimate
     - -0.480 (global route, propagated)
     - -67.4
     - -
     - -
     - 0
     - 280 antenna nets estimated
     - 69,129 (68,034 and 1,095 buffers)
     - ``j1_j2_antenna_gates.rst``
   * - K1
     - c9639ee, R13's routed database, antenna stage of b385d20 (larger gates), 6 threads
     - first antenna round routed (0 violations, 3,939 s); second stopped with DRT-0218
     - -
     - -
     - -
     - -
     - -
     - 0 after round 1, 462 antenna nets (1,453 before)
     - 69,082
     - ``j3_route_antenna_gates.rst``
   * - J3
     - c9639ee, R11's global-route database, route stage of b385d20 (larger gates, jumpers)
     - detailed route, 0 violations after 23 iterations (5,394 s)
     - -0.481 (global-route parasitics)
     - -65.5
     - -
     - -
     - 0
     - 0, 520 antenna nets
     - 69,500
     - ``j3_route_antenna_gates.rst``
   * - S1
     - c9639ee, J3's routed database after the antennas stage, no post-route repair (none routed)
     - sign-off, SIGNOFF FAIL (slack, clocks, record; antenna and electrical open)
     - -0.870 (sign-off)
     - -218.5
     - -
     - +0.032 (sign-off, every mode and corner)
     - 0
     - 0, 520 antenna nets
     - 68,026 (synthesis)
     - ``s1_signoff_j3.rst``
   * - J4
     - c9639ee, J3's antennas database, repair stage of f9d10e9
     - post-route repair, stopped in detailed routing (DRT-0206 on 20 nets)
     - -0.698 before repair (flow extraction)
     - -138.9
     - -
     - +0.316 (ss alone), +0.005 (ff alone)
     - -
     - 218 after the fourth iteration
     - -
     - ``s1_signoff_j3.rst``
   * - J5
     - c9639ee, J3's antennas database, repair stage of f9d10e9 with the incremental global route and no placement estimate (trial branch)
     - post-route repair, detailed routing stopped by hand after 11 iterations
     - -0.698 before repair (flow extraction)
     - -138.9
     - -
     - -
     - -
     - 2,899 after the eleventh iteration
     - -
     - ``s1_signoff_j3.rst``
   * - M1
     - c9639ee, J3's antennas database, a plain detailed route with 0.25% of the nets unrouted
     - detailed routing, stopped by DRT-1231 in the first iteration (357 violations at 70%)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``m1_m5_post_route_repair.rst``
   * - M2
     - c9639ee, J3's antennas database, repair stage with a plain detailed route of the changed nets
     - post-route repair, stopped by hand after the second iteration (32,097 violations)
     - -0.698 before repair (flow extraction); +0.058 against a 0.17 ns margin on the repair's estimate
     - -138.9 before repair
     - -
     - +0.316 (ss alone) before repair
     - -
     - -
     - -
     - ``m1_m5_post_route_repair.rst``
   * - M4
     - c9639ee, J3's antennas database, repair stage of e9416f8 without the nets beside the changes
     - post-route repair, stalled at about 27,000 violations after nine iterations, stopped
     - +0.141 against a 0.17 ns margin on the repair's estimate
     - -
     - -
     - -
     - -
     - 27,156 after the ninth iteration
     - -
     - ``m1_m5_post_route_repair.rst``
   * - M5
     - c9639ee, J3's antennas database, repair stage of e9416f8
     - post-route repair, rose to 195,758 violations at the fifth iteration, stopped
     - as M4
     - -
     - -
     - -
     - -
     - 195,758 after the fifth iteration
     - -
     - ``m1_m5_post_route_repair.rst``
   * - E4
     - c9639ee, S1's final database and sign-off parasitics, ECO round 1 of b2b34ff at 6 threads
     - ECO round 1 at 12.0 ns, detailed routing stopped by hand after six iterations
     - at 12.0 ns: -1.370 before, -0.923 on the round's estimate
     - -663.3 before, -373.9 on the estimate
     - 1,273 before, 1,071 on the estimate
     - -
     - -
     - 73,618 after the sixth iteration
     - 704 instances changed
     - ``e4_eco_round_1.rst``
   * - M6
     - c9639ee, J3's antennas database, repair stage of b2b34ff (fresh global and detailed route of every net)
     - post-route repair, 0 violations after 28 iterations
     - -0.537 (flow extraction, after); -0.698 before
     - -94.1 (after); -138.9 before
     - -
     - +0.226 (ss alone, after)
     - 0
     - 0
     - -
     - ``m1_m5_post_route_repair.rst``
   * - S2
     - c9639ee, M6's final database
     - sign-off, cut off when the machine was shut down; no report survived
     - setup failed (41 of 42 slack items, figure lost)
     - -
     - -
     - -
     - -
     - not reached
     - -
     - ``m1_m5_post_route_repair.rst``
   * - F1
     - c9639ee, clean clone; flow b45de0b to the tree, 9319d8f's global-route and route stages
     - route stage, stopped by hand in the eleventh iteration of detailed routing (1,692 violations after the tenth)
     - -0.039 placement; -0.429 global route after repair (R11: -0.516)
     - -0.449; -81.4
     - 559 after placement
     - +0.036 (ss alone), +0.064 (ff alone) at global route
     - 0
     - -
     - 68,034
     - ``f1_rebuild.rst``
   * - P10
     - 665dc03 (extend flags), flow 9319d8f to the tree, ab000aa's global route
     - global route
     - -0.214 placement; -0.746 global route after repair
     - -1.176; -40.3
     - 191 after placement
     - +0.261 (ss alone), +0.074 (ff alone) at global route
     - 0
     - -
     - 69,947
     - ``p10_p11_extend_flags.rst``
   * - P11
     - 665dc03, synthesis against 9.0 ns (adopted in e493b3e); tree, global route and route stage of b2c7a91
     - route stage, stopped by hand after ten iterations of detailed routing (4,419 violations)
     - -0.061 placement; -0.564 global route at ss alone
     - -0.430; -10.8
     - 184 after placement
     - +0.205 (ss alone), +0.093 (ff alone) at global route
     - 0
     - -
     - 69,947
     - ``p10_p11_extend_flags.rst``, ``p12_merger_mapping.rst``
   * - P12
     - 665dc03, merger mapped apart in synthesis (adopted in f02a48c), flow b2c7a91
     - global route
     - 0.000 placement (-0.495 at 12.0 ns; merge loop +1.067 at 12.0 ns); global route -0.072 both corners loaded, -1.030 at ss alone after the fast corner's hold cells
     - 0; -0.224 and -22.3
     - 138 after placement
     - +0.327 (ss alone), +0.082 (ff alone) at global route
     - 0
     - -
     - 72,202
     - ``p12_merger_mapping.rst``
   * - P13
     - 665dc03, global placement only, 4 threads, timestamped log
     - global placement (37.3 minutes, 25 of them in the first timing-driven iteration)
     - -
     - -
     - -
     - -
     - -
     - -
     - 69,947
     - ``p12_merger_mapping.rst``
   * - P14
     - 665dc03, P12's tree database, global-route stage of 3447d8f
     - route stage, stopped by hand after ten iterations of detailed routing (4,663 violations)
     - -0.060 at ss alone after the stage (P12: -1.030)
     - -0.108
     - -
     - +0.327 (ss alone), +0.082 (ff alone) at global route
     - 0
     - -
     - 72,202
     - ``p14_route.rst``
   * - F2
     - 665dc03, clean clone of dacaeb1
     - global route, equal to P12 and P14 in every figure; then main's route stage (1b80998): detailed routing, 985 violations after 16 iterations, ended by the machine's shutdown (databases lost)
     - 0.000 placement; -0.060 global route at ss alone; 0.000 route stage's estimate before detailed routing
     - 0; -0.108
     - 138 after placement
     - +0.327 (ss alone), +0.082 (ff alone) at global route
     - 0
     - 985 (ended unfinished)
     - 72,202
     - ``p14_route.rst``, ``d1_route_diagnosis.rst``
   * - D1
     - 665dc03, F2's global route, route stage of 1b80998 with a violation report per iteration, 6 threads
     - detailed routing, equal to F2's; stopped by hand after six iterations (5,941, of them 4,089 in the south-west mouth)
     - -
     - -
     - -
     - -
     - 0
     - 5,941
     - 72,202
     - ``d1_route_diagnosis.rst``
   * - G1, G2
     - 665dc03, P14's global route, region adjustments in the channel (G1) and the west mouths (G2), fresh global route, 1 thread
     - global route; rejected (overflow 193 and 204)
     - -8.617 (G1), estimate
     - -
     - -
     - -
     - 193, 204
     - -
     - 72,202
     - ``g1_channel_adjustments.rst``
   * - X1
     - 665dc03, a 200 um window of D1's database before detailed routing
     - detailed routing of the piece and of a sizing change (159 cells), 1 thread
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``x1_route_piece.rst``
   * - D2
     - 665dc03, F2's global route, route stage of 19bb239 (a site of padding in the west mouths)
     - detailed routing, stopped by hand after seven iterations (5,742; F2 4,839)
     - -0.023 route stage's estimate
     - -0.092
     - -
     - -
     - 0
     - 5,742
     - 72,202
     - ``d1_route_diagnosis.rst``
   * - D3
     - 665dc03, F2's global route, route stage of 19bb239 with two sites and wider mouths, report per iteration, 5 threads
     - detailed routing, stopped by hand after five iterations (10,449; 5,348 in the south-west mouth)
     - -0.035 route stage's estimate
     - -0.053
     - -
     - -
     - 0
     - 10,449
     - 72,202
     - ``d1_route_diagnosis.rst``
   * - P15
     - 665dc03, F2's floorplan, soft blockages over the west mouths at placement (0261015, then global-route stage of 55baec8)
     - global route; detailed routing (route stage of 1b80998) ended after three iterations by the machine's shutdown (67,910; south-west mouth 24, D1 1,598)
     - -0.054 placement
     - -0.054
     - 111 after placement
     - +0.278 (ss alone), +0.075 (ff alone) at global route
     - 0
     - -
     - 72,202
     - ``p15_mouth_blockages.rst``
   * - F3
     - 665dc03, clean clone of 644eb32 (west mouths blocked at placement), empty build folder, 8 threads
     - every stage through the post-route repair and the finish; 0 violations after 23 iterations (route stage) and 22 (the repair's fresh route)
     - -0.054 placement; 0.000 route stage's estimate; -0.041 flow's extraction after the repair
     - -0.054; -0.085
     - 111 after placement
     - +0.075 (ff alone) at global route; +0.285 at ss after the repair
     - 0
     - 0
     - 72,202
     - ``f3_full_flow.rst``
   * - S3
     - 665dc03, F3's routed database without post-route repair, sign-off at 644eb32
     - sign-off: SIGNOFF FAIL (electrical: a pending row with nothing under it); open antenna 452, slack, clocks, record; clock check 0.697 ns
     - -0.383 (74 endpoints)
     - -7.5
     - 555 on sign-off's parasitics, 2,985 instances on their paths
     - +0.036
     - 0
     - 0
     - 72,194
     - ``s3_signoff_f3.rst``
   * - S4
     - 665dc03, F3's database after make repair and make final, sign-off at 644eb32
     - sign-off: SIGNOFF OPEN (25 passed; open antenna 385, slack, clocks, electrical, record); clock check 0.586 ns
     - -0.157 (9 endpoints)
     - -0.70
     - 344 on sign-off's parasitics, 2,446 instances on their paths (budget 1,891)
     - +0.023
     - 0
     - 0
     - 72,194
     - ``s4_signoff_f3_repair.rst``
   * - T1
     - 665dc03, S4's final database and sign-off's ss SPEF
     - repair_design with scan_en held, then free (no routing): 943 pins over slew, 699 after the first, 116 after the second
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``s4_signoff_f3_repair.rst``
   * - R2
     - 665dc03, F3's routed database, make repair with the skew step in up to three rounds (repair.tcl of c395ec6 without the scan_en change)
     - post-route repair, final, clock check: core_clk 0.697 to 0.461 ns on the step's parasitics (one round: 0.566), but 0.581 ns after the fresh route (F3 0.586); rounds taken out again (603092b)
     - -0.184 flow's extraction
     - -
     - -
     - -
     - -
     - -
     - -
     - ``f3_full_flow.rst``
   * - G3
     - 665dc03, F3's tree database, global-route stage of e15503a (scan_en free during its repair_design)
     - global route; core_clk skew on the estimate 0.556 ns against F3's 0.450 ns; the change was taken out of that stage (b51f2fc)
     - met at ss alone after the stage
     - 0
     - -
     - +0.278 (ss alone), +0.075 (ff alone) at global route
     - -
     - -
     - 72,202
     - ``s4_signoff_f3_repair.rst``
   * - T1b
     - 665dc03, S4's final database and sign-off's ss SPEF
     - repair_design once with scan_en free (no routing): 943 pins over slew to 116; core_clk 4.173 to 4.761 ns before and after
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``s4_signoff_f3_repair.rst``
   * - S5
     - 665dc03, clean clone of b4a77b8 with F3's build folder; make repair (scan_en free in its repair_design) and make final at 8 threads; sign-off at b4a77b8
     - sign-off: SIGNOFF OPEN (25 passed; open antenna 403, slack, clocks, electrical, record); clock check 0.614 ns; slew at ss 221 pins (S4 880)
     - -0.216 (22 endpoints, merge loop)
     - -1.58
     - 328 on sign-off's parasitics, 2,336 instances on their paths (budget 1,892)
     - +0.021
     - 0
     - 0
     - 72,194
     - ``s5_signoff_repair.rst``
   * - E5
     - 665dc03, F3's repaired database; skew, slew, setup and antenna edits routed as the ECO rounds route (changed nets, 8,625 beside them, incremental global route)
     - detailed routing's first iteration: 107,284 violations (a full route's count); stopped
     - -
     - -
     - -
     - -
     - -
     - 107,284 after the first iteration
     - -
     - ``e5_e9_post_route_fix.rst``
   * - E6
     - 665dc03, F3's repaired database; E5's edits, full route with 2,114 unchanged clock nets held as fixed wiring
     - stopped by DRT-1231 on 126 pins in four attempts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``e5_e9_post_route_fix.rst``
   * - E7
     - 665dc03, F3's repaired database; 488 diodes at antenna gates that no diffusion joins, their 358 nets routed without a global route
     - 8,583 violations after the first iteration (after three DRT-1231 attempts); stopped for F5
     - -
     - -
     - -
     - -
     - -
     - 8,583 after the first iteration
     - -
     - ``e5_e9_post_route_fix.rst``
   * - E8
     - 665dc03, F3's repaired database; fix stage of aeee7d4 by hand at 4 threads
     - ss session's detailed routing stalled: 11,589 to 4,930 violations in ten iterations; stopped
     - -
     - -
     - -
     - -
     - -
     - 4,930 after ten iterations
     - -
     - ``e5_e9_post_route_fix.rst``
   * - E9
     - 665dc03, F3's repaired database; E8's edits with four reset nets unrouted beforehand, routing stopped after four iterations for its marker report
     - 7,054, 1,623, 1,450 and 714 violations; 307 of the 714 markers on four antenna nets whose local guides crossed SRAMs, 51 on a clock leaf's strip along a met4 strap
     - -
     - -
     - -
     - -
     - -
     - 714 after four iterations
     - -
     - ``e5_e9_post_route_fix.rst``
   * - E9m
     - 665dc03, E9's database after four iterations (714 markers), the flow's extraction at ss
     - measurement only: core_clk 0.462 ns (F3 0.586), 24 antenna nets (F3 385); indicative, since markers remain
     - +0.059 flow's extraction
     - 0
     - -
     - +0.265 (ss)
     - -
     - 714
     - -
     - ``e5_e9_post_route_fix.rst``
   * - F5
     - 665dc03, clean clone of aeee7d4 with S5's build folder, make fix at 8 threads
     - fix stage's slow session: 17,245 to 10,039 violations after three DRT-1231 retries in one session; stopped
     - -
     - -
     - -
     - -
     - -
     - 10,039 after four iterations
     - -
     - ``e5_e9_post_route_fix.rst``
   * - F6
     - 665dc03, clean clone of e890c61 (reset nets unrouted beforehand) with S5's build folder
     - stopped before routing for the guide change of 94c8cc2
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``e5_e9_post_route_fix.rst``
   * - F7
     - 665dc03, clean clone of 94c8cc2 with S5's build folder, make fix at 8 threads
     - fix stage's slow session: one DRT-1231 retry in the same session, then 14,096 to 4,739 violations in seven iterations; stopped
     - -
     - -
     - -
     - -
     - -
     - 4,739 after seven iterations
     - -
     - ``e5_e9_post_route_fix.rst``
   * - F8
     - 665dc03, clean clone of f1d1016 (route sessions of their own) with S5's build folder, make fix final at 8 threads
     - fix stage's slow session: second route session 9,449 violations after the first iteration, 1 (a met2 short) from the 38th to the 47th; stopped at landing in the 49th, no database written
     - -
     - -
     - -
     - -
     - -
     - 1 after 47 iterations
     - -
     - ``e5_e9_post_route_fix.rst``
   * - F9
     - 665dc03, clean clone of 4b640b4 with S5's build folder, make fix final at 8 threads; continued by hand
     - slow session: 1 marker (met2 short, clock_balance_3845024 against queue SRAM 1) after 40 iterations; flow extraction at ss: setup 0.000 ns, core_clk skew 0.454 ns, 27 antenna nets, 228 slew pins; fast session's six route sessions each ended at the same marker, stopped, no final database
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F10
     - 665dc03, clean clone of ddb7efd with S5's build folder
     - slow session with slew repair: 968 instances, 1,256 nets; 53 violations after 35 iterations, stopped (superseded by F11)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - E10
     - S5's final database at 12.0 ns, a4d9af7 then e09d628, 3 threads
     - ECO round 1: estimate -0.716 to -0.310 ns; E10a stopped with DRT-0218 on 11 nets; E10b 12,285 to 20 violations in 37 iterations, running at landing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F11
     - 665dc03, clean clone of 185e790 with S5's build folder
     - fix stage with far clock leaves split; ended with its session at 267 violations after 20 iterations, unwritten
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F12
     - 665dc03, clean clone of 7206c52 with S5's build folder, 8 threads
     - fix stage with slew repair and split: 970 instances, 1,260 nets; 15,458 to 230 violations in 22 iterations, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F13
     - 665dc03, clean clone of 832bd3e with S5's build folder, 8 threads
     - fix stage without slew repair: 751 instances, 795 nets; 10,800 to 129 violations in 21 iterations, stopped; local guides of e09d628 up to 625 x 466 um
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F14
     - 665dc03, clean clone of 4f100af with S5's build folder
     - same 1,057 local guides as F13; stopped before routing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F15
     - 665dc03, clean clone of 54caaae with S5's build folder, 8 threads
     - fix stage with local guides bridged to the nearest stored guide: slow session 0 markers after 9 iterations (1,320 s); flow extraction at ss: setup 0.000 ns, core_clk skew 0.451 ns, axi_clk 0.774 ns, 32 antenna nets, 249 slew pins; fast session 0 markers; final database 2 hours after start; sign-off S6: setup -0.106 ns on 7 endpoints, 32 antenna nets, 226 slew pins, 1 capacitance pin, DRC and LVS pass; clock check fails on axi_clk 0.774 ns; eco-set 314 endpoints, 2,277 instances
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - E11
     - S5's final database at 12.0 ns, clean clone of 7206c52, 4 threads
     - ECO round 1 as E10: 12,285 to 95 violations after 32 iterations with e09d628's long local guides, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - V1
     - S5's final database, clean clone of 7206c52, 2 threads
     - make views: LEF, Liberty and SPEF at ss, tt and ff, SDC of both modes, netlist, GDS in 8 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - T16
     - S5's and F15's databases, working tree between 137d22e and d097061, 8 threads
     - trials: the kit's extraction reads -0.216 ns on 22 endpoints (S5's database) and -0.1057 ns on 7 (F15's final), as sign-off did; far clock sinks joined to a near leaf take axi_clk from 0.457 to 0.310 ns on the estimate; setup repair on the kit's extraction to +0.155 ns
     - -0.216
     - -1.58
     - 
     - 
     - 
     - 
     - 
     - ``f16_f18_fix_stage.rst``
   * - F16
     - 665dc03, clean clone of d097061 with S5's build folder, 8 threads
     - fix stage on the kit's extraction: slow session 0 markers in 2,500 s, fast 0 in 678 s; clock check passes (core_clk 0.469 ns, axi_clk 0.303 ns at ss on the flow's extraction); scan shift and four-state pass; sign-off S7: setup met, 28 antenna nets, 223 slew pins, 1 capacitance pin; SIGNOFF FAIL only from the stale setup pending row
     - +0.048
     - 0
     - 259 (-0.452 ns), 1,944 instances
     - +0.051
     - -
     - 0
     - 95,329 instances
     - ``f16_f18_fix_stage.rst``
   * - F17
     - 665dc03, clean clone of d097061 with S5's build folder, FIX_SLEW_REPAIR=1, 8 threads
     - fix stage with repair_design: 122 buffers, 100 resized, 1,545 nets to route; route stopped with DRT-0218 on ten nets (a repeater's 8 um guide box missed its net's stored guides)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f16_f18_fix_stage.rst``
   * - F18
     - 665dc03, clean clone of eb36b7d with S5's build folder, FIX_SLEW_REPAIR=1, 8 threads
     - fix stage with repair_design and guide bridges: slow session's second route session 16,454 to 311 violations after 17 iterations, 745 after the 18th, stopped as not converging
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f16_f18_fix_stage.rst``
   * - E12
     - F15's final database at 12.0 ns, clean clone of 137d22e, then of c99c3f9, 4 threads
     - ECO round 1 on S6's database: estimate -0.606 to -0.277 ns with 374 instances; first attempt stopped with DRT-0218 on ten nets; with the guide bridges of c99c3f9 its route went from 12,606 to 52 violations in 38 iterations, the 38th about 40 minutes long; stopped unwritten
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f16_f18_fix_stage.rst``
   * - F19
     - 665dc03, clean clone of 1473497 with S5's build folder, 8 threads
     - fix stage with the net-by-net slew repair: estimate 280 to 37 slew pins, 2 to 0 capacitance pins (102 resized, 8 buffers); slow route session 12,152 to 94 violations in 9 iterations, then the router crashed (signal 11, FlexGridGraph::search) in the 10th
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f16_f18_fix_stage.rst``
   * - F20
     - 665dc03, clean clone of 2aee6ab with S5's build folder, 8 threads
     - as F19; the crash repeated in the 10th iteration; the retry stopped after 9 at 94 markers, and the session from its result stood at 94 for three iterations; stopped unwritten
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f16_f18_fix_stage.rst``
   * - F21
     - 0790481, clean clone of 0790481 with an empty build folder, 8 threads
     - every stage to GDS, the fix and final stages of d57900d; global-route stage -0.673 ns on 44 endpoints at ss on its estimate (placement -0.175 ns, 11 endpoints, ideal clocks); fix stage after its route -0.440 ns on 47 endpoints, hold +0.023 ns at ff, 17 antenna nets; database lost with the machine
     - -0.440
     - -7.76
     - 154 at placement
     - +0.023
     - 
     - 0
     - 72,153
     - ``f21_mended_rtl.rst``
   * - T21
     - 0790481, F21's placed database, core_clk leaf balance window 0.20 ns (trial edit)
     - tree stage; skew 0.290 ns after the balance, 0.445 ns after the stage's repair; -0.470 ns, 30 endpoints; stopped
     - -0.470
     - -4.8
     - 
     - 
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - T22
     - 0790481, placement setup margin 0.5 ns (trial edit)
     - global-route stage; placement -0.130 ns, 13 endpoints; tree -0.258 ns, 17 endpoints; not adopted
     - -0.611
     - -15.77
     - 84 at placement
     - 
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - T23
     - 0790481, F21's repaired database, fix stage's setup repair with other move sequences (trial edits)
     - fix stage's ss session up to its setup repair: sizing and swaps -0.133 ns; with buffer and clone moves and the last gasp -0.072 ns on 3 endpoints (estimate, kit's extraction)
     - -0.072
     - -0.140
     - 
     - 
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - T24
     - 0790481, T23b's database, 30 capture clocks delayed (trial)
     - estimate -0.072 to +0.087 ns after the delays, +0.120 ns after a second repair; hold +0.255 ns at ss
     - +0.120
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - S8
     - 0790481, F21's final database (d57900d)
     - sign-off, cut short by the machine's replacement; setup -0.438 ns on 47 endpoints, hold -0.0047 ns at ff on 1; antenna 17 nets, slew 109 pins at ss, capacitance 1 pin; report folder lost
     - -0.438
     - -7.696
     - 
     - -0.005
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - K1
     - 0790481, copy of F21's build folder, capture-skew stage of e2b54ff and fe1fe2b
     - capture-skew stage: 60 capture delays and setup repair, +0.081 ns on the estimate; lost with the machine in its first route session
     - +0.081
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - F22
     - 0790481, clean clone of fe1fe2b with an empty build folder, 8 threads
     - global-route stage, equal to F21's in every figure; stopped in the route stage when c7c0584 changed the tree stage
     - -0.673
     - -15.706
     - 154 at placement
     - +0.302 at ss
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - T25
     - 0790481, F22's placed database, capture delays at the tree stage (trial edit, adopted in c7c0584)
     - route stage: 0 markers after 19 iterations, setup -0.404 ns on 39 endpoints on the global route's estimate (F21 -0.689 on 63); global-route stage -0.429 ns on 53 (F22 -0.673 on 44); tree -0.331 ns on 26; in its post-route repair when recorded
     - -0.429
     - -10.01
     - 
     - +0.090
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - F23
     - 0790481, clean clone of c7c0584 with F22's placed database, 8 threads
     - every stage from the tree to GDS with capture delays at the tree stage and the capture-skew stage; tree and global-route stages equal to T25's; in its route stage when recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f21_mended_rtl.rst``
   * - F24
     - 0790481, the working tree of 2245c5c to e61ce80 from an empty build folder, 8 threads and 14 for routing
     - fix stage's slow session: its local route stood at 76 markers after 31 iterations when the router stopped with signal 11, and the retry was still routing when the run's time ran out; no final database or sign-off; route stage 0 markers after 14 iterations, setup -0.351 ns on 25 endpoints on the global route's estimate; fix stage's edits -0.660 to -0.362 ns on the kit's extraction (estimate)
     - -0.351
     - -4.255
     - 154 at placement
     - +0.090
     - 
     - 0 (route stage)
     - 72,153
     - ``f24_short_flow.rst``
   * - T26
     - 0790481, the fix stage's new skew and capture code of 8b4c945 and 654cf5c on a copy of F25's tree database, placement estimate, one thread
     - a trial of the code only: the 98th percentile at 4.469 ns, no leaf delayed, 100 capture delays in two rounds; the worst endpoints got none, since a delay would pass the clock's latest register
     - -0.331
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f25_rebuild.rst``
   * - F25
     - 0790481, 3662eb3 to the antenna report, fix stage of 654cf5c, from an empty build folder, 8 threads and 14 for routing
     - fix stage's slow session, its local route unfinished when the session's time ran out; no final database or sign-off; stages to the route stage equal to F24's; the fix stage's edits -0.660 to -0.115 ns on 4 endpoints on the kit's extraction (estimate), 106 skew delays, 1,666 nets to route
     - -0.351
     - -4.255
     - 154 at placement
     - +0.090
     - 
     - 0 (route stage)
     - 72,153
     - ``f25_rebuild.rst``
