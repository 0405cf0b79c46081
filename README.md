# Yarmouth-UQM

Yarmouth-UQM is the upstream queue manager and DBRu generator of an XGS-PON ONU. It takes packets from the UNI
classifier on a 128-bit stream, queues them per T-CONT in a 32 KB buffer of four SRAM banks, and sends them to the
upstream framer as XGEM frames inside the bursts that the framer grants, with a DBRu word on request. The block is
implemented flat on IHP SG13G2 at 120 MHz, with 16 T-CONTs, 11 SRAM macros, about 63,000 cells and full scan on four
staggered shift clocks.

![Layout](runs/layout.png)

**RTL freeze:** the RTL is frozen at commit 2a8b306, with a core of 3288.48 x 1644.30 um (die 3308.64 x 1666.98 um).
An RTL change from then on needs a reason from a report, a review or a failing test in its commit message.

**Status: SIGNOFF PASS.** Layout run 8, the frozen RTL routed with an 80 um south strip, passed the whole sign-off
run in all three modes (`make signoff` on commit 29cc0a9), and the project's own checks passed on it, each also
failing on its bad input. The records are in `runs/layout.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | setup +0.194 ns (func and capture, slow) | sign-off of layout run 8, commit 29cc0a9 |
| Routed setup | slack >= 0 | +0.194 ns func and capture, +1.014 ns shift (slow) | sign-off of layout run 8, commit 29cc0a9 |
| Routed hold | slack >= 0 in every mode and corner | +0.098 ns worst (func and capture, fast) | sign-off of layout run 8, commit 29cc0a9 |
| Slew and capacitance | Liberty's limits | no miss in any mode or corner | sign-off of layout run 8, commit 29cc0a9 |
| DRC and LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items (macros as black boxes) | sign-off of layout run 8, commit 29cc0a9 |
| Power | recorded | 111.24 mW (workload activity, typical corner) | sign-off of layout run 8, commit 29cc0a9 |
| Ingress rate `enqueue_permille` | >= 1000 | 1000 | bench workload, commit 5e27b90 |
| Egress data rate `dequeue_permille` | >= 1000 | 1000 | bench workload, commit 5e27b90 |
| First egress word | <= 8 cycles | 8 | bench workload and resume, commit 5e27b90 |
| DBRu word | <= 5 cycles | 5 | bench workload, commit 5e27b90 |
| 65-byte data share | >= 950 (stated floor) | 997 | bench short65, commit 5e27b90 |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off coverage check, commit 5e27b90 |
| Mutants caught | 26 of 30 general, 14 of 20 control | 28 of 30, 17 of 20 | sign-off mutant check, commit 5e27b90 |
| Cells | about 31,000 (estimate) | 63,706 synthesized at 16 T-CONTs | sign-off of layout run 8, commit 29cc0a9 (RTL of 2a8b306) |
| Utilization | 52% | 51.43% | project checks of layout run 8, commit b42db07 |
| Scan chains | balanced within 5% | 32 chains of 297 to 308 flops (2.41%) | project checks of layout run 8, commit b42db07 |
| Scan shift simulation | every chain | 0 errors on all 32 chains | project checks of layout run 8, commit b42db07 |
| Clock skew | <= 0.6 ns | 0.363 ns core clock, 0.335 ns worst shift group | project checks of layout run 8, commit b42db07 |
| Macro clock lead | <= 0.2 ns | 0.076 ns | project checks of layout run 8, commit b42db07 |
| Hold buffers | < 8% of cell area | 1.14% | project checks of layout run 8, commit b42db07 |
| Static drop, shift load | <= 2% at 1.25 x load | 1.751% worst (group 1, VDD) | project checks of layout run 8, commit b42db07 |
| Static drop, functional load | <= 2% at 1.25 x load | sign-off's ir check 0.547% (6.56 mV) with workload activity; our estimate with activity 0.1 on every net 1.894% | sign-off (29cc0a9) and project check (b42db07) of layout run 8 |

Open items, each recorded in `runs/`:

- Five mutants survive (21, 24, 90, 97 and 107), with no port-level test found for them (`runs/bench.rst`).
- `in_ready` falls in about half the cycles with back-to-back one-beat packets and no read, a case that the
  interface does not name, and 5-byte packets fill most of a grant with underrun frames (`runs/bench.rst`).
- DRC runs without the kit's extra rules and without density, with the macros as black boxes, and the RTL check
  leaves 13 `u_realign.step_header` bits to random simulation (`runs/layout.rst`).
- Utilization is 51.43%, under the 52% that the outline was sized for.
- The protocol models (`make model`) were not rerun on this machine, which lacks rumur.

Figures name the run in `runs/`, where each run has its record. Layout figures before sign-off come from our own
extraction with sign-off's rules, and are not sign-off figures.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks on the RTL, the flow through detailed placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence check of the placed netlist against the RTL, the early sign-off on the placed design, and
the floorplan and scan target check with its bad input. On a clean clone of commit 7b1c5ab it took 6 min 23 s with two
steps of 4 threads side by side.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching, detailed placement |
| `make layout` | clock trees, routing, the ECO stage, fill, GDS, LEF, netlists and timing models |
| `make handoff` | the views for chip integration in `build/handoff/`, with a `MANIFEST` of their SHA-256 sums, built after the layout and its drop maps. It stops when the chains traced in the routed database differ from the stitching map, or when the abstract misses a pin or a tap |
| `make handoff_bad` | the hand-off checks on their bad inputs (swapped and open chain hops, a lost supply tap), each of which must fail |
| `make signoff` | the layout if it is not built, the whole sign-off run on it, then the project's own checks and their bad inputs (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make checks` | the project's own checks: scan shift simulation, reset X check, skew, hold share, utilization, chains, shift drop |
| `make model` | the Murphi protocol models (outside CI) |

Every result is rebuilt from committed files into `build/`, which is never committed. A stage runs again only
when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. OpenROAD draws the pictures and KLayout merges the GDS. The protocol models need rumur (Debian package
`rumur`) and a C compiler. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, scan and the derived sizes and margins
- `doc/interface.rst`: ports, registers and every outcome that the testbench checks
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `flow/README.rst`: the flow's stages and settings
- `runs/README.rst`: the table of runs and their records
