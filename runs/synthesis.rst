Trial synthesis
===============

The whole top was synthesized at the slow corner with the flow's synthesis script, which keeps every register under
its RTL name. At the planned 24 T-CONTs it gave 71,836 cells, more than twice the planned 31,000. The T-CONT count
is the one parameter that moves the area much, so we synthesized again at 16, the end of the accepted range nearest
the estimate.

.. list-table::
   :header-rows: 1

   * - ``NUM_TCONT``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 24
     - 71,836
     - about 10,800
     - 2,590,000
   * - 16
     - 62,836
     - 9,731
     - 2,496,820

A synthesis with the hierarchy kept, at 24 T-CONTs, put 18,320 cells in the queue state, 12,673 in the realigner,
12,260 in the dequeue and about 2,650 in each bank. We build 16 T-CONTs. The size check of the sign-off command
allows 1.5 times the locked 62,000 cells, so the block is inside it.

Chain balance
-------------

At 16 T-CONTs the scan flops split over the groups as 4,655 (east), 2,740 (banks), 1,562 (west) and 780 (south).
With 16 chains the mean is 608 flops and no whole number of chains fits the groups within 5% (the best split,
8 / 4 / 2 / 2, is 23% off). With 32 chains the south group alone is 14.6% short. Moving the free list and the link
and descriptor wrappers (76 + 48 flops) from the west and east groups into the south group gives 4,607 / 2,740 /
1,486 / 904 flops, which 15 / 9 / 5 / 3 chains hold within 2.4% of the mean of 304.3. The queue state, the dequeue
and the DBRu generator stay in one group, because the counter loop runs through all three.

The RTL check and the XGEM header
---------------------------------

The RTL check of the sign-off command proves 32,321 of 32,334 compare points and leaves ``u_realign.step_header[12:0]``,
the HEC of the XGEM header, to 20,000 random cycles. These registers keep their RTL names and polarity in the
synthesized netlist and in the layout. Their next state is the BCH and parity function of 31 walk registers
(``xg_pli``, ``xg_port_id`` and ``xg_last``), which the check pairs and proves. The RTL divides one bit at a time over
51 steps, and synthesis builds the same function as a tree of 256 XOR and XNOR gates (279 cells, 44 levels against
the RTL's 94). The check's SAT step gives up on such an XOR cone at its conflict limit. Runs of the check alone
(``--only rtl`` on commit 24a28e6) with ``[[retimed]]`` entries added for ``u_realign.step_header`` and for
``u_realign.*`` left the same 13 points to random cycles,
as expected, since nothing was retimed or merged, so the configuration keeps no such entry. The 13 bits stand on the
random cycles (0 differences), on the equivalence check of the synthesized netlist, and on the HEC check of every
frame in every bench run.
