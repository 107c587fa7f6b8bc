S5: the post-route repair with scan_en free, and its sign-off
=============================================================

S5 ran ``make repair`` and ``make final`` at 8 threads in a clean clone of b4a77b8, whose build
folder was a copy of run F3's (RTL 665dc03, the merger mapped apart; records in
``f3_full_flow.rst``). Only the repair stage's stamp had changed: the flow of b4a77b8 differs
from 644eb32 in flow/repair.tcl alone, which frees scan_en around repair_design (c395ec6), so
synthesis, placement, the tree, global routing, the route stage and the antenna report are F3's.
The repair ran from 01:29 to 03:10 (its fresh route about 80 minutes, beside trials E5 to E9),
the finish to 03:13, and ``signoff run signoff/drr.toml -j 8`` from 03:13 to 04:00, followed by
``make scan-sim four-state clock-check`` on the final database and ``make eco-set`` on S5's
parasitics. Summary lines: ``excerpts/s5_signoff.txt`` and ``excerpts/s5_own_checks.txt``.

Sign-off
--------

``SIGNOFF OPEN drr (not signed off): 25 passed; open: antenna, slack, clocks, electrical,
record``. Nothing fails outside a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - S4 (F3's repair, scan_en held)
     - S5 (repair with scan_en free)
   * - setup at ss, func
     - -0.157 ns, 9 endpoints, TNS -0.70 ns
     - -0.216 ns, 22 endpoints, TNS -1.58 ns
   * - worst setup path
     - ``u_merger.newest_end[0]`` to index group 3's slot search
     - ``u_ingress.window_before[17]`` to ``u_merger.table_tail[3]`` (the merge loop)
   * - hold, worst of modes and corners
     - +0.023 ns (ff)
     - +0.021 ns (ff); +0.094 ns at tt, +0.287 ns at ss
   * - antenna nets
     - 385
     - 403
   * - slew over 0.75 ns at ss / tt / ff
     - 880 / 96 / 46 pins
     - 221 / 13 / 5 pins, worst ``_105563_/S`` 2.142 ns at ss
   * - capacitance over the limit
     - 1 pin, 32.67 fF (queue SRAM 0's ``dout1[5]``)
     - the same pin, 34.9 fF at ss (limit 27.56 fF)
   * - register clock pins over 150 ps at tt
     - 10, worst 288.9 ps
     - 10, worst 266.2 ps (``u_config.u_slave.axi_bresp[1]``)
   * - core_clk at ss, clock check (flow's extraction)
     - 4.085 to 4.671 ns, skew 0.586 ns
     - 4.047 to 4.661 ns, skew 0.614 ns (fails against 0.50 ns); sign-off's figure 0.615 ns,
       port skew 0.405 ns (passes)
   * - wire; met1 and met2 share; met4 share
     - 6.84 m; 67%; 5.5%
     - 6.84 m; 67.4%; 5.6%
   * - IR drop; power at tt on the workload
     - 0.51%; 145.11 mW
     - 0.51% (9.18 mV); 145.10 mW
   * - scan shift, four-state
     - pass
     - pass (16 of 16 chains; 0 of 13 control outputs unknown)
   * - 12.0 ns failing set (``make eco-set``)
     - 344 endpoints, -0.657 ns, TNS -65.8 ns, 2,446 instances (budget 1,891)
     - 328 endpoints, -0.716 ns, TNS -68.7 ns, 2,336 instances (budget 1,892)

The repair's own reports (flow's extraction at ss after its fresh route): 1,363 instances new,
resized or moved, 0 DRC markers, 219 pins over slew and 1 over capacitance, setup -0.073 ns on 5
endpoints, 403 antenna nets. Its skew step delayed 456 leaves, which its estimate put at 4.100
to 4.666 ns (0.566 ns), and after the fresh route the clock check read 0.614 ns. repair_design
found 333 slew violations with scan_en free (191 resized, 114 buffers in 166 nets); the antenna
step made 189 buffers buf_16 and added 375 buf_12, and left 25 sinks on setup-critical paths,
28 on clock nets and 31 already buf_16.

What it shows
-------------

- Freeing scan_en during repair_design took the slew misses at ss from 880 to 221 pins, as
  trial T1 had found on S4's database; the scan-enable network's SCE pins no longer lead the
  list.
- Everything that the repair balances or fixes before its fresh route moves again in it: the
  skew (0.566 ns on the estimate, 0.614 ns after), the antenna nets (452 before, 403 after, at
  other places), the capacitance pin, and setup, where the worst path is now the merge loop
  again. The fix stage (``e5_e9_post_route_fix.rst``) is the attempt to make the last edits
  without a full route.
