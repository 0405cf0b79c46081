Layout runs
===========

The stages after placement are the clock trees with timing repair, global and detailed routing, the ECO stage on
the routed database, fill and the GDS merge. Routing used 8 threads, the other stages 4.

Layout 2: cells behind the macros
---------------------------------

With 16 chains, global route overflowed by 3,536 tracks after setup repair, and the worst path came to -4.85 ns:

::

    6.77    9.31 ^ u_bank2.u_high.u_macro/A_DOUT[4]
    2.18   11.49 ^ max_cap25266/X (sg13g2_buf_1)        0.76 pF
    2.82   14.31 ^ u_bank2.u_high.dout[4]$_DFF_P_/D
                 -4.85   slack (VIOLATED)

The capture register stood in channel A while bank 2's pins face channel B. No vertical wire can cross a macro,
because Metal2 and Metal4 are blocked over it, so the route went round the bank array. About 1,000 nets had pins
on both sides of a macro row. This led to the pin-side move and the channel mirroring of placement runs 2 and 3.

Layout 4 and its sign-off run
-----------------------------

After the tree, setup was +0.648 ns and the macro clocks 0.001 to 0.084 ns behind the mean register. Detailed
routing left 8 Metal5 spacing markers between two supply shapes of an older grid beside the free list. The router's
extraction gave +0.165 ns and hold +0.104 ns, with 1,282 hold buffers (1.24% of cell area).

The whole sign-off run on this layout gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - -0.520
     - +0.958
   * - func
     - fast
     - +6.168
     - +0.340
   * - shift
     - slow
     - +3.303
     - +0.311
   * - shift
     - fast
     - +6.103
     - +0.104
   * - capture
     - slow
     - -0.520
     - +0.311
   * - capture
     - fast
     - +6.103
     - +0.088

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.51953 ns, u_bank3.u_high.dout[3]$_DFF_P_/Q to
          u_realign.fifo_data[1][35]$_DFFE_PP_/D; 39 of 22880 endpoints miss, by 7.261 ns in all
    FAIL  electrical  slew/func/slow_1p08V_125C: 50 pins over; worst rebuffer3066/A 4.341 ns (at most 2.507)
    PASS  placement, grid, antenna, macros, parasitics, corners, routing, clocks, exceptions

The router's extraction had missed the setup failure because sign-off takes 1.12 times the nominal capacitance at
the slow corner. The slew misses are on the reset and scan nets of the capture registers that the tree stage had
moved beside their pins. The bench, coverage, mutants, gate simulation and power checks could not build the bench
of that time, and the crossings, structure and sdc checks failed on configuration items that have since been added.
The fix was to repair in the ECO stage with sign-off's extraction rules, a 0.4 ns setup margin and 20% slew and
capacitance margins.

Layout 5: 32 chains
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - tree and repair
     - +0.671
     - +0.100
     - macro clocks 0.058 to 0.143 ns ahead after 2 to 4 buffers
   * - global route
     - -0.84 after repair
     - +0.10
     - 79 edges over the adjusted capacity, all with free tracks
   * - detailed route
     - 
     - 
     - 0 violations, 0 antenna violations, 792 s
   * - extracted
     - -0.749
     - +0.016
     - 16 limit violations
   * - ECO rounds 1 and 2
     - -0.107, then -0.056
     - +0.104
     - 0 limit violations, 348 hold buffers

The final cell area is 1,245,529 um2 without fill (51.5% with the macros), with 1,738 hold buffers (1.65% of cell
area) and a register clock spread of 0.436 ns at the slow corner. The last 0.06 ns of setup stayed, on the realign
FIFO: the capture registers now stand at the macro pins, and their next stage is up to 2 mm away in the east.
Setup at global route had reached +0.33 ns inside the repair and fell to -0.84 ns once the incremental route had
placed the new wires.

Layout 6: repair margins and sign-off's extraction
--------------------------------------------------

The tree stage repaired to a 0.3 ns setup margin and the route stage to 0.2 ns in up to two passes on the updated
routes, and the ECO extracted with the kit's rules, the kit's cut resistances and sign-off's scaling of the
capacitance (1.12 at slow, 0.88 at fast). With those settings the ECO read layout 5 within 0.1 ns of sign-off, where
the router's nominal extraction had been 0.7 ns optimistic.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - global route
     - -2.108 before repair, +0.045 after pass 2
     - +0.100
     - 264 edges over the adjusted capacity, all with free tracks
   * - extracted as sign-off does
     - -0.372
     - +0.045
     - 27 limit violations
   * - ECO rounds 1 and 2
     - -0.266, then -0.113
     - +0.103
     - 10 limit violations, 0 router and 0 antenna violations

