Top synthesis and outline
=========================

The top was synthesized with the project's synthesis script, with ``tru_channel`` as a black box, flat, with ``-noabc``, the ABC area script and no adder map, mapped to LVT.
The netlist holds 29,363 instances, of which 16 are macros (twelve SRAMs and four partitions).

.. list-table::
   :header-rows: 1

   * - figure
     - plan (estimate)
     - synthesis
   * - standard cells
     - 18,000
     - 29,347
   * - of which flops and clock gates
     - 6,000 flops
     - 6,728 (6,536 logic flops, 182 clock gates, 10 synchronizer stages)
   * - of which buffers and inverters
     -
     - 1,330 buffers, 4,807 inverters
   * - standard-cell area before the scan swap
     - 3,062 um2
     - 3,741 um2
   * - standard-cell area after the scan swap
     -
     - 4,445 um2

The top has 63% more cells than the plan's 18,000, and the flops match the plan's estimate, so the excess is combinational.
Only flops keep their module's name in the flat netlist.
By flops, the register file holds 1,597, the four receive stages 1,440, the eight banks 1,236, the four rings 874, the drain 277 and the hit delay line 160.
The size check allows 1.5 times the locked 36,000 cells, so the count passes it, but the requirements plan 18,000 cells for the top, and against that figure the count is 1.62 times the plan (``limits_planned_cells`` in ``signoff/pending``).

Outline
-------

``outline.tcl`` sizes the strip before the floorplan from this area and from the macros' LEF sizes.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - partition abstract
     - 82.056 x 85.86 um
   * - SRAM column (one ``fakeram_256x128`` or two ``fakeram_256x64``)
     - 16.72 x 84 um
   * - core height, partition and two 3 um edge strips, rounded up to rows
     - 92.07 um (341 rows)
   * - placeable area at 52%, 4,445.3 / 0.52
     - 8,549 um2
   * - SRAM footprints, 12 macros
     - 11,235.8 um2
   * - pin keep-outs, 8 columns x 1 um x 84 um
     - 672 um2
   * - center width, (8,549 + 11,236 + 672) / 92.07, rounded up to sites
     - 222.21 um
   * - core width, 2 x 2 + 4 x 82.056 + 2 x 6 + 222.21
     - 566.46 um
   * - die, with a 0.54 um margin
     - 567.54 x 93.15 um

The strip is 6.1 times as long as it is deep, against about 5 in the plan, because both the partition (82 against 68 um) and the top (4,445 against 3,062 um2) came out larger than estimated.
The channels between partitions stay at the planned 6 um.
