=================
Yarmouth-UQM plan
=================

Yarmouth-UQM is the upstream queue manager of an XGS-PON ONU. It buffers upstream traffic for 16 T-CONTs and feeds the
upstream framer. Packets arrive from the UNI classifier on a 128-bit stream in the west, are cut into 64-byte segments
in a 32 KB buffer of four banks, and leave in the east as XGEM frames inside the bursts that the framer asks for. On
request it also reports each T-CONT's occupancy as a DBRu word. The block is built flat, as one level, on IHP SG13G2 at
120 MHz, with about 31,000 cells and 11 SRAM macros.

What the block does at its ports, with every rule a checker needs, is specified in *Yarmouth-UQM at its ports*.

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
     - ``NUM_TCONT`` in ``uqm_pkg``, 16 (24 planned, 16 to 32 accepted; set at trial synthesis, see Size)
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
     - 4-entry free-segment prefetch, the packet's segment list (up to 32)
   * - ``uqm_bank`` (4)
     - 1
     - Two 512x64 macros, write staging queue, dequeue-first arbitration, read capture register
     - Staging queue of 4 entries of 128 + 9 bits
   * - ``uqm_freelist``
     - 2
     - Free-segment FIFO on its macro, initialisation, free count
     - Pointers, count
   * - ``uqm_qstate``
     - 0
     - Per-T-CONT queue state, three update ports, snapshot port, threshold flags, tail-link writes
     - ``NUM_TCONT`` register banks
   * - ``uqm_dequeue``
     - 0
     - Allocation match and FIFO, commit, list walk, bank, link and descriptor reads, fragmentation and fill, flush
     - 8-entry allocation FIFO, 8-beat prefetch buffer
   * - ``uqm_xgem``
     - 0
     - XGEM header fields and the 13-bit HEC
     - None
   * - ``uqm_realign``
     - 0
     - 4-byte lane alignment, header insertion, padding, egress registers
     - One beat of carry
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
``uqm_sram_2p512x32``, ``uqm_clock_gate``, ``uqm_clock_mux``, ``uqm_sync``). There is one module per file. The link and
descriptor macros are instantiated in the top and belong to group 0, and the free-list macro to group 2.

Enqueue
-------

A beat is loaded into the port registers at the end of the cycle in which it moves, passes the skid buffer, and is
framed in the next cycle. At SOP the ingress decides admission from the registered ``over_threshold`` flag, the enable
bit and the free count. The enqueue then takes a segment from its prefetch every four beats and sends beat n of the
segment to bank n with the segment number as the address. Inside a packet it writes the link from each segment to the
next, and at the first segment the descriptor (length and port ID). It keeps the packet's segment list, so that a
packet dropped for length returns nothing through the busy ports. Those segments stay with the enqueue, count as free
in the next SOP test and are used by the next packet.

A packet is appended (``app_valid`` to ``uqm_qstate``) only when every one of its words has been written into its bank
(``wr_retired``) and its own link and descriptor writes are done. Until then neither the dequeue nor the DBRu can see
it, so the dequeue never reads a word that is still in a staging queue. The ingress exports ``enq_pending`` per T-CONT
for the flush.

The enqueue stalls (``in_ready`` low) only when a staging queue is full. Every packet starts in bank 0 and its beats
rotate through the banks, so each bank sees at most one write every four cycles. The dequeue reads one word per cycle
in the same rotation, so a bank is normally free in three cycles of four. A quick model of 64 to 2,048-byte traffic
never needed more than two staging entries, and four leave room.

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

Every macro DOUT pin drives a capture register placed beside the pin, and every macro input is driven from a register
through at most the dequeue-first 2:1 select. A_DLY and B_DLY are tied to 1 and the byte masks to all ones. Each
wrapper clocks its macro through a clock gate that is held off while ``scan_en`` is high, and the BIST clock pins take
the same gated clock.

Each bank has its own 128-bit read bus to the east, so four read buses leave the bank array, two through each channel.
The first read of a burst takes words w and w + 1 from two banks at once, and when w is even those two banks share a
channel. A per-channel select could pass only one of them in cycle 5, which would break the first-beat bound.

Queue state
-----------

Each T-CONT holds, in flops:

* the head: segment, word, next segment, and the head packet's remaining bytes and XGEM port ID, so that a resumed
  packet needs no descriptor read
