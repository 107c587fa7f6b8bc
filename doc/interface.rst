DRR interface
=============

The router takes trigger commands from the timing system, turns each window into page
requests to sixteen readout buffers, and frames the fragments that the buffers return onto
four links. This note gives what is seen at the ports and in the registers. It is the
reference for the testbench and the reference model.

Ports
-----

Every transfer is a valid/ready handshake and takes place at a rising clock edge at which
both are high. A source holds its data and valid until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 12.5 ns (12.0 ns after the ECO)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - AXI4-Lite and configuration reset, active low
   * - ``ts_clk``
     - 1
     - in
     -
     - timing-system clock, 16 ns, asynchronous to ``core_clk``
   * - ``ts_rst_n``
     - 1
     - in
     - async
     - trigger FIFO write-side reset, active low
   * - ``trig_data``
     - 128
     - in
     - ts_clk
     - trigger command
   * - ``trig_valid``, ``trig_ready``
     - 1, 1
     - in, out
     - ts_clk
     - command handshake
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - AXI4-Lite
     -
     - axi_clk
     - configuration slave, 16-bit byte address, 32-bit data
   * - ``axi_phase``
     - 1
     - out
     - core_clk
     - high in the core cycle that ends on a rising edge of axi_clk
   * - ``buf_req_data``, ``buf_req_valid``, ``buf_req_ready``
     - 512, 16, 16
     - out, out, in
     - core_clk
     - page requests, buffer b on bits 32b+31..32b
   * - ``buf_frag_data``, ``buf_frag_valid``, ``buf_frag_ready``
     - 512, 16, 16
     - in, in, out
     - core_clk
     - fragments from the buffers
   * - ``link_data``, ``link_valid``, ``link_ready``
     - 128, 4, 4
     - out, out, in
     - core_clk
     - framed fragments, link l on bits 32l+31..32l
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     -
     - held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     -
     - scan chains, joined after placement (``scan_out`` is 0 in the RTL)

Clocks
------

``axi_clk`` is ``core_clk`` divided by two inside the block. It rises on every second rising
edge of ``core_clk`` and is high for half a core period. The AXI4-Lite master is clocked by
the same source and changes its outputs only just after a core edge that is a rising edge of
axi_clk, that is, an edge that ends a core cycle in which ``axi_phase`` was high. It samples
the slave's outputs at those edges. ``axi_clk`` stops while ``axi_rst_n`` is asserted, and
``axi_phase`` is then low.

The testbench must keep the edges of ``ts_clk`` and ``core_clk`` apart (for example, a
``ts_clk`` phase offset of 3.1 ns), so that the order of two transfers in different clock
domains is never decided by the simulator.

Word formats
------------

Trigger command (``trig_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:80
     - start timestamp, in ts_clk ticks
   * - 79:32
     - end timestamp, in ts_clk ticks
   * - 31:16
     - buffer mask, bit b for buffer b
   * - 15:12
     - type: 1 trigger window, 2 supernova-burst window
   * - 11:0
     - trigger number

Index descriptor (one 32-bit word per buffer and history slot):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:20
     - ignored by the router, read back as written
   * - 19:8
     - word count, 1 to 4095
   * - 7:0
     - page number in the buffer

Request word (``buf_req_data``), echo word and header word 0 share one format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - stale: 0 in the request; set by the buffer in the echo word when the page no longer holds the requested slot
   * - 30:24
     - slot bits 13:7
   * - 23:20
     - buffer number
   * - 19:8
     - word count, from the descriptor
   * - 7:0
     - page number, from the descriptor

Link frame, one word per cycle while ``link_ready`` is high:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header 0
     - the echo word as the buffer returned it
   * - header 1
     - departure time: the core cycle count at the edge at which header 0 entered the link register
   * - payload
     - the fragment's word count of words, in order
   * - CRC
     - CRC-32 of header 0, header 1 and the payload

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF,
final inversion). Each word is taken as four bytes, bits 7:0 first. The departure time counts
every core edge from the release of the core reset and wraps at 2^32. Its absolute offset is
not specified, but two frames leave exactly as many cycles apart as their departure times
differ.

