# Yarmouth-UQM

Yarmouth-UQM is the upstream queue manager and DBRu generator of an XGS-PON ONU. It takes packets from the UNI
classifier on a 128-bit stream, queues them per T-CONT in a 32 KB buffer of four SRAM banks, and sends them to the
upstream framer as XGEM frames inside the bursts that the framer grants, with a DBRu word on request. The block is
implemented flat on IHP SG13G2 at 120 MHz, with 16 T-CONTs, 11 SRAM macros, about 63,000 cells and full scan on four
staggered shift clocks.

![Layout](runs/layout.png)

**RTL freeze:** the RTL is frozen at commit 2a8b306, with a core of 3288.48 x 1644.30 um (die 3308.64 x 1666.98 um).
An RTL change from then on needs a reason from a report, a review or a failing test in its commit message.

**Status: not signed off.** The design is placed and routed, and the sign-off command has been run on it whole,
but it does not yet give SIGNOFF PASS. Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | placed func setup +0.472 ns at the slow corner | placement run 3 |
| Routed setup | slack >= 0 | -0.113 ns after the ECO (sign-off's extraction rules); -0.520 ns in the sign-off of layout run 4 | layout run 6, sign-off of layout 4 |
| Routed hold | slack >= 0 in every mode and corner | +0.103 ns after the ECO; +0.088 ns worst in the sign-off of layout run 4 | layout run 6, sign-off of layout 4 |
| Ingress rate `enqueue_permille` | >= 1000 | 1000 | bench workload, commit 2a8b306 |
| Egress data rate `dequeue_permille` | >= 1000 | 1000 | bench workload, commit 2a8b306 |
| First egress word | <= 8 cycles | 8 | bench workload and resume |
| DBRu word | <= 5 cycles | 5 | bench workload |
| 65-byte data share | >= 950 (stated floor) | 997 | bench short65 |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off coverage check, commit 7ee2fa0 |
| Mutants caught | 26 of 30 general, 14 of 20 control | 26 of 30, 15 of 20 | sign-off mutant check, commit 7ee2fa0 |
| Cells | about 31,000 (estimate) | 63,717 at 16 T-CONTs | synthesis of 09:00 |
| Utilization | 52% | 50.3% placed, 51% after the clock tree | placement run 3, layout run 6 |
| Scan chains | balanced within 5% | 32 chains of 297 to 308 flops (2.4%) | placement run 3 |
| Hold buffers | < 8% of cell area | 1.20% | layout run 6 |
| Clock skew | <= 0.6 ns | register clock spread 0.366 ns at the slow corner | layout run 6 |
| Static IR drop | <= 2% at 1.25 x load | not yet measured on the routed design | |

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
