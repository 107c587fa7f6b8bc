S4: sign-off of F3's database after the post-route repair
=========================================================

S4 reads F3's database after ``make repair`` and ``make final`` at 8 threads in F3's clone of
644eb32 (RTL 665dc03 with the merger mapped apart; records in ``f3_full_flow.rst``), so every
stage from synthesis to the GDS is the flow's, built from an empty build folder.
``signoff run signoff/drr.toml -j 8`` ran from 23:33 to 00:17, then ``make scan-sim
four-state clock-check`` on the final database and ``make eco-set`` on S4's parasitics. The
summary lines are in ``excerpts/s4_signoff.txt`` and ``excerpts/s4_own_checks.txt``.

Sign-off
--------

``SIGNOFF OPEN drr (not signed off): 25 passed; open: antenna, slack, clocks, electrical,
record``. Nothing fails outside a row of ``signoff/pending``. Hold, port skew, DRC, LVS, routing,
IR drop, power, equivalence with the synthesized netlist, the benches, mutants and coverage
pass.

.. list-table::
   :header-rows: 1

   * - item
     - S3 (same route, no repair)
     - S4 (after the post-route repair)
   * - setup at ss, func
     - -0.383 ns, 74 endpoints, TNS -7.5 ns
     - -0.157 ns, 9 endpoints, TNS -0.70 ns
   * - worst setup path
     - merger's newest end to index group 3's slot search
     - the same (``u_merger.newest_end[0]`` to ``u_search.lower_first[14][1]``)
   * - hold, worst of modes and corners
     - +0.036 ns
     - +0.023 ns (ff); +0.325 ns at ss
   * - antenna nets
     - 452
     - 385
   * - slew over 0.75 ns at ss / tt / ff
     - 844 / 69 / 46 pins
     - 880 / 96 / 46 pins; 660 of those at ss are SCE pins of the scan-enable network
   * - capacitance over the limit
     - none
     - 1 pin, 32.67 fF at ss on queue SRAM 0's ``dout1[5]`` (limit 27.56 fF)
   * - register clock pins over 150 ps at tt
     - 10, worst 269.2 ps
     - 10, worst 288.9 ps (``u_config.u_slave.axi_bresp[0]``)
   * - core_clk at ss, clock check (flow's extraction)
     - 3.969 to 4.666 ns, skew 0.697 ns
     - 4.085 to 4.671 ns, skew 0.586 ns (fails against 0.50 ns); sign-off's clock skew
       figure 0.588 ns, port skew 0.397 ns (passes)
   * - wire; met1 and met2 share
     - 6.83 m
     - 6.84 m; 67% on met1 and met2, 5.5% on met4
   * - IR drop; power at tt on the workload
     - -; 144.13 mW
     - 0.51% (9.2 mV); 145.11 mW
   * - cells placed; utilization
     - -
     - 94,577; 54.9%
   * - scan shift, four-state
     - pass
     - pass
   * - at 12.0 ns on the ss parasitics (``make eco-set``)
     - 555 endpoints, -0.883 ns, 2,985 instances on their paths (budget 1,872)
     - 344 endpoints, -0.657 ns, TNS -65.8 ns, 2,446 instances on their paths against a budget
       of 1,891 (2% of 94,585)

Causes and next steps
---------------------

- Slew: 660 of the 880 pins over at ss are SCE pins of flops and clock gates on the scan-enable
  network. The global-route, route and repair stages ran repair_design with scan_en held at 0 by
  the functional constraints' case analysis, and the resizer leaves a constant net alone.
  Trial T1 (``runs/trials/t1_scan_enable_slew.tcl``) read S4's final database with sign-off's
  slow-corner SPEF: 943 pins over by the flow's count; repair_design with scan_en held found
  254 violations and left 699 pins over; with scan_en free it found 142 more and left 116.
  Trial T1b (``runs/trials/t1b_scan_enable_clock.tcl``, same inputs) ran repair_design once with
  scan_en free, as ``flow/repair.tcl`` now does: 943 pins over fell to 116, and core_clk's
  register arrivals stayed at 4.173 to 4.761 ns (skew 0.588 ns, sign-off's figure) before and
  after, on the same parasitics.
  The post-route repair frees scan_en around repair_design since c395ec6 (flow of b51f2fc),
  which has not yet been run end to end. Freed in the global-route stage as well (trial G3,
  ``make global-route`` at 8 threads on F3's tree database in a clone of e15503a), the repair
  there found 2,079 slew violations against F3's 2,059, and core_clk on the estimate after the
  stage read 4.103 to 4.659 ns against 4.090 to 4.540 ns (skew 0.556 against 0.450 ns), with
  setup and hold as in F3 (met at ss alone, hold +0.278 ns at ss and +0.075 ns at ff). The cause
  of the later leaves was not found, so the global-route and route stages keep scan_en held
  (b51f2fc). Most of the rest are inputs of the antenna step's buf_12 and buf_16 gates.
- core_clk skew: the repair stage's skew step delayed 456 leaves in one round and reached
  4.100 to 4.666 ns on its own estimate, since one clkbuf_2 adds about 0.13 ns and the earliest
  leaves needed 0.24 ns. Trial R2 ran the stage with up to three rounds; they did not hold after
  the fresh route (0.581 ns, ``f3_full_flow.rst``) and were taken out again.
- Setup: the nine endpoints are in index group 3's slot search, fed by the merger's newest
  end; the merge loop no longer appears among the failing paths.
