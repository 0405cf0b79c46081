Functional ECO on the released layout
=====================================

The first functional ECO patches the routed database of release 1.0 (``build/layout/10_eco.odb``) with the RTL
change to ``uqm_enqueue`` and ``uqm_walk``. The patch was a working copy of the RTL change (SHA-256 ``2c6da6e0``),
applied with ``ECO_PATCHES``, since the change is not yet in ``eco/``. We ran::

    make eco_layout ECO_PATCHES=<patch> THREADS=4
    make eco_signoff_try ECO_PATCHES=<patch>

on the uncommitted work tree on top of commit d8a7522, with 8 threads for routing and repair.

Changed logic
-------------

Of 32,415 endpoints before and 32,643 after, 9,762 of the kept ones differ in structure, spread over every module,
because flat synthesis restructures the design round a small change. The cone proof found 6,942 of them equal and
2,820 different, with none undecided, in two rounds and 12 seconds. 1,498 of the different ones lie outside
``u_enqueue`` and ``u_dequeue.u_walk``: 1,497 read registers of those modules through their combinational outputs
(``u_qstate`` head and tail updates, the ingress beat registers, the allocation commits, the dequeue link reads),
and the last is ``u_link.u_macro/A_DIN[9]``, which the change ties low. Two registers go
(``u_enqueue.link_entry_data[0..1][9]``) and 78 come in, 76 in clock group 2 and 2 in group 0.

======================================  =========
Patch                                   Count
======================================  =========
Endpoints patched                       2,976
Gates copied from the patched netlist   21,387
Cells of the old cones removed          14,523
Leaf clock buffers added                1
Chains after the patch (flops)          301 to 313 (2.0 % from the mean)
======================================  =========

What failed on the way
----------------------

- The equivalence checker reports one refuted output a round, whatever number of differences the job asks for, so the
  first proof took 7 seconds for each of about 2,800 differing endpoints. A sweep that lists them all at once
  (``tools/README.rst``) replaced it.
- The router reads pin directions from the Liberty views. Without them, a whole route of the released database, or
  of the 8_cts database, started with 5.1 million shorts on Metal2 and the router gave up after one pass. With the
  slow Liberty loaded the same route started at 7,599.
- Routed incrementally, the 21,000 added cells left 6,928 tracks of overflow and the detailed router was still at
  12,400 violations after ten passes. Every net is now routed again, which takes 2 minutes and ends clean.
- An earlier plan reused 313 nets of the released layout whose synthesis structure the patched netlist repeated.
  The sign-off equivalence check then found 1,849 registers whose next state differed. 25 of the 313 nets carry
  another function in the released layout than their synthesis name had, because repair rebuffered through inverters
  (``_002804_`` is the inverse of ``u_dequeue.u_walk.room[11]`` after synthesis and equal to it in the layout). The
  plan now copies every cone down to registers, ports, macros and ties.
- With released cells locked only around detailed placement, repair pushed 169 of them aside by one site. They are
  now locked through the whole repair round.
- Setup repair with buffering added 4,392 buffers on paths that run through held cells, and global routing failed
  at 152 % of capacity near (2505, 835) um. It now only sizes the added cells.
- An earlier version of the RTL change put 152 new flops into group 2. No split of the 32 chains over groups of
  4,609, 2,740, 1,638 and 904 flops stays within 5 % (the best, 15/9/5/3, is 6.0 % off), so the chain balance limit
  cannot hold for such a change without more chains.

Results
-------

Three layouts were built from the same plan. Run A copied the cones as they are. Run B put the added loads of each
released net behind a buffer placed with the added logic, and run C places that buffer beside the released driver.
The figures are from the repair stage's extraction, and from ``make eco_signoff_try`` (setup and
hold at the slow corner in func, slew and capacitance pins over the limit at the slow corner in func).

==================================  ==========  ==========  ==========  ==========
Figure                              Release     Run A       Run B       Run C
==================================  ==========  ==========  ==========  ==========
Cells added by the patch                        21,542      25,960      25,960
Cells added by the repair                       1,223       1,151       1,316
Cells removed                                   14,525      14,525      14,525
Released cells resized or moved                 0           0           0
Setup, func slow, extracted (ns)                -10.027     -6.693      -6.024
Hold, func fast, extracted (ns)                 +0.056      +0.084      +0.015
Limit violations, extracted                     126         219         183
Setup, func slow, sign-off (ns)     +0.194      -9.887      -6.553      -5.906
Setup, func typical, sign-off (ns)  +2.260      -2.210      -0.620      -0.250
Hold, all scenes, sign-off          +0.098      met         met         met
Slew pins over, sign-off            0           101         170         152
Capacitance pins over, sign-off     0           25          47          34
Routing violations                  0           0           0           0
==================================  ==========  ==========  ==========  ==========

In all three sign-off tries placement, structure, routing and frozen passed, and equiv proved 9,829 of 9,830 registers,
every output and every macro input, but left ``u_realign.step_header[5]`` undecided. That register is outside the
change, its cone in the layout is the released one, the cone proof found its function equal in the two synthesized
netlists, and release 1.0 proved the layout equal to its own netlist. Sign-off counts an undecided point as a fail.

