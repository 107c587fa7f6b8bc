F16 to F18, E12 and trial T16: the fix stage on the kit's extraction, far clock sinks, an ECO round
=====================================================================================================

Each F run is a clean clone of the named commit with S5's build folder copied in, so that every
stage up to the post-route repair is reused by its content stamp (RTL 665dc03), and runs
``make fix final`` at 8 threads. E12 is a clean clone of main with F15's final database and
S6's sign-off parasitics copied in, and runs ECO round 1 at 12.0 ns at 4 threads
(``make -o build/drr/final.odb -o build/drr/final.def build/drr_eco/round_1/report.txt``).
F16, F18 and E12 ran side by side.

Trial T16: the flow's extraction against sign-off's
---------------------------------------------------

S6 read setup at -0.106 ns on 7 endpoints where the flow's own extraction of the same database
had read 0.000 ns. Sign-off's parasitics scripts (``parasitics/<corner>.tcl`` in its output
folder) extract with the kit's rules for each corner (``rules.openrcx.sky130A.max.calibre`` at
ss, ``nom`` at tt, ``min`` at ff) and set the via resistances to 9.3, 4.5, 3.41, 3.41 and 0.38
ohm (mcon to via4), which are the values of the kit's typical resistance model. The flow
extracts with the platform's ``rcx_patterns.rules`` and its ``setRC.tcl`` gives via3 0.377 ohm
and via4 0.0058 ohm. ``flow/fix_extract.tcl`` extracts as the kit gives it, reading the via
values from the kit's model; ``runs/trials/kit_timing.tcl`` times a database with it.

.. list-table::
   :header-rows: 1

   * - database
     - flow's extraction at ss
     - kit's extraction at ss (T16)
     - sign-off
   * - S5's (5_repair.odb of F15's build)
     - -0.073 ns, 5 endpoints
     - -0.216 ns, 22 endpoints, TNS -1.581 ns
     - S5: -0.216 ns, 22 endpoints
   * - F15's final
     - 0.000 ns
     - -0.1057 ns, 7 endpoints, TNS -0.400 ns
     - S6: -0.106 ns, 7 endpoints, TNS -0.40 ns

The kit's extraction equals sign-off's setup figures on both databases, so from d097061 the fix
stage repairs setup and writes its reports on it. In F15 the setup repair had reached +0.175 ns
on the flow's extraction, about +0.03 ns on the kit's, and sign-off then read -0.106 ns after
routing: about 0.14 ns are lost between the estimate of the changed nets and their routes. The
margin is therefore 0.25 ns on the kit's extraction.

Trials on S5's database, each the slow session's script cut short after its step (run in a
folder of its own with F15's 5_repair.odb):

- The far sinks of a slow clock leaf joined the nearest leaf of their clock by odb edits ahead of
  the skew step: the skew step's first insert_buffer stopped with ``EST-0104 inconsistent
  parasitics state``. The joins are therefore made after the last resizer command
  (``clock_leaves_join``). Made there, axi_clk's range on the estimate went from 4.085-4.543 ns
  (0.457 ns) to 4.088-4.399 ns (0.310 ns), with the AXI slave's 9 far registers on
  clock_balance_4445030 (driver 91 um away) and 15 on clock_balance_4045026 (41 um). In F15
  the clkbuf_8 behind a 590 um single-load wire had clocked the nine at 4.806 ns (T16 on F15's
  final database, axi_clk leaves).
- The skew step on the kit's extraction made 326 delays and left 0.565 ns on its own estimate,
  against 169 delays and 0.464 ns on the flow's (F15's step, whose result passed the clock check
  at 0.451 ns). The split and the skew step therefore stay on the flow's extraction, as the
  project's clock check reads the block, and the kit's SPEF is read again after them.
- The setup repair (sizing and pin swaps, margin 0.25 ns) took the kit's estimate from -0.216 to
  +0.155 ns (73 resized, 22 swapped) and left 4 endpoints under the margin, the worst
  ``u_merger.table_tail[3]``. With buffering allowed as well (``sizeup,swap,buffer``, no last
  gasp) it reached the same +0.155 ns with 16 buffers, so the stage keeps sizing and swaps.

F16: the fix stage of d097061
-----------------------------

The slow session's edits (``fix_ss_100C_1v60_edits.txt``)::

    clock leaves split at far sinks, or joined by them: 4
    core_clk leaves delayed: 169
    pins over slew and capacitance, estimated, with no repair_design (FIX_SLEW_REPAIR=0): 280 1
    clock leaves moved to the upper layers: 0
    antenna nets before: 407; diodes added: 543; sinks for larger gates: 32
    far clock sinks moved to another leaf: 24
    instances new, resized or moved: 811; nets with changed pins, to route again: 1003; reset nets routed again with them: 316

