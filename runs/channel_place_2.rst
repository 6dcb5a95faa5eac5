Channel partition, placement density
====================================

With ``PLACE_DENSITY`` at 0.66 the global placer packed the cells to that density around the pins and left the rest of the free space in one lump in the south-west corner, away from every pin but the scan ports.
The lump showed in the picture of the placement, and the placer reported::

    [INFO GPL-0042] Number of overflowed tiles: 22 (0.10%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 0.9526

The target density is now set by ``PLACE_DENSITY_LB_ADDON`` = 0.02, just above the least density that the cells need::

    Placement density is 0.6278000140190124, computed from PLACE_DENSITY_LB_ADDON  0.02 and lower bound 0.6100000143051147

The cells now spread nearly evenly, and only a small corner stays empty (``tru_channel_placed.png``).
Both runs are of the same netlist and outline, and end with the flow's post-placement repair.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.66
     - density 0.628
   * - overflowed tiles at the routability check
     - 22
     - 2
   * - top 0.5% routing congestion
     - 0.953
     - 0.911
   * - wire length after repair (um)
     - 89,541
     - 92,210
   * - WNS ``ch_clk`` (ps)
     - +359
     - +403
   * - WNS ``core_clk`` (ps)
     - +219
     - +217
   * - hold WNS at the fast corner (ps)
     - +0.17
     - +0.29
   * - hold buffers
     - 89
     - 95
   * - cell area with taps (um2)
     - 3,968
     - 3,972

The wire length grows by 3%, and setup slack stays well above the targets on both clocks.
Slack is with ideal clocks and estimated wires, and hold buffers so far serve only the channel inputs, whose minimum input delay is 0.
No route has been run, so congestion rests on the placer's estimate.

Core-side pin order
-------------------

The partition's LEF showed the core-side pins in the opposite order to the floorplan, with the register bridge at the north end of the east edge and the beat port at the south end.
The pin script had placed every edge in the order of the track grid, which runs from south to north on a vertical edge.
It now places the east and west edges from north to south, so the beat port faces the trace ring and the register bridge and status ports lie toward the register file along the south of the center region.
The next run (channel-place-5 in the table) gave +377 ps on ``ch_clk``, +217 ps on ``core_clk`` and 95,731 um of wire, 3.8% more than before the change.
