P10 and P11: the merger's extend flags, placed
==============================================

P10 ran ``make synth place cts global-route`` at 8 threads in a clean clone of commit 9319d8f
(global route with ab000aa's fix),
the first RTL with the merger's extend flags (665dc03): a merging entry's end is written one
cycle after its hit from a shared end register, and two copies of a per-entry flag select the
shared register's compares and the table's end outputs. The function at the merger's ports is
unchanged (``make equivalence-merge_end_flag``, proved at WINDOW_ENTRIES 3; its bad case gives a
counterexample in frame 3), and sign-off's design, bench, coverage and mutants checks pass on it
(26 of 30 mutants caught, 20 of 20 control mutants, 100% of lines and 99.4% of branches). F1
placed the earlier RTL (c9639ee) with the same flow and thread count.

Placement
---------

Setup at ss_100C_1v60 with ideal clocks on the placement estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - F1 (c9639ee)
     - P10 (665dc03)
   * - WNS, TNS at 12.5 ns
     - -0.039 ns, -0.449 ns
     - -0.214 ns, -1.176 ns
   * - endpoints failing at 12.5 ns
     - 15
     - 10
   * - WNS, TNS at 12.0 ns
     - -0.539 ns, -172.1 ns
     - -0.714 ns, -60.1 ns
   * - endpoints failing at 12.0 ns
     - 559
     - 191
   * - cells in synthesis, utilization
     - 68,034, 51.9%
     - 69,947, 52.0%

The loop now ends at the extend flags, which met 12.5 ns by 0.074 ns. Its worst path runs from
``u_merger.shared_end[0]`` through the shared compare against the window's end to
``g_entry[2].extend_compare``:

.. code-block:: text

   0.972  u_merger.shared_end[0]$_DFF_P_/Q (sdfxtp_1)
   9.501  _109061_/X (xor2_4)          top bit of the shared compare
   9.884  place28647/X (buf_12)        fan-out to the eight entries
  11.734  g_entry[2].extend_compare$_DFF_P_/D
   0.074  slack (MET)

The compare alone takes 8 ns, in 15 cells that synthesis mapped as a chain (a311oi, o22ai,
a222oi, o221ai and o21ai cells in series) rather than as the tree of (less, equal) pairs that the
RTL writes, because at synthesis, without wires or fan-out buffers, the path met its 12.0 ns
target with 2.3 ns to spare, and the mapper then recovers area. The flags took the enable tree
(1.25 ns) and the data-enable setup (0.86 ns) out of the loop, but the compare's chain still
leaves it at 12.5 ns.

The worst path of P10 is no longer in the merger: ``u_pacer.g_link[0].u_bucket.level[7]`` to
``u_pacer.grant[15]`` (-0.214 ns), through a mux4 and four or4 cells in series. It also met its
target at synthesis, where it was the worst path of the netlist (-0.200 ns at 12.5 ns, ideal
clocks and no wires).

P10 tree and global route
-------------------------

The tree builder made a later and wider tree on P10's placement than on F1's: core_clk at ss
4.726 to 5.312 ns after the tree stage (mean 4.828 ns, skew 0.586 ns) against 4.130 to 4.474 ns
(0.344 ns), with setup after the tree at -0.564 ns against -0.145 ns. The global-route stage's
first attempt stopped in its skew step (``invalid command name "NULL"``): odb's findNet missed
277 leaf nets whose names hold escaped brackets, and the step now finds them through OpenSTA
(ab000aa). The step then bypassed 4 balancing buffers and delayed 1,033 leaves (0.664 to 0.508
ns on the estimate) and left axi_clk (0.322 ns) alone.

.. list-table::
   :header-rows: 1

   * - figure at ss, global route's estimate
     - F1 (c9639ee)
     - P10 (665dc03)
   * - setup before repair
     - -0.940 ns, TNS -381.7 ns
     - -1.202 ns, TNS -145.8 ns
   * - setup after repair and the hold sessions
     - -0.429 ns, TNS -81.4 ns, 418 endpoints
     - -0.746 ns, TNS -40.3 ns, 127 endpoints
   * - worst endpoint after repair
     - ``g_entry[6].end_slot[10]`` (DE)
     - ``g_entry[4].extend`` (D)
   * - hold at ss alone, at ff alone
     - +0.036 ns, +0.064 ns
     - +0.261 ns, +0.074 ns
   * - core_clk insertion delay, skew
     - 4.003 to 4.508 ns, 0.505 ns
     - 4.720 to 5.237 ns, 0.518 ns
   * - overflow, met1 and met2 usage
     - 0
     - 0, 39.9% and 30.9%

The flags cut the failing endpoints to a third and TNS to half, but the worst path is still the
loop, now 0.3 ns further from 12.5 ns than F1's on this estimate, with its clocks 0.7 ns later
and its compares as long as before. The global-route stage took 65 minutes.

P11: synthesis against 9.0 ns
-----------------------------

P11 ran ``make synth place`` at 8 threads on the same commit with ``SYNTH_PERIOD_NS=9.0``, the
delay target that ABC maps against, so that paths which meet 12.0 ns only without wires are
mapped for delay too. The cell count stayed at 69,947 and the cell area rose by 341 um2
(669,758.6 um2).

.. list-table::
   :header-rows: 1

   * - figure at placement, ss, ideal clocks
     - P10 (12.0 ns target)
     - P11 (9.0 ns target)
   * - WNS, TNS at 12.5 ns
     - -0.214 ns, -1.176 ns
     - -0.061 ns, -0.430 ns
   * - endpoints failing at 12.5 ns
     - 10
     - 13
   * - WNS, TNS at 12.0 ns
     - -0.714 ns, -60.1 ns
     - -0.561 ns, -49.9 ns
   * - endpoints failing at 12.0 ns
     - 191
     - 184
   * - merge loop (worst path into an extend flag)
     - +0.074 ns
     - +0.124 ns

The worst endpoints of P11 are the window registers of the ingress (the loop's first cycle,
decode and slot conversion, -0.06 ns) and the pacer's grants (-0.05 ns). The loop's second
cycle, now from ``u_ingress.window_before[0]`` through the start and end compares, the hit and the
oldest-hit pick to ``g_entry[0].extend_compare``, met 12.5 ns by 0.124 ns, but its compare is
still about 7 ns of cells in series, and the loop misses 12.0 ns by about 0.38 ns at placement.
The plan's target for the loop, 12.0 ns at placement with ideal clocks, is therefore not met.
The Makefile's target is now 9.0 ns (commit e493b3e).

Not run: the tree and routing of P11; equivalence of P11's netlist to the RTL (sign-off's equiv
check runs on a full sign-off); a mapping of the compares that keeps the RTL's tree.
