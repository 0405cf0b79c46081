==========================
Yarmouth-UQM design review
==========================

The plan was reviewed before design work began, against the requirements alone, by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show with a failing case. These are
R1 to R10 (serious) and m1 to m10 (minor). A second pass over the fixed plan found six more cases, C1 to C6. C7 came up
while the port specification was written, and it changes the floorplan. The plan and *Yarmouth-UQM at its ports* carry
every fix below.

The last column names the testbench run or the flow run that covers each finding. Model means the protocol models.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 1,500-byte packet is cut after 392 bytes and its first segment, with the descriptor, is freed. The next
       burst of that T-CONT then takes another packet's length and port ID. A resume in the last word of a segment
       also needs the next segment before its link read returns.
     - Serious
     - The head holds the packet's remaining bytes, port ID and next segment. The descriptor is read only for a new
       head packet, and the first read of a burst takes words w and w + 1.
     - resume
   * - R2
     - An empty T-CONT granted 25 words is left with 4 bytes after twelve 8-byte idle frames, which no idle frame can
       close.
     - Serious
     - Idle frames whose PLI covers the room, and a short idle of one zero word for 4 bytes (see C2 and C6).
     - fill
   * - R3
     - ``dequeue_permille`` counted every egress beat, which idle fill keeps at 1000 for any design. For 65-byte
       packets the data share is 950 per 1,000 at one read per cycle.
     - Serious
     - Only beats of data frames count, ``read_permille`` is recorded beside it, and the data-share limit for
       lengths of 16k + 1 to 16k + 4 bytes is stated and measured.
     - workload, short65
   * - R4
     - T-CONT 3 drains its only packet and frees tail segment 17, which T-CONT 5 reuses. T-CONT 3's next append
       writes link 17 and corrupts T-CONT 5's list. In a second case the dequeue reads the tail's link before an
       append rewrites it and follows a stale pointer.
     - Serious
     - A packet count per T-CONT and the three link rules of the queue state.
     - link_race, model
   * - R5
     - BIST after reset or during traffic overwrites the free list through the BIST ports. Every later pop returns
       segment 0 and the queues loop.
     - Serious
     - BIST starts only with traffic disabled and the datapath idle, or is refused with a status bit. At its end the
       free list initialises again and the queue state clears. Banks are tested two at a time.
     - bist, gate simulation on the final netlist
   * - R6
     - A disabled T-CONT keeps its 300 segments for ever, and still wins every grant for its old Alloc-ID after that
       ID has moved to another T-CONT.
     - Serious
     - A disabled T-CONT never matches. A flush returns its segments after its queued allocations finish, and a
       request keeps the T-CONT that it matched on arrival.
     - flush, regs
   * - R7
     - Six requests in six cycles overflow a 4-entry FIFO with no defined outcome. The lost request's commit is never
       returned, so BufOcc under-reports for ever.
     - Serious
     - An 8-entry FIFO with the commit made on entry. A request that finds it full is dropped before it commits and
       sets a sticky flag, and its DBRu is still sent.
     - fifo_full
   * - R8
     - A 2,064-byte packet dropped at its last beat must return 32 segments through ports that are already busy,
       while the next SOP follows a cycle later.
     - Serious
     - Nothing is returned. The held segments count as free and the next packet uses them.
     - oversize
   * - R9
     - In shift the functional paths from group g to g + 1 get 5 ns. With the T-CONT banks split over two groups the
       counter loop misses by about 2.4 ns.
     - Serious
     - Queue state, dequeue and DBRu share group 0, and the groups are numbered against the data flow so the main
       flow gets 15 ns. Other such paths are relaxed in the shift constraints with a written reason, hold kept.
     - Shift timing at placement and at sign-off
   * - R10
     - A 0.4 ns macro clock advance gives a 0.7 ns spread against the 0.6 ns skew limit, and still leaves macro input
       hold at the slow corner short by up to 0.28 ns.
     - Serious
     - At most 0.2 ns of advance, and hold repaired at the slow corner too, with delay cells on the macro inputs
       counted in the 8% hold-buffer share.
     - Clock tree run (skew and hold-share scripts), hold at sign-off
   * - m1
     - The latency table mixed register and port cycles, and drove the macro addresses through a 24 to 1 select in
       the same cycle.
     - Minor
     - One convention, with the head select registered in cycle 2. First beat on the port in cycle 7, DBRu in
       cycle 4.
     - workload, resume
   * - m2
     - A burst could send data appended after its commit, so committed exceeded queued and the DBRu over-reported.
     - Minor
     - A burst sends at most its commit.
     - random
   * - m3
     - Back-to-back bursts for one T-CONT selected a head that the previous burst had not yet moved.
     - Minor
     - The walk owns the head and the next burst starts from it.
     - workload, random
   * - m4
     - A registered commit could miss the snapshot of the next request.
     - Minor
     - The commit in flight is forwarded into the snapshot.
     - random
   * - m5
     - ``in_tcont`` of ``NUM_TCONT`` or more and ``al_size`` of 0 or 1 had no outcome, and 4 x 0 - 8 underflowed the
       commit.
     - Minor
     - Such packets are dropped at SOP and counted. Size 0 asks only for the DBRu, size 1 gets one zero beat and an
       error count, and the commit is floored at 0.
     - random, fill
   * - m6
     - ``rst_n`` and ``test_rst_n`` reach registers directly in the test modes with no input delay, which fails the
       check for unconstrained endpoints. After a reset the classifier may be in mid-packet.
     - Minor
     - Both pins are bounded where they act. The ingress discards beats until an SOP, and a reset cuts a burst.
     - resets, placement check in CI
   * - m7
     - Metal2 and Metal4 are vertical in this kit, so the channel buses had only Metal3, about 82% of its tracks.
     - Minor
     - Buses on Metal3 and Metal5, and channels widened from the south strip.
     - First global route
   * - m8
     - The SRAM fast view is characterised at -55 C and the cells' at -40 C.
     - Minor
     - None needed beyond stating the pairing, which the plan does under Names.
     -
   * - m9
     - Whole modules, floorplan regions and flop balance cannot all hold with 16 chains.
     - Minor
     - Chain counts per group are set after trial synthesis, whole T-CONT banks may move between groups, and 32
       chains are used if needed. The count is fixed at freeze.
     - Trial synthesis, chain check, scan shift simulation
   * - m10
     - The threshold test ignores packets not yet appended, so a T-CONT can pass its threshold by up to two packets.
     - Minor
     - Stated in the specification, and the model allows the tolerance.
     - random
   * - C1
     - Packets of 100 and 101 bytes are queued on one T-CONT, and requests of 30 and 100 words arrive back to back.
       They commit 112 and 89 bytes. The first burst sends 104 bytes, and the second, held to 89, cuts the 101-byte
       packet 9 bytes short although it has room for 392.
     - Serious
     - The unspent commit of a burst passes to the next waiting requests of the T-CONT, up to 4 S - 8 each, and only
       the rest is taken off committed.
     - resume
   * - C2
     - An empty T-CONT granted 5,000 words needs an idle frame with a PLI of 19,992, beyond the 14-bit field.
     - Serious
     - Idle frames in a loop, each with a PLI of at most 16,380, or 16,376 where 4 bytes would be left over.
     - fill
   * - C3
     - After BIST the free list starts again from 0 to 511, while the enqueue's prefetch and the segments held from an
       oversized drop still carry segment numbers. Those segments are handed out twice.
     - Serious
     - ``bist_end`` empties the prefetch and the held segments, clears the queue state and restarts the free-list
       initialisation.
     - bist
   * - C4
     - The walk fixes a frame's length for the room left and then puts an 8-byte underrun frame in front of it, so
       the burst runs 8 bytes past its grant.
     - Serious
     - The underrun frame's 8 bytes are counted against the room before the next frame's length is fixed and the head
       moves.
     - short65, random
   * - C5
     - A packet for T-CONT t is admitted, t is disabled, and a flush runs before the packet is appended. The append
       then links onto a tail that the flush has freed.
     - Serious
     - ``enq_pending`` per T-CONT. A flush starts only when t is disabled, has no queued allocation and no pending
       packet.
     - flush
   * - C6
     - A 68-byte packet served by 4-word grants sends 8 bytes a burst. With 4 bytes left, the rule that ends a
       fragment 4 bytes early leaves nothing to send, and the T-CONT stalls for ever.
     - Serious
     - The rule is removed. A gap of 4 bytes gets a short idle.
     - fill
   * - C7
     - A burst that starts at word 0 or 2 of a segment reads words w and w + 1 from banks 0 and 1, or 2 and 3, which
       share a channel. One read bus per channel passes only one of them in cycle 5, and the first beat misses the
       8-cycle bound.
     - Serious
     - Each bank has its own 128-bit read bus to the east. The channels carry two read buses each, about 36% of
       their Metal3 and Metal5 tracks with the write bus.
     - resume, workload, first global route

Checked and found to close
==========================

The reviewers also worked these through and found them to close. They are estimates from reading, and the runs named
must confirm them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Confirmed by
   * - Area, with the macros at 1.53 mm2 or 33% of the core, and the outline and region fit
     - First synthesis, placement check
   * - Pin pitch, tightest about 5.5 um on the east edge
     - Floorplan run
   * - Port budgets
     - Placed timing, sign-off
   * - SRAM read path without clock advance, +0.7 ns for the 2P 512x32
     - Placed and routed timing
   * - List walk at two cycles per hop, enqueue at 1000 per 1,000 for 64 to 2,048 bytes, staging depth never above two
     - workload
   * - DBRu encoding
     - random, regs
   * - Functional and shift drop with the planned grid, about 10 mV and 5 mV against 19.2 mV
     - Drop analysis of both loads
