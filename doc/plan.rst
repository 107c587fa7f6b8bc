DRR implementation plan
=======================

The DRR is the triggered data-request router of the readout unit. It sits between the timing
system, sixteen readout buffers and four 3.2 Gb/s links. A trigger command names a time window
and a set of buffers. The router turns each window into page requests to those buffers, collects
the fragments that they return, frames them and sends them out on the links at one 32-bit word
per cycle. The block is implemented flat in sky130hd at 80 MHz (12.5 ns), and the next stepping
takes it to 83.3 MHz (12.0 ns) by timing ECO on the routed database.

What is seen at the ports and in the registers is specified in the DRR interface note. This
note covers the structure, the clocks, the budgets and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
     - cells planned
     - cells measured
   * - trigger ingress
     - ``drr_trigger_ingress``
     - 8 x 128 asynchronous FIFO with Gray pointers (``drr_async_fifo``), command decode, slot conversion and clamp
     - 3,000
     - 4,644
   * - window merger
     - ``drr_window_merger``
     - open-window table of WINDOW_ENTRIES places in arrival order, one-cycle compare and merge, newest end
     - 11,000 (12 entries)
     - 9,971 (8 places)
   * - page index
     - ``drr_page_index``
     - four 512x32 SRAMs (one per group of four buffers), issue position per buffer, 16 x 128 fetched-slot map, one pick per group and cycle, configuration port
     - 7,500
     - 28,015
   * - request queues
     - ``drr_request_queue``
     - four 256x32 SRAMs, 64 entries per buffer, one head register per buffer
     - 3,500
     - 2,839
   * - pacer
     - ``drr_pacer``
     - token bucket per buffer and per link, one grant per link in three cycles, request output registers
     - 5,000
     - 14,718
   * - fragment crossbar
     - ``drr_fragment_xbar``
     - fragment input registers, lane selection per link, two register stages across the die, framer with header, departure time and CRC-32, link registers
     - 7,000
     - 8,528
   * - configuration
     - ``drr_axi_config``
     - AXI4-Lite slave on axi_clk, core-clock copies of the configuration, bridge to the index and the counters
     - 3,500
     - 3,835

Measured counts come from synthesizing each unit alone (``make synth-units``, run S3 and later,
WINDOW_ENTRIES 8). The ingress and merger counts are those of the merge loop described below,
which moved the s - 1 arithmetic from the table into decode, and wrote a merging entry's end one
cycle after its hit. The merger is mapped apart from the rest (Merge loop, below), which took it
from 7,766 to 9,971 cells (6,300 before the extend flags). The flat netlist has 72,202 cells (run
P12, commit f02a48c; 69,947 before the merger was mapped apart, 68,034 in run R8 before the
extend flags, and 67,198 for the RTL of run R7). The plan's total of about 37,000 is corrected to that figure, and the locked ceiling
of 74,000 cells holds it. The page index holds 2,048 map flops with their set and clear logic,
a search per group and the distance arithmetic against the newest end, and the pacer keeps three
precomputed terms in each of its 20 buckets to fit 12.0 ns, so both are far above their
estimates. WINDOW_ENTRIES is 8, the allowed setting nearest the estimate (67,231 cells at 8,
73,074 at 12 and 78,129 at 16).

Wrappers keep every kit-specific cell behind a module of the project's own: ``drr_sram_512x32``,
``drr_sram_256x32``, ``drr_clock_gate``, ``drr_clock_divider``, ``drr_sync`` and
``drr_reset_sync``.

Request path
------------

Cycle 0 is the cycle at whose edge a command is loaded into the FIFO read register (C0).

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - C0
     - FIFO read register
   * - C0 + 1
     - decoded window (slots, clamp)
   * - C0 + 2
     - table entry (merge or append) and newest end
   * - C0 + 3
     - buffer picked in each group
   * - C0 + 4
     - its table entry, slot distances and fetched row
   * - C0 + 5
     - first search stage (summary per block of eight slots)
   * - C0 + 6
     - second search stage: slot picked, fetched mark set, index address latched by the macro
   * - C0 + 7
     - index read data, captured at the macro
   * - C0 + 8
     - descriptor check, request word, queue write register
   * - C0 + 9
     - head register (empty queue bypass)
   * - C0 + 10
     - pacer eligibility and round-robin pick
   * - C0 + 11
     - grant, request output register (``buf_req_valid``)

