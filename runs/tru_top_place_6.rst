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
A trial global route of top-place-15 after its detailed placement (15 rounds) had not finished its twelfth round after 35 minutes and was stopped.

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
