S3: sign-off of F3's routed database without post-route repair
===============================================================

S3 reads F3's routed database (commit 644eb32, RTL 665dc03 with the merger mapped apart, the
west mouths blocked at placement) after the antenna stage, with no post-route repair: the repair
stage's output was replaced by its input (a copy of ``4_2_antennas.odb`` as ``5_repair.odb``,
then ``make -o build/drr/5_repair.odb final`` at 8 threads), so the finish and the GDS are the
flow's. ``signoff run signoff/drr.toml -j 8`` ran in a clone of 644eb32 with the lock beside
it, from 21:56 to 22:33, then ``make scan-sim four-state clock-check`` on the final database and
``make eco-set`` on S3's parasitics. The summary lines are in ``excerpts/s3_signoff.txt`` and
``excerpts/s3_clock_check_eco_set.txt``.

Sign-off
--------

``SIGNOFF FAIL drr (not signed off): 25 passed; failed: electrical; open: antenna, slack,
clocks, record``. Electrical fails only because nothing fails under the capacitance row of
``signoff/pending`` any more, which sign-off then asks to remove; slew stays open. Hold, port
skew, DRC, LVS, routing, IR drop, power, equivalence, the benches, mutants and coverage pass.

.. list-table::
   :header-rows: 1

   * - item
     - S1 (RTL c9639ee, J3's route, no repair)
     - S3 (RTL 665dc03, F3's route, no repair)
   * - setup at ss, func
     - -0.870 ns, 581 endpoints, TNS -218.5 ns
     - -0.383 ns, 74 endpoints, TNS -7.5 ns
   * - worst setup paths
     - merge loop, second cycle
     - the merger's newest end into the page index's slot search (``lower_any``), and the
       search into the fetched marks; none in the merge loop
   * - hold, worst of modes and corners
     - +0.032 ns
     - +0.036 ns
   * - antenna nets
     - 520
     - 452
   * - slew over the limit at ss / tt / ff
     - 1,167 / 110 / 32 pins
     - 844 / 69 / 46 pins, worst 2.595 ns at ss on an antenna gate's input
   * - capacitance over the limit
     - 6 pins
     - none
   * - register clock pins over 150 ps at tt
     - 31, worst 264.2 ps
     - 10, worst 269.2 ps (``u_config.u_slave.axi_bresp[1]``)
   * - core_clk at ss, clock check (flow's extraction)
     - 3.874 to 4.587 ns, skew 0.713 ns (fails)
     - 3.969 to 4.666 ns, skew 0.697 ns (fails); axi_clk 0.390 ns, ts_clk 0.233 ns
   * - wire; power at tt on the workload
     - -; 156.55 mW
     - 6.83 m; 144.13 mW
   * - scan shift, four-state
     - pass
     - pass (16 chains; 0 of 13 control outputs unknown)
   * - at 12.0 ns on S3's ss parasitics (``make eco-set``)
     - 1,277 endpoints, -1.370 ns, 5,122 instances on their paths (budget 1,836)
     - 555 endpoints, -0.883 ns, TNS -141.5 ns, 2,985 instances on their paths (budget 1,872
       of 93,645)

The clock check's latest leaves (4.64 to 4.67 ns) are index SRAM 0's and 2's port-0 capture
registers, the ingress tick registers, and index groups 2 and 3 near x 1,480 to 1,770 um,
y 650 to 800 um; the earliest (3.97 to 4.02 ns) are index groups 2 and 3's cursors and
counters and crossbar link 0's lane registers near x 950 to 1,370 um, y 750 to 940 um
(``runs/trials/clock_extremes.tcl`` on S3's final database). The clock check stops at its first
failing session, func at ss, so the shift mode and the ff corner were not measured by it. Early and late leaves lie a few
hundred microns apart, behind different branches of the tree.
