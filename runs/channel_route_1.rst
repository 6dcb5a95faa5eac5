Partition routing, first pass
=============================

The partition of channel-cts-4 (chains ordered by clock net, ``channel_cts_1.rst``) was routed twice.
Both global routes ended without overflow, and detailed routing was the bottleneck.

Channel-route-1 used the platform's layer adjustment of 0.25 on every layer.
The global route used 53% of M2, 58% of M3 and only 31% and 25% of M4 and M5, with 244.5 mm of wire.
The detailed router's first pass took 30 minutes on eight threads and left 13,910 violations, mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       35    343      0   1201      0    470      0    217
    Short                0   1271     75    647     15    262     27    122
    eolKeepOut           0   3015      0    752      0    630      0     69

Its second pass was half done after 27 minutes, so the run was stopped.

Channel-route-2 set the adjustments of M2 to M5 to 0.50, 0.40, 0.20 and 0.15 just before global routing (``flow/tru_channel/global_route.tcl``), because the floorplan stores the platform's adjustment in the database and the flow's ``FASTROUTE_TCL`` is read only there.
The global route then used 60.5% of the smaller M2 capacity and 63.7% of M3, with 41.5% and 34.8% of M4 and M5, and 248.0 mm of wire.

.. list-table::
   :header-rows: 1

   * - detailed routing pass
     - channel-route-1
     - channel-route-2
   * - first
     - 13,910
     - 12,732
   * - second
     - stopped
     - 2,396
   * - third
     -
     - 1,670
   * - fourth
     -
     - 90
   * - fifth (guide tiles)
     -
     - 90

Each of the first three passes and the guide-tile pass of channel-route-2 took 23 to 35 minutes on eight threads.
The 90 violations left are spacing, short and end-of-line faults spread over M2 to M5.
The run was still in its later passes when this record was written, so the routed database, its timing and its GDS are not recorded here.

Channel-route-3
---------------

Channel-route-3 routed the global route of channel-route-2 again from its start, on twelve threads, since channel-route-2 ended with the session before writing its database.
Its passes repeat those of channel-route-2 exactly, and its seventh pass (stubborn tiles) cleared the last 19 violations.
From the fourth pass on, the passes ran on about one thread each, 19 to 28 minutes apiece.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 195063 um.
   [INFO DRT-0267] cpu time = 29:30:58, elapsed time = 03:46:08, memory = 11407.86 (MB), peak = 14857.52 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - first to fourth
     - 12,732, 2,396, 1,670, 90
   * - fifth and sixth (guide tiles)
     - 23, 19
   * - seventh (stubborn tiles)
     - 0

The routed wire is 195.1 mm (M2 32.4, M3 74.8, M4 49.5, M5 38.3 mm), and the antenna check found no violation, so no diode was needed.
Fill, the final report and the GDS followed (``make channel-final``), and the views were written from the final database and its SPEF one corner a session (``make channel-abstract``).
The shift simulation flushes all 14 chains of the final netlist (``make channel-scan-shift``, 39 s).
The routed layers are in ``tru_channel_routed.png`` (M2 blue, M3 red, M4 green, M5 orange).
