=========================
Yarmouth-UQM at its ports
=========================

Yarmouth-UQM (module ``uqm``) takes packets from the UNI classifier on a 128-bit stream in the west, queues them per
T-CONT in a 32 KB segment buffer, and sends them east as XGEM frames inside the bursts that the upstream framer asks
for. For every allocation request it can also return a DBRu word with the T-CONT's buffer occupancy. A control
processor reaches the configuration, status and counters through a request/acknowledge register port in the south.

Everything below is seen at the ports and registers, and the testbench checks it there. Where an outcome depends on
internal timing we give the window in which it may fall, and a checker must accept any outcome inside it.

Conventions
===========

Every port belongs to the core clock ``clk`` (8.333 ns) except the test pins. A cycle is one period of ``clk``, and a
signal is "in cycle c" when it is high from the edge that starts c to the edge that ends c. Every input is loaded into a
port register and every output comes straight from a register, so an input in cycle c first acts in cycle c + 1.

Byte 0 of a 128-bit beat is always bits [127:120], on both streams. Multi-byte fields are big-endian. An allocation size
counts 4-byte words, as in the bandwidth map. ``NUM_TCONT`` is 16 in this build and can be read from the CONFIG
register.

Ports
=====

Budgets are external delays, counted from the mean clock arrival at the port registers. Every input is driven by a
``sg13g2_buf_4`` and every output carries 10 fF.

Ingress (west)
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 32

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - 3.8 ns
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - 3.8 ns
     - The block takes a beat in this cycle
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - 3.8 ns
     - Packet bytes, byte 0 in [127:120]
   * - ``in_sop``
     - in
     - 1
     - ``clk``
     - 3.8 ns
     - First beat of a packet
   * - ``in_eop``
     - in
     - 1
     - ``clk``
     - 3.8 ns
     - Last beat of a packet
   * - ``in_empty``
     - in
     - 4
     - ``clk``
     - 3.8 ns
     - Empty bytes at the end of the last beat (0 to 15), read only with ``in_eop``
   * - ``in_tcont``
     - in
     - 5
     - ``clk``
     - 3.8 ns
     - T-CONT index, read only with ``in_sop``
   * - ``in_port_id``
     - in
     - 16
     - ``clk``
     - 3.8 ns
     - XGEM port ID, read only with ``in_sop``. 0xFFFF is reserved for idle frames and must not be sent

Egress, allocation and DBRu (east)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 32

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - 4.2 ns
     - A burst beat is on ``eg_data``
   * - ``eg_data``
     - out
     - 128
     - ``clk``
     - 4.2 ns
     - Burst bytes, byte 0 in [127:120]
   * - ``eg_keep``
     - out
     - 4
     - ``clk``
     - 4.2 ns
     - Bit i set when 4-byte lane i holds burst bytes (lane 0 is [127:96])
   * - ``eg_start``
     - out
     - 1
     - ``clk``
     - 4.2 ns
     - First beat of a burst
   * - ``eg_end``
     - out
     - 1
     - ``clk``
     - 4.2 ns
     - Last beat of a burst
   * - ``al_valid``
     - in
     - 1
     - ``clk``
     - 3.3 ns
     - An allocation request, one cycle per request
   * - ``al_alloc_id``
     - in
     - 14
     - ``clk``
     - 3.3 ns
     - Alloc-ID of the request
   * - ``al_size``
     - in
     - 14
     - ``clk``
     - 3.3 ns
     - Burst size S in 4-byte words (0 to 16,383)
   * - ``al_dbru``
     - in
     - 1
     - ``clk``
     - 3.3 ns
     - A DBRu word is wanted for this request
   * - ``dbru_valid``
     - out
     - 1
     - ``clk``
     - 4.2 ns
     - One cycle per DBRu word
   * - ``dbru_data``
     - out
     - 32
     - ``clk``
     - 4.2 ns
     - BufOcc [31:8] and CRC-8 [7:0]

