Bench runs
==========

The bench has twelve configured runs, the most that the sign-off command takes, so new sections go into the existing
runs. The sign-off command builds it in the two-state simulator and runs each once, and the same runs pass in the
four-state simulator. All twelve together take about 5 s of simulation in the two-state simulator and 6 s in the
four-state one. Runs may name several tests, separated by commas. burst_gap was long kept outside them as a listed
miss (see Burst gaps with very short packets). It passes since the corrections of section Faults found at the ports
and is now part of run ``link_race,burst_gap``, and no run is left as a listed miss.

First runs on the integrated RTL
--------------------------------

The first runs against the whole RTL found six faults, each against a rule of the interface specification:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Cause and fix
   * - B1, gaps of 1 to 4 cycles between bursts requested in time
     - workload, short65, random
     - the next job of a T-CONT waited for the unspent-commit transfer and an idle cycle; the next request now
       takes its share in the cycle its predecessor ends
   * - B2, an uncontended burst that opened with an underrun frame
     - regs, resume, fill, oversize
     - a one-lane first frame now has its underrun frame after it
   * - B3, the RTL's own assertion that committed never exceeds queued
     - fifo_full
     - the transfer took its T-CONT from a FIFO slot that a new request could already hold
   * - B4, 65-byte data share of 722 against 950
     - short65
     - a link hop took three cycles; a select in front of the link macro's read address takes the next segment
       straight from the capture register, so a hop takes two
   * - B5, a gap inside a burst and then no more bursts
     - random
     - fixed with B1 (a head handed to the finisher kept a deferred free)
   * - B6, one beat without data after a short resumed fragment
     - workload
     - the walk inserted three underrun frames after a fragment that ended its packet

Figures
-------

Sign-off bench check on the RTL of commit cd45f2a, all 16 items passed:

::

    PASS  bench        16 of 16 items passed, 37 s
    figures: bench_enqueue_permille=1000 bench_dequeue_permille=1000 bench_data_share_permille=999
    bench_read_permille=1001 bench_first_word_latency_cycles=8 bench_dbru_latency_cycles=5
    bench_resume_first_word_latency_cycles=8 bench_short65_enqueue_permille=1000 bench_short65_dequeue_permille=1000
    bench_short65_data_share_permille=997 bench_short65_read_permille=1047

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - Commit cd45f2a
   * - ``dequeue_permille``
     - 991
     - 1000
   * - 65-byte data share
     - 722
     - 997
   * - ``first_word_latency_cycles``
     - 8
     - 8
   * - ``dbru_latency_cycles``
     - 5
     - 5

Mutants and coverage
--------------------

The sign-off command's mutant check draws 30 general and 20 control mutants of the RTL. The first draw on the
integrated design left too many survivors, and each round of better tests was measured with the same draw.

.. list-table::
   :header-rows: 1

   * - Bench
     - General caught (bar 26)
     - Control caught (bar 14)
   * - commit cd45f2a
     - 24
     - 13
   * - all 16 T-CONTs in the random run, signed FREE_COUNT checks (bd9a1a4)
     - 25
     - 15
   * - requests that leave commit unspent at every FIFO fill level (7ee2fa0)
     - 26
     - 15
   * - stuck cells in BIST, shift with the sequencer, one-beat packets (on 0e0ac39)
     - 28
     - 17
   * - macro clock watch in shift, short-packet windows, cut bursts back to back, one-word reads under long packets
       (on efb0e8b)
     - 28
     - 18

The coverage check reached 1,758 of 1,770 lines (99.3%) and 806 of 815 branches (98.9%) on commit 7ee2fa0, and the
same with each round of new sections since. The last round, in the bench check of the sign-off command on commit efb0e8b:

::

    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 289 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Survivors answered
------------------

Five of the nine survivors on 0e0ac39 now fail a run. Each new section checks a rule of the interface
specification or of the plan.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - New section
   * - 9, ``u_mbist.free_zeros`` stuck at 1
     - bist
     - The two-port 512x16 model reads stuck cells from a package of the bench. A stuck-at-1 cell in the free list
       (word 0x1A5, bit 5) and a stuck-at-0 cell in the link memory (word 0x0C3, bit 12) must give BIST_FAIL 0x300,
       and the next start must clear it.
   * - 15, the phase counter stepping 0, 3, 2, 1
     - resets
     - Shift, with the sequencer reset while ``test_clk`` is stopped. Before stitching, ``reg_ack`` may change only
       on edges 4k + 3 and ``dbru_valid`` only on edges 4k, each for one period of its group, and a register read
       and a DBRu-only request are answered within 4 and 5 of their group's edges.
   * - 99, no shift clock for group 3
     - resets
     - The same section. The register read in shift gets no acknowledge.
   * - 109, the second skid entry dropped
     - link_race
     - 250 one-beat packets offered every cycle while a 1,500-word grant reads 150 one-word packets of another
       T-CONT, every beat checked against the model.
   * - 97, the free-list macro's clock gate held open in shift
     - resets
     - The two-port 512x16 model counts the rising edges on its four clock pins while the bench watches, and the
       shift section watches from the first shift edge until both clocks have stopped again. Any edge fails the run
       with the instance that saw the last one. The mutant gives 1,032 edges on ``u_freelist.u_sram.u_macro``.

The draft shift test got no acknowledge because of the two-state simulator, not the RTL. When a class writes a pin
through the interface, that simulator does not evaluate logic without a clock again, so ``test_mode & scan_en``
stayed 0 and the group clocks never switched to the shift clocks. The four-state simulator gave the acknowledge on
edge 4107 (4k + 3) from the same bench. Only ``test_mode``, ``scan_en`` and ``test_rst_n`` reach logic without a
clock, so the testbench now copies these three from the interface in a process of its own.