Sign-off's slack and electrical checks on layout 6 gave -0.014 ns on one endpoint (u_bank3.u_high.dout[47] to
u_realign.carry_lanes[79]), 16 slew misses and 3 capacitance misses at the slow corner.

Layout 7: ECO on the detoured nets
----------------------------------

The misses that survived layout 6 were two-pin nets between channel A and channel B near x = 1,600 um. The repair
sizes them from the global route through the column gap between the two halves of the bank array, but the router
finds that gap full and takes them round the east end of the array:

::

    net35815  max_cap36265 (1603, 1157) -> load_slew38211 (1640, 714)   3,572 um, to x = 2,534 um
              Metal5 1,474 um, Metal4 1,470 um, Metal3 404 um, Metal2 225 um, 206 cuts, slew 3.30 ns

A stronger driver took that slew only from 3.30 to 3.22 ns. The ECO now cuts such a net with a buffer at each corner
of its route, sizes other drivers up to x8 or x16, and makes four rounds.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (slack and electrical checks)
     - Layout 6
     - Layout 7
   * - setup, func and capture, slow
     - -0.014 ns, 1 endpoint
     - -0.031 ns, 2 endpoints (TNS -0.039 ns)
   * - hold, worst
     - +0.105 ns
     - +0.105 ns (func, fast)
   * - slew over 2.507 ns at slow
     - 16 pins
     - 10 pins (worst rebuffer2967/A 4.188 ns)
   * - capacitance over 600 fF
     - 3 pins
     - 0

The worst slew misses left are on the scan_en inverter tree (sg13g2_inv_1 driving 0.55 pF). The repair never sees
them, because scan_en is held by case analysis in both repair modes and the timer checks no limit on a constant net,
while sign-off checks every net. The next ECO must check the limits once without that case analysis.

Layouts 6 and 7 were built from the placement of commit 4a940ff, whose netlist predates the last three RTL
commits. The whole
sign-off run on layout 7 therefore finds the final netlist different from the RTL and from build/synth/uqm.v, and
the bench fails there on the older RTL's idle beat (bench item B6). A layout of the frozen RTL has not been routed.

Whole sign-off run on layout 7 (started 10:18; it stopped before its last checks ended):

