Rebuild on a new machine, and top-route-15
==========================================

The machine that held top-eco-3 and the partition's rebuild was shut down, and its build folder went with it.
Both levels were built again from an empty build folder on the next machine, with the committed make targets at the pinned eight threads, side by side:

- the partition: ``make channel-final``, ``channel-eco``, ``channel-abstract`` and ``handoff-channel``;
- the top: ``make top-route TOP_THREADS=8 TOP_ROUTE_THREADS=8`` with ``CHANNEL_VIEWS`` at a copy of the committed partition views (``views/tru_channel``), and the flow's ``do-finish`` for the fill and the final report, whose GDS waits for the partition's.

The top's detailed route took 1 h 10 min here, against 2 h 08 min for top-route-14 on the last machine.

The rebuild repeats the runs of record
--------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result, as in the run of record
   * - partition, synthesis to global route
     - 12 minutes
     - detailed route passes 12,732, 2,396, 1,670, 90, 23, 19, ... as channel-route-3 and -4
   * - top, synthesis to global route
     - 44 minutes (global route step 15 min 40 s)
     - the step's hold repair found 741 endpoints and put in 705 delay cells, ending at +3.8 ps, as top-route-14
   * - top, detailed route
     - 1 h 10 min (from 05:37 to 06:47)
     - 26,624, 7,667, ..., 20, 20 and 0 violations after nine passes, as top-route-14
   * - top, fill and final report (``do-finish``)
     - 3 min 18 s
     -

Sign-off of the rebuilt top (``signoff run signoff/tru_top.toml --only parasitics,slack,electrical,clocks -j 4``, out folder ``build/signoff_base``) gave top-signoff-14's figures to the last digit:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 430 s
         fail slew/func/SS: 277 pins over; worst u_regfile.stage_mask[207]$_SDFF_PN0_/SI 0.4519 ns (at most 0.32)
         fail slew/func/TT: 10 pins over; worst place10542/A 0.3455 ns (at most 0.32)
         fail slew/func/FF: 6 pins over; worst _58020_/SE 0.3388 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 434 s
   OPEN  slack        44 of 45 items passed, 434 s
         fail setup/func/SS: -0.056493 ns (at least 0), u_regfile.window_base[20]$_SDFF_PN0_/QN
              to u_shadow.g_channel[1].u_receive.u_receive_gate.u_icg/ENA; 11 of 18676 endpoints miss
   OPEN  clocks       14 of 16 items passed, 980 s
         fail slew/func/TT: 90.36 ps (at most 60), u_shadow.g_channel[0].u_receive.skid_addr[3]$_DFF_P_/CLK; 42 of 8377 pins over

Clock leaves: the estimate against the route
---------------------------------------------

``flow/tru_top/leaf_report.tcl`` lists every leaf net of the clock trees with its sinks, the box of driver and sinks, and the worst slew at its sinks at SS.
On the rebuilt tree step's database (placement estimate, clock wires on M5) every leaf stayed under 55 ps; on the routed database with the flow's extraction (``6_final.spef``) 14 leaves were over:

