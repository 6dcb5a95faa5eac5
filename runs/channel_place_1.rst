Channel partition, first placement
==================================

The first placement ran ``make channel-place`` on an outline of 85.56 x 86.40 um, which had been estimated from the synthesized area and the scan swap at that time.
It reached the post-placement timing repair with positive setup slack on both clocks, but two faults of the flow showed in its reports.

Scan enable left unbuffered
---------------------------

The repair report listed 6,640 slew violations, all on ``scan_en``::

    u_evt_fifo.gen_entry[2].entry_q[34]$_DFF_P_/SE  320.00 30451.42 -30131.42 (VIOLATED)

``scan_en`` drives the SE pin of every scan flop and clock gate, over 6,600 loads from one port.
Both modes hold it by case analysis, so ``repair_design`` treats its net as a constant and leaves it alone.
The hook ``flow/scripts/buffer_test_nets.tcl`` now lifts the case analysis on ``scan_en`` and ``test_mode`` for one ``repair_design`` ahead of the flow's own, and sets it again.
In the next run that repair inserted 249 buffers in one net, and no slew, capacitance or fanout violation was left after placement.

Outline too large
-----------------

The outline had been estimated for a netlist of 6,787 flops.
The RTL changed before the placement, the new netlist had 6,540 flops, and the floorplan reported ``Design area 3824 um^2 54% utilization`` against the 58% target.
The outline was then reset from the area that the floorplan reports, first to 81.048 x 86.40 um and then, to keep the partition within the 86 um of the strip, to 82.056 x 85.86 um (310 rows).

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - die (um)
     - 85.56 x 86.40
     - 82.056 x 85.86
   * - utilization at the floorplan
     - 55%
     - 58%
   * - slew violations after placement
     - 6,640
     - 0
   * - WNS ``ch_clk`` / ``core_clk`` (ps)
     - +406 / +193
     - +430 / +222

Both placements have the same 6,540 flops.
