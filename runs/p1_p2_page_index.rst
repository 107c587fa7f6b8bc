P1 and P2: the page index misses 12.5 ns by logic depth
=======================================================

P1 was the first placement of the whole block (65,725 cells, WINDOW_ENTRIES 12), from a working
tree between commits 1656001 and 892b685. P2 repeated it from commit 892b685 with the smaller
page index (63,834 cells). Both ran ``make place`` at 8 threads. The outline was 2879.1 x 1928.5 um
(5.552 mm2), 46.0% starting utilization, 53.0% after placement.

.. code-block:: text

   P1  setup WNS at 12.5 ns: -3.735 ns   TNS -10006.022 ns   violations 3656
       setup WNS at 12.0 ns: -4.235 ns   violations 3754     worst hold slack 0.070 ns
   P2  setup WNS at 12.5 ns: -2.419 ns   TNS -4972.8 ns      violations 3245
       setup WNS at 12.0 ns: -2.919 ns   violations 3465

Every failing endpoint of the top 400 lay in the page index's issue groups. The worst path of P1
ran from the group's search_buffer register through a mux4 of the four fetched rows (1.6 ns),
the candidate and range logic and the priority encoder (or4 chains of 1.2 ns each) into the
cursor, the fetched marks and the credit counters: 15.4 ns against 11.7 ns required. The
floorplan was not the cause, since the path stays inside one group.

The fix went into the RTL rather than the flow:

- the select stage picks only the buffer, and a new stage fetches its entry, its distances and
  its fetched row, so the 4:1 row mux and the 12:1 entry mux leave the search;
- the search is split in two stages, which a buffer never searched in two consecutive cycles
  allows without a bypass of its own marks;
- the ageing clear is registered, cursors age one edge late, and the pick distance moves to the
  read stage;
- the merger stalls every window while the table is full, so that its take and the ageing no
  longer wait for the table compare;
- the pacer registers its round-robin pick, and the token buckets precompute the terms that do
  not depend on the level.

The request latency rose from 9 to 11 cycles, which is the bound. Synthesis of the result (run
S3) gives -0.672 ns at 12.5 ns with ideal clocks and no wires, against -1.85 ns before.
Placement of the retimed RTL is the next run.