* the tail segment, the packet count, and a flag that the dequeue has already read the tail's link
* queued bytes and committed bytes, 16 bits each.

The descriptor memory is read only when the head moves on to a new packet.

Three ports update the counters in the same cycle, for any T-CONTs and also for one T-CONT:

* the append adds the packet length to queued and 1 to the packet count
* the dequeue takes the bytes sent off queued and off committed, and at the end of a burst's planning takes off
  committed the unspent commit that no waiting request of the T-CONT can take
* the commit of a new allocation adds its bytes to committed.

Each T-CONT has its own adders, so no update waits for another. A burst never sends more than its commit, so committed
never exceeds queued. The snapshot port reads the registered values, and a snapshot in cycle c does not contain the
updates of cycle c. A commit that is registered but not yet applied is forwarded into the snapshot, because the
request one cycle later must see it.

The links between packets follow three rules, which the protocol models check:

* an append to a T-CONT that holds no packet, once this cycle's dequeue update is counted, sets the head and writes no
  link
* an append onto a tail whose link the dequeue has already read also hands the new first segment to the dequeue
  through the queue state, and the dequeue takes it from there instead of the stale link
* a segment is freed only when its last byte has been sent, never when it is read into the prefetch buffer, because a
  cut frame resumes from it.

The tail-link write of an append goes to link port A in the cycle after ``app_valid``, and the enqueue leaves port A
free in that cycle. Freed segments reach the free list at most one per cycle, and never while it initialises.

Dequeue
-------

The dequeue registers the allocation port, matches the Alloc-ID against the enabled T-CONTs (lowest index first) into
a one-hot register, and computes the commit from the same T-CONT select. Requests with a burst enter the 8-entry FIFO.
The walk takes up one request at a time, not before the previous burst has started on the egress, and plans its
frames from the T-CONT's head. It owns the head, so the next burst of the same T-CONT starts where this one left off.

The walk reads one word per cycle and follows the links at two cycles per hop, which keeps up with the four words of a
segment. The first read of a burst takes words w and w + 1 together (w + 1 may lie in the next segment, which the head
holds), so a resume at any 4-byte offset still fills its first beat. The words wait in the 8-beat prefetch buffer until
the realign unit merges them with the headers into 4-byte lanes.

The frame and fill rules are given in *Yarmouth-UQM at its ports*, section Bursts. In short:

* data frames come first and carry at most the commit, and a fragment that does not end its packet is a multiple of
  4 bytes, so every resume offset is a multiple of 4
* an 8-byte underrun frame is inserted when the walk predicts that the prefetch buffer would run dry, and its 8 bytes
  are counted against the room before the next frame's length is fixed
* the room left after the data is closed by a short idle of 4 bytes or by idle frames, with PLI at most 16,380
* the unspent commit of a burst passes to the next waiting requests of the T-CONT.

For lengths of 16k + 1 to 16k + 4 bytes a frame is shorter than the words read for it, so at one read per cycle the
data share of the egress falls below one beat per cycle for a long run of such packets. We accept this limit, which
*Yarmouth-UQM at its ports* states under Latency and throughput, and the short65 run measures it.

The flush engine is part of the dequeue. It starts only when its T-CONT is disabled, has no waiting or unfinished
allocation and no pending admitted packet (``enq_pending``). It then follows the list through link port B and pushes
each segment to the free list.

Latency
-------

Each row loads a register at the end of its cycle, and the request is on the port in cycle 0. The tables hold without
contention, that is with the FIFO empty and no burst in progress.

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
March C- through the BIST ports. The eight bank macros are tested two at a time so that the BIST current stays below
the functional load, and the three two-port macros run alongside. At the end ``uqm_mbist`` pulses ``bist_end``. The
queue state clears, the enqueue empties its prefetch and held segments, and the free list initialises again for 512
cycles. While BIST runs and during that initialisation ``in_ready`` is low and allocation requests are ignored. The
per-macro result is read over the register port.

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
(``uqm_clock_mux``) that selects ``clk`` in ``func`` and ``capture``, and that group's shift clock in ``shift``, with
``test_mode & scan_en`` as the select. In ``shift`` the sequencer enables ``test_clk`` through one of four clock gates
in turn, so each group shifts at 50 MHz, 5 ns after the group before it. The tester changes ``scan_en`` only while both
clocks are quiet. Functional clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.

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

