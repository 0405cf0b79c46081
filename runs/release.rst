Release runs
============

Layout 8 against the fixed outline and taps
-------------------------------------------

The limits now fix the die area (5,515,000 to 5,516,000 um2) and the five TopMetal1 taps of each rail, and the drop
analysis is fed there alone. Layout 8 was rebuilt from committed files on a new machine, and the new build is the
same layout: the tree stage read setup +0.376 ns, global route 65 edges over capacity, and the ECO's four rounds
+0.050, -0.182, +0.108 and +0.085 ns with hold +0.101 ns, as before. Its sign-off figures below equal those of
commit 29cc0a9 to the last digit, and ``--record`` left ``runs/signoff.csv`` unchanged.

The tap check (``checks/power_taps.py``) reads the sources of the limits and the routed DEF. It failed on its bad
input, in which one VDD tap stands on the VSS strap and one VSS tap 20 um off its pin, and passed on the layout:

::

    tap VDD TopMetal1 (572.58, 1645.64) on its strap and supply pin
    ...
    tap VSS TopMetal1 (2197.58, 21.34) on its strap and supply pin
    FIGURE supply pin shapes VDD 5 VSS 5
    PASS power taps

``make signoff SIGNOFF_FLAGS=--record`` on commit ebc4ee2 gave SIGNOFF PASS with every project check and bad input
passing:

::

    PASS  goals        6 of 6 items passed          die_area_um2 5.5154e+06 (5,515,437 um2)
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PASS uqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars
----------------

``signoff run signoff/uqm.toml --release --out build/signoff/uqm_release`` on the same commit and layout gave SIGNOFF
PASS with 30 checks. The release adds the record check, which holds every figure of the run to
``runs/signoff.csv`` (26 of 26 items), and it left the extra DRC rules out:

::

    PASS  record       26 of 26 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
    SIGNOFF PASS uqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The comment above ``[decks]`` in the configuration said that a release run applies the extra rules. It does not for
a design of this size, so the comment now says so, and ``make drc_full`` runs them in a check of their own.

The full DRC deck
-----------------

``make drc_full`` ran the drc check alone with the kit's extra rules on the same GDS (commit ebc4ee2, four cores). It
took 4,289 s and found no marker in any part of the deck:

::

    PASS  drc          3 of 3 items passed, 4289 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist,
          RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Markers
   * - main rules, front end and back end
     - 0 and 0
   * - wells
     - 0
   * - extra rules, six parts (the longest ran 62 minutes on one core)
     - 0 in each

Nothing needed a fix in the scripts. The density rules were not run, and the macros stay black boxes.

Release 1.0
-----------

The first release run, ``make release`` from a clean checkout of commit 09a9c29, stopped at the project's checks. Its
sign-off run passed (29 checks), but the chain check found no chain's first flop fed from its ``scan_in``:

::

    FAIL chain 0: position 0 (u_qstate.committed[9][7]$_DFF_PN0_) is not fed from scan_in[0]
    ...
    FAIL chain 31: position 0 (u_regs.threshold[9][1]$_DFFE_PN1P_) is not fed from scan_in[31]

Commit 2ba7d18 had added a procedure to the clock group trace under the name ``is_buffer``, which replaced the
procedure of that name that the chain check uses to step through the scan input's buffers. The checks had not been
run again after that commit. Commit 6b27a70 renames it, and ``make checks checks_bad handoff handoff_bad`` on the
same layout then passed, every bad input failing as it must. The release run was stopped and started again from a
clean checkout of commit 6b27a70, which is release 1.0.

``make release`` from a clean checkout of commit 6b27a70, with an empty build folder, passed every step in 69 min
(CI, ``make signoff`` with ``--record``, the sign-off command with ``--release``, ``make handoff``,
``make handoff_bad`` and ``make model``). The layout is layout run 8 again: its DEF, database, netlist, SPEF, LEF and
timing models are byte for byte those of the build on commit ebc4ee2, and the GDS has the same length, with 3,426
bytes different, the first of them in the library's time stamp. ``--record`` left ``runs/signoff.csv`` unchanged.

