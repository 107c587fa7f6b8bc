# DRR: triggered data-request router

The DRR is the triggered data-request router of a TPC readout-unit ASIC. It takes trigger
commands (supernova-burst windows included) from the timing system through an asynchronous FIFO,
merges overlapping windows in a table of open windows, turns each window into page requests to
sixteen readout buffers through a page index of four 512x32 SRAMs and request queues in four
256x32 SRAMs, paces the requests with token buckets per buffer and per link, and frames the
returned fragments with a header, the departure time and a CRC-32 onto four 32-bit links. It is
implemented flat in sky130hd at 80 MHz (12.5 ns); the next stepping reaches 83.3 MHz (12.0 ns) by
timing ECO on the routed database.

![routed layout, signal wiring on met1 to met4 (run F16's final database, commit d097061, signed off as S7)](runs/layout.png)

## Targets and results

Figures name their run (records in `runs/`) and the commit they come from. Timing is sign-off's,
on extracted parasitics with 5% derates, where the run reached sign-off; otherwise the stage is
named. The RTL changed at 0790481 (five mends, `runs/f21_mended_rtl.rst`). Figures marked S8
are of the current RTL: sign-off run S8 read run F21's final database (clean clone of d57900d)
and was cut short when the machine was replaced, its report folder lost, so only the figures
read from its output as its checks ended stand (`runs/f21_mended_rtl.rst`, Sign-off S8). Every
other layout and sign-off figure below is of the RTL before (665dc03). The bench, mutant and
coverage figures are of the current RTL where they name a commit from 0790481 on. S7 is the
last complete sign-off, of the RTL before (not signed off: SIGNOFF FAIL only because the pending row for
setup had nothing left under it, which is removed since; every other miss lies under a row of
`signoff/pending`). It reads run F16's final database: S5's build folder (below) with the fix
stage of d097061 (`runs/f16_f18_fix_stage.rst`, short excerpt `runs/s7_signoff.txt`). S6 read
F15's, the fix stage of 54caaae (`runs/f12_f13_fix_stage.rst`, `runs/s6_signoff.txt`). S5
reads run F3's database, which `make` built at 8 threads from an empty
build folder in a clean clone of 644eb32 through synthesis, placement, the tree, global and
detailed routing and the antenna report (RTL 665dc03, the merger mapped apart, the channel's west
mouths blocked at placement), with the post-route repair and the finish run again at b4a77b8,
whose repair frees scan_en during its slew repair (`runs/s5_signoff_repair.rst`). S4 is the
sign-off of F3's own repair (644eb32), S3 of the same route before any repair, S1 (RTL c9639ee,
J3's route) the sign-off before, and R7 the last of the frozen RTL (b5c0ece). Since aeee7d4 a
fix stage (`make fix`) follows the post-route repair and makes the last edits on the routed
database with only the changed nets routed again; F15 ran it to the end for the first time.

| target | specification | base revision, 12.5 ns | ECO revision, 12.0 ns |
|---|---|---|---|
| setup at ss | met | current RTL: -0.438 ns on 47 endpoints, TNS -7.696 ns, worst `u_config.cfg_page_shift[1]` to index group 1's `check_distance[1]` (S8, d57900d, F21 with the fix stage; no capture-skew stage). RTL before: met, +0.048 ns (S7, d097061; the fix stage repairs setup on the kit's extraction with a 0.25 ns margin). S6 (54caaae): -0.106 ns, 7 endpoints, TNS -0.40 ns, worst from the merger's newest end into index group 3's slot search. S5 (b4a77b8): -0.216 ns, 22 endpoints, TNS -1.58 ns, worst in the merge loop, `u_ingress.window_before` to `u_merger.table_tail` (S5, b4a77b8). F3's own repair: -0.157 ns, 9 endpoints, TNS -0.70 ns, worst from the merger's newest end into index group 3's slot search (S4, 644eb32). Before the post-route repair: -0.383 ns, 74 endpoints (S3). S1 (RTL c9639ee): -0.870 ns, 581 endpoints, merge loop worst. R7 (b5c0ece): -1.743 ns, 1,772 endpoints. At placement with ideal clocks: -0.054 ns, 1 endpoint (F3); the merge loop meets 12.0 ns by 1.067 ns (P12, f02a48c) | not started. S7 at 12.0 ns (`make eco-set`): -0.452 ns, TNS -38.45 ns, 259 endpoints, 1,944 instances on their worst paths against a budget of 1,906. S6: -0.606 ns, 314 endpoints, 2,277 instances. ECO round 1 on S6's database (E12): -0.606 to -0.277 ns on its estimate with 374 instances, route unfinished |
| hold, every corner | 0.05 ns uncertainty | current RTL: -0.0047 ns at ff on 1 endpoint, `axi_wdata[0]` to the AXI slave's write-data register, in both modes (S8, d57900d). RTL before: +0.051 ns worst (ff), +0.135 ns at tt, +0.308 ns at ss, met in every mode and corner (S7). S6 +0.038 ns. S5: +0.021 ns at ff, +0.094 ns at tt, +0.287 ns at ss, met in every mode and corner (S5). S4 +0.023 ns. S3 +0.036 ns, S1 +0.032 ns; R7 -0.704 ns | not started |
| core_clk skew | at most 0.50 ns at ss (plan) | clock check on F16's final database (d097061): passes in both modes at ss and ff, core_clk 0.469 ns at ss (4.198 to 4.667 ns), axi_clk 0.303 ns, ts_clk 0.211 ns; the check reads the flow's extraction, and sign-off's figure on the kit's extraction is 0.549 ns, over the plan's target (S7). F15 (54caaae): core_clk 0.451 ns, axi_clk 0.774 ns, fails. S5's: 0.614 ns at ss (4.047 to 4.661 ns), fails; sign-off's figure 0.615 ns. S4 0.586 ns, S3 0.697 ns, S1 0.713 ns, R7 1.65 ns. Trial R2 (three rounds of the repair's skew step): 0.461 ns on the step's parasitics, 0.581 ns after the fresh route | frozen with the base |
| clock tree, sign-off | clock-pin slew 150 ps at tt, port registers within 0.5 ns | no pin over 150 ps, port registers within their window, 0.374 ns (S7). S6 the same. S5: 10 pins over 150 ps, worst 266.2 ps, all on one leaf net routed on met1 and met2; port registers within the window, 0.405 ns (S5). S4 10 pins, worst 288.9 ps; S1 31 pins; R7 135 pins | frozen with the base |
| link rate, sustained | 1000 words per 1000 cycles | 1000 (sign-off bench `workload`, `make test` on 85d19cd, RTL 0790481); 1000 in S5 (RTL 665dc03) | same RTL |
| fragment latency | at most 6 cycles | 5 (sign-off bench `latency`, 85d19cd); 5 in S5 | same RTL |
| request latency | at most 11 cycles | 11 (sign-off bench `latency`, 85d19cd); 11 in S5 | same RTL |
| open-window table | 8 to 16 entries | 8 windows in 8 places (merge run capacity case, cdd2796) | same RTL |
| die outline | frozen at RTL freeze, at most 5,679,000 um2 | 2911.80 x 1950.24 um (5,678,709 um2), 45.95% starting utilization (R8) | same outline |
| size | 74,000 cells (locked ceiling) | current RTL: passes (S8; 72,153 cells in synthesis, F21). RTL before: 72,194 cells in sign-off's count, 94,577 placed with the tree, buffers and taps, 54.9% utilization (S4); 72,202 in synthesis (F3, P12) | not started |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (sign-off mutants check, `make test` on 85d19cd); 26 of 30, 20 of 20 in S5 | same RTL |
| line and branch coverage | 90% | 100% of lines, 99.4% of branches (`make test` on 85d19cd, and S5) | same RTL |
| routing | no overflow, no violation | DRC and LVS pass at sign-off (S7, S6, S5, S4); the fix stage's local routes reached 0 violations, the slow session's in 10 iterations and 2,500 s (F16); the fix stage's local routes reached 0 violations, the slow session's in 9 iterations and 1,320 s (F15); the post-route repair's fresh route reached 0 violations after 22 iterations (F3); the route stage's detailed route reached 0 after 23 iterations in 68 minutes (F3). F2 without the west mouths' blockages: 985 violations after 16 iterations, ended unfinished. Layers: 67.4% of the wire on met1 and met2, 5.6% on met4 (S5) | not started |
| antennas | no violation | current RTL: 17 nets, worst net42459 on met1 at 403.31 against 400 (S8, d57900d). RTL before: 28 nets (S7); 32 nets (S6, fix stage's diodes); 403 nets (S5); 385 (S4); 452 before the post-route repair (S3); S1 520, R7 540 | not started |
| slew and capacitance | Liberty's and 0.75 ns | current RTL: 109 pins over in slew at ss (worst queue SRAM 2's addr1[5], 2.062 ns), 18 at tt, 4 at ff; 1 over capacitance, wire55042/X 186.9 fF against 181.3 fF (S8, d57900d). RTL before: 223 pins over in slew at ss, 13 at tt, 5 at ff; 1 over capacitance, 34.9 fF (S7). S6: 226 pins over in slew at ss, 13 at tt, 5 at ff; 1 over capacitance, 34.9 fF. S5: 221 pins over in slew at ss, 13 at tt, 5 at ff; 1 over capacitance, 34.9 fF on queue SRAM 0's dout1[5] (S5). S4 with scan_en held in the repair: 880, 96 and 46 (660 of those at ss on the scan-enable network) and 1 at 32.67 fF; S3 844 and none; S1 1,167 and 6 | not started |
| static IR drop | 3% per rail, each SRAM at 3 mW | current RTL: passes, figure not kept (S8). RTL before: 0.51% (9.23 mV, S7). 0.51% (9.18 mV, S5). S4 0.51%, S1 0.58% | not started |
| power on the workload | | current RTL: passes, figure not kept (S8). RTL before: 145.63 mW at tt (S7). 145.66 mW (S6). 145.10 mW (S5). S4 145.11 mW, S1 156.55 mW | not started |
| change budget | at most 2% of instances | | not started (the check fails on its bad input, `make eco-budget-bad`) |

