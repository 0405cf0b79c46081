=================
Yarmouth-UQM plan
=================

Yarmouth-UQM is the upstream queue manager of an XGS-PON ONU. It buffers upstream traffic for 16 T-CONTs and feeds the
upstream framer. Packets arrive from the UNI classifier on a 128-bit stream in the west, are cut into 64-byte segments
in a 32 KB buffer of four banks, and leave in the east as XGEM frames inside the bursts that the framer asks for. On
request it also reports each T-CONT's occupancy as a DBRu word. The block is built flat, as one level, on IHP SG13G2 at
120 MHz, with 11 SRAM macros and about 63,000 cells after synthesis, twice the 31,000 of the first estimate (see Trial
synthesis).

What the block does at its ports, with every rule a checker needs, is specified in *Yarmouth-UQM at its ports*.

Figures in this document name the run that produced them. Figures without a run are estimates.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``uqm``, module ``uqm``, ``signoff/uqm.toml`` with the locked limits ``signoff/uqm.limits.toml``
   * - Clocks
     - ``clk`` (core, 8.333 ns), ``test_clk`` (5.0 ns, pin), ``shift_clk0`` to ``shift_clk3`` (generated, 20 ns)
   * - Modes
     - ``func``, ``shift``, ``capture``
   * - Resets
     - ``rst_n`` (core, active low, asynchronous assert), ``test_rst_n`` (test-clock domain)
   * - Sizing parameter
     - ``NUM_TCONT`` in ``uqm_pkg``, 16 (24 planned, 16 to 32 accepted)
   * - Scan chains
     - 32, ``scan_in[31:0]`` and ``scan_out[31:0]``
   * - Corners
     - slow_1p08V_125C (setup and hold), typ_1p20V_25C (power and drop), fast_1p32V_m40C (hold)

The SRAM macros have no -40 C view. Their fast view is characterised at 1.32 V and -55 C, and we pair it with the
cells' fast_1p32V_m40C corner.

A word is 128 bits, the width of both streams and of one bank. A beat is one 128-bit transfer on a port. Allocation
sizes count 4-byte XGEM words.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 44 28

   * - Unit
     - Group
     - Job
     - Main state
   * - ``uqm_ingress``
     - 2
     - Port registers and 2-entry skid buffer for ``in_*``, framing, byte count, admission at SOP, ``enq_pending``
     - Open-packet state, drop flag
   * - ``uqm_enqueue``
     - 2
     - Takes segments, writes word n of a segment to bank n, writes links and the descriptor, appends the packet
     - Free-segment prefetch (5 entries), the packet's segment list (up to 32)
   * - ``uqm_bank`` (4)
     - 1
     - Two 512x64 macros, write staging queue, dequeue-first arbitration, read capture registers
     - Staging queue of 4 entries of 128 + 9 bits
   * - ``uqm_freelist``
     - 3
     - Free-segment FIFO on its macro, initialisation, free count
     - Pointers, count
   * - ``uqm_qstate``
     - 0
     - Per-T-CONT queue state, three update ports, snapshot port, threshold flags, tail-link writes
     - ``NUM_TCONT`` register banks
   * - ``uqm_dequeue``
     - 0
     - Contains ``uqm_alloc`` (allocation port, match, commit, request FIFO, unspent-commit transfer), ``uqm_walk``
       (list walk, bank, link and descriptor reads, frame and fill planning) and ``uqm_flush``
     - 8-entry request FIFO, the walk's head copy and lead count
   * - ``uqm_xgem``
     - 0
     - XGEM header fields and the 13-bit HEC
     - None
   * - ``uqm_realign``
     - 0
     - 4-byte lane alignment, header insertion, padding, egress registers
     - 8-beat FIFO in front of the egress port
   * - ``uqm_dbru``
     - 0
     - Snapshot, BufOcc, CRC-8, DBRu registers
     - Pipeline only
   * - ``uqm_regs``
     - 3
     - Register port, configuration, status, counters, commands
     - Alloc-ID, enable and threshold per T-CONT, counters
   * - ``uqm_mbist``
     - 3
     - March C- on all 11 macros through their BIST ports
     - Address, pattern, fail flags
   * - ``uqm_scan_ctrl``
     - none
     - Staggered shift sequencer in the ``test_clk`` domain, shift clock gates
     - 2-bit phase counter

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``uqm_sram_1p512x64``, ``uqm_sram_2p512x16``,
``uqm_sram_2p512x32``, ``uqm_clock_gate``, ``uqm_clock_mux``, ``uqm_sync``). There is one module per file. The link
(``u_link``) and descriptor (``u_desc``) wrappers are instantiated in the top. They and the free list are clocked by
group 3, which balances the scan chains (see Scan), although they are placed in the east and west.

Enqueue
-------

A beat is loaded into the port registers at the end of the cycle in which it moves, passes the skid buffer, and is
framed in the next cycle. At SOP the ingress decides admission from the registered ``over_threshold`` flag, the enable
bit and the free count. The enqueue then takes a segment from its prefetch every four beats and sends beat n of the
segment to bank n with the segment number as the address. Inside a packet it writes the link from each segment to the
next, and at the first segment the descriptor (length and port ID). It keeps the packet's segment list, so that a
packet dropped for length returns nothing through the busy ports. Those segments stay with the enqueue, count as free
in the next SOP test and are used first by the next packet.

A packet is appended (``app_valid`` to ``uqm_qstate``) only when every one of its words has been written into its bank
(``wr_retired``) and its own link and descriptor writes are done. Until then neither the dequeue nor the DBRu can see
it, so the dequeue never reads a word that is still in a staging queue. Without a bank conflict the append comes
6 cycles after the packet's last beat moved on the port. The ingress exports ``enq_pending`` per T-CONT for the flush.

The enqueue stalls (``in_ready`` low) when a staging queue is full, when the prefetch has no segment for a beat that
starts one, when both link-queue entries wait, and when the append queue is full at a packet's last beat (see Enqueue
change in Short packets). Every packet starts in bank 0 and its beats rotate through the banks. With packets of four
beats or more, banks 1 to 3 see at most one write every four cycles. Shorter packets write them more often: with
two-beat packets back to back bank 1 takes a write every other cycle, and with three-beat packets banks 1 and 2 take
one every third cycle. Bank 0 takes the first word of every packet and has no such bound. A staged word waits while
the walk reads its bank, and each staging queue holds at most four words (``outstanding``), so a read-heavy bank
stalls the ingress instead of losing a word.

Packets shorter than 64 bytes do not all reach one word a cycle each way. The requirement names no length, so every
such rate below 1000 is listed as a miss. Short packets derives what the architecture allows for each length and
gives the measured rates.

Buffer and memories
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 46

   * - Memory
     - Macro
     - Count
     - Port use
   * - Bank n, low and high half
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - Word n of segment s at address s. One port, shared by the dequeue read (first) and the staged enqueue write
   * - Link
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - [8:0] next segment, [9] end of packet. Port A written (tail links from ``uqm_qstate`` first, then the enqueue's
       own links), port B read by the dequeue walk and the flush
   * - Free list
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - FIFO of free segment numbers. Port A popped by the enqueue, port B pushed by the dequeue. The initialisation
       writes segments 0 to 511 in 512 cycles
   * - Descriptors
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - [15:0] length, [31:16] port ID, at the packet's first segment. Port A written by the enqueue, port B read by the
       dequeue when the head moves to a new packet

A bank serves one access per cycle. A dequeue read always goes ahead. An enqueue write goes to the macro at once when
the bank is free and its staging queue is empty, and otherwise waits in the staging queue, which drains in order in
the free cycles. The bank pulses ``wr_retired`` for each word written.

Every macro DOUT pin drives a capture register, and every macro input is driven from a register through at most one
2:1 select (the dequeue-first select of a bank, and the follow select of the link read address below). A_DLY and
B_DLY are tied to 1 and the byte masks to all ones. Each wrapper clocks its macro through a clock gate that is held
off while ``scan_en`` is high, and the BIST clock pins take the same gated clock. The capture registers run on the
ungated group clock.

Each bank has its own 128-bit read bus to the east, so four read buses leave the bank array, two through each channel.
The first read of a burst takes words w and w + 1 from two banks at once, and when w is even those two banks share a
channel. A per-channel select could pass only one of them in cycle 5, which would break the first-beat bound.

Queue state
-----------

Each T-CONT holds, in flops:

* the head: segment, word, next segment, and the head packet's remaining bytes and XGEM port ID, so that a resumed
  packet needs no descriptor read
* the tail segment and the packet count
* queued bytes and committed bytes, 16 bits each.

Three ports update the counters in the same cycle, for any T-CONTs and also for one T-CONT:

* the append adds the packet length to queued and 1 to the packet count
* the dequeue takes the bytes sent off queued and off committed, and takes off committed the part of a burst's
  unspent commit that the next waiting request of the T-CONT cannot take, in the cycle after the planning ends
* the commit of a new allocation adds its bytes to committed.

Each T-CONT has its own adders, and the dequeue and commit ports select their T-CONT with a registered one-hot vector
(``dq_select``, ``cm_select``), so no decode sits in front of the adders and no update waits for another. A burst
never sends more than its commit, so committed never exceeds queued. The snapshot port reads the registered values,
and a snapshot in cycle c does not contain the updates of cycle c. A commit that is registered but not yet applied is
forwarded into the snapshot, because the request one cycle later must see it. A head that the walk writes back is
passed through to a read of the same T-CONT in that cycle, so the next burst can start at once.

The links between packets follow three rules, which the protocol models check:

* an append to a T-CONT that holds no packet, once this cycle's dequeue update is counted, sets the head and writes no
  link
* an append onto a tail that the walk has already reached must not leave the walk with a stale link. The walk does not
  ask for the link of its T-CONT's tail (``hd_tail``), and the queue state reports an append to the T-CONT that the
  walk reads in the same cycle (``hd_appending``). The walk also sees the appended packet's first segment, length
  and port ID (``app_first_seg``, ``app_length``, ``app_port_id``)
* a segment is freed only when its last byte has been sent, never when it is read, because a cut frame resumes from
  it.

The tail-link write of an append goes to link port A in the cycle after ``app_valid``, and the enqueue leaves port A
free in that cycle. The walk's free queue takes up to three segments a cycle (two from a step or one from the
wrap-up, and one from the head finisher) and passes them to the free list at most one per cycle, never while it
initialises.

Dequeue
-------

``uqm_alloc`` registers the allocation port, matches the Alloc-ID against the enabled T-CONTs (lowest index first)
into a one-hot register, and computes the commit from the same select. Requests with a burst enter the 8-entry FIFO.
An entry stays until its burst's first beat is on the egress port, so the FIFO level counts every request whose burst
has not started. The walk reads ahead of that through its own pointer (``plan_ptr``) and keeps the T-CONT of the job
it plans in a register of its own, because a new request may take the FIFO slot once the burst has started.

The walk plans one job at a time from the T-CONT's head. It owns the head, so the next burst of the same T-CONT starts
where this one left off. It starts the next job in the cycle that ends the wrap-up of the previous one, and when that
job is the next request of the same T-CONT, it takes its share of the unspent commit in that cycle. The wrap-up runs
during the fill steps, and a job of the same T-CONT keeps the chain (see Short packets).

Each cycle the walk plans one step of at most three pieces: the words read in the cycle before with their frame
header, underrun frames, or fill. The realigner merges the pieces into 4-byte lanes and queues whole beats in its
8-beat FIFO, from which the egress registers are loaded. The walk counts the lanes it has planned ahead of the egress
(the lead, at most 20) and reads a new word only while the lead is below that. Inside a packet it reads two words in
one cycle while the lead is at least two words below the limit, which lets it catch up after a link hop or a packet
start.

