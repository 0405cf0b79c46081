Bench runs
==========

The bench has twelve runs. The sign-off command builds it in the two-state simulator and runs each once, and the
same runs pass in the four-state simulator. All twelve together take about 5 s of simulation in the two-state
simulator and 15 s in the four-state one.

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

The coverage check on commit 7ee2fa0 reached 1,758 of 1,770 lines (99.3%) and 806 of 815 branches (98.9%).

The survivors and why a port-level test does not reach them:

- a BIST fault flag of the free-list macro, which changes only when the macro is faulty;
- two mutants of the shift sequencer, which act only in shift mode (a register access in shift mode did not answer
  in a draft test, and the cause was not found, so no shift-mode run is in the bench);
- a bank macro's clock inverted at its gate, which moves only the clock phase of a zero-delay model;
- the walk's packet tag left without reset, which realigns at the first burst (not proved);
- slot 2 of bank 3's staging queue and the ingress skid buffer's second entry, which need a full staging queue
  that legal traffic did not reach;
- the free-list macro's clock gate held on, which changes only the macro's clock while it is idle;
- one select of the enqueue's link entries, which seems to be overwritten by the next append (not confirmed).

Weaknesses seen
---------------

- With ten 5-byte packets queued, every 20-word burst carries one data frame followed by eight underrun frames, so
  it sends 5 of its 50 committed bytes (resume run, requests 54 to 73). The specification allows underrun frames
  anywhere in the data part, so the bench accepts it, but the egress wastes most of such a grant.
- No run exercises shift mode, and none injects a memory fault into BIST.