::

    PASS  lock design size bench coverage placement structure grid antenna crossings macros parasitics corners
    FAIL  slack        setup/func/slow_1p08V_125C -0.031 ns, setup/capture/slow_1p08V_125C -0.031 ns
    FAIL  electrical   slew at slow 10 pins, at typical 2 pins
    FAIL  equiv        1,260 of 9,753 registers differ from files.synth (a netlist of later RTL)
    FAIL  gatesim      workload at cycle 18275 on both netlists (the older RTL's idle beat), fifo_full on the final one
    ERROR power, ir    the workload does not pass on the final netlist

The drc, lvs, routing, rtl and mutant checks did not end. On layout 4, lvs passed 12 of 12 items and the main
DRC rules gave 8 M5.b markers in an older power grid, which layouts 6 and 7 no longer have by the router's check.

Project checks on layout 7
--------------------------

``make checks`` and ``make checks_bad`` ran on the routed database of layout 7, with the ECO's extraction. The chain
map was traced from the routed netlist, because the flow's map had been rebuilt after layout 6 started.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - scan shift simulation, 32 chains
     - 0 unload and 0 probe errors on every chain
     - 
   * - clock skew, core clock
     - 0.520 ns slow, 0.302 ns fast
     - 0.6 ns
   * - clock skew, shift groups 0 to 3, slow
     - 0.270, 0.429, 0.224, 0.210 ns
     - 0.6 ns
   * - clock skew, shift groups 0 to 3, fast
     - 0.177, 0.233, 0.109, 0.129 ns
     - 0.6 ns
   * - hold-buffer share
     - 1.18% of cell area
     - 8%
   * - utilization
     - 52.58%
     - 52%
   * - chain balance
     - 2.40% (297 to 308 flops)
     - 5%
   * - shift drop at 1.25 x load, VDD / VSS, groups 0 to 3
     - 1.603 / 1.499, 1.129 / 1.113, 0.987 / 0.967, 0.665 / 0.687%
     - 2%
   * - functional drop at 1.25 x load, VDD / VSS
     - 1.847 / 1.835% (estimate: activity 0.1 on every net, no workload activity)
     - recorded; sign-off judges it

Every bad input failed as it must. The reset X check passed on the RTL and failed on the routed netlist, where
scan_out was unknown from cycle 3 because 26 chains end in flops without reset. scan_out is test data in functional
mode, so the check no longer counts it among the control outputs (commit 52551bc). The maps are ``drop_shift.png``
(groups 0 and 1 above, 2 and 3 below, VDD) and ``drop_func.png`` (VDD left, VSS right), red at the limit.

Layout 8: the frozen RTL
------------------------

The frozen RTL (2a8b306) was routed twice. With the 200 um south strip of the earlier layouts, the placer put 740
queue-state registers and 168 register-port registers under bank row 3, and their nets to the walk in channel B had
to pass the row through the 30 um gap between its halves or round its ends. Global routing left 679 gcell edges over
the adjusted capacity, with the tightest gcell at 138% beside the east end of row 3 and the descriptor macro. A
clock branch of the queue state took the same way round (3.2 mm), and hold at the fast corner read -1.40 ns on its
registers, so repair at global route put up to eleven delay cells on paths that were also setup-critical:

::

    clkbuf_7_2_0__000901_ (2167, 454) -> clkbuf_8_11__f__000901_ (2036, 132)   guide to x = 3,204 um, 1.67 ns
    u_dequeue.u_flush.state[2] -> 11 hold cells (4.7 ns) -> u_qstate.packets[4][3]/D              -2.467 ns

Setup on our extraction was -2.47 ns after routing and -2.96 ns after the first ECO round, so that try was stopped.
The strip is now 80 um and each channel 396.90 um. The queue state then stands in channel B beside the walk (no
register under row 3), and the second try met the ECO's margins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - tree and repair
     - +0.376
     - +0.101
     - macro clocks 0.053 to 0.147 ns ahead after 1 to 4 buffers
   * - global route
     - -1.657 before repair, -0.082 after pass 2, -0.520 once rerouted
     - +0.101
     - 65 edges over the adjusted capacity, all with free tracks
   * - detailed route
     - 
     - 
     - 0 violations, 150 s on 8 threads
   * - extracted as sign-off does
     - -0.431
     - +0.045
     - 18 limit violations, with test_mode and scan_en free
   * - ECO rounds 1 to 4
     - +0.050, -0.182, +0.108, +0.085
     - +0.101
     - 0 limit violations after round 1, 0 antenna violations

Sign-off of layout 8
--------------------

The first whole sign-off run on layout 8 (layout scripts of commit eb61933, bench of 5e27b90) found nothing failing
under any pending row, but its size, equivalence and gate-simulation checks stopped on a missing
``build/synth/uqm.v``, which ``make layout`` does not write. A run of those checks alone passed once it was written,
the pending list was emptied, and ``make signoff SIGNOFF_FLAGS=--record`` on commit 29cc0a9 ran the whole command
again on the same layout:

::

    PASS  lock design size bench structure placement antenna grid crossings equiv coverage macros parasitics
    PASS  electrical 28/28  slack 57/57  corners  power 4/4  exceptions  clocks 24/24  constrained  sdc 30/30
    PASS  routing 6/6  gatesim 24/24  ir 2/2  mutants  rtl 7/7  drc 3/3  lvs 12/12  goals 4/4
    figures: setup_slack_ns=0.19413 hold_slack_ns=0.098215 power_mw=111.24 clock_skew_ns=0.373 ir_drop_pct=0.547
    SIGNOFF PASS uqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack by mode and corner, with 5% derates and the specified uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - func
     - +0.194
     - +2.260
     - +2.879
     - +0.302
     - +0.176
     - +0.098
   * - shift
     - +1.014
     - +3.085
     - +3.659
     - +0.305
     - +0.176
     - +0.101
   * - capture
     - +0.194
     - +2.260
     - +2.879
     - +0.302
     - +0.176
     - +0.098

Sign-off's drop check, static with the workload's activity and no sources in the configuration, read 6.56 mV
(0.547%). The RTL check proves 32,321 of 32,334 compare points and leaves 13 ``u_realign.step_header`` bits to
20,000 random cycles. DRC ran without the kit's extra rules (``[decks] extra_rules = false``), no density check ran,
and the macros are black boxes in DRC and LVS. The mutant check left survivors 21, 24, 90, 97 and 107 of this draw
(``bench.rst``).

Project checks on layout 8
--------------------------

``make checks`` and ``make checks_bad`` ran on the routed database of layout 8 with the ECO's last extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - scan shift simulation, 32 chains, 9,739 flops
     - 0 unload and 0 probe errors on every chain
     - 
   * - reset X check, RTL and final netlist
     - no control output unknown after reset
     - 
   * - clock skew, core clock
     - 0.363 ns slow, 0.240 ns fast
     - 0.6 ns
   * - macro clock lead over the mean register
     - 0.076 ns slow, 0.026 ns fast
     - 0.2 ns
   * - clock skew, shift groups 0 to 3, slow
     - 0.335, 0.263, 0.167, 0.153 ns
     - 0.6 ns
   * - clock skew, shift groups 0 to 3, fast
     - 0.201, 0.072, 0.080, 0.079 ns
     - 0.6 ns
   * - hold-buffer share
     - 1.14% of cell area (1,222 cells)
     - 8%
   * - utilization
     - 51.43%
     - 52%
   * - chain balance
     - 2.41% (297 to 308 flops)
     - 5%
   * - shift drop at 1.25 x load, VDD / VSS, groups 0 to 3
     - 1.724 / 1.503, 1.751 / 1.530, 1.012 / 0.919, 0.763 / 0.574%
     - 2%
   * - functional drop at 1.25 x load, VDD / VSS
     - 1.783 / 1.894% (estimate: activity 0.1 on every net)
     - sign-off's ir check, which passed

Every bad input failed as it must, the new one included: with one macro's A_CLK taken from the clock port, the
lead read 1.577 ns. The first pass of these checks read the placement's wire estimates (core clock skew 0.126 ns),
and the chain check failed on 371 flops that repair had resized between sdfrbpq_1 and sdfrbpq_2 after stitching. Both
are fixed in commit b42db07, and the figures above are from the second pass. The maps are ``drop_shift.png``
(groups 0 and 1 above, 2 and 3 below, VDD) and ``drop_func.png`` (VDD left, VSS right), red at the limit.

Layout 9: the mended RTL
------------------------

Layout 9 is the RTL with the short-packet change and the corrections of *Yarmouth-UQM design review* (A15 to A22),
laid out by the flow from synthesis with the floorplan, pins and taps of layout 8. The short-packet change had been
tried as an ECO of layout 8's routed database (``eco_function.rst``), whose best run missed setup by 0.356 ns.

A first layout of the mended RTL (commit 3b32a6a, before A21) met setup in the ECO stage (+0.400 ns), but sign-off's
electrical check failed at the slow corner on two reset pins:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank2.u_high.dout[0]$_DFF_P_/RESET_B 2.603 ns (at most 2.507)

These pins hang on the tie-high net of the 8,020 flops without a reset, which the placement's repair had built into a
tree of 1,497 buffers and inverters. The timer gives every net behind a tie cell a slew of 0, so no repair saw that
this net (an ``inv_4`` driving 0.74 pF over 800 um across three bank rows) was too slow, while sign-off times it. The
placement stage now replaces each buffer and inverter of such a tree by a tie cell of its output's value on its own
site (``flow/constant_nets.tcl``). The later repairs put 10 buffers back behind two tie cells in layout 9, and no net
of theirs comes near a limit at sign-off.

A layout of commit 7f1faa4 (before A22) then passed the whole sign-off run on commit 2562c9b but for the three
short-packet goals, with setup +0.491 ns and hold +0.114 ns, and every project check. Layout 9 is ``make signoff`` on
commit e080118 (layout at 8 threads), where the mend of A22 changed the walk:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - placement repair
     - 
     - 
     - 1,587 buffers and inverters of constant trees replaced by tie cells, 196 unloaded tie cells removed
   * - tree and repair
     - +0.645
     - +0.100
     - macro clocks 0.063 to 0.146 ns ahead
   * - global route
     - -2.481 before repair, +0.343 after repair
     - +0.101
     - 17 edges over the adjusted capacity
   * - detailed route
     - 
     - 
     - 0 violations, 91 s on 8 threads
   * - extracted as sign-off does
     - -0.114
     - +0.032
     - 8 limit violations, with test_mode and scan_en free
   * - ECO rounds 1 to 4
     - -0.166, +0.264, +0.257, +0.255
     - +0.089
     - 0 limit violations after round 2, 0 antenna violations

The cell area is 1,251,368 um2 without fill and utilization 51.41%.

Sign-off of layout 9
--------------------

The first whole sign-off run on layout 9 (commit e080118) failed on goals alone: an edit of ``signoff/pending`` had
cut out the row of the 20-byte data share. With the row back, ``signoff run signoff/uqm.toml --record`` on commit
94e4c4f gave:

::

    PASS  lock design size bench structure placement antenna grid crossings coverage equiv parasitics
    PASS  electrical 28/28  slack 57/57  corners 15/15  macros 15/15  exceptions  clocks 24/24  constrained 26/26
    PASS  sdc 30/30  drc 3/3  lvs 12/12  power 4/4  routing 6/6  gatesim 24/24  ir 2/2  mutants  rtl 7/7
    OPEN  goals        25 of 28 items passed, 0 s
    figures: setup_slack_ns=0.3253 hold_slack_ns=0.1037 power_mw=109.37 clock_skew_ns=0.295 ir_drop_pct=0.536
    SIGNOFF OPEN uqm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The goals left open are the three short-packet rows of ``signoff/pending``. Slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - func and capture
     - +0.325
     - +2.316
     - +2.902
     - +0.255
     - +0.156
     - +0.104
   * - shift
     - +1.327
     - +2.934
     - +3.571
     - +0.321
     - +0.184
     - +0.106

The worst setup paths at the slow corner run from the bank capture registers to the realigner
(``u_bank2.u_low.dout[10]`` to ``u_realign.carry_lanes[74]``, +0.325 ns) and, in the walk, from ``room_limit[1]`` to
``room[12]`` (+0.358 ns). Power is 109.37 mW with the workload's activity at the typical corner, and the static drop
0.536% (6.44 mV).

Project checks on layout 9
--------------------------

``make checks checks_bad`` in the ``make signoff`` run on commit e080118:

.. list-table::
   :header-rows: 1

   * - Check
     - Layout 9
     - Limit
   * - scan shift simulation, final netlist
     - 32 chains, 9,946 flops, 0 errors
     - 
   * - reset X, RTL and netlist
     - pass
     - 
   * - clock skew, core clock, slow / fast
     - 0.292 / 0.222 ns
     - 0.6 ns
   * - macro clock lead over the mean register
     - 0.128 ns slow, 0.037 ns fast
     - 0.2 ns
   * - clock skew, shift groups 0 to 3, slow
     - 0.187, 0.208, 0.199, 0.172 ns
     - 0.6 ns
   * - clock skew, shift groups 0 to 3, fast
     - 0.100, 0.150, 0.079, 0.076 ns
     - 0.6 ns
   * - hold-buffer share
     - 1.08% of cell area (1,212 cells)
     - 8%
   * - utilization
     - 51.41%
     - 52%
   * - chain balance
     - 3.16% (301 to 317 flops)
     - 5%
   * - supply taps
     - 5 per rail on their straps
     - 
   * - shift drop at 1.25 x load, VDD / VSS, groups 0 to 3
     - 1.537 / 1.378, 1.573 / 1.432, 1.027 / 1.113, 0.804 / 0.656%
     - 2%
   * - functional drop at 1.25 x load, VDD / VSS
     - 1.737 / 1.864% (estimate: activity 0.1 on every net)
     - sign-off's ir check, which passed

Every bad input failed as it must. ``make handoff`` on commit 1da242f wrote every view of layout 9 with its
``MANIFEST`` (abstract, chain trace and scan map checks passing), and ``make handoff_bad`` failed on each bad input as it
must. The kit's extra DRC rules (``make drc_full``) were not run on layout 9.

Sign-off of layout 9 with the bench of commit d734f07
------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit d734f07, on a machine with an empty build folder, built
layout 9 again from the committed files (the RTL of e080118 is unchanged) and ran the whole sign-off command and the
project's checks on it, with the bench that adds test ``segment_bursts`` and the ``in_ready`` rule during BIST
(``bench.rst``, section One-line faults that passed every run). It took 26 min 50 s.

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        25 of 28 items passed
    SIGNOFF OPEN uqm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The 92 figures written to ``signoff.csv`` are the same as those of the run on commit 94e4c4f (no line of the file
changed), and so are the project checks' figures in the tables above; every bad input failed as it must. The open
goals are the same three short-packet rows of ``signoff/pending``.
