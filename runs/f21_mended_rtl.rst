F21: five RTL mends, their tests, and the first layout run of the mended RTL
===========================================================================

Five defects were found at the ports of the signed-off RTL (665dc03, sign-off S7). Each is mended
at its cause in 0790481, and each has a test in the project's testbench that fails on the RTL
before the mend and passes after it. Run F21 then started every stage of the flow from an empty
build folder in a clean clone of 0790481, at 8 threads, on a replaced machine (no earlier
database was left).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - A LINK_MAP change (or an AXI reset) between a buffer's pick and its grant lets the new link
       pick the buffer again: the request is loaded twice, a head that is not valid is taken, and
       the buffer gets no request until a core reset, so the table fills
     - ``drr_pacer``: a buffer with its grant in flight (grant high, output not yet loaded) was
       still eligible
     - such a buffer is not eligible
   * - A buffer moved to the link that served it last, as it presents an echo word, is granted by
       both lanes, and its fragment leaves on both links
     - ``drr_lane_select``: the held round-robin winner came from requests registered under the
       old map and was not masked by the current one, while the repeat path was
     - the held winner is masked with the current map
   * - A one-cycle drop of ``link_ready`` costs the link two cycles
     - ``drr_lane_select``: the port ready was cut whenever the first skid entry filled, and
       reaches the word through two registers, so the cut lasted two cycles and the lane ran
       empty for one
     - ready is cut only when the words on their way could overfill the three-word stage (the
       second entry fills, or the first fills while a word is transferred at the port); an
       assertion checks that no word arrives at a full stage
   * - A command that leaves the FIFO as an AXI reset begins is decoded with PAGE_SHIFT's reset
       value
     - ``drr_trigger_ingress``: the page-shift terms followed the core copy at every edge, and
       decode waited for them after a change
     - the terms hold while a command waits in decode, and decode no longer waits
   * - A core reset alone drops ``trig_ready`` between ts_clk edges
     - ``drr_async_fifo``: the read side's reset cleared the write side's open flag and set the
       flush synchronizer asynchronously
     - both are reset by the write side's reset alone, and the open flag closes at a ts_clk edge
       from the synchronized flush; the crossing records name the flops that the core reset
       still clears

Tests
-----

Every test lives in an existing run. "Before" is the RTL of de83a7c, "after" that of 0790481.

.. list-table::
   :header-rows: 1

   * - run, test
     - before
     - after
   * - ``pacing``, LINK_MAP moves buffer 8 during 64 back-to-back grants, 12 trials over the
       grant cadence
     - ``unexpected or repeated request 02800109 on buffer 8``, 65 requests loaded for 64 slots,
       then no request for the next window
     - pass
   * - ``resets``, an AXI reset in traffic returns LINK_MAP from 2 to 0, 6 trials
     - ``unexpected or repeated request 51800104 on buffer 8``, 49 requests for 48 slots
     - pass
   * - ``axi``, LINK_MAP written back to 0 as buffer 3 presents its echo word, 24 trials from
       4 edges before to 7 after the write
     - ``fragment 00300295 of buffer 3 sent on links 0 and 3``
     - pass
   * - ``link_stall``, ``link_ready`` low one cycle at each of the 43 positions of a 40-word
       frame
     - 40 errors, for example ``link 0 ready and idle at word 11 of frame 0``
     - pass, no idle ready cycle
   * - ``resets``, ``axi_rst_n`` at 30 times over a command's crossing, PAGE_SHIFT 5
     - 5 of 30 failures, for example 5 requests for the window's slots at PAGE_SHIFT 4 where 3
       were expected
     - pass, 3 requests at every reset time
   * - ``resets``, ``core_rst_n`` alone at 8 phases of ts_clk and once with ts_clk stopped
     - ``trig_ready changed to 0 0.500 ns after a ts_clk edge`` in all 9 cases
     - pass, ``trig_ready`` low from the third ts_clk edge, and the 3 commands taken before it
       never requested

Sign-off's mutant check on cf3529a (``--only lock,design,bench,mutants,coverage``) caught 26 of
30 and 19 of 20, with the four known survivors and one new one in control logic: the hold of the
page-shift terms stuck off (``'!window_free' stuck at 0``). The decode test above decodes the
command at once, so the hold never mattered in it. A further test in ``resets`` (cdf9e9c) stalls
a command in decode behind a full table and changes PAGE_SHIFT by a write and by an AXI reset
while it waits. With that mutant it gives 26 errors (``no request for buffer 13 slot
000000000000147c``), and it passes on the RTL. On 85d19cd, in a clean clone with an empty HOME
(``make test`` at NUM_THREADS=4), the mutant check caught 26 of 30 and 20 of 20, with the four
known survivors.

