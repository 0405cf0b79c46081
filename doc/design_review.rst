==========================
Yarmouth-UQM design review
==========================

The plan was reviewed before design work began, against the requirements alone, by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show with a failing case. These are
R1 to R10 (serious) and m1 to m10 (minor). A second pass over the fixed plan found six more cases, C1 to C6. The
architecture changed after that, while the ports were specified, after trial synthesis, and when the testbench, the
protocol models and the layout ran. Those changes are listed in the same form under Later changes and Protocol
models, each with the case that forced it. The plan and *Yarmouth-UQM at its ports* carry every fix below.

The last column names the testbench run (see *Yarmouth-UQM plan*, section Verification) or the flow run that covers
each finding. Bench results are those of the runs on commit 9a5b23d unless another run is named.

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
     - resume (first-word latency 8 at every offset class)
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
     - workload (999, see A6), short65 (972)
   * - R4
     - T-CONT 3 drains its only packet and frees tail segment 17, which T-CONT 5 reuses. T-CONT 3's next append
       writes link 17 and corrupts T-CONT 5's list. In a second case the dequeue reads the tail's link before an
       append rewrites it and follows a stale pointer.
     - Serious
     - A packet count per T-CONT and the three link rules of the queue state.
     - link_race, pipeline model
   * - R5
     - BIST after reset or during traffic overwrites the free list through the BIST ports. Every later pop returns
       segment 0 and the queues loop.
     - Serious
     - BIST starts only with traffic disabled and the datapath idle, or is refused with a status bit. At its end the
       free list initialises again and the queue state clears. Bank macros are tested two at a time, one bank per
       pass.
     - bist. BIST on the final netlist is not run yet
   * - R6
     - A disabled T-CONT keeps its 300 segments for ever, and still wins every grant for its old Alloc-ID after that
       ID has moved to another T-CONT.
     - Serious
     - A disabled T-CONT never matches. A flush returns its segments after its queued allocations finish, and a
       request keeps the T-CONT that it matched on arrival.
     - flush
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
     - Placement run 3 (shift setup +0.438 ns, hold +0.235 ns), sign-off run 4 (shift met at slow and fast)
   * - R10
     - A 0.4 ns macro clock advance gives a 0.7 ns spread against the 0.6 ns skew limit, and still leaves macro input
       hold at the slow corner short by up to 0.28 ns.
     - Serious
     - At most 0.2 ns of advance, and hold repaired at the slow corner too, with delay cells on the macro inputs
       counted in the 8% hold-buffer share.
     - Layout run 8: the skew check reads the macro clocks at most 0.076 ns ahead of the mean register (slow) and a
       core clock skew of 0.363 ns, the hold-share check 1,222 hold cells (1.14% of cell area), and sign-off meets
       hold by 0.098 ns or more in every mode and corner
   * - m1
     - The latency table mixed register and port cycles, and drove the macro addresses through a 24 to 1 select in
       the same cycle.
     - Minor
     - One convention, with the head select registered in cycle 2. First beat on the port in cycle 7, DBRu in
       cycle 4.
     - workload (latencies 8 and 5), resume
   * - m2
     - A burst could send data appended after its commit, so committed exceeded queued and the DBRu over-reported.
     - Minor
     - A burst sends at most its commit.
     - random, link_race
   * - m3
     - Back-to-back bursts for one T-CONT selected a head that the previous burst had not yet moved.
     - Minor
     - The walk owns the head and the next burst starts from it.
     - workload, random, fifo_full
   * - m4
     - A registered commit could miss the snapshot of the next request.
     - Minor
     - The commit in flight is forwarded into the snapshot.
     - regs, random, pipeline model
   * - m5
     - ``in_tcont`` of ``NUM_TCONT`` or more and ``al_size`` of 0 or 1 had no outcome, and 4 x 0 - 8 underflowed the
       commit.
     - Minor
     - Such packets are dropped at SOP and counted. Size 0 asks only for the DBRu, size 1 gets one zero beat and an
       error count, and the commit is floored at 0.
     - oversize, regs, random
   * - m6
     - ``rst_n`` and ``test_rst_n`` reach registers directly in the test modes with no input delay, which fails the
       check for unconstrained endpoints. After a reset the classifier may be in mid-packet.
     - Minor
     - Both pins are bounded where they act. The ingress discards beats until an SOP, and a reset cuts a burst.
     - resets, the flow's check for unconstrained endpoints in CI
   * - m7
     - Metal2 and Metal4 are vertical in this kit, so the channel buses had only Metal3, about 82% of its tracks.
     - Minor
     - Buses on Metal3 and Metal5, and channels widened from the south strip.
     - Layout run 5 (79 gcell edges over capacity at global route, routed without violations)
   * - m8
     - The SRAM fast view is characterised at -55 C and the cells' at -40 C.
     - Minor
     - None needed beyond stating the pairing, which the plan does under Names.
     -
   * - m9
     - Whole modules, floorplan regions and flop balance cannot all hold with 16 chains.
     - Minor
     - Superseded by A2.
     - See A2
   * - m10
     - The threshold test ignores packets not yet appended, so a T-CONT can pass its threshold by up to two packets.
     - Minor
     - Stated in the specification, and the model allows the tolerance.
     - regs, random
   * - C1
     - Packets of 100 and 101 bytes are queued on one T-CONT, and requests of 30 and 100 words arrive back to back.
       They commit 112 and 89 bytes. The first burst sends 104 bytes, and the second, held to 89, cuts the 101-byte
       packet 9 bytes short although it has room for 392.
     - Serious
     - The unspent commit of a burst passes to the next waiting request of the T-CONT, up to its 4 S - 8, and the
       rest is taken off committed in the cycle after the planning ends.
     - fifo_full, returned_commit, unspent_return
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
     - bist (traffic after BIST fills the whole buffer), segment model
   * - C4
     - The walk fixes a frame's length for the room left and then puts an 8-byte underrun frame in front of it, so
       the burst runs 8 bytes past its grant.
     - Serious
     - The underrun frame's 8 bytes are counted against the room before the next frame's length is fixed and the head
       moves.
     - short65, link_race, fill, random
   * - C5
     - A packet for T-CONT t is admitted, t is disabled, and a flush runs before the packet is appended. The append
       then links onto a tail that the flush has freed.
     - Serious
     - ``enq_pending`` per T-CONT. A flush starts only when t is disabled, has no queued allocation and no pending
       packet.
     - flush (a packet still arriving), segment model
   * - C6
     - A 68-byte packet served by 4-word grants sends 8 bytes a burst. With 4 bytes left, the rule that ends a
       fragment 4 bytes early leaves nothing to send, and the T-CONT stalls for ever.
     - Serious
     - The rule is removed. A gap of 4 bytes gets a short idle.
     - fill

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C7
     - A burst that starts at word 0 or 2 of a segment reads words w and w + 1 from banks 0 and 1, or 2 and 3, which
       share a channel. One read bus per channel passes only one of them in cycle 5, and the first beat misses the
       8-cycle bound.
     - Serious
     - Each bank has its own 128-bit read bus to the east, two per channel, about 36% of the channels' Metal3 and
       Metal5 tracks with the write bus.
     - resume, workload (first-word latency 8), layout runs 4 and 5
   * - A1
     - Trial synthesis of the whole top at 24 T-CONTs gave 71,836 cells against the planned 31,000, so the outline and
       every area-based budget of the plan were off by a factor of two.
     - Serious
     - ``NUM_TCONT`` is 16, the end of the accepted range nearest the estimate (62,836 cells, 9,731 registers). The
       core is sized from the synthesized netlist. The bench reads ``NUM_TCONT`` from CONFIG and uses the T-CONTs
       above it as bad ones.
     - Trial synthesis, floorplan check in CI, regs, oversize
   * - A2
     - With 16 T-CONTs the groups held 5,321, 2,740, 1,570 and 1,028 flops. The best split of 16 chains (8, 4, 2, 2)
       lies 23% off the mean, and the best split of 32 chains still 5.7%.
     - Serious
     - 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``). The free list and the link and descriptor wrappers move to
       group 3, which gives 4,607, 2,740, 1,486 and 904 flops in 15, 9, 5 and 3 chains. The new paths from group 3
       into the walk get 5 ns in shift and are relaxed with the other paths between groups, hold kept.
     - Stitching of placement run 3 (297 to 308 flops, worst 2.4% from the mean), chain check in CI. The scan shift
       simulation is not run yet
   * - A3
     - The link read address comes from the walk's register, so a hop takes three cycles. 65-byte packets span two
       segments and five words, and the short65 run measured 722 per 1,000 bytes of data frames against the stated
       950.
     - Serious
     - A 2:1 select (``link_rd_follow``) in front of the link macro's port B address takes the next segment from the
       link capture register, so a hop takes two cycles. Packet starts come from the link end flag, and the walk reads
       two words in one cycle inside a packet when it is behind.
     - short65 (972), workload, link_race, pipeline model
   * - A4
     - In layout run 2 setup repair pulled the capture register of ``u_bank2.u_high.dout[4]`` across its bank row. No
       wire crosses a row, so the read was routed round the bank array and missed by 4.85 ns at global route. About
       1,000 nets had pins on both sides of a row, and the extracted design missed by 5.3 ns with about 640 slew
       violations.
     - Serious
     - After global placement every cell on a macro edge's nets is moved to the pin side within 40 um of its pins,
       bank cells are mirrored into the channel their macros face, and the rest is placed again incrementally.
     - Placement run 3 (426 nets across a row, func setup +0.472 ns), layout run 5
   * - A5
     - In fifo_full, requests of 30 and 100 words for T-CONT 0 come one cycle apart. The second burst starts two cycles
       after the first ends, because the next job waited for the unspent-commit transfer and for an idle cycle after
       the wrap-up. The workload figure fell to 991.
     - Serious
     - The walk starts the next job in the cycle that ends the wrap-up, the next request takes its share of the
       transfer in that cycle, and the queue state passes a head written in that cycle through.
     - fifo_full, random, workload
   * - A6
     - In the workload run a burst opens with a short resumed fragment that ends its packet, and the walk inserts three
       underrun frames behind it, so one beat carries no data. ``dequeue_permille`` is 999 against 1000 (cycle 18,275,
       one beat in the two-state and two in the four-state simulator).
     - Serious
     - A fragment that ends its packet no longer leaves underrun frames behind it (commit cd45f2a).
     - workload (``dequeue_permille`` 1000 on commit cd45f2a and every bench run since)
   * - A7
     - The limits fix the ten supply taps. A tap that missed its strap or its supply pin would feed the drop analysis
       at a point that the chip cannot reach, and the drop would read low.
     - Minor
     - A check holds each point of the limits to a TopMetal1 strap of its own net and to a shape of that net's supply
       pin in the routed DEF, and writes the only feed points of our drop analysis. All ten passed.
     - Tap check and its bad input, ``make signoff`` on commit ebc4ee2 (``runs/release.rst``)
   * - A8
     - The configuration said that a release run applies the kit's extra DRC rules. A release of over 10,000 cells
       leaves them out, so a release would have shipped with them never run.
     - Minor
     - The comment says so, and ``make drc_full`` runs the drc check alone with the extra rules on a copy of the
       configuration.
     - Release run and full-deck DRC run (``runs/release.rst``)
   * - A9
     - The RTL check leaves 13 bits of ``u_realign.step_header``, the HEC of the XGEM header, to 20,000 random cycles.
       Their next state is a BCH and parity function of 31 walk registers, which synthesis builds as a tree of 256 XOR
       and XNOR gates. The check's SAT step cannot decide that cone within its conflict limit.
     - Minor
     - None in the design. The registers keep their names and polarity, so no retimed entry applies, and two such
       entries did not change the result. The equivalence check of the synthesized netlist passes.
     - RTL check (0 differences in the random cycles), equivalence check, the HEC check of every bench run
   * - A10
     - The timing models extracted their own parasitics without the cut resistances and the corner's capacitance
       scale. Timed alone by ``checks/model_ports.tcl``, the slow model written before commit e4e1d0c read 0.47 ns
       more setup slack on ``eg_data[15]`` than sign-off. The abstract blocked every layer over the whole die, pins
       included.
     - Serious
     - Each model reads the ECO stage's SPEF of its corner (0.02 to 0.09 ns optimistic on the paths compared). The
       abstract cuts each pin out of its layer's blockage with one routing pitch around it.
     - ``make model_ports``, ``make handoff`` and ``make handoff_bad`` (``runs/release.rst``)
   * - A11
     - Two traces of the clock groups matched a cell name as a pattern against the list of patterns, so neither
       passed a clock buffer or gate. A flop behind one would have been left out of its group.
     - Minor
     - Both match the name against each pattern. Every flop of this netlist hangs on its group's mux before the tree,
       so the placement with the fix is the same byte for byte.
     - Chain check, scan shift simulation, a placement rebuilt with the fix
   * - A12
     - One-beat packets (1 to 16 bytes) offered back to back move in 500 of 1,000 cycles with no grant and 484 with
       grants, and two-beat packets in 999 with grants. Each packet takes two writes of the link port (its end flag
       and the tail link of its append), and the two-entry append queue passes two packets in four cycles. One-beat
       packets fill 702 of 1,000 egress bytes with data, because the walk hops a segment in two cycles.
     - Serious
     - The enqueue writes no link entry for a packet's end, its append queue has three entries and its prefetch five,
       and the walk keeps its chain across bursts (see E1 to E20). One-beat packets move every cycle with no grant.
       The plan and the interface specification state the rates that stay below one word a cycle, and each is
       listed as a miss.
     - short65 figures of every length (run on commit 3b32a6a)
   * - A13
     - With packets of 1 to 4 or 17 to 24 bytes and grants of 256 words requested back to back, every burst after the
       first starts one cycle after its predecessor's last beat, against the rule that such a burst follows without a
       gap.
     - Serious
     - The wrap-up runs during the fill, a burst of 29 words or more that starts over a wrap-up opens with underrun
       frames, and the unspent commit returns without holding the wrap-up (A20). A head at a packet end takes a packet
       appended while the burst's last or second-last packet is planned, in the cycle after the step that ends the
       last one, and the next job can start then (A21, A22).
     - burst_gap
   * - A14
     - Mutants 21, 24, 90 and 107 survive the bench. 21 (a bank clock inverted) shows only when one bank is read in
       two consecutive cycles and both words are sent, which the walk never does. 90 needs three words staged in bank
       3, which takes at most one. 24 and 107 change no port in any case found.
     - Minor
     - A shift check of the macro clocks now catches 97. Each attempt on the others is recorded. The proof on 24 did
       not finish, and the part of 107 that no proof covers rests on reading the walk.
     - Mutant check on commit efb0e8b (28 of 30, 18 of 20)
   * - A15
     - A burst ends exactly at a segment's end while the head finisher writes back another T-CONT's head and frees
       its segment. The wrap-up's deferred free and the finisher's free fall in one cycle and enter the walk's free
       queue as one push, so a segment is lost and FREE_COUNT reads 511 at rest.
     - Serious
     - The free queue takes up to three segments a cycle: two from a step or one from the wrap-up, and one from the
       finisher.
     - free_pair
   * - A16
     - A burst starts over another T-CONT's wrap-up with its head at word 0 and no next segment, and its first frame
       runs into the next segment. The finisher's link read takes the start cycle, the start's read of the head
       segment's link comes back a cycle late, and ``eg_valid`` falls for a cycle inside the burst.
     - Serious
     - The finisher's read waits in a start cycle, so the start's chain read returns in s + 3 and the words of the
       next segment are planned with lead to spare.
     - burst_hole
   * - A17
     - bist_start written with flush_start, or flush_start during a BIST: the flush follows the March patterns in the
       link memory into the free list and never ends, and FREE_COUNT reads 515 after the BIST.
     - Serious
     - flush_start is ignored while BIST runs, and a write of bist_start with flush_start refuses the BIST.
     - flush_bist
   * - A18
     - STATUS reads 0x191 during the initialisation after a flush_start, and 0x190 and 0x1B0 during flushes: dq_idle
       with flush_busy.
     - Minor
     - STATUS and the BIST start take dq_idle masked by the pending flush.
     - status_flush
   * - A19
     - T-CONT 0 holds two 400-byte packets, with requests of 40 words in cycle c and 100 words in c + 2. The link of
       the head's segment returns in the first burst's wrap-up, but the head goes to the finisher, which reads it
       again, and the second burst starts in e + 3.
     - Minor
     - A head whose link returns in the wrap-up is written back then, or a cycle later when it stands at word 0 of
       the next segment. A head without its next segment reads that link in the wrap-up, and a job of the same
       T-CONT waits for it instead of for the finisher.
     - same_tcont_burst
   * - A20
     - T-CONT 0 holds 158 bytes of short packets, a 20-word burst leaves 71 bytes of its commit unspent and a burst
       of T-CONT 2 follows at once. A DBRu request of T-CONT 0 in e - 1 reads BufOcc 22 instead of 40, because the
       return waited for a cycle without a counter update of the walk. The transfer to waiting requests also held
       the wrap-up, so bursts of 10, 14 and 21 to 24-byte packets started a cycle late.
     - Serious
     - The unspent commit passes to the next waiting request of the T-CONT only, and the rest returns in the cycle
       after ``job_done``, in which the walk sends no counter update. No wrap-up waits for the transfer.
     - returned_commit, unspent_return, burst_gap
   * - A21
     - T-CONT 1's burst plans its last queued packet while a new packet of T-CONT 1 is appended. The head then ends
       at a packet end whose link is asked only after the append, and T-CONT 4's burst behind it starts in e + 3.
       A head set in the cycle its link returns, or the cycle after, misses that result and reads the link again.
     - Minor
     - An append with one unplanned packet ahead of it is kept until the next start, and a head left at that
       packet's end loads the appended packet a cycle later (``append_head``). The walk keeps the last two link
       results (``head_link_last``) and takes a match for the head from them.
     - tail_append
   * - A22
     - As A21, but the packet is appended while the packet ahead of the burst's last one is still planned, so
       ``append_take`` still counts two unplanned packets and the append is not kept. The wrap-up waits for the old
       tail's link and the new descriptor, and a burst of another T-CONT under the back-to-back rule starts up to
       two cycles late (33 of 1,250 bursts in the run).
     - Minor
     - An append with two unplanned packets ahead of it waits in a registered copy and is taken in the cycle after a
       step that ends a packet (``append_late``), so the count needs no term from the step. A head left in front of a
       taken packet is written back from the append registers in the cycle after the step, and the next job can
       start in that cycle.
     - append_ahead (run on commit e080118)

