F24: the shortened flow on the mended RTL
=========================================

The machine was replaced before this run, and no database of F21 to F23 or of trial T25 was
left. Run F24 builds every stage of the mended RTL (0790481) from an empty build folder with
`make`, at NUM_THREADS=8 and ROUTE_THREADS=14, in the working tree of the commits named below,
alone on the machine (15 cores, 47 GB) except for one CI run by hand during its placement.

The flow had taken about ten hours at 8 threads (F22's pace), longer than a build on this
machine can count on, so 2245c5c shortens it:

- the fix stage works on the route stage's routed database, and the post-route repair (its full
  route took 6,232 s in F21) leaves the make chain;
- the fix stage's slow session makes the capture-skew stage's delays and setup repair (buffer
  and clone moves besides sizing and swaps), its fast session repairs hold with the 0.05 ns
  margin, and the capture-skew stage leaves the make chain;
- the route stage and the fix stage's local routes run at 14 threads (e61ce80).

037f918 adds capture delays on the global route's estimate in the route stage, ahead of its
setup repair.

Stages
------

Figures are the stages' own reports: setup at ss, hold at ff, on the placement estimate up to
the tree, on the global route's estimate in the global-route and route stages, and on the kit's
extraction in the fix stage.

.. list-table::
   :header-rows: 1

   * - stage
     - F24
     - T25 / F22 (same placement)
     - run time
   * - synthesis
     - 72,153 cells, 672,266 um2
     - same
     - about 1 minute
   * - placement
     - -0.175 ns, 11 endpoints (12.0 ns: -0.675 ns, 154), 52.0%
     - same (F22)
     - 2,925 s (F22 4,144 s)
   * - tree, after its repair
     - -0.331 ns, 26 endpoints, TNS -2.683 ns; hold -0.356 ns at ff; core_clk 0.442 ns
     - same (T25)
     - 1,330 s (F22 1,810 s)
   * - global-route stage's end (ss session)
     - -0.429 ns, 53 endpoints, TNS -10.010 ns; hold +0.309 ns at ss, +0.090 ns at ff;
       core_clk 0.476 ns
     - same (T25)
     - 1,715 s, hold sessions included (F22 about 5,600 s)
   * - route stage, after its setup repair
     - 60 capture delays; -0.351 ns on 25 endpoints, TNS -4.255 ns; core_clk 0.495 ns
     - -0.404 ns on 39 endpoints, TNS -7.31 ns (T25, without these delays)
     -
   * - route stage, detailed routing
     - 0 markers after 14 iterations (93,052 after the first, then 68,751, 67,176, 18,382, 5,526,
       2,272, 1,112, 685, 474, 395, 98, 7, 7, 0) in 50 minutes at 14 threads; 459 antenna nets
     - T25: 0 markers after 19 iterations, 9,911 s beside two other runs; 446 antenna nets
     - 3,873 s, the stage in all
   * - antenna report
     - 0 markers, 459 antenna nets
     -
     - 72 s
   * - fix stage, slow session, edits
     - before: -0.660 ns on 140 endpoints (TNS -24.88 ns), core_clk 0.688 ns on the kit's
       extraction, 1,108 pins over their slew limit; 8 far clock leaves split or joined; on the
       flow's extraction core_clk 3.935 to 4.713 ns (0.779 ns), 977 leaves delayed to 4.085 to
       4.713 ns (0.628 ns); setup -0.622 ns on 175 endpoints before the capture delays, 60 capture
       delays, then the repair to -0.362 ns on 18 endpoints (estimate); 133 drivers resized and
       24 buffers for slew (1,088 pins to 440, estimate); 584 diodes and 46 larger gates for 476
       antenna nets; 1,996 instances new, resized or moved, 2,965 nets and 303 reset nets to
       route
     - F21 (on the post-route repair's database): 250 leaves delayed, sizing and swaps to
       -0.133 ns, 1,075 instances, 1,598 nets
     - about 570 s
   * - fix stage, slow session, local route
     - first session: 16,209 markers after the first iteration, then 4,038, 3,369, 1,225, 847,
       685, 577, 524, 468, 411, 288, 270, 233, 223, 212, 200, 200, 364, 237, 210, 181, 156, 156,
       142, 135, 393, 193, 166, 160, 145, 76 after the 31st; the router then stopped with signal
       11 (in ``FlexDRWorker::main``) in its 32nd iteration, as in F19 and F20, and
       ``flow/route_local.sh`` started a second session from the edited database capped at 30
       iterations, which repeats the first one's work
     - F21: 0 markers, 5,542 s
     - first session 09:27 to 10:53 (about 5,200 s)

The second route session ran when this was written, at the pace of the first, so it could not
end, and the fast session, the final stage and a sign-off could not follow, before the run's
time on this machine ran out, and F24 was stopped in that session at 11:10. F24 has no final database, no extracted figure after the fix
stage's edits and no sign-off. Whether 14 threads make the crash likelier than 8 was not
tested: F19 and F20 crashed at 8.

Reading of the fix stage's slow session
---------------------------------------

Read from the session's log and report, and from a probe session (one thread, beside the
route) that extracted the antenna stage's database with the flow's rules and listed core_clk's
register clock arrivals at ss. On that extraction core_clk reads 3.935 to 4.713 ns, where the
route stage's report on the global route's estimate read 3.997 to 4.492 ns. The latest
registers are not the capture-delayed ones: they are index SRAM 2's port-0 capture registers
(``u_index.port0_capture[2]``, leaves ``clknet_leaf_703`` to ``705``, 4.700 to 4.713 ns) and
index groups 2 and 3's ``fetched`` and ``scan_row`` registers (leaves ``clknet_leaf_739`` and
``725``, about 4.68 ns); 215 of 12,311 registers arrive after 4.5 ns. The earliest are the
queue group 3 capture registers and crossbar port words (3.935 to 3.952 ns). A second probe
session on the same database followed the late leaves up the tree: all four hang on one net,
``clknet_6_34__leaf_core_clk_regs`` (15 pins), driven by a clkbuf_16 at (1,601.7, 639.2) um,
and the two leaf drivers of SRAM 2's capture registers stand at y = 198.6 um, about 440 um
south of it. That net's routed wire is the likely cause of the 0.2 ns; its extracted delay was
not read. The route
stage's 60 capture delays went mostly to the index groups' distance, drop and count registers,
and three to crossbar lanes' ``remaining`` registers, at 4.130 to 4.238 ns on the estimate.

The skew step keeps a 0.46 ns window that ends at the latest register, so the late index
leaves made it delay 977 leaves (F21: 250), and with the kit's extraction read again setup
stood at -0.622 ns on 175 endpoints before the session's own capture delays. Its 60 capture
delays and the repair with buffer and clone moves stopped at -0.362 ns on 18 endpoints on the
estimate, where T24's repair on F21's post-route repair database had reached +0.120 ns. Why
those index leaves come out about 0.2 ns later on the routed wires than on the estimate was not
read. The 977 delays, 584 diodes and 46 larger gates made 2,965 nets to route, about twice
F21's 1,598, and the route converges slowly.

CI by hand
----------

``.ci/run`` in a clean clone of 2245c5c with an empty HOME and NUM_THREADS=4, beside F24's
placement, from 06:38 to 07:14 (about 36 minutes): design, bench, coverage and mutants passed
(the four known survivors), the pin file check passed and failed on its bad input, the flow
through global placement with its checks, the early sign-off and the floorplan check passed, and
the floorplan check failed on its bad input as it must. The log ends without an error; the
exit status was not recorded.