The project's proof that the FIFO's read pointer needs no reset (``make
equivalence-fifo_read_reset``) stayed undecided after 600 s on the mended FIFO, and after 2,400 s
in a trial with the limit raised. The harness now asserts the two FIFOs' hidden registers equal,
and the proof passes in 2 s with pdr; its bad input (``fifo_write_open_early``) fails in frame 5
in 1 s (51b8bb1).

The bench's figures are unchanged: link rate 1000, fragment latency 5, request latency 11. The
benches run at WINDOW_ENTRIES 8 only. None of the five mended modules has that parameter.

Layout run F21
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - F21 (RTL 0790481)
     - F3 (RTL 665dc03)
     - run time (F21)
   * - synthesis
     - 72,153 cells, 672,266 um2
     - 72,202 cells
     -
   * - placement, ideal clocks
     - -0.175 ns, 11 endpoints; 12.0 ns: -0.675 ns, 154 endpoints; 52.0%
     - -0.054 ns, 1 endpoint
     - 3,165 s
   * - tree, after its repair
     - -0.463 ns, 28 endpoints; hold -0.356 ns at ff; core_clk 0.442 ns
     - setup met; core_clk 0.442 ns
     - 1,406 s
   * - global-route stage
     - -0.673 ns, 44 endpoints, TNS -15.7 ns (ss session); hold +0.089 ns at ff; core_clk
       0.481 ns, axi_clk 0.378 ns
     - -0.003 ns, 1 endpoint; core_clk 0.450 ns
     - 2,100 s

The worst path at every stage runs from the merger's newest end (``u_merger.newest_end``) through
the page index's shared history advance (``advance``, broadcast to the four index groups) to
``check_distance`` in index group 1, the path that S4 also had worst; none of the mended modules
is on it. Read on the global-route stage's database with the placement estimate
(``report_checks -format full_clock_expanded`` to ``check_distance[4]``), its launch clock arrives
at 4.632 ns and its capture clock at 4.082 ns, so 0.55 ns of core_clk's skew lies against it: the
two branches part at the tree's first level (``clkbuf_1_1_0`` against ``clkbuf_1_0_0``), and the
leaf balance leaves a leaf alone within its 0.35 ns window and 0.2 ns step below the latest
register. The data also crosses about 1.35 mm, from the advance logic at x = 2,405 um, beside the
merger, to the group's registers at x = 1,055 to 1,152 um (``buf_16`` and ``buf_8`` on the way).
Sizing alone does not move it: the route stage's setup repair took -0.691 to -0.689 ns. The tree's first timing report read -3.209 ns at
``u_xbar.g_link[3].u_lane.remaining[9]``, which the tree stage's own repair removed in its first
pass. F21 runs 1.5 to 2 times slower per stage than F3, beside the test runs of this work.

Route, antenna and post-route repair stages
-------------------------------------------