## Status

Nothing is signed off, and release 1.0 has not been made.

The current RTL (0790481) mends five defects found at the ports of the RTL that S7 signed off:
a LINK_MAP change or an AXI reset between a buffer's pick and its grant granted one request
twice and then stalled the router; a buffer moved to the link that had served it last, as it
presented an echo word, sent its fragment on both links; a one-cycle drop of `link_ready` cost
the link two cycles; a command leaving the FIFO as an AXI reset began was decoded with
PAGE_SHIFT's reset value; and a core reset alone dropped `trig_ready` between ts_clk edges.
Each has a test in the testbench that fails on the RTL before and passes on the mended RTL, and
one more test kills the mutant that sign-off's mutant check found surviving in the new decode
hold (`runs/f21_mended_rtl.rst`). The benches, mutants (26 of 30, control 20 of 20 on 85d19cd)
and coverage pass, with link rate 1000, fragment latency 5 and request latency 11. The interface
note states the mended behaviour (when a fragment has started, when the links follow a LINK_MAP
write or an AXI reset, the PAGE_SHIFT that decodes a command, and when `trig_ready` falls after a
core reset) and closes nine further gaps.

Open for the current RTL: setup and hold at sign-off, and so its sign-off. Run F21 built every
stage from an empty build folder in a clean clone of 0790481 at 8 threads, with the fix stage
and the final stage of d57900d. Sign-off S8 on its final database (`runs/f21_mended_rtl.rst`)
reads setup -0.438 ns on 47 endpoints at ss, worst from the core copy of PAGE_SHIFT and from the
merger's newest end into the index groups' slot search (a path that no mend touches), and hold
-0.0047 ns at ff on one input path (`axi_wdata[0]`); crossings, the benches, equivalence,
coverage, power and IR drop pass, and antenna (17 nets), slew (109 pins at ss) and capacitance
(1 pin) stay open. S8 was cut short by the machine's replacement, and its last checks and its
verdict were not read. From trials T23 and T24 on F21's database, e2b54ff and fe1fe2b add a
capture-skew stage (`make skew`) after the fix stage: it delays the clocks of capturing
registers that miss the 0.25 ns margin where their launched paths allow, repairs setup with
buffer and clone moves, and repairs hold at ff with a 0.05 ns margin. Its first run (K1) reached
+0.081 ns on its estimate before its route, and was lost with the machine in that route, with
every database of F21. Run F22 built every stage again from an empty build folder in a clean
clone of fe1fe2b at 8 threads and repeated F21's figures up to the global-route stage (-0.673 ns
on 44 endpoints); at its pace on this machine the whole flow takes about ten hours. Trial T25
made the same capture delays at the tree stage, before its repair, and the global-route stage
then ended at -0.429 ns on 53 endpoints, TNS -10.0 ns (F22 -15.7 ns); c7c0584 adopts them, and
run F23 builds that commit from F22's placed database to the final stage (equal to T25 through
the global-route stage). T25's route stage reached 0 markers with setup -0.404 ns on 39
endpoints on the global route's estimate, where F21's read -0.689 ns on 63. No extracted or
sign-off figure of the capture delays, and no routed figure of the capture-skew stage, exists
yet. CI's test command passed by hand on 70b7f47 (`runs/f21_mended_rtl.rst`). Until a sign-off of the current RTL passes setup and hold, the
closing figures of the RTL before (S7) are the last met ones.