Slots and windows
-----------------

A page holds 2^PAGE_SHIFT ticks of one buffer. The slot of a timestamp t is t >> PAGE_SHIFT,
so a slot number has 48 - PAGE_SHIFT significant bits and wraps at that width. Slot sums and
differences are taken modulo 2^(48 - PAGE_SHIFT), and a is earlier than b when the top
significant bit of a - b is set (serial-number arithmetic). Every comparison below uses this
order, so the timestamp wrap is harmless at every PAGE_SHIFT.

Commands cross from ts_clk to core_clk through a FIFO of 8 commands, which the core side reads
at up to one command per core cycle while the router is enabled and the merger takes windows.
A command becomes a window (start slot, end slot, mask). Decode rejects a command, counts it
in BAD_COUNT and drops it when its type is neither 1 nor 2, its mask is zero, or its end slot
is earlier than its start slot. A window longer than 128 slots is cut to its newest 128
(start = end - 127) and counted in CLAMP_COUNT. LAST_TRIGGER takes the trigger number of each
command that is not rejected.

The history is the 128 slots up to the newest end, E, the latest window end seen since the
router was enabled or the core was reset: slot s is in the history when E - s is 0 to 127.
Each buffer has 128 history pages, and slot s of buffer b has its descriptor at index entry
(b, s mod 128).

Merging
-------

The open-window table has WINDOW_ENTRIES places and holds up to WINDOW_ENTRIES windows in
arrival order. Each new window (s, e, m) is compared in one cycle with every stored entry, so
windows can be taken back to back until the table is full. An entry is hit when its mask
equals m, start <= s <= end + 1, and its closed flag is clear. The oldest hit entry takes
end = max(end, e) and the window is absorbed. With no hit, the window is appended. With a full
table the merger stalls the FIFO until an entry retires, even for a window that would merge.
Decode goes on meanwhile. It drops and counts rejected commands and holds the next window. A
window that advances E clears the fetched marks of the slots that enter the history, for every
buffer.

Merging only saves table entries. What each buffer fetches is set by the fetched-slot rule
below, whatever the arrival order, masks or overlaps.

Issue
-----

The fetched-slot rule: every buffer in a window's mask is sent one request for each slot of
the window that is in the history and has not been fetched for that buffer since it entered
the history. A slot is marked fetched for a buffer when it is picked for that buffer, whether
or not its descriptor turns out to be valid.

- Each buffer walks the table entries in table order, skips those whose mask leaves it out,
  and issues the unfetched slots of the others in ascending slot order. It finds the next
  unfetched slot in one cycle, however many fetched slots lie before it.
- Each group of four buffers (0 to 3, 4 to 7, 8 to 11, 12 to 15) picks at most one slot per
  cycle, in round-robin order among its buffers that have a slot to issue and room in their
  request queue. A full queue stalls only its own buffer.
- A buffer that finds no slot left in its entry sets the entry's closed flag, and looks once
  more after the flag is set. A window merged into the entry in the cycle in which the flag was
  set is then still issued. Otherwise the buffer leaves the entry.
- An entry retires from the head of the table when every buffer of its mask has left it.
- A slot that has left the history before its descriptor is checked is not requested. DROP_COUNT
  counts one for each buffer and entry in which a picked slot left the history before it was
  queued, or in which the buffer's next slot had left the history while unissued slots up to the
  entry's end remained, in the history or not. A window that is wholly older than the history
  counts one for each buffer of its mask and entry, so wholly older windows merged into one entry
  count once. So does a window that leaves the history whole before its buffer first looks at it.
  Setting ENABLE from 0 may or may not count the entries that it clears, and a slot picked in the
  cycles before may still be requested.
- A descriptor whose valid bit is clear or whose word count is zero gives no request and is
  counted in INVALID_COUNT.