F21 went on in the same build folder (figures from the stages' reports; setup at ss and hold at
ff on the flow's extraction, as each stage reports them).

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - run time
   * - route (detailed routing)
     - 0 markers after the 14th iteration (103,229 after the first, then 69,087, 66,668, 19,037,
       5,975 ... 65, 22, 22, 0); setup -0.689 ns, 63 endpoints (the route stage's setup repair
       stayed at -0.691 to -0.689 ns); hold -0.682 ns at ff before the post-route repair; 440
       nets break an antenna rule
     - 5,361 s
   * - antennas
     - 0 markers after the last round; 440 antenna nets
     - 55 s
   * - post-route repair, ff session
     - hold +0.021 ns, 6 instances changed
     - 195 s
   * - post-route repair, ss session (full route again)
     - setup -0.818 ns on 111 endpoints before, -0.266 ns on 32 (TNS -4.49 ns) after; 1,606
       instances new, resized or moved; 0 markers after routing; hold +0.234 ns at ss; 237 pins
       over their slew limit and 2 over capacitance; 409 antenna nets; core_clk 0.647 ns
     - 6,232 s

Read on the repaired database with its own SPEF (``report_checks`` to the worst endpoint), the
worst path runs from ``u_merger.newest_end[21]`` through 27 cells, eight of them buffers, to
``u_index.g_group[2].u_group.dropped[3]``: launch clock 4.453 ns, capture clock 3.940 ns with
0.145 ns of reconvergence credit, so 0.368 ns of core_clk's skew lies against it, with 0.375 ns
of uncertainty and 0.640 ns of setup time.

The fix stage's slow session on this database read -0.438 ns on 67 endpoints on the kit's
extraction before its edits. Its setup repair (sizing and pin swaps, margin 0.25 ns) reached
-0.133 ns on 27 endpoints on its estimate, with 132 cells resized and 52 pin swaps, after 250
core_clk leaves were delayed. The session then made 1,075 instance changes (533 diodes, 123
resized drivers and 11 buffers for slew) and left 1,598 nets to route. Its first route session
stood at 147 markers in its 24th iteration (13,689 after the first) when the work stopped, and
nothing of it was written.

Trial T21: a tighter leaf balance
---------------------------------

T21 ran F21's tree and global-route stages from F21's placed database, with core_clk's leaf
balance window narrowed from 0.35 to 0.20 ns (an edit of ``flow/clock_balance.tcl`` in the
trial's clone only, not committed), to see whether the skew against the worst path is the
cause of the miss. The balance reached 0.290 ns over 1,118 delay buffers (F21: 0.442 ns over
513), but after the tree stage's own setup and hold repair core_clk read 4.273 to 4.718 ns, a
skew of 0.445 ns, and setup -0.470 ns on 30 endpoints against F21's -0.463 ns on 28. T21 was
stopped there, since the narrower window bought nothing at that stage and doubled the delay
buffers.

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - F21 (window 0.35 ns)
     - T21 (window 0.20 ns)
   * - delay buffers of the balance
     - 513
     - 1,118
   * - core_clk skew after the balance, estimate
     - 0.442 ns
     - 0.290 ns
   * - core_clk skew after the stage's repair
     - 0.442 ns
     - 0.445 ns
   * - setup at ss
     - -0.463 ns, 28 endpoints
     - -0.470 ns, 30 endpoints

CI's test command (``make test`` in a clean clone of 85d19cd, empty HOME, NUM_THREADS=4, beside
F21 and T21) ended without error in about 37 minutes: design, bench, coverage, mutants, the pin
file check and its bad input, the flow through global placement, the early sign-off
(constrained, exceptions, sdc, placement) and the floorplan check with its bad input.

Trial T23: other move sequences in the fix stage's setup repair
---------------------------------------------------------------

T23 ran the fix stage's slow session on F21's repaired database, each variant in a clone of
d57900d of its own, up to its setup repair, and stopped there (an edit of ``flow/fix.tcl`` in the
trial clones only, not committed). The estimate is the session's own, on the kit's extraction,
after its 250 core_clk leaf delays.

.. list-table::
   :header-rows: 1

   * - setup repair
     - worst slack after
     - endpoints under 0, TNS
   * - ``sizeup,swap``, no last gasp (the stage's)
     - -0.133 ns
     - 27 in the repair's count
   * - T23a: ``unbuffer,sizeup,swap``, no last gasp
     - -0.133 ns (4 buffers removed, 128 resized, 52 swaps)
     - 6, TNS -0.452 ns
   * - T23b: ``unbuffer,sizeup,swap,buffer,clone`` with last gasp
     - -0.072 ns (3 buffers removed, 18 inserted, 110 resized, 35 swaps)
     - 3, TNS -0.140 ns

From -0.432 ns on 69 endpoints, sizing and swaps stop at -0.133 ns, with or without buffer
removal; buffer and clone moves with the last gasp reach -0.072 ns on 3 endpoints. The worst
endpoints are ``check_distance`` of index group 1 and ``dropped`` of group 2, from
``u_merger.newest_end`` and from the core copy of PAGE_SHIFT (``u_config.cfg_page_shift[3]``,
through three placement buffers of 0.3 to 0.4 ns each), about 25 cells deep. The fix stage keeps
``sizeup,swap``; the capture-skew stage after it (below) repairs with T23b's sequence.

Fix and final stages
--------------------

F21's fix stage ran again from the post-route repair's database at d57900d, to the end, and the
final stage after it. Figures are the stages' own reports.

.. list-table::
   :header-rows: 1

   * - session
     - result
     - run time
   * - fix, ss
     - 250 core_clk leaves delayed; setup repair (``sizeup,swap``) to -0.133 ns on its estimate;
       1,075 instances new, resized or moved (533 diodes, 123 resized drivers and 11 buffers for
       slew, 43 far clock sinks moved, 32 larger gates); 1,598 nets and 302 reset nets routed
       again, 0 markers. After the route: setup -0.440 ns on 47 endpoints (TNS -7.76 ns), hold
       +0.305 ns at ss, 112 pins over their slew limit, 1 over capacitance, 43 antenna nets,
       core_clk 4.164 to 4.740 ns (0.576 ns)
     - route 5,542 s
   * - fix, ff
     - hold +0.020 ns before; 1 hold buffer and 54 diodes, 55 instances, 45 nets and 303 reset
       nets routed again, 0 markers; hold +0.023 ns, 17 antenna nets
     - route 538 s
   * - final
     - GDS written; setup -0.247 ns on 16 endpoints on the stage's own report, which loads both
       corners at once; that report also reads hold -0.634 ns at ss and -0.607 ns at ff on 422
       endpoints, all on axi_clk to core_clk crossing paths, a figure that the one-corner
       sessions and sign-off do not show (the global-route stage's both-corner report shows the
       same); 17 antenna nets
     -

The setup repair's estimate (-0.133 ns) and the routed result (-0.440 ns) lie 0.31 ns apart;
the route of 1,900 nets moved the worst endpoints, and the stage did not repair again after it.

Sign-off S8
-----------

``signoff run signoff/drr.toml -j 7`` on F21's final database (clean clone of d57900d, RTL
0790481), signoff 1.6d. The machine was replaced while it ran, and its report folder was lost;
the figures below were read from its console output as the checks ended. Its last checks
(exceptions, constrained, mutants) and its summary line were not read. Slack fails without a
pending row, so the run could not end better than SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, crossings, equiv, coverage, parasitics, grid, corners,
       placement, gatesim, power, macros, ir
     - PASS (crossings on the mended FIFO for the first time)
   * - antenna
     - OPEN, 17 nets: worst net42459 on met1 (ratio 403.31 against 400), _030101_ (673.92),
       net44952 (689.41)
   * - electrical
     - OPEN: slew over 0.75 ns on 109 pins at ss (worst queue SRAM 2's addr1[5], 2.062 ns), 18 at
       tt, 4 at ff; capacitance 1 pin, wire55042/X 186.9 fF against 181.3 fF
   * - slack
     - FAIL: setup -0.438 ns at ss on 47 endpoints (TNS -7.696 ns), worst
       ``u_config.cfg_page_shift[1]`` to ``u_index.g_group[1].u_group.check_distance[1]``; hold
       -0.0047 ns at ff on 1 endpoint, ``axi_wdata[0]`` to
       ``u_config.u_slave.access_write_data[0]``, in modes func and shift

The capture-skew stage's first run (K1, below) read the same database on the kit's extraction
before its edits as sign-off did: -0.438 ns on 47 endpoints. The hold miss lies on an input path that the fix stage's fast session had left at +0.023 ns on
its own report, inside the 0.05 ns that the capture-skew stage's fast session now keeps (fe1fe2b).

Trial T22: a larger setup margin at placement
---------------------------------------------

T22 ran placement, the tree and the global-route stage of 0790481 with the placement's setup
margin raised from 0.1 to 0.5 ns (an edit of ``flow/place.tcl`` in the trial's clone only).

.. list-table::
   :header-rows: 1

   * - stage
     - T22 (margin 0.5 ns)
     - F21 (margin 0.1 ns)
   * - placement, ideal clocks
     - -0.130 ns, 13 endpoints (12.0 ns: -0.630 ns, 84 endpoints), 52.0%; 2,415 s
     - -0.175 ns, 11 endpoints (12.0 ns: -0.675 ns, 154)
   * - tree, after its repair
     - -0.258 ns, 17 endpoints; hold -0.356 ns at ff
     - -0.463 ns, 28 endpoints
   * - global-route stage
     - -0.611 ns, 67 endpoints, TNS -15.77 ns
     - -0.673 ns, 44 endpoints, TNS -15.7 ns

T22 gained 0.06 ns at the global route on more endpoints, and was not adopted.

Trial T24 and the capture-skew stage
------------------------------------

The worst endpoints capture on early core_clk leaves while their launching registers have slack
to give. T24 (a trial clone) took T23b's repaired database and delayed the clocks of the 30
worst capturing registers where their launched paths allowed: -0.072 to +0.087 ns on the
estimate; a second repair reached +0.120 ns, hold +0.255 ns at ss, core_clk 4.238 to 4.736 ns.
From this, e2b54ff adds a capture-skew stage (``make skew``, ``flow/skew.tcl`` and
``flow/capture_skew.tcl``) between the fix stage and the final stage: its ss session delays the
clocks of registers under the 0.25 ns margin on the kit's extraction, where their launched
paths and the clock's latest register allow, and repairs setup with T23b's sequence; its ff
session repairs hold (0.05 ns margin from fe1fe2b) and adds diodes. Only the changed nets and
the reset nets are routed again, as in the fix stage.

Its first run (K1, in a clone with a copy of F21's build folder) read -0.438 ns on 47
endpoints before its edits, delayed 60 capture clocks (the index groups' ``check_distance``,
``dropped``, ``read_count`` and ``event_drop``, and ``u_search.lower_any``), and its repair
reached +0.081 ns on its estimate (27 resized, 17 buffers, 27 swaps): 104 instances changed,
252 nets and 303 reset nets to route. The machine was replaced in its first route session, and
nothing of K1 was written; every database of F21 was lost with it.

Run F22: every stage again, with the capture-skew stage
-------------------------------------------------------

With F21's databases lost, F22 built every stage from an empty build folder in a clean clone of
fe1fe2b at 8 threads. Up to the global-route stage it repeated F21 figure for figure: placement
-0.175 ns on 11 endpoints (154 at 12.0 ns), 52.0%; tree -0.463 ns on 28 endpoints; global-route
stage -0.673 ns on 44 endpoints, TNS -15.706 ns, hold +0.302 ns at ss. On this machine its
stages ran no faster than F21's: placement 4,144 s, tree 1,810 s, global route 1,016 s and its
setup repair 2,908 s, hold sessions 1,498 s, 40 s, 101 s and 38 s. At that pace the flow from
synthesis to the final stage takes about ten hours at 8 threads. F22 was stopped in its route
stage, since c7c0584 (below) changes the tree stage.

Trial T25 and run F23: capture delays at the tree stage
-------------------------------------------------------

The capture-skew stage moves the worst endpoints' clocks only after routing, when every stage
before it has repaired around them. T25 ran the tree stage and the global-route stage from F22's
placed database with the same capture delays (``capture_delays core_clk`` at ss, 0.25 ns
margin, up to 60) after the leaf balance and before the tree stage's repair (a trial edit of
``flow/cts.tcl``). The 60 delays went to the index groups' distance and drop registers; the
crossbar lanes' ``remaining`` registers, worst before the repair at -3.2 ns, were left since
their clocks arrive within 0.2 ns of the latest register.

.. list-table::
   :header-rows: 1

   * - stage
     - T25 (capture delays)
     - F22 (as F21)
   * - tree, after its repair
     - -0.331 ns, 26 endpoints, TNS -2.683 ns; hold -0.356 ns at ff; core_clk 0.442 ns
     - -0.463 ns, 28 endpoints, TNS -4.675 ns; hold -0.356 ns at ff; core_clk 0.442 ns
   * - global route, after its setup repair
     - -0.511 ns, 48 endpoints, TNS -11.35 ns
     - -0.674 ns, 49 endpoints, TNS -17.11 ns
   * - global-route stage's end (ss session)
     - -0.429 ns, 53 endpoints, TNS -10.01 ns; hold +0.309 ns at ss, +0.090 ns at ff; core_clk
       0.476 ns
     - -0.673 ns, 44 endpoints, TNS -15.71 ns; hold +0.302 ns at ss

c7c0584 adopts the delays in the tree stage. Run F23 builds that commit from F22's placed
database (placement's inputs are unchanged, so its stamps hold) in a clean clone at 8 threads,
to the final stage. Its tree and global-route stages gave T25's figures exactly (-0.331 ns after
the tree, -0.429 ns on 53 endpoints at the global-route stage's end), as the trial edit differs
from c7c0584 only in its comment. T25 went on in its own clone, ahead of F23, to the final stage.

T25's route stage reached 0 markers after 19 iterations (103,004 after the first, then 68,890,
66,759, 18,266, 5,837 ... 18, 18, 18, 2, 2, 0) in 9,911 s, beside F23's and CI's runs. Its
reports on the global route's estimate: setup -0.404 ns on 39 endpoints (TNS -7.31 ns) after
the stage's setup repair, where F21's stayed at -0.689 ns on 63; hold -0.719 ns at ff before the
post-route repair (F21 -0.682 ns); core_clk 0.495 ns at ss; 446 antenna nets (F21 440). When
this was written T25 was in its post-route repair and F23 in its route stage (68,890 markers
after the second iteration, as T25); neither has an extracted or sign-off figure.

CI's test command on 70b7f47 (clean clone, empty HOME, ``.ci/run`` at NUM_THREADS=4, beside T25
and F23) ended with exit 0 in about 51 minutes: design, bench, coverage and mutants pass, the pin
file check and its bad input, the flow through global placement, the early sign-off
(exceptions, constrained, sdc, placement) and the floorplan check with its bad input.