Protocol models
===============

The counterexamples of the protocol models (see *Yarmouth-UQM plan*, section Protocol models) are reviewed like the
other findings. No bench run replays either of them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Segment model: a single pending flag per T-CONT is cleared by the first of two packets' appends, so a flush
       starts while the second packet is still in the enqueue and its append lands on a flushed T-CONT.
     - Serious
     - ``enq_pending`` covers every packet of the T-CONT that is admitted and not yet appended. The RTL sets it from
       every place such a packet can be (ingress, open packet, append queue, append port).
     - Segment model (seeded fault 10). flush run, with one packet arriving instead of two
   * - M2
     - Pipeline model: a link read issued in the append cycle, or by a head that reaches the old tail in the
       tail-write cycle, returns the unwritten entry, and the walk follows it.
     - Serious
     - The new first segment is handed to the head in the append cycle and in the tail-write cycle. The RTL's walk
       never reads the link of a T-CONT's tail instead.
     - Pipeline model (seeded faults 2, 6 and 7). link_race sweeps the arrival over -12 to +40 cycles in steps of 2,
       which is near but not an exact replay
   * - M3
     - Pipeline model: a hand-off answers the link, and the descriptor read that went out with it is dropped, so the
       head never learns the new packet's length and the walk stalls.
     - Serious
     - A hand-off answers only the link, and the descriptor is still taken. In the RTL a head at a packet end takes a
       descriptor that arrives in the same cycle.
     - Pipeline model (seeded fault 8). link_race, random

