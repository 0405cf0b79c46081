====
Runs
====

Each row is a run that decided something. Slack is at the slow corner in ``func`` unless stated, with 5% derates and
the specified uncertainty. Placement figures use placement parasitics and ideal clocks. Layout figures before
sign-off come from the router's own extraction. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 12 12 8 10 10

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis, 24 and 16 T-CONTs
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 
     - 1,046,000 (16)
     - ``synthesis.rst``
   * - Placement 1 (32 chains, first flow)
     - detailed placement
     - -0.880
     - -6.31
     - -0.644 (ideal clocks)
     - 
     - 
     - 
     - ``placement.rst``
   * - Placement 2 (pin side, setup repair)
     - detailed placement
     - +0.413
     - 0
     - -0.648 (ideal clocks)
     - 
     - 
     - 
     - ``placement.rst``
   * - Placement 3 (bank cells in their channel)
     - detailed placement
     - +0.472
     - 0
     - -0.657 (ideal clocks)
     - 0 (trial route of placement 1 flow)
     - 
     - 
     - ``placement.rst``
   * - Layout 2 (16 chains)
     - ECO
     - -0.61 after ECO
     - 
     - +0.10
     - 3,536 tracks over the adjusted capacity
     - 0
     - 1,384,229
     - ``layout.rst``
   * - Layout 4 (16 chains)
     - GDS
     - +0.165
     - 0
     - +0.104
     - 24 edges (free tracks)
     - 8 (Metal5 grid spacing)
     - 1,335,487
     - ``layout.rst``
   * - Sign-off of layout 4
     - whole sign-off run
     - -0.520 (func, capture)
     - -7.26
     - +0.088 (capture, fast)
     - 
     - 0 router markers
     - 
     - ``layout.rst``
   * - Layout 5 (32 chains)
     - GDS
     - -0.056
     - 
     - +0.104
     - 79 edges (free tracks)
     - 0
     - 1,245,529
     - ``layout.rst``
   * - Layout 6 (32 chains, sign-off extraction in the ECO)
     - GDS
     - -0.113 (sign-off: -0.014)
     - 
     - +0.103
     - 264 edges (free tracks)
     - 0
     - 1,286,010
     - ``layout.rst``
   * - Layout 7 (ECO on the detoured nets)
     - GDS
     - -0.091 (sign-off: -0.031)
     - -0.039 (sign-off)
     - +0.105 (sign-off)
     - 
     - 0
     - 1,314,732
     - ``layout.rst``
   * - Whole sign-off of layout 7
     - sign-off run, not finished
     - -0.031
     - -0.039
     - +0.105
     - 
     - 0 router markers
     - 
     - ``layout.rst``
   * - Layout 8, first try (frozen RTL, 200 um south strip)
     - ECO round 1, stopped
     - -2.960
     - 
     - +0.086
     - 679 edges (free tracks)
     - 0
     - 
     - ``layout.rst``
   * - Layout 8 (frozen RTL, 80 um south strip)
     - GDS
     - +0.085 (sign-off: +0.194)
     - 0
     - +0.101 (sign-off: +0.098)
     - 65 edges (free tracks)
     - 0
     - 1,252,756
     - ``layout.rst``
   * - Whole sign-off of layout 8
     - sign-off run, all checks
     - +0.194
     - 0
     - +0.098
     - 
     - DRC and LVS clean
     - 1,252,800
     - ``layout.rst``

   * - Sign-off of layout 8 against the fixed outline and taps (commit ebc4ee2)
     - sign-off run, all checks
     - +0.194
     - 0
     - +0.098
     - 
     - DRC and LVS clean
     - 1,252,800
     - ``release.rst``
   * - Release bars on the same layout (``--release``)
     - sign-off run, all checks
     - +0.194
     - 0
     - +0.098
     - 
     - DRC and LVS clean
     - 1,252,800
     - ``release.rst``
   * - Full DRC deck on the same layout (``make drc_full``)
     - drc check with the extra rules
     - 
     - 
     - 
     - 
     - 0 markers
     - 
     - ``release.rst``

   * - Release 1.0 (``make release`` on commit 6b27a70)
     - sign-off with ``--release``, hand-off
     - +0.194
     - 0
     - +0.098
     - 65 edges (free tracks)
     - DRC and LVS clean
     - 1,252,756
     - ``release.rst``
   * - Functional ECO on release 1.0, run C (``make eco_layout``)
     - ECO layout, sign-off try
     - -5.906
     - -3,655
     - met
     - 
     - router 0, deck not run
     - 
     - ``eco_function.rst``
   * - Functional ECO, run D (second version of the stage)
     - ECO layout, sign-off try
     - -2.034
     - -729.8
     - -0.086 (fast)
     - 
     - router 0, deck not run
     - 1,371,498
     - ``eco_function.rst``
   * - Functional ECO, run F (released wires kept)
     - ECO layout, extracted
     - -1.492
     - 
     - +0.101 (fast)
     - 
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, run J (modules whole, late nets copied)
     - ECO layout, whole sign-off run
     - -0.605
     - -87.24
     - +0.101 (fast)
     - 
     - router 0, DRC and LVS clean
     - 1,378,519
     - ``eco_function.rst``
   * - Functional ECO, run N (released nets near their slew limit buffered)
     - ECO layout, whole sign-off run
     - -0.605
     - -111.9
     - +0.101 (fast)
     - 
     - router 0, DRC and LVS clean
     - 1,379,120
     - ``eco_function.rst``
   * - Functional ECO, run S (added loads join the released nets, sizes in place, best round kept)
     - ECO layout, whole sign-off run
     - -0.392
     - -62.6
     - -0.001 (fast)
     - 
     - router 0, DRC and LVS clean
     - 
     - ``eco_function.rst``
   * - Functional ECO, run T (released nets into ends under the hold margin freed)
     - ECO layout, whole sign-off run
     - -0.356
     - -60.65
     - met
     - 
     - router 0, DRC and LVS clean
     - 1,304,470
     - ``eco_function.rst``
   * - Functional ECO, run U (run S's stage, walk change for one-beat packets)
     - ECO layout, extracted
     - -1.683
     - 
     - +0.009 (fast)
     - 
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, run V (run T's stage, released gates of the changed registers' cones freed in place)
     - ECO layout, extracted
     - -0.490
     - 
     - +0.101 (fast)
     - 
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, run W (run T's stage, the walk's registers placed again; stopped in the first route)
     - ECO global routes
     - -0.485
     - 
     - 
     - 1,212 gcell edges
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, run X (run T's stage, 253 late released nets copied; stopped after the first route)
     - ECO layout, extracted
     - -2.738
     - 
     - 
     - 846 gcell edges
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, run Y (the layout tool's own functional ECO, then run T's repair rounds)
     - ECO layout, extracted
     - -1.899
     - 
     - +0.101 (fast)
     - 
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, run Z (RTL variant with the head write freed from the planner's step, run T's stage)
     - ECO detailed route, failed
     - -1.001 (global)
     - 
     - 
     - 1,712 gcell edges
     - 9,050 router violations
     - 
     - ``eco_function.rst``
   * - Functional ECO, run Z with the added cells placed without timing
     - ECO layout, extracted
     - -0.743
     - 
     - +0.101 (fast)
     - 57 gcell edges
     - router 0
     - 
     - ``eco_function.rst``
   * - Functional ECO, run AA (patched RTL synthesized for a 6.0 ns clock, run T's stage)
     - ECO repair round 1, stopped
     - -6.533 (first extraction)
     - 
     - +0.003 (fast)
     - 303 gcell edges
     - 100 limit violations
     - 
     - ``eco_function.rst``
   * - Functional ECO, run AB (head port read at the next job's T-CONT, proved equal to run T's RTL, run T's stage)
     - ECO layout, extracted
     - -0.816
     - 
     - +0.101 (fast)
     - 210 gcell edges
     - router 0
     - 
     - ``eco_function.rst``
   * - Functional ECO, run AC (run AB's plan at placement seeds 2 and 3)
     - ECO global stage; seed 3 to round 2, stopped
     - -0.724, -1.081 (global); seed 3 -1.426 (round 2)
     - 
     - 
     - 269, 122 gcell edges
     - 
     - 
     - ``eco_function.rst``
   * - Functional ECO, runs AD and AE (run T with later clocks at 564 and 626 capture-only ends in round 3)
     - ECO repair round 3, detailed route not converged
     - -0.756 (round 2)
     - 
     - +0.085 (fast, round 2)
     - 
     - 1,818 and 1,095 router violations after the first call
     - +1.9 % (buffers of the round's repair)
     - ``eco_function.rst``
   * - Functional ECO, run AF (run AE with the setup repair sizing only from round 3; skew limit broken, not kept)
     - ECO layout, whole sign-off run (OPEN) and project checks (skew 0.617 ns fails)
     - -0.336 (sign-off; stage -0.445)
     - -15.98 (sign-off)
     - +0.054 (sign-off)
     - 
     - router 0
     - 
     - ``eco_function.rst``
   * - Patched RTL through release 1.0's flow (reference, not a release)
     - layout, extracted
     - +0.195
     - 
     - +0.106
     - 
     - 
     - 
     - ``eco_function.rst``
   * - Layout of the mended RTL before A21, constant trees kept (trial)
     - GDS, whole sign-off run stopped after electrical failed
     - +0.400 (sign-off: slack passed)
     - 
     - +0.106
     - 
     - 0
     - 
     - ``layout.rst``
   * - Layout of commit 7f1faa4 (mended RTL before A22, constant trees replaced by tie cells)
     - GDS, whole sign-off run OPEN (three short-packet goals), project checks pass
     - +0.402 (sign-off: +0.491)
     - 0
     - +0.103 (sign-off: +0.114)
     - 130 edges (free tracks)
     - 0
     - 1,244,889
     - ``layout.rst``
   * - Layout 9 (mended RTL of commit e080118)
     - GDS
     - +0.255 (sign-off: +0.325)
     - 0
     - +0.089 (sign-off: +0.104)
     - 17 edges (free tracks)
     - 0
     - 1,251,368
     - ``layout.rst``
   * - Whole sign-off of layout 9
     - sign-off run OPEN (three short-packet goals), all checks and project checks pass
     - +0.325
     - 0
     - +0.104
     - 
     - 0
     - 
     - ``layout.rst``
   * - Whole sign-off of layout 9 rebuilt, bench of commit d734f07
     - sign-off run OPEN (three short-packet goals), all checks and project checks pass, figures unchanged
     - +0.325
     - 0
     - +0.104
     - 
     - 0
     - 
     - ``layout.rst``

Bench runs are recorded in ``bench.rst``, and the project's own checks on layouts 7, 8 and 9 in ``layout.rst``.
