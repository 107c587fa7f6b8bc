U1: the merge table clocked late, rejected
==========================================

U1 ran the tree stage and the global-route stage with its two hold sessions (4 threads) on R8's
placed database (commit a7ac3f1), with the flow of commit a54cd68. That commit was reverted in
7322db1. Figures are at ss_100C_1v60 on global-route parasitics, against R10, which ran the same
stages on the same placement without the change.

Cause
-----

At global route in R10 the worst path was the second cycle of the merge loop, from the ingress
window registers through the compare to the table's data enables:

.. code-block:: text

   Startpoint: u_ingress.window_before[0]$_DFF_P_
   Endpoint: u_merger.g_entry[3].end_slot[10]$_DFFE_PP_
     4.255  clock network delay (propagated)
    15.431  data arrival time
     3.898  clock network delay (propagated), capture
    -0.873  library setup time (sedfxtp_1, DE)
    -0.224  slack (VIOLATED)

A listing of every endpoint within 0.4 ns of failing (868 paths) showed 302 of them from
``window_before`` to the table's end registers, and none that the table launches. The first
cycle of the loop, ``page_ticks`` to ``window_before``, was at -0.009 ns, so the window registers
could not be clocked earlier. The table's registers could be clocked later.

Change
------

After the leaf balance, the 976 registers of ``u_merger.g_entry`` were put behind clkbuf_16
buffers of their own where they shared a leaf (65 leaves), and clkbuf_2 stages went ahead of
their 132 leaves until their mean was 0.287 ns after the rest of core_clk's at ss. The clock
check, changed to judge the table as a group of its own, passed on the tree's database (rest
0.285 ns of skew, table 0.460 ns).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - U1
   * - WNS after the tree's repair
     - -0.499
     - -0.697
   * - WNS / TNS at global route after repair
     - -0.224 / -7.4
     - -0.311 / -33.7
   * - endpoints failing after repair
     - 115
     - 278
   * - endpoints failing after the hold sessions
     - 115
     - 563
   * - worst path after the hold sessions
     - window_before to end_slot, -0.224
     - window_end to u_index dropped, -1.354

The later capture made the tail load, ``window_end`` through a multiplexer into the tail place's
end register, a hold miss. Hold repair covered it with a dlygate4sd3_1 (1.297 ns at ss) on the
output of each ``window_end`` register, ahead of the fan-out that also feeds the compare, so every
loop path from ``window_end`` took the delay. The change was reverted before the full run R11.

Not tried: keeping hold repair away from the window registers' outputs, so that it pads the
table's own D inputs. That would leave the loop's second cycle with the offset, at the cost of
one delay cell in front of each tail-load input of the table.