On a netlist with chains ``scan_out`` leaves 0, and the same section shifts 1,024 ones and then 1,024 zeros through
every chain instead. Each output must change only on its group's edges, read all ones and then all zeros, and fall
exactly once. This part passed on the final netlist of layout run 8 in sign-off's gate simulation (run resets, 8,192
shift edges, with all-ones and three seeded power-up states), as did the bist run with its stuck cells.

The sign-off command forbids a bench that reaches inside ``dut``, so the clock watch sits in the macro model, which
the gate simulation also uses. It needs no guard on the stitched netlist, since it names no instance. It covers the
free-list and link macros only: the bank and descriptor macros run on the kit's models, and watching them would need
models of our own for them in the sign-off configuration.

The survivors left, with the attempt made on each. The mutant check builds the bench in the two-state simulator
(its build runs the mutated netlist there, with every run started from all ones), and the four-state simulator gave
the same verdict for mutant 21 on the workload and resume runs.

- 21, the clock of bank 1's low-half macro inverted at its gate. The macro then reads on the falling edge, and its
  capture register holds the next read's data one cycle early. That shows at a port only when bank 1 is read in two
  consecutive cycles and the low half of the first word is sent. A diagnostic build with probes on the banks counted
  every pair of consecutive reads: within a burst the walk takes a packet's words in order, so it never reads one of
  banks 1 to 3 in two consecutive cycles, and at a burst boundary the word read just before the next burst's first
  read is always an over-read that the planner drops, because the job that follows starts in the cycle that finds the
  burst full. The new resume section (two T-CONTs of 96-byte packets, 9 and 10-word grants cut inside word 1, each
  followed at once by the other T-CONT's grant) gives such pairs, and the mutant passes it. BIST reads consecutive
  addresses only in March C-'s last element, where every word holds the same value. We take the mutant as unobservable
  in any simulation without delays.
- 24, the walk's generation bit without reset. The bit only serves to compare with the generation tags of link and
  descriptor reads in flight, and each tag is written together with its busy bit, which resets. A proof was tried with
  a miter of two copies of ``uqm_walk`` (one with the bit reset, one starting at 1 and never reset, outputs compared
  every cycle after one reset) in sby with abc pdr. It ran for 25 minutes without an answer.
- 90, slot 2 of bank 3's staging queue. It needs three words staged in bank 3. Banks 1 to 3 take at most one write
  every four cycles and are read in at most two consecutive cycles, so a word leaves their staging queue before the
  next one arrives (*Yarmouth-UQM plan*, section Enqueue). The probes saw at most two staged words in bank 0 and one
  in banks 1, 2 and 3 over all twelve runs, with the longest read runs four cycles in bank 0 and two in the others.
  The new link_race section (one-word packets read back to back while 1,000-byte packets arrive every cycle) did not
  raise bank 0 above two. No traffic reaches slot 2 in banks 1 to 3.
- 107, one select of the enqueue's link entries (``link_done`` stuck at 0 in the data of entry 0). A k-induction proof
  of ``uqm_enqueue`` alone (sby, depth 16, and abc pdr) shows that entry 1 of the link queue only ever holds an end
  flag, given the ingress beat order (bank n for beat n mod 4, SOP only outside a packet) and the tail-link rule (the
  write port is taken only in the cycle after an append). So the mutant changes only the word written at a packet's
  last segment. The queue state's tail link rewrites that word when the next packet of the T-CONT appends, and the
  walk never uses the link of a tail segment before then (it drops a read whose segment is the tail), so no port shows
  it. The second half is read from the RTL, not proved.

Short packets
-------------

The short65 run now measures every packet length from one to four beats as well as 65 bytes, each from a backlog
of 150 or 200 packets for T-CONT 0. A 160-cycle window takes the backlog's arrival with no grant running, and a
window of 1,000 cycles (2,000 for 65 bytes) follows with the packets offered back to back and grants of 256 words
back to back. The run fails when 64 or 65-byte packets leave a cycle without a beat, and keeps the 950 floor on the
65-byte data share. Figures from the bench check of the sign-off command on commit efb0e8b, per 1,000 cycles:

.. list-table::
   :header-rows: 1

   * - Length
     - ``enqueue_alone``
     - ``enqueue``
     - ``dequeue``
     - ``data_share``
     - ``read``
   * - 16 bytes, ``short65_beats1_``
     - 500
     - 484
     - 937
     - 702
     - 468
   * - 32 bytes, ``short65_beats2_``
     - 1000
     - 999
     - 1000
     - 1000
     - 796
   * - 48 bytes, ``short65_beats3_``
     - 1000
     - 1000
     - 1000
     - 992
     - 861
   * - 64 bytes, ``short65_beats4_``
     - 1000
     - 1000
     - 1000
     - 994
     - 889
   * - 65 bytes, ``short65_``
     - 1000
     - 1000
     - 1000
     - 997
     - 1047

One-beat packets reach half the required ingress rate, and two-beat packets lose one cycle in the 1,000. A
diagnostic build with probes in ``uqm_enqueue`` found every stalled beat of the 16-byte window waiting for
``append_ok``, a subset of them also for ``link_ok``, and none for a segment or a bank write. Three limits meet there,
each at or near one packet in two cycles:

- The link write port. A one-segment packet pushes one link entry, the end flag of its segment, and its append makes
  the queue state write the tail link one cycle after ``app_valid``. The tail link has priority, so every packet
  costs two cycles of a port that takes one write per cycle.
- The append queue. It has two entries, and a packet holds one from the cycle after its last beat until its word
  retires three cycles later. ``append_ok`` is registered, so it does not see a pop in the same cycle, and two
  packets go through in four cycles.
- The segment prefetch. Four segments cover a pop latency of four cycles plus the cycle in which ``reserved`` is
  updated, so one segment a cycle cannot be kept up (4 in 5 cycles).

The end-flag entry that the enqueue writes for a packet's last segment is never used: the tail link rewrites that
word before the walk may read it (see survivor 107). A functional ECO in ``uqm_enqueue`` would remove all three
limits:

- push no link entry for the end of a packet (``link_push_count`` counts ``link_inner`` only)
- give the append queue four entries, shifted like the staging queues
- raise ``PREFETCH`` from 4 to 6.

A copy of the RTL with these changes, outside the repository, passed all twelve runs in the two-state simulator.
One-beat packets then moved every cycle with no grant running (``short65_beats1_enqueue_alone_permille`` 1000 against
500), two-beat packets gave 1000 against 999, and the figures of the other lengths and of the workload did not
change. With back-to-back grants of one-word packets the 16-byte ingress rose from 484 to 516 only, since every word
of both streams then uses bank 0 and its reads take 468 of the 1,000 cycles. That is why the plan states the rates
from 64 bytes only. The in_ready low count of the link_race one-beat section fell from 248 to 150.

On the egress, one-beat packets fill only 702 of 1,000 egress bytes with data frames. The walk needs a two-cycle link
hop for every segment, so it reads a one-segment packet at most every other cycle (468 reads per 1,000 cycles), and
the planner inserts underrun frames between them. The ECO above does not change that.

Burst gaps with very short packets
----------------------------------

While looking for survivor 21 a diagnostic case found bursts that start one cycle late. T-CONT 0 holds 150 packets of
20 bytes, grants of 256 words for it follow each other back to back, each requested long before the previous burst
ends, and 200 packets of 64 bytes arrive for T-CONT 1 meanwhile. Every burst after the first then starts one cycle
after its predecessor's last beat, against the rule of the interface specification that such a burst follows without a
gap. A sweep of lengths 1 to 70 bytes with the same traffic failed for 1 to 4 and 17 to 24 bytes and passed for all
others, and 24-byte packets failed the same way in a drain of two T-CONTs. Grants of that size carried mostly underrun
frames (one 24-byte data frame, seven underrun frames and a second data frame in a 32-word grant). The RTL is frozen,
so the rule needs either a stated exception for packets of one or two words or an ECO in the walk.

The case is now the bench run burst_gap, a listed miss that ``make bench_misses`` runs in the four-state simulator,
outside the twelve configured runs because the mutant check needs every configured run to pass with no mutant on. It
takes the same traffic for 20, 24 and 64-byte packets and ends with one error for each length whose bursts miss the
model's rule. On commit 6a08ff8 it failed for 20 and 24 bytes, in every burst after the first that carried data of the backlog
(all but the last such burst for 24 bytes), and passed for 64 bytes:

.. list-table::
   :header-rows: 1

   * - Length
     - Bursts under the rule
     - Late
     - First late start (cycle)
     - Due (cycle)
     - Longest gap (cycles)
   * - 20 bytes
     - 8
     - 6
     - 970
     - 969
     - 1
   * - 24 bytes
     - 7
     - 4
     - 3564
     - 3563
     - 2
   * - 64 bytes
     - 12
     - 0
     -
     -
     - 0

::

    ERROR: tb/uqm_bench.sv:1064: burst gap: 20-byte packets, T-CONT 0, request 1 (cycle 899) starts in cycle 970
    against 969, the cycle after the previous burst's last beat; 6 of 8 bursts late, longest gap 1
    MISS burst_gap reproduced

Weaknesses seen
---------------

- With ten 5-byte packets queued, every 20-word burst carries one data frame followed by eight underrun frames, so
  it sends 5 of its 50 committed bytes (resume run, requests 54 to 73). The specification allows underrun frames
  anywhere in the data part, so the bench accepts it, but the egress wastes most of such a grant.
- One-beat packets back to back: see Short packets above. The interface specification now states the rates.

Bench of the functional ECO
---------------------------

The ECO of ``uqm_enqueue`` and ``uqm_walk`` comes with a bench change, kept as ``eco/tb.patch`` and applied to a copy
of ``tb/`` beside the RTL patch. The configured runs are still the twelve of release 1.0, and all twelve pass on the
ECO's RTL. Two runs stay outside them as listed misses: burst_gap, the sweep of burst gaps over every length, and
unspent_return. link_race runs the sweep as well when given ``+gaps=1``, so the sweep can join the configured runs
once it passes. The design review cases of the ECO (*Yarmouth-UQM design review*, E1 to E8) are folded into the
existing runs:

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Case
     - Run
     - What the run does
   * - E1
     - link_race
     - T-CONT 1's only packet P (16 bytes) leaves in grant A and frees its segment s. Packet Q (80 bytes) of T-CONT 1
       lands in s, and request R, right behind, must send Q with its own length and port ID. Q arrives during the
       fill of a zero-commit request Z behind A, or during the long fill of A itself. T-CONT 2 holds the buffer at
       the admission limit and is never granted, and a flush of T-CONT 4 returns segments meanwhile, so that s comes
       round to the front of the free list during the fill. Q's place in a stream of one-beat packets is swept over
       26 steps in each variant
   * - E2
     - flush
     - T-CONT 5 holds one packet (48 bytes, or 100 bytes with a head cut into its last segment) and a 304-byte packet
       arrives. The T-CONT is disabled once that packet has started and the flush command lands 4 cycles before to 4
       cycles after its last beat. Every step must end the flush and leave ``FREE_COUNT`` at 512
   * - E5
     - fill
     - Back-to-back grants of T-CONT 0 with three requests waiting, on 120-byte packets with grants of 32 words (no
       fill), 34 words (one fill step) and 35 to 50 words (the last fill step ending at every lane), and on 5-byte
       packets, whose unspent commit is passed on while the next burst starts. Every burst must follow the previous
       one without a gap
   * - E6
     - short65
     - Exactly ten 5-byte packets and twelve back-to-back 20-word grants, with the frames and bytes of each grant
   * - E7
     - short65
     - The three windows of short65 also at 20, 24 and 28 bytes
   * - E8
     - oversize, regs
     - With 33 free segments, a one-beat packet and a 2,048-byte packet reach the SOP test in consecutive cycles, and
       both must be queued. With 32 the long one must be dropped. In regs, one-beat packets in every cycle meet
       thresholds of 1,000 to 1,015 bytes, and queued bytes must stay at or below the threshold - 1 + 112
   * - Link queue
     - link_race
     - A burst reads one-beat packets of T-CONT 0 from bank 0 and runs out of data, while four one-beat packets of
       T-CONT 1 (not empty) are followed at once by a packet of 192 to 256 bytes. The start is swept over 80 cycles
       from the request. The case aims at the second entry of the enqueue's link queue

The short65 windows at 20, 24 and 28 bytes have no floor of their own, but the gap rule between bursts still holds in
them. Their figures are named like the others (``short65_bytes20_enqueue_permille`` and so on). E6 adds three
figures and E8 one:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Definition
   * - ``five_byte_ten_bytes``
     - Payload bytes sent by the twelve grants. Must be 50
   * - ``five_byte_ten_carrying_grants``
     - Grants of the twelve that carried data
   * - ``five_byte_ten_committed_after``
     - Committed bytes of the T-CONT once the grants have ended. Must be 0
   * - ``threshold_overshoot_bytes``
     - Largest amount by which queued bytes passed the threshold in the one-beat threshold case of regs

Short-packet figures
~~~~~~~~~~~~~~~~~~~~

short65 takes packets of 16, 32, 48, 64 and 65 bytes for T-CONT 0, and now 20, 24 and 28 bytes, one length at a time,
in three windows. A ``permille`` figure is a count per 1,000 cycles of its window. The prefix names the length,
``short65_beats1_`` to ``short65_beats4_`` for 16 to 64 bytes, ``short65_bytes20_`` to ``short65_bytes28_`` for 20 to
28 bytes and ``short65_`` for 65 bytes, so the sign-off figure is ``bench_short65_beats1_enqueue_permille`` and so on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Definition
   * - ``enqueue_alone_permille``
     - Ingress beats accepted in a 160-cycle window while a backlog (400 packets, 300 at 28 bytes, 250 at 32 bytes,
       200 at 48 and 64 bytes, 150 at 65 bytes) is offered back to back and no grant runs
   * - ``dequeue_alone_permille``
     - Egress beats that carry bytes of a data frame, in a 320-cycle window that opens 32 cycles after the first of
       the back-to-back grants of 256 words (three outstanding) on that backlog. Nothing arrives, and the run fails if
       the backlog runs dry before the last granted burst
   * - ``data_share_alone_permille``
     - Bytes of data frames (header, payload and padding) per 16,000 egress bytes, same window
   * - ``read_alone_permille``
     - Buffer words that the payload of the data frames touches, same window. The ports do not show bank reads, so
       they are derived from the frames
   * - ``enqueue_permille``
     - Ingress beats accepted with a beat offered in every cycle and grants of 256 words back to back, in a window of
       1,000 cycles (2,000 for 65 bytes) after a backlog of 200 packets (150 for 65 bytes)
   * - ``dequeue_permille``, ``data_share_permille``, ``read_permille``
     - As the egress figures above, in the window of ``enqueue_permille``
   * - ``five_byte_alone_data_frames``, ``five_byte_alone_underrun_frames``
     - Data frames and 8-byte idle frames in twenty isolated 20-word grants to a T-CONT that holds ten 5-byte packets
       or more
   * - ``five_byte_data_frames``, ``five_byte_underrun_frames``
     - The same in forty back-to-back 20-word grants (three outstanding), with at least ten packets left at the end

A 20-word grant has room for five 16-byte frames of 5-byte packets, and its commit (50 bytes) never limits them. Every
8-byte idle frame in these grants therefore stands where data could have gone. The figures give the frames of all
twenty or forty grants, not an average.

The run fails below these floors, which release 1.0 meets. Every other short-packet figure is only recorded, and its
goal belongs in the sign-off configuration of the ECO.

.. list-table::
   :header-rows: 1

   * - Length
     - ``enqueue_alone``
     - ``enqueue``
     - ``dequeue`` and ``dequeue_alone``
     - ``data_share`` and ``data_share_alone``
   * - 16, 20, 24 and 28 bytes
     - none
     - none
     - none
     - none
   * - 32 bytes
     - 1000
     - none
     - 1000
     - none
   * - 48 and 64 bytes
     - 1000
     - 1000
     - 1000
     - none
   * - 65 bytes
     - 1000
     - 1000
     - 1000
     - 950

Burst gaps
~~~~~~~~~~

The sweep checks the rule of *Yarmouth-UQM at its ports* (section Latency and throughput) that a burst requested in
cycle e - 7 or earlier follows the previous one without a gap when both have 8 beats or more. For every length from 1
to 70 bytes a backlog of 40 packets leaves through back-to-back grants while 40 packets of 64 bytes arrive for T-CONT
2. The grants take the sizes 29, 32, 33, 34 and 64 words in turn, so that the bursts end at many offsets of the
packets, and they ask for no DBRu. The first pass grants T-CONT 0 alone. The second splits the backlog over T-CONTs 0
and 1, so the granted T-CONT changes at almost every burst. Each length must give two bursts under the rule or more,
and one late start fails it. The run prints the late lengths of each pass.

Unspent commit behind short bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run unspent_return repeats the first pass of the sweep with grants of 29, 64 and 256 words in turn, each asking
for a DBRu. Short packets leave most of a grant's commit unspent. A request in the cycle after a burst's last beat
must see that commit returned (*Yarmouth-UQM at its ports*, section DBRu), but the returned commit arrives a few
cycles later, after the transfer has visited the waiting requests of the T-CONT. The DBRu then reports 0, and the
request can start with too small a commit. The transfer is in ``uqm_alloc``, which the ECO does not change.

Results
~~~~~~~

The sign-off command ran on commit d8a7522 with the worktree's ``tb/`` (the state of ``eco/tb.patch``, SHA-256
4bc6196e), once on the RTL of release 1.0 and once on the ECO's RTL, release 1.0 with ``eco/rtl.patch`` at SHA-256
44065eed. The ECO run used a copy of ``signoff/uqm.toml`` that takes ``eco/design.json``::

    signoff run signoff/uqm.toml --only design,bench --out build/signoff/b10v3 -j 4 -v
    signoff run ECO_COPY --only design,bench,coverage,mutants --out build/signoff/mut44b -j 4 -v