The base revision of the RTL before the mends met timing at 12.5 ns at sign-off but did not pass
it. Its last sign-off (S7, commit d097061, on run
F16: S5's database with the fix stage on the kit's extraction) ends SIGNOFF FAIL on one item,
the pending row for setup, under which nothing fails any more and which is removed since; with
it gone the same figures read SIGNOFF OPEN. Setup is met (+0.048 ns at ss), and hold (+0.051 ns
at ff), clock-pin slew, port skew (0.374 ns), DRC, LVS, routing, IR drop, power, equivalence,
the benches, mutants and coverage pass. Antenna (28 nets), slew (223 pins at ss, 13 at tt, 5 at
ff), capacitance (1 SRAM output pin) and the record stay open, each in `signoff/pending` with
its figure. The project's own checks all pass on F16's final database: the clock check in both
modes at ss and ff (core_clk 0.469 ns, axi_clk 0.303 ns at ss), scan shift (16 of 16 chains)
and four-state. The clock check reads the flow's extraction; sign-off's skew figure on the
kit's extraction is 0.549 ns, over the plan's 0.50 ns.

Closed in the latest runs (T16, F16 to F20, S7, `runs/f16_f18_fix_stage.rst`):

- Setup at sign-off. The flow's extraction had read the routed block 0.106 to 0.143 ns more
  kindly than sign-off; the kit's own extraction rules and via resistances read S5's and F15's
  databases exactly as sign-off did (-0.216 ns on 22 endpoints, -0.106 ns on 7). The fix stage
  repairs setup and reports on that extraction with a 0.25 ns margin (d097061): S7 +0.048 ns.
- axi_clk's skew. The far sinks of the AXI slave's slow leaf join a nearby leaf of the same
  clock after the last resizer command instead of a clkbuf_8 behind a 590 um wire: axi_clk
  0.303 ns at ss on F16 against F15's 0.774 ns.
- ECO routes no longer stop on guides: a repeater placed beside its net's stored guides gets a
  bridge box to them (c99c3f9), after F17 and ECO run E12 stopped with DRT-0218 on ten nets.
- A route session that the router crashes is retried up to the iteration before the crash
  (2aee6ab), after F19 stopped with signal 11.

Stopped unfinished: F19 and F20, with the net-by-net slew and capacitance repair of 1473497
(on the kit's estimate 280 slew pins to 37 and 2 capacitance pins to 0, with 102 resized drivers
and 8 buffers) and the second diode round of eb36b7d. The router crashed in both at the same
iteration (signal 11); with the retry of 2aee6ab F20's route stood at 94 markers and did not
clear them, so neither change has a routed result or a sign-off. ECO run E12 (round 1 on S6's
database) stood at 52 violations after 38 route iterations and was stopped. No ECO round has
been routed to the end.

Closed in the runs before (F12 to F15, `runs/f12_f13_fix_stage.rst`):

- The fix stage runs to the end. Its local guides had given an unchanged pin outside its net's
  stored guides a box to the nearest covered pin, up to 625 x 466 um on met1 to met4, and the
  slow session's route stood at 412 violations after 11 iterations (F13); with a box to the
  nearest stored guide instead (54caaae) it reached 0 in 9 iterations (F15), and the split of
  the AXI slave's slow clock leaf (185e790) removed the met2 short against queue SRAM 1 that F9
  could not route away.
- The slow session's slew repair is a setting, off by default (832bd3e): with it, F12 routed
  1,260 nets against 795 and stood at 230 violations after 22 iterations. It has not been run
  with the guides of 54caaae.
- The fix report stops when the router's report is missing (7206c52), seen to fail on a
  missing file.
- `make views` built every hand-off view of S5's database in 8 minutes at 2 threads (V1).