::

    == signoff
    PASS  slack        57 of 57 items passed      setup_slack_ns=0.194133 hold_slack_ns=0.098215
    PASS  gatesim      24 of 24 items passed      every bench run on the synthesized and the final netlist
    PASS  ir           2 of 2 items passed        ir_drop_pct=0.547 (6.564 mV), 5 sources per rail
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        6 of 6 items passed        die_area_um2=5515436.7
    SIGNOFF PASS uqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS, PASS scan chains, PASS power taps, PASS drop for shift0 ... shift3, XCHECK PASS (RTL and netlist)
    every bad input: failed on the bad input, as it must
    == release_signoff
    PASS  mutants      2 of 2 items passed        28 of 30, 18 of 20
    PASS  record       47 of 47 items passed
    SIGNOFF PASS uqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == handoff
    32 chains, 9739 flops, mean length 304.3, worst chain 2.41 % from the mean (limit 5 %)
    == model
    segments: 2849710 states, 14821764 rules fired in 54s.   pipeline: 461115 states, 17406320 rules fired in 62s.
    pipeline-fault8: caught, walk stalled                     (18 of 18 seeded faults caught)

Against layout run 8 as first signed off (commit 29cc0a9, project checks on commit b42db07):

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout run 8
     - Release 1.0
   * - Setup, worst (func and capture, slow)
     - +0.194 ns
     - +0.194 ns
   * - Hold, worst in func and capture / shift (fast)
     - +0.098 / +0.101 ns
     - +0.098 / +0.101 ns
   * - Power, workload activity, typical
     - 111.24 mW
     - 111.24 mW
   * - Sign-off drop, functional load
     - 0.547%, with no sources in the configuration
     - 0.547%, at the five taps per rail of the limits
   * - Our drop at 1.25 x load, worst shift group / functional estimate
     - 1.751% / 1.894%
     - 1.751% / 1.894%
   * - Die area goal
     - not a limit
     - 5,515,437 um2 (5,515,000 to 5,516,000)
   * - Supply taps on strap and pin
     - not checked
     - 10 of 10
   * - DRC with the extra rules
     - not run
     - 0 markers (``make drc_full``, commit ebc4ee2)
   * - Release bars (``--release``)
     - not run
     - SIGNOFF PASS, record 47 of 47
   * - Mutants, general / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
   * - Bench figures
     - 11
     - 32 (every short packet length)
   * - Hand-off views
     - the layout's own outputs, with no hand-off target
     - ``make handoff``, 39 files with their sums, the chain map and abstract checked

Exit criteria
-------------

#. Hold is signed off in shift, capture and functional modes at every corner (worst +0.098 ns, capture and func
   fast; +0.101 ns shift fast), and the drop for both loads comes from the same run: sign-off's ir check 0.547% with
   the workload's activity, and our drop at 1.25 times the load, 1.751% worst over the shift groups and 1.894% for
   the functional estimate. Release run, ``make signoff``.
#. The scan shift simulation on the final netlist shifts through all 32 chains (9,739 flops) with the staggered
   sequencer and finds no error (``SCAN SHIFT PASS``). Release run, ``make checks``.
#. Memory BIST passes on all 11 macros in sign-off's gate simulation of the final netlist (run bist, from three
   seeds and all ones): ``u_bank0.u_low.u_macro``, ``u_bank0.u_high.u_macro``, ``u_bank1.u_low.u_macro``,
   ``u_bank1.u_high.u_macro``, ``u_bank2.u_low.u_macro``, ``u_bank2.u_high.u_macro``, ``u_bank3.u_low.u_macro``,
   ``u_bank3.u_high.u_macro``, ``u_link.u_macro``, ``u_freelist.u_sram.u_macro`` and ``u_desc.u_macro`` give
   BIST_FAIL 0, and the two stuck cells give 0x300. Release run, sign-off item ``final/test=bist``.
#. The testbench measures the first-word latency (8 cycles, bound 8), the DBRu latency (5, bound 5) and the
   sustained throughput (1000 beats in and 1000 out per 1,000 cycles in the workload run). Release run, bench check.
#. GDS, LEF, timing models at three corners, the scan group and chain map and the drop maps for both loads are all
   in ``build/handoff`` from the same run, listed in its ``MANIFEST``. Release run, ``make handoff``.