burst_gap and unspent_return ran by hand in a two-state build with the same sources, and so did every run on the
earlier patch (SHA-256 2c6da6e0), where the twelve pass as well. The differences of that patch are noted below.

.. list-table:: Runs and the RTL they fail on
   :header-rows: 1

   * - Run
     - Release 1.0
     - ECO (44065eed)
   * - The configured twelve
     - short65 fails, all others pass
     - Pass, 8.8 s of simulation
   * - burst_gap
     - Fails, late at 1 to 28 and 66 bytes (T-CONT 0), 1 to 28, 31, 33 and 35 bytes (T-CONTs 0 and 1)
     - Fails, late at 22 to 24 bytes (T-CONT 0), 21 and 24 bytes (T-CONTs 0 and 1)
   * - unspent_return
     - Fails, DBRu of 0 after short bursts
     - Fails, DBRu of 0 and one commit fault

short65 fails on release 1.0 only in its new windows at 20 and 24 bytes, where bursts start one cycle late. That is
the late-burst miss of release 1.0, which the ECO removes for the 256-word grants of short65. The ECO's burst_gap
and unspent_return end with:

::

    burst gaps, T-CONT 0: 1 to 70 bytes, late at: 22 23 24
    burst gaps, T-CONTs 0 and 1: 1 to 70 bytes, late at: 21 24
    ERROR cycle 23296: request 245 (T-CONT 0, 256 words): payload 68 needs commit 68..71, model has 84..260