The bound is 11 cycles and the path uses all of them. The first plan had 8 stages. The page
index took two more to fit its search in 12.0 ns, and the pacer one more to register its pick.
A buffer is searched at most once in four cycles, which still covers a link that carries
one-word fragments (four link cycles each).

Fragment path
-------------

A word transferred at the west buffer port at edge k passes the lane selection (k + 1), the
channel mouth (k + 2), the mid-die register (k + 3) and the framer input (k + 4), and is loaded
into the east link register at k + 5. The bound is 6. The lane selection holds the selected
buffer's ready low for one cycle after the echo word and one after the last payload word. Header
word 1 and the CRC fill those cycles, so every word of every fragment takes exactly 5 cycles and
the link still carries one word per cycle. Each stage has a registered ready and a two-entry
skid buffer, so no ready path crosses the die. Only 136 bits cross it: four lanes of 34 bits.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - period (shift)
   * - ``core_clk``
     - port, centre of the south edge
     - 12.5 ns, 12.0 ns after the ECO
     - 40 ns
   * - ``axi_clk``
     - generated on the gate in ``drr_clock_divider``, edges {1 2 5} of core_clk
     - 25.0 ns, high for half a core period
     - 40 ns, every core edge
   * - ``ts_clk``
     - port, north edge
     - 16 ns, asynchronous
     - 40 ns

The divider is a toggle register on core_clk that enables a scan clock gate
(sky130_fd_sc_hd__sdlclkp). The toggle and ``axi_phase`` are reset by the core-clock copy of
``axi_rst_n`` and never by ``core_rst_n``, so axi_clk keeps running through a core reset and the
AXI slave can answer. Paths between core_clk and axi_clk are ordinary timed paths. The core
side samples an AXI-domain request only in the cycle that ``axi_phase`` marks, so each request is
seen once.

In shift mode ``scan_en`` and ``test_mode`` are 1 by case analysis, every clock runs at 40 ns, the
divider's gate passes every core edge, and the reset synchronizers pass their pin straight
through.

Clock tree
~~~~~~~~~~

core_clk enters at the centre of the south edge, and a clkbuf_16 just inside the pin drives the
whole tree. The tree builder makes the trunk and the leaves from clkbuf_16 and clkbuf_8, with
buffers at most 600 um apart and leaves of at most 20 sinks within 60 um. Clock nets route on
met3 and met4.

- Every clock gate on core_clk drives one leaf. Its registers are split into groups of at most 16
  within 120 um (half the perimeter of their box), and each group gets its own clone of the gate,
  an sdlclkp_4 placed at the group's centroid. Every gated branch then has one stage of equal
  drive. The builder feeds the gates from a tree of their own, clustered within 100 um, and
  balances it against the free registers' tree.
- Gates on ts_clk and behind the divider keep their own subtree. Each is placed at the centroid
  of its loads and cloned where those span more than 300 um.
- Each SRAM clock pin hangs on a leaf of the registers' tree next to the macro, where the
  registers that capture its read data sit, through a clkbuf_8 of its own beside the pin. The
  data leaves the macro after the falling edge, so the read keeps its half cycle less the skew
  between the pin and those registers.
- After the builder, every leaf that is early at the slow corner gets clkbuf_2 stages ahead of
  its driver until it lies within 0.35 ns of the latest register of either clock. Registers that
  share a trunk net with other clock loads are first put behind a clkbuf_16 of their own. Only
  delay is added, so the latest register sets the insertion delay.
- The divider's gate sits at the centroid of its loads, beside the AXI slave. Its branch through
  the configuration's gates is longer than what core_clk's tree has left below any trunk net near
  the gate, so the gate has a tap of its own: a clkbuf_16 on the root net beside the first trunk
  buffer, in the middle of the die. That makes the axi_clk registers early, and their leaves are
  then delayed as above. This is done in a session with the slow corner alone, because with both
  loaded OpenSTA gives axi_clk the slow corner's latency up to its divider at the fast corner too.
- core_clk's leaves are balanced last. Where its mean is still short of axi_clk's, the end of the
  window is raised by the difference, so that the two means meet at the slow corner.
