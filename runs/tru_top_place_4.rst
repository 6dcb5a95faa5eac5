Top placement, congestion over the bank columns
===============================================

Runs top-place-9 and top-place-10 place the top on the partition abstract with 14 scan pairs (86.04 x 85.86 um, written from the partition's placed database), with the top's own 15 chains stitched after global placement.
Each placement was judged by a trial global route of ``3_place.odb`` in a session of its own (``global_route -congestion_iterations 2 -allow_congestion``, M2 to M7), so the overflow figures compare runs, not a finished route.

The registers that were taken as merged
---------------------------------------

Review row 17 counted 324 registers of banks 1 to 7 merged into bank 0 (``write_data``, ``write_take``, ``head_row`` and the watch enables).
A trial of the canonicalized RTL through ``proc``, ``flatten`` and ``opt_merge`` shows otherwise.
The RTL holds 6,610 register bits and the netlist 6,607 flops, and ``opt_merge`` removes only six registers, all in the rings:

.. code-block:: text

   Cell `$flatten\u_ring0.$driver$beat_ready' is identical to cell `$flatten\u_ring1.$driver$beat_ready'.
   Cell `$flatten\u_ring0.$driver$capture_post' is identical to cell `$flatten\u_ring2.$driver$capture_post'.

``write_data``, ``write_take`` and ``head_row`` are registers of the four receive stages, one copy for each channel in the RTL, and every bank reads them.
The watch enables are registers of the register file.
``rename -wire`` names each of these flops after the widest-scope wire on its output, which after flattening is bank 0's input port, so they appear as ``u_shadow.g_bank[0].u_bank.write_data`` and so on.
Nothing was merged there, and keeping the banks apart in synthesis cannot remove these nets, since a copy for each bank would move the same broadcast one register earlier.

The ring registers ``beat_ready`` and ``capture_post`` were merged, so one flop drove all four rings and, for ``beat_ready``, all four partitions, from one end of the strip to the other.
``canonicalize.tcl`` now sets ``keep`` on those eight registers, and the netlist has 6,613 flops.

Nets across the columns
-----------------------

The nets whose pins lie on both sides of a column were counted again on the placed databases, tracing each net through buffers back to the register or port that drives it.
At the column of banks 2 and 3 in top-place-9 they were:

.. list-table::
   :header-rows: 1

   * - source
     - nets across
   * - logic gates (and buffers after them)
     - 744
   * - bank merge registers (``merge_data``)
     - 491
   * - receive ``write_data``
     - 278
   * - SRAM read data
     - 128
   * - register file watch values and masks
     - 139
   * - everything else
     - about 450

Left free, the placer put the image read register (``img_data``) in the channel of banks 0 and 1, and the watch compare gates next to the watch settings in the middle channel, so the merge word of every bank crossed one or two bank columns.
It also split units across their own column (bank 3's merge register west of banks 2 and 3, bank 6's access registers west of banks 6 and 7, and 81 cells of ring 0 in the channel of ring 2).

Fixes
-----

Top-place-9 binds each unit's own registers and clock gates to its SRAM's pin face by an inclusive region (``units.tcl``, before global placement).
Each region is sized to its registers at ``UNIT_REGION_DENSITY`` = 0.45, at least two cells wide, and at most half the channel in front of the face, so the placer keeps its utilization below 100% (60% at the start).
Registers named after a bank's inputs stay free.
``fastroute.tcl`` keeps more of M6 than of the other layers (75%), because over the columns M6 carries straight wires with no pins.
Both placements ran with M6 at 0.10, and the route of ``tru_top_route_1.rst`` with M6 at 0.

Top-place-10 also makes the band under the columns 20 um deep (``SOUTH_BAND``), where it was about 8 um, and holds ``img_data`` in the middle channel.
The center region keeps its placeable area at 52%, so it became narrower (196.56 um) and the logic channels with it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-7 (last run)
     - top-place-9
     - top-place-10
   * - die (um)
     - 583.58 x 93.15
     - 583.74 x 93.15
     - 557.82 x 105.30
   * - cells after placement, area with taps (um2)
     - 4,848
     - 33,315 cells, 4,875.8
     - 33,344 cells, 4,883.2
   * - center region use after placement
     - 56.2%
     - 56.4%
     - 56.5%
   * - WNS ``core_clk`` at SS, TNS
     - +38.2 ps, 0
     - +34.3 ps, 0
     - -12.4 ps, -15.4 ps (2 endpoints)
   * - hold WNS ``core_clk`` at FF
     - -17.0 ps
     - -16.7 ps (276 endpoints)
     - -16.9 ps (381 endpoints)
   * - nets across the four bank columns
     - 2,121 / 2,175 / 2,043 / 2,082
     - 2,143 / 2,228 / 2,113 / 2,182
     - 2,176 / 2,516 / 2,414 / 2,008
   * - trial overflow, all layers at 0.25
     - 113,110
     - 119,610
     -
   * - trial overflow, M6 at 0.10
     -
     - 83,760
     - 45,817
   * - trial overflow, M6 at 0
     -
     -
     - 30,531

The regions alone did not lower the count of nets across the columns, nor the overflow.
The deeper band and the image region took the overflow to 55% of top-place-9's at the same M6 setting, although more nets cross the columns, because the band now has about 1,200 horizontal tracks (M2, M4 and M6, before adjustment) under each column instead of about 500.
In top-place-10, 68% of the gcell overflow is still over the bank columns (``C23N`` and ``C45N`` below), where M6 is the only horizontal layer.

.. code-block:: text

   C23N  gcells   4260 overflow   11812
   C45N  gcells   3603 overflow    8740
   C23S  gcells   1147 overflow    3626
   C45S  gcells    808 overflow    2233
   L2N   gcells    829 overflow    1978

Not settled
-----------

The columns still carry more nets than their tracks.
The merge words of the outer bank pairs and the watch settings both cross the bank columns.
A further cut would need the watch compare next to each bank's merge register and the watch settings crossing once, or fewer nets in the crossbar, and both are RTL matters that were not tried.
The die is 8% larger in area than top-place-7's, so the integration notes' outline no longer holds.
The chain check of ``make top-check-floorplan`` fails on the stitched top (3,415 and 5,368 lines), because it follows a chain only from flop to flop and stops at the repair buffers on the long scan nets, and because it walks the partitions' scan ports too.
