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

Route stage
-----------

The route stage's antenna gates and slew repair, on the global route's estimate at ss with both
corners loaded:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - antenna gates, round 1
     - 1,772 nets over the ratio at a 10% margin: 767 buffers made buf_16, 1,177 buf_12 inserted
   * - antenna gates, round 2
     - 657 nets: 262 buf_16, 397 buf_12
   * - setup after the gates
     - -0.203 ns, 58 endpoints, TNS -4.356 ns
   * - slew repair (470 slew and 9 capacitance pins)
     - 286 resized, 163 buffers in 219 nets
   * - setup after the slew repair
     - -0.806 ns, 80 endpoints, TNS -9.168 ns
   * - jumpers
     - 406 nets over the ratio before, 236 after
   * - decap
     - 5,469 cells, 200 pF

The slew repair put wire buffers into the merge loop's path to the table's tail pointer, which
then missed 12.5 ns by 0.806 ns:

.. code-block:: text

   1.027   5.854 ^ u_ingress.window_before[1]$_DFF_P_/Q (sdfxtp_4)
   0.355  12.028 v wire52941/X (buf_2)
   0.358  12.386 v wire52940/X (buf_2)
   0.330  12.716 v wire52939/X (buf_4)
   0.432  15.012 ^ wire45341/X (buf_4)
   0.357  15.369 ^ wire45340/X (buf_2)
          16.580 v u_merger.table_tail[3]$_DFFE_PN0P_/D (sdfrtp_1)
          -0.806   slack (VIOLATED)

The route stage made no setup repair, so P14's detailed route carries that miss. A trial on the
same global-route database ran the stage's steps up to the jumpers, then ``repair_timing
-setup -setup_margin 0.05 -skip_buffer_removal`` with the 908 hold cells held by
``set_dont_touch``, and an incremental global route: setup went to 0.000 ns on the estimate in
31 s of repair, with hold unchanged (both corners loaded: -0.327 ns at ss and -0.696 ns at ff
before and after, which the one-corner sessions do not read as misses). The route stage now
makes that repair after the slew repair, ahead of the jumpers. The stage script of the commit
that adds it, run on the same database up to the jumpers (trial T2, 4 threads), gave 0.000 ns,
0 endpoints, after the repair (79 cells upsized, 18 buffers, 61 pin swaps, one clone) and hold
unchanged.

Detailed routing
----------------

P14's detailed route (route stage of 3447d8f, without the setup repair above) ran at 8 threads,
with the global-route stages of F2 and trials beside it, and was stopped by hand in its
eleventh iteration when the work landed. P11's route stage (flow b2c7a91, its own global
route) ran from 08:43, reniced once P14 started, and was stopped after ten iterations, since its
netlist was superseded. Violations after each iteration:

.. code-block:: text

   P11: 104901 70793 67142 21226 9942 7081 6206 5376 4880 4419
   P14: 105799 73383 68847 21221 9310 6479 5610 5200 4842 4663
   F1:  104849 71660 66847 21143 9450 5295 3336 2568 2292 1692   (c9639ee, earlier record)
   J3:  104153 70406 66556 20348 8013 4567 3036 2574 1865 1309 ... 0 after 23 iterations

The first four iterations took 16 to 20 minutes each, the later ones 5 to 9. From the sixth
iteration on, P11 and P14 stay about twice as high as J3 and F1. Neither route has an extracted
figure, and no sign-off ran this session.

F2: the stages rebuilt from a clean clone
-----------------------------------------

F2 ran ``make synth place cts global-route`` at 8 threads in a clean clone of dacaeb1 (flow of
3447d8f). Its netlist is identical to P12's (``cmp``), and its placement, tree and global-route
reports equal P12's and P14's line for line except the run times (placement 3,658 s against
3,459 s, global-route stage 28 minutes), so P14's global-route database, made by hand, is what
make builds from the committed files.
