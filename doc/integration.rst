===============================
Yarmouth-UQM integration notes
===============================

Yarmouth-UQM is delivered as one hard block, ``uqm``, for the upstream side of the ONU chip. It is routed flat on IHP
SG13G2 with its own power grid, and the chip sees it through its LEF abstract, its Liberty model, five supply taps
per rail and 504 signal pins. Traffic enters on the west edge and leaves on the east edge, and the register port, the
clocks, the resets and the test pins sit on the south edge. The ports and registers are specified in *Yarmouth-UQM at
its ports*, and the floorplan, clocking and scan in *Yarmouth-UQM plan*. These notes cover what the chip must
provide and what it can expect.

Unless a table says otherwise, its figures come from the release 1.0 run, ``make release`` from a clean checkout of
commit 6b27a70, on layout run 8 of the frozen RTL (``runs/release.rst``). Sign-off figures are those of its whole
sign-off run, figures of our own checks those of its ``make checks``, and the hand-off views those of its
``make handoff``. They equal the figures of the first sign-off of layout run 8 (commit 29cc0a9).

Outline and pins
================

================================ =================================================================================
Item                             Value
================================ =================================================================================
Die                              3308.64 x 1666.98 um, origin at the lower left corner
Core                             3288.48 x 1644.30 um, from (10.08, 11.34) to (3298.56, 1655.64) um
Signal routing                   Metal1 to Metal5
Power grid                       Metal5 and TopMetal1 straps over the Metal1 rails
Obstructions in the LEF abstract Metal1 to TopMetal1 over the whole die, each pin and tap cut out, TopMetal2 free
================================ =================================================================================

