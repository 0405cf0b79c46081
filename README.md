# Yarmouth-UQM

Yarmouth-UQM is the upstream queue manager and DBRu generator of an XGS-PON ONU. It takes packets from the UNI
classifier on a 128-bit stream, queues them per T-CONT in a 32 KB buffer of four SRAM banks, and sends them to the
upstream framer as XGEM frames inside the bursts that the framer grants, with a DBRu word on request. The block is
implemented flat on IHP SG13G2 at 120 MHz, with 16 T-CONTs, 11 SRAM macros, about 63,000 cells and full scan on four
staggered shift clocks.

![Layout](runs/layout.png)

**RTL freeze:** the RTL is frozen at commit 2a8b306, with a core of 3288.48 x 1644.30 um (die 3308.64 x 1666.98 um).
An RTL change from then on needs a reason from a report, a review or a failing test in its commit message.

**Status: not signed off.** The design is placed and routed, and the sign-off command has been run whole on layouts
4 and 7 (the run on layout 7 stopped before its DRC, LVS, routing, RTL and mutant checks ended). It does not give SIGNOFF PASS. Every failing item seen stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | placed func setup +0.519 ns at the slow corner | clean-clone CI run of f599e58 |
| Routed setup | slack >= 0 | -0.031 ns on 2 endpoints (func and capture, slow) | sign-off of layout run 7, scripts of 1c2009f |
| Routed hold | slack >= 0 in every mode and corner | +0.105 ns worst (func, fast) | sign-off of layout run 7, scripts of 1c2009f |
| Slew and capacitance | Liberty's limits | 10 slew misses at slow, 2 at typical, 0 capacitance | sign-off of layout run 7, scripts of 1c2009f |
| Ingress rate `enqueue_permille` | >= 1000 | 1000 | bench workload, commit 2a8b306 |
| Egress data rate `dequeue_permille` | >= 1000 | 1000 | bench workload, commit 2a8b306 |
| First egress word | <= 8 cycles | 8 | bench workload and resume, commit 2a8b306 |
| DBRu word | <= 5 cycles | 5 | bench workload, commit 2a8b306 |
| 65-byte data share | >= 950 (stated floor) | 997 | bench short65, commit 2a8b306 |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off coverage check, commit 7ee2fa0 |
| Mutants caught | 26 of 30 general, 14 of 20 control | 26 of 30, 15 of 20 | sign-off mutant check, commit 7ee2fa0 |
| Cells | about 31,000 (estimate) | 63,717 at 16 T-CONTs | synthesis of commit 2a8b306 |
| Utilization | 52% | 52.6% | layout run 7, scripts of 1c2009f |
| Scan chains | balanced within 5% | 32 chains of 297 to 308 flops (2.4%) | layout run 7, scripts of 1c2009f |
| Scan shift simulation | every chain | 0 errors on all 32 chains | layout run 7, scripts of 1c2009f |
| Clock skew | <= 0.6 ns | 0.520 ns core clock, 0.429 ns worst shift group | layout run 7, scripts of 1c2009f |
| Hold buffers | < 8% of cell area | 1.18% | layout run 7, scripts of 1c2009f |
| Static drop, shift load | <= 2% at 1.25 x load | 1.603% worst (group 0, VDD) | layout run 7, scripts of 1c2009f |
| Static drop, functional load | <= 2% at 1.25 x load | 1.847% estimated (uniform activity); sign-off's own drop check has not run | layout run 7, scripts of 1c2009f |

Layouts 6 and 7 were routed from the placement of 08:34, whose netlist came from the RTL as it stood between commits
0f0fea6 and cd45f2a, a state that was never committed. Their sign-off therefore also fails the equivalence,
gate-simulation and power checks. A layout of the frozen RTL (2a8b306) has not been routed yet.

Figures name the run in `runs/`, where each run has its record. Layout figures before sign-off come from our own
extraction with sign-off's rules, and are not sign-off figures.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks on the RTL, the flow through detailed placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence check of the placed netlist against the RTL, the early sign-off on the placed design, and
the floorplan and scan target check with its bad input. On a clean clone it took 9 min 5 s with two steps of 4 threads side by side.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching, detailed placement |
| `make layout` | clock trees, routing, the ECO stage, fill, GDS and the hand-off views |
| `make signoff` | the whole sign-off run on the layout, and the project's own checks |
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