The machine was replaced after runs F2 and P15, whose databases were lost, and every database
was rebuilt from committed files: run F3 built every stage with `make` at 8 threads from an
empty build folder in a clean clone of 644eb32, with placement 34 minutes, the tree 5, the
global-route stage 21, the route stage 84 (detailed routing 68), and the post-route repair 95
(its fresh route 79), 4 hours in all; its figures up to the global route equal P15's. With
sign-off (44 minutes) the base revision's stages and its sign-off take about five hours at 8 threads;
`make signoff` also builds the views and the ECO revision, which have not been run on this
netlist.

Closed since R7:

- The open-window table holds WINDOW_ENTRIES windows: head, tail and every buffer's issue
  position carry a lap bit, and an assertion in the issue groups checks in every cycle that
  each position lies from the head to the tail. The merge run stores eight back-to-back windows
  with eight masks in eight cycles without a stall, then fills, drains and refills the table.
- The merge loop is rebuilt after a design review of the changed plan (doc/design_review.rst,
  third review): s - 1 is registered beside the window, the end + 1 registers are gone, each
  entry's enable is its own hit with no older hit, and the tail place loads every taken window.
  At global route the miss fell from -1.324 ns (R7) to -0.622 ns (R8), and to -0.224 ns with the
  rebuilt tree (R10).
- The clock tree is rebuilt (runs C1 to C5): clock gates cloned to one leaf each at their
  registers' centroid, SRAM clock pins seated in register leaves with a buffer each, leaves
  balanced after the tree, and the divider's gate on an early tap of its own with axi_clk's
  leaves balanced at ss alone. After the tree the clock check passes on placement parasitics.
- Global routing is a stage of its own, with hold repaired after it one corner at a time, and
  the tree stage's both-corner hold cells removed there. A post-route repair stage on extracted
  parasitics, one corner a session, follows detailed routing.
- The die outline is frozen; the floorplan check judges it and reports utilization against it
  (45.95%). It fails on R6's database, whose die was 2904.90 x 1944.80 um.
- The testbench settles two gaps of the specification (how long round robin can keep a large
  head waiting, and a DEPTH written below the level) and runs more reset cases.
- The ECO machinery is written: rounds in eco/, the change budget check, signoff/drr_eco.toml
  with its [frozen] table, views for both revisions, and `make eco-set`, which gives the failing
  set at 12.0 ns on sign-off's parasitics.
- The resets run passes from all ones and from random starts (`make random-start`). It had
  sent windows over index entries that it never wrote, which read as valid 4095-word
  descriptors from all ones, and the AXI slave kept its random start value through the
  power-up reset in Verilator. Both were testbench faults; the RTL is unchanged.
- The Liberty views are written without the SDC's driving cells, since OpenROAD's timing model
  counts them into every arc (core_clk's tree arcs 22 ps shorter on R7's database at ff).
- Detailed routing of the current RTL converges: R13 routed R11's global route with no diodes in
  17 iterations and 74 minutes to 0 violations. The diodes at global route had been the cause of
  R12's and R11's slow routing. repair_antennas legalizes cells around each diode, and routing
  from the guides that it left began with 188,450 violations, against 108,271 without diodes and
  104,749 with the diodes and a fresh global route after them (D2 to D4). With the diodes and a
  fresh global route, R14 still had 209 violations after 19 iterations and was stopped.
- Antennas are fixed by larger gates, not diodes (runs J1 to J3). Every one of R13's 1,453
  antenna nets breaks the side-area ratio of a metal layer with its driver already joined, and
  there a diode_2 raises the limit by about 6%, so R11 needed 16,515 diodes and still left 101
  nets. The route stage now gives each gate that the router's estimate puts over the ratio a
  larger one (a buffer becomes a buf_16, any other sink gets a buf_12 beside it), in two rounds
  with a fresh global route after each, and then adds jumpers. J3 ran it on R11's global route:
  detailed routing reached 0 violations in 23 iterations and 90 minutes, at R13's pace, and left
  520 antenna nets. Diodes are no longer used.
- The merge loop no longer ends at the table's end registers (doc/design_review.rst, fourth
  review). A merging entry's end is written one cycle after its hit from a shared end register,
  and two copies of a per-entry extend flag select the shared register's compares and the
  table's end outputs. `make equivalence-merge_end_flag` proves the merger equal at every port
  in every cycle to the earlier one, at WINDOW_ENTRIES 3 (36 s), and its bad case gives a
  counterexample. At placement the loop now meets 12.5 ns by 0.124 ns (P11), against a miss of
  the enable tree and the data-enable setup before.
- The global-route stage balances core_clk's and axi_clk's leaves on the global route's
  estimate before its repairs and hold sessions, and the route stage repairs slew after the
  antenna gates, so that the one detailed route lays both (F1).
- Synthesis maps for delay against 9.0 ns, which left the cell count unchanged and took setup at
  placement from -0.214 to -0.061 ns (P10, P11).
- Synthesis maps the merger apart from the rest, from its balanced structure and without ABC's
  rewriting, which had rebuilt its compare trees as chains of 15 to 18 cells. At placement with
  ideal clocks the merge loop now meets 12.0 ns by 1.067 ns, against a miss of 0.376 ns, so the
  plan's target for the loop is met, and 12.5 ns is met at every endpoint (P12, f02a48c). The
  netlist has 2,255 more cells (72,202).
- The global-route stage's slow-corner hold session repairs setup last, with every hold cell
  held as it is. The fast corner's session sees no slow-corner setup, and on P12's tree
  database it put a delay cell (1.16 ns at ss) on an input port ahead of a 6 ns path, so that
  68 endpoints missed 12.5 ns at ss alone by up to 1.030 ns; with the repair the same database
  read -0.060 ns on 2 endpoints, with hold unchanged at ss and ff (P14, commit 3447d8f).