The outline has been fixed since RTL freeze. Over the block the chip may route only on TopMetal2, and it reaches
every signal pin at the die edge. Every signal pin that reaches a gate carries its antenna areas in the abstract, and
every port meets a buffer before any logic (sign-off's port_buffers item).

West and east pins are Metal3 shapes of 0.72 x 0.20 um, south pins Metal2 shapes of 0.20 x 0.72 um. The pin placer
put each bus near the logic it serves, so the pins stand in clusters at the tightest pitch of their layer (0.84 um on
the side edges, 0.96 um on the south edge) and are not spread along the edge. The table gives each group's span along
its edge in die coordinates, from the DEF of the release run. The hand-off lists every pin and tap with its edge, layer
and shape in ``uqm_pins.csv``.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 20 26

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Note
   * - West
     - ``in_port_id``, ``in_data``, ``in_tcont``, ``in_sop``, ``in_eop``, ``in_valid``, ``in_empty``,
       ``in_ready``
     - 157
     - y = 402.78 to 710.22
     - ``in_port_id`` below y = 449, ``in_data`` from y = 440.58 up, the control pins among its bits at y = 465
       to 517
   * - East
     - ``al_valid``, ``al_alloc_id``, ``al_dbru``, ``dbru_valid``, ``dbru_data``, ``eg_start``
     - 50
     - y = 588.42 to 740.46
     - Allocation and DBRu pins interleaved, ``eg_start`` at y = 734.58
   * - East
     - ``eg_valid``
     - 1
     - y = 811.02
     -
   * - East
     - ``al_size``
     - 14
     - y = 905.10 to 928.62
     -
   * - East
     - ``eg_data``, ``eg_keep``, ``eg_end``
     - 133
     - y = 1138.62 to 1439.34
     - ``eg_keep`` and ``eg_end`` at y = 1202 to 1283
   * - South
     - ``reg_wdata[30:16]``
     - 15
     - x = 819.36 to 832.80
     - No register reads these bits
   * - South
     - ``scan_in``
     - 32
     - x = 833.76 to 863.52
     -
   * - South
     - ``scan_out``, ``test_rst_n``, ``scan_en``, ``test_mode``, ``rst_n``, ``test_clk``, ``clk``
     - 38
     - x = 1394.40 to 1483.68
     - ``rst_n`` at x = 1456.80, ``test_clk`` at 1459.68, ``clk`` at 1460.64
   * - South
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata[31]`` and ``[15:0]``, ``reg_ack``, ``reg_rdata``
     - 64
     - x = 2336.16 to 2417.76
     -

Supply taps
===========

Each rail enters the block at five TopMetal1 squares of 10 x 10 um. They are the block's only supply pins and the
only sources in every drop analysis. The centres are given in die coordinates, three of them 10 um below the north
edge of the core and two 10 um above its south edge.

===== ======================================== ========================================
Net   North taps at y = 1645.64 um (x in um)   South taps at y = 21.34 um (x in um)
===== ======================================== ========================================
VDD   572.58, 1672.58, 2772.58                 1122.58, 2222.58
VSS   547.58, 1647.58, 2747.58                 1097.58, 2197.58
===== ======================================== ========================================

The chip's straps must cross the block at these points on TopMetal2 and drop to every one of the ten squares through
TopVia2. Each VSS square stands 25 um west of its VDD square, which leaves 15 um between their edges for the two
connections. The drop figures below hold only with all ten squares fed.

The requirement is 2% per rail at 1.25 times the worse of the functional and the shift load, for the drop in the block
and the chip's own drop to the taps together. The table gives the share that the block takes itself. Sign-off's drop
check reads the drop at the load, so its figures are scaled by 1.25 here, since static drop is linear in the load.
The shift figures come from our own drop script, in which a group's flops and clock branch switch at 200 MHz, data at
half of that, and everything else is quiet.

==================================================== ================== ================== =================
Load at 1.25 times its value                         VDD                VSS                Left for the chip
==================================================== ================== ================== =================
Functional, workload activity (sign-off)             0.664% (7.98 mV)   0.684% (8.20 mV)   1.336%, 1.316%
Functional, activity 0.1 on every net (our estimate) 1.783% (21.40 mV)  1.894% (22.73 mV)  0.217%, 0.106%
Shift, group 0                                       1.724% (20.69 mV)  1.503% (18.04 mV)  0.276%, 0.497%
Shift, group 1                                       1.751% (21.02 mV)  1.530% (18.36 mV)  0.249%, 0.470%
Shift, group 2                                       1.012% (12.14 mV)  0.919% (11.03 mV)  0.988%, 1.081%
Shift, group 3                                       0.763% (9.15 mV)   0.574% (6.88 mV)   1.237%, 1.426%
==================================================== ================== ================== =================

The specified functional load is the one with the workload's activity, so in operation the chip may drop up to
1.336% of the supply (16.0 mV) to the VDD taps and 1.316% (15.8 mV) to the VSS taps. Shift governs. While group 1
shifts, the chip's drop must stay within 0.249% (3.0 mV) to the VDD taps and 0.470% (5.6 mV) to the VSS taps. The
estimate with activity 0.1 on every net draws 181 mW against the workload's 111 mW and is kept only as a bound. The
functional power below draws about 93 mA per rail at 1.2 V on average. How the current divides between the taps was
not analysed. The hand-off's drop maps and tables for the functional load are those of the estimate with activity
0.1, and sign-off's drop with the workload's activity has no map there.

Clocks and resets
=================

The two clock pins are asynchronous to each other, and no data path crosses between them. ``test_clk`` clocks only
the shift sequencer, whose outputs drive the four shift clock gates, so in operation it may run or stop without
effect on traffic. The shift clocks are made inside the block and never leave it.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 30 26

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mean arrival at the registers, slow / typical / fast (sign-off)
     - Use
   * - ``clk``
     - 8.333 ns
     - 0.25, 0.05 ns
     - 2.135 / 1.375 / 0.944 ns
     - Every core register in ``func``, two pulses in ``capture``
   * - ``test_clk``
     - 5.0 ns
     - 0.15, 0.05 ns
     - 2.236 / 1.389 / 0.943 ns
     - Shift sequencer
   * - ``shift_clk0`` to ``shift_clk3``
     - 20 ns
     - 0.6, 0.05 ns
     - 2.422, 2.440, 2.403, 2.377 ns for groups 0 to 3 (slow)
     - One scan group each in ``shift``

Sign-off's clock check read 0.373 ns of skew, and our skew check 0.363 ns in the core clock at the slow corner and
0.240 ns at the fast one. The worst shift group read 0.335 ns, against 0.6 ns. The port registers lie within
0.089 ns of the mean arrival of ``clk`` at the slow corner. The Liberty model carries the insertion delay of ``clk``
as clock tree path arcs (1.76 ns minimum and 2.40 ns maximum at the slow corner for a sharp edge), so the chip's clock
tree can be balanced against it.

``rst_n`` resets the whole core. It is asserted asynchronously and released through a two-stage synchronizer on
``clk``, so the release reaches the core two cycles after the pin rises. ``test_rst_n`` resets only the shift
sequencer. Each reset alone does the following:

* When ``rst_n`` falls, every control output drops to 0 within the cycle, a burst in progress is cut without
  ``eg_end``, a register transfer is not acknowledged and pending DBRu words are lost. Every register, count and
  queue returns to its reset value, so all T-CONTs are disabled and all buffered data is lost.
* When ``rst_n`` is released, the register port answers from the first cycle in which the core samples its inputs,
  while the free list initialises for 512 cycles with ``in_ready`` low and allocation requests ignored. The ingress
  then discards beats until the first SOP.
* When ``test_rst_n`` falls, at any time, the sequencer's phase counter returns to 0. Traffic, registers and ports
  are not disturbed, and in operation the pin may be held at either level.

In test mode (``test_mode`` high) a kit multiplexer lets the ``rst_n`` pin drive the core reset directly, past the
synchronizer, so that the tester controls it. The tester changes it only while the clocks are stopped. Both reset
pins are bounded to 8.0 ns from the pin, and their hold check is cut. In ``func`` the pin reaches only the
synchronizer, and the synchronized reset meets recovery at every register with +0.959 ns at the slow corner. In
``shift`` and ``capture`` recovery from the pin holds with +1.014 ns. No minimum pulse width was analysed.

The chip brings the block up as follows:

1. Hold ``test_mode`` and ``scan_en`` low, as they must stay in operation, with ``clk`` running and ``rst_n`` low.
2. Release ``rst_n``. STATUS reads 0x181, and 0x180 once init_busy falls 512 cycles later.
3. Write each T-CONT's threshold (TCONT_THRESHOLD), then its Alloc-ID with the enable bit (TCONT_CFG).
4. Start traffic. An ingress beat or allocation request during the initialisation is ignored, not queued.

Port timing
===========

Every port is registered. The budgets are the external delays that the block's constraints leave to the chip,
counted from the mean clock arrival at the block's registers. An input must therefore reach the pin within its budget
after the clock edge reaches the block's registers, and an output leaves the chip its budget before the next edge
there. The minimum external delay is 0 on every port, so an input must hold until that edge. Every input was timed
with ``sg13g2_buf_4`` driving it and every output with 10 fF of load. A heavier load must be buffered by the chip
near the pin. The model's own limits are 0.3 pF on an output and 2.507 ns of transition on an input at the slow
corner.

====== ================================ ============== ===============================================
Side   Ports                            Budget         Modes and clock
====== ================================ ============== ===============================================
West   ``in_*`` inputs, ``in_ready``    3.8 ns         ``func`` and ``capture``, ``clk``
East   ``al_*`` inputs                  3.3 ns         ``func`` and ``capture``, ``clk``
East   ``eg_*``, ``dbru_*`` outputs     4.2 ns         ``func`` and ``capture``, ``clk``
South  ``reg_*`` inputs and outputs     4.5 ns         ``func`` and ``capture``, ``clk``
South  ``scan_in``, ``scan_out``        8.0 ns         ``shift``, the shift clock of the chain's group
South  ``rst_n``, ``test_rst_n``        at most 8.0 ns every mode, asynchronous
South  ``test_mode``, ``scan_en``       static         held by case analysis in every mode
====== ================================ ============== ===============================================

The Liberty model is written from the functional constraints, so it holds the functional arcs of every port but no
shift timing of the scan pins, which follows Test below. Each corner's model reads the ECO stage's parasitics of that
corner, the same files that the hand-off gives as SPEF, with the kit's cut resistances and sign-off's capacitance
scale (1.12 at the slow corner, 0.88 at the fast one).

To compare the model with sign-off, ``make model_ports`` reads the hand-off's Liberty files into OpenSTA as a single
instance with its clock pin on an ideal clock (``checks/model_ports.tcl``), applies the budgets of the constraints
referred to each corner's mean arrival from the clock table, and times the paths of sign-off's worst port items. The arc is the model's clock-to-output delay at
10 fF, or its setup or hold constraint at the slew of the driving cell.

================ ===================== ======= ========================== ========== ==========
Port             Check                 Corner  Model arc                  Model      Sign-off
                                                                          slack      slack
================ ===================== ======= ========================== ========== ==========
``eg_data[15]``  output setup, 4.2 ns  slow    4.770 ns clock to output   +1.216 ns  +1.128 ns
``eg_data[15]``  output setup, 4.2 ns  typical 2.923 ns clock to output   +2.315 ns  +2.260 ns
``eg_data[13]``  output setup, 4.2 ns  fast    1.894 ns clock to output   +2.919 ns  +2.880 ns
``dbru_valid``   output hold, 0 ns     slow    2.927 ns clock to output   +0.773 ns  +0.708 ns
``dbru_valid``   output hold, 0 ns     fast    1.234 ns clock to output   +0.254 ns  +0.230 ns
``reg_wdata[3]`` input setup, 4.5 ns   typical -0.515 ns setup            +2.740 ns  +2.662 ns
``reg_wdata[3]`` input setup, 4.5 ns   fast    -0.387 ns setup            +3.037 ns  +2.984 ns
``al_size[4]``   input hold, 0 ns      fast    0.739 ns hold              +0.143 ns  +0.098 ns
================ ===================== ======= ========================== ========== ==========

On every path compared the model reads between 0.02 and 0.09 ns more slack than sign-off, and we have not traced
the difference path by path. The chip's timing with the model should therefore keep 0.1 ns in hand on the port
paths, above all on input hold at the fast corner, where the block's tightest port check lies (``al_size[4]``,
+0.098 ns in sign-off). Where that is too little, the netlist and SPEF of the hand-off let the chip time the block
flat. The model column is ``make model_ports`` on the release run's views, and the sign-off column is the release
run's sign-off.