``rst_n`` passes a two-stage synchronizer (``uqm_sync``) and reaches every core register as an asynchronous reset. Its
assertion acts at once and its release two cycles later. In test mode the pin drives the reset directly. ``test_rst_n``
resets only the sequencer and never disturbs traffic. Both pins get a bound in the modes where they reach registers.
After ``rst_n`` rises the free list initialises in 512 cycles, the ingress discards beats until an SOP, and a reset in
mid-burst cuts the burst.

Scan
====

Every core flip-flop is a scan flop except the reset synchronizer and the sequencer. There are 16 chains (``scan_in``
and ``scan_out`` [15:0]), raised to 32 only if trial synthesis shows that the groups cannot be balanced with 16, and
fixed at RTL freeze. A chain stays inside one group, and every chain is within 5% of the mean length. Chains are
stitched by location after the first global placement, so a hop is short and needs hold margin at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 10 18 44 28

   * - Group
     - Region
     - Units
     - Reason
   * - 0
     - East
     - ``uqm_qstate``, ``uqm_dequeue``, ``uqm_xgem``, ``uqm_realign``, ``uqm_dbru``, link and descriptor wrappers
     - The counter loop runs through qstate, dequeue and DBRu
   * - 1
     - Bank channels
     - ``uqm_bank`` (4)
     -
   * - 2
     - West
     - ``uqm_ingress``, ``uqm_enqueue``, ``uqm_freelist``
     -
   * - 3
     - South strip
     - ``uqm_regs``, ``uqm_mbist``
     -

The scan flops have no condition on their D-pin arcs, so in ``shift`` the timer checks the functional paths between
groups against the group offsets. A path from group g to group h gets 5 ns times ((h - g) mod 4), or 20 ns inside a
group, so g to g + 1 gets 5 ns and g to g - 1 gets 15 ns. The groups are numbered against the data flow (west 2, banks
1, east 0), so the main flow gets 15 ns. The configuration paths from group 3 to group 0 get only 5 ns. These D-pin
paths are not captured while ``scan_en`` is high, and the shift constraints relax their setup check with a written
reason. Their hold check stays, and so do the chain hops.

Chain lengths
-------------

We estimate the flops per group from the state of each unit. Trial synthesis replaces these counts.

.. list-table::
   :header-rows: 1
   :widths: 10 46 12 10 22

   * - Group
     - Main contributors
     - Flops (est.)
     - Chains
     - Length (est.)
   * - 0
     - Queue state 24 x 105, prefetch 1,024, FIFO 320, realign and egress 520, rest 500
     - 4,900
     - 8
     - 612
   * - 1
     - Staging 4 x 548, capture 4 x 128, control
     - 2,800
     - 4
     - 700
   * - 2
     - Port registers and skid 470, segment list 288, write path 400, rest 140
     - 1,300
     - 2
     - 650
   * - 3
     - Configuration 24 x 31, counters 128, port and status 130, BIST 120
     - 1,100
     - 2
     - 550
   * - All
     -
     - 10,100
     - 16
     - 631

With these estimates groups 1 and 3 lie about 11% above and 13% below the mean, outside the 5% band. The counts from
trial synthesis decide the split. We then move whole modules or whole T-CONT register banks between neighbouring
groups, keeping the counter loop in group 0, and go to 32 chains only if that fails.

Ports
=====

All ports are registered, and *Yarmouth-UQM at its ports* lists them with their budgets. Every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF. The sides follow the data flow, with ``in_*`` on the west edge, ``eg_*``, ``al_*``
and ``dbru_*`` on the east edge, and the register port, the test pins, ``clk`` and ``rst_n`` on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Edge
     - Pins
     - Usable length
     - Pitch
   * - West
     - 157
     - 1,300 um (beside the free-list macro)
     - 8.3 um
   * - East
     - 198
     - 1,080 um (between the link and descriptor macros)
     - 5.5 um
   * - South
     - 117
     - 1,600 um (the south strip)
     - 13.7 um

That makes 472 pins. The tightest pitch, on the east edge, is still 13 Metal3 tracks.

Floorplan
=========