- The post-route repair balances core_clk's leaves once more, on the flow's extraction at ss.
  A leaf whose earliest register is later than 99% of the registers by more than a tenth of the
  window loses the clkbuf_16 that the balancing put between it and a trunk net, and every leaf
  that ends more than 0.46 ns before the latest remaining register gets a clkbuf_2 ahead of its
  driver. On J3's routed database the latest registers (index SRAM 0's port-0 capture and the
  ingress tick registers) were such isolated groups, one stage later than their trunk's other
  loads once the wires were extracted.

The targets hold on extracted wires at every corner, and the clock check fails on the final
database when a clock's skew exceeds its target.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - skew of every clock, every corner
     - at most 0.50 ns
   * - core_clk mean insertion delay at ss
     - at most 5.0 ns
   * - axi_clk mean arrival against core_clk's at ss
     - within 0.1 ns

The skew target comes from the merge loop and the scan hops. The loop's data budget of 8.2 ns
(Merge loop, below) leaves 3.4 ns at 12.0 ns for the tree and the routed wire, and the routed
wire took 1.7 ns in run R7. The loop launches from the ingress window registers and captures in
the table's flags, which sit on other branches, so the whole skew counts against it, and 0.5 ns
keeps about 1.2 ns of margin. The scan hops, a flop's output straight into its neighbour's scan input,
missed hold by up to 0.70 ns at ss in R7 with 1.65 ns of skew, and 0.5 ns of skew takes more than
that off the worst hop. A skew within 0.5 ns also keeps every port register within the sign-off
window of 0.5 ns about the mean. The 5% derates cost about a tenth of the insertion delay that
launch and capture do not share. With 0.4 ns allowed for them and about 1 ns of trunk shared by
every register (the root and the run to the centre of the die), the mean insertion delay at ss
stays at most 5.0 ns.

Budgets
-------

Uncertainty is 3% of each clock's own period for setup and 50 ps for hold. Port budgets are
shares of the period, counted from the mean clock arrival at the port registers, so the ECO
keeps the same shares.

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - at 12.5 ns
     - at 12.0 ns
   * - ``buf_*``
     - 40% of core_clk
     - 5.00 ns
     - 4.80 ns
   * - ``link_*``
     - 50% of core_clk
     - 6.25 ns
     - 6.00 ns
   * - ``axi_*``
     - 50% of axi_clk
     - 12.50 ns
     - 12.00 ns
   * - ``trig_*``
     - 45% of ts_clk
     - 7.20 ns
     - 7.20 ns

The setup uncertainty is 0.375 ns in both revisions, the sign-off limit's floor, which is more
than 3% of 12.0 ns. A register-to-register path therefore has 11.625 ns less the flop's
clock-to-output and setup after the ECO. The Gray-pointer,
FIFO-storage and reset crossings are bounded by a maximum delay of 12.0 ns, one core period of the
faster revision, without hold checks.

The SRAMs have only a typical view, derated by 10%. Read data leaves the macro after the falling
edge. At 12.0 ns the falling edge is at 6.0 ns, the derated read takes about 0.58 ns after it,
and the capture register sits next to the macro, so about 5 ns is left for the clock skew and
the capture setup. This is the half cycle that the page index has to read.

Merge loop
----------

The merge loop is the one path that closes on itself in one cycle: the table's registers feed
the compare, and the compare writes them back. In run R7 it took 11.44 ns of data at ss (6.2 ns
of it in one 44-bit compare that synthesis built as a 13-gate chain), and the routed database
missed 12.5 ns by 1.74 ns. The loop is therefore built as follows.

- The ingress registers the window as start s, start less one (s - 1, taken after the clamp),
  end e and mask. The entries keep start, end, mask, valid, closed and the leave flags. The
  end + 1 registers are removed, since "s <= end + 1" is the same serial compare as
  "s - 1 <= end" modulo 2^(48 - PAGE_SHIFT). Decode forms s - 1 beside s rather than after
  the clamp select: the start time less one slot of ticks, or the end time less 128 slots for
  a clamped window, is shifted and selected like s.
- Each entry makes three serial compares, all from registers: s is not earlier than start,
  end is not earlier than s - 1, and end is earlier than e. The first two and the mask and
  flag tests give the entry's hit. The third only selects the new end, in parallel with the hit.
- Each compare is the top significant bit of a difference: the difference of the top bits
  (chosen by PAGE_SHIFT from a registered one-hot mask) XOR the borrow out of the bits below
  them. The borrow is written as a tree of (less, equal) pairs over the bits that a registered
  mask keeps.