Test
====

=========== ============= =========== =========================================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== =========================================================
``func``    0             0           ``clk`` at 120 MHz, ``test_clk`` free
``shift``   1             1           ``test_clk`` at 200 MHz, ``clk`` stopped
``capture`` 1             0           two ``clk`` pulses 8.333 ns apart, ``test_clk`` stopped
=========== ============= =========== =========================================================

``test_mode`` and ``scan_en`` select the mode statically. Every core register is clocked from one of four group
clocks, each from a clock mux that passes ``clk`` unless both pins are high, when it passes its group's shift clock.
The two pins are not timed, and the tester may change them only while both clocks are quiet. The time that
``scan_en`` takes to settle across its buffer tree was not reported.

In shift the sequencer counts ``test_clk`` edges and opens one of four clock gates in turn. After ``test_rst_n`` is
released with ``test_clk`` stopped, the first rising edge of ``test_clk`` goes to group 0, the second to group 1, and
so on, so group g shifts on rising edges 4k + g. Each group therefore shifts at 50 MHz, 5 ns after the group before
it. The stagger spreads the shift current over four windows, which is why the shift drop is judged per group. The
macros are idle in shift, since their clock gates are held off while ``scan_en`` is high.

The constraints give the tester 8 ns on each side of a group's edge. ``scan_in[k]`` may change from its group's edge
to 8 ns after it, and ``scan_out[k]`` is valid during the last 8 ns before the group's next edge. Sign-off of the
shift mode left +7.131 ns on the scan outputs at the slow corner and +0.401 ns of output hold at the fast one. Our
scan shift simulation on the final netlist, without delays, drove each group's ``scan_in`` on the falling edge of
``test_clk`` before that group's edge and read ``scan_out`` on the falling edge after it. It passed every one of the
32 chains (9,739 flops) with no error.

