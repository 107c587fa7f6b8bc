E5 to E9 and F5: edits on the routed database that keep the other wires
==========================================================================

The post-route repair routes the whole block again from a fresh global route (F3, S5), and a
full route lays every wire anew: core_clk's skew, which the repair's skew step had balanced on
the extracted wires before the route, came back at 0.586 ns (F3) and 0.614 ns (S5), and the
antenna gates that it added were met by about 400 new violations on other nets (385 on F3, 403
on S5). These trials looked for a last stage whose edits keep the wires that they do not touch.
All read F3's post-route repair database (``5_repair.odb``, RTL 665dc03, flow of 644eb32) and
the flow's slow-corner extraction of it, in clean clones of main beside run S5, unless stated.

E5: the repairs, routed as the ECO rounds route them
----------------------------------------------------

``runs/trials/e5_routed_fix.tcl`` (6 threads). On the extraction: core_clk 4.085 to 4.671 ns
(0.586 ns), setup -0.041 ns on 3 endpoints, hold +0.285 ns at ss, 703 pins over slew, 1 over
capacitance. The skew step (delays only, window 0.46 ns) delayed 188 leaves: 4.209 to 4.671 ns,
0.461 ns on its estimate. repair_design with scan_en free (255 slew and 1 capacitance
violations: 108 resized, 116 buffers) left 104 pins over slew; repair_timing (sizing and pin
swaps) +0.173 ns. The antenna check found 394 nets; 134 buffers became buf_16 and 287 buf_12
went in, and 29 sinks on setup-critical paths, 47 on clock nets and 37 already buf_16 were left.
845 instances changed and 1,630 nets had changed pins; with ``route_changes``
(flow/route_changes.tcl) 8,625 nets beside the changed cells lost their wires as well, and the
incremental global route ran. Detailed routing stopped once with DRT-1231 on one reset net's
RESET_B pin, then on three more, and its first iteration then ended with 107,284 violations,
the count of a full route (F3's route stage: 101,411). It was stopped there.

E6: a full route with the clock tree's wires held
-------------------------------------------------

``runs/trials/e6_held_clock_route.tcl``: the same edits, then every signal net lost its wires
except the 2,114 clock nets (of 3,755 traced from the clock pins) whose pins had not changed,
which were held as fixed wiring (``hold_routed_nets``) through a fresh global route, the route
stage's jumpers and detailed routing. The router stopped with DRT-1231 (a pin without access
point) on 126 pins in four attempts, most of them the output pins of held clock buffers and
pins beside them, and the trial ended with ``detailed route: still failing after 4 attempts``
after 35 minutes. Holding the tree's wires does not serve.

E7: diodes at the antenna gates, with only their nets routed
------------------------------------------------------------

S4's antenna report (sign-off's, on F3's final database) has 516 violations on 385 nets, all
side-area ratios. 494 of them are against 400, the limit of a gate whose piece of wire is not
yet joined to any diffusion on that layer: the driver joins it only through a higher layer. In
325 of those 494 the net has a piece of under 5 um on the layer above, a jumper (counted on F3's
final database). A diode_2 at such a gate raises its limit to about 2,774, seven times more;
the earlier finding that a diode adds only about 6% holds for the other 22, where the driver's
diffusion already counts. ``runs/trials/e7_antenna_diodes.tcl`` (2 threads) put 488 diodes
beside the gates of the first kind whose ratio was under 0.85 x 2,774 (358 nets), legalized them
with every other cell locked, took the wires off those 358 nets only, added a guide on met1 over
each gate and its diode, and ran a plain detailed route without a global route. It stopped with
DRT-1231 on one reset net, then on three more (the same four as in E5), and after the retries
the first iteration ended with 8,583 violations. It was stopped in the second iteration to give
the cores to F5.

E8: the fix stage on F3's database
----------------------------------

``flow/fix.tcl`` of aeee7d4 run by hand at 4 threads (make would have rebuilt from the floorplan,
since the thread count is part of every stamp). The slow session's edits: 188 delays (0.461 ns
on the estimate), 15 cells resized and 4 pin swaps for setup, 490 diodes and 28 sinks for larger
gates; 719 instances new, resized or moved, 818 nets lost their wires and got 960 local guides.
After the same DRT-1231 retries, detailed routing went 11,589, 6,296, 6,129, 5,409, 5,151, 5,075,
5,006, 4,993, 4,950 and 4,930 violations in its first ten iterations (about two minutes each),
4,400 of them shorts spread over met1 to met4, and was stopped as not converging.

E9: the same edits without the retries, stopped for the marker report
---------------------------------------------------------------------