With 2c6da6e0, burst_gap was late at 17 to 21, 23, 24 and 27 bytes in the first pass and at 1 to 24, 29, 32, 34 to
36 and 65 to 70 bytes in the second, and showed the commit fault of unspent_return as well.

.. list-table:: Short-packet figures per 1,000 cycles (48, 64 and 65 bytes gave 1000 ingress and egress on both)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
     - Bound of *Yarmouth-UQM plan*
   * - ``short65_beats1_enqueue_alone_permille``
     - 500
     - 1000
     - 1000
   * - ``short65_beats1_data_share_alone_permille``, ``read_alone``
     - 703, 468
     - 750, 500
     - 750, 500
   * - ``short65_beats1_enqueue_permille``
     - 484
     - 485
     - 500
   * - ``short65_beats1_data_share_permille``, ``read``
     - 702, 468
     - 750, 500
     - 750, 500
   * - ``short65_bytes20_data_share_alone_permille``, ``read_alone``
     - 676, 775
     - 696, 796
     - 875, 1000
   * - ``short65_bytes20_enqueue_permille``, ``data_share``
     - failed
     - 1000, 696
     - 1000, 875
   * - ``short65_bytes24_data_share_alone_permille``, ``read_alone``
     - failed
     - 978, 975
     - 1000, 1000
   * - ``short65_bytes24_enqueue_permille``, ``data_share``
     - failed
     - 1000, 976
     - 1000, 1000
   * - ``short65_bytes28_data_share_alone_permille``, ``read_alone``
     - failed
     - 998, 893
     - 1000, 889 to 1000
   * - ``short65_bytes28_enqueue_permille``, ``data_share``
     - failed
     - 1000, 999
     - 1000, 1000
   * - ``five_byte_data_frames``, ``five_byte_underrun_frames`` (40 grants)
     - 40, 320
     - 98, 204
     -
   * - ``five_byte_alone_data_frames``, ``five_byte_alone_underrun_frames``
     - 20, 160
     - 20, 160
     -
   * - ``five_byte_ten_bytes``, ``five_byte_ten_carrying_grants``
     - failed
     - 50, 5
     - 50, about 4
   * - ``threshold_overshoot_bytes``
     - 72
     - 111
     - 111
   * - ``first_word_latency_cycles``, ``resume_first_word_latency_cycles``, ``dbru_latency_cycles``
     - 8, 8, 5
     - 8, 8, 5
     - 8, 8, 5
   * - ``enqueue_permille``, ``dequeue_permille`` (workload)
     - 1000, 1000
     - 1000, 1000
     - 1000, 1000