The link read address of port B comes through a 2:1 select (``link_rd_follow``). When the walk follows a chain, the
address is the next-segment field of the link capture register, that is the entry read two cycles before, instead of
the walk's own address register. A hop therefore takes two cycles, which keeps up with the four words of a segment.
A packet start is taken from the end flag [9] of the link entry, and the descriptor is read only for the length and
port ID of the new packet. A head at a packet end takes a descriptor that arrives in the same cycle. The first read of
a burst takes words w and w + 1 together (w + 1 may lie in the next segment, which the head holds), so a resume at any
4-byte offset still fills its first beat.

The frame and fill rules are given in *Yarmouth-UQM at its ports*, section Bursts. In short:

* data frames come first and carry at most the commit, and a fragment that does not end its packet is a multiple of
  4 bytes, so every resume offset is a multiple of 4
* an 8-byte underrun frame is inserted when the walk has no word ready and the egress would otherwise run dry, and its
  8 bytes are counted against the room before the next frame's length is fixed. A burst's first frame of one lane
  is never preceded by one. In its own step it is followed by an underrun frame when at least 8 bytes of room remain
  behind it and either exactly 8 remain or the walk leads the egress by less than 5 lanes, by the short idle when 4
  bytes remain, and by nothing when it fills the room. A 3-word grant on a resumed 4-byte fragment is such a frame
  of 12 bytes
* the room left after the data is closed by a short idle of 4 bytes or by idle frames, with PLI at most 16,380
* the unspent commit of a burst passes to the next waiting request of the T-CONT.

For lengths of 16k + 1 to 16k + 4 bytes a frame carries fewer bytes than the words read for it. At one read per cycle
the data share of the egress would fall to (16k + 12) / (16k + 16), or 950 per 1,000 for 65 bytes. That is the lower
limit stated at the ports, and the reads of two words in one cycle lift the measured share above it (see
Verification).

The flush engine is part of the dequeue. It starts only when its T-CONT is disabled, has no waiting or unfinished
allocation and no pending admitted packet (``enq_pending``). It then follows the list through link port B and pushes
each segment to the free list.

Latency
-------

Each row loads a register at the end of its cycle, and the request is on the port in cycle 0. The tables hold without
contention, that is with the FIFO empty and no burst in progress. The workload run on commit 9a5b23d measured a first-word
latency of 8 and a DBRu latency of 5, both at their bounds.

.. list-table:: Toward the first egress beat (bound 8)
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Register loaded
   * - 0
     - Request on the port
     - Port registers
   * - 1
     - Alloc-ID compare against ``NUM_TCONT`` IDs, lowest index
     - One-hot T-CONT
   * - 2
     - Head select (``NUM_TCONT`` to 1), bank addresses for words w and w + 1
     - ``bank_rd_addr`` of the two banks
   * - 3
     - Address through the 2:1 select into the macro
     - Macro input latch
   * - 4
     - Macro read (6.3 to 6.9 ns)
     - Capture registers
   * - 5
     - Each bank's word to the east on its own bus, word select, header fields from the head, partial HEC
     - Realign input
   * - 6
     - HEC, lane merge
     - Egress registers
   * - 7
     - ``eg_valid`` on the port
     -

.. list-table:: Toward the DBRu word (bound 5)
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Register loaded
   * - 0
     - Request on the port
     - Port registers
   * - 1
     - Alloc-ID compare
     - One-hot T-CONT
   * - 2
     - Snapshot select, queued - committed, forwarded commit
     - Snapshot
   * - 3
     - BufOcc (round up and divide by 4), CRC-8 over 24 bits
     - DBRu registers
   * - 4
     - ``dbru_valid`` on the port
     -

Cycle 2 holds the deepest logic of the design. In placement run 3 the path from ``u_dequeue.u_alloc.plan_ptr`` to
``u_dequeue.u_walk.bank_rd_addr`` had about 35 levels and met timing only after repair. If the routed design cannot
close it, the job fields read through ``plan_ptr`` must be registered first, and that costs the cycle that the
first-word bound has left.

Short packets
-------------

The throughput target of one word each way per cycle names no packet length, and release 1.0 missed it below 64
bytes. This section derives what the architecture allows for each length, and how the enqueue and the walk were
changed to reach it. The figures are per 1,000 cycles, as the bench counts them: ingress beats accepted, the
share of egress bytes that belong to data frames (headers included), and bank words read by the walk.

Bounds
~~~~~~

A packet of L bytes fills b = ceil(L / 16) beats and s = ceil(L / 64) segments, and it leaves as one frame of
8 + c bytes, where c is L rounded up to a multiple of 4. Four resources bound the rates.

* Bank ports. Word n of a segment is in bank n, and a bank serves one access per cycle, the read first. Every packet
  starts in bank 0.
* Link write port. It takes one write per cycle. A packet needs s - 1 inner links and the tail link of its append,
  so s writes, once the enqueue writes no entry for the last segment. The free-list pop, the descriptor write and the
  append each have a port of their own.
* Link hop. The walk finds a segment only from the link entry of the one before it. The entry arrives in the link
  capture register, and the follow select takes it to the read address, which the macro latches one cycle later. A
  hop therefore takes two cycles, and the walk reaches a new segment at most every other cycle.
* Egress port, 16 bytes per cycle.

The bounds below assume one backlogged T-CONT, one frame and so one 8-byte header per packet, no underrun frames and
a chain that is kept at every burst boundary, so that no hop is lost between bursts. They leave out the fill at the
end of each burst and the second header of a packet cut at a burst end, which adds 8 bytes per grant (under 1% with
the bench's grants of 256 words).

**Ingress alone** needs at most one access per cycle of each resource, so it reaches 1000 for every length. One-beat
packets at one per cycle take exactly one link write per cycle, their tail links, because the enqueue writes no entry
for a packet's last segment.

**Egress alone** sends f frames per cycle, f = min(16 / (8 + c), 1 / (2 s)). The data share is f (8 + c) / 16 and
the reads are f b. For one-segment packets the hop is the tighter limit up to 24 bytes.

**Both directions** load each bank with the writes of the ingress and the reads of the egress. With the ingress at
one beat per cycle, a one-segment packet of b beats gives banks 0 to b - 1 each 1 / b writes and f reads per cycle.
One-beat packets would need 1.5 accesses per cycle in bank 0, so writes and reads there share 1000, and with the reads
at their hop bound of 500 the ingress gets 500. From 17 bytes the sum fits in one access per cycle.

Sustained over a long window, the egress can carry no more than arrives. Where a frame is shorter than the ingress
footprint of its packet (8 + c < 16 b), the share both ways is therefore (8 + c) / (16 b) and the reads are 1000,
below the egress bound. The table gives the sustained figures both ways.

.. list-table:: Bounds per 1,000 cycles by length, a beat offered every cycle, sustained
   :header-rows: 1

   * - Length (bytes)
     - Frames alone
     - Share alone
     - Reads alone
     - Ingress both ways
     - Share both ways
     - Reads both ways
     - Busiest bank, both ways
   * - 1 to 4
     - 500
     - 375
     - 500
     - 500
     - 375
     - 500
     - 1.0
   * - 5 to 8
     - 500
     - 500
     - 500
     - 500
     - 500
     - 500
     - 1.0
   * - 9 to 12
     - 500
     - 625
     - 500
     - 500
     - 625
     - 500
     - 1.0
   * - 13 to 16
     - 500
     - 750
     - 500
     - 500
     - 750
     - 500
     - 1.0
   * - 17 to 20
     - 500
     - 875
     - 1000
     - 1000
     - 875
     - 1000
     - 1.0
   * - 21 to 24
     - 500
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1.0
   * - 25 to 28
     - 444
     - 1000
     - 889
     - 1000
     - 1000
     - 889
     - 0.94
   * - 29 to 32
     - 400
     - 1000
     - 800
     - 1000
     - 1000
     - 800
     - 0.90
   * - 33 to 36
     - 364
     - 1000
     - 1091
     - 1000
     - 917
     - 1000
     - 0.67
   * - 37 to 40
     - 333
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 0.67
   * - 41 to 48
     - 308 to 286
     - 1000
     - 923 to 857
     - 1000
     - 1000
     - 923 to 857
     - 0.64 to 0.62
   * - 49 to 52
     - 267
     - 1000
     - 1067
     - 1000
     - 938
     - 1000
     - 0.50
   * - 53 to 56
     - 250
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 0.50
   * - 57 to 64
     - 235 to 222
     - 1000
     - 941 to 889
     - 1000
     - 1000
     - 941 to 889
     - 0.49 to 0.47
   * - 65
     - 211
     - 1000
     - 1053
     - 1000
     - 950
     - 1000
     - 0.80 (bank 0)

Every length within a row has the same c, except in the rows 41 to 48 and 57 to 64, which give the figures at both
ends. From 25 bytes the egress port is the limit. The busiest bank is bank 0 for one-beat packets and for 65 bytes,
and banks 0 to b - 1 equally otherwise. Lengths of 17 to 24 bytes load banks 0 and 1 fully when both directions run
at their bounds, and lengths of 17 to 20 bytes reach only 875 at the egress, because the hop holds them to one frame
per two cycles.

The bench measures both ways over a window of 1,000 cycles (2,000 for 65 bytes) that opens 200 cycles after the
grants and the ingress start, behind a backlog of 200 packets (150 for 65 bytes). While the backlog lasts the egress
can run at its own bound, so the window can show up to the egress-alone figures. For 65 bytes the bench measured
1054 reads both ways, against 1000 sustained. The egress alone is measured over 320 cycles of back-to-back grants on
a backlog.

The bench's lengths fall in this table as follows.

.. list-table:: Bounds of the bench's lengths per 1,000 cycles, one T-CONT, grants back to back, sustained
   :header-rows: 1

   * - Length
     - Beats, segments
     - Frame bytes
     - Ingress alone
     - Egress alone (frames, share, reads)
     - Both (ingress, share, reads)
     - Busiest bank, both
   * - 16 bytes
     - 1, 1
     - 24
     - 1000
     - 500, 750, 500
     - 500, 750, 500
     - bank 0, 1.0
   * - 20 bytes
     - 2, 1
     - 28
     - 1000
     - 500, 875, 1000
     - 1000, 875, 1000
     - banks 0 and 1, 1.0
   * - 24 bytes
     - 2, 1
     - 32
     - 1000
     - 500, 1000, 1000
     - 1000, 1000, 1000
     - banks 0 and 1, 1.0
   * - 28 bytes
     - 2, 1
     - 36
     - 1000
     - 444, 1000, 889
     - 1000, 1000, 889
     - banks 0 and 1, 0.94
   * - 32 bytes
     - 2, 1
     - 40
     - 1000
     - 400, 1000, 800
     - 1000, 1000, 800
     - banks 0 and 1, 0.90
   * - 48 bytes
     - 3, 1
     - 56
     - 1000
     - 286, 1000, 857
     - 1000, 1000, 857
     - banks 0 to 2, 0.62
   * - 64 bytes
     - 4, 1
     - 72
     - 1000
     - 222, 1000, 889
     - 1000, 1000, 889
     - banks 0 to 3, 0.47
   * - 65 bytes
     - 5, 2
     - 76
     - 1000
     - 211, 1000, 1053
     - 1000, 950, 1000
     - bank 0, 0.80

The measured shares lie a little below these, because of the fill. Where a bound is below 1000 the design aims at
it, and the gap to the requirement is a listed miss with this derivation as its cause: one-beat packets
(1 to 16 bytes) both ways, and the egress share of packets up to 20 bytes. A sustained share below 1000 at 33 to 36,
49 to 52 and 65 bytes is no miss, because the reads there are one word per cycle and the egress carries every byte
that arrives.

Lengths of 17 to 24 bytes are listed as a miss both ways as well. Banks 0 and 1 carry exactly one access per cycle
at the bounds' rates, and every burst reads one word again that the burst before had read ahead, usually the first
word of a packet, which lies in bank 0 (see Results). That costs one bank-0 cycle per burst, about 16 per 1,000 cycles with the bench's 256-word grants, so 1000 both ways
cannot be reached. The measured figures are in Results.

A 5-byte packet leaves as one 16-byte frame. A 20-word grant (80 bytes, 5 beats) at one frame per two cycles carries
2 or 3 frames, that is 10 or 15 payload bytes and 12.5 on average. With ten such packets queued, the first request
commits all 50 bytes, because its limit is 4 S - 8 = 72 bytes, and the requests behind it in the FIFO commit nothing.
The unspent bytes of each burst pass to the next waiting request of the T-CONT. The first burst starts from an idle
walk and carries one frame (see Results), and the bursts behind it carry 2 or 3, so back-to-back grants carry the
50 bytes in five bursts. The bench measured 1, 2, 3, 2 and 2 frames. Unspent bytes that find no waiting request go
back to the queue state and are committed again by the next request.

Enqueue change
~~~~~~~~~~~~~~

* The enqueue writes no link entry for a packet's last segment. The tail link of the next append of that T-CONT
  writes the entry, with the end flag set, before the walk may read it, because the walk never asks for the link of
  its T-CONT's tail (see Queue state). The flush stops at the tail as well. The link queue keeps two entries and
  takes at most one inner link per beat.
* The append queue has three entries, shifted like the staging queues. A one-beat packet stays in it for three
  cycles (its word is staged, written and then reported by ``wr_retired``), so three entries let one packet in every
  cycle. The full test (``append_ok``) lets a packet in when the oldest entry leaves in the same cycle.
* The segment prefetch holds five segments (``PREFETCH``). Four covered the pop latency of four cycles but not the
  cycle in which ``reserved`` is updated, so it gave four segments in five cycles.

No port changes. The enqueue refuses a beat, which stops the ingress and then lowers ``in_ready``, in four cases:

* the staging queue of the beat's bank is full
* the beat starts a segment and the prefetch holds none
* the beat takes an inner link while both link-queue entries still wait for the write port
* the beat ends a packet while all three append entries are taken and none leaves in that cycle.

Between packets of one beat there is no stall.

**Flush against the last append.** The flush reads no link that the last append may still be writing. Take T-CONT 1
with one packet in segment 7, packet Q in segment 9 admitted, the T-CONT disabled and a flush asked for. Q's
``app_valid`` is high in cycle c. The queue state drives the tail-link write of segment 7 from registers in c + 1,
and the macro latches it at the end of c + 1. ``enq_pending`` holds Q's append as late as c + 1, because it is
registered from ``app_valid``. The flush therefore leaves its wait state in c + 2 at the earliest, frees segment 7 in
c + 3 and asks for its link in c + 4, and the dequeue registers that address, which the macro latches at the end of
c + 5. The read comes four cycles after the write. A head cut into its last segment follows the same timing.

**Admission of packets in consecutive cycles.** One-beat packets can reach the SOP test in every cycle. The test
compares the free count plus ``enq_spare`` with 32, less one for a segment-starting beat in the ingress output
register. The enqueue takes that beat's segment in the cycle in which it accepts the beat, and ``reserved`` (or the
spare count of the segment list) drops at the clock edge that ends that cycle, the same edge at which the beat leaves
the output register. A pop that refills the prefetch lowers the free count and raises ``reserved`` at one edge as
well. Every test therefore counts each taken segment exactly once. Take a free count plus ``enq_spare`` of 33 and
one-beat packets A and B tested at t and t + 1, then a 2,048-byte packet C at t + 2.