Register port, clocks and test (south)
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 32

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``clk``
     - 4.5 ns
     - Transfer request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``clk``
     - 4.5 ns
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - ``clk``
     - 4.5 ns
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk``
     - 4.5 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk``
     - 4.5 ns
     - One cycle, ends the transfer
   * - ``reg_rdata``
     - out
     - 32
     - ``clk``
     - 4.5 ns
     - Read data in the ``reg_ack`` cycle, 0 for a write
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - see Resets
     - Core reset, active low, asynchronous assert
   * - ``test_clk``
     - in
     - 1
     -
     -
     - Test clock, 200 MHz, asynchronous to ``clk``
   * - ``test_rst_n``
     - in
     - 1
     -
     - see Resets
     - Resets the shift sequencer only, active low
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - 1 in the two scan modes
   * - ``scan_en``
     - in
     - 1
     -
     - static
     - 1 while shifting, changed only while both clocks are quiet
   * - ``scan_in``
     - in
     - 32
     - shift clock of the chain's group
     - 8 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - shift clock of the chain's group
     - 8 ns
     - Scan chain outputs, 0 until the chains are stitched in the layout

The control outputs (``in_ready``, ``eg_valid``, ``eg_start``, ``eg_end``, ``eg_keep``, ``dbru_valid`` and
``reg_ack``) are 0 while the core is in reset. The data outputs (``eg_data``, ``dbru_data`` and ``reg_rdata``) carry no
meaning in a cycle whose valid or acknowledge is low, and a checker ignores them there.

Ingress
=======

A beat moves in a cycle in which both ``in_valid`` and ``in_ready`` are high. A beat that does not move may be changed
or withdrawn. The first beat of a packet carries ``in_sop`` with ``in_tcont`` and ``in_port_id``, and the last carries
``in_eop`` with ``in_empty``. A one-beat packet has both flags on its single beat. The packet length is 16 times the
number of beats less ``in_empty``, so every packet has at least one byte. A beat that moves while no packet is open
and that has no ``in_sop`` is discarded without a count. This covers the tail of a packet that was cut by a reset.
The source must not send ``in_sop`` inside an open packet, and the bench does not.

``in_ready`` is high in normal operation. It falls only while the core is in reset, while the free list initialises
(after a reset and after BIST), while BIST runs, and when the enqueue cannot take a beat: the write staging queue of
the beat's bank is full, the segment prefetch is empty, both entries of the link queue wait for the link memory, or a
packet ends while the append queue is full. Outside reset, initialisation and BIST, ``in_ready`` is never low for more
than 8 cycles in a row. With a beat offered every cycle and packets of 64 to 2,048 bytes, one beat moves every
cycle.

Packets of every length move one beat per cycle while no grant runs. With grants running, one-beat packets share
bank 0 with the reads of the egress, which always go first, so the two together stay at or below one access per cycle
(see *Yarmouth-UQM plan*, section Short packets). The bench measured these rates (run short65 on commit 3b32a6a, beats
moved per 1,000 cycles with a beat offered in every cycle, all packets for one T-CONT):

.. list-table::
   :header-rows: 1

   * - Packet length
     - No grant running
     - Back-to-back grants of 256 words
   * - 16 bytes (1 beat)
     - 1000
     - 485
   * - 20 to 28 bytes (2 beats)
     - 1000
     - 1000
   * - 32 bytes (2 beats)
     - 1000
     - 1000
   * - 48 bytes (3 beats)
     - 1000
     - 1000
   * - 64 bytes (4 beats)
     - 1000
     - 1000
   * - 65 bytes (5 beats)
     - 1000
     - 1000

Admission
---------

A packet is admitted or dropped when its SOP beat is processed. It is dropped when any of these holds:

* ``in_tcont`` is ``NUM_TCONT`` or more
* the T-CONT is disabled (TCONT_CFG enable bit 0)
* the T-CONT's queued bytes are at or above its threshold (TCONT_THRESHOLD)
* fewer than 32 segments are free, counting the segments that the enqueue holds unused (its prefetch and the segments
  kept from a dropped packet).

An admitted packet that grows past 2,048 bytes is dropped at the beat that takes it past that length. The beats of a
dropped packet still move and are discarded, and DROP_COUNT rises by one for every dropped packet. An admitted packet
of up to 2,048 bytes never runs out of segments and is always queued.

The threshold test sees only packets that are already queued (appended), and it uses a registered flag. One-beat
packets can be admitted in consecutive cycles, so a T-CONT can pass its threshold by the packet that crosses it and up
to six more. For a checker, let A be the payload bytes of the T-CONT's admitted packets whose last beat has moved,
less the payload bytes of that T-CONT that have left on the egress, both counted at the SOP beat, and let P be the
payload of the T-CONT's packets whose last beat moved in the 40 cycles before it. When ``in_ready`` is high in the SOP
beat's cycle and the three cycles after it, the threshold test passes for A < threshold - 64 and fails for
A >= threshold + P + 2,304, and between the two its outcome is free. The 2,304 bytes cover one frame that the dequeue
has planned but not yet sent, and its read-ahead. A threshold of 0 drops every packet of the T-CONT.