- The skew step takes up to three rounds on a fresh estimate each. A delay buffer unloads its
  leaf's parent net, so the leaves left on that net arrive earlier, and one round took P11's
  core_clk skew from 0.453 to 0.534 ns on the global route's estimate; three rounds on the same
  database gave 0.433 ns (3447d8f).
- The global-route stage's skew step adds delays only (55baec8). A bypass of a balancing buffer,
  made by odb edits, stopped P15's stage with EST-0104 in the resizer's next command and had
  raised axi_clk's skew from 0.431 to 0.535 ns; on P14's and F2's global routes the step made no
  bypass, so their databases are unchanged by it.
- The route stage repairs setup after its slew repair, with the hold cells held. On P14's
  global route the slew repair's wire buffers had taken the merge loop's path to the table's
  tail pointer from -0.203 to -0.806 ns, and the repair brings the estimate to 0.000 ns with
  hold unchanged (trial on P14's database, d894c55).
- Detailed routing converges again. The placement stage keeps global placement out of the
  channel's two west mouths with soft blockages (644eb32), where the fragment ports' registers,
  hold and antenna gates, clock buffers and the crossbar's lane muxes had met the west band's
  wires and stalled every route of the merger-mapped netlist (D1: 4,089 of 5,941 violations in
  the south-west mouth after the sixth iteration; F2: 985 after sixteen, ended unfinished). F3's
  route stage reached 0 violations after 23 iterations in 68 minutes, and the post-route
  repair's fresh route after 22 in 79 minutes (`runs/f3_full_flow.rst`).
- The post-route repair ran to the end on this netlist for the first time (F3): setup from
  -0.383 to -0.157 ns and from 74 to 9 endpoints at sign-off (S3 against S4), antenna nets from
  452 to 385.
- CI passed on a clean clone of 644eb32 with an empty HOME and NUM_THREADS=3 in 28.1 minutes
  (19:25 to 19:54), beside F3's 8-thread run. Since then only the post-route repair stage
  (flow/repair.tcl) and the records changed, which CI does not run.

Open (the items below were written on S5's figures; S7's are in the targets table, in the
pending rows and in `runs/f16_f18_fix_stage.rst`):

- The project's clock check reads the flow's extraction (core_clk 0.469 ns on F16's final
  database); on the kit's extraction, which sign-off uses, the same database reads 0.549 ns, over
  the plan's 0.50 ns. The fix stage's skew step also works on the flow's extraction, since on the
  kit's it made 326 delays and left 0.565 ns on its estimate (T16).
- The slew repair: repair_design in the fix stage (FIX_SLEW_REPAIR=1) stalled the route (F18:
  311 violations after 17 iterations); the net-by-net repair has not reached a sign-off.
- No ECO round has run on S6's database, and none has been routed to the end: E11 (round 1 on
  S5's database, with the long local guides) stood at 95 violations after 32 iterations and was
  stopped.
- (Closed in S7, +0.048 ns; kept for its history.) Setup missed 12.5 ns by 0.216 ns on 22 endpoints at sign-off (S5), in the merge loop
  (`u_ingress.window_before` to `u_merger.table_tail`); F3's own repair had left -0.157 ns on 9
  endpoints from the merger's newest end into index group 3's slot search (S4), and the same
  route before any repair -0.383 ns on 74 (S3). S1 (RTL c9639ee) -0.870 ns on 581 endpoints. At
  12.0 ns on S5's slow-corner parasitics (`make eco-set`), 328 endpoints fail (-0.716 ns, TNS
  -68.7 ns), with 2,336 instances on their worst paths against the ECO's budget of 1,892 (2% of
  94,600); S4 344 endpoints and 2,446 instances, S3 555 and 2,985, S1 1,277 and 5,122.