- When an ageing clear and a pick mark the same bit in one cycle, the clear wins and the
  picked slot, which has just left the history, is not requested.

Each buffer has a 64-entry request queue. Requests leave it in order, through the pacer.

Pacer
-----

Each buffer and each link has a token bucket with a RATE in sixteenths of a word per cycle
and a DEPTH in words. A buffer's head request is granted when its request output is empty, its
own bucket holds the word count, and its link's bucket holds the word count plus 3. Both buckets
are then charged. Every cycle the level of a bucket becomes the smaller of the level plus RATE/16
and DEPTH, less the charge of a grant. The charge is taken at the edge after the one that loads
the request into its output. Each link grants at most one request in three cycles, in
round-robin order among its buffers that are eligible. A fragment takes at least four link
cycles, so this never limits the link. With the reset values (RATE and DEPTH 0) nothing is
granted.

A write to a bucket register acts from the fifth core edge after the rising edge of axi_clk at
which its address and data are transferred. From that edge the level is never above the new
DEPTH. A write that lowers DEPTH below the level cuts the level to the new DEPTH, and the tokens
above it are lost. A grant picked before the cut is still charged, to the cut level, and a charge
larger than the level leaves the bucket empty rather than in debt. A write that raises DEPTH
keeps the level, which then grows at RATE. For example, a bucket that holds 4000 words at RATE 0
and is cut to a DEPTH of 40 words gives exactly two more 16-word grants charged from that edge.

Wait behind other buffers
^^^^^^^^^^^^^^^^^^^^^^^^^

Round robin does not give a buffer a share of its link bucket, because a buffer whose head does
not fit is passed over. A large head can therefore wait while smaller heads on the same link keep
the link level low. Let buffer a have a head of c words and a RATE r, and let each of the k other
buffers j on its link have RATE r_j, DEPTH D_j and requests of m_j to M_j words. The link has RATE
R and DEPTH D. The wait is bounded when:

- D is at least c + 3 + sum(M_j + 3), so that the link can hold buffer a's charge after one grant
  to every buffer ahead of it in the round robin;
- S = sum(r_j (m_j + 3) / m_j) is less than R, so that the other buffers, held to their own
  rates, take less from the link than it gains;
- buffer a's DEPTH is at least c, and the buffers take each request in the cycle in which it is
  offered.

Buffer a's request is then loaded into its output at most W cycles after the buffer's previous
request was, where

.. code-block:: text

   W = max(ceil(16 c / r), ceil(16 (c + 3 + sum(M_j + 3) + sum(D_j (m_j + 3) / m_j)) / (R - S))) + 3 k + 8

After the previous charge the link gains R/16 words per cycle. In T cycles buffer j can be granted
at most (D_j + r_j T / 16) / m_j requests, which take at most (m_j + 3) / m_j link words for each
of their words, so the link level reaches c + 3 + sum(M_j + 3) within the second term of the
maximum. Buffer a then stays eligible through at most one grant to each of the k buffers ahead of
it, three cycles apart. The last 8 cycles cover the head refill from the queue, the pick and the
output register.

Outside these conditions there is no bound, and a head can wait for as long as the other buffers
have requests. For example, buffer 0 with 32-word pages and buffers 4, 8 and 12 with one-word
pages share link 0 at RATE 16, and the three small buffers have RATE 2. Each one-word grant takes
4 link words, so they take 24 sixteenths per cycle against 16 gained, the link level stays under
the 35 words that buffer 0 needs, and buffer 0 is granted only when their queues are empty. This
is accepted, since such a configuration asks more of the link than its RATE. Where a page must be
fetched before it leaves the history, the buckets are set to meet the conditions.

Fragments
---------

