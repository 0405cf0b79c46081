# Yarmouth-UQM

Yarmouth-UQM is the upstream queue manager and DBRu generator of an XGS-PON ONU. It takes packets from the UNI
classifier on a 128-bit stream, queues them per T-CONT in a 32 KB buffer of four SRAM banks, and sends them to the
upstream framer as XGEM frames inside the bursts that the framer grants, with a DBRu word on request. The block is
implemented flat on IHP SG13G2 at 120 MHz, with 16 T-CONTs, 11 SRAM macros, about 63,000 cells and full scan on four
staggered shift clocks.

![Layout](runs/layout.png)

**RTL freeze:** the RTL is frozen at commit 2a8b306, with a core of 3288.48 x 1644.30 um (die 3308.64 x 1666.98 um).
An RTL change from then on needs a reason from a report, a review or a failing test in its commit message.

**Release 1.0: commit 6b27a70, SIGNOFF PASS.** A clean checkout of that commit ran `make release` in 69 min: CI,
the whole sign-off run with the project's checks and their bad inputs, the sign-off command with `--release` (30
checks, the figures held to `runs/signoff.csv`), the hand-off views and their bad inputs, and the protocol models.
Every step passed. The layout is layout run 8 of the frozen RTL. The limits fix the die area and the five TopMetal1
supply taps of each rail, and the drop analysis is fed at those taps alone. The release record, with the exit
criteria and the run that shows each, is `runs/release.rst`.

**Release 1.1, in progress: a functional ECO for short packets.** `rtl/` and `tb/` stay those of release 1.0, and
`make` still builds the 1.0 database. The ECO's RTL and bench changes are patches in `eco/`, which `make eco_sources`
applies to a copy in `build/eco/src`. `doc/plan.rst` (section Short packets) derives what the architecture allows at
each packet length and describes the change, and two design reviews of it are recorded in `doc/design_review.rst`
(E1 to E20). `signoff/uqm_eco.toml` holds the ECO's sign-off configuration, with goals at one word a cycle or at the
derived bound. Its bench, coverage and mutants pass (`make eco_bench`, in CI). `make eco_layout` puts the patch into
the routed database of release 1.0 with the released placement frozen, and its layout (ECO run T, stage of commit 20aa87b,
`runs/eco_function.rst`, picture `runs/eco_layout.png`) passes every check of the whole sign-off run but slack and
the short-packet goals: setup misses by 0.356 ns at the slow corner. So there is no release 1.1 yet (see Open).

## Targets and results