The free-segment test has a window of the same kind. Let F be 512 less the segments still held by admitted packets,
counted at the SOP beat. A packet of L bytes holds ceil(L / 64) segments, and gives each back once the egress has
carried the segment's last byte. Under the same condition on ``in_ready``, the test passes for F >= 40 and fails for
F < 24, and between the two its outcome is free. The margin covers the segments whose last byte left in the last 16
cycles, and the up to 8 segments that the dequeue frees ahead of the egress. The dequeue frees a segment when it plans
the segment's last byte, the 8-beat queue in front of the egress delays that byte by up to 8 cycles, and the free list
takes one segment per cycle.

The segments of a packet dropped for length stay with the enqueue and are used first by the next packets, whatever
their size. None is lost.

Appending
---------

An admitted packet becomes visible to allocations, to the DBRu and to TCONT_BYTES and TCONT_PACKETS when it is
appended. The append is registered at least 3 and at most 32 cycles after the cycle in which the packet's last beat
moves. Packets of one T-CONT are appended in the order of their SOP beats and leave on the egress in that order.

Allocation requests
===================

A request is one cycle of ``al_valid`` with ``al_alloc_id``, ``al_size`` (S) and ``al_dbru``. At most one request
arrives per cycle. Requests are ignored entirely, with no burst, no DBRu and no count, while the core is in reset,
while the free list initialises and while BIST runs (STATUS bits init_busy and bist_busy).

Match
-----

The request matches the lowest T-CONT index t whose enable bit is set and whose Alloc-ID equals ``al_alloc_id``. It
keeps t for good, even if the registers change before its burst. A request that matches no T-CONT is unknown and
raises UNKNOWN_COUNT. A request with S = 1 raises ERROR_COUNT. Both counts are made on arrival, whatever happens to the
request later, and saturate at 2^32 - 1.

Outcomes by size
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - S
     - Matched T-CONT
     - Unknown Alloc-ID
     - Notes
   * - 0
     - No burst, no commit
     - No burst
     - DBRu only, the request never enters the FIFO
   * - 1
     - One beat of zeros, ``eg_keep`` 0001
     - Same
     - Commit 0, counted in ERROR_COUNT
   * - 2 to 16,383
     - Data frames then fill, see Bursts
     - Fill only, no data
     -

A request with S = 0 and ``al_dbru`` = 0 has no effect beyond the counts.

FIFO and commit
---------------

Every request with S of 1 or more, matched or unknown, enters an 8-entry FIFO of waiting requests unless the FIFO is
full. On entry a matched request commits

    commit = max(0, min(queued - committed, 4 S - 8))

bytes of its T-CONT, and the committed count grows by that amount. An unknown request commits nothing. A request that
finds the FIFO full is dropped before it commits. It gets no burst, STATUS.alloc_overflow is set, and its DBRu is
still sent if asked for.

A request holds its FIFO entry until its burst's first beat is on the port. For a request on the port in cycle c, let
N be the number of earlier accepted requests whose first beat is not on the port in cycle c + 1 or before. The request
is accepted when N is 7 or less and dropped when N is 8, and N is never more than 8.

The framer should keep at most 8 requests outstanding. Bursts leave in the order of their requests, and a dropped
request leaves no gap in that order.

Unspent commit
--------------

A burst may send less payload than its commit (frame headers, fragment rules and underrun frames take room). When the
dequeue finishes planning a burst, its unspent commit passes to the next waiting request of the same T-CONT, up to
that request's own 4 S - 8. What that request cannot take, or all of it when no request of the T-CONT waits, is taken
off the committed count. The planning ends before the burst's last beat, so whether a request receives the transfer
is free for requests that arrive before that beat, and a request that arrives later never does.

Bursts
======

Beats
-----

A burst for S words carries exactly 4 S bytes in ceil(S / 4) consecutive beats, with ``eg_valid`` high on each of them
and on no other cycle. ``eg_start`` marks the first beat and ``eg_end`` the last, and a one-beat burst carries both.
``eg_keep`` is 1111 on every beat except the last, where it is 0001, 0011, 0111 or 1111 for S mod 4 of 1, 2, 3 and 0.
Lanes whose keep bit is 0 carry zeros. Bursts may have gaps between them but never inside. ``eg_start``, ``eg_end`` and
``eg_keep`` are 0 while ``eg_valid`` is 0.

