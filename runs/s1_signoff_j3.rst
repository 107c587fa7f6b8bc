S1: sign-off of J3's routed database, and the post-route repair attempts
=========================================================================

S1 is the first sign-off of the current RTL (c9639ee). It reads J3's routed database (main's
route stage of b385d20) after the antennas stage of 88a522c, which only reports, with no
post-route repair, because every repair attempt below stopped in detailed routing. The repair
stage's output was replaced by its input (a copy of ``4_2_antennas.odb`` as ``5_repair.odb``,
and ``make -o build/drr/5_repair.odb final views`` at 6 threads), so the finish, the GDS and the
views are the flow's. ``signoff run signoff/drr.toml -j 6`` then ran in the run's own clone,
where no lock folder lies beside the repository, so its lock item was not compared.

Sign-off
--------

``SIGNOFF FAIL drr (not signed off): 24 passed; failed: slack, clocks, record; open: antenna,
electrical``. Hold, port skew, DRC, LVS, routing, IR drop, power, equivalence and the benches
pass.

.. list-table::
   :header-rows: 1

   * - item
     - R7 (RTL b5c0ece, last sign-off)
     - S1 (RTL c9639ee)
   * - setup at ss, func
     - -1.743 ns, 1,772 endpoints
     - -0.870 ns, 581 endpoints, TNS -218.5 ns
   * - hold, worst of modes and corners
     - -0.704 ns, 22 to 28 endpoints
     - +0.032 ns, none
   * - antenna nets
     - 540
     - 520
   * - slew over the limit at ss / tt / ff
     - 7,182 / 309 / 156 pins
     - 1,167 / 110 / 32 pins
   * - capacitance over the limit at ss
     - 12 pins, worst 46.9 fF
     - 6 pins, worst 98.35 fF (index SRAM 0, dout0[31])
   * - register clock pins over 150 ps at tt
     - 135, worst 1,010 ps
     - 31, worst 264.2 ps (u_axi_reset.second_stage)
   * - port registers outside 0.5 ns of the mean
     - 1
     - 0
   * - static IR drop, VPWR
     - 0.52%
     - 0.58% (10.4 mV)
   * - power on the workload at tt
     - 138.2 mW
     - 156.55 mW
   * - cells (synthesis), wire length
     - 67,198, 6.696 m
     - 68,026, 7.184 m

The worst setup path is still the merge loop's second cycle,
``u_ingress.window_before[0]`` to ``u_merger.g_entry[4].end_slot[13]`` (DE). The worst slew pins
are the inputs of buf_12 gates that the route stage put at antenna sinks
(``antenna_buffer_100452991/A``, 3.136 ns at ss): a larger gate loads a long wire whose driver
was sized for the smaller one, and only the post-route repair resizes drivers. The record item
fails because ``runs/signoff.csv`` still holds R7's figures.

The project's clock check on S1's final database fails on core_clk at ss: insertion delay 3.874 to
4.587 ns, skew 0.713 ns against 0.50 ns (R13: 0.940 ns). axi_clk (0.493 ns) and ts_clk
(0.226 ns) pass. On sign-off's ss parasitics the register clock arrivals run from 3.987 ns
(queue buffer words behind their clock gates) to 4.735 ns (index SRAM 0's port-0 capture
registers, and the ingress tick registers on the same balanced leaves), with 99% of them within
4.018 to 4.462 ns.

On the same database ``make scan-sim`` passes (16 of 16 chains shift their reported lengths,
107 s) and ``make four-state`` passes (0 of 13 control outputs unknown). ``make equivalence`` was
not run on S1's commit.

At 12.0 ns, ``make eco-set`` on S1's final database and sign-off's slow-corner parasitics gives:

.. code-block:: text

   setup WNS: -1.370 ns
   setup TNS: -663.919 ns
   failing endpoints: 1277
   distinct instances on their worst paths: 5122
   instances in the design: 91808, 2% budget: 1836

Post-route repair attempts
--------------------------

Each ran the repair stage on J3's ``4_2_antennas.odb`` at 8 threads. Before repair, on the flow's
extraction at ss alone: setup -0.698 ns, TNS -138.9 ns, 486 endpoints; hold +0.316 ns; 956 pins
over their slew limit and 6 over capacitance. At ff alone: hold +0.005 ns, no setup miss.

.. list-table::
   :header-rows: 1

   * - attempt (commit)
     - change
     - result
   * - 1 (6706869)
     - placement estimate before the extraction, incremental global route around the repairs
     - repair_design resized 445 cells and added 175 buffers, then repair_timing stopped at
       once with ``GRT-0703 No segment was found in the routing that connects to the pin
       position``
   * - 2 (c3b97ec)
     - a plain global route for the nets without wires instead of the incremental mode
     - repair_timing reached +0.002 ns on its estimate (10 buffers removed, 62 resized, 17
       added, 95 pin swaps); the global route then stopped with GRT-0116 (congestion, since the
       held wires fill the capacity)
   * - 3 (879c515)
     - ``-allow_congestion`` on that route, with pin_access before routing as since 6706869;
       stopped by hand once trial T7 showed that pin_access before a held pass leaves 2,853
       violations that 64 iterations did not clear
     - -
   * - 4 (88a522c)
     - fast corner first, without routing; the slow session took the cells of every touched net as changed, which put about 34,000
       neighbour nets into the pass; stopped by hand
     - -
   * - 5 (22aed3d)
     - 2,844 touched nets and their neighbours routed, 77,865 held
     - detailed routing stopped after its fourth iteration (218 violations) with ``DRT-0206
       checkConnectivity error``: 20 nets with one pin not reached, among them drivers that
       the repair had resized (``place28085`` buf_12, ``wire49959`` buf_12)
   * - J4 (f9d10e9)
     - changed cells' stored access points cleared before routing
     - the same 20 nets, the same DRT-0206
   * - J5 (trial on f9d10e9)
     - the incremental global route of E3 around the repairs, no placement estimate
     - no DRT-0206, but slow: 58,274 violations after the first iteration, 11,066 after the
       fourth and 2,899 after the eleventh, 74 minutes in; stopped when the work landed. Its
       script change stays on the trial's own branch and is not on main.

The fast corner's hold session (2 hold buffers, hold +0.022 ns at ff) ran in attempts 4, 5 and
J4 without trouble.

Not checked
-----------

- S1 has no post-route repair, so slew, capacitance and the setup that sizing could recover are
  not the flow's intended result.
- The record item was not rewritten from S1, since S1 is not a ``make signoff`` run.
- Why the plain global route's guides leave resized drivers unreached, where the incremental
  mode's did not in E3, was not found.