Figures are from the release run of commit 6b27a70 unless the row says otherwise. They equal those of the runs on
commits ebc4ee2 (sign-off) and efb0e8b (bench). Both builds of layout 8 from committed files gave the same DEF,
database and netlist, and the same sign-off figures as its first sign-off on commit 29cc0a9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | setup +0.194 ns (func and capture, slow) | sign-off, release run |
| Routed setup | slack >= 0 | +0.194 ns func and capture, +1.014 ns shift (slow) | sign-off, release run |
| Routed hold | slack >= 0 in every mode and corner | +0.098 ns worst (func and capture, fast), +0.101 ns shift | sign-off, release run |
| Slew and capacitance | Liberty's limits | no miss in any mode or corner | sign-off, release run |
| DRC and LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items (macros as black boxes) | sign-off, release run |
| DRC, kit's extra rules | clean | 0 markers in every part of the deck (3 of 3 items, 4,289 s) | `make drc_full` on commit ebc4ee2 (same layout) |
| Die area | 5,515,000 to 5,516,000 um2 | 5,515,437 um2 | sign-off goals, release run |
| Supply taps | five per rail on TopMetal1, as the limits give | all ten on their strap and supply pin | tap check, release run |
| Power | recorded | 111.24 mW (workload activity, typical corner) | sign-off, release run |
| Static drop, functional load | <= 2% at 1.25 x load | sign-off's ir check 0.547% (6.56 mV) at the load with workload activity; our estimate with activity 0.1 on every net 1.894% at 1.25 x | sign-off and project checks, release run |
| Static drop, shift load | <= 2% at 1.25 x load | 1.751% worst (group 1, VDD) | project checks, release run |
| Ingress rate `enqueue_permille` | >= 1000 | 1000 (64 to 2,048 bytes) | bench workload, release run |
| Egress data rate `dequeue_permille` | >= 1000 | 1000 | bench workload, release run |
| **Ingress, 16-byte packets (1 beat)** | one word a cycle (1000) | **miss: 500 with no grant, 484 with grants** | bench short65, release run |
| **Ingress, 32-byte packets (2 beats)** | one word a cycle (1000) | **miss: 999 with grants** (1000 with no grant) | bench short65, release run |
| **Egress, 16-byte packets** | one word a cycle (1000) | **miss: 937 data beats, data share 702** | bench short65, release run |
| Ingress and egress, 48 and 64 bytes | one word a cycle (1000) | 1000 and 1000, data share 992 and 994 | bench short65, release run |
| 65-byte data share | >= 950 (stated floor) | 997 | bench short65, release run |
| First egress word | <= 8 cycles | 8 | bench workload and resume, release run |
| DBRu word | <= 5 cycles | 5 | bench workload, release run |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off coverage check, release run |
| Mutants caught | 26 of 30 general, 14 of 20 control | 28 of 30, 18 of 20 | sign-off mutant check, release run |
| Cells | about 31,000 (estimate) | 63,706 synthesized at 16 T-CONTs | sign-off, release run |
| Utilization | 52% | 51.43% | project checks, release run |
| Scan chains | balanced within 5% | 32 chains of 297 to 308 flops (2.41%) | project checks, release run |
| Scan shift simulation | every chain, staggered sequencer, final netlist | 0 errors on all 32 chains (9,739 flops) | project checks, release run |
| Memory BIST | all 11 macros, final netlist | BIST_FAIL 0 on all 11, then 0x300 with a stuck cell in the free list and one in the link memory | sign-off gate simulation (run bist), release run |
| Clock skew | <= 0.6 ns | 0.363 ns core clock, 0.335 ns worst shift group | project checks, release run |
| Macro clock lead | <= 0.2 ns | 0.076 ns | project checks, release run |
| Hold buffers | < 8% of cell area | 1.14% | project checks, release run |

The three rows in bold are misses. The requirement asks for one word a cycle each way with no length named, and the
plan states the target from 64 bytes. One-beat packets take two writes of the link port each (their end flag and the
tail link of their append), and the append queue passes two packets in four cycles. On the egress the walk hops a
segment in two cycles. The fix is an RTL change after freeze, so it waits for a functional ECO after release
(`runs/bench.rst`, section Short packets).

### Short packets with the ECO

Bench figures of the patched RTL (`make eco_bench` on commit 565ee52), per 1,000 cycles, with a beat offered every
cycle for one T-CONT. Each stands beside the requirement (one word a cycle, 1000) and the bound that the plan
derives for its length. The ECO's layout misses setup, so none of this is signed off.

| Figure | 1.0 | ECO | Bound | Status |
|---|---|---|---|---|
| 16-byte ingress, no grant | 500 | 1000 | 1000 | met |
| 16-byte ingress with grants | 484 | 485 | 500 (bank 0 shared with the reads) | **miss**: each burst reads its head word again (a fix reaches 500 in the bench; its layout, ECO run U, missed setup by 1.68 ns) |
| 16-byte egress data share | 702 | 750 | 750 (two-cycle link hop) | bound met, below one word a cycle |
| 20-byte egress data share | not measured | 696 | 875 | **miss**: a refused read leaves a stalled cycle with three underrun frames |
| 24-byte egress data share | not measured | 978 | 1000 | **miss** |
| 32-byte ingress with grants | 999 | 1000 | 1000 | met |
| 48, 64, 65 bytes both ways | 1000 | 1000 | 1000 | met |
| 5-byte packets, data frames in 40 back-to-back 20-word grants | 40 | 98 | 100 | **miss**: the first grant starts from an idle walk, which the bound leaves out |
| Burst gaps, 1 to 70 bytes, late lengths | 1 to 28, 31, 33, 35, 66 | 21 to 24 | none | **miss**: the unspent-commit return in the dequeue |
| Threshold overshoot, one-beat packets | | 111 bytes | 111 bytes | met |
| First word, DBRu, workload | 8, 5, 1000/1000 | 8, 5, 1000/1000 | 8, 5, 1000 | met |