On release 1.0 short65 stops after 20 errors in the 20-byte window with both directions, so the figures after it are
missing. The sign-off command records no figure of a failed run, so the release 1.0 column of short65 is taken from
the same sources in a two-state build by hand. The ten
5-byte packets left the ECO as 1, 2, 3, 2 and 2 frames in the first five grants, and the T-CONT ended with 0
committed. With 2c6da6e0 every grant carried one frame, so ten grants were needed, and the forty back-to-back grants
carried 40 frames.

The figures at 20 bytes are well under the plan's bounds (share 696 against 875, reads 796 against 1000), and those at
24 bytes a little under. One-beat ingress with grants stays at 485 against 500, as before. The threshold case reaches
the new bound of 112 bytes over the threshold exactly (111 bytes above a threshold of T, that is T - 1 + 112).

Causes of the three misses
~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced each miss to the cycle with prints from the simulator on the run that gives the figure, on the ECO's RTL
as committed. Two changes of the walk were measured with ``make eco_bench`` on a copy and are not in ``eco/``.

* One-beat ingress with grants, 485 against 500. At the end of each 256-word burst (the first at cycle 2499 of
  short65) the last step is a stalled step with 4 lanes of room, which plans two underrun frames and ends the burst.
  The read rule counts that step's lanes as ``room``, so the reader still reads word 0 of the next packet from bank
  0, which is never planned, and the next burst's start reads it again. Bank 0 saw 515 reads and 485 writes. With
  such a step counting 0 lanes the figure was 500, bank 0 saw 500 of each, every other figure stayed, and the bench,
  coverage and mutants passed with the same survivors. The ECO layout of that RTL (run K in
  ``eco_function.rst``) met congestion at the queue heads and was not kept. Laid out again by the stage of run S
  (run U), it missed setup by 1.683 ns on the stage's extraction, against 0.486 ns without the change, so the change
  waits.