One pattern runs as follows:

1. Set ``test_mode`` high for the whole test, and hold ``rst_n`` high unless the pattern uses the reset.
2. With ``test_clk`` stopped, pulse ``test_rst_n`` low, so that the next edge goes to group 0.
3. With both clocks stopped, raise ``scan_en``.
4. Run ``test_clk`` for 4 x 308 edges, loading each chain in its group's windows while the previous result shifts
   out. Stop after a whole number of rounds of four edges, or pulse ``test_rst_n`` again before the next load.
5. With both clocks stopped, lower ``scan_en``.
6. Give two ``clk`` pulses 8.333 ns apart. The first launches from the loaded state and the second captures one core
   period later, with functional timing. Sign-off of ``capture`` left +0.194 ns of setup at the slow corner and
   +0.098 ns of hold at the fast one.
7. Return to step 3 and unload this capture while the next pattern loads.

The scheme follows *Delay-Fault-Test: At-Speed-Scantest von Integrierten Schaltungen*. A slow shift with a capture at
the application period finds delay faults on a tester slower than the design, and the fast pulses may come from the
tester or from a clock source on the chip (section At-Speed-Scantest). A tester that cannot give the pulse pair
directly may combine two of its channels on the load board (section Implementierung auf einem VLSI-Tester). The
article launches from the last shift pulse. Here the shift clocks come from ``test_clk`` and ``scan_en`` changes only
with the clocks stopped, so both pulses come from ``clk``. The same article notes that stuck-at patterns are still
needed beside the at-speed ones (section At-Speed-Scantest), and the sequence above serves them with slow pulses.

