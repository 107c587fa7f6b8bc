DRR integration notes
=====================

The DRR is delivered as one flat hard block, ``drr_top``, in sky130hd. Its die is
2911.80 x 1950.24 um with a core of 2891.56 x 1928.48 um (run S5, commit b4a77b8, the same
outline as in R7). It contains eight SRAM macros, routes its signals on met1 to met4 and brings
its supplies out as met5 straps. Two revisions share the same pins, macros, power grid and clock
roots: the base revision at 12.5 ns and the next stepping at 12.0 ns, which is to be reached by
timing ECO on the routed database.

Neither revision is signed off, and no ECO round has been routed to the end. The last sign-off
of the base revision is S7. It read run F16's routed database (RTL 665dc03): F3's route, the
post-route repair of commit b4a77b8 and the fix stage of commit d097061. It ended in SIGNOFF
FAIL only on a pending row with nothing left under it, removed since, so the same figures read
SIGNOFF OPEN, which is not a sign-off. Setup at 12.5 ns is met at ss (+0.048 ns) and hold at ff
(+0.051 ns); 28 nets break an antenna rule, 223 pins are over the slew limit at ss, and one SRAM
output is over its capacitance limit. The port registers' window (0.374 ns), clock-pin slew,
DRC, LVS, IR drop and power pass. The project's clock check passes on F16's final database
(core_clk 0.469 ns, axi_clk 0.303 ns of skew at ss on the flow's extraction); sign-off's own
skew figure, on the kit's extraction, is 0.549 ns. The Status section of the README lists the
open items. Most figures below are still S5's (commit b4a77b8), the sign-off of the same route
before the fix stage, and each says so.

Every figure below names the run and commit that made it. Where S5 has no figure, the figure of
an older run stands and says so: R7 (RTL b5c0ece) and S1 (RTL c9639ee) are sign-off runs on
earlier RTL, and neither describes the current database. No ECO round has been routed to the
end, so there is no ECO database, sign-off or view set, and every 12.0 ns figure below is what
the constraints give at that period, not a measurement.

Pins
----

Every signal pin is placed from the pin order file ``flow/drr.pins``. The floorplan stage reads
it and stops on any port of ``drr_top`` that has no line in it. The file is generated from the
port list of ``rtl/drr_top.sv`` by ``flow/make_pins.tcl`` and committed with it, and its first
line says so. After a port change it is made again with ``make pins``, and ``make pins-check``,
which CI runs, fails when the committed file differs from what the generator writes.

Each line gives the edge, the layer, the group's centre, the group and the pin. The pins of a
group are placed in file order about the group's centre, from north to south on the west and
east edges and from west to east on the north and south edges. The centre is a fraction of the
core side, counted from its north or west end. Pins stand two routing tracks apart (1.36 um on
met3, 0.92 um on met2), so that each pin keeps a free track beside it. Pin shapes are 1.0 x 0.3 um
on met3 and 0.14 x 1.0 um on met2, at the die edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - order along the edge
     - centre
     - span (S5)
   * - ``buffer0`` to ``buffer15``
     - 68 per buffer b
     - west
     - met3
     - north to south: ``buf_req_data[32b]`` to ``[32b+31]``, ``buf_req_valid[b]``, ``buf_req_ready[b]``, ``buf_frag_data[32b]`` to ``[32b+31]``, ``buf_frag_valid[b]``, ``buf_frag_ready[b]``. Buffer 0 is at the north end.
     - (b + 0.5) / 16
     - 91.12 um
   * - ``link0`` to ``link3``
     - 34 per link l
     - east
     - met3
     - north to south: ``link_data[32l]`` to ``[32l+31]``, ``link_valid[l]``, ``link_ready[l]``. Link 0 is at the north end.
     - (l + 0.5) / 4
     - 44.88 um
   * - ``axi``
     - 115
     - north
     - met2
     - west to east: ``axi_awaddr[0]`` to ``[15]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[0]`` to ``[31]``, ``axi_wstrb[0]`` to ``[3]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[0]``, ``axi_bresp[1]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[0]`` to ``[15]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[0]`` to ``[31]``, ``axi_rresp[0]``, ``axi_rresp[1]``, ``axi_rvalid``, ``axi_rready``, ``axi_phase``
     - 0.30
     - x 825.01 to 929.89 um
   * - ``trigger``
     - 132
     - north
     - met2
     - west to east: ``ts_clk``, ``ts_rst_n``, ``trig_valid``, ``trig_ready``, ``trig_data[0]`` to ``[127]``
     - 0.70
     - x 1974.09 to 2094.61 um
   * - ``reset``
     - 4
     - south
     - met2
     - west to east: ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``
     - 0.42
     - x 1223.37 to 1226.13 um
   * - ``clock``
     - 1
     - south
     - met2
     - ``core_clk`` alone
     - 0.50
     - x 1455.67 um
   * - ``scan``
     - 32
     - south
     - met2
     - west to east: ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so on to ``scan_out[15]``
     - 0.60
     - x 1730.75 to 1759.27 um

The 1,508 signal pins of S5's layout (b4a77b8) match the file line for line and stand where they
stood in R7. Sign-off's LVS compared 1,510 ports, which are these pins and the two supply nets.
On the west and east edges the groups sit at these heights in S5 (y of the first and last pin,
in um from the die's south edge):

.. list-table::
   :header-rows: 1

   * - group
     - first pin
     - last pin
     - group
     - first pin
     - last pin
   * - ``buffer0``
     - 1924.74
     - 1833.62
     - ``buffer8``
     - 960.50
     - 869.38
   * - ``buffer1``
     - 1803.70
     - 1712.58
     - ``buffer9``
     - 839.46
     - 748.34
   * - ``buffer2``
     - 1684.02
     - 1592.90
     - ``buffer10``
     - 719.78
     - 628.66
   * - ``buffer3``
     - 1562.98
     - 1471.86
     - ``buffer11``
     - 598.74
     - 507.62
   * - ``buffer4``
     - 1442.62
     - 1351.50
     - ``buffer12``
     - 478.38
     - 387.26
   * - ``buffer5``
     - 1321.58
     - 1230.46
     - ``buffer13``
     - 357.34
     - 266.22
   * - ``buffer6``
     - 1201.90
     - 1110.78
     - ``buffer14``
     - 237.66
     - 146.54
   * - ``buffer7``
     - 1080.86
     - 989.74
     - ``buffer15``
     - 116.62
     - 25.50
   * - ``link0``
     - 1720.74
     - 1675.86
     - ``link2``
     - 756.50
     - 711.62
   * - ``link1``
     - 1238.62
     - 1193.74
     - ``link3``
     - 274.38
     - 229.50

The LEF abstract is the reference for exact pin shapes. It obstructs met1 to met5 over the
whole outline, so the chip routes nothing across the block.

The block ignores ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, because its registers are
word-aligned, and the timestamp bits ``trig_data[35:32]`` and ``trig_data[83:80]``, which lie
below the smallest page. Their values do not matter.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, base
     - period, ECO
     - period, shift
   * - ``core_clk``
     - pin at the centre of the south edge
     - 12.5 ns
     - 12.0 ns
     - 40 ns
   * - ``axi_clk``
     - generated inside from core_clk
     - 25.0 ns
     - 24.0 ns
     - 40 ns
   * - ``ts_clk``
     - pin in the north trigger group
     - 16.0 ns
     - 16.0 ns
     - 40 ns

``axi_clk`` is core_clk divided by two. A toggle register on core_clk enables a scan clock gate
(sky130_fd_sc_hd__sdlclkp) in ``drr_clock_divider``, and the SDC defines axi_clk on the gate's
output with edges {1 2 5} of core_clk. It rises on every second rising edge of core_clk and is
high for one core phase. Paths between core_clk and axi_clk are ordinary timed paths. The
chip's AXI4-Lite master must run on core_clk, qualified by ``axi_phase``. ``axi_phase`` is high
in the core cycle that ends on a rising edge of axi_clk, and the master changes its outputs and
samples the block's outputs only at those edges. axi_clk stops and axi_phase is low while
``axi_rst_n`` is asserted. A core reset leaves both running.

``ts_clk`` is asynchronous to core_clk. It clocks only the write side of the trigger FIFO and
its synchronizers, and every crossing is inside the block, where the SDC bounds it by a maximum
delay of 12.0 ns without a hold check. At the chip level, ts_clk must be treated as
asynchronous to core_clk, and the trigger ports are timed on ts_clk alone.

Setup uncertainty is 0.375 ns on core_clk, 0.75 ns on axi_clk and 0.48 ns on ts_clk, and hold
uncertainty is 0.05 ns on each. The SDC keeps the base revision's core_clk and axi_clk figures
at 12.0 ns rather than 3% of the shorter period, because the locked sign-off limits ask for at
least those. In shift mode setup uncertainty is 1.2 ns on every clock.

The table gives the tree's insertion delay in S5 (b4a77b8), as sign-off timed it at every
register clock pin on its own extraction with each corner loaded alone. Shift mode has the same
arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk`` (12,312 registers)
     - 4.146 to 4.762 ns, mean 4.357 ns
     - 2.342 to 2.645 ns, mean 2.455 ns
     - 1.511 to 1.725 ns, mean 1.601 ns
   * - ``axi_clk`` (613 registers)
     - 4.085 to 4.543 ns, mean 4.217 ns
     - 2.272 to 2.558 ns, mean 2.334 ns
     - 1.491 to 1.703 ns, mean 1.533 ns
   * - ``ts_clk`` (977 registers)
     - 2.389 to 2.579 ns, mean 2.457 ns
     - 1.333 to 1.442 ns, mean 1.371 ns
     - 0.868 to 0.935 ns, mean 0.892 ns

The project's clock check read core_clk at 4.047 to 4.661 ns at ss on the flow's extraction of
the same database (mean 4.308 ns). Its skew of 0.614 ns is over the plan's 0.50 ns, and
sign-off's own figure is 0.615 ns, so the core_clk tree is still open work and these figures
will change before sign-off. The check stops at its first failing session and gave no S5 figure
at ff. The Liberty views carry the insertion delay in their arcs, but no view set has been
written from S5's database (see Views).

Port budgets
------------

The SDC gives the logic outside the block a share of the clock period at each port, as input
and output delay. The block closes its timing in the rest of the period, so the chip's logic on
a port must fit in that share. The share is counted from the mean arrival of the port's clock at
the block's registers, not from the clock pin. The SDC takes as reference the register whose
arrival lies nearest that mean at every corner, and sign-off holds every port register within
0.5 ns of the mean (0.75 ns on axi_clk, 1.2 ns in shift mode). A minimum delay of 0 ns is set on
every port for hold. In S5 (b4a77b8) the mean arrival of core_clk was 4.357 ns after the pin at
ss, 2.455 ns at tt and 1.601 ns at ff, and its 1,828 port registers lay within 0.405 ns of it at
ss (sign-off's clocks check, worst ``u_xbar.port_word[122]`` at 4.762 ns). The axi_clk port
registers lay within 0.326 ns of their mean and the ts_clk ones within 0.122 ns. Each port is
driven by a sky130_fd_sc_hd__buf_4 and loaded with 10 fF in the SDC, the design's slew limit is
0.75 ns, and cells and wires are derated by 5% early and late.

Functional mode, in which ``scan_en`` and ``test_mode`` are held at 0:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share
     - at 12.5 ns
     - at 12.0 ns
   * - ``buf_*``
     - core_clk
     - 40%
     - 5.00 ns
     - 4.80 ns
   * - ``link_*``
     - core_clk
     - 50%
     - 6.25 ns
     - 6.00 ns
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - axi_clk
     - 50%
     - 12.50 ns
     - 12.00 ns
   * - ``axi_phase``
     - core_clk
     - 50%
     - 6.25 ns
     - 6.00 ns
   * - ``trig_data``, ``trig_valid``, ``trig_ready``
     - ts_clk
     - 45%
     - 7.20 ns
     - 7.20 ns
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - core_clk
     - 50%
     - 6.25 ns
     - 6.00 ns
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ts_clk
     - 50%
     - 8.00 ns
     - 8.00 ns

Shift mode runs every clock at 40 ns in both revisions, so its budgets do not change with the
ECO:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share
     - budget
   * - ``buf_*``
     - core_clk
     - 40%
     - 16.0 ns
   * - ``link_*``, ``axi_phase``
     - core_clk
     - 50%
     - 20.0 ns
   * - AXI4-Lite channels
     - axi_clk
     - 50%
     - 20.0 ns
   * - ``trig_*``
     - ts_clk
     - 45%
     - 18.0 ns
   * - ``scan_in``, ``scan_out``
     - core_clk (chains 0 to 13), ts_clk (14 and 15)
     - 50%
     - 20.0 ns

The three reset pins are asynchronous inputs. In functional mode the SDC bounds them by a
maximum delay of 12.0 ns to the block's flops, without a hold check. ``scan_en`` and
``test_mode`` are constant in each mode and are not timed.

S5 timed these budgets on a routed database at 12.5 ns, and these notes read its sign-off
timing tables (b4a77b8). At ss in functional mode, every endpoint whose worst path starts at a
port meets setup, the closest by 0.025 ns (``buf_frag_valid[6]`` to a word counter of the lane
selection, ``u_xbar.g_link[2].u_lane.remaining[10]``). Every output meets its budget, the
closest by 2.367 ns at ss (``scan_out[12]``). Hold at the ports is met in both modes and at every
corner, the closest input by 0.083 ns at ff (``trig_data[43]`` into the trigger FIFO) and the
closest output by 0.206 ns at ff (``buf_req_data[121]``). None of S5's 22 setup misses starts or
ends at a port, and every port register is within its window.

The 12.0 ns column is what the SDC gives with a period of 12.0 ns. ``make eco-set`` timed S5's
database at that period on sign-off's ss parasitics with the same constraints and found 328
failing endpoints (WNS -0.716 ns), but its report does not separate port paths, and no ECO
database exists to time the column on.

Resets
------

All three resets are active low, asserted asynchronously and released through a synchronizer in
each domain that they reset. Each must be held low for at least 256 ns (16 ts_clk periods),
alone or together, and all three are asserted together at power-up. The DRR interface note
(section Resets) gives what each reset clears and what the ports show.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - what the chip must do
   * - ``core_rst_n``
     - every core_clk register and the trigger FIFO's read side, which discards the FIFO's contents. The configuration is kept.
     - The buffers must drop their outstanding requests and any fragment in progress while it is asserted, and the link receivers must drop a partial frame, because neither port carries a frame marker. AXI accesses to the index and the counters complete with SLVERR during the reset. ``trig_ready`` falls at the third ts_clk edge after the reset is asserted (the fourth when the assertion meets an edge), and commands taken before then are discarded with the rest of the FIFO.
   * - ``axi_rst_n``
     - the AXI4-Lite slave and every configuration register
     - The router is disabled and grants nothing until software writes the configuration and sets ENABLE again. Fragments that have started finish on their link.
   * - ``ts_rst_n``
     - the trigger FIFO's write side
     - The FIFO's contents are discarded, except for up to two commands that the read side may take before it sees the reset. ``trig_ready`` stays low until the flush has crossed back.

No port accepts a transfer while the logic behind it is in reset. With ``test_mode`` high the
synchronizers pass their reset pin straight through, so the tester controls each reset directly.

Supplies and IR drop
--------------------

The block has two supplies, VPWR and VGND. Its supply pins are met5 straps, 14 per net,
1.6 um wide, running east to west across the core from x = 10.12 um to x = 2901.68 um. In S5
(b4a77b8), as in R7, the VGND straps are centred at y = 44.88 + 136k um and the VPWR straps at
y = 112.88 + 136k um (k = 0 to 13), so the two nets alternate every 68 um. Inside, met1 rails are
joined to met4 strap pairs in the side bands and in the gaps between the macros, and the met5
straps pass over every SRAM and join its met4 ring.

The specification allows a static drop of 3% per rail (54 mV at 1.8 V) with each SRAM taken as
3 mW, and the drops of the block and the chip add. The block takes half of it, 1.5% (27 mV).
The strap pitch of 136 um was sized by hand for about 26 mV along a strap fed at both ends, so
the chip's grid must join every strap at its west and east ends and keep its own drop to those
ends within the other 1.5%. Note that met5 is the top metal of the kit, so the straps
can only be joined at their ends.

S5's sign-off (b4a77b8) measured a static drop of 0.51% (9.18 mV) on VGND, the worse rail, and
0.51% (9.13 mV) on VPWR, with the workload's power at tt and 3 mW added for each SRAM. Sign-off
feeds each net over the whole length of its met5 pins, so this figure leaves out the drop along
the straps themselves. No run has measured the block with its straps fed at the ends, and no
check holds the block to its 1.5% share, since sign-off judges the block alone against 3%. The
base revision is not signed off, so there is no signed-off IR figure yet. The workload's power in
S5 was 145.1 mW at tt, 54.1 mW of it in the SRAMs (their Liberty power on the workload and the
3 mW added for each).

Scan
----

The block has 16 scan chains, stitched after placement. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 13 hold the core_clk and axi_clk flops, and chains 14 and 15 the
ts_clk flops. The 613 axi_clk flops come first, at the head of chain 0, so that no chain steps
from core_clk to axi_clk. The chain order assumed that axi_clk arrives later than core_clk in
shift. In S5 that no longer holds on average (mean 4.217 against 4.357 ns at ss), but the one
step, from ``u_config.u_slave.axi_bresp[1]`` (4.543 ns at ss) to a core_clk flop at 4.337 ns,
meets hold by 0.871 ns at ff in shift mode (sign-off's timing tables, b4a77b8). No chain mixes
ts_clk and core_clk flops or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length in S5
   * - 0 to 3, 5 to 8, 10 to 12
     - core_clk (chain 0 with the axi_clk flops)
     - 923
   * - 4, 9, 13
     - core_clk
     - 924
   * - 14
     - ts_clk
     - 488
   * - 15
     - ts_clk
     - 489

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - functional
     - 0
     - 0
     - 12.5 ns (12.0 ns), axi_clk divided, ts_clk 16 ns
     - through their synchronizers
   * - shift
     - 1
     - 1
     - every clock at 40 ns (25 MHz), axi_clk follows core_clk
     - held high by the tester

``scan_en`` is the test enable of every clock gate, so in shift the divider's gate passes every
core edge. The tester clocks chains 0 to 13 on core_clk and chains 14 and 15 on ts_clk. The SDC
times these two modes only. Capture, with ``test_mode`` high and ``scan_en`` low, is not a mode
of its own in the SDC and has not been timed.

The RTL ties ``scan_out`` low, so the chains exist only in the layout netlist. S5's chains were
stitched by F3's placement stage (644eb32), and S5's scan-shift simulation on its final netlist
(b4a77b8) shifted all 16 chains through at the lengths above. Every flop's place in its chain is
listed in ``build/drr/reports/scan_chains.txt``, which the placement stage writes.

Views
-----

``make views`` writes the hand-off views of the base revision's final database into
``build/drr/handoff/``, and ``make eco-views`` those of the ECO revision's last round into
``build/drr_eco/handoff/``. ``make signoff`` writes both. Each Liberty view and each SPEF is written
in an OpenROAD session that loads its corner alone, because with several corners loaded the fast
view would take the slow corner's clock-to-output and hide hold misses at the top.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``handoff/``
     - contents
   * - GDS
     - ``drr_top.gds``
     - streamed by KLayout from the final DEF with the kit's cell and SRAM layouts
   * - LEF
     - ``drr_top.lef``
     - abstract with the pins above and the met5 supply straps
   * - Liberty
     - ``drr_top_ss_100C_1v60.lib``, ``drr_top_tt_025C_1v80.lib``, ``drr_top_ff_n40C_1v95.lib``
     - one per corner, from the functional SDC without its driving cells
   * - netlist
     - ``drr_top.v``
     - with the scan chains, without supply pins
   * - SPEF
     - ``drr_top_ss_100C_1v60.spef``, ``drr_top_tt_025C_1v80.spef``, ``drr_top_ff_n40C_1v95.spef``
     - OpenROAD's extraction, one per corner
   * - SDC
     - ``drr_top_func.sdc``, ``drr_top_shift.sdc``
     - one per mode, as OpenROAD writes the mode after reading the project's constraints

The sign-off run extracts the layout again for each corner, and its files complete the set.
``build/signoff/drr/parasitics/`` holds ``ss_100C_1v60.spef``, ``tt_025C_1v80.spef`` and
``ff_n40C_1v95.spef``, which are the parasitics that sign-off timed, and
``build/signoff/drr/layout/final.pg.v`` is the netlist with supply pins.

The written SDC sets its port delays against the clock pins of the block's own port registers,
so it serves timing of the block's netlist with its SPEF. A chip timed with the Liberty views
needs its own constraints at the block's pins.

Note the following before using the views:

- The project's SDC sets a buf_4 driver on every input, the clock pins included. OpenROAD's timing
  model counts an input's driving cell into each of its arcs, so the Liberty views are written
  with set_driving_cell left out. On run R7's database at ff that made core_clk's clock-tree
  arcs 22 ps shorter (0.946 ns for 0.968 ns, maximum rise), and no later run has measured it.
  The SDC views keep the driver.
- No routed database has passed sign-off, so no view set is a release. Run V1 wrote every view
  from S5's final database (``make views``, commit 7206c52); no view set has been written from
  F16's (S7) and none has been read into a chip-level flow.
- No check compares the Liberty views with the layout's own timing, and the views have not been
  read into a chip-level flow.

Estimates
---------

The kit's SRAMs have a typical view only. The SDC derates their delays by 10%, twice the
standard derate, and every corner's timing uses that view, including the ss and ff Liberty views
of the block. Every figure that rests on the SRAMs is therefore an estimate: setup and hold on
paths through an SRAM, the slew and capacitance at SRAM pins, the SRAMs' share of the power, and
the IR drop, in which each SRAM is taken as 3 mW.
