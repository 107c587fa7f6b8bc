DRR integration notes
=====================

The DRR is delivered as one flat hard block, ``drr_top``, in sky130hd. Its die is
2911.80 x 1950.24 um with a core of 2891.56 x 1928.48 um (run R7). It contains eight SRAM
macros, routes its signals on met1 to met4 and brings its supplies out as met5 straps. Two
revisions share the same pins, macros, power grid and clock roots: the base revision at 12.5 ns
and the next stepping at 12.0 ns, which is to be reached by timing ECO on the routed database.

Neither revision is signed off. The last sign-off of the base revision is S1, on the current
RTL's routed database without post-route repair, which ended in SIGNOFF FAIL on setup (-0.870
ns at ss), antennas (520 nets), slew, capacitance and clock-pin slew; hold and the port
registers' window pass. The Status section of the README lists these open items. Figures from
R7 below describe the frozen RTL of an earlier run. The ECO to 12.0 ns has not started. Every figure below names
the run that made it, and a figure from R7 describes a database that has not passed sign-off.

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
     - span (R7)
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

The 1,508 pins of R7's layout match the file line for line. On the west and east edges the
groups sit at these heights in R7 (y of the first and last pin, in um from the die's south edge):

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

The tree's insertion delay in R7, measured on the routed wires with each corner loaded alone:

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``core_clk``
     - 3.435 to 5.088 ns, mean 4.236 ns
     - 1.366 to 2.189 ns, mean 1.696 ns
   * - ``axi_clk``
     - 4.615 to 4.940 ns, mean 4.722 ns
     - 1.774 to 1.961 ns, mean 1.820 ns
   * - ``ts_clk``
     - 2.107 to 2.292 ns, mean 2.204 ns
     - 0.818 to 0.893 ns, mean 0.854 ns

The core_clk tree is still open work (1.653 ns of skew at ss), so these figures will change
before sign-off. The Liberty views carry the insertion delay in their arcs.

Port budgets
------------

The SDC gives the logic outside the block a share of the clock period at each port, as input
and output delay. The block closes its timing in the rest of the period, so the chip's logic on
a port must fit in that share. The share is counted from the mean arrival of the port's clock at
the block's port registers, not from the clock pin, and a minimum delay of 0 ns is set on every
port for hold. In R7 the mean arrival of core_clk at its port registers was 4.303 ns after the
pin at ss (sign-off's clocks check). Each port is driven by a sky130_fd_sc_hd__buf_4 and loaded
with 10 fF in the SDC, and the design's slew limit is 0.75 ns.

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

Only R7 has timed these budgets on a routed database, at 12.5 ns. These notes read its sign-off
timing tables. At ss in functional mode, 11 endpoints whose worst path starts at a port
miss setup, by up to 0.294 ns, all from ``buf_frag_valid[12]`` and ``buf_frag_valid[11]`` to the
word counters of the lane selection. Every output and every hold path at a port met its budget,
in both modes and at every corner. One port register was 16 ps outside its skew window (0.516 ns
from the mean against 0.5 ns). The 12.0 ns column is what the SDC gives with a period of
12.0 ns, and no run has timed it on a routed database yet.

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
     - The buffers must drop their outstanding requests and any fragment in progress while it is asserted, and the link receivers must drop a partial frame, because neither port carries a frame marker. AXI accesses to the index and the counters complete with SLVERR during the reset.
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
1.6 um wide, running east to west across the core from x = 10.12 um to x = 2901.68 um. In R7 the
VGND straps are centred at y = 44.88 + 136k um and the VPWR straps at y = 112.88 + 136k um
(k = 0 to 13), so the two nets alternate every 68 um. Inside, met1 rails are joined to met4
strap pairs in the side bands and in the gaps between the macros, and the met5 straps pass over
every SRAM and join its met4 ring.

The specification allows a static drop of 3% per rail (54 mV at 1.8 V) with each SRAM taken as
3 mW, and the drops of the block and the chip add. The block takes half of it, 1.5% (27 mV). The strap pitch of 136 um was sized by hand for about 26 mV along a strap fed at both
ends, so the chip's grid must join every strap at its west and east ends and keep its own drop
to those ends within the other 1.5%. Note that met5 is the top metal of the kit, so the straps
can only be joined at their ends.

R7's sign-off measured a static drop of 0.52% (9.4 mV) on the worse rail, with the workload's
power at tt and 3 mW added for each SRAM. Sign-off feeds each net over the whole length of its met5
pins, so this figure leaves out the drop along the straps themselves. No run has measured the
block with its straps fed at the ends, and no check holds the block to its 1.5% share, since
sign-off judges the block alone against 3%. The base revision is not signed off, so there is no
signed-off IR figure yet. The workload's power in R7 was 138.2 mW at tt, 54.1 mW of it in the
SRAMs.

Scan
----

The block has 16 scan chains, stitched after placement. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 13 hold the core_clk and axi_clk flops, and chains 14 and 15 the
ts_clk flops. The axi_clk flops come first, at the head of chain 0, because in shift axi_clk
arrives later than core_clk and a step from axi_clk to core_clk only eases hold. No chain mixes
ts_clk and core_clk flops or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length in R7
   * - 0 to 12
     - core_clk
     - 938
   * - 13
     - core_clk
     - 939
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

The RTL ties ``scan_out`` low, so the chains exist only in the layout netlist. R7's scan-shift
simulation on that netlist shifted all 16 chains through at their reported lengths. Every flop's
place in its chain is listed in ``build/drr/reports/scan_chains.txt``, which the placement stage
writes.

Views
-----

``make views`` writes the hand-off views of the base revision's final database into
``build/drr/handoff/``, and ``make eco-views`` those of the ECO revision's last round into
``build/drr_eco/handoff/``; ``make signoff`` writes both. Each Liberty view and each SPEF is written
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
  arcs 22 ps shorter (0.946 ns for 0.968 ns, maximum rise). The SDC views keep the driver.
- No routed database of the current RTL has passed sign-off, so no view set is a release; the
  README's Status section names the database that the views were last written from.
- No check compares the Liberty views with the layout's own timing, and the views have not been
  read into a chip-level flow.

Estimates
---------

The kit's SRAMs have a typical view only. The SDC derates their delays by 10%, twice the
standard derate, and every corner's timing uses that view, including the ss and ff Liberty views
of the block. Every figure that rests on the SRAMs is therefore an estimate: setup and hold on
paths through an SRAM, the slew and capacitance at SRAM pins, the SRAMs' share of the power, and
the IR drop, in which each SRAM is taken as 3 mW.