===== ======== =========== ============== ================================================================
Group Chains   Flops per   Shift clock    Contents
               chain
===== ======== =========== ============== ================================================================
0     0 to 14  307 to 308  ``shift_clk0`` Queue state, dequeue, XGEM, realign, DBRu (east)
1     15 to 23 304 to 305  ``shift_clk1`` The four banks in their channels
2     24 to 28 297 to 298  ``shift_clk2`` Ingress, enqueue (west)
3     29 to 31 301 to 302  ``shift_clk3`` Register port, BIST, free list, link and descriptor wrappers
===== ======== =========== ============== ================================================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and stays inside its group. The longest chain has 308 flops, so a
load takes 1,232 ``test_clk`` cycles, or 6.16 us at 200 MHz. The chains lie within 2.41% of their mean length (our
chain check). The chain map of the hand-off (``build/handoff/scan/uqm_scan_chains.tsv``) lists every flop of every chain
in shift order, position 0 next to ``scan_in``, with its group and cell. It is traced through the routed database
and must agree with the stitching map, and ``uqm_scan_summary.txt`` beside it gives each chain's length and end
flops. The macros, the reset synchronizer and the
sequencer are in no chain. Outside shift ``scan_out`` carries no meaning, and it can be unknown after a reset because
a chain may end in a flop without reset.

No test patterns were generated, and no stuck-at or transition fault coverage was measured. The macros are clocked
in capture and their outputs go straight to capture registers, so a pattern generator needs their model or must mask
those registers.

Memory BIST
===========

The block tests its eleven macros with March C- through their BIST ports, on ``clk``, with all-zero and all-one data.
The bank macros run one bank (both halves) per pass in four passes, and the three two-port macros run alongside the
first pass. BIST_FAIL holds one bit per macro.