Short packets
=============

The change of *Yarmouth-UQM plan*, section Short packets, was reviewed like the plan: a reviewer with no part in it
got the requirements and the plan with the change, and worked the cases below through it. E1 to E3 are serious. The
plan and the RTL carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The walk keeps its chain for a start whose head segment equals the reader's segment. T-CONT 1's only packet P
       sits in segment 40, a grant sends it and the wrap-up frees 40. Segment 40 is popped again for packet Q of the
       same T-CONT, whose append sets the head to 40. The next request keeps P's chain, so Q leaves with P's length
       and port ID, or the walk never reads the link of 40 and stops.
     - Serious
     - A chain is kept only while ``chain_live`` is set. A start with reads and every word read set it. A start
       without reads, and the free of the reader's segment, clear it. An append to an empty T-CONT always finds it
       clear.
     - link_race, stale chain case
   * - E2
     - The flush of a disabled T-CONT starts in the cycle after the last append and reads the link of the old tail
       while the queue state writes it. With no end entry from the enqueue, the entry is left from the segment's
       earlier life, so the flush frees a segment of another list.
     - Serious
     - None needed. ``enq_pending`` stays high in the cycle after ``app_valid``, when the tail link reaches the
       macro, and the flush's first link address reaches the macro four cycles later at the earliest. Release 1.0
       has the same timing. The plan now states it.
     - flush, flush command swept round the last beat of a late packet
   * - E3
     - About 150 added flops in the enqueue put group 2 at 327 flops a chain against a mean of 309, 5.9% over.
     - Serious
     - A three-entry append queue whose ``append_ok`` counts the entry that leaves in the same cycle, and a five-entry
       prefetch: 74 flops more in the enqueue and 2 in the walk. Group 2 comes to 312 a chain, 1.7% over the mean.
     - Chain check
   * - E4
     - The Enqueue section still says that the enqueue stalls between packets of one beat, which gives 500.
     - Minor
     - The section lists the causes of ``in_ready`` low.
     - short65, one-beat ingress alone
   * - E5
     - The wrap-up and start cycles are not defined for a burst with no fill, and two rules name different cycles
       for a fill of several steps.
     - Minor
     - The plan gives the wrap-up and start cycle for a burst with no fill, with a fill, held by a head that waits
       for its link, and where the keep test is made. The RTL already did this.
     - fill and resume, bursts back to back in each shape; short65, burst gaps from 1 to 70 bytes
   * - E6
     - The 5-byte figure said 12 or 13 bytes a grant. A 20-word grant at one frame per two cycles carries 2 or 3
       frames, 10 or 15 bytes.
     - Minor
     - Figure corrected, with how the 50 committed bytes pass to the next requests.
     - short65, 5-byte grants
   * - E7
     - The bounds text gave 1000 both ways for 17 to 20 bytes, whose share is bounded at 875, and 0.4 frames a
       cycle where 25 to 28 bytes give 0.44. The assumptions were not stated.
     - Minor
     - Bounds per length range, with the assumptions listed.
     - short65 and the burst-gap sweep
   * - E8
     - With one-beat packets admission is tested in consecutive cycles. It was not stated whether the test counts
       the packet admitted in the cycle before, nor how far a T-CONT can pass its threshold.
     - Minor
     - The test counts packet t's segment once, through the output register and ``reserved``. The threshold flag
       lags by 7 cycles, so a T-CONT can pass its threshold by up to 112 bytes with one-beat packets, as
       *Yarmouth-UQM at its ports* now states.
     - oversize, one-beat packet then a long one at the admission limit; regs, threshold with one-beat packets

