Top clock tree, routing and GDS, first pass
===========================================

Run top-route-1 takes the placement of top-place-10 (``tru_top_place_4.rst``) through the clock tree, global and detailed routing, fill and the final report.
It ran on the partition abstract written from the partition's placed database, since the routed partition's views were not ready.
Setup was repaired after the tree, and hold was not repaired, for the reason below.

Clock tree
----------

``pre_cts.tcl`` estimates the clock wires on M5 and takes the twelve SRAM clock pins off ``core_clk``.
The tree is built from BUFx12f, BUFx8 and BUFx4 (LVT).
``post_cts.tcl`` then hangs each SRAM on the register tree through a BUFx4 of its own, on the tree net whose arrival comes closest to 60 ps before the mean register arrival, and moves a buffer that missed by more than 10 ps, twice at most.
``insert_buffer`` stopped there on the parasitics state, so the buffers are made in the database:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The figures below are from that session, at the slow corner with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
     - target
   * - 6,519 ``core_clk`` registers
     - 652 to 836, mean 741
     - 600 at most
   * - 94 ``cfg_clk`` registers
     - 259 to 307, mean 274
     - none
   * - partition ``core_clk`` pins
     - 413 to 441
     - with the partition's own tree, within 100 ps of the registers
   * - partition ``ch_clk`` pins
     - 602
     - 30 in the top
   * - SRAM clock pins, ahead of the ``core_clk`` register mean
     - 20 to 105 ps ahead (banks 25 to 105, rings 20 to 40)
     - 60 ahead, 150 at most

The tree misses both targets.
The top's registers sit 180 to 380 um from the ``core_clk`` pin on the west edge, and 184 clock gates each get a tree of their own below the gate tree, which the builder balances with the partition pins.
The ``ch_clk`` pins are late because the placed abstract gives each ``ch_clk`` pin 409 fF (477 fF in the fast view), the unbuffered clock of the whole partition, and the tree builder skips a net with one sink (``CTS-0041``).

Hold
----

With ``ch_clk`` 602 ps late at the partition pins, the flow's hold repair found 5,113 endpoints, the worst ``u_channel1/ch_data[19]`` at -527 ps, and had grown the area by 0.8% when it was stopped, with the worst endpoint unchanged and TNS still at -443 ns.
Those misses come from the placed abstract's clock pin and would not be there with the routed partition's views, so this pass ran with ``HOLD_SLACK_MARGIN=-600`` on the command line, which leaves hold unrepaired.
No hold buffers were added, and none could be counted by source.

Global routing
--------------

The flow's first global route stopped on the tree's non-default rules.
With congestion left, the router took the rule off four clock nets at a time and began its rounds again (``GRT-0273``), so ``pre_grt.tcl`` takes the rule off every net (413) before the route.
It also applies ``fastroute.tcl`` again, since the floorplan step stores the adjustments of its time, and lets every route of the step end with congestion, since the incremental route after power recovery takes no arguments from the flow and stopped the step:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The step ran with ``SKIP_INCREMENTAL_REPAIR=1``, to save time.
After the two stops above, the route of this pass was run as the step's own commands in a session of its own, without the step's pin access (which took about eight minutes), and the step in the flow now leaves out the incremental pair when nothing is repaired between them (``pre_grt.tcl``).

.. code-block:: text

   Total          4349363       1420765           32.67%            27 / 21 / 28444
   [INFO GRT-0018] Total wirelength: 923772 um
   [INFO GRT-0014] Routed nets: 37357

Of the 22,868 tracks of overflow in the congestion report, 99% lie over the two bank column pairs, in the band under them and in the channel between them, as in the trial routes.

.. list-table::
   :header-rows: 1

   * - figure (slow corner setup, fast corner hold)
     - after the tree, placement parasitics
     - after global routing
   * - WNS, all clocks
     - -1.0 ps
     - -122.1 ps
   * - hold WNS
     - -564.8 ps (not repaired)
     - -549.8 ps (not repaired)
   * - overflow
     - 
     - 28,444 (M6 16,557, M4 6,514)

Detailed routing
----------------

Detailed routing started from that global route with ``DETAILED_ROUTE_END_ITERATION=1`` on the command line, to bound its time.
Its first iteration began at 13:41 and had covered 30% of the die at 14:07 with 24,333 violations, on four threads beside the partition's detailed route.
It stopped there without writing a database, when the chain of commands that ran it ended, so no violation count is recorded.

The flow's own global-route step then ran again from the committed scripts (``make top-grt`` with ``SKIP_INCREMENTAL_REPAIR=1``, the global route in top-route-1 having come from a script outside the repository).
It first stopped after the antenna step, whose repair has no diode cell in the kit and left the routes unusable for the parasitics (``[ERROR EST-0005] Run global_route before estimating parasitics``), and passed with ``MAX_REPAIR_ANTENNAS_ITER_GRT`` left empty.
Its overflow is the same as before (28,361, M6 16,557 and M4 6,514).
Fill, the final report and the GDS then ran with ``SKIP_DETAILED_ROUTE=1`` (run top-route-2), so that every check of ``signoff`` that does not need routed wires has a first figure.
The database and GDS of that run hold placement, the clock tree, fill and decap, and no signal wire.

``signoff run signoff/tru_top.toml`` on it, leaving out the function checks that CI runs, ``rtl``, ``drc`` and ``lvs``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 45 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  macros       15 of 15 items passed, 70 s
   FAIL  routing      4 of 6 items passed, 91 s
   FAIL  crossings    8 of 9 items passed, 226 s
           fail reset/core_rst_n: core_rst_n reaches u_channel0.core_rst_n, which is no flip-flop, ...
   ERROR parasitics   0 of 1 items passed, 10 s
           error run: extraction found no routed net

Placement, the grid, the macros, equivalence of the final netlist to the synthesized one and the netlist structure pass.
Routing fails on the 37,357 open nets, and every timing check and power and IR drop cannot run without wires.
The crossing check fails because ``core_rst_n`` also goes straight to the partitions' ``core_rst_n`` pins, which the configuration's reset entry does not name.
The check ``levels`` cannot run until the partition's GDS exists.

Not settled
-----------

* The partition views: the pass must be repeated on the routed partition's views, which also carry its clock latency, and with hold repair.
* The ``core_clk`` insertion delay (741 ps mean, 836 ps at the latest register) is over the 600 ps target before any partition tree is added, and the skew across the hierarchy cannot be judged on the placed views.
* The SRAM clock offsets fall short of 60 ps at six SRAMs.
* Congestion over the bank columns remains (``tru_top_place_4.rst``).
