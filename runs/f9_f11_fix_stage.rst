F9 to F11 and E10: the fix stage run through, and an ECO round on its routing
=============================================================================

F9 ran the fix stage of 4b640b4 on S5's database (clean clone, S5's build folder, ``make fix
final`` at 8 threads). F10 was the same with the slow session's slew repair (ddb7efd). E10 ran
the first ECO round of a4d9af7 and e09d628 on S5's final database with S5's sign-off parasitics
at 12.0 ns (3 threads, stage recipes by make with the base database taken as given). F11 is the
fix stage of 185e790. None of them reached sign-off.

F9
--

The slow session's edits equal F8's: 169 delays, 12 cells resized, two clock leaves moved to
met3 and met4, 541 diodes, 31 larger gates. Its first route session stopped with DRT-1231 on
one net, the second ran its 40 iterations down to one marker and wrote its result::

    fix route: routed in 5641 s, 1 markers
    fix route: 1 markers on 1 nets, which a new session routes again

The marker is a met2 short of the AXI slave's clock leaf against queue SRAM 1::

    violation type: Short
        srcs: inst:u_queue.g_group\[1\].u_memory.u_macro net:clock_balance_3845024
        bbox = (914.6400, 1335.8200) - (914.7800, 1732.0800) on Layer met2

The leaf's clkbuf_16 stands south of the SRAM and ten of its registers 500 to 670 um north of
it, and the stage gave it guides on met3 and met4 over that span. A third session that took the
net's wires off began again at 177 violations and stood at 21 after 15 iterations, and was
stopped. A session that kept every wire (the behaviour of 3c42731) stood at the same one marker
for 8 iterations and was stopped. The slow session's result was then taken with that marker (one
more iteration, 482 s, to write it) and the fast session, its route and the finish were run by
hand with the recipe of 4b640b4 and the route loop of 3c42731. The fast session changed one
instance and routed 2 nets and 319 reset nets again. Its six route sessions each ended at the
same marker, and were stopped in the sixth at landing, so F9 has no final database.

The slow session's report on its result (flow extraction at ss, one corner loaded):

.. list-table::
   :header-rows: 1

   * - figure
     - S5 final database (flow extraction)
     - F9 after the slow session
   * - setup WNS at ss
     - -0.073 ns, 5 endpoints
     - 0.000 ns, 0 endpoints
   * - hold at ss
     - +0.256 ns
     - +0.232 ns
   * - core_clk skew at ss
     - 0.614 ns (4.047 to 4.661 ns)
     - 0.454 ns (4.210 to 4.664 ns)
   * - axi_clk skew at ss
     - 0.426 ns
     - 0.326 ns
   * - pins over slew, over capacitance
     - 219, 1
     - 228, 1
   * - antenna nets
     - 405 (the stage's own check)
     - 27
   * - router markers
     - 0
     - 1 (the report line reads 0, see below)

The report's marker line reads 0 because the router's report had been deleted by the stopped
fourth session, and ``drc_markers`` counts a missing report as no markers. That is a check that
passes on a missing file, and it stays listed here until it is made to fail.

F10
---

The slew repair of ddb7efd (scan_en and test_mode free) found 238 slew and 3 capacitance
violations, resized 99 cells and put in 96 buffers; on its estimate 96 pins stayed over slew and
none over capacitance. Its setup sizing met the 0.17 ns margin (12 cells resized, WNS from
-0.073 to +0.175 ns on the estimate). It changed 968 instances and 1,256 nets. Its second route
session went from 3,214 violations after the first iteration to 53 after the 35th and was
stopped, superseded by F11.

E10
---

E10a (a4d9af7) edited S5's final database at 12.0 ns: repair_design resized 102 cells and put in
109 buffers, repair_timing removed 12 buffers, resized 150 cells, swapped 81 pins and cloned 2,
and took the estimate from -0.716 ns on 334 endpoints to -0.310 ns on 150. Its route stopped at
once with DRT-0218 (guides not connected) on 11 nets: the removed buffers' loads had moved to
nets whose stored guides did not reach them. e09d628 gives such pins a box to the nearest pin
inside the net's guides. E10b then edited 360 instances and 1,129 nets (317 reset nets with
them), had one DRT-1231 session, and its second session went from 12,285 violations after the
first iteration to 20 after the 37th. It was running at landing, so no round figure after
routing exists.

F11
---

185e790 splits a slow clock leaf whose driver stands over 200 um from some of its registers: a
clkbuf_8 among the far registers drives them, ahead of the skew step. Its first start (b5e190f)
split both slow leaves but then moved the AXI slave's leaf up to met3 and met4 again, since its
extracted wire still reached the far registers, and was stopped. The second start was running
at landing.

Not run or not checked
----------------------

- No sign-off of any fix-stage database. All figures above are the flow's extraction.
- The split of clock leaves has not been routed, and whether the marker against queue SRAM 1
  goes with it is not known.
- Whether F10's 96 estimated slew pins are real or come from the estimate was not read.