A buffer answers each request with one fragment: the echo word, then the word count of payload
words. It answers in request order. Each buffer goes to the link that LINK_MAP gives. Each link
selects one buffer at a time, at fragment boundaries, in round-robin order among its buffers
that present an echo word. The order of two fragments that are ready for one link at the same
boundary is free, and each leaves whole. A link selects a buffer at a core edge, and from that
edge it raises the buffer's ``buf_frag_ready`` for the echo word as soon as its lane has room. The
fragment has started once its link has selected it, and it then leaves whole on that link,
whatever LINK_MAP or an AXI reset does afterwards.

The links select under the core copy of LINK_MAP. The copy takes a write at the third core edge
after the axi_clk edge that transfers it, so selections follow the new map from the fourth core
edge on. An AXI reset returns the copy to 0 (every buffer on link 0) at the first core edge after
``axi_rst_n`` falls, and selections follow that map from the next edge on. After a LINK_MAP change
a buffer's fragments keep request order on each link, and a later one may leave its new link
before an earlier one leaves the old.

The router holds the selected buffer's ``buf_frag_ready`` low for one cycle after the echo word
and for one cycle after the last payload word, and low for every buffer that is not selected.
Header 1 and the CRC take those two cycles, so a link carries one word per cycle while each
buffer sends at most one.

Latency
-------

With no contention, every link ready and the router enabled:

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - cycles
     - bound
   * - fragment
     - the edge that transfers a word at a buffer port
     - the edge that loads it into the link register
     - 5
     - 6
   * - request
     - C0, the edge at which a command leaves the FIFO
     - the edge that loads its first request into a request output
     - 11
     - 11

A word loaded into the link register at edge k is transferred at edge k + 1 when
``link_ready`` is high, and a request loaded at edge k is seen with ``buf_req_valid`` high at
edge k + 1. A command accepted at ts_clk edge T into an empty FIFO leaves it at C0, the third
rising edge of ``core_clk`` after T: the write pointer passes a two-stage synchronizer and the
FIFO read register is loaded at the next edge. Each link carries one word per cycle under
sustained load.

Registers
---------

Byte addresses. Bits not listed read as 0 and ignore writes. Byte lanes with a clear write
strobe keep their value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x0004
     - PAGE_SHIFT
     - RW, static
     - 4
     - bits 3:0, 4 to 11
   * - 0x0008
     - LINK_MAP
     - RW, static
     - 0
     - bits 2b+1..2b give the link of buffer b
   * - 0x0010
     - CLAMP_COUNT
     - RO, core
     - 0
     - windows cut to 128 slots
   * - 0x0014
     - BAD_COUNT
     - RO, core
     - 0
     - commands rejected by decode
   * - 0x0018
     - DROP_COUNT
     - RO, core
     - 0
     - buffer and entry pairs that lost slots to the history
   * - 0x001C
     - INVALID_COUNT
     - RO, core
     - 0
     - descriptors without a valid bit or with a zero count
   * - 0x0020
     - STALE_COUNT
     - RO, core
     - 0
     - fragments whose echo word had the stale bit
   * - 0x0024
     - LAST_TRIGGER
     - RO, core
     - 0
     - bits 11:0, trigger number of the last command taken
   * - 0x0100 + 4b
     - BUFFER_BUCKET b
     - RW
     - 0
     - bits 7:0 RATE, bits 31:16 DEPTH
   * - 0x0140 + 4l
     - LINK_BUCKET l
     - RW
     - 0
     - bits 7:0 RATE, bits 31:16 DEPTH
   * - 0x2000 + 4(128b + i)
     - INDEX b, i
     - RW, core
     - not reset
     - descriptor of buffer b, history page i

Counters are 32 bits, wrap, and are cleared by the core reset. Address bits 1:0 are ignored. A
write and a read presented in the same cycle are served write first. A response is OKAY unless:

- the address is not in the map: DECERR, and nothing changes;
- a write to PAGE_SHIFT or LINK_MAP while ENABLE is set, or a write to PAGE_SHIFT whose bits 3:0
  lie outside 4 to 11, with byte lane 0 strobed: SLVERR, and nothing changes;
