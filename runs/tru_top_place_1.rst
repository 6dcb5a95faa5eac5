Top placement with the partition abstract
=========================================

This was the first placement of the top with the partition's abstract (82.056 x 85.86 um, written from the partition's placed database) in the outline of ``tru_top_synth_1.rst``.

Buffers over a partition
------------------------

The detailed placer stopped on seven buffers that the repair had put on scan nets:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  wire9260
   ...
   [ERROR DPL-0036] Detailed placement failed.

Each was a BUFx16f on a ``scan_in`` net of partition 2 or 3, whose pins sit on the west edge about 500 um from the partitions' south edges.
The repair places a long net's buffers along its route, which here crosses partition 0, and the placer's default reach (500 sites, 100 rows) does not get them out from over it.
``DETAIL_PLACEMENT_ARGS`` now allows a move of 50 um each way, a little over half a partition, so that such buffers land in the channels and edge strips beside it.
The largest move in the next run was 47.1 um.

Result and what it showed
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner setup, fast corner hold)
     - value
   * - WNS ``core_clk``
     - +35.6 ps
   * - WNS ``ch0_clk`` to ``ch3_clk``
     - +473 ps
   * - WNS ``cfg_clk``
     - +5,340 ps
   * - hold WNS ``core_clk`` (fast)
     - -16.2 ps, 51 endpoints, all SRAM inputs

Clocks were ideal and wires estimated.
Two faults of the floorplan showed in this run, and both were fixed before the next.
About 490 logic cells, 234 of them scan flops and 6 of them reset synchronizer stages, were placed in the edge strip north of partitions 0 and 1, drawn by the ``reg_*`` pins on the west edge, where only repeaters belong.
The M9 straps stood 1 um west of the bump positions, because pdngen counts a strap's offset to its center line and ``pdn.tcl`` had counted it to the edge.