- The age order of the places is decoded from the head register, outside the loop. An entry's
  write enable is its own hit with no hit among older entries (one AND-OR of seven terms),
  so no priority chain runs across the table.
- When a window can be taken, the place at the tail is empty and is never the head place. Its
  start, end and mask registers load every window that is taken, merged or not. Only its valid
  flag and the tail pointer wait for the OR of the hits. A merging entry loads only its end.
- Hit, merge and retirement are gated by the valid flag, and the tail place loads only on a
  take, so a stalled window or a full table loads nothing. The closed and leave flags are
  cleared at retirement and at enable, never on append.
- No window is taken in the cycle of a table clear.
- A merging entry's new end is written one cycle after its hit. Each entry has an extend flag,
  set at the edge after a cycle in which a window is taken, the entry is the oldest hit and its
  end is earlier than e. One shared register takes the end e of the window in every cycle.
  While an entry's extend flag is set, its end is the shared register, and otherwise its own
  end registers. Both compares that read the end are made against the shared register too,
  once for the whole table, and the flag selects the result for each entry. The table's end
  outputs take the same selection. The end registers load the shared register in the cycle
  after the hit, or e at the tail place, so their enable comes from registers. Each flag is
  kept twice, one copy for the two compare selects and one for the 44 output selects and the
  44 end enables, so that the loop's copy carries no fan-out tree. The flags have no reset. A
  reset in the cycle after a merge would otherwise drop the merged end that the end registers
  still have to load, and the table's end outputs would differ from the earlier design's.

The budget at ss with ideal clocks and no wire, from a model of this loop mapped to the ss
library and sized, against 12.0 ns less 0.375 ns of uncertainty:

.. list-table::
   :header-rows: 1

   * - step
     - ns
   * - register clock-to-output
     - 0.93
   * - 44-bit compare and top-bit select
     - 4.3
   * - select by the extend flag
     - 0.2
   * - hit and older-hit mask
     - 1.9
   * - extend flag setup (scan flop)
     - 0.5
   * - 5% OCV on the above
     - 0.39
   * - total
     - 8.2

Synthesis keeps the compares' trees only when the merger is mapped apart. ABC's full script
recovers area on every path shorter than the design's longest, and rebuilt each compare as a
chain of 15 to 18 cells, so the loop took about 8.5 ns at synthesis and missed 12.0 ns at
placement by 0.38 ns (run P11). The merger is therefore mapped from its balanced structure
without rewriting, and the loop then meets 12.0 ns at placement with ideal clocks by 1.07 ns
(run P12).

This leaves about 3.4 ns for the tree's skew and the wire, against 1.7 ns measured in R7. With
the end registers on the loop, the enable buffering to 44 flops (1.25 ns) and the data-enable
flop's setup (0.86 ns) took 2.1 ns of it, and the routed database missed 12.5 ns. The table's
end outputs now pass a select on the output copy of the flag, about 1.25 ns of buffering to 88
loads and 0.2 ns of select after the edge, ahead of the issue groups' entry select and slot
distances. The
loop therefore needs core_clk skew near its 0.5 ns target. The timing-driven placer already puts
the table in the channel below the gap between the north row's index SRAMs, and the window
registers beside the decode logic north of that gap. Seeding both as one datapath south of the
row (run P8) gained 10 ps in the loop and cost 0.36 ns on the decode path, so the placer keeps
them. A full table stalls every window, so the take and the ageing of the fetched marks never
wait for the compare.

Table places
------------

All WINDOW_ENTRIES places hold windows. Head and tail pointers, and the issue position of each
buffer, carry a lap bit beside the place number. The table is empty when head and tail are
equal, and full when they differ only in the lap bit. A buffer that has left every entry waits
at the tail, which it tells from a full table's head entry by the lap bit. Every position lies
from the head to the tail in lap order, and an assertion in each issue group checks the order
in every cycle. A position that reaches an entry whose mask leaves its buffer out moves on at
the next edge, and an entry retires only after every buffer of its mask has left it, so a
retirement never leaves a position behind the new head.

Memories
--------

- The index SRAMs are read on port 1 by the issue sequencers and read or written on port 0 by the
  configuration bridge. A port-0 write against a port-1 read of the same word is held for one
  cycle.
- The queue SRAMs are written on port 0 and read on port 1, and an entry is read no earlier than
  the cycle after its write.