====== ===================================================== =============================== ===========
Bit    Instance                                              Macro                           Use
====== ===================================================== =============================== ===========
0, 1   ``u_bank0.u_low.u_macro``, ``u_bank0.u_high.u_macro`` RM_IHPSG13_1P_512x64_c2_bm_bist Bank 0
2, 3   ``u_bank1.u_low.u_macro``, ``u_bank1.u_high.u_macro`` RM_IHPSG13_1P_512x64_c2_bm_bist Bank 1
4, 5   ``u_bank2.u_low.u_macro``, ``u_bank2.u_high.u_macro`` RM_IHPSG13_1P_512x64_c2_bm_bist Bank 2
6, 7   ``u_bank3.u_low.u_macro``, ``u_bank3.u_high.u_macro`` RM_IHPSG13_1P_512x64_c2_bm_bist Bank 3
8      ``u_link.u_macro``                                    RM_IHPSG13_2P_512x16_c2_bm_bist Link
9      ``u_freelist.u_sram.u_macro``                         RM_IHPSG13_2P_512x16_c2_bm_bist Free list
10     ``u_desc.u_macro``                                    RM_IHPSG13_2P_512x32_c2_bm_bist Descriptors
====== ===================================================== =============================== ===========

A run is started and read over the register port:

1. Clear the enable bit of every T-CONT (TCONT_CFG bit 31).
2. Poll STATUS (0x001) until dq_idle (bit 7) and enq_idle (bit 8) are set and init_busy (bit 0) and bist_busy
   (bit 1) are clear.
3. Write 0x1 to COMMAND (0x003). If STATUS then shows bist_refused (bit 3), a condition of step 2 did not hold and
   nothing else changed.
4. Wait for bist_done (bit 2). bist_busy stays set for 20,484 cycles, and init_busy follows for 512 cycles while the
   free list initialises again.
5. Read BIST_FAIL (0x008), which is 0 when all eleven macros passed, and clear bist_done through STATUS_CLEAR
   (0x002).

A run takes 20,996 cycles, or 175 us at 120 MHz. It clears every T-CONT's queue state and counts, so all queued data
is lost, and ``in_ready`` stays low and allocation requests are ignored throughout. The testbench's bist run places a
stuck cell in the free list and one in the link memory. It passed in sign-off's gate simulation on the final netlist
of the release run, where it set exactly BIST_FAIL bits 9 and 8.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Mode
     - Figure
     - Source
   * - ``func``
     - 111.24 mW at the typical corner with the workload's activity, of which 54.07 mW in sequential cells,
       24.40 mW in the clock network, 16.45 mW in combinational cells and 16.31 mW in the macros (leakage 0.02 mW)
     - Sign-off's power check on a 169 us workload run, ``test_clk`` running at 200 MHz
   * - ``shift``
     - 92.2, 66.3, 30.3 and 20.0 mW for groups 0 to 3, each the load of one group in its 5 ns window, typical
       corner
     - Our drop script
   * - ``capture``
     - Not measured
     -
   * - BIST
     - Not measured
     -

The workload's activity comes from a simulation without cell delays, so glitch power is left out. The shift figures
are the modelled load of the drop analysis, each as if its group toggled at 200 MHz. The groups take turns, so the
mean over a 20 ns shift period is about a quarter of their sum, 52 mW. That is an estimate and was not simulated.
Capture switches the whole core at the functional rate for two pulses. BIST was planned to draw less than the
functional load, because it runs one bank at a time, but its power was not analysed. Leakage was read only at the
typical corner.

Since release 1.0
=================

The RTL on the main line is release 1.0's with the short-packet change and the corrections listed in *Yarmouth-UQM
design review* (A12, A13 and A15 to A22). It is laid out anew by the same flow (layout run 9, ``runs/layout.rst``),
with the same die, pins, pin order and supply taps, so the outline, pin and tap tables above hold for it. Its timing,
power and drop figures differ from release 1.0's and are given in ``runs/layout.rst``. It has not been released, so
``make handoff`` on the main line gives the views of layout run 9, and every other figure in these notes is release
1.0's.

What changes at the ports is specified in *Yarmouth-UQM at its ports*:

* ``in_ready`` no longer falls between packets of one beat while no grant runs. With grants running, one-beat
  packets share bank 0 with the egress reads (485 beats per 1,000 cycles measured, 500 at most).
