F25: the mended RTL rebuilt, with the fix stage's skew window and capture rounds changed
========================================================================================

The machine was replaced again before this run, and F24's databases were lost. Run F25 builds
the mended RTL (0790481) from an empty build folder with ``make antennas`` at NUM_THREADS=8 and
ROUTE_THREADS=14 (commit 3662eb3's flow up to the antenna report), then the fix stage with
8b4c945 and 654cf5c, alone on the machine (15 cores, 47 GB, Intel Xeon at 2.00 GHz) except for
the probe sessions named below.

Changes to the fix stage, both made before the run reached that stage:

- 8b4c945: the skew step's 0.46 ns window ends at the 98th percentile of core_clk's register
  arrivals instead of at the latest register, so that one late tree branch (1.7% of the
  registers in F24) does not set it; and a local-route session stops after 20 iterations, so
  that its result is kept for the next session (F24's crash in the 32nd iteration of a
  40-iteration session cost the whole route).
- 654cf5c: capture delays in two rounds of up to 80 instead of one of 60, so that a register
  that misses the margin by more than one delay can get a second one.

Stages
------

Every stage up to the route stage repeats F24's figures exactly (same commit, same thread
counts), at about 1.46 times F24's run times on this machine.

.. list-table::
   :header-rows: 1

   * - stage
     - F25
     - F24
   * - placement
     - -0.175 ns, 11 endpoints (12.0 ns: -0.675 ns, 154), 52.0%; 4,262 s
     - same; 2,925 s
   * - tree
     - -0.331 ns, 26 endpoints, TNS -2.683 ns; hold -0.356 ns at ff; core_clk 0.442 ns; about
       1,730 s (16:17 to 16:46)
     - same; 1,330 s
   * - global-route stage
     - -0.429 ns, 53 endpoints, TNS -10.010 ns; hold +0.309 ns at ss, +0.090 ns at ff; about
       3,080 s with its hold sessions (16:46 to 17:37)
     - same; 1,715 s
   * - route stage, after its setup repair
     - 60 capture delays; -0.351 ns on 25 endpoints, TNS -4.255 ns (global route's estimate)
     - same
   * - route stage, detailed routing
     - 0 markers after 14 iterations (102,400 after the first, 68,751 after the second, then
       67,185, 18,386, 5,526, ... 1,112, 685, 474, 395, 98, 7, 7, 0); 459 antenna nets; the stage
       in all 7,928 s (17:37 to 19:50)
     - same markers to the third iteration, then the same sequence; 3,873 s
   * - antenna report
     - 0 markers, 459 antenna nets; 111 s
     - same; 72 s
   * - fix stage, slow session, edits
     - before: -0.660 ns on the kit's extraction (161 s for the report); 8 far clock leaves
       split or joined; on the flow's extraction core_clk's 12,311 registers at 3.935 to 4.713 ns
       (0.779 ns), 98th percentile 4.490 ns with 247 registers after it; 106 leaves delayed, to
       3.957 to 4.713 ns (0.756 ns); setup on the kit's extraction -0.660 ns on 132 endpoints
       before the capture delays, -0.512 ns on 94 after the first round of 80, then 80 more and
       the repair to -0.115 ns on 4 endpoints (estimate); slew 1,074 pins and capacitance 2 pins
       to 419 and 0 (131 drivers resized, 24 buffers; estimate); 587 diodes and 46 larger gates
       for 476 antenna nets; 43 far clock sinks joined other leaves; 1,191 instances new,
       resized or moved, 1,666 nets and 303 reset nets to route; about 550 s (19:52 to 20:01)
     - 977 leaves delayed (0.628 ns after); -0.622 ns on 175 endpoints before the capture
       delays, 60 delays, then -0.362 ns on 18 (estimate); 1,996 instances, 2,965 nets and 303
       reset nets
   * - fix stage, slow session, local route
     - first session (20-iteration cap): 16,042 markers after the first iteration, then 3,153,
       2,519, 970, 630, 481, 450, 417, 384, 366, 269 after the 11th (20:01 to 20:40); F25 was
       stopped there when the session's time ran out
     - 16,209, 4,038, 3,369, 1,225, 847, 685, 577, 524, 468, 411, 288 after the 11th; 76 after
       the 31st, then signal 11

F25 has no final database, no extracted figure after the fix stage's edits and no sign-off. Its
processes were stopped by their group id at 20:40, and its databases die with the machine.

The late core_clk branch
------------------------

Read in probe sessions of one thread beside the run (read-only):

- On the global-route database, ``clknet_6_34__leaf_core_clk_regs`` is driven by
  ``clkbuf_6_34__f_core_clk_regs`` (clkbuf_16) at (1,601.7, 639.2) um and has 14 loads: 11 leaf
  clkbuf_16 drivers at y = 644 to 734 um, a clkinv_16 load that the tree builder added
  (``clkload37``), and the leaf drivers of index SRAM 2's port-0 capture registers
  (``clkbuf_leaf_703`` to ``705``) at y = 193 to 199 um. Its global-route guides sum to 1,371 um
  on met3 and 820 um on met4 (box half-perimeters).
- On the antenna stage's database, extracted with the flow's rules, at ss with the launch
  clock path expanded: that net carries 0.522 pF, its driver's output slew is 0.784 ns and the
  stage takes 0.801 ns, against 0.138 ns and 0.549 ns for the stage above it
  (``clkbuf_5_17_0_core_clk_regs``); the leaf drivers behind it take 0.63 ns. core_clk's
  registers read 3.935 ns (first), 3.993 ns (2nd percentile), 4.199 ns (median), 4.435 ns (95th),
  4.490 ns (98th), 4.674 ns (99th) and 4.713 ns (last, ``u_index.port0_capture[2][30]``).

So the late branch is a heavily loaded tree net rather than a long leaf. Splitting it at the
tree stage (the three far leaf drivers on a buffer of their own) or taking off the added load
is the next step; neither has been tried.

Trial T26: the new skew window and capture rounds on the tree's database
------------------------------------------------------------------------

Before the fix stage was reached, a session of its own (one thread) ran the slow session's new
skew and capture-delay code on a copy of F25's tree database (``3_cts.odb``) with the
placement estimate at ss, to exercise it. It read core_clk's 12,311 registers at 4.122 to
4.563 ns, the 98th percentile at 4.469 ns with 247 registers after it; the window delayed no
leaf. The first capture round made 80 delays and the second 20; setup stayed at -0.331 ns,
from 26 to 11 endpoints. The worst endpoints got no delay: index group 2's ``dropped[1]``
(-0.331 ns, launch slack 7.412 ns, clock 4.373 ns) and index group 1's ``check_distance[1]``
(-0.193 ns, launch slack 6.274 ns, clock 4.537 ns) and their neighbours were left because a
0.2 ns delay would have put their clock after the clock's latest register (4.563 ns). The
paths that they launch have 6 to 8 ns of slack; it is the test against the latest register,
which keeps the skew from growing, that stops the delays where they are most needed.