* At t, A is admitted against 33.
* At t + 1, A is in the output register and B is admitted against 33 - 1 = 32. A is accepted in this cycle, or B
  could not move to the output register at its end.
* At t + 2, ``reserved`` has dropped for A and B is in the output register, so C is tested against 32 - 1 = 31 and
  refused.

The threshold flag lags further. A one-beat packet admitted in cycle a is appended in a + 5 at the earliest and seen
by the flag in a + 7. While it waits for its word, at most two packets stand behind it in the append queue and one in
the output register, and once it leaves, three more SOP tests pass before the flag changes. A T-CONT can therefore
pass its threshold by the packet that crosses it and up to six more packets. Only the SOP beat is tested, so the
last of them can have any length, while a longer packet earlier in the row holds the later SOP beats back until the
flag has changed. Five one-beat packets and a 2,048-byte sixth are all admitted on the stale flag, up to 2,128 bytes
over the crossing packet. The checker rule at the ports holds, because the five short packets count in its recent
payload P.

**Flops.** Every register is kept by synthesis, so the scan groups grow by the bits that the RTL adds. The enqueue
gains 74 flops (one prefetch entry of 10 bits and one append entry of 66 bits, less 2 bits of link data) and the walk
gains 2 (``opened`` and ``chain_live``). Synthesis of the whole block with the project's script confirms this: 9,819
registers against 9,743 for release 1.0, of which 4 (reset synchronizer and sequencer) belong to no group. The
release 1.0 counts below are those of its stitching map, which differ from the synthesis of 07:50 in the Scan section
by two flops in group 0. The scan check keeps every chain within 5% of the mean length.

.. list-table:: Scan groups with the short-packet change, 32 chains
   :header-rows: 1

   * - Group
     - Flops, release 1.0
     - Flops, with the change
     - Chains
     - Chain lengths
     - From the mean
   * - 0 (walk)
     - 4,609
     - 4,611
     - 15
     - 307 to 308
     - +0.1% to +0.4%
   * - 1
     - 2,740
     - 2,740
     - 9
     - 304 to 305
     - -0.9% to -0.6%
   * - 2 (ingress and enqueue)
     - 1,486
     - 1,560
     - 5
     - 312
     - +1.7%
   * - 3
     - 904
     - 904
     - 3
     - 301 to 302
     - -1.9% to -1.5%
   * - All
     - 9,739 (mean 304.3)
     - 9,815 (mean 306.7)
     - 32
     -
     -

Group 2 now passes +5% at about 60 more flops, because x flops added there lengthen its chains by x / 5 and the
mean by only x / 32. A four-entry append queue with a six-segment prefetch (150 flops against release 1.0) would exceed
that, and the pop term in ``append_ok`` gives three entries the same rates.

Walk change
~~~~~~~~~~~

* **Chain kept across bursts.** When the next job is of the same T-CONT and the start leaves the reader in the
  segment where the old reader stands (``reader_seg``), the start keeps the chain with its descriptors and the link
  and descriptor reads in flight (the generation bit does not change). It asks for no link of its own and follows
  the chain in that cycle. The first bank read is still made from the head. In release 1.0 every start cleared the
  chain and read the link of the head again, which lost about four cycles per burst: 468 reads against 500 for
  16-byte packets with 256-word grants.
* **Chain kept behind a finished packet.** When the old reader has read all of its packet and the head is word 0
  of chain entry 0, which starts the next packet, the start also keeps the chain (``start_pop``). It reads the
  head's words as usual and pops entry 0, so the link and descriptor reads behind that entry go on. This is the
  usual case of one-segment packets, where the reader never stands in the head's segment at a start. In the first
  version such a start read the head's link again, and the next packet's descriptor came after the burst's last
  step, so a 20-word grant on 5-byte packets carried one frame. The test needs no ``chain_live``, because entry 0
  has not been read by the walk and is the head.
* **Validity of a kept chain.** A matching segment number alone does not prove that the chain still belongs to the
  list. Take T-CONT 1 whose last packet P sits in segment 40. A burst sends P and segment 40 is freed, but the head
  and ``reader_seg`` still say 40. A zero-commit burst of T-CONT 1 follows, and during it packet Q is written into
  segment 40 and appended to the empty T-CONT, so the head is (40, word 0) again. A burst that keeps the chain now
  would send Q with P's length and port ID, or never ask for the link of 40. A flag (``chain_live``) therefore allows
  the keep. A start that reads the list sets it, and so does every word read, because a segment with a word just
  read is still unsent. It drops at every start without reads (an empty T-CONT or an unknown job) and when the walk
  frees ``reader_seg``. A start of another T-CONT rebuilds the chain from its own head. A T-CONT can become empty only
  after the walk has freed its tail, which is then ``reader_seg``, or by a flush, which waits until the walk is no
  longer busy with that T-CONT, so an append to an empty T-CONT always finds the flag low or a new start ahead of it.
  In the case above the flag drops when segment 40 is freed and again at the zero-commit start, and Q's burst reads
  the link of 40 from the head.
* **No kept chain across a flush or BIST.** A start keeps the chain only while the walk is busy with the same T-CONT,
  that is over the wrap-up or in the last fill step of a job of that T-CONT. The flush leaves its wait state only
  when the walk is not busy with the flushed T-CONT (``walk_busy``, ``walk_tcont``) and the finisher does not hold
  it, so the walk is then idle, and its next start rebuilds the chain from the head, or busy with another T-CONT.
  Take T-CONT 1 with P (48 bytes, segment 40) and one-segment packets in 41 to 72, and an 8-word grant that cuts P
  after 24 bytes (``reader_seg`` 40, ``chain_live`` high). A flush of T-CONT 1 frees 40, 41 and the rest, and 40,
  41 and 42 come back for Q of T-CONT 1, a packet of T-CONT 2 and R of T-CONT 1. The next request of T-CONT 1
  starts from an idle walk or behind a job of T-CONT 2, reads the link of 40 from the head and finds 42. BIST starts
  only with the datapath idle (``dq_idle`` covers the walk and the finisher), and the allocation port takes no
  request while BIST runs or the free list initialises, so the first start after BIST also comes from an idle walk.
  ``chain_live`` therefore needs no clear from either.