A second review, of the plan as fixed for E1 to E8 and with the walk change rewritten (``start_pop``, underrun
frames that open a burst, the wrap-up rules), found E9 to E20. Its E9 to E12 did not stand against the RTL, and the
plan now shows each with its case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E9
     - A burst cuts packet P of T-CONT 1, the T-CONT is disabled and flushed, and the flush frees the reader's
       segment without clearing ``chain_live``. The segment returns as the head of a new packet of T-CONT 1, and the
       next request keeps the stale chain.
     - Serious
     - None needed. A start keeps the chain only while the walk is busy with the same T-CONT, and the flush leaves
       its wait state only when neither the walk nor the finisher is on that T-CONT, so the next start builds the
       chain from the head. The plan states that the closure rests on that flush condition.
     - flush, cut and flush at several offsets with the segments reused
   * - E10
     - A kept chain survives the end of BIST, which clears the queue state and initialises the free list.
     - Serious
     - None needed. BIST starts only with the datapath idle, and no request is taken during BIST or the free-list
       initialisation, so the first start after it comes from an idle walk.
     - bist
   * - E11
     - A burst cuts the tail packet, the walk asks for no link of the tail, a packet is appended while the walk is
       idle, and the next request keeps the chain. Nothing asks for the tail's link and the walk waits for ever.
     - Serious
     - None needed. While planning, and in a keep cycle, the walk asks for the link of the chain front whenever the
       front is not the tail (a register) and no chain read is pending, so the request comes in the cycle after
       ``app_valid`` and the macro reads one cycle after the write.
     - link_race, stale chain case; burst_gap
   * - E12
     - Free count 33, one-beat packets at t and t + 1, a 2,048-byte packet at t + 2: the test at t + 2 counts the
       segment of the packet at t neither way and admits the long packet.
     - Serious
     - None needed. ``reserved`` drops at the edge that ends the accept cycle, when the beat leaves the output
       register, so the long packet is tested against 31 and refused. The plan states the edge.
     - oversize, admission at 33 and 32 free segments
   * - E13
     - With 17 to 24 bytes both ways, banks 0 and 1 are loaded exactly to one access per cycle, and the head word
       read again at each burst start makes the bound unreachable. The Enqueue section said banks 1 to 3 see at
       most one write in four cycles, which is false for two and three-beat packets.
     - Minor
     - 17 to 24 bytes both ways listed as a miss with its cause. The bank statement corrected.
     - short65, 20, 24 and 28 bytes
   * - E14
     - The bounds for 25 to 28 and 29 to 32 bytes gave ranges where each range has one value, and lengths whose
       frame is shorter than their ingress footprint were given shares that hold only while a backlog drains.
     - Minor
     - Tables rebuilt with the sustained values and the bench's windows stated.
     - short65
   * - E15
     - Several measured figures had no cause (985 data beats for 16 bytes, the frames of ten 5-byte packets) or a
       cause that the plan contradicts (the 24-byte late start, the isolated 5-byte grant).
     - Minor
     - Each cause given or corrected.
     - short65, burst_gap
   * - E16
     - The threshold overshoot of 112 bytes holds only for one-beat packets: five of them and a 2,048-byte sixth are
       all admitted on the stale flag.
     - Minor
     - The overshoot is stated in packets, the crossing packet and up to six more.
     - regs, threshold with one-beat packets
   * - E17
     - A first frame of one lane is followed by its underrun frame, which would pass the end of a 3-word grant on a
       resumed 4-byte fragment.
     - Minor
     - The RTL sends no underrun frame with less than 8 bytes of room. The plan now says so.
     - fill
   * - E18
     - The scan table's counts came from another synthesis than release 1.0's stitching map.
     - Minor
     - Table redone against release 1.0's map and the synthesis of the change.
     - Chain check
   * - E19
     - An isolated 20-word grant on 5-byte packets carries one frame, and the plan gave no bound for it.
     - Minor
     - Bound of two frames derived and the gap listed as a miss: the next packet's descriptor arrives in cycle s + 5
       of a burst whose last beat is planned by then.
     - short65, 5-byte grants
   * - E20
     - The protocol models had not been run on the change.
     - Minor
     - ``pipeline_eco.m`` models the change (see Protocol models).
     - make model