* 20-byte share with egress alone, 696 against 875. A frame takes 7 lanes, 6 in its first step and 1 in its second.
  Where the lead would fall to 0 (cycle 1464: lead 3, one lane) the read of the next packet is refused, and the next
  cycle stalls at lead 0 with three underrun frames: 2 data and 3 underrun frames every 5 cycles. Adding one
  underrun frame to a step that ends a frame inside its word when the lead and the step's least lanes are under 5
  raised the figure to 851 (in-burst 2 frames and 1 underrun frame every 4 cycles), with one new surviving mutant in
  that logic (bit 11 of ``frame_left + 12'd11``, which is 0 wherever the sum is used) and the ``burst_gap`` misses
  moved to other lengths. The remaining 24 bytes of each 256-word grant go at the burst ends: the wrap-up cycle after
  a burst that ends on data plans nothing at lead 0, so the next start opens with two underrun frames, and the packet
  cut at the burst end needs a second header. The plan's bound leaves these out.
* 5-byte packets, 98 data frames against 100. The first grant starts from an idle walk that does not know the head's
  next segment: the link read takes 3 cycles and the descriptor 2 more, so the first burst carries one frame. The
  other 39 bursts run at the hop bound (2, 3, 2, 3 frames), which gives 97, so 98 in all. The plan's 100 (40 x 2.5)
  leaves out the start from an idle walk. Keeping the head's next segment at write-back might allow 99; this was not
  simulated.

What the new cases reach
~~~~~~~~~~~~~~~~~~~~~~~~

The ports do not show which segment a packet takes, so we checked the swept cases once with probes on the RTL in a
diagnostic build, outside the bench:

* E1. Q landed in P's old segment in 5 of the 26 steps of each variant, and in those 5 steps of the second variant
  the start of R met every keep condition but ``chain_live``. An RTL with ``chain_live`` forced to 1 still passed
  link_race, so the case does not show what a wrong keep would send. We did not find out why. In the first variant
  the zero-commit start clears ``fetching``, so R cannot keep the chain there with or without ``chain_live``.
* E2. The command landed at every offset from -4 to +4 cycles in both forms, and every step ended with 512 free
  segments.
* E5. The fill run planned 3 more last fill steps that leave two full beats and a partial one (14 against 11 without
  the case), and 2 more cycles in which ``transfer_busy`` held the wrap-up.
* E8. With the subtraction of the beat in the ingress output register taken out of ``free_ready``, oversize failed
  in the admission case (``in_ready`` low for over 64 cycles).
* Link queue. The second entry of the link queue (``uqm_enqueue``, lines 280 to 283 with the ECO) is never pushed,
  and the longest wait of the first entry was 2 cycles.

We believe the second entry cannot be reached. Entry 0 waits only while ``app_valid`` is high, because the queue
state writes a tail link only in the cycle after ``app_valid`` and ``link_we`` is held low in that cycle. A second
inner link comes 4 beats after the first at the earliest, so 4 appends would have to leave in the 4 cycles that start
with the first link. No append enters the queue during the long packet's beats, and the queue holds 3. No proof was
run.

Mutants and coverage on the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coverage was 99.11% of lines and 98.82% of branches. The uncovered lines include lines 280 to 283 of
``uqm_enqueue`` (the second link-queue entry above). The draw on the ECO's RTL differs from the earlier one, so the
numbers changed. 28 of 30 general and 18 of 20 control mutants were caught, and one more was proved equivalent. The
survivors are:

* 21, 24 and 90, as in release 1.0, with the reasons given above
* 103, the former 102: in ``uqm_walk`` the condition ``!start || start_keep`` stuck at 1 in the logic of
  ``chain_port_id``. We take it as unobservable. A start that drops the chain clears ``chain_desc_ok``, and
  ``chain_port_id`` is read only for an entry whose ``chain_desc_ok`` is set, which happens only in the cycle that
  writes its port ID again. No proof was run.

The former survivor 110, ``link_done`` stuck at 0 in the data select of the first link-queue entry, is not in this
draw. Built by hand into the ECO's RTL it passed all twelve runs, as it must if the second entry is never used.

Cases from the pipeline model's traces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded faults 16 to 19 of the pipeline model of release 1.1 end in short counterexamples. We turned each into a bench
case at the RTL's sizes, where a one-word packet is 16 bytes and a segment holds four words. The model checks every
frame, length and port ID, and each case ends with ``FREE_COUNT`` at 512 and every grant sent. The RTL's wrap-up
comes later than the model's, so the request that each fault turns on is swept over a window of cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Fault
     - Run
     - Case
   * - 16
     - link_race
     - A third variant of E1 with a one-word Q. Request R is asked for 0 to 20 cycles before A's last beat, timed from
       A's first beat at the egress, so that R starts in A's wrap-up or from an idle walk
   * - 17
     - flush
     - P of T-CONT 1 (80 bytes) is cut after two words, and T-CONT 1 is flushed near the admission limit. One-word Q
       takes a swept place in a stream of one-beat packets while a flush of T-CONT 4 returns segments, and R follows
       Q's beat by 0 to 15 cycles
   * - 18
     - link_race
     - Two one-word packets and two one-frame grants, the second asked for 0 to 24 cycles after the first
   * - 19
     - link_race
     - One-word P, grant A of two frames with grant B in the next cycle, and one-word Q from 8 cycles before A to 8
       after it. Then a 48-byte P and a one-word Q with A of 3 to 14 words, so that A ends inside them

link_race now takes 137,826 cycles, so its watchdog went from 120,000 to 200,000. All twelve runs pass on the
ECO's RTL, and every figure is the same as before the change.

We checked the cases against three hand-made copies of the ECO's RTL in a two-state Verilator build like the
sign-off command's, and in a diagnostic build with probes on the walk, outside the bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutation of ``uqm_walk``
     - Runs that fail
   * - ``chain_live`` forced to 1 in ``start_keep``
     - None
   * - ``same_tcont`` taken out of the second term of ``start_keep``
     - None
   * - ``start_pop`` without ``hd_seg == chain_seg[0]`` and ``hd_offset == 0``
     - resume, random, fill, short65, link_race (one-beat packets, before the new cases) and flush (moved Alloc-ID, a
       hang). None of the four new cases fails on it when run alone

The new E1 variant reaches the keep that only ``chain_live`` refuses. Q landed in P's old segment in 5 of its 26 steps,
and R started in A's wrap-up in 2 of them and from an idle walk in 3. Over the twelve runs such a start came 7 times,
all in link_race. At every one of them the chain was empty, no link or descriptor read was in flight, ``front_seg``
equalled ``reader_seg`` and the head carried no next segment. A kept chain then asks for the same link read as a fresh
start, and the start loads the reader from the head state in both cases, so the copy with ``chain_live`` forced to 1
sends the same frames. We believe no case can tell them apart. The walk frees the reader's segment only once every
word of it is planned. The head can return to that segment only after the T-CONT has emptied, and the reader then
stood at the tail, whose link the chain never asks for. The model fails at this point only because it keeps the
reader's position across a keep, and the RTL does not. The same holds for ``same_tcont``. While ``chain_live`` is set,
the reader's segment is an unsent segment of the walk's own T-CONT, so the head of another T-CONT cannot equal it. The
probes saw no such start. Each of the two conditions therefore covers the other, and only a copy without both could
fail. No proof of either was run.

The other three cases reach less:

* Fault 17. Q was refused at admission in 13 of the 16 steps, and in the other 3 it took a segment that P had not
  used. We did not find a stream that brings P's segments to the front of the free list while Q is still admitted.
  The case stays as a test of a flush after a cut, with R from an idle walk.
* Faults 18 and 19. No start met the conditions of ``start_pop`` with the head elsewhere (probe count 0), so these
  cases do not reach the state that the copy without the head compare gets wrong. The runs that catch it do so with
  longer bursts of one-word packets.

The sign-off command ran on the bench of ``eco/tb.patch`` at SHA-256 cad5463c and ``eco/rtl.patch`` at SHA-256
44065eed, with the ECO's configuration::

    signoff run signoff/uqm_eco.toml --only design,bench,coverage,mutants --out build/signoff/b3 -j 4 -v

The patch has since changed in one comment only (SHA-256 02cd0e16), and the twelve runs were repeated on it by hand
with the same results and figures.

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - With these cases
   * - Simulation time of the twelve runs
     - 8.8 s
     - 5.9 s
   * - Line and branch coverage
     - 99.11%, 98.82%
     - 99.11%, 98.93%
   * - Mutants caught, general and control
     - 28 of 30, 18 of 20 (one equivalent)
     - 28 of 30, 18 of 20 (one equivalent)

The simulation time fell although link_race grew, so the two times differ mainly by the load on the machine. The
survivors are 21, 24, 90 and 103, as above. Lines 280 to 283 of ``uqm_enqueue`` (the second link-queue entry) are
still not reached.

The head write without the planner's step (tried, not in ``eco/``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A variant of ``eco/rtl.patch`` (SHA-256 e38fc46c, against 44065eed as committed) let the walk's head write take the
tag's head through ``head_capture_wrap``, which is ``head_capture`` without its ``mode != IDLE`` and ``!head_set``
terms. The head write acts only while the walk wraps up or fills, and ``head_set`` is set only by a planning step
(``count_a`` is non-zero only under ``mode == PLAN``), so both terms are true wherever the write's values are used,
and by this argument every cycle stays as it was. The variant adds the assertion ``head_capture_in_wrap_up``, which
checks the two captures equal in every wrap-up and fill cycle. The reason was timing: the planner's step logic stood
in front of the head write, the next job's start and its link request (``runs/eco_function.rst``, run Z).

``make eco_bench`` on the variant (``eco/tb.patch`` unchanged, SHA-256 02cd0e16) passed lock, design, bench (16 of
16 items; a failed assertion fails its run, so the new one held in all), coverage and mutants in 8 min 55 s at 4
threads:

* Coverage 99.11% of lines and 98.93% of branches, as on the committed patch.
* Mutants: 28 of 30 general and 17 of 20 control caught, one more control mutant proved equivalent. The draw
  depends on the RTL's text and changed with it. The survivors were 21, 24, 90 and 103, as above, and 110:
  ``link_done`` stuck at 0 in the data select of the first link-queue entry (``uqm_enqueue``, line 271), the former
  survivor 110 that passed all twelve runs when built by hand. It can act only when the second link-queue entry
  holds a link, and no run reaches that entry (lines 280 to 283 above); no proof has settled that entry's reach.
* All 79 figures of the variant's bench run equal those of the committed patch, as printed by the same check in
  ``.ci/run`` on a clean clone of commit b3361b8: among them one-beat ingress with grants 485, 20-byte share 696,
  5-byte data frames 98, first word 8 and DBRu 5 cycles, and the workload 1000 in and 1000 out.

The variant is not in ``eco/``, because no layout of it was better than run T (``runs/eco_function.rst``, run Z).

Faults found at the ports
-------------------------

Six faults of the RTL with the short-packet change (commit a0c1064, which is release 1.0's RTL with
``eco/rtl.patch`` applied) were seen at the ports of ``uqm``. Each now has a test in the bench, written from
*Yarmouth-UQM at its ports*, that fails on a0c1064 and passes on the mended RTL. The sign-off command allows twelve
configured runs, so a run may now name several tests separated by commas, with a core reset between them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Test (configured run)
     - Fault and mend
     - Error on a0c1064
   * - ``free_pair`` (``resume,free_pair``)
     - Two deferred frees in one cycle (the wrap-up's and the head finisher's) counted as one push, so a segment
       was lost for good. Each free now adds its own count.
     - ``two frees, T-CONT 13 1 cycles behind T-CONT 2: FREE_COUNT 511 with every queue empty, 1 more lost``
   * - ``burst_hole`` (``oversize,burst_hole``)
     - ``eg_valid`` fell inside a burst when a start's first link read lost the link port to the head finisher.
       The finisher's read now yields to a start.
     - ``gap inside a burst``, then ``hole in the 28-word burst of T-CONT 4``
   * - ``flush_bist`` (``bist,flush_bist``)
     - A flush started with or during a BIST followed the March patterns into the free list and never ended.
       flush_start is ignored while BIST runs, and a write of both bits refuses the BIST.
     - ``STATUS 0x112, expected the BIST refused``, ``FREE_COUNT 535 once all has ended``
   * - ``status_flush`` (``flush,status_flush``)
     - STATUS showed dq_idle with flush_busy in the cycles around a flush command. dq_idle is now masked by the
       pending flush, for STATUS and for the BIST start.
     - ``8 of 819 STATUS reads show dq_idle with flush_busy, such as 0x191``
   * - ``same_tcont_burst`` (``fill,same_tcont_burst``)
     - A back-to-back burst of the same T-CONT started two cycles late, waiting for the head finisher. The head now
       takes a link that returns in the wrap-up, or reads it itself, and the next job waits for that instead.
     - ``9 of 9 second bursts start late, the latest in e + 3``
   * - ``returned_commit`` (``fifo_full,returned_commit,unspent_return``)
     - A returned unspent commit waited for a cycle without a counter update from the walk, so a DBRu missed it. It
       is now returned in the cycle after the wrap-up, when the walk sends no update, and passes to the next
       waiting request of the T-CONT alone.
     - ``DBRu of request 102 (T-CONT 0) BufOcc 22 outside 40..40``

Bursts still started late behind a tail append after these mends. A stress bench outside the tree (six T-CONTs,
packets of 40 to 400 bytes in about 95% of cycles, requests of 2 to 48 words kept four deep, 650,000 cycles a seed)
found 5 late starts under the back-to-back rule in 177,212 checked pairs over seeds 3 to 12, each one cycle late.
Four came from a packet appended while the burst planned its T-CONT's last packet, one from a head set in the cycle
its link returned. Test ``tail_append`` (run ``resume,free_pair,tail_append``) offers a 64-byte packet at 17 points
around a grant that empties T-CONT 1, with T-CONT 4's grant two cycles behind. It failed with
``2 of 17 bursts of T-CONT 4 ... start late, the latest in e + 3`` and passes since the walk takes such a packet into
the head at once and keeps its last two link results. The stress then found no late start in 177,231 pairs.

One case remained: a packet appended while the packet ahead of the burst's last one is planned (*Yarmouth-UQM
design review*, A22). Test ``append_ahead`` offers a 64-byte packet at 25 points around 25 grants that send two
packets whole, with T-CONT 4's grant two cycles behind. It failed with
``33 of 1250 bursts of T-CONT 4 under the back-to-back rule start late, the latest in e + 3`` and was kept outside
the configured runs as a listed miss until the walk took such an append in the cycle after the step that ends the
packet ahead. It now passes in run ``resume,free_pair,tail_append,append_ahead``, and the stress found no late start
in 177,231 pairs over seeds 3 to 12. The model now also checks every request that meets earlier bursts against the
bound max(c + 7, e + 11) of *Yarmouth-UQM at its ports*.