* **Reader on a skipped tail.** The walk never asks for the link of its T-CONT's tail, so a kept chain can be empty
  with the reader on a segment whose link it skipped. The walk asks for the link of the chain front (``front_seg``,
  the reader's segment when the chain is empty) in every planning cycle and in the keep cycle in which no chain read
  is pending and ``front_seg`` differs from ``hd_tail``. ``hd_tail`` is the queue state's register, which takes the
  new tail at the edge that ends the ``app_valid`` cycle c, and the tail-link write follows in c + 1. The skipped
  link is asked for in c + 1 at the earliest, never in the ``app_valid`` cycle, and the macro reads it at the end of
  c + 2, one cycle after the write. Take T-CONT 1 with only P (48 bytes, segment 40, the tail), cut after 24 bytes
  by an 8-word grant, then Q appended in segment 41 while a 32-word grant starts over the first one's wrap-up and
  keeps the chain. Its steps ask for the link of 40 once ``hd_tail`` shows 41, and the reader takes Q from the
  result. A start from an idle walk reads the link of the head, as in release 1.0.
* **Descriptors for every chain entry.** A link result that enters the chain during the fill or the wrap-up, when
  the chain is not wanted, now gets its descriptor read too, because a kept chain must not hold a packet start
  without one. Without it the first prototype waited for ever in the wrap-up of the burst_gap run.
* **Wrap-up during the fill.** The late burst starts have their cause in the walk. The wrap-up (unspent commit, head
  write-back, deferred free) took a cycle of its own (mode ``WRAP``) after the last step of a burst, and the next
  job started in that cycle at the earliest, so one cycle between two bursts planned no lanes. With long packets the
  walk runs up to 20 lanes ahead of the egress and hides that cycle. With packets of 1 to 4 and 17 to 24 bytes the
  walk is held by its reads, its lead at the end of a burst is under one beat, and the egress ran dry for a cycle.
  Fill steps move neither the head nor the commit, so the wrap-up now runs during the fill.
* **Underrun frames that open a burst.** A burst that ends on a data word still wraps up in a cycle of its own.
  When a job of 29 words or more (the shortest burst under the gap rule) starts in that cycle and the lead is under
  one beat, the start cycle plans one or two underrun frames of the new burst (``open_step``), so the egress gets
  its beat. Such a start always follows another burst, so the rule that an uncontended burst opens with data is not
  touched. It costs 8 or 16 bytes of the new burst. The first version of the change took jobs of 32 words or
  more, and 29-word grants behind a burst that ended on data started one cycle late.
* **Old head released when it is found.** While the old head waits for the chain at a packet end (``wrap_chain``), the
  head port keeps the old T-CONT, because the chain requests compare with its tail, and a job of another T-CONT cannot
  start. The first version kept that wait until the next packet was known through ``head_next_packet_ok``, which only
  the tag sets. A head found in the same cycle, from the tag (``head_capture``), from the chain front with its
  descriptor (``chain_head_ready``) or from the append registers (``append_next``), and a head already written back
  now end the wait, and the chain is no longer wanted from then on. With packets of 65 to 70 bytes and most lengths up
  to 16 bytes, and grants that change T-CONT, the next job waited one or two cycles for it, and the walk went idle
  before it started.

The wrap-up and the next start fall in these cycles.

* A burst without fill ends with a data step that sets ``step_last``. The wrap-up takes the next cycle (mode
  ``WRAP``), and the next job starts in that cycle when the wrap-up completes in it (``wrap_done``).
* In a burst with fill, each wrap-up action (``job_done``, the head write-back and the deferred free) is made in the
  first fill step in which its condition holds, usually the first fill step. The last fill step is the one that
  plans exactly the room that is left (``fill_last``, from registers). The next job starts in it when the wrap-up
  is complete by then. It waits for the following cycle (mode ``WRAP``) when that step leaves two full beats and a
  partial one, because the realigner writes the partial beat in the next cycle and needs it free of pieces.
* An action that is still held keeps the walk in ``WRAP`` until it completes, and the next job starts in the cycle
  that completes it. A head that still lacks its next segment reads that link itself in the wrap-up (``head_read``)
  unless a chain read of it is in flight. It is written back in the cycle the link returns (``head_link_now``), or one
  cycle later for a head at word 0 of the next segment. A head set without its next segment in the cycle its link
  returns, or in the cycle after, misses that result. The walk keeps the last two link results, so such a head takes
  its next segment from them in the following cycle (``head_link_last``) and reads no link. When the next job is of
  another T-CONT, or none waits and no kept result matches the head, the head finisher takes the head over with that
  read unless it is still busy, and the next job starts at once.
* A head at a packet end is never handed over. A packet appended in a planning step in which the packet before it
  is the only one left to plan is kept until the head takes it or the next job starts (``append_take``). One
  appended with two packets left waits in a copy of the append fields (``append_in_*``) and is kept from the cycle
  after a step that ends a packet (``append_late``). It must wait because the count that ``append_take`` tests still
  includes a packet that the step of the same cycle ends. The head then takes the kept packet's first segment,
  length and port ID in the cycle after the step that ends the packet before it (``append_head``), and the wrap-up
  writes it back from the append registers in that cycle, so the next job can start in it. Otherwise the wrap-up
  waits for the next packet's link and descriptor (``chain_head_ready``), and a job of another T-CONT waits with it
  (``wrap_chain``). With short bursts this wait shows at the egress.
* The keep test is made in the start cycle, whichever it is, and needs ``chain_live``, the same T-CONT, reads in the
  new job and the head in the reader's segment.

The walk gains two flops, ``opened`` (which keeps the first real step from marking the burst start again) and
``chain_live``. The other changes alter the next-state logic of existing registers: the chain, the generation tags,
the mode and wrap-up flags, and the step registers toward the realigner.

Latency and ports
~~~~~~~~~~~~~~~~~

A job that starts without contention starts from an idle walk, as in release 1.0, so the first-word table above
holds (8 cycles). The DBRu path is not touched (5 cycles). No port changes, so the port budgets stand.

Every macro input keeps its source. The bank read addresses come from ``bank_rd_addr`` through the dequeue-first
select, and the link and descriptor read addresses from their address registers or the link capture register through
the follow select. These paths are new in cycle 2.

* ``start_keep`` compares the head segment (through the queue state's head select) with ``reader_seg`` and steers
  the chain registers, the link request (``link_rd_valid`` and ``link_rd_addr`` in the dequeue) and the follow
  request. That is as deep as the compare of the head's next segment with its tail that the start request already
  made. ``chain_live`` adds one register input to it. It does not reach ``bank_rd_addr``, whose chain input
  (``chain_result``) stays a function of registers.
* ``fill_start`` is a function of registers (mode, room, fill zeros, lead) and adds one term to the start condition.
* ``open_step`` feeds the step registers (``rl_*``) from ``start``, which already fed the job registers.
* ``start_pop`` compares the head segment with ``chain_seg[0]``, as deep as the compare with ``reader_seg``, and
  adds a term to ``chain_pop``, so it reaches the chain registers and the link request in the same way.
* ``wrap_chain`` selects the head port's T-CONT and so reaches the queue state's head select and the start. It
  now also takes ``head_written``, the tag's parity against ``head_parity`` and ``chain_head_ready``, whose deepest
  term is the compare of ``desc_seg[2]`` with ``chain_seg[0]``. The head write-back already reached the same head
  select through ``hw_valid``, from the same compare.
* ``start`` masks the head finisher's link read and the wrap-up's own (``finish_read``, ``head_read``), which select
  the link read address beside ``request_seg``, so that a start's first chain read goes in the start cycle.
  ``head_link_now`` adds a term from registers to ``head_ready`` and a select to the head's written next segment.
* ``append_take`` and ``append_near`` test ``hd_packets``, from the queue state's head select and less the
  dequeue's decrement, for a count of one and of two. Each drives one flop (``append_fresh``, ``append_waiting``),
  and ``append_take`` also drives ``append_next``. The 37 flops of the copy (``append_in_*``) load from the append
  fields unless a packet waits in them. The 37 flops of the kept append (``append_seg``, ``append_remain``,
  ``append_port_id``) load from the copy on ``append_fresh`` or ``append_late``, both functions of registers, and
  these also set ``append_kept``. ``append_next`` takes ``head_set`` and ``head_kind_next`` from the step, as
  ``head_kind`` already does. ``append_head`` is a function of registers and adds one load select to the head
  registers, below the step's ``head_set``, with a select on ``append_fresh`` in its data.
* ``append_next`` adds one register input to ``wrap_chain`` and ``head_ready``, and one select from a register to the
  chain front's leg of the head write-back (``hw_seg``, ``hw_next``, ``hw_remain``, ``hw_port_id``), and so to the
  queue state's same-cycle pass-through. The descriptor read data keeps its single select.
* ``link_last_next`` registers ``link_rd_data`` from the link capture register. ``head_link_last`` compares the kept
  segments with ``head_seg`` from registers and adds a term to ``head_read`` and to ``finish_handover`` and a select
  to ``head_next``.
* In the enqueue, ``append_ok`` now takes ``append_pop``, a few gates on registers (the head entry's counts and
  ``wr_retired``), into the beat's ready.

``chain_live`` is loaded from ``start``, ``read_word`` and four compares of ``reader_seg`` with segment registers
(``tag_seg``, the second word's segment, ``head_seg`` and ``finish_seg``), each gated by its free decision. The
compares are made before the free decisions, because those come late in the step, and none of these paths reaches a
macro pin.

Synthesis of the short-packet change with the project's script at the slow corner gave 64,787 cells and 9,819
registers (release 1.0: 63,717 and 9,743). Its estimate of the layout met the clock with 0.001 ns to spare (release
1.0: 0.007 ns, first version of the change: 0.056 ns). The latest path runs from ``first_step`` to ``chain_start[0]``
in the walk, through the read decision and the chain pop. Release 1.0 had ``plan_ptr`` to ``link_rd_addr``. Builds
that differ only in small terms of the walk moved this estimate by up to 0.12 ns. These paths are timed in the layout
of this RTL, which is built by the same flow as release 1.0's.

Results
~~~~~~~

The bench's run short65 on commit 3b32a6a gave these figures per 1,000 cycles, with release 1.0's in parentheses:

.. list-table::
   :header-rows: 1

   * - Length
     - Ingress alone
     - Ingress with grants
     - Egress data beats
     - Data share
     - Reads
     - Bound (ingress both ways, share)
   * - 16 bytes, release 1.0
     - 500
     - 484
     - 937
     - 702
     - 468
     -
   * - 16 bytes
     - 1000
     - 485
     - 985
     - 750
     - 500
     - 500, 750
   * - 32 bytes
     - 1000 (1.0: 1000)
     - 1000 (999)
     - 1000 (1000)
     - 1000 (1000)
     - 796 (796)
     - 1000, 1000
   * - 48 bytes
     - 1000 (1000)
     - 1000 (1000)
     - 1000 (1000)
     - 992 (992)
     - 861 (861)
     - 1000, 1000
   * - 64 bytes
     - 1000 (1000)
     - 1000 (1000)
     - 1000 (1000)
     - 1000 (994)
     - 892 (889)
     - 1000, 1000
   * - 65 bytes
     - 1000 (1000)
     - 1000 (1000)
     - 1000 (1000)
     - 999 (997)
     - 1054 (1047)
     - 1000, 1000

The workload figures did not change (enqueue and dequeue 1000, first word 8 cycles, DBRu 5 cycles, resumed first
word 8 cycles). One-beat packets now reach the egress bound. Their ingress with grants stays at 485 against the bound
of 500. With a probe on bank 0 (a diagnostic build, outside the bench), bank 0 is busy in every cycle of the window
with 516 reads and 484 writes, while the bench counts 500 words read. The 16 extra reads are one per burst (a grant of
256 words lasts 64 cycles). At the end of a burst the reader has already read the next packet's word, which the burst
has no room for, and the next burst's first read takes that word again from the head. Keeping the word across the
burst boundary would need a 128-bit register and another source for the realigner, so the case is a listed miss.

The egress carries bytes of a data frame in 985 of 1,000 beats with 16-byte packets. The other 15 are the last beat
of each burst (15 bursts in the window). The first step of a burst plans its first frame with the lead at 0, so the
next step adds two underrun frames instead of one, which shifts the pattern of one 24-byte frame and one underrun
frame per two cycles by 8 bytes. The burst then ends with 16 bytes of room, which no 24-byte frame fits, and they
leave as two underrun frames. No burst in that window opened with underrun frames.

Run short65 also measures 20, 24 and 28 bytes, per 1,000 cycles (egress alone over 320 cycles, both ways over the
window given in Bounds):

.. list-table::
   :header-rows: 1

   * - Length
     - Share alone
     - Reads alone
     - Ingress both ways
     - Share both ways
     - Reads both ways
     - Bound (share, reads)
   * - 20 bytes
     - 696
     - 796
     - 1000
     - 696
     - 799
     - 875, 1000
   * - 24 bytes
     - 978
     - 975
     - 1000
     - 976
     - 970
     - 1000, 1000
   * - 28 bytes
     - 998
     - 893
     - 1000
     - 999
     - 892
     - 1000, 889

At 20 bytes the walk reads 0.4 packets per cycle against the hop bound of 0.5, which fits two data frames and three
underrun frames in every five cycles (share 700). A 28-byte frame leaves 4 bytes of each two-cycle egress slot
empty, and an underrun frame needs 8, so the bound needs one underrun frame per two data frames. The walk plans
underrun frames from the lead alone and inserts more. This was not traced cycle by cycle and is a listed miss. At
24 bytes the shortfall is about one word per burst, as with 16 bytes. The ingress holds 1000 in both cases, because
the egress falls short first.

The burst_gap run sweeps lengths of 1 to 70 bytes with grants of 29, 32, 33, 34 and 64 words in turn, on T-CONT 0
alone and on T-CONTs 0 and 1 alternating, and fails on any late start under the back-to-back rule. It passes. The
unspent commit of the burst before is returned in the cycle after ``job_done``, in which the walk sends no counter
update, so no wrap-up waits for the return and the burst-gap run has no late burst. The unspent_return run checks
that a DBRu or commit of a request in the cycle after a burst's last beat finds that burst's unspent commit returned.

Forty back-to-back 20-word grants on 5-byte packets (run short65) carry 98 data frames and 204 underrun frames
(release 1.0 and the first version: 40 and 320). The hop bound of one frame per two cycles allows about 100. Each
burst starts in the cycle after the last step of the one before, keeps the chain and plans its first frame in the
step after the start, and it carries 2 or 3 frames as the two-cycle hop falls against its five steps.

The isolated 20-word grants still carry one frame each (20 frames and 160 underrun frames in 20 grants), which is
listed as a miss. Such a burst starts from an idle walk in cycle s. The head was written back by the burst before
while the chain held only the head's segment, so its next segment is not known. The start asks for the link of the
head's segment, which returns in s + 3, and the descriptor read that follows it returns in s + 5. The five beats of
the burst must all be planned by s + 5, and a word read in s + 5 is planned in s + 6, so the second packet
misses the burst. The walk plans the first frame in s + 1 and fills the rest with underrun frames, three at a time
while the lead is 0. A head written back with its next segment would let the start ask for that segment's
descriptor at once (back in s + 3), so two frames is the bound of an isolated grant, and three would need a second
descriptor by s + 4.

DBRu
----

The DBRu path is a fixed pipeline beside the dequeue. It reads the snapshot port, subtracts committed from queued,
rounds up to 4-byte units and appends the CRC-8. Because every request passes it in exactly four stages, the DBRu
words leave in request order and meet their bound under any load.

Commands and BIST
-----------------

The register port sets each T-CONT's Alloc-ID, enable bit and threshold, and reads the counters. A disabled T-CONT
never matches an allocation, and a request keeps the T-CONT that it matched on arrival.

BIST starts only with every T-CONT disabled and the datapath idle, and is refused with a status bit otherwise. It runs
March C- through the BIST ports in four passes of 5,120 operations, bank n in pass n with both halves together, and the
three two-port macros alongside pass 0. At the end ``uqm_mbist`` pulses ``bist_end``. The queue state clears, the
enqueue empties its prefetch and held segments, and the free list initialises again for 512 cycles. While BIST runs and
during that initialisation ``in_ready`` is low and allocation requests are ignored. The per-macro result is read over
the register port.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Source
   * - ``clk``
     - 8.333 ns
     - 0.05, 0.25 ns
     - Pin
   * - ``test_clk``
     - 5.0 ns
     - 0.05, 0.15 ns
     - Pin, asynchronous to ``clk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 20 ns
     - 0.05, 0.6 ns
     - Outputs of the four shift clock gates, group g on ``test_clk`` edges 4k + g

Every core register is clocked from one of four group clocks. Each group clock comes from a clock mux
(``u_clock_mux0`` to ``u_clock_mux3``) that selects ``clk`` in ``func`` and ``capture``, and that group's shift clock
in ``shift``, with ``test_mode & scan_en`` as the select. In ``shift`` the sequencer enables ``test_clk`` through one of
four clock gates in turn (``u_scan_ctrl.u_shift_gate0`` to ``u_shift_gate3``), so each group shifts at 50 MHz, 5 ns
after the group before it. The tester changes ``scan_en`` only while both clocks are quiet. The macro clock gates are
``sg13g2_slgcp_1`` cells, held off while ``scan_en`` is high. No data path crosses between the ``test_clk`` domain and the
core. The only ``test_clk`` flops are the sequencer's phase counter, which feeds only the shift clock gates.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Mode
     - Clocks
     - Case analysis
     - Timed
   * - ``func``
     - ``clk``, ``test_clk``
     - ``test_mode`` 0, ``scan_en`` 0
     - All functional paths and ports
   * - ``shift``
     - ``clk``, ``test_clk``, ``shift_clk0..3``
     - ``test_mode`` 1, ``scan_en`` 1
     - Chain hops, scan ports, the sequencer, paths between groups
   * - ``capture``
     - ``clk``, ``test_clk``
     - ``test_mode`` 1, ``scan_en`` 0
     - As ``func``, with the reset bypass

Skew stays within 0.6 ns in the core clock and within each shift group. The macro clocks may arrive up to 0.2 ns
ahead of the register clocks, inside that budget, which helps the read path.

``rst_n`` passes a two-stage synchronizer (``u_reset_sync``) and reaches every core register as an asynchronous
reset. Its assertion acts at once and its release two cycles later. In test mode a kit mux (``u_reset_mux``) lets the
pin drive the reset directly. That one net reaches about 10,000 flops and needs its own buffer tree. In placement
run 3 its recovery check into the free list at the north-west corner was the worst setup endpoint (+0.47 ns, 7.27 ns
through the reset buffers). ``test_rst_n`` resets only the sequencer and never disturbs traffic. Both pins get a bound
in the modes where they reach registers. After ``rst_n`` rises the free list initialises in 512 cycles, the ingress
discards beats until an SOP, and a reset in mid-burst cuts the burst.

Scan
====

Every core flip-flop is a scan flop except the reset synchronizer and the sequencer. There are 32 chains, chain k from
``scan_in[k]`` to ``scan_out[k]``. A chain stays inside one group, and every chain is within 5% of the mean length.
Chains are stitched by location after global placement, along a serpentine over 40 um strips in each group, so a hop
is short and needs hold margin at the fast corner. The stitching writes the chain map (``scan_chains.tsv``) that the
scan shift simulation and the hand-off use.

With 16 chains the groups could not be balanced. The synthesis of 06:40 gave 5,321, 2,740, 1,570 and 1,028 flops in
groups 0 to 3, and the best split of 16 chains (8, 4, 2, 2) was 23% off the mean. With 32 chains the best split was
still 5.7% off. We therefore went to 32 chains and moved the free list and the two-port memories' wrappers into
group 3. The counts below are from the synthesis of 07:50, and the lengths from the stitching of placement run 3.

.. list-table::
   :header-rows: 1
   :widths: 8 14 38 10 8 10 12

   * - Group
     - Region
     - Units
     - Flops
     - Chains
     - Length
     - From the mean
   * - 0
     - East
     - ``uqm_qstate``, ``uqm_dequeue``, ``uqm_xgem``, ``uqm_realign``, ``uqm_dbru``
     - 4,607
     - 0 to 14
     - 307 to 308
     - +1.2%
   * - 1
     - Bank channels
     - ``uqm_bank`` (4)
     - 2,740
     - 15 to 23
     - 304 to 305
     - +0.2%
   * - 2
     - West
     - ``uqm_ingress``, ``uqm_enqueue``
     - 1,486
     - 24 to 28
     - 297 to 298
     - -2.4%
   * - 3
     - South strip, two-port memories
     - ``uqm_regs``, ``uqm_mbist``, ``uqm_freelist``, ``u_link``, ``u_desc``
     - 904
     - 29 to 31
     - 301 to 302
     - -1.1%

The mean is 304.3 flops, and the worst chain lies 2.4% from it. Queue state, dequeue and DBRu stay together in group 0,
because the counter loop runs through all three.

The scan flops have no condition on their D-pin arcs, so in ``shift`` the timer checks the functional paths between
groups against the group offsets. A path from group g to group h gets 5 ns times ((h - g) mod 4), or 20 ns inside a
group, so g to g + 1 gets 5 ns and g to g - 1 gets 15 ns. The groups are numbered against the data flow (west 2, banks
1, east 0), so the main flow gets 15 ns. Paths from group 3 to group 0 get only 5 ns. Since the group move these
include the link and descriptor read data into the walk, besides the configuration. These D-pin paths are not
captured while ``scan_en`` is high, and the shift constraints relax their setup check with a written reason. Their
hold check stays, and so do the chain hops. Placement run 3 gave shift setup +0.438 ns and shift hold +0.235 ns.

Ports
=====

All ports are registered, and *Yarmouth-UQM at its ports* lists them with their budgets. Every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF. The sides follow the data flow, with ``in_*`` on the west edge, ``eg_*``,
``al_*`` and ``dbru_*`` on the east edge, and the register port, the test pins, ``clk`` and ``rst_n`` on the south
edge. West and east pins are on Metal3, south pins on Metal2 within the width of the bank array.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Edge
     - Pins
     - Usable length
     - Pitch
   * - West
     - 157
     - 1,424 um (beside the free-list macro)
     - 9.1 um
   * - East
     - 198
     - 1,205 um (between the link and descriptor macros)
     - 6.1 um
   * - South
     - 149
     - 1,599 um (the bank array's width)
     - 10.7 um

That makes 504 pins. The lengths are those of the core of placement run 3.

Floorplan
=========

The core is sized from the synthesized netlist, for 52% utilization counted as standard cells plus macros over the
core area on the routed design. The scan flops add a known area, and 15% is added for buffers, ties and the clock tree:

    A = ((S + D) x 1.15 + M) / 0.52

S is the synthesized cell area, D what the scan flops add and M the 1.528 mm2 of the macros. The core is twice as wide
as high, with the height rounded to rows (3.78 um) and the width to sites (0.48 um). The outline followed the netlist
until RTL freeze and is now fixed in the floorplan settings: a core of 3288.48 x 1644.30 um (6,851 sites by 435
rows) inside a die of 3308.64 x 1666.98 um. The frozen RTL gives the same figure by the formula (S = 976,240 um2,
D = 141,364 um2), which the floorplan stage still prints beside the fixed outline. Layout run 6 came to 51% after the
clock tree and run 7 to 52.6% after the ECO.

RTL freeze
----------

The RTL is frozen at commit 2a8b306. From then on an RTL change needs a reason from a report, a review or a failing
test, given in its commit message. The supply taps follow the fixed outline, 10 um inside the core:

.. list-table::
   :header-rows: 1

   * - Net
     - North taps at y = 1645.64 um (x in um)
     - South taps at y = 21.34 um (x in um)
   * - VDD
     - 572.58, 1672.58, 2772.58
     - 1122.58, 2222.58
   * - VSS
     - 547.58, 1647.58, 2747.58
     - 1097.58, 2197.58

.. list-table::
   :header-rows: 1

   * - Run
     - S (um2)
     - D (um2)
     - Core (um)
     - Macros
   * - Floorplan of layout run 4
     - 1,046,428
     - 155,690
     - 3,348.96 x 1,674.54
     - 27.3%
   * - Floorplan of layout run 5
     - 977,241
     - 141,349
     - 3,288.48 x 1,644.30
     - 28.3%

Placement run 3 reached 50.1% utilization before the clock tree. Layout run 4 ended at 51.1% (1,335,487 um2 of cells
without fill), below the 52% that the outline was sized for.

The regions below are those of layout run 8, in core coordinates. The bank array holds two 1P macros side by side
with a 30 um gap (1,598.96 um), and the rest of the width is shared between west and east as 690 to 750. Down the core,
the four bank rows stand at the north edge with rows 1 and 2 back to back 3.78 um apart, the south strip keeps about
80 um, and the two channels share the rest (396.90 um each).

The south strip was 200 um up to layout run 7. On the frozen RTL the placer filled it with 740 queue-state registers
and the register port, whose nets to channel B had to pass bank row 3 through the 30 um gap or round its ends. Global
routing then left 679 gcell edges over their adjusted capacity, a clock branch ran 3.2 mm round the row, and setup
read -3.88 ns before repair. With an 80 um strip the queue state is placed in channel B beside the walk, and the same
netlist left 65 edges over capacity and -1.66 ns before repair, on wires that repair buffers (layout run 8).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West
     - 0 to 809
     - 0 to 1,644
     - ``in_*`` pins, ingress, enqueue. Free-list macro at the north edge, pins south
   * - Bank row 0
     - 809 to 2,408
     - 1,453 to 1,644
     - Bank 0, low half west and high half east
   * - Channel A
     - 809 to 2,408
     - 1,056 to 1,453
     - Staging queues and capture registers of banks 0 and 1, write bus, two read buses
   * - Bank rows 1 and 2
     - 809 to 2,408
     - 670 to 1,056
     - Banks 1 and 2, back to back
   * - Channel B
     - 809 to 2,408
     - 273 to 670
     - The same for banks 2 and 3
   * - Bank row 3
     - 809 to 2,408
     - 81 to 273
     - Bank 3
   * - South strip
     - 809 to 2,408
     - 0 to 81
     - Register port, BIST, sequencer, ``reg_*`` and test pins
   * - East
     - 2,408 to 3,288
     - 0 to 1,644
     - Queue state, dequeue, XGEM, realign, DBRu. Link macro at the north edge, descriptor macro at the south edge.
       ``eg_*``, ``al_*`` and ``dbru_*`` pins

All macro signal pins lie on one long edge (the bottom edge in the LEF, on Metal2), and every macro faces that edge to
the logic it serves. No macro is turned by 90 degrees, because their supply pins run upright on Metal4 and the Metal5
straps must cross them. Rows are cut 10 um around every macro.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - Bank row 0 (bank 0)
     - North edge of the bank array
     - R0
     - South, into channel A
   * - Bank row 1 (bank 1)
     - Below channel A
     - MX
     - North, into channel A
   * - Bank row 2 (bank 2)
     - Back to back with row 1
     - R0
     - South, into channel B
   * - Bank row 3 (bank 3)
     - Above the south strip
     - MX
     - North, into channel B
   * - Free list
     - West region, north edge, centred
     - R0
     - South, into the west logic
   * - Link
     - East region, north edge, centred
     - R0
     - South, into the east logic
   * - Descriptors
     - East region, south edge, centred
     - MX
     - North, into the east logic

The 128-bit buses run west to east through the two channels and never cross a macro. Metal2 and Metal4 are vertical in
this kit and blocked over the SRAMs, so the channels carry the buses on Metal3 and Metal5, and no wire can cross a bank
row from north to south. Each channel carries one write bus and two read buses, about 420 wires with control.

The global placer does not know that a net cannot cross a bank row. In layout run 2 a bank capture register that
setup repair had pulled across its row was routed round the bank array and missed by 4.85 ns at global route, and about
1,000 nets had pins on both sides of a row. The placement therefore ends with three steps:

* every cell on a net of one macro edge is moved past that edge and to within 40 um (along the edge) of the pins that
  it serves, about 1,600 cells
* every named cell of a bank unit outside the channel its macros face is mirrored into that channel, about 550 cells
* with these cells held, the rest is placed again incrementally.

Placement run 3 left 426 nets with pins on both sides of a row, most of them read data of banks 2 and 3 into dequeue
and realign logic that the placer puts at the east end of channel A. They route round the east end of the array. The
plan's regions are not enforced by fences, because every attempt cost timing (2.1 ns of setup in the best one).

Power
=====

The grid uses TopMetal1 (vertical) and Metal5 (horizontal) straps over the Metal1 rails, with via stacks at every
crossing of a rail and a TopMetal1 strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Role
   * - Metal1
     - Horizontal
     - 0.44 um
     - Every row
     - Rails
   * - Metal5
     - Horizontal
     - 3 um
     - 30.24 um
     - Spreads current between TopMetal1 straps, crosses the macros' Metal4 supply pins
   * - TopMetal1
     - Vertical
     - 10 um
     - 50 um
     - Carries current from the taps

The core Metal5 straps stop 10 um from each macro, whose own grid lays Metal5 straps tied down to its Metal4 supply
pins and up to TopMetal1.

Each rail is fed at five TopMetal1 taps where the chip's straps cross the block, each on the strap of its net nearest
to the point. The taps are the block's only supply pins and the only sources in every drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tap
     - x
     - y
   * - North 1, 2, 3
     - W/6, W/2, 5W/6 (548, 1,644 and 2,740 um for the core of placement run 3)
     - 10 um below the north edge
   * - South 1, 2
     - W/3, 2W/3 (1,096 and 2,192 um)
     - 10 um above the south edge

The shift load is judged per group. That group's flops and clock branch switch at 200 MHz (four times the group's
shift rate, the 5 ns window), data at half of that, and all else is quiet.

Sizes and margins
=================

Trial synthesis
---------------

The T-CONT count is the one parameter that moves the area much. We synthesized the whole top at the slow corner with
the registers kept one to one with the RTL, at two counts:

.. list-table::
   :header-rows: 1

   * - ``NUM_TCONT``
     - Cells (all)
     - Registers
     - Area with macros (um2)
   * - 24
     - 71,836
     - about 10,800
     - 2,590,000
   * - 16
     - 62,836
     - 9,731
     - 2,496,820

Each T-CONT costs about 1,100 cells, mostly its queue-state adders, its configuration registers and its share of the
match and snapshot selects. A synthesis with the hierarchy kept, at 24 T-CONTs, put about 18,300 cells in the queue
state, 12,700 in the realigner with its 8-beat FIFO, 12,300 in the dequeue and 2,650 in each bank, where the first
estimate had counted far less logic per flop. We therefore build 16 T-CONTs, the end of the accepted range nearest the
estimate. The flow's synthesis of 07:47 gave 63,435 cells and 9,741 registers.

Macro read path
---------------

The read path runs from the macro clock pin through the read access to the capture register beside DOUT. We took the
access time from the kit's slow Liberty (1.08 V, 125 C) at 0.107 ns clock slew and 5 fF load, added 5% late derate,
and subtracted it with the 3% setup uncertainty and the capture flop's setup (about 0.35 ns) from the period.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Macro
     - Access
     - Derated
     - Slack
     - Table worst
     - Slack at worst
   * - 1P 512x64
     - 6.47 ns
     - 6.79 ns
     - +0.94 ns
     - 6.73 ns
     - +0.67 ns
   * - 2P 512x16
     - 6.41 ns
     - 6.73 ns
     - +1.00 ns
     - 6.67 ns
     - +0.73 ns
   * - 2P 512x32
     - 6.61 ns
     - 6.94 ns
     - +0.80 ns
     - 6.86 ns
     - +0.53 ns

Slack is 8.333 - 0.25 - derated access - 0.35 ns. The worst column takes the table's largest entry (0.6 ns slew,
64 fF). These are estimates from the Liberty alone. In placement run 3 the worst data path was a bank read at
+0.60 ns. In layout run 2 a capture register placed across its bank row missed by 4.85 ns, which the pin-side moves
above fixed.

The kit's Liberty gives every DOUT pin of the 1P macro a max_capacitance of 0.064 pF. The platform's copy of the same
file has 6.4e-14 pF, which no load meets, so the flow and sign-off read the kit's SRAM Liberty.

Macro input hold
----------------

The macro inputs need 0.76 to 0.99 ns of hold at the slow corner for a 0.107 ns slew, and up to 1.38 ns at the
table's largest slews. A launching flop gives about 0.25 ns, so hold is repaired at the slow corner as well as the
fast one, with about one ``sg13g2_dlygate4sd3_1`` (0.54 ns) on each macro input.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Share of cell area
     - Limit
   * - Estimate
     - about 1,000 macro inputs
     - 1.9%
     - 8%
   * - Layout run 4, after the ECO
     - 1,282 (16,622 um2)
     - 1.24%
     - 8%

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout run 4
     - Layout run 5
     - Limit
   * - ``clk`` register arrivals, slow corner
     - 1.827 to 2.388 ns (0.561 ns), extracted wires
     - 1.724 to 2.116 ns (0.392 ns), after the tree
     - 0.6 ns
   * - Macro clock pins against the mean register
     - 0.081 ns behind to 0.035 ns ahead
     -
     - at most 0.2 ns ahead

The tree builder balances the macro clock gates like registers, so the tree stage adds delay cells on each macro's
branch until its clock pins stand within 0.2 ns of the mean register. Hold repair after that moves the register tree,
which is why the macros in layout run 4 ended slightly behind. The project's skew script has not yet been run on a
routed database.

Drop budget
-----------

The limit is 2% per rail at 1.25 times the load, which is 1.6% at the load itself, or 19.2 mV at 1.2 V. It is counted
from the taps, and the drop in the chip's straps up to the taps belongs to the chip's own share. We estimate the
functional load at about 100 mW at the typical corner (40 mW of it in the macros), about 83 mA per rail.

A hand estimate treats the straps as two sheets, Metal5 along x at 0.103 x 30 / 3 = 1.03 ohm/sq and TopMetal1 along y
at 0.021 x 50 / 10 = 0.105 ohm/sq. Each tap feeds about 17 mA into their geometric mean of 0.33 ohm/sq, and the
spreading resistance from a 10 um tap out to 500 um is about 0.33 / (2 pi) x ln 50 = 0.2 ohm, so about 3.5 mV. Twice
that for the uneven load gives about 7 mV in the straps, and a rough grid model gave about 10 mV.

The shift load is the larger risk. A dry run of the project's shift-drop script, on an early netlist with 4,312 flops
in group 0 and a stand-in clock tree, gave 2.40% on VDD and 2.80% on VSS for group 0 at 1.25 times the load (96 mW in
its 5 ns window), against the 2% limit. Groups 1 to 3 gave 1.16, 1.05 and 0.86%. The drop of both loads has not been
analysed on a routed database yet.

Verification
============

The specification and a transaction-level SystemVerilog model come before the RTL. The testbench is self-checking
against the model and is written from *Yarmouth-UQM at its ports*. It reads ``NUM_TCONT`` from CONFIG and uses
``in_tcont`` values at and above it as the bad T-CONT. Its twelve runs are listed below, some of them with several
tests in turn and a core reset between them, and the design review table names the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - workload
     - Eight backlogged T-CONTs, a beat offered every cycle, back-to-back grants of 256 words to the largest backlog,
       three outstanding. Latency probes without contention, then a 16,000-cycle window for the figures below
   * - random
     - Random packets, grants, sizes and DBRu flags on all T-CONTs, one configuration change mid-traffic
   * - resume
     - A 1,500-byte packet cut after 392 bytes, resumes at all 16 offset classes of a segment and through the last word
       of each segment, first-word latency of resumed bursts, and short cut bursts of two T-CONTs back to back.
       Then free_pair: the wrap-up's deferred free and the head finisher's free in one cycle, FREE_COUNT back to 512.
       Then tail_append: a 64-byte packet of T-CONT 1 offered at 17 cycles around a 30-word grant that sends T-CONT
       1's only packet, and T-CONT 4's 40-word grant two cycles behind, whose burst must follow without a gap. Then
       append_ahead: the same with two packets of T-CONT 1 sent whole, the second 4 to 40 bytes long, and the new
       packet offered from 16 cycles before the grant to 8 after, so that it is appended while either one is planned
   * - fill
     - Allocation sizes of every residue mod 4 on empty and backlogged T-CONTs, unknown Alloc-IDs, idle frames past
       the 16,380-byte PLI, 4-word grants on a 68-byte packet. Then same_tcont_burst: back-to-back bursts of one
       T-CONT whose head needs its next segment at the wrap-up, with no gap between them. Then segment_end_burst:
       T-CONT 0's head at each of the 16 word offsets of a segment, a grant that ends on a segment's end and a
       40-word grant 1 or 4 cycles behind, whose first beat must come by max(c + 7, e + 11). Then start_cut: T-CONT
       0's 700-byte packet cut 4 to 15 lanes in by a grant 1 to 5 cycles behind a burst of T-CONT 1 that ends at a
       packet end, so that the cut can come as the link of the packet's first segment returns, and a 200-word grant
       one cycle behind or isolated, which must cross into the second segment. Then segment_bursts: 31 grants of 18
       words 1 to 9 cycles apart on one 2,048-byte packet, each burst one whole segment from its word 0, so that the
       head waits at the next segment's start for a link that returns in the wrap-up
   * - short65
     - Packets of 16, 32, 48, 64 and 65 bytes for one T-CONT, each length offered back to back, first with no grant
       and then with back-to-back grants, and the figures of each length
   * - link_race
     - A single-packet T-CONT with an append racing its burst, drain to empty then append, freed segments reused by
       another T-CONT, one-beat packets offered every cycle while a burst reads one-word packets, and long packets
       offered every cycle while one-word packets are read. Then burst_gap: every length from 1 to 70 bytes through
       back-to-back grants of 8 to 16 beats, on T-CONT 0 alone and on T-CONTs 0 and 1 alternating, where every burst
       must follow the one before without a gap
   * - bist
     - BIST refused in the first cycle after reset, during traffic and with a burst running, then accepted with data
       left. Requests during BIST are ignored, and traffic after BIST fills the whole buffer. A stuck-at-1 cell in
       the free list and a stuck-at-0 cell in the link memory set exactly their two BIST_FAIL bits, and the next
       start clears them. Then flush_bist: bist_start and flush_start in one write, and flush_start during a BIST,
       after which whatever was started ends and the free list holds every segment. In both, ``in_ready`` may rise
       only once from an accepted bist_start until traffic is served again, when the initialisation after BIST ends
   * - flush
     - Disable with a backlog and a grant running, then flush. A second flush, an enable during a flush, ignored
       flushes, a flush while a packet still arrives, and an Alloc-ID moved mid-traffic. Then status_flush: STATUS
       read back to back after flush_start, during the initialisation and during flushes, never showing dq_idle with
       flush_busy
   * - fifo_full
     - More requests than the FIFO holds, back to back, and the unspent-commit case of 100 and 101-byte packets.
       Then returned_commit: a DBRu-only request swept around a burst's last beat e, whose BufOcc counts the
       returned unspent commit from e - 1 on, and unspent_return: the burst_gap traffic with a DBRu on every grant
   * - oversize
     - A 2,064-byte packet followed back to back by a 2,048-byte one, drops and the free count. Then burst_hole: a
       burst that starts over a wrap-up whose head waits for a link, with its first frame running into the next
       segment, and no gap inside it
   * - resets
     - ``rst_n`` in mid-burst and mid-packet, an SOP and a request in the first cycle after it, ``test_rst_n`` alone
       in mid-traffic. Shift with the staggered sequencer: before stitching, a register read and a DBRu request
       answered on the edges of groups 3 and 0, and with chains, ones and zeros through every chain. No clock edge
       reaches the free-list or link macro in shift
   * - regs
     - Reset values, every field, sticky bits, counters, BufOcc and CRC as a queue grows, a DBRu-only request every
       cycle, threshold drops

In every run the model fails a request that meets earlier bursts and gets no first beat by cycle max(c + 7, e + 11),
and a burst under the back-to-back rule that does not start in cycle e + 1. The runs burst_gap, tail_append and
append_ahead sweep the lengths and append times at which such starts came late. The twelve runs pass on commit
5dfc5a7 in the four-state simulator. ``make bench_faults`` runs the bench on one-line faults of the RTL that it once
let pass (``tests/cases``), and passes only when the bench fails each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Meaning
     - Limit
     - Run on commit e080118
   * - ``enqueue_permille``
     - Ingress beats accepted per 1,000 cycles, a beat offered every cycle, 64 to 2,048 bytes
     - At least 1000
     - 1000
   * - ``dequeue_permille``
     - Egress beats of data frames (idle frames excluded) per 1,000 cycles
     - At least 1000
     - 1000
   * - ``read_permille``
     - Bank words read per 1,000 cycles in the same window, derived from the frames sent
     - Recorded
     - 1001
   * - ``first_word_latency_cycles``
     - Worst request-to-first-beat latency without contention
     - At most 8
     - 8
   * - ``dbru_latency_cycles``
     - Worst request-to-DBRu latency
     - At most 5
     - 5
   * - ``short65_data_share_permille``
     - Bytes of data frames per 16,000 egress bytes, 65-byte packets
     - At least 950
     - 999
   * - ``short65_dequeue_permille``, ``short65_read_permille``
     - As above, 65-byte packets
     - Recorded
     - 1000, 1054

The resume run measured a first-word latency of 8 for resumed bursts. The bist run saw BIST finish within 20,500
cycles of the command (polled every 200 cycles).

The release run of release 1.0 covered the gate simulations, BIST and the scan shift simulation on its final netlist,
and the project's skew, hold-share and drop scripts on its routed database. On this RTL they run with its own
layout.

Results of the layout
=====================

The layouts below are of release 1.0's RTL. The RTL in the tree is release 1.0's with the short-packet change and the
later corrections of the walk, the unspent-commit return and the commands (see *Yarmouth-UQM design review*). It is
laid out anew by the same flow, inside the outline, pins and supply taps fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Other
   * - Placement run 3 (RTL of 08:15)
     - func +0.472 ns, shift +0.438 ns
     - shift +0.235 ns (func left to the tree)
     - 50.1% utilization, 426 nets across a bank row
   * - Layout run 4 (16 chains), router's extraction
     - +0.165 ns
     - +0.104 ns
     - 0 antenna violations, 8 Metal5 spacing violations in the grid beside the free list
   * - Sign-off run 4, same layout
     - -0.520 ns (func and capture, slow), 39 endpoints
     - met in every mode and corner, worst +0.088 ns (capture, fast)
     - slew up to 4.34 ns and capacitance up to 665 fF on the moved capture registers' reset and scan nets
   * - Layout run 5 (placement of commit 4a940ff), after two ECO rounds
     - -0.056 ns
     - +0.104 ns
     - 79 gcell edges over capacity at global route, 0 routing and antenna violations, 0 limit violations
   * - Layout run 8 (frozen RTL, 80 um south strip), after four ECO rounds
     - +0.085 ns
     - +0.101 ns
     - 65 gcell edges over capacity at global route, 0 routing, antenna and limit violations
   * - Sign-off of layout run 8
     - +0.194 ns (func and capture, slow), shift +1.014 ns
     - +0.098 ns (func and capture, fast)
     - no slew, capacitance or fanout miss; DRC and LVS clean

The worst path of sign-off run 4 ran from ``u_bank3.u_high.dout[3]`` to ``u_realign.fifo_data[1][35]``, with 474 fF,
152 fF and 194 fF of wire on three of its nets. Sign-off takes 1.12 times the nominal capacitance at the slow corner,
which the router's own extraction did not, so the ECO of layout run 5 repairs with sign-off's extraction rules and
wider margins. The Metal5 spacing violations of layout run 4 came from an older grid and are not seen in the grid of
placement run 3. Layouts 6 and 7 came within 0.031 ns of setup at sign-off on the realign FIFO. Layout run 8, of the
frozen RTL with the narrower south strip, met every sign-off check (runs/layout.rst).

Protocol models
===============

The segment ownership and packet order protocol, and the bank and queue-state pipeline that carries
it, are model-checked in Murphi before the buffer manager's RTL is trusted. The models live in
``model/``. ``make model`` translates each with rumur, compiles the verifier, runs it with a limit of
300 s and fails if a model reports an error or runs out of time. It then builds every model again
with each seeded fault switched on and fails unless every one of them ends in an error, so each check
is seen to fail on a bad design.

Segment model
-------------

``segments.m`` treats the units as state machines that exchange messages: the free list, the
enqueue (with the segments kept from an oversize drop), the append on its way to the queue state,
the queue state, the dequeue (allocation FIFO, commit, frames with headers, cut and resume, unspent
commit transfer), link reads, flush, BIST and the free-list initialisation. Delivery takes any
number of steps, and a message that arrives in a state that does not expect it is an error.

It checks the following properties in every state.

- Every segment is held by exactly one of the free list, the enqueue, an append in flight, one
  T-CONT's list or the free push, also across BIST end and the oversize reuse.
- Each T-CONT's list, walked from its head through the link memory, matches its packet count and
  queued words.
- Committed equals the commits of the T-CONT's outstanding requests and never exceeds queued.
- Every word sent belongs to the head packet of its own T-CONT, and packets leave in order.
- While work is in flight (a packet, an append, a free push, a request, a burst, a flush, BIST or
  initialisation) some unit can move, so there is no deadlock.

Pipeline model
--------------

``pipeline.m`` has one rule per clock cycle, with the ingress beat, the allocation request and an
early burst end chosen freely each cycle. It holds the staging queues with dequeue-first
arbitration, the bank macros and their two-cycle read, the link port A shared by the queue state's
tail write (priority) and the enqueue's own link writes, the link and descriptor reads, the queue
state with its three counter updates and the registered commit, and the list walk. The timing it
assumes is listed here.

- The enqueue writes one word a cycle into the staging queue of its bank and appends a packet only
  when its words have retired and its own link writes are done.
- The queue state applies the append to its counters at the end of the ``app_valid`` cycle and
  writes the tail link one cycle later.
- The walk reads one word a cycle. A segment's link and, for a packet's first segment, its
  descriptor are read in the cycle the head moves onto it, and the data arrive two cycles later.
- Bank read data arrive two cycles after the read. A segment whose last word has arrived is pushed
  to the free list, where it can be popped one cycle later.
- A link read and a write of the same address in one cycle return an undefined entry.

Besides the checks of the segment model it checks that a snapshot equals the defined occupancy, that
the walk never waits more than two cycles in a row and that a written packet is appended within two
cycles.

Sizes and results
-----------------

Both models use two T-CONTs, segments of two words and the admission test of the plan scaled to
the largest packet (two segments). The sizes were cut until each model finished in about a minute,
and the cuts are listed at the top of each file.

======== ================================================ ========= =========== ===== ========
model    sizes                                            states    rules fired time  result
======== ================================================ ========= =========== ===== ========
segments 3 segments, packets of 1 to 4 words or oversize, 2,849,710 14,821,764  106 s no error
         requests of 3 or 5 words, 2-word headers,
         1 waiting request
pipeline 4 segments, 2 banks, staging depth 2, packets    461,115   17,406,320  128 s no error
         of 1 to 3 words, commits of 1 or 2 words,
         1 waiting request
======== ================================================ ========= =========== ===== ========

``pipeline_eco.m`` is the pipeline model with the short-packet change (see Short packets). The enqueue writes no
entry for a packet's last segment, and the append queue holds three entries and takes a packet while its oldest entry
leaves. The walk keeps its chain at a start of the same T-CONT while it is busy, either behind a finished packet
whose head is chain entry 0 (``start_pop``) or with the head in ``reader_seg`` and ``chain_live`` set. A start with
reads and every word read set ``chain_live``, and a start without reads and the free of ``reader_seg`` clear it. The
flush frees a T-CONT's list in one step once the T-CONT is idle. The wrap-up is made in the burst's last cycle, so
the model leaves out the head finisher, the wait of a head at a packet end and the head taken from an append
(``append_head``). Besides the checks of the pipeline model, it checks
that no link entry is taken before it is written and that the read-ahead chain follows the list. The walk may wait
at most five cycles in a row (a tail-link write, the link, the descriptor it names), and a written packet is appended
within three cycles, because a bank can now be read in two consecutive cycles. Both bounds fail at one less. Four new
seeded faults take out the ``chain_live`` condition (the case of review finding E1), the drop of an idle walk's chain
(a flush, E9), the link request for ``reader_seg`` in a kept chain (E11) and the head compare of ``start_pop``; each
ends in an error.

============ ============================================ ========= =========== ===== ========
model        sizes                                        states    rules fired time  result
============ ============================================ ========= =========== ===== ========
pipeline_eco 4 segments, 2 banks, staging depth 2, append 691,536   25,302,674  136 s no error
             queue 3, chain 3, packets of 1 to 3 words,
             commits of 1 or 2 words, 1 waiting request,
             flush as one step
============ ============================================ ========= =========== ===== ========

``make model THREADS=3`` ran all three models and 31 seeded faults in 23 min 8 s with no error and every fault caught
(segments 62 s, pipeline 81 s, on a checkout of commit d8a7522 with the model added). Besides the cuts listed at the
top of the file, it leaves out BIST and the free-list initialisation, and at four segments the append queue never
fills, so its pop term is not checked. Two seeded faults were dropped because no error came within 300 s: the head
compare of a kept chain, which ``start_pop`` and ``chain_live`` make redundant at this size, and that pop term. The
segment model still writes release 1.0's end entry and has no kept chain, so it does not cover the short-packet
change. The
state counts of the pipeline model's faults differ from run to run of the multi-threaded verifier.

The figures are from ``make model THREADS=2`` on commit 6bca7bb, with rumur 2025.02.02 from the
Debian package. The state counts equal those of the first runs, which took 60 s and 70 s on more
threads. That run also caught all 18 seeded faults (10 in the segment model, 8 in the pipeline
model) and took 10 min 22 s in all, most of it compiling verifiers. Larger sizes did not finish in
time.

- The segment model with four segments had passed 14.8 million states after 9.5 minutes.
- The segment model with two waiting requests took 11.7 million states and 341 s.
- The pipeline model with two waiting requests (and three segments) took 1.7 million states and
  331 s.

The cuts leave out the following cases.

- The segment model never appends a packet behind a two-segment packet, because with three
  segments the admission test refuses it. The pipeline model covers that case.
- Neither model has more than one request waiting behind the running burst.
- The segment model has one free push in flight and no underrun idle frames, which only take room
  as headers do.
- The pipeline model has no packet longer than three words, no commit above two words and no
  two-bank first read.

Two abstractions hold in both models. Packet lengths are whole 4-byte words, because padding carries
no ownership. In the pipeline model the XGEM framing is replaced by a burst that may end before its
commit is spent, which produces the same unspent commits.

Counterexamples
---------------

The first five were found in the design as the plan describes it, and led to the decisions below.
The verifier prints the full trace of each into the model's log under ``build/model``. Cycle c is the cycle in
which the named append is valid (``app_valid``).

1. **A single pending flag per T-CONT releases a flush too early** (segment model). T-CONT 1 is
   enabled. Packet A (one segment) is written and its append sent, and packet B for T-CONT 1 is
   admitted behind it. T-CONT 1 is disabled and ``flush_start`` is written for it. A's append
   clears the pending flag although B is still in the enqueue, the flush starts, and B's append
   arrives while the flush walks the list (segments fault 10).
   Bench: two back-to-back packets for one T-CONT, then disable and ``flush_start`` between the
   first packet's EOP and the second's. ``flush_done`` must follow both appends, and
   FREE_COUNT must return to 512.

2. **A link read issued in the append cycle returns the old tail entry** (pipeline model, the
   first form of fault 2 that the model found). T-CONT 1 holds one one-word packet A in segment 0,
   head equal to tail, and a burst of T-CONT 1 is running. In cycle c the dequeue issues the link read of segment 0 while
   packet B (segment 1) appends. The tail write goes in c+1, so the read returns the unwritten
   entry. The plan's rule hands off only for a link "already read", which does not include this
   read, and the walk follows the old entry at the end of A.

3. **The head reaches the old tail in the tail-write cycle** (pipeline model, faults 2 and 6).
   T-CONT 1 holds packet A of three words in segments 1 and 2, its head is in segment 1 with the
   next segment known, and a burst with a commit of two words reads A. In cycle c the walk reads
   word 0 of segment 1 while packet C (segment 3) appends. The head is not on the tail, so no
   hand-off. In c+1 the walk reads word 1, moves onto segment 2 and issues its link read in the
   cycle the tail link is written, which returns an undefined entry. The walk follows it at the end
   of A.

4. **A hand-off in the tail-write cycle alone comes too late** (pipeline model, fault 7). T-CONT 1
   holds one one-word packet A in segment 0, and the link read of segment 0 returns the unwritten
   entry in cycle c, in which packet B (segment 1) appends. A burst sends A's word in c+1 and leaves
   A with the stale next segment, while a hand-off made in c+1 counts only from c+2.

5. **A hand-off must not drop the descriptor read** (pipeline model, fault 8). T-CONT 1 holds
   packet A (segment 0) and packet B (segment 1, the tail), and a burst with a commit of two words
   runs. In cycle c the walk sends A's last word, moves onto segment 1 and issues its link and
   descriptor read, while packet C (segment 2) appends and hands segment 2 over. When the read
   returns in c+2 it was dropped as a whole, B's length was never loaded and the walk waited for
   ever.

Bench for 2 to 5: one T-CONT with one or two short packets queued, an allocation that reads them,
and a further packet whose arrival is swept over a window of about 16 cycles around the allocation,
with one-segment and two-segment packets, the egress checked against the reference model and
FREE_COUNT at the end. The link_race run comes near this but does not replay it exactly: it sweeps the
second packet's arrival from 12 cycles before to 40 cycles after the grant in steps of 2 cycles, with
a 200-byte packet queued and a 160-byte packet arriving, so the odd offsets and the one-segment
packets of the traces are not run. The flush run requests a flush while one packet of the T-CONT is
still arriving, which is counterexample 1 with one packet instead of two.

The seeded faults remove one rule each that the plan or the interfaces state, and each is caught:

======== ===== ========================================================= ================================================ =======
model    fault rule removed                                              error                                            states
======== ===== ========================================================= ================================================ =======
segments 1     an append to an empty T-CONT writes no link               segment owned twice (reused segment relinked)    37,319
segments 2     hand-off of the new first segment                         dequeue follows a link never written             86,721
segments 3     free only after the segment's last word is sent           segment owned twice (cut frame resumes in it)    8,572
segments 4     flush waits for ``enq_pending``                           append to a T-CONT under flush                   936
segments 5     a T-CONT under flush counts as disabled                   append to a T-CONT under flush                   6,892
segments 6     ``enq_pending`` held until the append is applied          append to a T-CONT under flush                   1,180
segments 7     the unspent leftover comes off committed                  committed differs from the outstanding commits   183,121
segments 8     no admission or match during BIST                         allocation served during BIST                    1,060
segments 9     ``dq_idle`` waits for the last free push                  segment in flight at BIST end                    22,543
segments 10    ``enq_pending`` counts packets                            append to a T-CONT under flush                   50,630
pipeline 1     the empty test counts this cycle's dequeue update         segment owned twice (tail link into a freed one) 6,242
pipeline 2     hand-off as worded in the plan (link already read)        dequeue follows a link never written             99,256
pipeline 3     any hand-off                                              dequeue follows a link never written             26,283
pipeline 4     the registered commit is forwarded into the snapshot      snapshot differs from the defined occupancy      435
pipeline 5     the append's counter update in its own cycle              snapshot differs from the defined occupancy      358
pipeline 6     hand-off in the tail-write cycle                          dequeue follows a link never written             41,895
pipeline 7     hand-off in the append cycle                              dequeue follows a link never written             18,868
pipeline 8     the descriptor read is kept after a hand-off              walk stalled                                     66,110
======== ===== ========================================================= ================================================ =======

Pipeline fault 1 is the first case of review finding R4 in cycle form: T-CONT 1 holds one one-word
packet in segment 0, a burst sends that word in cycle c while packet B appends, and a test on the
registered packet count links B onto segment 0, which is already on its way to the free list.

One plan rule could not be shown necessary at these sizes. With the retire condition removed from
the append, the pipeline model still passed (388,964 states), because the first read of an appended
packet comes at least three cycles after the append and the model never reads one bank in two
consecutive cycles. We keep the rule, because the design's two-bank first read and longer segments
leave less slack, and it costs only the retire count that the enqueue keeps anyway.

Decisions for the specification
-------------------------------

- ``enq_pending[t]`` counts the packets of T-CONT t that are admitted and not yet appended or
  dropped. A packet leaves the count in the cycle the queue state applies its append, which is the
  ``app_valid`` cycle.
- A T-CONT whose flush is waiting or running counts as disabled for admission and for allocation
  matching until ``flush_done``, whatever its enable bit says.
- While BIST runs and while the free list initialises (after reset and after BIST) no packet is
  admitted and no allocation commits or reads the buffer. ``flush_start`` is ignored while BIST runs.
- ``dq_idle`` rises only after the last free push has reached the free list.
- The queue state writes the tail link in the cycle after ``app_valid``. In the ``app_valid`` cycle,
  and again in the tail-write cycle, if the T-CONT's head after that cycle's dequeue update is the
  old tail, the queue state sets the head's next segment to the new first segment, whether or not
  the link has been read.
- Link read data that return for a segment the head has left, or after a hand-off, are ignored. The
  descriptor read together with them is still used if the head is still on that segment.
- The design does not rely on the value of a link read that meets a write of the same address in
  the same cycle.
- The test "holds no packet" for an append uses the packet count after this cycle's dequeue update.
- A snapshot in cycle c holds queued and committed as registered at the start of c plus the commit
  that is registered and not yet applied. Appends and dequeue updates of cycle c are not in it.
- A segment goes back to the free list only after its last word has been sent, so a cut frame can
  resume in it.
- The part of a burst's unspent commit that the next waiting request of the same T-CONT cannot
  take comes off committed in the cycle after the planning ends. Without that, committed stays above
  the outstanding commits and the T-CONT can stop committing at all.
- Segments held by the enqueue after an oversize drop count as free in the admission test and are
  used before the free list (as planned, and checked across BIST end).

The RTL meets the hand-off decisions by its own route. The walk never asks for the link of a segment while that
segment is its T-CONT's tail, a followed read also skips the tail of the cycle before, and a head at a packet end
takes a descriptor that arrives in the same cycle. The traces above were not replayed against the RTL itself, so
that this route closes every traced case rests on the link_race sweep and the random runs.
