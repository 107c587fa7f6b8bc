F12 to F15, E11 and V1: the fix stage's slew repair and local guides, an ECO round, the views
=============================================================================================

Each run is a clean clone of the named commit with S5's build folder copied in, so that every
stage up to the post-route repair is reused by its content stamp (RTL 665dc03). F12 and F13 ran
``make fix final`` at 8 threads, E11 the first ECO round at 12.0 ns at 4 threads on S5's final
database with S5's sign-off parasitics, and V1 ``make views`` at 2 threads on S5's final
database. F12, F13, F15 and E11 ran side by side; none of them reached the end of its route in
this record, and no sign-off ran.

F11, ended
----------

F11 (185e790), running at the end of the previous record, was ended unwritten: its slow
session's second route session stood at 267 violations after 20 iterations and wrote nothing.

F12: the fix stage of 7206c52, with the slow session's slew repair
------------------------------------------------------------------

The slow session's edits (``fix_ss_100C_1v60_edits.txt``)::

    clock leaves split at far sinks: 2
    core_clk leaves delayed: 169
    pins over slew and capacitance before repair_design: 219 1; after, estimated: 96 0
    clock leaves moved to the upper layers: 0
    antenna nets before: 419; diodes added: 559; sinks for larger gates: 37
    instances new, resized or moved: 970; nets with changed pins, to route again: 1260; reset nets routed again with them: 313

Both slow clock leaves were split at their far registers, as 185e790 intends, and neither was
moved up::

    fix: clock leaf clock_balance_3845024 split, 9 far sinks driven by clock_skew_1454821851329 at (924.1, 1851.0)
    fix: clock leaf clknet_3_4__leaf_axi_clk_regs split, 15 far sinks driven by clock_skew_1454821851330 at (885.5, 1908.1)