The core is about 3,040 by 1,520 um, long west to east at about 2 to 1, sized for 52% utilization counted as standard
cells plus macros over the core area on the routed design. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West
     - 0 to 690
     - 0 to 1,520
     - ``in_*`` pins, ingress, enqueue, free list. Free-list macro at the north edge, pins south
   * - Bank row 0
     - 690 to 2,290
     - 1,329 to 1,520
     - Bank 0, low half west and high half east
   * - Channel A
     - 690 to 2,290
     - 1,059 to 1,329
     - Staging queues and capture registers of banks 0 and 1, write bus, two read buses
   * - Bank rows 1 and 2
     - 690 to 2,290
     - 676 to 1,059
     - Banks 1 and 2, back to back
   * - Channel B
     - 690 to 2,290
     - 406 to 676
     - The same for banks 2 and 3
   * - Bank row 3
     - 690 to 2,290
     - 215 to 406
     - Bank 3
   * - South strip
     - 690 to 2,290
     - 0 to 215
     - Register port, BIST, sequencer, ``reg_*`` and test pins
   * - East
     - 2,290 to 3,040
     - 0 to 1,520
     - Queue state, dequeue, XGEM, realign, DBRu. Link macro at the north edge, descriptor macro at the south edge.
       ``eg_*``, ``al_*`` and ``dbru_*`` pins

The y limits follow from 191 um rows and 270 um channels, and leave 215 um for the south strip. Halos come out of the
channels and the strip.

All macro signal pins lie on one long edge (the bottom edge in the LEF, on Metal2), and every macro faces that edge to
the logic it serves. No macro is turned by 90 degrees, because their supply pins run upright on Metal4 and the Metal5
straps must cross them.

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
     - West region, north edge
     - R0
     - South, into the west logic
   * - Link
     - East region, north edge
     - R0
     - South, into the east logic
   * - Descriptors
     - East region, south edge
     - MX
     - North, into the east logic

The 128-bit buses run west to east through the two channels and never cross a macro. Metal2 and Metal4 are vertical in
this kit, so the channels carry the buses on Metal3 and Metal5. Each channel carries one write bus and two read buses,
about 420 wires with control. A 270 um channel holds about 640 tracks on each of the two layers, and the power straps
take about a fifth of Metal5, so the buses use about 36% of the channel's tracks. The four rows leave about 755 um of
height for the two channels and the south strip. We start with the split above and settle it at the first global
route.

Power
=====

The grid uses TopMetal1 (vertical) and Metal5 (horizontal) straps over the Metal1 rails. The Metal5 straps cross every
macro's Metal4 supply pins. We plan TopMetal1 straps 10 um wide every 50 um per rail, and Metal5 straps 3 um wide every
30 um per rail, which leaves about 80% of Metal5 for the channel buses.

Each rail is fed at five TopMetal1 taps where the chip's straps cross the block, 10 um inside the core. These taps
are the only sources in every drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tap
     - x
     - y
   * - North 1, 2, 3
     - W/6, W/2, 5W/6 (about 507, 1,520, 2,533 um)
     - 10 um below the north edge
   * - South 1, 2
     - W/3, 2W/3 (about 1,013, 2,027 um)
     - 10 um above the south edge

The shift load is judged per group. That group's flops and clock branch switch at 200 MHz (four times the group's
shift rate, the 5 ns window), data at half of that, and all else is quiet.

Sizes and margins
=================

Trial synthesis
---------------

The T-CONT count is the one parameter that moves the area much. We synthesized the whole top at the slow corner with
the register policy of the flow (registers kept one to one with the RTL) at two counts:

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
match and snapshot selects. Even at 16 the block is twice the planned 31,000 cells. A synthesis with the hierarchy kept, at 24 T-CONTs, put
about 18,300 cells in the queue state, 12,700 in the realigner with its 8-beat buffer, 12,300 in the dequeue and
2,650 in each bank, where the plan had counted far less logic per flop. We therefore build 16 T-CONTs,
the end of the accepted range nearest the estimate. The outline below is sized from the 16 T-CONT netlist.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Macro (from the kit LEFs)
     - Count
     - Size (um)
     - Area each (um2)
     - Area (mm2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - 150,102
     - 1.201
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 2
     - 402.61 x 219.77
     - 88,482
     - 0.177
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 685.49 x 219.77
     - 150,650
     - 0.151
   * - Macros
     -
     -
     -
     - 1.528

The standard cell area is an estimate until the first synthesis. We take 31,000 cells, about 10,000 scan flops of about
60 um2 and 21,000 logic cells of about 13 um2, which gives 0.874 mm2 (28.2 um2 a cell). With that

* the core area is (1.528 + 0.874) / 0.52 = 4.62 mm2,
* at 2 to 1 the height is sqrt(4.62 / 2) = 1,520 um and the width 3,040 um,
* the macros take 33% of the core.

The bank array needs two macros side by side, 1,569 um of the 1,600 um region, which leaves 31 um for halos. The four
rows take 765 um of the 1,520 um height, and the rest goes to the two channels and the south strip. The first
synthesis gives the real cell area, and we resize the outline before RTL freeze.

Macro read path
---------------

The read path runs from the macro clock pin through the read access to the capture register beside DOUT. We take the
access time from the kit's slow Liberty (1.08 V, 125 C) at 0.107 ns clock slew and 5 fF load, add 5% late derate, and
subtract it with the 3% setup uncertainty and the capture flop's setup (about 0.35 ns for a scan flop at that corner)
from the period.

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
64 fF), which a capture register beside the pin never sees. The clock-path derate on the few hundred ps of tree that
the macro and its capture register do not share costs a few tens of ps more. Up to 0.2 ns of macro clock advance adds
to these margins. These figures rest on the kit's Liberty alone and are estimates until the routed design is timed.