Composition
-----------

The burst is a byte stream of room R = 4 S bytes. Data frames come first, from the head of the T-CONT's queue, and fill
follows. Each data frame is an 8-byte XGEM header, a payload fragment and zero padding to a multiple of 4 bytes. The
dequeue plans the frames in order, keeping the remaining room r and the remaining commit k. For the head packet with L
bytes still to send, the next frame's payload is

    p = min(L, k, r - 8), then rounded down to a multiple of 4 when p < L

and the frame is sent when p is at least 1. Then r falls by 8 + p rounded up to 4, k by p, and the head moves. The
planning stops at the first frame that cannot be sent. A fragment that does not end its packet is therefore a multiple
of 4 bytes, and every packet resumes at an offset that is a multiple of 4. The next burst of the T-CONT resumes a cut
packet with a new header.

When the dequeue predicts that its prefetch buffer would run dry, it inserts an 8-byte underrun frame (an idle frame
with PLI 0) between two data frames, counts its 8 bytes against r, and then plans the next frame from the reduced
room. Where these frames fall depends on internal timing. A checker accepts one at any point of the data part, before
or between data frames, and replans from the room that is left. Underrun frames may also follow the last data frame,
before the fill.

After the data, the remaining room r is filled:

* r = 0: nothing
* r = 4: one word of zeros with no header (short idle)
* r >= 8: idle frames, each an 8-byte header with port ID 0xFFFF and LF 1 followed by PLI bytes of zeros.

The idle frames are made in a loop. While r >= 8, PLI is r - 8 if that is 16,380 or less, and that frame is the last.
Otherwise PLI is 16,380, or 16,376 when the room left after a 16,380-byte frame would be exactly 4.

A burst of 29 words or more whose request comes by cycle e + 4, where e is the cycle of the previous burst's last
beat, may open with one or two underrun frames, with or without data. Otherwise a burst with no data (empty T-CONT,
zero commit, unknown Alloc-ID) is fill alone, so S = 25 gives one idle frame with PLI 92.

XGEM header
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [63:50]
     - PLI
     - Payload bytes of this fragment, padding not counted
   * - [49:48]
     - Key index
     - 0
   * - [47:32]
     - Port ID
     - The packet's ``in_port_id``, 0xFFFF in idle frames
   * - [31:14]
     - Options
     - 0
   * - [13]
     - LF
     - 1 on the last fragment of a packet and on every idle frame
   * - [12:0]
     - HEC
     - See below

HEC[12:1] is the remainder of header[63:13] times x^12, divided by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 (0x1539).
HEC[0] is the XOR of header[63:1], so every header has an even number of ones. These headers can serve as test
vectors:

.. list-table::
   :header-rows: 1

   * - PLI
     - Port ID
     - LF
     - Header
   * - 0
     - 0xFFFF
     - 1
     - 0x0000FFFF0000299E
   * - 64
     - 0x0001
     - 1
     - 0x010000010000201C
   * - 392
     - 0x0123
     - 0
     - 0x0620012300000269
   * - 1,500
     - 0x0123
     - 1
     - 0x1770012300002AA0
   * - 16,380
     - 0xFFFF
     - 1
     - 0xFFF0FFFF00003541

The payload sent over all bursts of a T-CONT, taken in order per port ID and with the padding removed, equals the
admitted packets' bytes in order. Dropped packets never appear. The payload of a burst never exceeds its commit after
the transfer above.

DBRu
====

When ``al_dbru`` is set, ``dbru_valid`` pulses once for the request with

    ``dbru_data`` = {BufOcc[23:0], CRC[7:0]}

BufOcc is ceil((queued - committed) / 4) of the matched T-CONT, taken from a snapshot at the request. The snapshot
contains the commits of every earlier request and not the request's own. An unknown Alloc-ID gives BufOcc 0xFFFFFF.
DBRu words leave in request order, requests dropped at the FIFO and requests of size 0 included.

The CRC is CRC-8 with generator x^8 + x^2 + x + 1, initial value 0, no reflection and no final XOR, over the three
BufOcc bytes, most significant first.

