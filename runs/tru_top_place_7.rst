Top placement, one row of SRAMs
===============================

Runs top-place-19 and top-place-20 place the top again, from the synthesized netlist of top-place-17, to clear the congestion where the detailed route of top-place-17 failed (top-route-5, ``tru_top_route_5.rst``).
Both placed on seven threads, where the Makefile gives eight, so a rebuild through ``make top-place`` need not repeat them exactly.

Cause
-----

The route guides of top-route-5 were counted where they cross a vertical line through the center region, on the horizontal layers M2, M4 and M6.
Over an SRAM the macro blocks M1 to M4, so a column of two stacked banks leaves M2 and M4 only in the band, the channel beside it and the channel between the banks, 42 um of the core's 126 um, and M6 over the rest.

.. code-block:: text

   x (um)   M2    M4    M6   guides across
   215     232   446  1083   1761   (ring 1)
   255     666   619  1373   2658   (banks 2 and 3)
   265     722   899  1540   3161   (middle logic channel L2)
   280     677   628  1477   2782   (banks 4 and 5)
   320     398   511  1106   2015   (ring 2)

Counted from the layers' pitches (M2 0.036 um, M4 0.048 um, M6 0.064 um) and the flow's derating, the demand at x = 255 um is 79% of the M2 tracks and 95% of the M4 tracks in those 42 um, and 69% of the 1,984 M6 tracks over the whole column, before the supply stacks from M5 to M8 are taken off.
So the band's M2 and M4 were full across the bank columns, and the foot of L2, where the band meets the channel, took the overflow.
In a window of 30 x 40 um there the cells fill only 33% of the rows (2,188 cells, 8,671 pins), less than the windows around it that routed, so the violations came from nets passing through, not from pin density.
Of the 1,333 nets that crossed x = 265 um in the band, about 450 were the banks' merge words going to the watches and to the image read register, and about 460 the watch settings.

Watch logic by bank (top-place-19)
----------------------------------

The global placer mixes the watch logic of all eight banks in the band, since each watch setting goes to the same bit of every bank.
Top-place-19 traced each bank's watch logic back from its four hit registers to registers and macros (7,374 cells in the center that no other bank shares, 1,501 shared), and after global placement gave each bank the places that the placer had found for watch logic nearest its own column, keeping the placer's density.
It was much worse, and was stopped before its tree was routed:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-17
     - top-place-19
   * - legalized HPWL
     - 708,229 um
     - 873,801 um
   * - trial global route, 15 rounds
     - 1,643 overflow, 1,513,837 demand
     - 31,549 overflow, 2,046,377 demand

With the watches kept apart by bank, each of the 600 setting nets ran along the band to all eight banks, which cost more than the merge words saved.
The script was not kept.

One row of SRAMs (top-place-20)
-------------------------------

Top-place-20 stands all twelve SRAMs in one row along the north edge of the center, from the west ring 0, ring 1, banks 0 to 7, ring 2 and ring 3, each column one macro, back to back in pairs with their pins facing out (``macros.tcl``).
The banks are 42 um high, so under them the band is 66 um deep with every layer free, and under the rings 24 um (``SOUTH_BAND``).
The routing channels between and under the stacked banks are gone, and so are the open south strips of top-place-17: the strips and channels around the partitions again hold only repeaters.
The center is as wide as the SRAM row with a logic channel of 6 um on average at each pair's pin faces (``LOGIC_CHANNEL``), since the width for 52% would leave no rows between the columns (``outline.tcl``).

.. code-block:: text

   outline: 29276 standard cells, 4458.3 um2
   outline: center region 189.64 um wide for the utilization, 242.64 um for the SRAM row and its channels
   outline: center region 242.68 x 108.00 um, placeable 14301.2 um2, 31.2% used
   outline: core 602.86 x 108.00 um, die 603.94 x 109.08 um
   macros: center region 180.648 to 423.360 um, logic channels 8.41 5.05 5.05 5.05 5.05 5.05 8.41 um

The strip is now 5.5 times as long as it is deep (4.2 before), and the starting utilization is 31.2% against the required 52% (review row 25).

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-17
     - top-place-20
   * - die
     - 535.41 x 127.17 um
     - 603.94 x 109.08 um
   * - starting utilization, center region
     - 53.3% (about 39% with the open strips)
     - 31.2%
   * - legalized HPWL
     - 708,229 um
     - 651,332 um
   * - signal pins in the hottest 100 um2 bin, tenth, median
     - 1,527, 1,342, 1,054
     - 1,506, 1,255, 962
   * - ``core_clk`` registers after the tree, SS
     - 456.8 to 581.1 ps
     - 507.8 to 624.3 ps
   * - worst setup before and after the tree's repair, SS
     - -374.6 ps, -12.1 ps
     - -293.9 ps, -0.2 ps
   * - worst hold after the repair, FF
     - +5.2 ps
     - +9.8 ps, and none left in the scan mode (276 repaired)
   * - hold buffers by what they end on
     - 2,184 other, 1,270 scan, 436 partition, 237 register, 159 SRAM
     - 1,930 other, 877 scan, 436 partition, 166 register, 180 SRAM
   * - global route, 15 rounds
     - 1,846 overflow, 1,579,794 demand, 1,036,750 um, 23.8 minutes
     - 0 overflow after 13 rounds, 1,340,457 demand, 869,829 um, 9.5 minutes

The logic now gathers under the banks: the watches in the middle, the register file below them, each bank's merge logic under and beside its pins, and the drain and the rings' logic under the rings.
The global route is the first of the top without overflow, so top-route-6 routes it in detail.

The tree is longer, because the center's registers lie up to 70 um further from the west pin: the latest top register is clocked at 624.3 ps at SS after the tree, over the 600 ps insertion limit, and the routed figure is in ``tru_top_route_6.rst``.
