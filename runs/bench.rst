Bench runs
==========

The bench has twelve configured runs, the most that the sign-off command takes, so new sections go into the existing
runs. The sign-off command builds it in the two-state simulator and runs each once, and the same runs pass in the
four-state simulator. All twelve together take about 5 s of simulation in the two-state simulator and 6 s in the
four-state one. A thirteenth run, burst_gap, holds a listed miss and stays outside them (see Burst gaps with very short
packets).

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