.. list-table::
   :header-rows: 1

   * - BufOcc
     - CRC
     - ``dbru_data``
   * - 0x000000
     - 0x00
     - 0x00000000
   * - 0x000001
     - 0x07
     - 0x00000107
   * - 0x000100
     - 0x15
     - 0x00010015
   * - 0x001F40
     - 0x53
     - 0x001F4053
   * - 0x123456
     - 0x7C
     - 0x1234567C
   * - 0xFFFFFF
     - 0x0F
     - 0xFFFFFF0F

Note that queued - committed changes only through appends, commits and returned unspent commit, because bytes sent
leave both counts at once. For a request in cycle c, a packet whose last beat moved in cycle c - 31 or earlier is
counted, one whose last beat moved in cycle c - 1 or later is not, and one in between may be either. A returned
unspent commit is counted when its burst's last beat was on the port in cycle c + 1 or earlier, and may be counted
earlier. When no packet of the T-CONT has moved on the ingress for 40 cycles and none of its requests waits or is in
progress, BufOcc is exact.

Latency and throughput
======================

Latency is counted from the request on the port in cycle 0. The testbench reports it as the cycle of the response
less the cycle of the request plus 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Response
     - Latest cycle
     - Reported bound
     - Condition
   * - First beat of the burst
     - 7
     - 8
     - No contention
   * - DBRu word
     - 4
     - 5
     - Always

No contention means that every earlier burst has ended before cycle 0 and no flush is running. The first beat then
carries the first data frame's header and the start of its payload when the commit is above 0, at any resume offset. The
following beats come one per cycle.

A burst follows the previous one without a gap when its request comes in cycle e - 7 or earlier, where e is the cycle
of the previous burst's last beat, and both bursts have 8 beats or more. Such a burst may open with underrun frames
(see Composition).

A request in cycle c that meets earlier bursts gets its first beat by cycle max(c + 7, e + 11). The 11 cycles leave
room for a wrap-up that waits for a link read and then a descriptor read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Condition
   * - Enqueue rate
     - 1 beat per cycle (15.36 Gb/s)
     - A beat offered every cycle, packets of 64 to 2,048 bytes
   * - Dequeue rate
     - 1 beat of data frames per cycle, where a beat counts when it carries a byte of a data frame
     - Back-to-back grants of 256 words to the T-CONT with the largest backlog, packets of 64 to 2,048 bytes
   * - Data share, lengths 16k + 1 to 16k + 4 bytes, k of 2 or more
     - At least (16k + 12) / (16k + 16)
     - A long run of such packets, so at least 950 per 1,000 for 65 bytes
   * - Data share, packets of one segment (1 to 64 bytes)
     - At most (8 + c) / 32, and 1 from 21 bytes, where c is the length rounded up to a multiple of 4
     - One T-CONT, since the walk reaches a new segment at most every other cycle: 750 per 1,000 for 16 bytes

Register port
=============

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds all four until it sees
``reg_ack``. ``reg_ack`` is high for exactly one cycle, at most 4 cycles after the first cycle of ``reg_req``, and
``reg_rdata`` holds the read data in that cycle. The master lowers ``reg_req`` in the cycle after the acknowledge and
keeps it low for at least one cycle. A transfer starts only on a rising ``reg_req``. One transfer is served at a time.

A write takes effect in one cycle between the rise of ``reg_req`` and the acknowledge. A read returns the value of one
cycle in the same window.

Register map
------------