* The egress sends one-segment packets up to the two-cycle hop bound (a data share of 750 per 1,000 for 16 bytes),
  and a burst of 29 words or more that starts over a wrap-up may open with one or two underrun frames.
* A T-CONT can pass its threshold by the crossing packet and up to six more, against two in release 1.0.
* A returned unspent commit passes to the next waiting request of the T-CONT alone, and the DBRu of every request
  from the cycle before the burst's last beat on counts it.
* A write of bist_start with flush_start refuses the BIST, and flush_start is ignored while BIST runs.

Known limits
============

Release 1.0 has these open items, each recorded in the runs. The short-packet rates and the late bursts are
improved on the main line (see above), and its open items are listed in the README.

* Packets shorter than three beats miss one word a cycle. One-beat packets (1 to 16 bytes) offered back to back move
  in 500 of 1,000 cycles with no grant running and 484 with grants, and two-beat packets in 999 with grants, so the
  source sees ``in_ready`` low for one or two cycles between such packets. One-beat packets fill 702 of 1,000 egress
  bytes with data. From 48 bytes on both directions move a word every cycle (bench run short65, commit efb0e8b).
* With packets of 1 to 4 or 17 to 24 bytes and grants of 256 words requested back to back, every burst after the
  first starts one cycle after its predecessor's last beat.
* With 5-byte packets queued, a 20-word burst carries one data frame and eight underrun frames and sends 5 of its 50
  committed bytes (bench run resume). The interface allows this, but such grants are mostly wasted.
* Four mutants survive sign-off's mutant check (21, 24, 90 and 107), and no port-level test was found for them.
* The density rules of DRC were not run, and the macros are black boxes in DRC and LVS.
* The RTL check leaves 13 bits of ``u_realign.step_header`` (the HEC of the XGEM header) to random simulation.
* Utilization is 51.43%, under the 52% that the outline was sized for.
* The Liberty model reads up to 0.09 ns more slack than sign-off on the port paths compared above.

Hand-off views
==============

``make handoff`` gathers the views in ``build/handoff/`` and lists them in its ``MANIFEST`` with their SHA-256 sums.
Every view comes from the database of the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - File
     - Script
   * - GDS, merged with the cells and macros
     - ``uqm.gds``
     - ``flow/stream.py``
   * - DEF
     - ``uqm.def``
     - ``flow/finish.tcl``
   * - LEF abstract
     - ``uqm.lef``
     - ``flow/finish.tcl``, blockages by ``flow/abstract.py``
   * - Pins and taps with their shapes
     - ``uqm_pins.csv``
     - ``checks/abstract_lef.py``
   * - Liberty, slow, typical and fast
     - ``uqm_slow.lib``, ``uqm_typ.lib``, ``uqm_fast.lib``
     - ``flow/timing_model.tcl``
   * - Verilog netlist without physical-only cells
     - ``uqm.v``
     - ``flow/handoff.tcl``
   * - Verilog netlist with physical-only cells
     - ``uqm_physical.v``
     - ``flow/finish.tcl``
   * - SPEF per extraction corner
     - ``uqm_slow.spef``, ``uqm_nominal.spef``, ``uqm_fast.spef``
     - ``flow/eco.tcl``
   * - SDC per mode
     - ``uqm_func.sdc``, ``uqm_shift.sdc``, ``uqm_capture.sdc``
     - ``flow/finish.tcl``
   * - Scan group and chain map
     - ``scan/uqm_scan_chains.tsv``, ``scan/uqm_scan_summary.txt``
     - ``checks/scan_map.tcl``, ``checks/scan_map.py``
   * - Drop maps, functional load and each shift group
     - ``drop/func_VDD.png`` to ``drop/shift3_VSS.png``
     - ``checks/shift_drop.tcl``, ``checks/drop_map.py``
   * - Per-rail drop tables, same loads
     - ``drop/drop_summary.csv``, ``drop/*_tiles.csv``
     - ``checks/drop_tables.py``
   * - Layout picture
     - ``uqm.png``
     - ``flow/image.tcl``
