P8: merge-loop registers seeded as a datapath
=============================================

P8 tried to shorten the merge loop's wires by placing its registers before global placement.
The window registers (start, end, mask) and the table's start, end, end + 1 and mask registers,
1,288 flops of the frozen RTL (b5c0ece), were set out in 44 strips of 18.4 um, one per slot bit,
in the channel below the gap between the north row's two index SRAMs, and held FIRM during
global placement. The placer then put the compare logic around them, and the flops were
released for repair and legalization. Everything else was the flow of commit bb42e9b at 4
threads, from R7's floorplan database.

A region for the same flops (odb::dbRegion with a group) was tried first. Global placement
diverged with it (GPL-0305, "invalid step length"), after giving the 129,600 um2 region a
utilization of -141.5%.

.. list-table::
   :header-rows: 1

   * - at placement, ideal clocks, ss
     - R7 (placer's own choice)
     - P8 (seeded)
   * - WNS at 12.5 ns
     - -0.009 ns, 7 endpoints
     - -0.361 ns, 39 endpoints
   * - fails at 12.0 ns
     - 924
     - 1,105
   * - worst merge-loop endpoint at 12.0 ns
     - -0.51 ns (``u_merger.g_entry[7].end_after[20]/DE``)
     - -0.50 ns (``u_merger.g_entry[3].end_slot[15]/DE``)
   * - worst window-register input at 12.0 ns
     - -0.50 ns (``u_ingress.window_start[16]/D``)
     - -0.86 ns (``u_ingress.window_start[19]/D``)

The loop itself gained 10 ps. The decode path into the window registers lost 0.36 ns, because
the seeded registers sit south of the SRAM row and the decode logic, which the placer keeps
near the FIFO in the north band, now reaches them across the row. At placement the loop was
never wire-bound in R7. It lost its margin later, to the clock tree (a gated launch branch 0.5 ns
late, 1.65 ns of skew at ss) and to routing.

The seeding was therefore dropped. The window registers stay where the placer puts them, beside
the decode, and the loop is shortened in its logic (the merge-loop restructure) and in the tree.
Not checked: a seed of the table alone with the window registers free, and any stage after
placement.