Checked and found to close
==========================

The reviewers also worked these through and found them to close, as estimates from reading. The last column gives
what the runs have shown since.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Area, with the macros at 1.53 mm2 or 33% of the core, and the outline and region fit
     - Did not close. The cells came to twice the estimate (A1), the macros take 28% of the core of layout run 5, and
       placement run 3 reached 50.1% utilization
   * - Pin pitch, tightest about 5.5 um on the east edge
     - 6.1 um on the east edge of the core of layout run 5, with 504 pins after A2
   * - Port budgets
     - Placement run 3 met func setup (+0.472 ns). Sign-off run 4 missed setup by 0.520 ns on an internal path.
       The sign-off of layout run 8 met setup by 0.194 ns and hold by 0.098 ns in every mode and corner
   * - SRAM read path without clock advance, +0.7 ns for the 2P 512x32
     - Worst bank read +0.60 ns in placement run 3. Setup met in the sign-off of layout run 8 (+0.194 ns worst over
       all paths)
   * - List walk at two cycles per hop
     - Closed only with the link read select (A3)
   * - Enqueue at 1000 per 1,000 for 64 to 2,048 bytes
     - workload and short65, 1000
   * - Staging depth never above two
     - Not measured. No offered beat waited in the workload and short65 windows
   * - DBRu encoding
     - regs, random
   * - Functional and shift drop with the planned grid, about 10 mV and 5 mV against 19.2 mV
     - Not analysed on a routed design. A dry run on an early netlist gave 2.4% (VDD) and 2.8% (VSS) for the shift
       load of group 0 at 1.25 times the load, above the 2% limit
