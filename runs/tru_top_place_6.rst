Top placement, the band under the bank columns
==============================================

Runs top-place-14 to top-place-17 place the top again, on the partition views written from the partition's final database after its scan-port ECO (channel-eco-5), to clear the band where the route of top-place-13 failed.

Cause
-----

The detailed route of top-place-13 (``tru_top_route_4.rst``) left nine tenths of its violations in the band under the bank columns, x 220 to 300 um and y 0 to 30 um.
The cells of its tree database were counted there by what they serve.
Each bank's watch logic was found by tracing back from the bank's four watch hit registers (``u_shadow.bank_watch_hit``) to registers, clock gates and macros.

.. code-block:: text

   watch logic of the eight banks      7,950 cells   731.4 um2
   register file registers             1,613 cells   588.2 um2
   bank 0 watch logic, mean place      x 246.3 um, y 27.6 um
   bank 7 watch logic, mean place      x 256.6 um, y 27.2 um

The watch logic of all eight banks lay in the band under the bank columns, beside the watch settings of the register file.
Counted in bins of 10 x 10 um on the placed database, the band there held the hottest bins of the die, up to 1,846 signal pins in a bin against 1,114 in the median bin.
Of the 1,420 nets that the global route took across x = 260 um below the lower banks, 974 came from the banks' merge registers, whose words crossed the bank columns to those gates.

The unit regions were never in force
------------------------------------

``units.tcl`` had added each unit's registers to an inclusive placement region since top-place-9 (``tru_top_place_4.rst``).
Counted on the placed database of top-place-13, most of them lay outside their regions (bank 3: 0 of 114 inside, ring 0: 70 of 212), because the cells were added to the region itself, while the placers read a region's cells from a group of the region.
So the regions described as binding in ``tru_top_place_4.rst`` and ``tru_top_place_5.rst`` did not bind, and top-place-9 to top-place-13 show the top placed without them.

Watches at their banks (top-place-14 to top-place-16)
-----------------------------------------------------

The plan places a bank's watches in the channel at the bank's pins (Kepel-TRU implementation plan, Floorplan).
These runs added each bank's watch logic (the part of its cone that no other bank shares, 630 to 850 cells a bank) and its watch hit registers to its unit, and shared the logic channels out by the units at their pins (weights 4.2, 9.8, 12.4, 9.8 and 4.2).

* top-place-14 added them to the regions as before, and they did not bind either.
* top-place-15 gave the regions groups. The global placer then diverged at its first iteration, having taken each region's free area as negative, and with the groups made after global placement the detailed placer found no site for a bank's cells in its region, inclusive or exclusive:

  .. code-block:: text

     [INFO GPL-0015] Region area:                   192.780 um^2
     [INFO GPL-0017] Fixed instances area:        17501.336 um^2
     [INFO GPL-0019] Utilization:                    -0.720 %
     [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
     [ERROR DPL-0017] cannot place instance _38181_.

* top-place-16 spread each unit's cells over its region after global placement, without a placement region, and let the detailed placer legalize them.

Top-place-16 made the channels the hottest bins instead of the band, and its wires and clock tree longer:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-13
     - top-place-16
   * - hottest bin, signal pins in 100 um2
     - 1,846 (band)
     - 3,178 (channel L3)
   * - tenth hottest bin
     - 1,700
     - 1,908
   * - legalized HPWL
     - not kept
     - 1,141,483 um (667,647 um in top-place-14)
   * - ``core_clk`` registers after the tree (top-cts-16)
     - 434 to 603 ps
     - 476 to 713 ps
   * - worst setup after the tree's repair
     - -295.7 ps before repair
     - -243.3 ps

The watches need their care masks from the settings of all four watches, 512 bits that reach every bank, so in the channels the settings' nets ran up each channel to every bank's height, and the channels, 10 to 12 um wide, held both the compare gates and those nets.
The approach was dropped and ``units.tcl`` removed, since its regions never bound and binding them made the placement worse.
A trial global route (15 rounds) of the same spread placement, legalized without groups, had not finished its twelfth round after 35 minutes and was stopped.

Fix (top-place-17)
------------------

Top-place-17 leaves the units to the global placer, as top-place-13 did, and gives the band room beside it:

* The south strips under partitions 1 and 2 are open to the band's logic (``macros.tcl``). The SRAM columns set the core's depth, so these strips are 20 um deep, and the plan's strips of 3 um held only repeaters. The strips under partitions 0 and 3 and the channels keep their soft blockages.
* ``PLACE_DENSITY`` goes from 0.62 to 0.58, and the global and detailed placers keep one site free on each side of every cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1), for pin access.
* The top's chains are stitched clock net by clock net (``SCAN_ORDER = clock``), as the partition's are. Ordered by location, the shift paths took 4,180 of the 6,787 delay cells of top-cts-14's hold repair, and 1,018 ordered by clock net in top-cts-16.
* The stitched chains' 30 scan ports get their buffers after stitching (``global_place.tcl``), which the flow's port buffering, before the chains exist, left out (11 of them were named by sign-off's ``electrical`` check in top-signoff-4).
* Hold repair may use the HB delay cells, which the platform's ``*xp*`` pattern bars (``HOLD_DELAY_CELLS``, ``post_cts.tcl`` and ``scan_hold.tcl``). With buffers alone top-cts-13 stopped on the buffer limit (``RSZ-0060`` after 8,807).
* ``scan_hold.tcl`` legalizes with the flow's ``DETAIL_PLACEMENT_ARGS``, since its own call found no site for 40 repair buffers in top-cts-16 (``DPL-0036``).

.. code-block:: text

   DB top-place-13: pins per 100 um2 bin max 1846, 10th 1700, 50th 1114
   DB top-place-17: pins per 100 um2 bin max 1527, 10th 1342, 50th 1054
   top-place-17: legalized HPWL 724,556 um, average displacement 0.7 um

The band's logic spread into the open strips (the register port's and register file's cells to the west, the drain's to the east), and the hottest bin fell by 17%.