- Every SRAM port is clocked by core_clk. Read data is captured by registers next to the macro.
- No sky130hd cell drives an SRAM address or mask pin under the macro's 0.04 ns slew limit. The
  flow reads a run-time Liberty copy without that limit, the SDC sets a maximum transition that a
  real driver meets, and sign-off lists the pins with that reason.

Floorplan
---------

The outline follows the starting utilization of 46%, counted as the synthesized standard-cell
area plus the macro area over the core area. With 0.663 mm2 of cells (frozen RTL, run R7) and
1.901 mm2 of macros the core is 5.576 mm2, 2891.56 x 1928.48 um at an aspect ratio of 1.499,
inside a die of 2911.80 x 1950.24 um (5.679 mm2). The macros take 1.901 mm2 (four 683.1 x 416.54 um
index SRAMs and four 479.78 x 397.5 um queue SRAMs). A macro row needs 2505.8 um of macros and
gaps plus two bands of 130 um, 2765.8 um in all, so a measured cell area that gives a narrower
core at 3:2 moves the aspect ratio toward 1.6 and narrows the bands before any gap.

.. code-block:: text

               north: AXI4-Lite pins            trigger pins, ts_clk
    +-------------------------------------------------------------------+
    |   | north band: AXI slave, config | trigger FIFO, decode          |
    | W |  [Q0]  [Q1]                [I0]        [I1]    north row      | E
    | e |  queue write  <----  issue, index capture [merger]            | a
    | s |                        fetched map                            | s
    | t | ====== lanes (4 x 34 bits) west -> east, two pipeline stages =| t
    |   |  queue write  <----  issue, index capture                     |
    |   |  [Q2]  [Q3]                [I2]        [I3]    south row      |
    |   | south band: queue heads 8-15, clock and reset entry           |
    +-------------------------------------------------------------------+
      west band: buffer port registers, lane selection, pacer    east band: framers, CRC, links

- Each row holds the two queue SRAMs of its groups at the west and their two index SRAMs at the
  east, with about 60 um between macros. The gaps carry the side pins of both neighbours.
- Index SRAMs face port 1 (read) toward the channel. Queue SRAMs face port 0 (write) toward the
  channel and port 1 (read) toward their band, where their buffers' head registers sit.
- Buffer ports sit on the west edge, buffer 0 at the north end, each buffer's 68 pins together on
  met3 opposite its registers. Links sit on the east edge, link 0 at the north end. Trigger pins
  are on the north edge east of centre, AXI4-Lite west of centre. The core clock, the resets and
  the scan ports enter on the south edge.
- Signals route on met1 to met4. The grid has met1 rails, met4 straps between the macros and met5
  straps over everything, joined to each SRAM's met4 ring. The block's supply pins are its met5
  straps.

Test
----

Full scan uses the kit's scan flops. Fourteen chains run on core_clk (the axi_clk flops
included) and are balanced to within 10% of each other. Two chains run on ts_clk and are no longer
than those. No chain mixes ts_clk and core_clk flops or ends on a synchronizer's first stage.
Explicit clock gates take ``scan_en`` as their test enable.

Clock gates sit on registers whose enable comes from a register or a short decode (FIFO entries,
configuration, queue heads, port registers). The merger's table registers take plain enables
instead. Their enables come out of the one-cycle compare, and a gate is clocked one tree branch
ahead of the registers that launch its enable, which cost 2.2 ns of setup after the first tree
(run R6).

Verification notes
------------------

The ``pacing`` run drives the worst case of the wait bound in the interface note: buffer 0 with
32-word pages behind buffers 4, 8 and 12 with one-word pages on link 0, whose buckets are full when
buffer 0 drains the link. It asserts the reference model's bound on every gap between two of buffer
0's grants (194 cycles measured against a bound of 397). It then cuts a bucket's DEPTH by an AXI
write in mid-traffic, at four points between two grants, and counts the grants charged from the
edge at which the write acts. A last cut below one request checks that a grant already picked
empties the bucket and that the next one waits for the whole count.

The ``resets`` run checks the reset rules of the interface note at the ports, with every reset
held for exactly its minimum length of 256 ns and asserted off a clock edge. After each case the
traffic must resume, and every request that the reference model expects must arrive once.