The first route session stopped with DRT-1231 on ``_086815_/S0``, as F11's did. The second
went down slowly (violations after each iteration, from the router's log)::

    15458 4313 3576 1879 1460 1204 1055 955 934 854 707 605 571 567 548 506 483 916 487

F9's second session, with the same edits less the split and the slew repair, had begun at 9,449
and stood at 21 after its 10th iteration; F10, with the slew repair and without the split, stood
at 53 after its 35th. F12's iterations from the 14th on took 4 to 12 minutes each. The slew
repair's 96 buffers and 99 resized cells are legalized among placed cells, and the session
routed 1,260 nets against 795 without it (F13). F12 was left running beside F13 (see below for
where it ended).

The fix-stage change that followed (832bd3e) makes the slow session's repair_design a setting,
``FIX_SLEW_REPAIR``, off by default, so that the stage routes what F9 routed plus the split.
Slew then stays open at the fix stage (219 pins at ss on the stage's own estimate before its
edits). F13 then showed that the slew repair was not the main cause of the slow route (below).
F12 was stopped at its 22nd iteration (230 violations) when F13 and F15 needed the cores.

F13: the fix stage of 832bd3e, without the slew repair
------------------------------------------------------

The slow session's edits::

    clock leaves split at far sinks: 2
    core_clk leaves delayed: 169
    pins over slew and capacitance, estimated, with no repair_design (FIX_SLEW_REPAIR=0): 219 1
    clock leaves moved to the upper layers: 0
    antenna nets before: 405; diodes added: 541; sinks for larger gates: 31
    instances new, resized or moved: 751; nets with changed pins, to route again: 795; reset nets routed again with them: 316

Its second route session still went down slowly::

    10800 2474 2044 1038 814 637 563 506 480 461 412 407 392 367 334 297 265 585 328 206 129

against F9's ``9449 1617 1222 311 179 131 92 58 58 21``. F13 differs from F9 only in the split
of the two leaves (two clkbuf_8 and their nets) and in the local guides of e09d628, so the guides
were compared. A script read every net's stored guides from F9's and F13's edited databases (the
slow session's output, before routing): 272 nets had guides other than F9's, with 2,042,943 um2
of added boxes on each of met1 to met4, the largest 625 x 466 um on net40617 and 19 nets with
over 10,000 um2 each. net40617 is an antenna net: its driver (place40798, at 2071, 1753 um) is
unchanged but stands 50 um past the end of the net's stored guides, and e09d628 gave an unchanged
pin outside its guides a box to the nearest covered pin, here the antenna buffer at (1450,
1290 um). F13 was stopped after its 21st iteration (129 violations) once F15 had shown the cause.

F14: the fix stage of 4f100af
-----------------------------

4f100af limited the long box to pins on unchanged instances. F14's slow session wrote the same
1,057 local guides as F13, since the long boxes all belonged to unchanged pins, and it was
stopped before its route; the commit's reason (changed pins) was wrong, and it changed nothing
in the fix stage.

F15: the fix stage of 54caaae
-----------------------------

54caaae gives an unchanged pin outside its net's stored guides a box from the pin to the nearest
point of the nearest stored guide. By the same script on F15's edited database, 251 nets had
guides other than F9's, with 28,627 um2 of added boxes, the largest 9,749 um2 and none over
10,000. The slow session's second route session (after one DRT-1231 session on ``_086815_/S0``)
reached no markers in nine iterations and 1,320 s::

    9561 1588 1193 305 118 83 70 70 0
    fix route: routed in 1320 s, 0 markers

So the split of the AXI slave's leaf removed F9's last marker, and the short local guides gave
back F9's pace. The slow session's report on its routed result (the flow's extraction, ss, one
corner loaded), beside F9's with its one marker::

    figure                          F9 (1 marker)            F15
    setup WNS at ss                 0.000 ns, 0 endpoints    0.000 ns, 0 endpoints
    hold at ss                      +0.232 ns                +0.231 ns
    core_clk skew at ss             0.454 ns (4.210-4.664)   0.451 ns (4.212-4.663)
    axi_clk skew at ss              0.326 ns                 0.774 ns (4.032-4.806)
    pins over slew, capacitance     228, 1                   249, 1
    antenna nets                    27                       32
    router markers                  1 (read as 0)            0

axi_clk's skew rose from 0.326 to 0.774 ns: the split puts a clkbuf_8 ahead of 15 of the AXI
slave leaf's registers, which then arrive one buffer later, and the skew step balances core_clk
only. That is a new weakness of 185e790, listed here and not yet fixed.

The fast session changed 4 instances and 8 nets and routed them with 319 reset nets, from 2,886
violations to none in 768 s; its report at ff: hold +0.022 ns, setup met, 12 slew pins, 1
capacitance pin, 0 markers, 32 antenna nets. The final stage wrote the database and the GDS at
18:11, 2 hours after the start.

Sign-off S6 (``signoff run signoff/drr.toml -j 10``, 48 minutes) on F15's final database ends
SIGNOFF FAIL, only because the pending row for clock-pin slew now has nothing failing under it
(the row is removed in the same commit as this record; the short excerpt is in ``s6_signoff.txt``). Against S5:

.. list-table::
   :header-rows: 1

   * - figure
     - S5 (b4a77b8, no fix stage)
     - S6 (54caaae, F15)
   * - setup at ss, 12.5 ns
     - -0.216 ns, 22 endpoints
     - -0.106 ns, 7 endpoints (TNS -0.40 ns)
   * - hold
     - met
     - met, +0.038 ns
   * - antenna nets
     - 403
     - 32
   * - slew pins at ss, tt, ff
     - 221, 13, 5
     - 226, 13, 5
   * - capacitance pins
     - 1
     - 1 (queue SRAM 0's dout1[5], 34.9 fF)
   * - clock-pin slew at tt
     - 10 pins over 150 ps
     - none
   * - DRC, LVS, routing, IR drop, equivalence
     - pass
     - pass

S6's worst setup path runs from the merger's newest end into index group 3's slot search
(``u_merger.newest_end[0]`` to ``u_index.g_group[3].u_group.u_search.lower_first[14][1]``), the
path that S4 also had worst. Which of the other six failing endpoints lie in the merge loop,
where S5's worst path was, was not read.

The project's checks on the same database: the clock check fails on axi_clk (0.774 ns at ss
against 0.50 ns; core_clk 0.451 ns passes) and stops there, so the shift mode and the fast
corner were not checked by it; the four-state check passes. The scan-shift check first failed:
started beside sign-off and the four-state check, its simulation stopped within its first
minute with an empty log, and the cause was not found; run again alone it passed (16 of 16
chains, 148 s). Both results are listed here; the first is a miss whose cause is unknown.

``make eco-set`` on S6's slow-corner parasitics at 12.0 ns: WNS -0.606 ns, TNS -54.39 ns, 314
failing endpoints, 2,277 distinct instances on their worst paths against the ECO's budget of
1,906 (2% of 95,332).

The fix report's missing-file check
-----------------------------------

7206c52 makes the fix report stop when the router's report is missing, since ``drc_markers``
reads a missing file as no markers (F9's slow-session report showed 0 markers with one left).
The check was run once on a bad input: the fix-report stage on S5's repair database with
``FIX_DRC`` naming a file that does not exist, in F11's clone at 7206c52, 2 threads::

    [INFO ANT-0002] Found 403 net violations.
    [INFO ANT-0001] Found 569 pin violations.
    Error: stage.tcl, 27 fix report: router report build/drr/reports/no_such_drc.rpt is missing
    exit status 1

``drc_markers`` itself is unchanged (it is in flow/route_changes.tcl, an input of the repair
stage); the router's own sessions call it right after detailed_route has written the report.

E11: ECO round 1 on S5's final database
---------------------------------------

E11 ran round 1 of 7206c52 (ECO routing as E10b's, with the local guides of e09d628) on S5's
final database with S5's sign-off parasitics at 12.0 ns. Its edits equal E10's::

    eco: ss_100C_1v60 before: setup WNS -0.716 ns, TNS -69.787 ns, 334 endpoints; hold WNS 0.000 ns, TNS 0.000 ns, 0 endpoints
    eco: ss_100C_1v60 after the edits, estimated: setup WNS -0.310 ns, TNS -14.705 ns, 150 endpoints; hold WNS 0.000 ns, TNS 0.000 ns, 0 endpoints
    corner ss_100C_1v60, 360 instances new, resized or moved in this round, 1129 nets with changed pins, 317 reset nets routed again

After one DRT-1231 session, its second route session went::

    12285 3345 2826 1261 885 728 671 637 564 531 459 411 351 338 334 319 313 716 400 333 281
    254 248 245 239 559 275 220 179 165 120 95

with iterations of up to 15 minutes at the end, and it was stopped after the 32nd to give its
cores to F15's sign-off. Its routing used the long local guides that F13 showed to slow the fix
stage's route, so its pace says little about the ECO with 54caaae; no ECO round has yet been
routed to the end.

V1: hand-off views of S5's final database
-----------------------------------------

``make views`` at 7206c52 in a clone with S5's build folder (final database, netlist and GDS
taken as given) wrote the LEF, Liberty and SPEF at ss, tt and ff, the SDC of both modes, the
netlist and the GDS in 8 minutes at 2 threads, each Liberty view and each SPEF in a session with
its corner alone. The first clock-to-output arc of each Liberty view (``cell_rise`` values over
its slew and load table, in ns) differs by corner as it should::

    ss_100C_1v60  3.69458,3.69776,3.71098,3.75926,3.94911,4.81001,8.79076
    tt_025C_1v80  2.01394,2.01602,2.02460,2.05630,2.18120,2.74964,5.38601
    ff_n40C_1v95  1.34887,1.35045,1.35700,1.38129,1.47749,1.91354,3.93856

The views were not read back into a top-level run, and no views exist yet for a signed-off
database or for the ECO revision.

Not run or not checked
----------------------

- No ``make signoff`` from a clean checkout: S6 signed off a database whose stages up to the
  post-route repair were S5's, reused by content stamp.
- The ECO round has not been run on S6's database, and no ECO round has been routed to the end.
- The fix stage with ``FIX_SLEW_REPAIR=1`` has not been run with the local guides of 54caaae.
- axi_clk's skew after the split (0.774 ns) is not repaired; the skew step balances core_clk only.
- The clock check stops at its first failing mode and corner, so it did not check shift mode
  or the fast corner on F15's database.
- The scan-shift check's first failure (empty simulation log beside sign-off) was not explained.
- The hand-off views were built for S5's database (V1), not for S6's.
