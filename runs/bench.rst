Bench runs
==========

The bench has twelve runs, the most that the sign-off command takes, so new sections go into the existing runs. The
sign-off command builds it in the two-state simulator and runs each once, and the same runs pass in the four-state
simulator. All twelve together take about 5 s of simulation in the two-state simulator and 6 s in the four-state one.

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

The coverage check reached 1,758 of 1,770 lines (99.3%) and 806 of 815 branches (98.9%) on commit 7ee2fa0, and the
same with the new sections.

::

    PASS  mutants      2 of 2 items passed, 324 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Survivors answered
------------------

Four of the nine survivors on 0e0ac39 now fail a run. Each new section checks a rule of the interface
specification.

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

The draft shift test got no acknowledge because of the two-state simulator, not the RTL. When a class writes a pin
through the interface, that simulator does not evaluate logic without a clock again, so ``test_mode & scan_en``
stayed 0 and the group clocks never switched to the shift clocks. The four-state simulator gave the acknowledge on
edge 4107 (4k + 3) from the same bench. Only ``test_mode``, ``scan_en`` and ``test_rst_n`` reach logic without a
clock, so the testbench now copies these three from the interface in a process of its own.

On a netlist with chains ``scan_out`` leaves 0, and the same section shifts 1,024 ones and then 1,024 zeros through
every chain instead. Each output must change only on its group's edges, read all ones and then all zeros, and fall
exactly once. This part passed on the final netlist of layout run 8 in sign-off's gate simulation (run resets, 8,192
shift edges, with all-ones and three seeded power-up states), as did the bist run with its stuck cells.

The survivors left, and why no port-level test was found for them:

- 21, the clock of bank 1's low-half macro inverted at its gate. Its read data reaches the capture register one
  cycle early, which shows only when the bank is read in two consecutive cycles and the first read's data is used.
  The workload run has 24 such pairs at different addresses in bank 1 and no port differs. Only a simulation with
  delays, or timing, would see it.
- 24, the walk's generation bit without reset. It tags link and descriptor reads in flight, none is in flight
  after a reset, and the tag pipeline has refilled three cycles later, long before the first request is served.
  We take it as equivalent, but the proof did not finish.
- 90, slot 2 of bank 3's staging queue. Bank 3 takes at most one write every four cycles and was never read in
  more than two consecutive cycles, so its queue never held two words. A diagnostic simulation with probes on the
  staging queues (outside the bench) saw at most two staged words in bank 0 and one in bank 3, in eight of the runs
  and in the one-beat stream.
- 97, the free-list macro's clock gate held open in shift. The free list is idle in shift unless it initialises,
  and shift leaves every flop unknown, so the core is reset and the list rewritten before any read.
- 107, one select of the enqueue's link entries. When one beat pushes both entries, the end flag of the packet's
  last segment is written with the inner link's data. The tail link rewrites that entry before the walk reads
  it, and a read of the tail's own link is dropped, so no port shows it (not proved).

Weaknesses seen
---------------

- With ten 5-byte packets queued, every 20-word burst carries one data frame followed by eight underrun frames, so
  it sends 5 of its 50 committed bytes (resume run, requests 54 to 73). The specification allows underrun frames
  anywhere in the data part, so the bench accepts it, but the egress wastes most of such a grant.
- With one-beat packets (1 to 16 bytes) back to back, ``in_ready`` falls in about half the cycles (248 cycles for
  250 packets in link_race). It does so with no allocation request at all: 96 low cycles for 100 one-beat packets
  to one T-CONT, at most two in a row, while packets of 17 bytes or more never lowered it. With no bank read no
  staging queue can fill, so this is outside the causes that the interface names for ``in_ready`` in normal
  operation. The diagnostic simulation showed the enqueue waiting for its append queue and for the link write
  port, which every append shares with its tail link. The RTL is frozen, so either the interface states the case
  or an ECO changes it. The bench only bounds ``in_ready`` low at 64 cycles in a row and checks every beat against
  the model.