Addresses are word addresses on ``reg_addr``. Every register is 32 bits, unused bits read 0, and an address not listed
reads 0 and ignores writes. That includes the per-T-CONT addresses of t at or above ``NUM_TCONT``. A read of
STATUS_CLEAR or COMMAND returns 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55514D01
     - Block identifier
   * - 0x001
     - STATUS
     - RO
     - 0x181
     - See the STATUS table
   * - 0x002
     - STATUS_CLEAR
     - WO
     -
     - A 1 clears the sticky STATUS bit at the same position
   * - 0x003
     - COMMAND
     - WO
     -
     - [0] bist_start, [1] flush_start, [12:8] T-CONT of the flush
   * - 0x004
     - FREE_COUNT
     - RO
     - 0
     - [9:0] free segments, see below
   * - 0x005
     - DROP_COUNT
     - RO
     - 0
     - Packets dropped, saturating
   * - 0x006
     - ERROR_COUNT
     - RO
     - 0
     - Requests of size 1, saturating
   * - 0x007
     - UNKNOWN_COUNT
     - RO
     - 0
     - Requests with an unknown or disabled Alloc-ID, saturating
   * - 0x008
     - BIST_FAIL
     - RO
     - 0
     - [10:0] one bit per macro, set when it failed the last BIST
   * - 0x009
     - CONFIG
     - RO
     - 16
     - [7:0] ``NUM_TCONT``
   * - 0x100 + t
     - TCONT_CFG
     - RW
     - 0
     - [13:0] Alloc-ID, [31] enable
   * - 0x140 + t
     - TCONT_THRESHOLD
     - RW
     - 0x0000FFFF
     - [15:0] threshold in bytes
   * - 0x180 + t
     - TCONT_BYTES
     - RO
     - 0
     - [15:0] queued bytes, [31:16] committed bytes
   * - 0x1C0 + t
     - TCONT_PACKETS
     - RO
     - 0
     - [9:0] packets queued

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 12 62

   * - Bit
     - Name
     - Kind
     - Set while or when
   * - 0
     - init_busy
     - live
     - The free list initialises
   * - 1
     - bist_busy
     - live
     - BIST runs
   * - 2
     - bist_done
     - sticky
     - BIST has finished and its result is in BIST_FAIL
   * - 3
     - bist_refused
     - sticky
     - A bist_start was refused
   * - 4
     - flush_busy
     - live
     - A flush waits or runs
   * - 5
     - flush_done
     - sticky
     - A flush has finished
   * - 6
     - alloc_overflow
     - sticky
     - A request was dropped at a full FIFO
   * - 7
     - dq_idle
     - live
     - No request waits or is in progress, the egress is empty and no flush waits or runs
   * - 8
     - enq_idle
     - live
     - No packet is in flight in the enqueue and the staging queues are empty. An admitted packet is in flight from
       its SOP beat until its append, also while its source pauses

STATUS reads 0x181 (init_busy, dq_idle and enq_idle) when the reset ends, and 0x180 once the free list is ready. A
sticky bit that is set and cleared in the same cycle stays set, so no event is lost.

FREE_COUNT counts the segments in the free list and those that the enqueue holds unused, the same count as the
admission test. It is 512 once init_busy falls after a reset or a BIST. The counts are exact at rest, that is when no
packet has moved on the ingress for 40 cycles and no request waits or is in progress:

* FREE_COUNT is 512 less the segments of the queued packets, where a partly sent packet holds the segments from the
  one that contains its next byte up to its last
* TCONT_BYTES holds t's unsent bytes as queued and 0 as committed
* TCONT_PACKETS counts t's packets that are not completely sent, a partly sent head packet included.

BIST_FAIL bit 2n is the low half of bank n and bit 2n + 1 its high half (n = 0 to 3). Bit 8 is the link memory, bit 9
the free list and bit 10 the descriptor memory. A BIST start clears it.

Commands
========

Flush
-----

A flush_start for a disabled T-CONT t below ``NUM_TCONT`` sets flush_busy. The flush waits until t has no waiting or
unfinished allocation and no admitted packet that is not yet appended or dropped. It then returns every segment of
t's queue to the free list, clears t's queued, committed and packet counts and its head, and sets flush_done. The
duration depends on the queue length and is not fixed. The flush may end while the last beats of t's last burst are
still leaving the port. A flush_start for an enabled T-CONT, for t at or above ``NUM_TCONT``, while flush_busy is set
or while BIST runs, is ignored and sets no bit.

While the flush of t is busy, t behaves as disabled for admission and for matching, even if its enable bit is written
to 1. The written value takes effect when flush_done is set.

BIST
----

A bist_start runs only when every T-CONT is disabled, STATUS shows dq_idle and enq_idle, and neither init_busy nor
bist_busy is set. Otherwise it sets bist_refused and changes nothing else. A BIST runs March C- on all 11 macros,
with bist_busy set for 20,484 cycles, writes BIST_FAIL, then clears every T-CONT's queue state and counts, empties the
enqueue's held segments and initialises the free list again. bist_done is set when BIST ends, and init_busy follows for
the 512 cycles of the initialisation. All queued data is lost. A BIST keeps TCONT_CFG, TCONT_THRESHOLD, DROP_COUNT,
ERROR_COUNT and UNKNOWN_COUNT.

