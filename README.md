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

Figures name their run (records in `runs/`, one row each in `runs/runs.rst`) and the commit
they come from. Timing is sign-off's, on extracted parasitics with 5% derates, where the run
reached sign-off; otherwise the stage is named. The current RTL is 0790481, which mends five
defects of the RTL before (665dc03); "RTL before" figures are of S7, the last sign-off that ran
to its end, on run F16's final database at commit d097061. Earlier runs' figures are in
`runs/runs.rst` and `runs/status_history.rst`.

| target | specification | base revision, 12.5 ns | ECO revision, 12.0 ns |
|---|---|---|---|
| setup at ss | met | current RTL: no sign-off yet. F25 (fix stage of 654cf5c): -0.660 ns on 132 endpoints on the kit's extraction of the routed block, -0.115 ns on 4 on the fix stage's estimate after its 106 skew delays, 160 capture delays and repair, before their route. F24 (2245c5c to e61ce80): -0.351 ns on 25 endpoints after the route stage's repair on the global route's estimate; on the kit's extraction of the routed block -0.660 ns on 140 endpoints, and -0.362 ns on 18 on the fix stage's estimate after its edits, before their route. S8 (F21, d57900d): -0.438 ns on 47 endpoints. RTL before: met, +0.048 ns (S7) | not started. S7 at 12.0 ns (`make eco-set`): -0.452 ns, 259 endpoints, 1,944 instances on their worst paths against a budget of 1,906 |
| hold, every corner | 0.05 ns uncertainty | current RTL: no sign-off yet. S8 (F21, d57900d): -0.0047 ns at ff on 1 endpoint, `axi_wdata[0]` to the AXI slave's write-data register; the fix stage now repairs hold at ff with a 0.05 ns margin (unrouted in F24). RTL before: +0.051 ns worst (ff), met in every mode and corner (S7) | not started |
| core_clk skew | at most 0.50 ns at ss (plan) | current RTL: not measured by the clock check. F25's fix stage on the flow's extraction: 0.779 ns at ss before its skew step, 0.756 ns after it (estimate, before the route; the window leaves out the latest 2%, one late tree branch). F24's: 0.779 ns before, 0.628 ns after. RTL before: the project's clock check passes in both modes at ss and ff on the flow's extraction, core_clk 0.469 ns, axi_clk 0.303 ns (F16's final database); sign-off's figure on the kit's extraction 0.549 ns (S7) | frozen with the base |
| clock tree, sign-off | clock-pin slew 150 ps at tt, port registers within 0.5 ns | current RTL: no sign-off yet. RTL before: no pin over 150 ps, port registers within 0.374 ns (S7) | frozen with the base |
| link rate, sustained | 1000 words per 1000 cycles | 1000 (sign-off bench `workload`, `make test` on 85d19cd, RTL 0790481) | same RTL |
| fragment latency | at most 6 cycles | 5 (sign-off bench `latency`, 85d19cd) | same RTL |
| request latency | at most 11 cycles | 11 (sign-off bench `latency`, 85d19cd) | same RTL |
| open-window table | 8 to 16 entries | 8 windows in 8 places (merge run capacity case, cdd2796) | same RTL |
| die outline | frozen at RTL freeze, at most 5,679,000 um2 | 2911.80 x 1950.24 um (5,678,709 um2), 45.95% starting utilization (R8) | same outline |
| size | 74,000 cells (locked ceiling) | current RTL: 72,153 cells in synthesis, 52.0% utilization after placement (F24); passes at sign-off (S8) | not started |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (sign-off mutants check, `make test` on 85d19cd); on 2245c5c by hand the check passed with the same four survivors | same RTL |
| line and branch coverage | 90% | 100% of lines, 99.4% of branches (`make test` on 85d19cd) | same RTL |
| routing | no overflow, no violation | current RTL: F24's route stage: 0 markers after 14 iterations; DRC and LVS passed in S8 (F21). RTL before: DRC and LVS pass (S7) | not started |
| antennas | no violation | current RTL: F24: 459 nets after the route stage, before the fix stage's diodes; S8 (F21): 17 nets. RTL before: 28 nets (S7) | not started |
| slew and capacitance | Liberty's and 0.75 ns | current RTL: S8 (F21): 109 pins over in slew at ss, 18 at tt, 4 at ff; 1 over capacitance. RTL before: 223 pins over in slew at ss, 13 at tt, 5 at ff; 1 over capacitance (S7) | not started |
| static IR drop | 3% per rail, each SRAM at 3 mW | current RTL: passes, figure not kept (S8). RTL before: 0.51% (9.23 mV, S7) | not started |
| power on the workload | | current RTL: passes, figure not kept (S8). RTL before: 145.63 mW at tt (S7) | not started |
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
hold (`runs/f21_mended_rtl.rst`). The benches, mutants and coverage pass. The interface note
states the mended behaviour.

