Layout runs
===========

The stages after placement are the clock trees with timing repair, global and detailed routing, the ECO stage on
the routed database, fill and the GDS merge. Routing used 8 threads, the other stages 4.

Layout 2: cells behind the macros
---------------------------------

With 16 chains, global route overflowed by 3,536 tracks after setup repair, and the worst path came to -4.85 ns:

::

    6.77    9.31 ^ u_bank2.u_high.u_macro/A_DOUT[4]
    2.18   11.49 ^ max_cap25266/X (sg13g2_buf_1)        0.76 pF
    2.82   14.31 ^ u_bank2.u_high.dout[4]$_DFF_P_/D
                 -4.85   slack (VIOLATED)

The capture register stood in channel A while bank 2's pins face channel B. No vertical wire can cross a macro,
because Metal2 and Metal4 are blocked over it, so the route went round the bank array. About 1,000 nets had pins
on both sides of a macro row. This led to the pin-side move and the channel mirroring of placement runs 2 and 3.

Layout 4 and its sign-off run
-----------------------------

After the tree, setup was +0.648 ns and the macro clocks 0.001 to 0.084 ns behind the mean register. Detailed
routing left 8 Metal5 spacing markers between two supply shapes of an older grid beside the free list. The router's
extraction gave +0.165 ns and hold +0.104 ns, with 1,282 hold buffers (1.24% of cell area).

The whole sign-off run on this layout gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - -0.520
     - +0.958
   * - func
     - fast
     - +6.168
     - +0.340
   * - shift
     - slow
     - +3.303
     - +0.311
   * - shift
     - fast
     - +6.103
     - +0.104
   * - capture
     - slow
     - -0.520
     - +0.311
   * - capture
     - fast
     - +6.103
     - +0.088

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.51953 ns, u_bank3.u_high.dout[3]$_DFF_P_/Q to
          u_realign.fifo_data[1][35]$_DFFE_PP_/D; 39 of 22880 endpoints miss, by 7.261 ns in all
    FAIL  electrical  slew/func/slow_1p08V_125C: 50 pins over; worst rebuffer3066/A 4.341 ns (at most 2.507)
    PASS  placement, grid, antenna, macros, parasitics, corners, routing, clocks, exceptions

The router's extraction had missed the setup failure because sign-off takes 1.12 times the nominal capacitance at
the slow corner. The slew misses are on the reset and scan nets of the capture registers that the tree stage had
moved beside their pins. The bench, coverage, mutants, gate simulation and power checks could not build the bench
of that time, and the crossings, structure and sdc checks failed on configuration items that have since been added.
The fix was to repair in the ECO stage with sign-off's extraction rules, a 0.4 ns setup margin and 20% slew and
capacitance margins.

Layout 5: 32 chains
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - tree and repair
     - +0.671
     - +0.100
     - macro clocks 0.058 to 0.143 ns ahead after 2 to 4 buffers
   * - global route
     - -0.84 after repair
     - +0.10
     - 79 edges over the adjusted capacity, all with free tracks
   * - detailed route
     - 
     - 
     - 0 violations, 0 antenna violations, 792 s
   * - extracted
     - -0.749
     - +0.016
     - 16 limit violations
   * - ECO rounds 1 and 2
     - -0.107, then -0.056
     - +0.104
     - 0 limit violations, 348 hold buffers

The final cell area is 1,245,529 um2 without fill (51.5% with the macros), with 1,738 hold buffers (1.65% of cell
area) and a register clock spread of 0.436 ns at the slow corner. The last 0.06 ns of setup stayed, on the realign
FIFO: the capture registers now stand at the macro pins, and their next stage is up to 2 mm away in the east.
Setup at global route had reached +0.33 ns inside the repair and fell to -0.84 ns once the incremental route had
placed the new wires.