A write with both bist_start and flush_start starts the flush and refuses the BIST. A flush_start while BIST runs is
ignored. The refusal sets bist_refused, also when Flush ignores the flush_start of that write.

While BIST runs and the free list initialises, ``in_ready`` is low and allocation requests are ignored.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Append, dequeue and commit on one T-CONT in one cycle
     - All three apply in that cycle without a stall. The counts become queued + appended - sent and committed +
       commit - sent - returned.
   * - Two requests for one T-CONT back to back
     - The second burst starts where the first one's planning left the head, so data is never sent twice.
   * - Append to a T-CONT whose last packet is being sent
     - The new packet follows in the same or a later burst, in order. Nothing is lost or repeated.
   * - TCONT_CFG write against requests for the same T-CONT or Alloc-ID
     - Requests before the rise of ``reg_req`` use the old value and those after the acknowledge the new one. In
       between, either. A request keeps the T-CONT it matched.
   * - TCONT_CFG or TCONT_THRESHOLD write against packets of that T-CONT
     - An SOP beat that moves before the rise of ``reg_req`` is judged with the old value, and one that moves 3 or
       more cycles after the acknowledge with the new value, provided ``in_ready`` stayed high in between.
       Otherwise, either.
   * - Disable a T-CONT with a backlog
     - New packets are dropped and new requests for its Alloc-ID are unknown. Waiting requests still get their
       bursts, and the data stays queued until a flush or a new enable.
   * - Register read of a count during traffic
     - The value of one cycle between the rise of ``reg_req`` and the acknowledge.
   * - Flush against traffic of t
     - See Commands. Requests for t are unknown while it is disabled and while the flush runs.
   * - bist_start during traffic or after reset
     - Refused unless the conditions under BIST hold. A bist_start in the first cycle after reset finds init_busy set
       and is refused.
   * - FIFO full
     - See FIFO and commit.
   * - STATUS_CLEAR against a new event
     - The bit stays set.
   * - Egress and DBRu of one request
     - Independent. The DBRu normally comes first, and their relative order is free.

Resets
======

``rst_n``
---------

``rst_n`` resets the whole core. Its assertion acts at once through the synchronizer, and its release reaches the core
two cycles later. When ``rst_n`` falls in mid-traffic, every control output drops to 0 within the cycle, a burst in
progress is cut without ``eg_end``, a transfer on the register port is not acknowledged, and pending DBRu words are
lost. Every register, count and queue returns to its reset value, so all T-CONTs are disabled and all data is lost.

Let r be the first cycle at whose end ``rst_n`` is high. The core samples its inputs from cycle r + 2 on, and its
state after reset is:

* the register port serves requests at once, a request that is high when the reset ends counts as a new one, and its
  acknowledge comes at most 4 cycles after cycle r + 2 (or after its own first cycle, whichever is later)
* the free list initialises for 512 cycles, with init_busy set, so ``in_ready`` stays low and allocation requests are
  ignored until init_busy falls
* the ingress then takes beats, and discards them until the first beat with ``in_sop``.

An ingress beat or an allocation request in the first cycle after the reset therefore has no effect, and a register
access in that cycle is served. In test mode the ``rst_n`` pin drives the core reset directly, without the
synchronizer.

``test_rst_n``
--------------

``test_rst_n`` resets only the shift sequencer in the ``test_clk`` domain. It never disturbs traffic, the registers or
the ports above, in mid-traffic or at any other time, and an access in the first cycle after it ends is served as
usual.

Scan
====

In shift (``test_mode`` 1, ``scan_en`` 1) the core registers form 32 chains, chain k from ``scan_in[k]`` to
``scan_out[k]``, each inside one of four clock groups. The sequencer, running on ``test_clk``, gives group g one shift
edge every fourth ``test_clk`` cycle, one cycle after group g - 1, so every chain shifts at 50 MHz and the groups are
5 ns apart.

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Shift clock
   * - 0 to 14
     - 0
     - ``shift_clk0``
   * - 15 to 23
     - 1
     - ``shift_clk1``
   * - 24 to 28
     - 2
     - ``shift_clk2``
   * - 29 to 31
     - 3
     - ``shift_clk3``

The chain lengths depend on the stitching. The scan map handed over with the layout lists every flop of every chain
in shift order, with its group. The macros are idle while ``scan_en`` is high. In capture (``test_mode`` 1,
``scan_en`` 0) all groups run on ``clk`` for two pulses and the timing is the functional timing.