No layout of the current RTL has passed sign-off. The last layout that finished sign-off is S7,
at commit d097061, of the RTL before the mends (665dc03), and it holds the five defects above;
they stay open in a layout until a sign-off of the current RTL meets setup and hold. Sign-off S8
read run F21's final database of the current RTL (d57900d): setup -0.438 ns on 47 endpoints at
ss, hold -0.0047 ns at ff on `axi_wdata[0]`; it was cut short when the machine was replaced,
and F21's databases were lost. Run F24 built the current RTL with the flow of 2245c5c to e61ce80 (below) from an empty build folder, at 8 threads and 14 for routing (`runs/f24_short_flow.rst`). Its stages up to the global route repeat T25's figures; the route stage's capture delays took its setup repair to -0.351 ns on 25 endpoints (T25 -0.404 ns on 39), and detailed routing reached 0 markers in 14 iterations and 50 minutes. On the kit's extraction of that route the fix stage read -0.660 ns on 140 endpoints, and its edits reached only -0.362 ns on 18 on their estimate. Their local route stood at 76 markers after 31 iterations when the router stopped with signal 11, and the retry started that route again, so F24 reached no final database and no sign-off. Run F25 built the same RTL again from an empty build folder (the machine had been replaced) with the flow of 3662eb3 up to the antenna report and the fix stage of 8b4c945 and 654cf5c (`runs/f25_rebuild.rst`). Every stage up to the route stage repeated F24's figures, at about 1.5 to 2 times F24's run times on this machine. With the skew step's window ending at the 98th percentile of core_clk's registers and capture delays in two rounds, the fix stage's slow session delayed 106 leaves instead of 977, its setup repair reached -0.115 ns on 4 endpoints on its estimate (F24 -0.362 ns on 18), and it left 1,666 nets and 303 reset nets to route (F24 2,965). Its local route stood at 269 markers after 11 iterations (F24: 288) when the session's time ran out, and F25 was stopped there, with no final database and no sign-off.

### The flow

