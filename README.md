# Yarmouth-UQM

Yarmouth-UQM is the upstream queue manager and DBRu generator of an XGS-PON ONU. It takes packets from the UNI
classifier on a 128-bit stream, queues them per T-CONT in a 32 KB buffer of four SRAM banks, and sends them to the
upstream framer as XGEM frames inside the bursts that the framer grants, with a DBRu word on request. The block is
implemented flat on IHP SG13G2 at 120 MHz, with 16 T-CONTs, 11 SRAM macros, about 63,000 cells and full scan on four
staggered shift clocks.

![Layout](runs/layout.png)

**RTL:** the RTL was frozen for release 1.0 at commit 2a8b306. Since then it carries the short-packet change and the
corrections of faults found at the ports (*Yarmouth-UQM design review*, A12, A13 and A15 to A22), each with a test
that failed before it. The outline is unchanged: a core of 3288.48 x 1644.30 um in a die of 3308.64 x 1666.98 um.

**Layout 9 of this RTL: SIGNOFF OPEN.** `make` lays the RTL out from synthesis (layout 9, `runs/layout.rst`). Its
whole sign-off run (`signoff run signoff/uqm.toml --record` on commit 94e4c4f) passes every check but three
short-packet goals, which stand in `signoff/pending`, and the project's checks and their bad inputs all pass
(`make signoff` on commit e080118, same layout). `make signoff` on commit d734f07, which rebuilt the layout from an
empty build folder and ran the new bench tests on its netlist, gave the same figures. It is not released.

**Release 1.0: commit 6b27a70, SIGNOFF PASS.** A clean checkout of that commit ran `make release` in 69 min and
passed every step: CI, the whole sign-off run with the project's checks, the sign-off command with `--release`, the
hand-off views and the protocol models. Its record, with the exit criteria and the run that shows each, is
`runs/release.rst`. Its RTL is the frozen RTL, without the changes above.

**The functional ECO of release 1.0.** The short-packet change was first put into release 1.0's routed database as
a functional ECO (runs A to AF, `runs/eco_function.rst`). Its best layout, run T, missed setup by 0.356 ns, so the
change is now laid out from synthesis instead. The ECO's patches and stage stay in the tree outside the build and
CI, and run at commit 2b18cb7: `eco/`, `flow/eco.mk`, `flow/eco_*.tcl`, `flow/eco_cones.py`, `flow/eco_report.py`,
`flow/settings/eco_*.tcl`, `signoff/uqm_eco.toml`, `signoff/uqm_eco_frozen.toml` and the ECO's rows of `tools/`
(`flow/README.rst`, section Functional ECO).

## Targets and results

Figures are from the whole sign-off run of layout 9 on commit 94e4c4f and its project checks on commit e080118
(`runs/layout.rst`), unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | setup +0.325 ns (func and capture, slow) | sign-off, layout 9 |
| Routed setup | slack >= 0 | +0.325 ns func and capture, +1.327 ns shift (slow) | sign-off, layout 9 |
| Routed hold | slack >= 0 in every mode and corner | +0.104 ns worst (func and capture, fast), +0.106 ns shift | sign-off, layout 9 |
| Slew and capacitance | Liberty's limits | no miss in any mode or corner | sign-off, layout 9 |
| DRC and LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items (macros as black boxes) | sign-off, layout 9 |
| DRC, kit's extra rules | clean | not run on layout 9; 0 markers on release 1.0 | `make drc_full` on commit ebc4ee2 |
| Die area | 5,515,000 to 5,516,000 um2 | 5,515,437 um2 | sign-off goals, layout 9 |
| Supply taps | five per rail on TopMetal1, as the limits give | all ten on their strap and supply pin | tap check, layout 9 |
| Power | recorded | 109.37 mW (workload activity, typical corner) | sign-off, layout 9 |
| Static drop, functional load | <= 2% at 1.25 x load | sign-off's ir check 0.536% (6.44 mV) at the load with workload activity; our estimate with activity 0.1 on every net 1.864% at 1.25 x | sign-off and project checks, layout 9 |
| Static drop, shift load | <= 2% at 1.25 x load | 1.573% worst (group 1, VDD) | project checks, layout 9 |
| Ingress rate `enqueue_permille` | >= 1000 | 1000 (64 to 2,048 bytes) | bench workload |
| Egress data rate `dequeue_permille` | >= 1000 | 1000 | bench workload |
| First egress word | <= 8 cycles | 8 | bench workload and resume |
| DBRu word | <= 5 cycles | 5 | bench workload |
| RTL coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | sign-off coverage check |
| Mutants caught | 26 of 30 general, 14 of 20 control | 27 of 30, 16 of 20 (one equivalent) | sign-off mutant check |
| Cells | about 31,000 (estimate) | 63,513 synthesized at 16 T-CONTs | sign-off, layout 9 |
| Utilization | 52% | 51.41% | project checks, layout 9 |
| Scan chains | balanced within 5% | 32 chains of 301 to 317 flops (3.16%) | project checks, layout 9 |
| Scan shift simulation | every chain, staggered sequencer, final netlist | 0 errors on all 32 chains (9,946 flops) | project checks, layout 9 |
| Memory BIST | all 11 macros, final netlist | BIST_FAIL 0 on all 11, then 0x300 with a stuck cell in the free list and one in the link memory | sign-off gate simulation (run bist), layout 9 |
| Clock skew | <= 0.6 ns | 0.292 ns core clock, 0.208 ns worst shift group | project checks, layout 9 |
| Macro clock lead | <= 0.2 ns | 0.128 ns | project checks, layout 9 |
| Hold buffers | < 8% of cell area | 1.08% | project checks, layout 9 |