The first route session stopped with DRT-1231 on one net. The second went down (violations
after each iteration)::

    10514 1981 1565 420 205 99 79 77 77 0

It reached 0 markers in 2,500 s. The slow session's report on the kit's extraction at ss
(``fix_ss_100C_1v60.txt``)::

    ss_100C_1v60 setup WNS 0.000 ns, TNS 0.000 ns
    ss_100C_1v60 hold worst slack 0.256 ns, TNS 0.000 ns
    violating endpoints: setup 0, hold 0
    core_clk ss_100C_1v60 insertion delay 4.214 to 4.763 ns, mean 4.389 ns, skew 0.549 ns (12312 registers)
    axi_clk ss_100C_1v60 insertion delay 4.088 to 4.360 ns, mean 4.209 ns, skew 0.272 ns (613 registers)
    pins over their slew limit: 287
    pins over their capacitance limit: 1
    DRC markers after detailed routing: 0
    nets breaking antenna rules: 28

The report gives no positive slack (its WNS is the lesser of the worst slack and 0). The fast
session changed one instance for hold, routed it with 319 reset nets to 0 markers in 678 s
(2832 192 100 0), and reported at ff: hold +0.051 ns, 5 slew pins, 1 capacitance pin, 28
antenna nets. The fast session of d097061 adds no diodes; the second round came in eb36b7d.

The project's checks on F16's final database (``make clock-check``, on the flow's extraction as
before) pass in both modes at both corners, for the first time on a routed database: core_clk
skew 0.469 ns at ss and 0.240 ns at ff, axi_clk 0.303 and 0.115 ns, ts_clk 0.211 and
0.091 ns. The four-state check passes (0 of 13 control outputs unknown).

F17: the fix stage of d097061 with the slew repair, stopped by DRT-0218
-----------------------------------------------------------------------

``FIX_SLEW_REPAIR=1``. The slow session's repair_design found 282 slew and 3 capacitance
violations and inserted 122 buffers in 205 nets (100 resized); its edits::

    pins over slew and capacitance before repair_design: 280 1; after, estimated: 118 0
    antenna nets before: 415; diodes added: 561; sinks for larger gates: 35
    instances new, resized or moved: 1054; nets with changed pins, to route again: 1545; reset nets routed again with them: 315

The first route session stopped with ``DRT-0218 Guide is not connected to design`` on ten nets,
and the make ended (``route_local: attempt 1 ... failed (1)``). E12's first attempt stopped on
the same ten nets (below), since ECO round 1 runs the same repair_design on a database of the
same placement.

E12: ECO round 1 on S6's database
---------------------------------

Main at 137d22e, F15's final database and S6's sign-off parasitics. The round's edits took the
slow corner's estimate from -0.606 ns (317 endpoints, TNS -55.54 ns) to -0.277 ns (127
endpoints, TNS -12.16 ns) with 374 instances new, resized or moved. Its route stopped with
DRT-0218 on ten nets. One of them, read by hand in the edited database: net36063 now joins
place36208/X at (38.4, 273.2) to a repeater that the round added, wire52102/A at (101.6, 493.9);
its stored guides run from the driver along x = 131 to 138 um, 30 um east of the repeater, and
the repeater's pin, over 20 um from the net's other pin, got only its 8 um box, which touches no
stored guide. From c99c3f9 such a pin also gets a bridge box to the nearest stored guide
(``guide_bridge`` in flow/local_edits.tcl). E12 was started again on c99c3f9: no DRT-0218, and
its first route session went::

    12606 3555 3120 1552

S7: sign-off on F16's final database
------------------------------------

``signoff run signoff/drr.toml -j 10`` (signoff 1.6d) in F16's clone, 48 minutes; the summary
and failing items are in ``s7_signoff.txt``. SIGNOFF FAIL, and the only failure is the stale
pending row for setup ("nothing fails under the pending row ... remove the row"), which is
removed since; with it gone the same figures read SIGNOFF OPEN. Against S6:

.. list-table::
   :header-rows: 1

   * - item
     - S6 (F15)
     - S7 (F16)
   * - setup at ss, func
     - -0.106 ns, 7 endpoints
     - +0.048 ns
   * - hold (worst, ff)
     - +0.038 ns
     - +0.051 ns
   * - antenna nets
     - 32
     - 28
   * - slew pins at ss / tt / ff
     - 226 / 13 / 5
     - 223 / 13 / 5
   * - capacitance pins
     - 1 (34.9 fF)
     - 1 (34.9 fF)
   * - core_clk skew (sign-off's figure)
     - 
     - 0.549 ns
   * - port skew
     - 
     - 0.374 ns
   * - IR drop, power at tt
     - 
     - 0.51% (9.23 mV), 145.63 mW

DRC, LVS, routing, equivalence, benches, mutants, coverage, clocks, crossings and the rest pass.
Sign-off's own core_clk skew figure, 0.549 ns, is on the kit's extraction; the project's clock
check reads the flow's extraction (0.469 ns) and passes against the plan's 0.50 ns. On the
kit's extraction that check would fail. It is listed as open.

12.0 ns failing set (``make eco-set`` on S7's ss parasitics): WNS -0.452 ns, TNS -38.45 ns, 259
endpoints, 1,944 distinct instances on their worst paths against a budget of 1,906 (2% of
95,329). S6: -0.606 ns, 314 endpoints, 2,277 instances.

The scan-shift check, run after sign-off, passed (16 of 16 chains, 99 s).

F18 stopped
-----------

F18 (eb36b7d, ``FIX_SLEW_REPAIR=1``) had the guide bridges and routed past F17's DRT-0218, but
its slow session's second route session went::

    16454 4609 3996 1919 1296 1025 855 762 717 619 534 448 409 389 366 327 311 745

where F16 had reached 0 after 10 iterations. It was stopped at its 18th iteration, unwritten,
so the second diode round of eb36b7d has not run. repair_design's edits (122 buffers in 205
nets and 100 resized cells, legalized among placed cells) are what F16 does not have.

F19: the net-by-net slew repair of 1473497
------------------------------------------

Instead of repair_design, the slow session gives each net over its slew or capacitance limit
one edit (``repair_nets_over_limits`` in flow/fix.tcl): its driver at the next larger size, or
one buffer where the driver is a port, a macro or already the largest size. Its edits::

    pins over slew and capacitance before the net-by-net repair: 280 2; after, estimated: 37 0 (102 drivers resized, 8 buffers)
    antenna nets before: 418; diodes added: 559; sinks for larger gates: 31
    far clock sinks moved to another leaf: 24
    instances new, resized or moved: 936; nets with changed pins, to route again: 1230; reset nets routed again with them: 316

Most resized drivers are clkbuf_1 wire repeaters made clkbuf_2; queue SRAM 0's
``read_data[5]`` got a buf_8 beside the macro pin. The first route session stopped with
DRT-1231 on ``_086815_/S0``, as in every run since F11.

The second session then went::

    12152 2402 1926 585 354 182 164 142 119 94

and in its 10th iteration the router stopped with signal 11 (``drt::FlexGridGraph::search``
under ``FlexDRWorker::routeNet``); route_local.sh ended the make (status 139). No known issue
was found for it. Since 2aee6ab a crashed session is followed by one from the same input whose
router stops one iteration before the crash, and the session after it keeps every wire (tried
on a stand-in router that crashes once). F20 is F19's commit plus that change.

F20: the fix stage of 2aee6ab, stopped unwritten
------------------------------------------------

F20 repeated F19's edits exactly (same counts) and its slow session's second route session
crashed again with signal 11 in its 10th iteration, after the same counts
(12152 ... 119 94), so the crash repeats at a fixed thread count. route_local.sh then ran::

    route_local: attempt 2 crashed (139) in iteration 10; the next attempt stops after 9

The third session stopped after 9 iterations at 94 markers on 27 nets and wrote its database;
the fourth, from that database with every wire kept, stood at 94 after each of its first three
iterations (about 20 minutes). In F16 the 10th iteration of the same kind of session took 77
violations to 0; a session started from a written database begins again at the router's first
iteration settings, and here it did not clear them. F20 was stopped at that point, so the
net-by-net slew repair and the second diode round have no routed result and no sign-off. The
slow session's estimate after its edits (kit's extraction, before routing): 37 slew pins at ss
and no capacitance pin, against 280 and 2 before.

E12, stopped
------------

E12's first route session on c99c3f9 went::

    12606 3555 3120 1552 1091 827 773 716 670 596 525 451 370 345 334 330 319 690 379 340 310 271
    263 249 229 564 317 245 207 195 144 130 130 181 126 107 96 52

Its 38th iteration ran for about 40 minutes, mostly on one worker. It was stopped in its 39th
iteration; the round has no routed database, no timing after routing and no budget count.
Its edits (374 instances) are within the budget of 1,906.