The setup miss is the main open item. The worst path runs inside ``u_dequeue.u_walk``, from ``first_step`` or
``tag_remain`` to ``mode[0]``. The patched netlist already missed the clock by 2.05 ns at synthesis (release 1.0:
1.39 ns), and the released layout closed that with sizing, buffering and placement across the whole design, which
the ECO may not touch. Buffering the added logic cost more routing capacity than the die has round it. The slew and
capacitance misses sit on released drivers, such as ``u_bank2.u_high.dout[3]`` at 821 fF in run C, whose nets the
repair may not buffer because it holds their drivers.

Run C took about 18 minutes from the patch to the views on 8 threads: 20 seconds of synthesis, half a minute
for the comparison, proof and plan, 3.5 minutes for the patch stage (41 s of global and 131 s of detailed routing),
12.7 minutes for the repair round with its whole route and extraction, and a minute for the views.

Not run: the project checks (``make eco_checks``), the bench and the gate-level simulations on the ECO netlist, the
rest of sign-off, and the enqueue-only patch.

Run D, the second version
-------------------------

The second version of the stage (``make eco_layout`` on commit e907344, with ``eco/rtl.patch`` of SHA-256
``44065eed``) changes three things. The patched RTL is built with the operator choices of the release's run, which
rebuilds ``1_synth.v`` byte for byte from the release's sources and cut the gates to copy by 3%. Every net of the
new cones is simulated beside the release netlist, and the copy stops at 1,838 nets that the proof finds equal in
both the synthesized and the routed release netlist (269 routed nets of a matching name carry the complement and
are not used). The added cells are placed by timing-driven incremental global placement with the released cells
fixed, and repaired on global routes before the detailed route.

Synthesis keeps hierarchical names on register outputs only, so no named net inside the changed cones can serve as
a cut, and the 2,820 changed endpoints stay, 1,498 of them outside the two modules.

====================================  ==========  ==========  ==========
Figure                                Release     Run C       Run D
====================================  ==========  ==========  ==========
Gates copied from the patch                       21,387      13,532
Cells of the old cones removed                    14,525      11,514
Cells added, sign-off frozen check                25,960      21,635
Released cells resized or moved                   0           0
Nets rerouted, sign-off frozen check                          82,393
Setup, func slow, global route (ns)                           -3.086
Setup, func slow, extracted (ns)                  -6.024      -2.132
Hold, func fast, extracted (ns)                   +0.015      -0.087
Setup, func slow, sign-off (ns)       +0.194      -5.906      -2.034
Setup, func typical, sign-off (ns)    +2.260      -0.250      +1.565
Hold, func fast, sign-off (ns)        +0.098      met         -0.086
Hold, shift fast, sign-off (ns)       +0.101      met         -0.019
Slew pins over, sign-off              0           152         101
Capacitance pins over, sign-off       0           34          42
Utilization (sign-off)                51.43%                  53.63%
Routing violations                    0           0           0
====================================  ==========  ==========  ==========

The sign-off try (``--only frozen,equiv,structure,placement,routing,slack,electrical``) passed placement, structure,
frozen and routing. Slack failed on 973 endpoints (TNS -729.8 ns), electrical on released ``rebuffer`` nets after
the full reroute, and equiv ended in the same undecided register as run C. ``make eco_verify`` proved all 32,656
endpoints of the patched synthesis equal in the final netlist, and ``make eco_verify_bad`` saw the proof refute a
complemented gate.

The worst path is ``u_dequeue.u_walk.head_next[3]`` to ``first_lead_low``: 46 stages and 9.68 ns of data, of which
about 1.8 ns carry ``head_next[3]`` to the new walk logic, which sits away from the walk's registers, and two long
wires of 0.78 and 0.59 pF. The repair on global routes reached -1.918 ns and then took itself back because it cost
hold slack (a tool message), and repairing hold first or loosening the hold margin gave the same result. Only one
extracted repair round ran. The stage took about 11 minutes on 8 threads after synthesis and the proofs.

Not run on run D: the project checks, the bench and gate-level simulations on the ECO netlist, and the rest of
sign-off. No layout of the ECO closes timing yet, so there is no release 1.1.

The project's checks ran on run D's database and netlist (``make checks`` with the check variables pointed at a
copy of ``build/eco/layout`` and ``build/eco/final``, and the reset X check on the patched RTL), and all passed:

==================================  ===========  ==================================
Check                               Release      Run D
==================================  ===========  ==================================
Scan shift simulation               9,739 flops  9,815 flops in 32 chains, 0 errors
Chain balance                       2.41%        2.05% (301 to 313 flops)
Core clock skew, slow / fast (ns)   0.363        0.556 / 0.365 (limit 0.6)
Worst shift-group skew, slow (ns)   0.335        0.503 (group 0)
Macro clock lead, slow (ns)         0.076        0.115 (limit 0.2)
Hold buffer share                   1.14%        1.06%
Utilization                         51.43%       53.63%
Supply taps                         10 of 10     10 of 10
Shift drop at 1.25 x load, worst    1.751%       1.774% (group 1, VDD)
Functional drop estimate, 0.1       1.894%       1.972% (VSS)
Reset X check, RTL and netlist      pass         pass
==================================  ===========  ==================================

The added flops joined the tree at leaves of their branches, and the core clock's skew rose to 0.556 ns, near its
limit, so a layout that closes timing must also watch the tree.

Run E, more repair rounds, and the cause of the remaining misses
----------------------------------------------------------------

Run E repeated run D's repair stage with up to three extracted rounds, rerouting only the nets that touch patch
cells, repair buffers or diodes, from a trial copy of ``flow/eco_function_repair.tcl`` (8 threads). It was stopped
after round 2, which took 17 minutes, so it left no final layout, and the committed stage stays at run D's.