Test ``segment_end_burst`` (run ``fill,same_tcont_burst,segment_end_burst``) was written for mutant 101
(``head_read_asked`` inverted), which removes the wrap-up's own link read. With the mutant the walk stops for good
behind a head at a segment's start, and the test fails on ``no first beat by cycle 812``. Mutant 90
(``link_gen[1]`` inverted in ``head_link_next``) reduces to ``head_link_next`` held at 0: the generation of a link
read in stage 1 always equals the walk's during a wrap-up, because a start that changes the generation puts the walk
in PLAN for at least two cycles. The mutant only reads the head's link once more, which can delay a contended burst
within the bound of *Yarmouth-UQM at its ports* (max(c + 7, e + 11)), so no port check can fail on it.

The allocation unit's assertion ``headroom_fresh`` failed in random runs with seeds 8 and 10 although both passed.
In all three cases the job that ended behind a transfer belonged to a request with an unknown Alloc-ID, whose commit
is 0, so the stale headroom moved no byte. The assertion now allows a job with nothing unspent, and it still failed
on a scratch copy of the RTL whose transfer skips a next job without headroom. The twelve runs, burst_gap and random
seeds 1 to 20 pass with no assertion failing.

Weaknesses seen
~~~~~~~~~~~~~~~

- The model matches a frame to a queued packet by its first bytes and port alone. After 256 or more drops in a row,
  a 1-byte frame can be taken for an earlier dropped packet with the same low serial byte and port, and the model
  then counts one drop too many. A scratch run with 1- to 16-byte packets and short grants (a thousand cycles of
  refusals at a full buffer) failed this way. The configured runs do not drop that many in a row.
- The model does not check a request's commit against 4 S - 8 when an unspent commit is passed on. Only the
  assertion above caught a broken transfer in the scratch copy.
- A request with an unknown Alloc-ID ends as a job of T-CONT 0 and sends a transfer and a return of 0 bytes on
  T-CONT 0's counter port. No count changes.
