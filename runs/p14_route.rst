P14: the global-route stage with its two fixes, on P12's tree
=============================================================

P14 took P12's tree database (RTL 665dc03, merger mapped apart in synthesis, f02a48c) and ran
the global-route stage of commit 3447d8f by hand at 8 threads, with the stage's own commands
and order (the global-route script, then the hold script for ff_n40C_1v95 and for
ss_100C_1v60). Two changes separate it from P12's stage: the slow corner's hold session repairs
setup last with the hold cells held (``set_dont_touch`` on every ``hold*`` cell, then
``repair_timing -setup -setup_margin 0.05 -skip_buffer_removal``), and the skew step takes up
to three rounds.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure at ss, global route's estimate
     - P12 (flow b2c7a91)
     - P14 (flow 3447d8f)
   * - skew step on core_clk
     - 1 delay, 0.442 to 0.411 ns
     - round 1: 1 delay, 0.442 to 0.411 ns; round 2: no leaf outside the window
   * - setup after repair, both corners loaded
     - -0.072 ns, 7 endpoints, TNS -0.224 ns
     - the same
   * - setup at ss alone, after the fast corner's hold session
     - -1.030 ns, 68 endpoints, TNS -22.3 ns
     - the same
   * - setup at ss alone, at the end of the stage
     - -1.030 ns, 68 endpoints
     - -0.060 ns, 2 endpoints, TNS -0.108 ns
   * - hold at ss alone, at ff alone
     - +0.327 ns, +0.082 ns
     - +0.327 ns, +0.082 ns
   * - stage time
     - 33 minutes
     - 32 minutes

The slow session's setup repair changes no hold cell, but it may resize other cells on short
paths, and the stage reads ff only in the fast session, before it. A separate session at ff
alone on the stage's output read hold at +0.082 ns, with scan_en held at 0 and with it free,
so the repair took nothing off the fast corner's hold.

The route stage of 3447d8f then ran on this database with make (the stamps of the earlier
stages refreshed, the synthesized netlist identical to P12's).
