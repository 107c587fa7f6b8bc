J1 and J2: antenna nets fixed by larger gates, not diodes
=========================================================

Question
--------

Why do diodes at global route cost detailed routing so much (R11, R14) and still leave nets over
the ratio (101 after 16,515 diodes in R11)?

Cause, from R13's antenna report
--------------------------------

R13's check_antennas report (1,453 nets, current RTL c9639ee routed without diodes) was read in
full by a script. Every violation is of the side-area ratio on a metal layer with the driver's
diffusion already joined: met3 1,237 pin reports, met2 361, met1 178, met4 161, and no gate-area
or cumulative violation. The worst ratio over the limit is 1.08 at the 10th percentile, 1.67 at
the median, 5.5 at the 90th and 25.9 at worst. For example:

.. code-block:: text

   Net: _000532_
     Pin:   place32544/A (sky130_fd_sc_hd__buf_2)
       Layer: met3
         Partial area ratio: 5533.79
         Required ratio: 2969.60 (Side area) (VIOLATED)

The technology LEF gives met1 to met4 the side-area rule PWL ((0 400) (0.0125 400) (0.0225 2609)
(22.5 11600)), so once a driver's diffusion is on the net the limit grows by 400 per um2 of
further diffusion. A diode_2 (0.4347 um2) adds about 174 to a limit of about 2,770, or 6%. A net
at the median needs about ten diodes, which matches R11's 16,515 diodes for 1,509 nets. The
ratio is the wire's side area over the gate area on it, so a larger gate divides it directly:
the inputs of buf_2, buf_4 and a flop's D have 0.159 to 0.2475 um2, buf_12 0.99 and buf_16
1.485 (kit LEF).

Trials
------

Both trials read R11's global-route database (c9639ee, main a803ebe), with the SRAM input
models of ``flow/sram_antennas.tcl``, at 4 threads in their own sessions. The router's own
estimate (repair_antennas -diode_only -iterations 1, its GRT-0012 count) is the measure; its
diodes are only markers and were removed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - nets over the ratio (estimate)
     - setup at global route
   * - base
     - none
     - 1,509 at margin 0, 1,780 at margin 10
     - -0.516 ns, TNS -73.5
   * - J1
     - repair_antennas -jumper_only -iterations 5 -ratio_margin 20 (1,184 jumpers, 294 s)
     - 820 at margin 0
     - not measured
   * - J2
     - larger gates at the 1,943 sinks that the estimate marked at margin 10, legalization, a
       fresh global route (157 s, 0 overflow), then -jumper_only -iterations 3 -ratio_margin 10
       (345 jumpers, 174 s)
     - 630 at margin 10 before the jumpers, 342 after; 280 at margin 0
     - -0.480 ns, TNS -67.4

In J2, 772 buffers became buf_16 and 1,095 other sinks got a buf_12 beside their pin. 27 sinks
with under 0.8 ns of setup slack on the placement estimate and 49 on clock nets were left to the
jumpers. The tool's lines:

.. code-block:: text

   [INFO GRT-0012] Found 1780 antenna violations.
   antenna sinks: 6373 diodes marked 1943 sinks on 1780 nets, and were removed
   antenna buffers: 772 buffers made buf_16, 1095 buf_12 inserted, 27 sinks left below 0.8 ns of setup slack, 49 on clock paths
   Total          3300654       1008305           30.55%             0 /  0 /  0
   [INFO GRT-0012] Found 630 antenna violations.
   [INFO GRT-0302] Inserted 342 jumpers for 305 nets.
   [INFO GRT-0012] Found 280 antenna violations.

Setup improved slightly, since the new buffers also split long wires.

Fix
---

``flow/antenna_buffers.tcl`` holds the two procedures. The route stage runs two rounds of larger
gates, each followed by legalization and a fresh global route, then jumpers, and no diodes
(commit b385d20). The antenna rounds after detailed routing (``make antennas`` and the
post-route repair) take the violating pins from check_antennas' report and give them larger
gates in the same way, instead of diodes.

Not checked
-----------

- The estimate is not the detailed router's result; R13 had 1,453 nets after detailed routing
  where the estimate gave 1,509.
- The second round of larger gates was not tried at global route before it went into the route
  stage; run J3 is its first use.
- Jumpers are the part that R11 stopped on (GRT-0183 with diodes after them). Jumpers alone
  passed here.