.. list-table::
   :header-rows: 1

   * - case
     - how it is driven
   * - each reset alone in mid-traffic
     - core reset with an index read in flight, AXI reset with commands waiting, timing-system reset with commands flowing
   * - an access in the first cycle after each reset ends
     - a trigger command and an index read offered as the pin rises, after each reset alone and each pair
   * - resets together
     - all three, and each pair (core and timing system, core and AXI, AXI and timing system)
   * - random start state
     - eight trials of a random set of resets at a random time, with random stalls on the buffer ports, the links and the trigger port
   * - AXI access crossing to the core
     - core reset and AXI reset in each of 12 core cycles after the transfer of an index read and of an index write
   * - configuration crossing to the core
     - AXI reset in each of 8 cycles of a bucket write, with requests waiting for that bucket; core reset in each of 8 cycles of an ENABLE write
   * - trigger FIFO crossing
     - timing-system reset, core reset, both together and the AXI reset, each at 14 offsets 3.9 ns apart over one command's crossing

Not covered:

- Power-up at the minimum length. Every run starts with an unjudged reset of all three domains
  and its release, then the judged power-up reset of at least 331 ns. Verilator gives no falling
  edge on a synchronized reset that starts at 0, and axi_clk is stopped in an AXI reset, so
  without the first reset the AXI slave keeps its random start value until axi_clk restarts.
  Sign-off's gate-level runs repeat this from three random starts and from all ones.
- An AXI reset while LINK_MAP is non-zero and fragments are under way. The bench's link monitor
  follows the map of the moment, so the reset cases keep every buffer on link 0 and the map does
  not change.
- The order of the releases. Pins are released together or, at power-up, a few nanoseconds apart.
  No case releases one reset in each cycle of another's synchronizer.
- Metastability. The synchronizers are simulated at zero delay, and the crossing bounds are left
  to sign-off's crossing check.

The index is not reset. A run writes every index entry that its windows reach, the unused
ones invalid, and the model fails a run whose window reads an entry that was never written.
``make random-start`` runs the ``resets`` run from all ones and from four random starts
(``+verilator+rand+reset``), registers and SRAM words alike.

The ``merge`` run ends with a sweep of the serial compares, once at PAGE_SHIFT 4 and once at 11.
For every slot bit k from 4 to the top bit, and for the slot wrap, it places its windows within
16 slots of a boundary X that has bit k set and the bits below clear (slot 96 for bit 5, to keep
the cases apart). Every compare between a slot below X and one at or above it is then decided by
bit k, and at the top bit and the wrap by the top bit and the bits below it. Each boundary has
three groups of windows, drained one after the other:

- entries of buffer 4 that end below X, a window at X + 1 that must advance the newest end and
  must not extend any of them, and a window at X - 1 that must not move the newest end back;
- entries of buffer 11 that start above X, and a window ending at X - 1 that none of them may
  absorb;
- for six buffers, an entry across X, a later entry for all six, and a window from X that must
  merge into the first. A merged window's new slots are requested before those of the later
  entry, and an appended one's after them, so the run checks that order.

The first entry of each group has five slots and keeps its buffer busy, so the entries behind it
are still open when the window that tests them arrives. A boundary appends 21 entries, so each
group's entries sit five places further on at the next boundary, and the two bits of every pair
of the compare tree put each group in all eight table places.

Each new case was seen to fail once on a bad input, a patch under tests/cases applied to a copy of
the checkout. Three patches also break earlier parts of their run, so for them the run was cut
down to the new cases. Each line below is the first that the new cases print.

.. list-table::
   :header-rows: 1

   * - patch
     - run
     - first failing line
   * - ``pacer_bound_without_demand``
     - ``pacing``
     - pacer wait: buffer 0 waited 194 cycles, bound 112
   * - ``pacer_link_oversubscribed``
     - ``pacing``
     - pacer wait: the model gives no bound for this configuration (buffer 0 waited 1226 cycles)
   * - ``bucket_keeps_level_above_depth`` (cut down)
     - ``pacing``
     - depth write: 15 grants of 16 words after DEPTH fell to 40, expected 2
   * - ``bridge_answers_through_core_reset``
     - ``resets``
     - index access cut by a core reset: 00000000 response 00
   * - ``configuration_cleared_by_core_reset`` (cut down)
     - ``resets``
     - core reset, first access: no request for buffer 0 slot 0000000000000089
   * - ``buckets_kept_through_axi_reset`` (cut down)
     - ``resets``
     - request 02300384 on buffer 3 with the buckets at their reset value
   * - ``merge_compare_faults``, +fault=97
     - ``merge``
     - PAGE_SHIFT 4, bit 4: buffer 0 took slot 0000000000000013 after slot 0000000000000015, so the window from the boundary was not merged
   * - ``merge_compare_faults``, +fault=104
     - ``merge``
     - PAGE_SHIFT 4, bit 12, entries above the boundary: no request for buffer 11 slot 0000000000000ffd
   * - ``merge_compare_faults``, +fault=106
     - ``merge``
     - PAGE_SHIFT 4, bit 40, entries below the boundary: no request for buffer 4 slot 0000010000000001
   * - ``fifo_opens_before_flush``
     - ``resets``
     - none, the run passes