- a core register (RO, core or RW, core) is accessed while the core is in reset, or the core
  reset is asserted during the access (after the edge that transfers the request and before
  BVALID or RVALID is asserted): SLVERR, a write may or may not have taken effect, and a read
  returns 0. The core leaves reset at the second core edge after ``core_rst_n`` rises, so an
  access that starts before then may still end with SLVERR.

Setting ENABLE from 0 clears the table, every issue position, the fetched marks and E, and keeps
the request queues. While
ENABLE is clear the router takes no command, so the FIFO fills and ``trig_ready`` falls.
Windows already in the table still issue, and queued requests are still granted. A command that
had already left the FIFO when ENABLE fell still enters the table, after the clear if ENABLE is
set again first, with the slot numbers of the PAGE_SHIFT in force when it left the FIFO, an AXI
reset included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an AXI write to an index word and a descriptor read of the same word in one cycle
     - the read returns the old descriptor, and the write takes effect one cycle later
   * - a merge into an entry and the retirement of that entry in one cycle
     - cannot occur: an entry retires only after its closed flag was set, and a closed entry is never hit
   * - a merge into an entry in the cycle in which a buffer sets its closed flag
     - the merge takes effect, and that buffer issues the added slots
   * - two buffers with an echo word ready for one link at one boundary
     - order free (round robin), each fragment whole
   * - a write to PAGE_SHIFT or LINK_MAP while enabled
     - SLVERR, nothing changes
   * - an ageing clear and a pick of the same fetched mark in one cycle
     - the clear wins, and the slot is not requested
   * - a bucket write that lowers DEPTH and a grant picked before it acts
     - the grant is charged to the cut level, which stops at zero
   * - an AXI reset during an access to a core register
     - no response, and an index write takes effect whole or not at all

Resets
------

All three resets are asserted asynchronously and released through a synchronizer in each
domain that they reset. Each must be held low for at least 256 ns (16 ts_clk periods), which
covers the slowest synchronizer on the far side and the FIFO flush. At power-up all three are
asserted together.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the ports show
   * - ``core_rst_n``
     - every core_clk register (table, positions, marks, queues, buckets, crossbar, counters) and the FIFO read side, which discards the FIFO's contents; the configuration is kept
     - ``buf_req_valid``, ``buf_frag_ready`` and ``link_valid`` low; ``trig_ready`` low from the third ts_clk edge after ``core_rst_n`` falls (the fourth when the fall meets an edge) until the flush has crossed back, and commands taken before then are discarded with the rest of the FIFO; index and counter accesses give SLVERR; other registers answer
   * - ``axi_rst_n``
     - the AXI4-Lite slave and every configuration register, which return to their reset values; the core then takes no command and grants nothing, and fragments that have started finish on their link
     - AXI ready outputs low and ``axi_phase`` low; ``trig_ready`` falls once the FIFO is full
   * - ``ts_rst_n``
     - the FIFO write side; the read side discards the FIFO's contents, except up to two commands that it may take in the two core cycles before it sees the reset
     - ``trig_ready`` low until the flush has crossed back

No port accepts a transfer while the logic behind it is in reset. A domain leaves reset at the
second edge of its own clock after the pin rises. ``axi_clk`` restarts when the core-clock copy
of ``axi_rst_n`` is released, and the AXI4-Lite slave leaves reset at the second axi_clk edge
after that. An access offered from the first edge is transferred at the fourth. A transfer offered in the first cycle after a release is held until it is taken.

Integration rules
-----------------

- A core reset forgets every request in flight and every partial fragment. The buffers must
  drop their outstanding requests and any fragment in progress while ``core_rst_n`` is
  asserted, and the link receivers must drop a partial frame, because neither port carries a
  frame marker.
- Index descriptors are written while the router is disabled. A write while it is enabled is
  allowed and takes effect as stated above.
- ``scan_en`` and ``test_mode`` are held low in functional operation.
