Placement runs
==============

All figures are placed, before the clock tree: ideal clocks, placement parasitics, the slow corner, 5% derates, the
specified uncertainty, scan flops and clock gates in, 16 T-CONTs and 32 chains. Each run synthesized the RTL of its
time.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - func setup WNS / TNS (ns)
     - shift setup / hold (ns)
     - Nets across a bank row
     - Utilization
   * - 1
     - 32 chains, the first flow
     - -0.880 / -6.31
     - +0.607 / +0.250
     - not counted
     - 50.3%
   * - 2
     - macro-edge cells moved to the pin side, setup repair at placement
     - +0.413 / 0
     - +1.607 / +0.250
     - 776
     - 50.3%
   * - try 1
     - regions for the named cells of the banks and the south units
     - -2.102 / -890.7
     - 
     - 
     - 51.2%
   * - 3
     - run 2, and bank cells mirrored into their own channel
     - +0.472 / 0
     - +0.438 / +0.235
     - 426
     - 50.1%

Run 1 missed by 0.88 ns on 27 endpoints. The worst paths were weak drivers on long wires rather than deep logic,
for example a bank read whose capture register the placer had pulled about 1 mm along channel A:

::

    6.77    6.77 ^ u_bank1.u_high.u_macro/A_DOUT[34]
    0.91    7.68 ^ rebuffer6539/X (sg13g2_buf_1)
           -0.49   slack (VIOLATED)

The first pin-side move only took cells that stood behind a macro row, so it never saw this one. Run 2 moves every
cell on a net of one macro edge past that edge and to within 40 um of the pins it serves, and repairs setup at
placement, which took WNS from -0.915 to +0.412 ns for -0.3% of area.

Regions (try 1) held only the cells that synthesis names by unit, so the unnamed logic was left far from its
registers and setup fell to -2.10 ns. They were not kept.

Most nets that still crossed a bank row in run 2 joined bank 1 and 2 staging registers placed across the
back-to-back rows from their own macros. Run 3 mirrors every named bank cell into the channel that its macros face
and places the rest again incrementally, which gave the best setup of all runs. Its worst setup endpoint is the
reset recovery into the free list's read pointer, 7.27 ns from the synchronizer in the south through about 30 reset
buffers.

Not checked at this stage: hold with real clocks (left to the tree stage) and overflow of run 3's placement.