### Short packets

Bench figures per 1,000 cycles, with a beat offered every cycle for one T-CONT, from the sign-off run above (run
short65 and resume). Each stands beside the requirement (one word a cycle, 1000) and the bound that *Yarmouth-UQM
plan*, section Short packets, derives for its length. Release 1.0's figures are from its release run.

| Figure | 1.0 | Layout 9 | Bound | Status |
|---|---|---|---|---|
| 16-byte ingress, no grant | 500 | 1000 | 1000 | met |
| 16-byte ingress with grants | 484 | 485 | 500 (bank 0 shared with the reads) | **miss**: each burst reads its head word again |
| 16-byte egress data share | 702 | 750 | 750 (two-cycle link hop) | bound met, below one word a cycle |
| 20-byte egress data share | | 696 | 875 | **miss**: a refused read leaves a stalled cycle with three underrun frames |
| 24-byte egress data share | | 978 | 1000 | **miss** (no goal holds it) |
| 32-byte ingress with grants | 999 | 1000 | 1000 | met |
| 48, 64, 65 bytes both ways | 1000 | 1000 | 1000 | met |
| 5-byte packets, data frames in 40 back-to-back 20-word grants | 40 | 98 | 100 | **miss**: the first grant starts from an idle walk, which the bound leaves out |
| Burst gaps, 1 to 70 bytes | late at 1 to 28, 31, 33, 35, 66 bytes | none late | none | met (run burst_gap) |
| Threshold overshoot, one-beat packets | | 111 bytes | 111 bytes | met |

The three misses with goals stand in `signoff/pending` with their causes, traced in `runs/bench.rst`.

### Corrected since release 1.0

Each fault was seen at the ports, and each test failed before its correction (`runs/bench.rst`, section Faults found
at the ports):

- A segment was lost when two deferred frees fell in one cycle (test `free_pair`).
- `eg_valid` fell inside a burst that started beside the head finisher (test `burst_hole`).
- flush_start with or during a BIST corrupted the free list and never ended (test `flush_bist`).
- STATUS showed dq_idle with flush_busy (test `status_flush`).
- A back-to-back burst of the same T-CONT started two cycles late (test `same_tcont_burst`).
- A returned unspent commit was counted late, and bursts with packets of 10, 14 and 21 to 24 bytes started a cycle
  late (tests `returned_commit`, `unspent_return` and `burst_gap`).
- A burst behind a packet appended at the end of its predecessor started up to two cycles late (tests
  `tail_append` and `append_ahead`).

### Open

- The three short-packet goals above (`signoff/pending`), and the 24-byte data share (978 against 1000), which no
  goal holds.
- Mutants 21, 23, 25, 90, 92, 106 and 109 survive, each with its attempt and reason in `runs/bench.rst` (section
  Mutants on the mended RTL). 23 and 109 sit in the walk's new head logic and are not proved equivalent.
