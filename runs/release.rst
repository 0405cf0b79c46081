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