The misses stand in `signoff/pending` for the ECO's configuration and in `runs/bench.rst` with their runs.

### Closed in this release

- The ten supply taps of the limits are checked on their straps and supply pins, and feed the drop analysis alone.
- The release bars pass (`--release`). The extra DRC rules, which a release of this size leaves out, run in
  `make drc_full` and found no marker.
- Mutant 97 (a macro clock gate open in shift) is caught by a check of the macro clocks in shift.
- The protocol models were rerun with rumur (state counts in `doc/plan.rst`, section Protocol models).
- The hand-off views and the integration notes (`doc/integration.rst`).

### Open

- Release 1.1 misses setup. ECO run T (`make eco_layout` on commit 20aa87b, whole sign-off run, `runs/eco_function.rst`)
  keeps the released placement and wires, replaces the cones of `u_enqueue` and `u_dequeue.u_walk` whole, joins
  their added loads to the released nets, sizes 66 released gates in place, and passes the whole sign-off run of
  `signoff/uqm_eco.toml` but for slack (setup -0.356 ns at the slow corner, 403 endpoints, from the walk's
  registers through the head multiplexers beside `u_qstate` and back), the goals and the record of a sign-off run.
  Run N, with buffers in front of the added loads, missed by 0.605 ns. The late paths run 1.5 to 2.6 mm between
  ends a few hundred um apart, across the crowded head rows, and a full layout of the patched RTL by release 1.0's
  flow meets the clock (+0.195 ns), so the miss is the cost of the frozen layout. The project's checks on run T's
  database all pass (`runs/eco_function.rst`). These rows stand in `signoff/pending`. Placing the walk's registers
  again, copying the released nets that settle late, and the layout tool's own functional ECO (runs W to Y) all
  ended worse. An RTL variant that keeps the planner's step out of the head write, every cycle unchanged, takes
  0.37 ns of logic off the link request, but its timed placements crowded the head rows and did not route, and its
  untimed one ended at -0.743 ns (run Z), so it is not in `eco/`. New logic synthesized for a 6.0 ns clock (run AA)
  and a head port read at the next job's T-CONT alone (runs AB and AC, proved equal to the committed patch at every
  endpoint, kept in `eco/variants/`) also ended worse. 461 of run T's 532 late register inputs belong to registers
  whose own outputs have time to spare, but among the others the slowest cycle of walk-state registers averages
  -0.316 ns on run T's wires, so no clock schedule closes it. The stage can give such registers later clocks
  (`flow/eco_skew.tcl`); on run T (run AF: `make eco_layout` on commit 58fcd72, whole sign-off run, picture
  `runs/eco_layout_af.png`) that took setup from -0.356 to -0.336 ns and the
  failing ends from 403 to 151, but broke the core clock's skew limit (0.617 against 0.6 ns), so the step is off. The next step is a register stage, or a restructure, of the walk-state loop through `chain_seg[0]`, `room`,
  `room_limit`, `mode` and `tag_remain`, or a placement of the added cells that is both timed and kept out of the
  head rows' tracks.
- The short-packet misses of both releases (tables above). Release 1.0's late bursts are run `burst_gap`, outside its
  sign-off bench. The ECO's are runs `burst_gap` and `unspent_return`
  (`make eco_bench_misses`).