- The post-route repair's full route undoes part of what the repair fixed before it: on S5 the
  skew step's 0.566 ns on its estimate came out at 0.614 ns, and the antenna gates were met by
  403 violations elsewhere. The fix stage (`make fix`, aeee7d4 to f1d1016) makes the last edits
  after that route and routes only the changed nets, on their stored guides and local ones,
  without a global route: delays at core_clk's early leaves, sizing for setup, slow clock leaves
  moved to met3 and met4, a diode at each antenna gate that no diffusion joins (96% of S4's
  violations, where a diode raises the limit from 400 to about 2,774) and larger gates at the
  others, and hold at ff. Trials E5 to E9 and runs F5 to F7 found how: routing the changed nets'
  neighbours with an incremental global route gave a full route's count (E5), holding the tree's
  wires stopped the router (E6), and a retry after DRT-1231 in the same session left the route
  stalled near 4,700 violations (E8, F7), where a fresh session converges (E9). Measured on
  E9's database after four iterations (714 markers left, so indicative only), the local route
  keeps what the edits fixed: core_clk skew 0.462 ns at ss against F3's 0.586 ns, setup met on
  the flow's extraction, 24 antenna nets against 385. Run F8, the stage of f1d1016 on S5's
  database, routed its slow session from 9,449 violations after the first iteration to 1 (a met2
  short) after the 38th, but the router's later iterations ran on one thread, 8 to 10 minutes
  each, and F8 was stopped at its 49th iteration unwritten (`runs/e5_e9_post_route_fix.rst`).
  No sign-off of the fix stage exists yet. Since F8 the stage caps the router at 40 iterations
  and routes the nets at any remaining markers again in a new session from its result, up to six
  sessions (flow/fix_route.tcl). Run F9 (4b640b4 on S5's database) ran the slow session's route
  to 1 marker after 40 iterations, a met2 short of the AXI slave's clock leaf, which the stage
  had moved to met3 and met4 across queue SRAM 1, and no later session removed it. On the flow's
  extraction at ss that result read setup met (0.000 ns), core_clk skew 0.454 ns, 27 antenna nets
  (S5's database: 405 by the same check) and 228 slew pins, not sign-off figures. F9's fast
  session ended at the same marker and F9 has no final database
  (`runs/f9_f11_fix_stage.rst`). Since then the slow session also repairs slew (ddb7efd), splits
  a slow clock leaf at its far registers with a clkbuf_8 instead of moving it across a macro
  (185e790, run F11, unfinished), and a session after markers keeps every wire (3c42731).
- Routing a change on a routed database: the post-route repair routes the whole block again
  from a fresh global route once its repairs are made (trial M6). Routing only the changed nets
  stalled on J3's and S1's databases (M4, M5, J5, E4), before the west mouths were blocked at
  placement. On F3's database the fix stage's route converged where its first attempt ran in a
  session of its own (E9: 7,054 to 714 violations in four iterations), and stalled where a
  DRT-1231 retry ran in the same session (E8, F7). Every such route stops with DRT-1231 on a few
  pins (RESET_B pins of reset nets on F3's and S5's databases, and one mux select); the fix stage
  therefore routes every reset net again and retries in a new session. Since a4d9af7 the ECO
  rounds route as the fix stage does (flow/route_local.sh), with no incremental global route.
  Trial E10 ran round 1 on S5's final database at 12.0 ns: the estimate went from -0.716 to
  -0.310 ns, and its route went from 12,285 violations to 20 in 37 iterations and was unfinished
  at landing, so no ECO round has been routed to the end.
- Antennas: 403 nets break a rule on S5's database (S4 385). The post-route repair gives larger
  gates from the check of the routed database (S5: 189 buffers made buf_16, 375 buf_12 added) and
  routes the block again, which lays new wires with new violations. In S4's report 494 of the
  516 violations are ratios against 400, on a gate whose piece of wire no diffusion joins at that
  layer (325 of them on nets with a piece under 5 um on the layer above, a jumper; on
  net50662, read by hand, that jumper lies about 850 um from the gate, near the driver, and
  leaves 690 um of met3 at the gate with no driver; the jumpers' places on the other nets were
  not measured); a diode at the gate raises that limit to about 2,774. The fix stage adds those diodes and routes only their
  nets; the earlier reading that a diode adds only 6% holds for the other 22, where the driver's
  diffusion already counts.
- core_clk skew is 0.614 ns at ss on S5's final database against the plan's 0.50 ns, so the
  clock check fails (S4 0.586 ns, S3 0.697 ns before any repair, S1 0.713 ns). The repair's skew
  step balances on the extracted wires and its full route then lays the tree's nets anew: on
  S5 its 456 delays gave 0.566 ns on its estimate and 0.614 ns after the route, and with three
  rounds (R2) 0.461 and 0.581 ns. The fix stage balances after that route (169 delays on S5's
  database, 0.464 ns on its estimate) and routes only the changed nets. Holding the tree's wires
  through a full route stopped the router with DRT-1231 on 126 pins (E6).
- The layer item is not met: on S5's route 67.4% of the wire lies on met1 and met2 and 5.6% on met4
  (S4 67%, 5.5%). Nets that the tree's balancing steps made after the tree route as signals, on
  met1 and met2: one of them, 1,050 um long, gives every register clock pin over 150 ps at tt.
- Slew is over 0.75 ns on 221 pins at ss, 13 at tt and 5 at ff (S5), worst 2.142 ns. The
  post-route repair now frees scan_en during repair_design (c395ec6): S4, with it held, had 880
  pins at ss, 660 of them SCE pins of the scan-enable network, since the resizer leaves a
  constant net alone (trials T1, T1b). In the global-route stage, freeing it found only 20 more
  violations and raised core_clk's skew on the estimate from 0.450 to 0.556 ns (G3), so it stays
  held there and in the route stage. One SRAM output (queue SRAM 0's dout1[5]) is over its
  capacitance limit after the repair's full route (34.9 fF against 27.56 fF on S5); no stage
  puts a buffer at an SRAM output after routing.
- With 665dc03 and the full mapping the tree builder made a later tree than for c9639ee:
  core_clk's insertion delay at ss after the tree was 4.726 to 5.312 ns with 0.586 ns of skew,
  against 4.130 to 4.474 ns and 0.344 ns (P10 against F1). With the merger mapped apart it was
  4.506 to 4.935 ns, 0.430 ns (P12).
- The detailed-routing stall of the merger-mapped netlist and the trials against it (D1 to D3,
  G1, G2, X1, P15) are recorded in `runs/d1_route_diagnosis.rst`, `runs/g1_channel_adjustments.rst`,
  `runs/x1_route_piece.rst` and `runs/p15_mouth_blockages.rst`; the blockages of P15 closed it.
- A routed piece of the block (a 200 um window of D1's database, X1) routed a sizing change of
  159 cells in four iterations; a net with a fixed wire, which the router's source suggested
  would keep later iterations from ripping up every net, changed nothing. Why the whole block's
  routes of a change stalled on J3's database (M4, E4) is still open.
- CI takes about 30 minutes against an aim of 20 (28.1 minutes at 644eb32 with NUM_THREADS=3
  beside an 8-thread run, 35.8 at b45de0b, 56.0 at e493b3e beside two). Global placement takes
  most of it. With a timestamped log at 4 threads (P13) it took 37.3 minutes, of which the
  first timing-driven iteration took 25 (15 of them in the resizer's rebuffering), the 15
  routability iterations 4 and the second timing-driven iteration 7. The source checks already
  run beside the flow. A shorter placement would no longer be the real flow's.
- The ECO waits for a signed-off base; no round has been routed to the end (E1, E2, E4). On S1's
  database at 12.0 ns a first round changed 704 instances (budget 1,836) and left setup at
  -0.923 ns on its own estimate (E4), so sizing and pin swaps within the budget do not reach the
  merge loop. `make signoff` also runs `make signoff-eco`.
- Four mutants survive (26 of 30). Each is proved harmless by formal checks, the cursor ring
  step as an issue group equal to the original at WINDOW_ENTRIES 2, driven by a model of the
  table and the history. Details below.
- The specification accepts that an oversubscribed link can starve a large head request; the
  wait is bounded only under the bucket conditions that the interface note gives.
- Limits of the tests of the five mends (`runs/f21_mended_rtl.rst`). The benches run at
  WINDOW_ENTRIES 8 only, although none of the mended modules has that parameter. The link-move
  tests accept a fragment on the old link only up to 5 edges after the move, which holds with
  every link ready; no test moves the map under link back-pressure. The failing alignments are
  narrow (one phase of four in the grant cadence), and the sweeps cover every phase at the
  bench's own timing. The stalled-decode test expects exactly ten commands out of the FIFO (eight
  in the table, one held window, one in decode), a depth that the interface note does not state.
  A metastable first stage, which gives the fourth ts_clk edge for `trig_ready` after a core
  reset, is not simulated. None of the new tests has run on a gate-level netlist.
- The FIFO proof (`make equivalence-fifo_read_reset`) takes a reset release and a clock edge in
  the same step as reset first. A core-reset release at the instant the write side enters a
  reset again, which needs a write-side reset shorter than the minimum, is not covered.
- The merger's serial-compare faults patch (`tests/cases/merge_compare_faults.patch`) no longer
  applies to the merger (already so at de83a7c), so that bad input of the merge run was not run.

### Surviving mutants

Each of the four survivors changes nothing at the ports under the interface rules, so no test
within the specification catches it:

- the AXI4-Lite read handshake without `axi_arvalid` (`drr_axi_slave`), which differs only for a
  master that drops ARVALID before ARREADY. `make equivalence-axi_read_valid` proves it equal at
  the slave's ports under that rule (abc pdr, about 1 s).
- the trigger FIFO's read pointer without its reset (`drr_async_fifo`). In a reset of both
  sides it steps toward the cleared write pointer, one entry per core cycle, and reaches it
  within 15 cycles, inside the 256 ns minimum length. `make equivalence-fifo_read_reset_walk`
  proves that the pointer and its write-side synchronizer are zero when both sides leave such
  a reset, with every reset pin low for at least 20 core edges and at most two core edges
  between ts_clk edges (abc pdr, about 30 s). It fails with 18 core edges. With that result as
  an assumption, `make equivalence-fifo_read_reset` proves the two FIFOs equal at their ports
  (abc pdr, about 2 s). Its harness also asserts that both copies hold the same registers,
  except the variant's read pointer and its write-side synchronizer during a reset of both
  sides, when the original's pointers are zero, its write side closed and its read side
  flushing. With these the assertions are inductive. `fifo_write_open_early.patch` fails in
  frame 5 at `write_ready`.
- the queue memory's port-0 select held on (sign-off's mutant 20, `port0_select` stuck at 1 in
  `drr_sram_256x32` of `drr_request_queue`, group 0), which writes the group's pending word to
  its buffer's next free word in every idle cycle. That word would only matter with 64 words of
  one buffer in the SRAM. `make equivalence-queue_memory_bound` proves on the mutant that no
  buffer ever has more than 63 words in the SRAM, under two rules of the queue's interface: a
  head is taken only while it is valid, and a buffer has at most 64 words between its queue
  write and the release of its credit, and a released credit brings a new queue write no
  earlier than 2 cycles after `queue_release` (the page index takes 7). The bound holds for
  every stimulus within these rules, so no testbench case can catch the mutant. With the bound
  as an assumption, `make equivalence-queue_memory` proves the two queues equal at their ports.
  There each SRAM keeps only the word at one free address, the same in both copies, and a read
  of any other word returns one free value in both, so a first read that differs shows at the
  ports. One data bit per group stands for the 32, because no data bit reaches a pointer,
  select or address. The check also asserts the macro's rule against a write and a read of one
  word in one cycle, in both copies. The mutant patch holds the select on in all four groups.
- the cursor ring step of 0 instead of 1 after a pick (sign-off's mutant 30, `read_slot + 7'd1`
  in `drr_issue_group`, group 1), which starts the next search at the picked slot. That slot's
  fetched mark is set until the slot leaves the history, and from then on the search starts at
  the oldest slot of the history instead. The entry cannot end at the picked slot while slots
  remain, because the end only grows. No testbench case can catch it.
  `make equivalence-cursor_ring_mark` proves this at WINDOW_ENTRIES 2 (commit d8233cc). The
  original group and the mutant's run side by side on the same inputs, driven by a model of
  the merger's table and the page index's history of E. The check proves that at every scan
  from a picked slot within the history the slot is marked, and that the entry does not end
  there unless the scan is empty. It also proves that both groups hold the same state, except
  that the original's cursor ring stands one slot above after a pick, and that their ports agree
  in every cycle. `port1_address` is compared only while `port1_select` is high, and
  `queue_write_word` only with `queue_write`, since the index SRAM and the request queue use
  them only then. Both slot searches are cut. The rules that the cut relies on are proved on
  the search itself by `make equivalence-slot_search_range`: a found slot lies in its ring
  range, and two searches give the same result from equal lower ends, or when one starts a slot
  above a marked lower slot of the other that is not the upper end. The model of the table and
  the history is not itself checked against `drr_window_merger` or `drr_page_index`. Both
  groups are built with GROUP 0, which sets only two constant bits of `queue_write_word`. The
  argument does not depend on the table size, but the proof covers 2 entries and the design
  has 8.

The checks were run on this commit's RTL, one at a time:

| check | engine | result | time |
|---|---|---|---|
| `queue_memory_bound` | bmc3 to 8 frames, then k-induction | proved | 23 s |
| `queue_memory` | scorr, bmc3 to 8 frames, then k-induction | proved | 10 s |
| `queue_memory_bound` with `queue_take_empty_head.patch` (no pacer rule) | same | fails in frame 1 | 3 s |
| `queue_memory` with `queue_idle_write_oldest.patch` (idle write on the oldest queued word) | same | fails in frame 5, on the write-and-read rule | 6 s |
| `cursor_ring_mark` | bmc3 to 8 frames, then one induction step of 2 frames per assertion | proved, 165 of 165 steps | 70 s |
| `cursor_ring_mark` with `pick_marks_next_slot.patch` (a pick marks the slot above) | same | fails in frame 5, on the mark of the picked slot | 15 s |
| `cursor_ring_mark` with `queue_empty_descriptor.patch` (the mutant also queues empty descriptors) | same | fails in frame 7, on `queue_write` | 48 s |
| `cursor_ring_mark` with the scan property alone, before the comparison and without the guard (harness of c6c4db2) | same | 28 of 104 steps proved, fails | 35 s |
| `slot_search_range` | pdr | proved | 8 s |
| `slot_search_range` with `search_range_open_above.patch` (no upper end without a wrap) | pdr | fails in frame 1 | 2 s |

`make equivalence-cursor_ring_mark-bad` runs the two bad inputs of `cursor_ring_mark` and fails
unless each gives a counterexample. The check's time-out is 600 s.

An earlier form of the bound check, without invariants, was undecided with pdr after 600 s, so
both queue harnesses assert invariants that make their properties inductive. The harness of
`cursor_ring_mark` asserts invariants for the table, the positions, the pipeline stages, the
cursors and the clear of the fetched marks, and with them each assertion follows, over one
edge, from all of them. The solvers did not show this for all assertions at once. Before the
comparison was added, pdr stayed undecided after 600 s, and one induction step over the 104
assertions in ABC gave no answer in 12 minutes, while each assertion alone took under a second.
An induction of `ind -F 1` in ABC unrolls a single frame, which is no step at all, so the
counterexample that it gave earlier said nothing about the invariants. The harness therefore
checks each assertion only in cycles after an edge at which all of them held (register
`missed`), and each is proved by an induction step of its own. With the reset state, covered by
the bounded check, every assertion then holds in every cycle, by induction over the cycles.
On the harness before the comparison, removing the two mark invariants let
`pick_marks_next_slot.patch` reach the scan property itself, which then failed in frame 7, so
the scans that it speaks of do occur.

## Building and testing

The project needs the installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK with its SRAM macros in `$PDK_ROOT`,
the sky130hd platform files of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make test` | the test command of CI: sign-off's lock, design, bench, coverage and mutants checks, the pin file check, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth` | synthesis, cell count and a timing estimate per mode |
| `make place` | floorplan, power grid, pins, scan stitching and placement |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run and the project's own checks, then `make signoff-eco` |
| `make eco` | the ECO rounds on the base revision's final database, after its sign-off run has extracted it, into `build/drr_eco` |
| `make signoff-eco` | the ECO database, its hand-off views, `signoff run signoff/drr_eco.toml`, the change budget and the scan and clock checks on it |
| `make views`, `make eco-views` | hand-off views of the base and the ECO revision: GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC for each mode |
| `make eco-budget-bad` | the change budget check on a database with 3% of its cells resized, which must fail |
| `make global-route`, `make route`, `make antennas`, `make repair`, `make fix`, `make skew` | global routing with hold repaired one corner at a time; larger gates at antenna sinks with a fresh global route, jumpers and detailed routing; an antenna report on the routed database; the post-route repair on extracted parasitics, one corner a session, with one routing pass; the fix stage, whose edits (skew delays, sizing, clock leaves on met3 and met4, antenna diodes and gates, hold) route only the changed nets, in route sessions of their own with the router capped at 40 iterations (run to the end in F21); the capture-skew stage, which delays the clocks of capturing registers under the setup margin where their launched paths allow, repairs setup again, repairs hold at ff and adds diodes, with the same local routes (its route not yet run to the end) |
| `make eco-set` | the endpoints that would fail at 12.0 ns on sign-off's slow-corner parasitics, and the instances on their paths against 2% |
| `make picture` | `runs/layout.png` from the final database |
| `make picture-merger` | the merge loop's and the page index's registers over the macros, from the placed database |
| `make equivalence` | the formal checks of surviving mutants under `tests/equivalence` |
| `make equivalence-cursor_ring_mark-bad` | the cursor ring check on its two bad inputs, each of which must give a counterexample |
| `make equivalence-merge_end_flag`, `make equivalence-merge_end_flag-bad` | the merger against the earlier one that writes a merging entry's end at the hit, equal at every port in every cycle at WINDOW_ENTRIES 3; and the same check on a merger whose extend flags stay set, which must give a counterexample |
| `make drc-map` | detailed-routing markers binned over the die into a PNG, from a database and a router report |
| `make pins`, `make pins-check` | writes the pin order file from the top's port list; checks that the committed one matches (run by `make test`) |
| `make random-start` | the resets run from all ones and from random register and SRAM values, for a few seeds |

`build/` holds every generated file and is not committed. `WINDOW_ENTRIES` (default 8) and
`NUM_THREADS` (default 8) can be set on the make command line.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `drr_top` is the top |
| `tb/` | self-checking testbench and reference model |
| `flow/` | synthesis, constraints by mode, floorplan, pins, power grid, scan, placement and later stages |
| `eco/` | the ECO rounds to 12.0 ns on the routed database, their make rules and round report |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs, run records, layout picture and report excerpts |
| `tests/` | the project's own checks and their inputs |