The last patch lets the FIFO's write side open as soon as both of its resets end, without waiting
for the read side's flush to cross back. No case refuses it, because the flush ends before a
command pushed in the first ts_clk cycle after the release reaches the read side. The wait is a
margin that these cases do not reach, and it stays a gap.

ECO readiness
-------------

The 80 MHz layout must already be close to 12.0 ns. From the first placement the records give, beside
the slack at 12.5 ns, the number of endpoints that would fail at 12.0 ns, which is to stay small
enough for resizing and buffering of at most 2% of the instances.

The post-route repair of the base revision repairs setup at ss with a margin of 0.17 ns on the
flow's extraction, because sign-off's extraction read the worst setup slack of J3's routed
database 0.17 ns lower than the flow's (-0.870 against -0.698 ns, run S1). The margin also leaves
the 12.0 ns ECO fewer endpoints to repair.

The fix stage after it repairs setup at ss with a margin of 0.25 ns on the kit's own extraction
rules for the corner and the kit's via resistances, which read S5's database at -0.216 ns on 22
endpoints, as sign-off did, where the flow's extraction read -0.073 ns. Of the margin, about
0.14 ns is the loss between the fix stage's estimate of the nets that it changes and their routes:
in F15 the repair reached about +0.03 ns on the kit's rules and sign-off read -0.106 ns after
routing (S6). The rest is room for the ECO.

ECO rounds
----------

The 12.0 ns revision is made from the routed database of the signed-off 80 MHz revision, which
stays as it is. Each round is a script in ``eco/`` that loads one corner with its extracted
parasitics, resizes, buffers or moves cells, legalizes only the cells that it changed, routes the
nets whose pins changed or moved, protects those nets against antenna violations and fills the
rows and metal again. The first round reads sign-off's extraction of the base database, and each
later round the extraction of the round before it. The constraints are the base revision's at a
period of 12.0 ns, so every port budget keeps its share of the period and the setup uncertainty
stays at the 0.375 ns that the limits ask for.

.. list-table::
   :header-rows: 1

   * - round
     - corner
     - edits
   * - 1
     - ss_100C_1v60
     - slew and capacitance repair, setup repair of the worst fifth of the failing endpoints by sizing, pin swaps and cloning, hold repair
   * - 2
     - ff_n40C_1v95
     - hold repair

Only the changed nets are routed. The unchanged cells are locked while the new and resized ones
are legalized, the nets whose pins changed or moved lose their wires, an incremental global route
from the stored guides gives them new guides, and a plain detailed route follows. The router
keeps the routed nets in its first iterations and routes the nets without wires among them, so
the wires of the other nets change only where the router must make room. The base flow's
post-route repair routes its changes the same way. An earlier scheme held every other net as
fixed special wiring during the route; it routed 22 hold buffers in 33 s on R7's database, but a
change of about 3,000 nets started from 58,274 violations and still had 2,899 after eleven
iterations and 74 minutes (trial J5), and a second held pass on one database stopped with
DRT-0218 (trial K1).

The change budget is 2% of the frozen instances. Every instance with a signal pin counts, logic,
registers, buffers, the clock tree, tie cells, diodes and macros alike. Fill, decap and tap cells
are left out, because they carry no signal and fill is placed again in every round. An instance
counts once whether it was resized, moved, added or removed. A macro that moves fails the check
outright. On R7's database the counted population is 104,036, so the limit is 2,080.

Function, pins, the clock tree and the power grid stay frozen, and sign-off's frozen check holds
them (``signoff/drr_eco.toml``). The ECO netlist is proved equivalent to the frozen one.
