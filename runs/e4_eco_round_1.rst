E4: ECO round 1 on S1's database, incremental route of the changed nets
=========================================================================

E4 ran ``make build/drr_eco/round_1/routed.odb`` at commit b2b34ff (the ECO rounds of
e9416f8 with fill removed before the parasitics are read) on S1's base: J3's final database
(RTL c9639ee) and sign-off's extraction of it from run S1, at 6 threads beside trial M6. S1 is
not signed off, so E4 is a trial of the round's machinery, not the ECO revision.

Its first attempt stopped in repair_design with ``EST-0104 inconsistent parasitics state``: the
round read the placement estimate and the SPEF and only then removed the fill by odb. The fill
now comes out first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before, sign-off's ss parasitics at 12.0 ns
     - setup -1.370 ns, TNS -663.3 ns, 1,273 endpoints; hold met
   * - repair_design
     - 668 slew and 6 capacitance pins: 404 resized, 216 buffers in 402 nets
   * - repair_timing, worst fifth of 1,227 endpoints
     - 24 buffers removed, 98 resized, 2 cloned, 88 pin swaps; ``RSZ-0062 Unable to repair all setup violations``
   * - after the edits, estimate for the changed nets
     - setup -0.923 ns, TNS -373.9 ns, 1,071 endpoints, worst ``u_merger.g_entry[4].end_slot[13]$_DFFE_PP_/DE``
   * - changed
     - 704 instances new, resized or moved (budget 1,836); 1,907 nets with changed pins and 6,716 beside the changed cells lose their wires
   * - detailed routing, violations after each iteration
     - 131,957 91,511 88,192 79,286 75,418 73,618; stopped by hand after the sixth, about 35 minutes in, to give trial M6 the cores

Detailed routing first stopped three times with DRT-1231 on the same RESET_B pins of three reset
nets as in M1, M2, M4 and M5, and ran after the retries had taken those nets' wires off.

What it shows
-------------

- A round of the first round's kind changes about 700 instances, inside the budget of 1,836, but
  leaves the merge loop 0.92 ns short at 12.0 ns on its own estimate: sizing and pin swaps do
  not reach a loop that is 1.37 ns short.
- Routing the changed nets and their neighbours converges slowly on this database (73,618
  violations after six iterations). Unlike M5 the count did not rise once the router could rip
  up the routed nets, but at that pace the round would have taken hours. The round was not
  routed to the end, so it has no extracted timing, antenna or DRC figure.
- Not run: round 2 (fast-corner hold), the ECO's views, and sign-off of the ECO
  (``signoff/drr_eco.toml``).