Clock tree and global route (top-cts-17)
----------------------------------------

The tree step (``make top-cts``, eight threads) built the trees of top-place-17 and repaired setup and hold in the functional mode, and ``scan_hold.tcl`` then repaired hold in the scan mode.

.. code-block:: text

   post_cts: core_clk registers clocked from  456.8 to  581.1 ps, mean  518.1 ps
   post_cts: u_channel0 core_clk pin at  345.4 ps
   worst slack max -374.56    (before the repair)
   [INFO RSZ-0046] Found 3024 endpoints with hold violations.
   worst slack max -12.12
   worst slack min 5.24
   scan_hold: 101 hold misses in the scan mode
   scan_hold: 0 hold misses left in the scan mode

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-13
     - top-cts-17
   * - ``core_clk`` registers of the top, SS
     - 434.1 to 602.5 ps
     - 456.8 to 581.1 ps
   * - worst setup after the repair, SS
     - 206 endpoints left
     - -12.1 ps
   * - worst hold after the repair, FF
     - not repaired (``RSZ-0060``)
     - +5.2 ps, and none left in the scan mode
   * - hold cells (``hold*``)
     - none kept
     - 4,639 HB4xp67, 473.5 um2, 7.8% of the top's 6,081.7 um2 of cells
   * - hold cells by what they end on (functional step)
     - 
     - 2,184 other inputs, 1,270 scan inputs, 436 partition pins, 237 register inputs, 159 SRAM inputs

The SRAM clocks came out 89.2 ps early to 33.0 ps late against the planned 60 ps early (``doc/skew_schedule.rst``): the upper banks and the rings found no tree net within reach that arrived early enough.

The flow's global route (15 rounds, eight threads, 24.8 minutes) ended with 1,846 of overflow, against 2,353 for top-place-13, 886 of it on M6, 476 on M4 and 397 on M2.
Binned by place, nine tenths of it lies at x 250 to 280 um and y 0 to 40 um, at the foot of the middle logic channel L2 and in the band under the bank columns beside it, where L2's merge words of banks 2 to 5 come down to the watches and meet the band's nets across the columns.

A wider middle channel (top-place-18)
-------------------------------------

Top-place-18 tried the cure that the global route of top-place-17 pointed at, on three threads beside top-route-5: the middle channel L2 took the largest share of the logic channels' width (weights 9, 11, 17, 11 and 9, so L2 12.1 um and L0 and L4 6.4 um), and the cell-free channel beside the band was carried across the foot of L2.
It was worse on every count, and was not routed further:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-17
     - top-place-18
   * - legalized HPWL
     - 724,556 um
     - 821,376 um
   * - ``core_clk`` registers after the tree, SS
     - 456.8 to 581.1 ps
     - 519.2 to 669.9 ps
   * - worst setup after the tree's repair
     - -12.1 ps
     - -58.2 ps
   * - global route overflow, 15 rounds
     - 1,846 (M6 886)
     - 3,576 (M6 1,825)

Its overflow still lay in the band under the bank columns (x 240 to 280 um, y 0 to 40 um), and the narrower outer channels lengthened the partitions' buses into the center, which raised the demand on M6 over the SRAMs.
The scripts keep top-place-17's shares.
