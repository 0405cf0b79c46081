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

- eqcheck reports one refuted output a round, whatever number of differences the job asks for, so the first proof
  took 7 seconds for each of about 2,800 differing endpoints. A sweep with ``search: points`` lists them all at once.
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

==================================  ==========  ==========  ==========
Figure                              Release     Run C       Run D
==================================  ==========  ==========  ==========
Gates copied from the patch                     21,387      13,532
Cells of the old cones removed                  14,525      11,514
Cells added, sign-off frozen check              25,960      21,635
Released cells resized or moved                 0           0
Nets rerouted, sign-off frozen check                        82,393
Setup, func slow, global route (ns)                         -3.086
Setup, func slow, extracted (ns)                -6.024      -2.132
Hold, func fast, extracted (ns)                 +0.015      -0.087
Setup, func slow, sign-off (ns)     +0.194      -5.906      -2.034
Setup, func typical, sign-off (ns)  +2.260      -0.250      +1.565
Hold, func fast, sign-off (ns)      +0.098      met         -0.086
Hold, shift fast, sign-off (ns)     +0.101      met         -0.019
Slew pins over, sign-off            0           152         101
Capacitance pins over, sign-off     0           34          42
Utilization (sign-off)              51.43%                  53.63%
Routing violations                  0           0           0
==================================  ==========  ==========  ==========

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

==================================  ==========  ==========
Check                               Release     Run D
==================================  ==========  ==========
Scan shift simulation               9,739 flops 9,815 flops in 32 chains, 0 errors
Chain balance                       2.41%       2.05% (301 to 313 flops)
Core clock skew, slow / fast (ns)   0.363       0.556 / 0.365 (limit 0.6)
Worst shift-group skew, slow (ns)   0.335       0.503 (group 0)
Macro clock lead, slow (ns)         0.076       0.115 (limit 0.2)
Hold buffer share                   1.14%       1.06%
Utilization                         51.43%      53.63%
Supply taps                         10 of 10    10 of 10
Shift drop at 1.25 x load, worst    1.751%      1.774% (group 1, VDD)
Functional drop estimate, 0.1       1.894%      1.972% (VSS)
Reset X check, RTL and netlist      pass        pass
==================================  ==========  ==========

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