- Weaknesses of the bench found by probes (`runs/bench.rst`): the model can take a 1-byte frame for an earlier
  dropped packet after 256 or more drops in a row, and it does not check a request's commit against 4 S - 8 when an
  unspent commit is passed on. It does not measure the 20,484 cycles of `bist_busy`; a BIST fault that shortens
  them is caught only by `in_ready` rising before the initialisation after BIST.
- The RTL check leaves 13 `u_realign.step_header` bits (the XGEM header's HEC) to random cycles, because its SAT step
  cannot decide that XOR cone (`runs/synthesis.rst`).
- The density rules and the kit's extra DRC rules did not run on layout 9, and the macros are black boxes in DRC and
  LVS.
- Utilization is 51.41%, under the 52% that the outline was sized for.
- The functional drop map of the hand-off uses activity 0.1 on every net; sign-off's drop with the workload's
  activity has no map.
- The segment protocol model describes release 1.0 only, and the pipeline model leaves out the head finisher and the
  head loaded from an append (*Yarmouth-UQM plan*, section Protocol models).
- *Yarmouth-UQM integration notes* give release 1.0's figures, except where they name layout 9.

Figures name the run in `runs/`, where each run has its record. Layout figures before sign-off come from our own
extraction with sign-off's rules, and are not sign-off figures.

## Hand-off views

`make handoff` builds them into `build/handoff/`, with a `MANIFEST` of SHA-256 sums, from the routed database. The
list, the script of each view and what integration must provide are in `doc/integration.rst`.

- `uqm.gds` with the kit's cell and macro layouts merged, `uqm.def`, `uqm.png`
- `uqm.lef`, the abstract with the pins by edge and the five taps per rail, and `uqm_pins.csv`
- `uqm_slow.lib`, `uqm_typ.lib`, `uqm_fast.lib`, timing models from the routed design and its parasitics
- `uqm.v` without and `uqm_physical.v` with physical-only cells, `uqm_{slow,nominal,fast}.spef`,
  `uqm_{func,shift,capture}.sdc`
- `scan/uqm_scan_chains.tsv` and `scan/uqm_scan_summary.txt`, the chain map traced in the routed database
- `drop/`, drop maps and per-rail tables for the functional load and each shift group

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, the bench on one-line
faults of the RTL that it must fail (`make bench_faults`), the flow through detailed placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence
check of the placed netlist against the RTL, the early sign-off on the placed design, and the floorplan and scan
target check with its bad input. On a clean clone of commit d734f07 it took 5 min 45 s with two steps of 4 threads
side by side.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching, detailed placement |
| `make layout` | clock trees, routing, the ECO stage, fill, GDS, LEF, netlists and timing models |
| `make handoff` | the views for chip integration in `build/handoff/`, with a `MANIFEST` of their SHA-256 sums, built after the layout and its drop maps. It stops when the chains traced in the routed database differ from the stitching map, or when the abstract misses a pin or a tap |
| `make handoff_bad` | the hand-off checks on their bad inputs (swapped and open chain hops, a lost supply tap), each of which must fail |
| `make signoff` | the layout if it is not built, the whole sign-off run on it, and the project's own checks and their bad inputs (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make checks` | the project's own checks: scan shift simulation, reset X check, skew, hold share, utilization, chains, supply taps, shift and functional drop (`make checks_bad` runs their bad inputs) |
| `make drc_full` | the drc check alone with the kit's extra rules, which a release of this size leaves out (over an hour) |
| `make model_ports` | the Liberty models timed alone on the paths of sign-off's worst port items |
| `make bench_faults` | the bench on each one-line fault in `tests/cases/bench_fault_*.patch`, applied to a copy of the RTL; it passes only when the bench fails the run that the patch names, with its message (in CI) |
| `make model` | the Murphi protocol models (outside CI) |
| `make release` | the release run: CI, `make signoff` with `--record`, the sign-off command with `--release`, the hand-off views and their bad inputs, the models |

Every result is rebuilt from committed files into `build/`, which is never committed. A stage runs again only
when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. OpenROAD draws the pictures and KLayout merges the GDS, and OpenSTA times the Liberty models in
`make model_ports`. The protocol models need rumur and a C compiler, which CI does not use; install them with
`apt-get install rumur gcc`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, scan and the derived sizes and margins
- `doc/interface.rst`: ports, registers and every outcome that the testbench checks
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `flow/README.rst`: the flow's stages and settings
- `runs/README.rst`: the table of runs and their records
