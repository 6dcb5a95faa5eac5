Top placement, a first look at routing
======================================

The placement of ``tru_top_place_2.rst`` was routed globally in a trial session (``global_route -congestion_iterations 5 -allow_congestion``, M2 to M7, the platform's layer adjustment of 0.25), to judge whether the floorplan can route.
This is no stage of the flow yet, and it was run before any clock tree.

Vias over the partitions and columns
------------------------------------

Every crossing of an M8 strap with an M5 strap of the same net holds a via stack through M6 and M7.
Over a partition or an SRAM column M6 is the only horizontal layer that the top has, and with M8 straps 0.8 um wide every 2.6 um the stacks stood under 61% of the M6 tracks at every 5.4 um (partition straps) or 2.16 um (SRAM straps).
``pdn.tcl`` now keeps M8 sparse and narrow: a pair of 0.48 um straps on the middle of each edge strip, so that both rails still cross it, and the other pairs spread evenly between them, 8.18 um apart, about one a M9 pitch.
The top's M9 straps, and with them the bump positions, did not change.
The same run took the reset bounds of the SDC to one core period for every reset, since each reset also reaches a ``core_clk`` synchronizer, and a newer RTL (28,869 cells, 4,406.8 um2 after the scan swap), which set the die to 566.73 x 93.15 um.

.. list-table::
   :header-rows: 1

   * - figure
     - dense M8 (``tru_top_place_2.rst``, last run)
     - sparse M8
   * - placer's overflowed tiles at the routability check
     - 7.64%
     - 5.66%
   * - placer's top 0.5% routing congestion
     - 1.33
     - 1.32
   * - WNS ``core_clk`` (slow)
     - +77.8 ps
     - +46.1 ps
   * - hold WNS ``core_clk`` (fast)
     - -16.1 ps, 61 endpoints
     - -16.8 ps, 76 endpoints
   * - center region use, by the plan's definition
     - 55.5%
     - 55.7%

The global route with sparse M8 still ends congested:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report holds 10,473 congested gcells with a total overflow of 37,719 tracks.
8,676 of them, with 33,045 of the overflow, lie over the SRAM columns, where a gcell has 6 horizontal tracks (M6 alone), and 180 lie over the partitions.
So the via stacks were not the main cause.

Nets across the columns
-----------------------

Counting the placed nets whose pins lie on both sides of a column gives the horizontal demand at each column.

.. list-table::
   :header-rows: 1

   * - column (x of its west edge, um)
     - nets across
   * - ring 0 (183.8)
     - 614
   * - ring 1 (200.6)
     - 644
   * - banks 0 and 1 (235.2)
     - 1,103
   * - banks 2 and 3 (252.0)
     - 1,413
   * - banks 4 and 5 (298.4)
     - 1,849
   * - banks 6 and 7 (315.1)
     - 1,921
   * - ring 2 (349.8)
     - 680
   * - ring 3 (366.5)
     - 772

A column 84 um high has about 1,310 M6 tracks over it, and the 8.4 um band below it about 520 more on M2, M4 and M6, before the router's adjustment.
The middle bank columns carry more than that.
The nets over the column of banks 6 and 7 include registers of banks 6 and 7 themselves and the read data of bank 5, so the placer puts part of each bank's logic on the far side of its own column.

Two more facts bear on it.
Flat synthesis merged registers that every bank holds alike into the copy of bank 0 (``write_data``, 256 bits, ``write_take``, ``head_row`` and three watch enables, 324 registers), which then drive all eight banks from one place.
Binding each unit's registers to the channel at its SRAM's pins, by inclusive regions, stopped the global placer, which counts the regions as taken for all other cells:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   119.154 %
   [ERROR GPL-0301] Utilization 119.154 % exceeds 100%.

The regions were taken out again.

Current placement
-----------------

The last run has the settings of the sparse M8 run and a newer RTL again (29,188 cells, 4,451.3 um2 after the scan swap, a center region of 222.32 um, a die of 567.65 x 93.15 um, 52.0% at the start).
Its picture is ``tru_top_placed.png``.

.. list-table::
   :header-rows: 1

   * - figure (slow corner setup, fast corner hold)
     - value
   * - WNS ``core_clk``, TNS
     - +26.0 ps, 0
   * - WNS ``ch0_clk`` to ``ch3_clk``
     - +473 ps
   * - WNS ``cfg_clk``
     - +4,910 ps
   * - hold WNS ``core_clk`` (fast)
     - -16.8 ps, 47 endpoints, SRAM inputs
   * - pins over the 320 ps slew limit
     - 5, by 12 to 23 ps
   * - center region use, by the plan's definition
     - 56.1% (4,808.9 of 8,564.8 um2)
   * - channels and edge strips
     - buffers and inverters only, and the 13 tie cells in the west end strip
   * - placer's overflowed tiles, top 0.5% congestion
     - 6.11%, 1.33

The worst ``core_clk`` path runs 24 gates through the register file's read select, from ``access_addr[2]`` to ``access_rdata[8]``.
The next ones start at ``trace_ready`` and end on ``u_drain.skid_first``.

Not settled
-----------

The floorplan as planned does not yet route: the crossbar and settings traffic across the bank columns needs about half again the horizontal tracks that a 92 um strip offers there.
Ways that were not tried are a taller south band (a deeper die), keeping the per-bank registers apart in synthesis so that each sits by its bank, and placement guides that the placer takes as guides only.
The trial route ran before the clock tree, with five repair iterations, and its figures are for comparison only.