Macro input hold
----------------

The macro inputs need 0.76 to 0.99 ns of hold at the slow corner for a 0.107 ns slew (DIN of the 1P macro 0.99 ns,
ADDR 0.85 ns), and up to 1.38 ns at the table's largest slews. A launching flop gives about 0.25 ns. With 0.2 ns of
clock advance and 0.05 ns of hold uncertainty, each pin needs about 0.6 ns more, which is one
``sg13g2_dlygate4sd3_1`` (0.54 ns, 16.3 um2). Hold is therefore repaired at the slow corner as well as the fast one.

About 810 functional macro inputs and some 200 BIST nets need such a cell, about 16,500 um2 or 1.9% of the estimated
cell area. That leaves about 6% of the 8% hold-buffer limit for chain hops and paths between groups at the fast
corner.

Drop budget
-----------

The limit is 2% per rail at 1.25 times the load, which is 1.6% at the load itself, or 19.2 mV at 1.2 V. It is counted
from the taps, and the drop in the chip's straps up to the taps belongs to the chip's own share. We estimate the
functional load at about 100 mW at the typical corner (40 mW of it in the macros), about 83 mA per rail.

A hand estimate treats the straps as two sheets, Metal5 along x at 0.103 x 30 / 3 = 1.03 ohm/sq and TopMetal1 along y
at 0.021 x 50 / 10 = 0.105 ohm/sq. Each tap feeds about 17 mA into their geometric mean of 0.33 ohm/sq, and the
spreading resistance from a 10 um tap out to 500 um is about 0.33 / (2 pi) x ln 50 = 0.2 ohm, so about 3.5 mV. Twice
that for the uneven load gives about 7 mV in the straps. The Metal1 rails add well under 1 mV between TopMetal1 straps
50 um apart. A rough grid model of the same straps puts the functional drop at about 10 mV and the worst shift group
at about 5 mV. All of these are estimates, and the drop analysis of both loads must confirm them.

Verification
============

The specification and a transaction-level SystemVerilog model come before the RTL. The testbench is self-checking
against the model and is written from *Yarmouth-UQM at its ports*. Its workload run prints the figures below, and its
activity gives the power.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Meaning
     - Limit
   * - ``enqueue_permille``
     - Ingress beats accepted per 1,000 cycles, a beat offered every cycle, 64 to 2,048 bytes
     - At least 1000
   * - ``dequeue_permille``
     - Egress beats of data frames (idle frames excluded) per 1,000 cycles, back-to-back allocations, every granted
       T-CONT backlogged
     - At least 1000
   * - ``read_permille``
     - Bank words read per 1,000 cycles in the same window, derived from the frames sent
     - Recorded
   * - ``first_word_latency_cycles``
     - Worst request-to-first-beat latency without contention, the first beat carrying data when data is queued
     - At most 8
   * - ``dbru_latency_cycles``
     - Worst request-to-DBRu latency
     - At most 5

The other runs are named in the design review table. BIST of all 11 macros is a bench run, so the gate simulation on
the final netlist covers it. The scan shift simulation, the shift drop, skew, the hold-buffer share, utilization and
chain balance are our own scripts.

Protocol models
===============

The findings of the two protocol models (segment ownership and packet order, and the bank and queue-state pipeline),
with the decisions they forced and what each model leaves out, are added here once the models have run.