`make final` runs synthesis, the floorplan (power grid, pins, scan), placement, the clock tree,
the global-route stage (hold repaired one corner a session), the route stage (antenna gates,
slew and setup repair on the global route's estimate, decap, detailed routing), an antenna
report, the fix stage and the final stage (fill, GDS). Capture delays, a clkbuf_2 ahead of the
clock pin of a register that misses the 0.25 ns setup margin where the paths it launches allow,
go in at the tree stage, the route stage and the fix stage. The fix stage works on the route
stage's routed database, one corner a session on the kit's extraction, and routes only the nets
that it changed: its slow session splits far clock leaves, delays core_clk's early leaves (a 0.46 ns window
that ends at the 98th percentile of the clock's register arrivals), makes capture delays in two
rounds of up to 80, repairs setup (sizing, pin swaps, buffers, clones), repairs slew net by net,
moves slow clock leaves to met3 and met4 and puts diodes or larger gates at antenna sinks; its
fast session repairs hold with a 0.05 ns margin and adds diodes. Each local route runs in
sessions of up to 20 iterations, and each session's result is kept for the next. In F24 (NUM_THREADS=8, ROUTE_THREADS=14, alone on the machine but for one CI run during its placement) synthesis took about a minute, placement 2,925 s, the tree 1,330 s, the global-route stage 1,715 s with its hold sessions, the route stage 3,873 s (detailed routing 50 minutes), the antenna report 72 s, the fix stage's slow edits about 570 s and the first session of their local route about 5,200 s, ending in the router's crash. In F25, on a machine of the same size with 2.00 GHz cores, placement took 4,262 s, the tree about 1,730 s, the global-route stage about 3,080 s, the route stage 7,928 s, the antenna report 111 s and the fix stage's slow edits about 550 s: the stages before the fix stage took about 4 h 50 min.

Two stages left the make chain at 2245c5c, when the whole flow took about ten hours at 8 threads
on this machine (F22's pace): the post-route repair, whose full route of the block took 6,232 s
in F21 (`flow/repair.tcl`), and the capture-skew stage, whose delays and repair the fix stage now
makes (`flow/skew.tcl`). Both run as `make repair` and `make skew` at commit a6c1ee5.

### Open

- Setup and hold at sign-off of the current RTL, and with them the five mends in a signed-off
  layout (above).
- The late core_clk branch. On F25's routed database (flow's extraction, ss), the tree net
  `clknet_6_34__leaf_core_clk_regs` carries 0.522 pF behind its clkbuf_16 (slew 0.784 ns,
  0.801 ns through that buffer against 0.549 ns through the one above it): 14 leaf drivers, a
  clkinv_16 load that the tree builder added, and global-route guides of 1,371 um on met3 and
  820 um on met4, since three of its leaf drivers (index SRAM 2's port-0 capture registers)
  stand about 440 um south of it. Its 247 registers arrive at up to 4.713 ns, where the 98th
  percentile of core_clk's registers is 4.490 ns; the estimate of the global route put them at
  4.492 ns at most. The fix stage's skew window now leaves them out, so core_clk's skew after
  the skew step is 0.756 ns on that extraction (F25), over the plan's 0.50 ns and the project's
  clock check. The tree stage does not yet split that net.
- In trial T26 (F25's tree database, placement estimate) the capture delays left the worst
  endpoints (index groups' `dropped` and `check_distance` registers, launch slack 6 to 8 ns)
  because a 0.2 ns delay would put their clock after the clock's latest register.
- The flow from an empty build folder to the fix stage's local route takes about 5 hours on this
  machine (F25), so a build, its fix stage, the final stage and a sign-off do not fit in one
  working session here.
- The router stops with signal 11 in long local routes (F19, F20, F24's fix stage). Local-route
  sessions now stop every 20 iterations (8b4c945), so a crash costs at most one session; no
  crash has been met since, and the retry after one is not yet seen to run.
- Antennas, slew and capacitance stand open in `signoff/pending` with S8's figures (17 nets;
  109 pins at ss, 18 at tt, 4 at ff; 1 pin).
- The record item: `runs/signoff.csv` holds R7's figures; the release run rewrites it.
- The layer item of the plan: on S5's route 67.4% of the wire lay on met1 and met2 and 5.6% on
  met4; not measured since.
- The ECO revision (12.0 ns) waits for a signed-off base; no ECO round has been routed to the
  end (E12, on S6's database, stood at 52 violations after 38 iterations). The rounds in `eco/`
  run on whatever final database `make` built.
- CI takes longer than its aim of 20 minutes: about 36 minutes by hand on 2245c5c at
  NUM_THREADS=4 beside F24's placement, 50 minutes on landing at a6c1ee5 (3,002 s). Global
  placement takes most of it, and a shorter one would not be the flow's.
- The specification accepts that an oversubscribed link can starve a large head request; the
  wait is bounded only under the bucket conditions that the interface note gives.

Limits of the tests and proofs:

- The benches run at WINDOW_ENTRIES 8 only, although none of the five mended modules has that
  parameter. The link-move tests accept a fragment on the old link only up to 5 edges after the
  move, which holds with every link ready; no test moves the map under link back-pressure. The
  failing alignments of the mends' tests are narrow (one phase of four in the grant cadence), and
  the sweeps cover every phase at the bench's own timing. The stalled-decode test expects exactly
  ten commands out of the FIFO (eight in the table, one held window, one in decode), a depth that
  the interface note does not state. A metastable first stage, which gives the fourth ts_clk
  edge for `trig_ready` after a core reset, is not simulated. None of the new tests has run on a
  gate-level netlist.
- The FIFO proof (`make equivalence-fifo_read_reset`) takes a reset release and a clock edge in
  the same step as reset first. A core-reset release at the instant the write side enters a
  reset again, which needs a write-side reset shorter than the minimum, is not covered.
- The merger's serial-compare faults patch (`tests/cases/merge_compare_faults.patch`) no longer
  applies to the merger (already so at de83a7c), so that bad input of the merge run was not run.
- Four mutants survive (26 of 30). Each is proved harmless by formal checks, below.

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
| `make global-route`, `make route`, `make antennas`, `make fix`, `make final` | global routing with hold repaired one corner at a time; capture delays, larger gates at antenna sinks with a fresh global route, slew and setup repair, jumpers and detailed routing; an antenna report on the routed database; the fix stage on the route stage's database, whose edits (skew and capture delays, setup repair, slew, clock leaves on met3 and met4, antenna diodes and gates, hold) route only the changed nets, in route sessions of their own with the router capped at 20 iterations a session; fill, the final database, DEF, netlist and GDS |
| `make eco-set` | the endpoints that would fail at 12.0 ns on sign-off's slow-corner parasitics, and the instances on their paths against 2% |
| `make picture` | `runs/layout.png` from the final database |
| `make picture-merger` | the merge loop's and the page index's registers over the macros, from the placed database |
| `make equivalence` | the formal checks of surviving mutants under `tests/equivalence` |
| `make equivalence-cursor_ring_mark-bad` | the cursor ring check on its two bad inputs, each of which must give a counterexample |
| `make equivalence-merge_end_flag`, `make equivalence-merge_end_flag-bad` | the merger against the earlier one that writes a merging entry's end at the hit, equal at every port in every cycle at WINDOW_ENTRIES 3; and the same check on a merger whose extend flags stay set, which must give a counterexample |
| `make drc-map` | detailed-routing markers binned over the die into a PNG, from a database and a router report |
| `make pins`, `make pins-check` | writes the pin order file from the top's port list; checks that the committed one matches (run by `make test`) |
| `make random-start` | the resets run from all ones and from random register and SRAM values, for a few seeds |

`build/` holds every generated file and is not committed. `WINDOW_ENTRIES` (default 8),
`NUM_THREADS` (default 8) and `ROUTE_THREADS` (default 14, the route stage and the fix stage's
local routes) can be set on the make command line.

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