.. list-table::
   :header-rows: 1

   * - leaf net
     - sinks
     - box, um
     - routed slew at SS, ps
   * - ``clknet_3_7__leaf_u_shadow.g_channel[0].u_receive.skid_clk`` (sign-off's worst pin, ``skid_addr[3]``)
     - 14
     - 77.5 x 3.0
     - 97.6
   * - ``clock_leaf_5`` (a copy made by the tree step's split)
     - 6
     - 111.0 x 7.0
     - 89.6
   * - ``clknet_3_1__leaf_u_shadow.g_channel[2].u_receive.skid_clk``
     - 10
     - 42.7 x 13.0
     - 80.2
   * - ``clknet_3_5__leaf_u_shadow.g_channel[0].u_receive.g_slot[1].u_head_gate.gclk``
     - 9
     - 58.7 x 2.7
     - 74.2

Of the 914 leaves, the 759 whose box is at most 30 um in half perimeter read at most 42.1 ps at SS after the route, and all 14 over 55 ps are among the 155 wider ones.
The estimate's error lies in the wide leaves, and the tree step's split by estimate alone did not find them; its copies, cut at the middle sink, could span over 100 um.

Trials on the rebuilt placement
-------------------------------

- ctsA: the tree step with ``CTS_CLUSTER_SIZE = 12`` and ``CTS_CLUSTER_DIAMETER = 25``.
  The register tree got 727 leaves in place of 521, but the gated trees of the receive stages came out the same (the tree builder's H-tree stops at 15 sinks a region there), and so did their leaves. Not adopted.
- grtB: the global route step with a slew margin of 30% on the tree step of the rebuild.
  Its repair found 524 slew misses in place of 160 and put in 816 buffers in place of 294, and the route kept no overflow.
  With the partitions' early arcs at 0.80 in its hold repair it put in 856 delay cells and ended at -3.5 ps on two endpoints.

Top-route-15
------------

Changes against top-route-14, all in the committed scripts and settings:

- The tree step also splits every leaf whose sinks' box is over ``CLOCK_LEAF_SPAN`` (30 um) in half perimeter, and cuts the sinks where the larger half's spread is least (``clock_leaves.tcl``).
- The global route step repairs slew with a margin of ``GRT_SLEW_MARGIN`` (30%), and its hold repair scales the partitions' early arcs by ``ECO_PARTITION_EARLY_DERATE`` (0.80), as the routed ECO does (``pre_grt.tcl``).
- The detailed route runs on the pinned eight threads (``TOP_ROUTE_THREADS`` follows ``TOP_THREADS``).

It starts from the rebuilt placement, which is the same as top-route-14's.

.. code-block:: text

   clock_leaves: round 0, 140 leaf nets over 55 ps or 30 um
   clock_leaves: round 1, 4 leaf nets over 55 ps or 30 um
   clock_leaves: round 2, 0 leaf nets over 55 ps or 30 um
   clock_leaves: 144 buffers added, 0 leaf nets still over 55 ps or the span
   post_cts: core_clk registers clocked from  474.0 to  570.8 ps, mean  489.8 ps     (top-route-14: 464.4 to 565.8, mean 487.2)
   scan_hold: 234 hold misses in the scan mode, 506 delay cells                       (top-route-14: 323, 598)
   global route step: 546 slew misses, 847 buffers in 414 nets; setup repair from -178.7 ps to +3.5 ps (top-route-14: -109.0 ps to +0.7 ps);
                      hold: 861 endpoints, 144 delay cells, worst +6.1 ps against the 10 ps margin; no overflow

The detailed route ended clean after nine passes in 1 h 41 min on eight threads, beside the partition's route and a local CI run (27,207, 7,610, 6,355, 617, 75, 7, 6, 6 and 0 violations); the fill and the final report took 5 min 32 s.

Sign-off of top-route-15 before any ECO (``--only parasitics,slack,electrical,clocks -j 4``, out folder ``build/signoff_r15``):

.. list-table::
   :header-rows: 1

   * - check
     - top-route-14 (rebuilt)
     - top-route-15
   * - setup at SS
     - -56.5 ps, 11 endpoints
     - -78.0 ps, 6 endpoints (``u_regfile.window_base[20]`` to channel 1's receive gate enable, as before)
   * - hold at FF
     - met
     - -1.0 ps, 1 endpoint (``receive_data[40]`` to ``slot_data[104]`` in channel 1's receive stage)
   * - slew at SS, TT, FF
     - 277, 10 and 6 pins, worst 0.452 ns
     - 16, 10 and 13 pins, worst 0.402 ns (``_54552_/B``)
   * - clock slew at TT
     - 90.4 ps on 42 pins
     - 80.1 ps on 27 pins (``u_regfile.watch_mask[253]``)

The slew margin of the global route took the routed slew misses at SS from 277 pins to 16.
The leaf split took the clock slew from 42 pins to 27, but the leaf report on the routed database (flow's extraction) still lists six leaves over 55 ps at SS: five receive-stage leaves whose driver and sinks span about 40 by 13 um, and ``clknet_leaf_22__31495_`` (two sinks in an 11 by 7 um box, 90.7 ps).
The split measured the box of the sinks alone, so leaves with compact sinks and a driver off to the side stayed; the split now counts the driver too (commit ``a72e1ec``, not yet run).

Top-eco-5: the routed ECO on top-route-15
-----------------------------------------

``make top-eco-rc`` (sign-off's own extraction, then ``make top-eco``, eight threads) ran on top-route-15 in 83 minutes:

.. code-block:: text

   eco: early cell derate 0.80 on 4 partitions
   eco: 35 setup and 19 hold misses before
   eco_sizing: 55 clock pins over 55 ps, 6 drivers
   eco_sizing: round 0, 19 pins over their slew or capacitance limit, 11 drivers: 9 sized up, 2 at their strongest or fixed
   eco_sizing: round 2, 13 pins over their slew or capacitance limit, 7 drivers: 1 sized up, 6 at their strongest or fixed
   eco_sizing: 34 clock pins over 55 ps, 4 drivers
   eco: 0 setup and 0 hold misses after the repair
   eco: 137 new or resized cells on 298 nets

Its route stopped twice on ``DRT-1231`` at untouched scan-enable pins (``u_sequencer.gather_hit[17]/SE``, ``east_watch_mask[246]/SE``), whose nets the next round destroyed too, and the third round ended clean after seven passes in 41 minutes (1,529, 89, 50, 12, 12, 14 and 0 violations; peak 27.8 GB).
The hand-off first stopped on the scan chain list, which the work folder of top-route-15 lacked; the list of the rebuilt placement, which top-route-15 shares, was copied in and the hand-off run again.

The sign-off of top-eco-5 (``--only parasitics,slack,electrical,clocks``) and its hand-off views were running when the machine was replaced, and neither result was read.
Top-eco-5 was lost with the build folder, so it has no figures at sign-off and is not the database of record.

What was decided
----------------

- Every clock leaf over 55 ps at SS after the route is wider than 30 um, so the tree step splits by width as well as by the estimated slew (``CLOCK_LEAF_SPAN``), with the driver counted in the box (commit ``a72e1ec``).
- A 30% slew margin at global route removes most of the routed slew misses at a cost of about 550 buffers.
- The hold repair at global route scales the partitions' early arcs as the routed ECO does.

The next layout of the top runs with all three.
