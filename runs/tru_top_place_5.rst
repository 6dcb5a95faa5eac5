Top placement, routing channels at the bank columns
===================================================

Runs top-place-11 to top-place-13 place the top again with routing channels, kept free of rows and cells, across the four bank columns.
Each placement is judged by a trial global route of ``3_place.odb`` in a session of its own (``make top-trial-route``, M2 to M7 at the flow's adjustments, M6 whole), with the number of congestion rounds given.
The partition views in these runs were written from the partition's global-route database (``make channel-abstract ABSTRACT_STAGE=grt``), which has its clock tree.

Cause
-----

The guides of run top-route-2 were counted across the middle of each SRAM column pair.
At the pair of banks 0 to 3, 2,622 nets crossed, 1,842 of them on M6 over the SRAMs, which has about 1,600 tracks over the whole depth of the die, and 461 and 500 on M2 and M4 in the 20 um band under the columns.
The columns of the rings, 1,242 to 1,365 nets, fit on M6.

.. code-block:: text

   x 243.0   2281 nets  {'M6': 1669, 'M2': 372, 'M4': 389}
   x 260.0   2622 nets  {'M6': 1842, 'M4': 500, 'M2': 461}
   x 298.0   2542 nets  {'M6': 1839, 'M2': 457, 'M4': 451}
   x 213.0   1365 nets  {'M6': 970, 'M4': 247, 'M2': 223}

A channel without cells carries about 52 tracks for each um of depth across a column (M2 and M4 at 75%, M6 whole), so the bank columns need a channel of 12 to 16 um.
The channels are hard placement blockages with their rows cut, since the tap cells in them failed detailed placement (``DPL-0004``, ``DPL-0033``).
They count as keep-outs in the utilization, as the pin keep-outs do, so the center keeps 52% of its placeable area and narrows as the die deepens.
The outer logic channels were widened against the plan's first cut, because the rings' registers would no longer fit in half of them:

.. code-block:: text

   Error: global_place_skip_io.tcl, 4 units: ring0 needs 2.70 um in a channel of 5.81 um

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - die (um)
     - trial overflow, rounds
   * - top-place-10 (``tru_top_place_4.rst``)
     - none, 20 um band
     - 557.82 x 105.30
     - 30,531, 2
   * - top-place-11
     - 16 um between the two banks of each column
     - 540.65 x 121.23
     - 29,531, 2 (M6 10,002, M4 8,058, M2 7,598); 5,694, 15 (M6 2,609, M4 1,423, M2 938)
   * - top-place-12
     - 16 um under each bank column, beside the band
     - 540.65 x 121.23
     - 12,574, 2; 12,369, 20 (M6 7,154, M4 2,092)
   * - top-place-13
     - 14 um between the banks and 8 um beside the band
     - 535.41 x 127.17
     - 1,597, 15 (M6 700, M4 429, M2 351)

In top-place-11 the channel between the banks carried the nets at the banks' height, and after 15 rounds the overflow left lay in the band under the column pair of banks 0 to 3 and over its lower banks, below 40 um.
In top-place-12 the channel beside the band cleared the band, but the nets at the banks' height stayed on M6 over the SRAMs, and more rounds did not move them.
Top-place-13 therefore has both, 14 um between the banks and 8 um beside the band, and its overflow after 15 rounds is 28% of top-place-11's.
Its die is 4.2 times as long as it is deep, against about five in the requirements, and its center region is 174.15 um wide, with logic channels of 7.8 to 8.5 um.
The flow's global route now runs 15 rounds of congestion iterations.

Clock tree on the views with a tree
-----------------------------------

The tree was built on top-place-12 before its trial route had finished (run top-cts-12), and shows what the partition views with a built tree change.
With the placed views, each partition's clock pins carried the whole unbuffered clock, and the builder padded both the register tree and the clock-gate tree with chains of about 20 ``BUFx12f`` delay buffers.

.. code-block:: text

   post_cts: core_clk registers clocked from  439.6 to  633.0 ps, mean  538.6 ps
   post_cts: u_channel0 core_clk pin at  344.8 ps
   post_cts: u_channel2 core_clk pin at  361.7 ps
   post_cts: u_channel0 ch_clk   pin at   27.5 ps

.. list-table::
   :header-rows: 1

   * - figure (slow corner, wires from placement)
     - top-route-1, placed views
     - top-cts-12, views with a tree
   * - ``core_clk`` registers of the top
     - 652 to 836 ps
     - 440 to 633 ps
   * - partition ``core_clk`` pins (partition tree 123 to 158 ps more)
     - 413 to 441 ps
     - 345 to 362 ps
   * - partition ``ch_clk`` pins (partition tree 193 to 251 ps more)
     - 602 ps
     - 27.5 ps

The top's latest register is still 33 ps over the 600 ps insertion target, and the top's registers spread over 193 ps.
The tree step also stopped once on a ``cfg_clk`` buffer that the builder put 1 um inside partition 0 (``DPL-0036``), because the step legalizes without the flow's displacement, so ``pre_cts.tcl`` now passes it.

Route
-----

Top-place-13 went through the tree (run top-cts-13) and the flow's global and detailed routing (run top-route-3) on the partition views of the partition's global route.
The tree step's hold repair found 4,901 hold endpoints and stopped on the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 4901 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -167.111 | -131829.516 | u_shadow.u_hit_delay.stage[25]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 8807 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst of them are scan inputs of the top's chains and the partitions' ``ch_*`` pins, whose registers inside the partition are clocked 193 to 251 ps after the pin by the partition's own tree, while the ports' minimum input delay counts from the pin.
The step was therefore run again with ``HOLD_SLACK_MARGIN=-600`` on the command line, which leaves hold unrepaired, and the scan-mode hold step was left out.
The tree put the top's ``core_clk`` registers at 434.1 to 602.5 ps and the partitions' ``core_clk`` pins at 321.7 to 357.9 ps; setup repair after the tree left 206 endpoints from a start of -295.7 ps.

The flow's global route, with 15 rounds, ended with 2,353 of overflow (M6 and M4 most), in 980.4 mm of wire.
Its detailed route was bounded to three passes (``DETAILED_ROUTE_END_ITERATION=3``) with antenna repair left out, on twelve threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - first
     - 50,624
     - about 35 minutes
   * - second
     - 37,563
     - about 35 minutes

The run was stopped early in its third pass, to give the machine to the partition's ECO, so the top has no routed database, GDS or sign-off run from it.
The overflow left by the global route and the count after two passes show that the top needs more routing room, or fewer nets across the bank columns, before a detailed route can converge.