- A request that arrives in the cycle after a burst's last beat gets a DBRu of 0 and can start with too small a
  commit, because the allocation unit returns the unspent commit late. It is in both releases and outside the ECO
  (run `unspent_return`).
- Mutants 21, 24, 90 and 107 survive in release 1.0, and 21, 24, 90 and 103 on the ECO's RTL, each with its attempt
  and reason in `runs/bench.rst`. An ECO RTL with `chain_live` forced to 1 passes the bench.
- The RTL check leaves 13 `u_realign.step_header` bits (the XGEM header's HEC) to random cycles, because its SAT step
  cannot decide that XOR cone. No setting changes that (`runs/synthesis.rst`).
- The density rules did not run, and the macros are black boxes in DRC and LVS.
- Utilization is 51.43%, under the 52% that the outline was sized for.
- The functional drop map of the hand-off uses activity 0.1 on every net; sign-off's drop with the workload's
  activity has no map.
- The segment protocol model describes release 1.0 only.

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

It runs the sign-off command's lock, design, bench and mutants checks on the RTL and on the ECO's patched sources, the
flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed design, and the floorplan and scan target check with its bad input. On a clean clone of commit
8111a13 it took 11 min 25 s with two steps of 4 threads side by side.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching, detailed placement |
| `make layout` | clock trees, routing, the ECO stage, fill, GDS, LEF, netlists and timing models |
| `make handoff` | the views for chip integration in `build/handoff/`, with a `MANIFEST` of their SHA-256 sums, built after the layout and its drop maps. It stops when the chains traced in the routed database differ from the stitching map, or when the abstract misses a pin or a tap |
| `make handoff_bad` | the hand-off checks on their bad inputs (swapped and open chain hops, a lost supply tap), each of which must fail |
| `make signoff` | release 1.0's layout if it is not built, the whole sign-off run on it and the project's own checks and their bad inputs, then the ECO's layout, the whole sign-off run of `signoff/uqm_eco.toml` on it and the project's checks on the ECO's database (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make checks` | the project's own checks: scan shift simulation, reset X check, skew, hold share, utilization, chains, supply taps, shift and functional drop (`make checks_bad` runs their bad inputs) |
| `make drc_full` | the drc check alone with the kit's extra rules, which a release of this size leaves out (over an hour) |
| `make model_ports` | the Liberty models timed alone on the paths of sign-off's worst port items |
| `make eco_sources` | the ECO's RTL and bench: a copy of `rtl/` and `tb/` in `build/eco/src` with the patches of `eco/` applied |
| `make eco_bench` | the sign-off command's lock, design, bench, coverage and mutants checks on the ECO's sources (`signoff/uqm_eco.toml`), in CI |
| `make eco_layout` | the layout stage of the ECO: the patched RTL synthesized, the cones of `u_enqueue` and `u_dequeue.u_walk` copied whole into the routed database of release 1.0, placed, routed, repaired and written out in `build/eco/final`, with a report, the frozen table (which must equal `signoff/uqm_eco_frozen.toml`), the patched synthesis netlist for sign-off and the proofs of both netlists with their bad inputs |
| `make eco_signoff` | the whole sign-off run of `signoff/uqm_eco.toml` on the ECO's layout, then the project's checks on its database (`make eco_checks`) |
| `make eco_release_signoff` | the sign-off command with `--release` on the ECO's configuration |
| `make eco_handoff` | the hand-off views of the ECO's database in `build/eco/handoff/`, with their bad inputs |
| `make eco_bench_misses` | the ECO bench's listed-miss runs `burst_gap` and `unspent_return`; it fails while either fails |
| `make model` | the Murphi protocol models (outside CI) |
| `make release` | the release run: CI, `make signoff` with `--record` (both releases), the sign-off command with `--release` on each configuration, the hand-off of each database and its bad inputs, the models |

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
