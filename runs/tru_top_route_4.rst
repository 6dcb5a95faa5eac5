Top route to GDS with violations
================================

Run top-route-4 takes top-place-13 from its global route (``5_1_grt.odb`` of top-route-3, ``tru_top_place_5.rst``) through a detailed route bounded to three passes, fill, the final report and the GDS, so that every check of the top has a first figure.
Hold is left unrepaired (``HOLD_SLACK_MARGIN=-600``), as in top-route-3, and antenna repair after the route is left out.
The GDS merges the partition's GDS after its scan-port ECO (channel-eco-5, ``channel_signoff_1.rst``).

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tru_top/config.mk NUM_CORES=10 \
     HOLD_SLACK_MARGIN=-600 DETAILED_ROUTE_END_ITERATION=2 MAX_REPAIR_ANTENNAS_ITER_DRT=0 \
     do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   make ... do-finish
   make ... do-gds

A first attempt at four passes was killed by the kernel for memory in its second pass, while the partition's ECO and a check of the router ran beside it, and was started again with the bound that it has here.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time on ten threads
   * - first
     - 50,624
     - 25 minutes
   * - second
     - 37,563
     - 27 minutes
   * - third
     - 38,524
     - 27 minutes

The third pass did not lower the count.
The router's report of the last pass, binned by place, shows where the route fails:

.. code-block:: text

   x 200-220 um:    417      y  0-10 um:  9,903
   x 220-240 um:  6,578      y 10-20 um: 14,400
   x 240-260 um: 10,142      y 20-30 um:  3,641
   x 260-280 um: 11,486      y 30-40 um:  1,143
   x 280-300 um:  1,106      y 40 um and up: 2,074
   x 300-320 um:    879
   layers: M2 10,185, M4 7,049, M3 6,575, M6 2,312, M5 2,026
   kinds: end-of-line keep-out 10,000, short 9,702, metal spacing 4,336

Nine tenths of the violations lie in one patch about 80 um wide and 30 um deep, in the south band under the middle of the center region (x 220 to 300 um of 535, the band and the channel beside it).
The band holds the register file, the sequencer and the drain beside the trace and trigger pins, and the nets that cross the bank columns at the band's height pass through it too.
The bank columns and the partitions route with few violations.
So the top's next floorplan must give the middle of the band more room (a deeper band, or the band's logic spread along the center's width at a lower density) before the route can converge; more passes on this placement did not help.

Routed picture (``make top-picture-routed``, M2 to M7): ``tru_top_routed.png``.