``runs/trials/e9_fix_markers.tcl`` (the fix stage of aeee7d4, 6 threads) took the wires off the
four reset nets named in E5's, E7's and E8's DRT-1231 stops before routing, and stopped detailed
routing after its fourth iteration so that the router wrote its markers. It needed no retry,
and went 7,054, 1,623, 1,450 and 714 violations, where E8 with the same edits and the same nets
unrouted after its retries had 11,589 after the first iteration and stalled near 4,900. The 714
markers: 523 shorts and 191 spacing, on 182 nets; 307 of them on four nets, each a long antenna
net whose resized or added gate had received a local guide box from the changed pin to its far
driver, across SRAMs (shorts with the macros and with VPWR on met2 to met4), and 51 on the clock
leaf of the AXI slave's registers, whose span box, 3 um on each side of its pins, lay along a
met4 supply strap. The fix stage since 94c8cc2 routes every reset net again with the changed
nets (319 nets, 4,424 RESET_B and SET_B pins on S5's database), gives a changed pin whose nearest
unchanged pin lies over 20 um away a box of 8 um around itself only, and widens a clock leaf's
span box to 15 um on each side.

F5 and F6: the fix stage on S5's database, first attempts
---------------------------------------------------------

F5 ran ``make fix`` of aeee7d4 at 8 threads in a clean clone with S5's build folder. The slow
session's edits: 169 delays (core_clk 4.198 to 4.661 ns, 0.464 ns on the estimate), 12 cells
resized for setup, two clock leaves moved to the upper layers (``clock_balance_3845024``, the AXI
slave's, and ``clknet_3_4__leaf_axi_clk_regs``), 541 diodes and 31 sinks for larger gates; 749
instances new, resized or moved and 791 nets routed again. It stopped with DRT-1231 on five
nets over three attempts, then went 17,245, 11,310, 10,956 and 10,039 violations, and was stopped
to restart with the reset nets unrouted beforehand. F6 (e890c61) was stopped before routing, for
the guide change of 94c8cc2.

E9 measured: what the local route leaves
----------------------------------------

``runs/trials/e9_measure.tcl`` read E9's database after its four iterations (714 markers still
on 182 nets, so the figures are indicative only), extracted it with the flow's rules and timed
it at ss. Against F3's repaired database, the input of all these trials:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction, ss)
     - F3 after the post-route repair
     - E9 after the fix stage's edits and four iterations
   * - core_clk arrivals, skew
     - 4.085 to 4.671 ns, 0.586 ns
     - 4.210 to 4.672 ns, 0.462 ns (the plan's limit is 0.50 ns)
   * - setup
     - -0.041 ns, 3 endpoints
     - +0.059 ns, none failing
   * - hold at ss
     - +0.285 ns
     - +0.265 ns
   * - antenna nets (the flow's check)
     - 385
     - 24
   * - pins over slew, over capacitance
     - 703, 1
     - 721, 1

The skew that the step balanced on the extracted wires stays when only the changed nets are
routed (0.461 ns on the step's estimate, 0.462 ns after), unlike after a full route (R2, S5), and
the diodes take the antenna count from 385 to 24. Slew is F3's, whose repair held scan_en; the
fix stage repairs no slew, and the capacitance pin is untouched. Hold at ff was not measured.

F8: the fix stage of f1d1016 on S5's database
---------------------------------------------

F8 ran ``make fix final`` at 8 threads in a clean clone of f1d1016 with S5's build folder. The
slow session's edits equal F5's (169 delays, 0.464 ns on the estimate; 12 resized; two clock
leaves; 541 diodes and 31 sinks for larger gates; 749 instances, 791 nets, 316 reset nets). The
first route session stopped with DRT-1231 on ``_086815_/S0`` (net41448) in its first iteration,
and the second, in a new session from the edited database with that net unrouted, went 9,449,
1,617, 1,222, 311, 179, 131, 92, 58, 58, 21, 21, 21, 21, 21, 48, 32, 30, 25, 20, 20, 20, 20,
32, 25, 25, 18, 18, 16, 16, 6, 6, 6, 3, 3, 3, 3, 3 and then 1 (a short on met2) from the 38th
iteration to the 47th. From about the 40th iteration on the router worked on one thread, 8 to 10
minutes an iteration, and F8 was stopped at its 49th iteration when the work landed, 1 hour 50
minutes after the fix stage started. The router writes the database only when it ends, so the
slow session's result was never written: its fast session, the finish and a sign-off of the fix
stage were not reached, and the trial figures of E9 are the only measured ones. A sign-off of the
slow session's result alone (S6) was set up to start when F8 reached its fast session, and was
stopped unrun with it.

What it shows, and what comes next
----------------------------------

- Routing only the changed nets converges on the block when each attempt starts in a fresh
  session, and it keeps what the edits fixed (E9 measured). The last one to twenty markers are
  slow: the router's later iterations take one marker at a time on one thread. After F8,
  flow/fix_route.tcl caps the router at 40 iterations and, where markers remain, writes its
  result and routes the markers' nets again in a new session from it (status 4 to the make
  rule), as the stage already does after DRT-1231; the last of six sessions keeps what it
  routed. The make rule's session loop was exercised with a stand-in for the router (statuses 3,
  4, 4 and 0 gave the edited database twice, then each partial result, and ended at the fourth
  session); the cap and the marker sessions themselves have not been run.
- Every route on these databases stops once with DRT-1231 on a pin that the stage cannot know in
  advance (a mux select on S5's database after the reset nets were unrouted); a retry costs one
  route session's pin access and first iteration, about 7 minutes at 8 threads.
- The fix stage repairs no slew and buffers no SRAM output; S5's 221 slew pins and the one pin
  over capacitance stay for it to take up.