==================================  ==================  ==================  ==================
Figure, extracted                   Run D round 1       Run E round 1       Run E round 2
==================================  ==================  ==================  ==================
Setup, func slow (ns)               -2.132              -2.794              -2.752
Hold, func fast (ns)                -0.087              +0.067              +0.063
Limit violations                    136                 362                 365
Nets routed again                   all                 29,525              29,546
Time                                303 s               326 s               1,031 s
==================================  ==================  ==================  ==================

A second round gained 0.04 ns. The worst path of run E runs through released cells only
(``u_bank3.u_low.dout[60]`` to ``u_realign.fifo_data[7][60]``, 21 levels, a 0.859 pF load with 1.95 ns of slew on
the flop's output), a path that release 1.0 met. The cause is in the global stage: it destroys the wires of every
net before the first route, released nets included, and the new routes of released nets run a median 2.4 times
their release length (``_003702_`` from 21.7 to 840 um). 106 of the 109 nets over their limits in run E round 1
have no pin of the patch, so neither a load buffer nor the repair of the added logic can reach them. The recovery
miss (``u_reset_sync`` to ``u_realign``) comes from a 0.6 ns delay cell that the global stage's hold repair put on
the released reset net ``_007327_``, which also feeds the patch's reset branch.

Two fixes follow and were not run: keep the release's wires on every net that touches no added cell, and route
only the touched nets; and let the repair buffer no net that runs from a released driver to released loads. The
first changes the starting point of every later figure, so the setup miss of the added walk logic itself is not
known yet.

Sign-off try on run D
---------------------

``signoff run`` with the ECO configuration and run D's layout, ``--only frozen,equiv,structure,placement,routing,slack,electrical``
(``-j 8``), verdict FAIL. Excerpt of its report:

::

    equiv       error  1 of 9830 registers' next states are undecided: u_realign.step_header[5]
    structure   pass
    frozen      pass   placement: frozen.except allows 11514 changes
    placement   pass
    routing     pass
    slack       fail   setup/func/slow_1p08V_125C -2.0336 ns, u_dequeue.u_walk.head_next[3]$_DFFE_PP_/Q to
                       u_dequeue.u_walk.first_lead_low$_DFFE_PN0P_/D; 973 of 21035 endpoints miss, by 729.8 ns in all
                       hold/func/fast_1p32V_m40C -0.085997 ns, u_bank1.stage_data[0][78]$_DFFE_PP_/Q to
                       u_bank1.u_high.u_macro/A_DIN[14]; 9 of 21034 endpoints miss
                       recovery/func/slow_1p08V_125C -0.025678 ns, u_reset_sync.q$_DFF_PN0_/Q to
                       u_realign.read_ptr[1]$_DFFE_PN0P_/RESET_B; 3 of 1813 endpoints miss
    electrical  fail   slew/func/slow_1p08V_125C 101 pins over; worst rebuffer1312/A 5.494 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C 42 pins over; worst rebuffer29748/Y 602.5 fF (at most 300)

The other checks of the ECO configuration (gate simulation, rtl, power, ir, drc, lvs, antenna and the rest) were not
run on the ECO's layout. The three failing checks stand in ``signoff/pending`` with these figures.

Runs F to N, released wires kept and the changed modules replaced whole
-----------------------------------------------------------------------

Each run changed the stage for the cause that the run before it showed, on the same patched RTL (``eco/rtl.patch``
of SHA-256 ``44065eed``) and 8 threads. Figures are from the stage's own extraction with sign-off's rules, after the
last repair round, unless marked as sign-off. The committed stage (commits c75a461 and 41fec7e) built run J again
from the patch with the same figures, and run N is the stage of commit 12d1d77. Both runs' frozen tables equal
``signoff/uqm_eco_frozen.toml``.

- Run F keeps the release's wires on every net that has no pin of the patch and routes only the patch's nets, in the
  global stage and in each repair round (run E's first fix). The worst path then starts 6 ns after the clock in
  released walk logic (``tag_remain``, ``room_limit``) and ends in the new walk logic. The released cells before the
  new logic may not be resized, and their nets had settled late in release 1.0 because they fed nothing more.
- Run G reads a released net again only where it settles by 5.0 ns at the slow corner in release 1.0
  (``flow/eco_arrivals.tcl``, ``ECO_REUSE_BEFORE``). 1,704 later nets are copied with their cones. The plan grew by
  660 cells and utilization reached 53.87%, near the 54% bound, because the released cones of the changed endpoints
  mostly stayed for the other loads.
- Run H patches every register input of ``u_enqueue`` and ``u_dequeue.u_walk``, not only those whose function
  changes (``--whole-modules``), as the plan allows for a change of this size. The old cones then go whole, with the
  repair buffers in them: 17,240 gates copied against 16,659 cells removed, where run G copied 16,458 and removed
  13,775.
- Run I keeps the wires of released nets that only lost pins of removed cells. Routed again, such nets ran up to 4.5
  times their released length (``_025114_`` from 74 to 335 um) and held 0.9 ns of the worst path. Only nets that lost
  a pin of a cell that stays are routed again.
- Run J names the added registers with escaped brackets, as the released netlist names its registers. Without them
  the DEF listed ``u_enqueue.append_words[2][1][0]$_DFF_P_`` as a bus bit, and sign-off's extraction found 354 nets,
  every net of the 78 added flops, with partial parasitics (run G's sign-off try; run G had the same names). It also
  frees a released net over its slew or capacitance limit for the limit repair.
- Run N also frees the released nets whose slew lies within the repair's 20% margin of the limit: 16 in the first
  round and 3 in the second. Run J's sign-off had read 2.72 ns on a released reset net (``net33053``, 800 um from
  ``max_cap33299`` to two ``bist_zeros`` registers) that the stage's extraction read at 2.19 ns, against 2.51 ns.

======================================  ========  ========  ========  ========  ========  ========
Figure                                  Run F     Run G     Run H     Run I     Run J     Run N
======================================  ========  ========  ========  ========  ========  ========
Gates copied from the patch             13,532    16,458    17,240    17,240    17,240    17,240
Cells of the old cones removed          11,510    13,775    16,659    16,659    16,659    16,659
Setup, func slow, global route (ns)     -2.337    -3.436    -0.948    -0.831    -0.831    -0.831
Setup, func slow, extracted (ns)        -1.492    -1.385    -0.828    -0.788    -0.725    -0.704
Hold, func fast, extracted (ns)         +0.101    +0.101    +0.101    +0.101    +0.101    +0.101
Limit violations, extracted             7         14        9         1         0         0
Utilization                                       53.87%    53.76%    53.76%    53.76%    53.77%
======================================  ========  ========  ========  ========  ========  ========

Tried on these databases and not kept (trial copies of the repair stage, 6 to 8 threads): a higher price of area in
the setup repair, a higher effort, the router's own repair-and-route loop, an annealing of the added cells after
placement, letting the placer size and buffer the added cells (which left destroyed cells in the patch's lists),
and gate cloning in the setup repair (run N's figures to the picosecond). Each gained under 0.1 ns or lost time; ``tools/README.rst`` names the settings. Freeing every released
signal net for the setup repair reached an estimated -0.61 ns in one round with 2,059 buffers and 0.8% more cell
area, which the 54% utilization bound does not leave, so only the limit repair may buffer released nets.

Three runs beside run J were not kept:

- Freeing every released signal net for the limit repair in the repair rounds, with its 20% margins, buffered 2,748
  nets in the first round, and their new routes left 5 shorts after 18 passes, so the extraction stopped on them.
  Only nets over their limits, or within the slew margin (run N), are freed now, and a route
  that ends with violations is called again.
- Run K took a one-line change of the walk that meets the one-beat bound in the bench (``runs/bench.rst``, Causes
  of the three misses). Its plan changed little (17,067 gates copied), but placement crowded the new cones of the
  queue heads near the die's lower edge (up to 233% of the routing capacity near (1742, 245) um), and an added
  gate drove 0.68 pF to a ``u_qstate.head_port_id`` register 250 um away: -12.4 ns on global routes. Placing with
  density 0.75 gave -2.2 ns, legalizing from the seeds alone -12.5 ns, and seeding each cell on the site of a
  removed cell -6.2 ns. The change stays out of ``eco/`` until its layout is understood.
- Run M read released nets again only where they settle by 4.0 ns, in a separate build: 19,083 gates copied and
  17,645 cells removed, -3.46 ns on global routes and -0.846 ns after four rounds, against run J's -0.725 ns.

The patched RTL itself meets the clock in a full layout. Release 1.0's flow, run from synthesis on the patched RTL
in a separate build (``make layout RTL_FILES=<patched sources>``, not a release), ended its fourth extracted round
at +0.195 ns with no limit violation, against +0.085 ns for release 1.0 at the same step. The ECO's remaining miss
is therefore the cost of keeping the released layout: the released logic in front of the new walk logic, about
2 ns of it, keeps its sizes and places, and the new cones fill the room that the old ones left.

Sign-off on run J
-----------------

The whole sign-off run of ``signoff/uqm_eco.toml`` on run J (``-j 8``, 28 minutes) passed design, size, bench,
coverage, mutants, gatesim (24 of 24), rtl, structure, crossings, frozen, placement, macros, grid, routing,
antenna, parasitics, corners, clocks, constrained, sdc, exceptions, power, ir and drc (3 of 3) and lvs (12 of 12).
equiv proved every register, output and macro input, and failed only on run D's pending row for the undecided
register, which it asked to remove. These stayed open or failed::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.60543 ns, u_dequeue.u_walk.tag_remain[0]$_DFFE_PP_/Q to
                       u_dequeue.u_walk.chain_start[0]$_DFFE_PN0P_/D; 366 of 21035 endpoints miss, by 87.24 ns in all
    OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_bank2.bist_zeros[1]$_DFF_P_/RESET_B 2.722 ns
                       (at most 2.507), u_bank3.bist_zeros[1]$_DFF_P_/RESET_B 2.719 ns (at most 2.507)
    OPEN  goals        the three short-packet misses of the bench
    ERROR record       runs/signoff.csv has no row for uqm_eco: run once with --record, and commit it

Its frozen check against release 1.0's DEF kept pins, pin order, outline and placement, with 27,840 cells added,
16,662 removed (all listed under ``except``), none resized or moved, and 56,454 nets rerouted. Hold was met by
0.101 ns, utilization was 53.76%, power 114.34 mW (release 1.0: 111.24 mW) and the drop 0.56%.

Sign-off on run N
-----------------

The whole sign-off run of ``signoff/uqm_eco.toml`` on run N (``-j 8``, 26 minutes) passed every check that run J
passed and electrical as well. It ended ``SIGNOFF FAIL`` only because ``signoff/pending`` still held run J's
electrical row, which it asked to remove. That row is now gone, so every failure left has a pending row; the run was
not repeated with the new list. Excerpt::

    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row uqm_eco:electrical: remove the row
    OPEN  slack        setup/func/slow_1p08V_125C: -0.60541 ns, u_dequeue.u_walk.first_step$_DFFE_PN0P_/Q to
                       u_dequeue.link_rd_addr[6]$_DFF_P_/D; 397 of 21035 endpoints miss, by 111.9 ns in all
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        25 of 28 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL uqm_eco (not signed off): 26 passed; failed: electrical; open: slack, goals, record

Its frozen figures: 27,861 cells added, 16,662 removed, none resized or moved, 56,579 nets rerouted. Hold was met
by 0.101 ns, utilization was 53.77%, power 114.33 mW and the drop 0.56%. The worst setup slack equals run J's to
the picosecond on another path, and 31 more endpoints miss.

The project's checks on the databases and netlists of runs J and N (``make checks`` with the ECO's check variables,
as ``make eco_checks`` gives them, and the reset X check on the patched RTL) all passed. On run J's database the
hand-off rules also wrote every view into ``build/eco/handoff``, with their bad inputs failing as they must:

==================================  ===========  ==========  ==========  =========================
Check                               Release      Run D       Run J       Run N
==================================  ===========  ==========  ==========  =========================
Scan shift simulation, 32 chains    9,739 flops  9,815       9,815       9,815 flops, 0 errors
Chain balance                       2.41%        2.05%       2.05%       2.05% (301 to 313 flops)
Core clock skew, slow / fast (ns)   0.363        0.556       0.396       0.412 / 0.271 (limit 0.6)
Worst shift-group skew, slow (ns)   0.335        0.503       0.340       0.354 (group 0)
Macro clock lead, slow (ns)         0.076        0.115       0.095       0.093 (limit 0.2)
Hold buffer share                   1.14%        1.06%       1.04%       1.04%
Utilization                         51.43%       53.63%      53.76%      53.77%
Supply taps                         10 of 10     10 of 10    10 of 10    10 of 10
Shift drop at 1.25 x load, worst    1.751%       1.774%      1.759%      1.770% (shift1, VDD)
Functional drop estimate, 0.1       1.894%       1.972%      1.965%      1.965% (VSS)
Reset X check, RTL and netlist      pass         pass        pass        pass
==================================  ===========  ==========  ==========  =========================

Runs O to S, added loads on the released nets, sizes in place and the best round
--------------------------------------------------------------------------------

The layout tool's failing-path report (``tools/README.rst``) on run O's extracted layout (below) showed where the
time of the late walk paths goes: 3.5 to 5.1 ns of logic, but 1.3 to 3.1 ns of wires and as much again in buffers,
on paths of 1.5 to 2.6 mm between ends 0.13 to 0.75 mm apart. The worst paths run from the walk's registers through
its released logic (x about 2,500 um) to the 16-entry head multiplexers beside the ``u_qstate`` head registers (x
1,400 to 1,700 um, y 300 to 600 um) and back to the walk's registers near x 1,900 um. That region holds 162 of the
257 gcell edges over capacity in the first route of run O's repair stage, and nets there take detours:
``eco_net_4834`` ran 494 um for pins 122 um apart. The incremental routes of a repair round left an overflow of
1,562 to 2,559 tracks, against 259 gcell edges over in the first route, so each round moves some late nets onto
detours.

Each run below changed one thing on the same patched RTL and plan (1,613 released nets read again, 17,240 gates
copied). Figures are from the stage's extraction at the slow corner; the global placement ran at 8 threads, as
``make eco_layout`` runs it, and the repair stage gave the same figures at 6, 7 and 8 threads.

- Run O joins the added loads of a released net to that net, where run N put them behind 4,824 buffers of their own.
  The limit repair buffers such a net where it needs it.
- Run P adds the in-place sizing of released gates (``flow/eco_sizes.tcl``) to each round: 26, 17, 6 and 2 gates
  took a stronger cell.
- Run Q is run O with the setup repair's price at 20 % of the area for 1 % of the period.
- Run R is run P with that price and six rounds.
- Run S is ``make eco_layout`` on commit 19a8373: run R's settings with four rounds and the best round kept.
- Run T is ``make eco_layout`` on the stage that also frees a released net into an end under the hold margin for
  the hold repair (below).
- Run U is run S's stage with the one-line walk change that meets the one-beat bound in the bench
  (``runs/bench.rst``, Causes of the three misses), in a separate build.

===============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure, func slow (ns)           Run N     Run O     Run P     Run Q     Run R     Run S     Run T     Run U
===============================  ========  ========  ========  ========  ========  ========  ========  ========
Global routes, after repair      -0.831    -0.520    -0.520    -0.520    -0.520    -0.520    -0.520    -1.773
Extracted, first route           -2.860    -1.659    -1.659    -1.659    -1.659    -1.659    -1.659    -2.581
Round 1                          -1.463    -0.620    -0.645    -0.668    -0.744    -0.744    -0.716    -1.751
Round 2                          -0.784    -0.561    -1.100    -0.519    -0.486    -0.486    -0.756    -1.712
Round 3                          -0.702    -0.556    -0.594    -0.520    -0.488    -0.488    -0.481    -1.683
Round 4                          -0.704    -0.556    -0.628    -0.533    -0.565    -0.565    -0.468    -1.685
Rounds 5 and 6                                                           -0.543,
                                                                         -0.551
Layout left by the stage         round 4   round 4   round 3   round 4   round 2   round 2   round 4   round 3
Hold, func fast, that layout     +0.101    +0.004    +0.010              +0.008    +0.008    +0.101    +0.009
===============================  ========  ========  ========  ========  ========  ========  ========  ========

Runs O and Q ran before the stage kept its best round, so they left their last one. Once the added loads joined
the released nets, the hold at the fast corner fell from +0.101 to between +0.004 and +0.010 ns, and sign-off read
-0.001 ns on run S: the patch wired ``u_dequeue.u_walk.link_seg[1][6]`` straight to ``link_seg[2][6]``, two
released flops whose clocks lie 0.24 ns apart at the fast corner, and the net between them, released on both ends,
was held from the repair. Run T's rounds free such a net when its end is under the hold margin; it took three hold
buffers in round 1, and the hold rose to +0.101 ns. Run U's walk change made the new cones larger where they cross
the head rows (-1.773 ns on global routes, 0.418 pF on one new inverter's wire after the repair), so it stays out
of ``eco/``, as after run K.

Tried on run O's plan and not kept, each judged on global routes after the repair unless said (5 to 7 threads):
heavier timing weights in the placement (-0.957 ns), a longest unbuffered wire of 200 um in the limit repair
(-0.903), the 46 late nets over 150 um on Metal4 and Metal5 (-2.342), via resistances as the extraction takes them
in the estimate (-2.554 ns once extracted, against -1.659), placement density 0.5 (-1.159, and -0.801 after the
first extracted round), setup repair in steps of 0.25 ns towards the margin (-2.568), copying every late cone
instead of reading released nets again (21,215 gates copied, -1.496), placing again the 2,560 released gates in the
cones of the changed registers' data inputs (-2.401 moved by the placer, -0.949 held in place; held in place with
run T's stage, run V, -0.490 ns after round 4 on extracted wires and no gain in rounds 5 to 8), drawing the added
cells of the worst paths towards the line between their neighbours (-1.421), and a whole new global route of the
patch's nets in each round (-1.623 ns after round 1, against -0.620). Rounds 5 to 7 on run T's stage gave -0.485,
-0.475 and -0.489 ns, against -0.468 in round 4, so the stage stays at four. A setup margin of 0.1 or 0 ns in the
rounds, where the repair works on extracted wires, kept -0.499 and -0.527 ns, against -0.468 at 0.3 ns. The placer
gave run O's plan -0.879 ns at 4 threads, against -0.520 at 8, so one try of a setting at another thread count is a
single draw.

The remaining miss lies in the ECO's walk logic as the plan draws it: the new start-keep and start-pop decisions
compare the queue head, read through the head multiplexers by the next job's T-CONT, with the chain's front in the
same cycle that they load the chain registers, and these cones cross the congested head rows twice. A full layout of
the patched RTL met the clock (+0.195 ns), where the placer could move the walk's registers and the head logic.

Sign-off on runs S and T
------------------------

The whole sign-off run of ``signoff/uqm_eco.toml`` on run S (``-j 8``, 26 minutes) ended ``SIGNOFF OPEN``: 27
checks passed, and slack, goals and record stayed open under their pending rows. Setup missed by 0.392 ns (430
endpoints, TNS -62.6 ns), and hold by 0.001 ns at ``u_dequeue.u_walk.link_seg[2][6]`` in func, capture and shift at
the fast corner, which run T's stage mends. Its frozen check passed with the 44 released gates that the stage had
sized in place: the placement that the table keeps holds each cell's place, and a cell resized at its place stays
there.

The same run on run T (``-j 8``, 26 minutes) also ended ``SIGNOFF OPEN`` with 27 checks passed; hold is met in
every mode and corner. Excerpt::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    OPEN  slack        55 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.35567 ns (at least 0), u_dequeue.u_walk.chain_seg[0][8]$_DFFE_PP_/Q
                 to u_dequeue.link_rd_addr[7]$_DFF_P_/D; 403 of 21035 endpoints miss, by 60.65 ns in all
            fail setup/capture/slow_1p08V_125C: the same path
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 16662 changes
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        25 of 28 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN uqm_eco (not signed off): 27 passed; open: slack, goals, record

==================================  ==========  ==========  ==========
Sign-off figure                     Run N       Run S       Run T
==================================  ==========  ==========  ==========
Setup, func slow (ns)               -0.605      -0.392      -0.356
Endpoints missing setup             397         430         403
Setup TNS (ns)                      -111.9      -62.6       -60.65
Hold, worst (ns)                    +0.101      -0.001      +0.097 (func and capture, fast)
Cells added                         27,861                  21,672
Cells removed                       16,662      16,662      16,662
Cells resized in place              0           44          66
Cells moved                         0           0           0
Nets rerouted                       56,579                  50,234
Standard-cell area (um2)            1,379,120               1,304,470
Utilization                         53.77%                  52.39%
Power, typical corner (mW)          114.33                  113.15
Static drop (sign-off)              0.56%                   0.556%
==================================  ==========  ==========  ==========

The project's checks on run T's database and netlist (``make eco_checks``, the reset X check on the patched RTL,
and the tap check on run T's DEF) all passed:

==================================  ============  ============  ==========================
Check                               Release       Run N         Run T
==================================  ============  ============  ==========================
Scan shift simulation, 32 chains    9,739 flops   9,815 flops   9,815 flops, 0 errors
Chain balance                       2.41%         2.05%         2.05% (301 to 313 flops)
Core clock skew, slow / fast (ns)   0.363         0.412         0.397 / 0.266 (limit 0.6)
Worst shift-group skew, slow (ns)   0.335         0.354         0.340 (group 0)
Macro clock lead, slow (ns)         0.076         0.093         0.102 (limit 0.2)
Hold buffer share                   1.14%         1.04%         1.11%
Utilization                         51.43%        53.77%        52.39%
Supply taps                         10 of 10      10 of 10      10 of 10
Shift drop at 1.25 x load, worst    1.751%        1.770%        1.768% (shift1, VDD)
Functional drop estimate, 0.1       1.894%        1.965%        1.949% (VSS)
Reset X check, RTL and netlist      pass          pass          pass
==================================  ============  ============  ==========================

``make eco_handoff`` on run T's database wrote every hand-off view into ``build/eco/handoff`` (GDS, DEF, LEF,
Liberty at three corners, both netlists, SPEF at three corners, SDC for the three modes, the traced scan map, the
drop maps and the manifest), and its bad inputs (a swapped and an open chain hop, a lost tap) failed as they must.
Not run on runs S and T: the sign-off command with ``--release``, which cannot pass while slack and the goals are
open. The layout picture ``runs/eco_layout.png`` is run T's.

Runs W to Y, on a new machine
-----------------------------

The machine was replaced between sessions, so release 1.0 was built again from the committed files (``make layout``,
17 minutes; its final DEF has SHA-256 ``473e1c45...``), and ``make eco_layout`` on commit 79cd272 built run T again:
-0.520 ns on global routes after the repair and -0.468 ns after round 4 on extracted wires, as before to the
picosecond. The three runs below each start from that build and change one thing; figures are from the stage's
extraction at the slow corner, at 8 threads, with the repair rounds of run T's stage.

- Run W placed the 808 registers of ``u_dequeue.u_walk`` again with the walk's new logic (a try of the stage, not
  committed). They are cells of a changed module, so the frozen table may list them, and they would have kept their
  chain places and joined the nearest leaf of their clock branch. In release 1.0 the walk's control registers sit
  far from the head multiplexers that the new start decisions read: ``mode`` at x 2,430 um, ``first_step`` at x
  2,561 um, the ``u_qstate`` head registers at x 1,288 to 1,503 um.
- Run X copied, with their cones, the released nets that settle late in the ECO's netlist (a try, not committed). The
  ECO's netlist (the plan applied to the release's synthesis) and the patched synthesis were timed without wires
  and with ideal clocks. The walk's ends have 0.4 to 0.5 ns less logic slack in the ECO's netlist (``mode`` 1.373
  against 1.877 ns, ``link_rd_addr`` 1.819 against 2.281 ns). The released nets read again carry the patch's added
  loads (one ``nand2_2`` drives 26) and keep the release's structure: ``_039869_`` settles at 1.949 ns in the
  release's netlist and at 2.451 ns in the ECO's. Run X read none of the 253 matched nets whose delay against their
  new twin (over 0.1 ns) left the paths through them less than 2.5 ns of logic slack. That raised the logic slack of
  the two ends to 1.754 and 2.154 ns, and copied 17,671 gates instead of 17,240.
- Run Y gave run T's patched netlist to the layout tool's own functional-ECO command on the released layout, with
  the released cells outside the changed cones locked (``tools/README.rst``). The command kept every released net
  that it proved equal: 499 register inputs changed their signal, 196 cells went and 4,319 came, and 2,058 cells of
  the changed cones moved, all of them inside the frozen table's list. The stage's four repair rounds then ran on
  its result.

======================================  ========  ========  ========  ========
Figure, func slow (ns)                  Run T     Run W     Run X     Run Y
======================================  ========  ========  ========  ========
Global routes, before the repair        -26.442   -27.598   -23.158
Global routes, after the repair         -0.520    -0.485    -0.793
Gcell edges over capacity, after it     232       1,212     846
First detailed route (s)                433       stopped   3,036
Extracted, first route                  -1.659              -2.738    -2.590
Best repair round                       -0.468                        -1.899
======================================  ========  ========  ========  ========

None is better than run T, and none is kept:

- Run W gained 0.035 ns on global routes but drew the walk's registers into the crowded head rows: the overflow after
  the global stage rose five times,
  and the first detailed route still had over 500 violations after 31 iterations (10 minutes, against 433 s for the
  whole route of run T), so the run was stopped.
- Run X's copies replaced released nets, whose wires stay as routed, with new nets across the same rows. The overflow
  rose 3.6 times, the first detailed route took seven times as long, and its first extraction was 1.08 ns worse, so
  the run was stopped before its repair rounds.
- Run Y's new logic runs through released gates that are locked where release 1.0 placed them for its own paths, so
  the repair has little to work on: round 1 reached -1.899 ns and rounds 2 to 4 lost a little each.

The three runs agree with the cause above: the late paths cross the head rows, where released wires fill the tracks,
and any plan that adds wires there (run W's registers, run X's copies) or keeps more released logic in the paths
(run Y) ends worse. The next step stays the register stage in the start decisions, a plan and RTL change that has
not been started.

Where the start decisions spend the cycle
-----------------------------------------

To see which part of the late paths is logic, the patched RTL was synthesized once more as release 1.0 is, on a
scratch copy with a keep attribute on the walk's start and head-write signals, and timed without wires and with
ideal clocks at the slow corner (latest arrival after the clock edge, in ns):

====================================================  ============
Signal of ``uqm_walk``                                Arrival
====================================================  ============
``head_capture`` (the tag gives the next head)        2.75
``head_ready``, ``head_write``                        2.91, 3.12
``head_write_seg`` (to the queue state's head port)   3.28
``wrap_done``                                         3.33
``start``                                             3.84
``hd_seg`` back from the queue state's head port      4.16
``start_reads``, ``start_pop``, ``start_keep``        4.14, 4.48, 4.82
``chain_pop``                                         4.74
``request_seg``, ``follow_request``                   5.44, 5.53
``link_addr`` to ``u_dequeue``                        5.65
====================================================  ============

The register ``u_dequeue.link_rd_addr`` then takes its input at about 6.0 ns, which leaves about 1.7 ns of the
8.333 ns period, after the uncertainty and the setup time, for wires and clock skew; the patched RTL's own full
layout used them with 0.195 ns to spare, and the frozen layout of run T needs 0.36 ns more. A change that keeps every
cycle as it is was also timed: the start decisions took the head through a copy of the queue state's head-port
bypass inside the walk, compared before the bypass selects (a second head-port output without the bypass). It moved
``start_keep`` by 0.03 ns and ``link_addr`` by 0.13 ns, so it was not pursued. The chain from the tag through the
head write to the start and the link request is one cycle by the plan (a job starts in the cycle that ends the
wrap-up), so the register stage named above changes the plan's timing of a burst start and needs its own review,
model run and bench run before any layout.

Run Z, the head write without the planner's step
------------------------------------------------

The table above shows ``head_capture`` at 2.75 ns: it read ``head_set``, the planner's decision that a step ends a
frame, and through the head write the next job's start and its link request waited for the planner. ``head_set`` is
set only in planning steps and the head write acts only in the wrap-up and fill, so a variant of the RTL patch gave
the head write a capture without ``head_set`` and the mode, every cycle unchanged (``runs/bench.rst``, The head write
without the planner's step; its bench, coverage and mutants passed). Timed the same way, it moved ``head_write`` from
3.12 to 2.20 ns, ``start`` from 3.84 to 3.38, ``start_keep`` from 4.82 to 4.21, ``chain_pop`` from 4.74 to 4.28 and
``link_addr`` from 5.65 to 5.28 ns. Its plan copies 16,913 gates (run T: 17,240) and removes 16,646 cells.

Its layouts, each from ``make eco_layout`` on the variant or from the same stages with one change, at 8 threads:

===============================================  ============  =============  ==============  ===========
Placement of the added cells                     Overflow,     Global routes  First detailed  Best round,
                                                 global stage  after repair   route           extracted
===============================================  ============  =============  ==============  ===========
Run T's stage (timed, seed 1)                    1,712         -1.001         9,050 left      no extraction
The same, seeds 2 and 3                          1,504, 1,205  -0.967,        
                                                               -1.211
Timed, net weights capped at 2 and at 1.3        1,059, 1,915  -0.510,        
                                                               -0.514
Not timed                                        57            -0.484         48 s, clean     -0.743
Not timed, then timed with weights capped at 2   1,098         -0.817
Timed, routability aimed at 0.8 of capacity,     494           -0.624         253 left at
cells swelling up to 4 times                                                  20 min
Timed, routability aimed at 0.9 of capacity      3,238         -3.496
Timed, head rows blocked for the added cells     11,953        -4.853
===============================================  ============  =============  ==============  ===========

With the variant, every timed placement at the placer's usual routability aim left over 1,000 gcell edges over
capacity. At seed 1, 695 of its 1,712 lay in the 300 um square at x 1,500, y 300 um, the rows of the queue-state head
registers, where the released wires fill the tracks, and the detailed route of run T's stage gave up with 9,050
violations, whose shorts the extraction then refused. The placer's own routability view did not keep them out: its
estimate stood at 1.32 of the target in the top 1 % of its bins, and it swelled no cell. Placed without timing, the
added cells left 57 edges over capacity and the route was clean in 48 s, but the late paths zig-zag between x 1,390
and 2,224 um (one new gate drove 1.16 ns of wire), and the repair rounds ended at -0.743 ns, against run T's -0.468. A
hard placement blockage over the head rows kept the added cells out, but their wires crossed the rows from outside and
the overflow rose to 11,953. Aiming the placer's routability at 0.8 of capacity, with cells allowed to swell up to
four times, halved the overflow to 494, but the first detailed route still had 253 violations after 20 minutes and was
stopped; at 0.9 the overflow was 3,238. Run T's own plan, placed at seeds 2 and 3, left 251 and 677 edges over
capacity (seed 1: 232), with -1.911 and -0.879 ns on global routes after the repair (seed 1: -0.520). So the variant's
plan is the more crowded at every seed tried, and run T's figure is also the best of three draws of its own plan, not
a margin that holds against small changes of the plan.

The variant and the untimed placement are not kept: ``eco/rtl.patch`` and the stage stay as in run T, which stays
the best layout of the ECO. A placement that is both timed and kept out of the head rows' tracks is what the variant
needs, and has not been found.
