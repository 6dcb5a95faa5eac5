Top runs
========

Each row is one run of the top's flow, in the columns of the project's run table.
Setup slack is at the slow corner and hold at the fast corner, with ideal clocks and estimated wires, since no clock tree is built yet.
Overflow is the global placer's final density overflow, and area is the standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - top-scripts
     - ``tru_top``, throw-away 68.04 x 86.13 um partition outline
     - floorplan failed (MPL-0006, PDN-0179), then placement
     - not judged, the partition had no arcs
     - not judged
     - not judged
     - 0.10
     - not routed
     - not kept
     - ``tru_top_scripts.rst``
   * - top-place-1
     - ``tru_top``, 567.54 x 93.15 um
     - detailed placement failed (DPL-0036), then placement
     - ``core_clk`` +35.6, ``ch_clk`` +473, ``cfg_clk`` +5,340
     - 0
     - -16.2
     - 0.10
     - not routed
     - 4,976
     - ``tru_top_place_1.rst``
   * - top-place-2
     - ``tru_top``, 567.54 x 93.15 um, edge strips held
     - placement
     - ``core_clk`` -8.7, ``ch_clk`` +473, ``cfg_clk`` +5,135
     - -33.3
     - -16.1
     - 0.10
     - not routed
     - 4,982
     - ``tru_top_place_2.rst``
   * - top-place-3
     - ``tru_top``, 567.54 x 93.15 um, SDFH resizable
     - placement
     - ``core_clk`` +20.7, ``ch_clk`` +473, ``cfg_clk`` +5,141
     - 0
     - -16.3
     - 0.10
     - not routed
     - 4,977
     - ``tru_top_place_2.rst``
   * - top-place-4
     - ``tru_top``, 567.54 x 93.15 um, test nets buffered
     - placement
     - ``core_clk`` +22.1, ``ch_clk`` +473, ``cfg_clk`` +5,140
     - 0
     - -16.5
     - 0.10
     - not routed
     - 5,026
     - ``tru_top_place_2.rst``
   * - top-place-5
     - ``tru_top``, 567.54 x 93.15 um, pins on tracks
     - placement
     - ``core_clk`` +77.8, ``ch_clk`` +473, ``cfg_clk`` +5,143
     - 0
     - -16.1
     - 0.10
     - not routed
     - 5,028
     - ``tru_top_place_2.rst``

   * - top-place-6
     - ``tru_top``, 566.73 x 93.15 um, sparse M8, newer RTL
     - placement, then a trial global route (congested)
     - ``core_clk`` +46.1, ``ch_clk`` +473, ``cfg_clk`` +5,066
     - 0
     - -16.8
     - 0.10
     - not routed
     - 5,001
     - ``tru_top_place_3.rst``
   * - top-place-7
     - ``tru_top``, 567.65 x 93.15 um, inclusive regions
     - global placement failed (GPL-0301)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reached
     - ``tru_top_place_3.rst``
   * - top-place-8
     - ``tru_top``, 567.65 x 93.15 um, sparse M8
     - placement
     - ``core_clk`` +26.0, ``ch_clk`` +473, ``cfg_clk`` +4,910
     - 0
     - -16.8
     - 0.10
     - not routed
     - 5,093
     - ``tru_top_place_3.rst``
   * - top-place-7
     - ``tru_top``, 583.58 x 93.15 um, 9-comparator partition abstract
     - placement
     - ``core_clk`` +38.2, ``ch_clk`` +465, ``cfg_clk`` +5,117
     - 0
     - -17.0 (278 SRAM inputs)
     - 0.10
     - not routed
     - 4,848
     - ``tru_top_place_3.rst``

   * - top-place-9
     - ``tru_top``, 583.74 x 93.15 um, 14-pair partition abstract, unit regions, top chains stitched
     - placement, then a trial global route (congested)
     - ``core_clk`` +34.3, ``ch_clk`` +473, ``cfg_clk`` +5,138
     - 0
     - -16.7 (276 endpoints)
     - 0.10
     - not routed
     - 4,876
     - ``tru_top_place_4.rst``
   * - top-place-10
     - ``tru_top``, 557.82 x 105.30 um, 20 um south band, image register region
     - placement, then a trial global route (congested)
     - ``core_clk`` -12.4, ``ch_clk`` +473, ``cfg_clk`` +5,120
     - -15.4
     - -16.9 (381 endpoints)
     - 0.10
     - not routed
     - 4,883
     - ``tru_top_place_4.rst``
   * - top-route-1
     - top-place-10 on the placed partition abstract, hold left unrepaired, M6 fully kept in global routing
     - global routing (overflow 28,444), detailed routing started
     - -1.0 after the tree, -122.1 after global routing (all clocks)
     - not recorded
     - -549.8, unrepaired
     - 0.10
     - not finished
     - not reported
     - ``tru_top_route_1.rst``
   * - top-place-11
     - 16 um routing channel between the banks, 540.65 x 121.23 um
     - placement, trial global route
     - not reported
     - not reported
     - not reported
     - trial 5,694 (15 rounds)
     - not routed
     - not reported
     - ``tru_top_place_5.rst``
   * - top-place-12
     - 16 um routing channel beside the band, 540.65 x 121.23 um
     - clock tree (top-cts-12), trial global route
     - not reported
     - not reported
     - -139 after the tree (``u_channel1/ch_addr[14]``)
     - trial 12,369 (20 rounds)
     - not routed
     - not reported
     - ``tru_top_place_5.rst``
   * - top-place-13
     - channels of 14 um between and 8 um beside the band, 535.41 x 127.17 um
     - placement, trial global route
     - not reported
     - not reported
     - not reported
     - trial 1,597 (15 rounds)
     - not routed
     - 5,297.5 in the center after the tree
     - ``tru_top_place_5.rst``
   * - top-route-3
     - top-place-13 on the partition views of its global route, hold left unrepaired (``HOLD_SLACK_MARGIN=-600``), detailed route bounded to three passes
     - detailed routing, stopped in its third pass to free the machine for the partition's ECO
     - -295.7 before the repair after the tree, setup repair unfinished (206 endpoints)
     - -14,160 before that repair
     - -167 after the tree, unrepaired
     - 2,353 (global route, 15 rounds)
     - 50,624 after the first pass, 37,563 after the second
     - not reported
     - ``tru_top_place_5.rst``
   * - top-route-4
     - top-route-3's global route, detailed route bounded to three passes, fill, final report and GDS with the partition's ECO'd GDS
     - GDS with violations, sign-off without ``drc``, ``lvs`` and ``rtl`` (top-signoff-4)
     - -1,073.6 at SS on the unclean route
     - -103,478 (top alone)
     - -471.5 at FF, unrepaired
     - 2,353 (global route, 15 rounds)
     - 50,624, 37,563 and 38,524 after the three passes
     - 5,409.6 (sign-off's cell area)
     - ``tru_top_route_4.rst``
   * - top-place-14
     - partition views from the final database, each bank's watches added to its unit region, channel weights 4.2, 9.8, 12.4, 9.8 and 4.2
     - tree (top-cts-14)
     - -311.7 after the tree, -19.4 after its repair
     - not reported
     - -19.1 after the repair, 6,787 HB4xp67 cells (4,180 on scan inputs)
     - not routed
     - not routed
     - 6,355.8 after the tree
     - ``tru_top_place_6.rst``
   * - top-place-15
     - top-place-14 with the regions given groups
     - global placement diverged (``GPL-0304``), then detailed placement failed (``DPL-0017``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not kept
     - ``tru_top_place_6.rst``
   * - top-place-16
     - each unit's cells spread over its region after global placement, chains stitched by clock net
     - tree (top-cts-16), scan-mode hold step failed (``DPL-0036``)
     - -532.3 after the tree, -243.3 after its repair
     - not reported
     - -8.9 after the repair, 4,258 HB4xp67 cells (1,018 on scan inputs)
     - not routed
     - not routed
     - not reported
     - ``tru_top_place_6.rst``
   * - top-place-17
     - no unit regions, inner south strips open, density 0.58 with one site of padding, chains by clock net, channel weights 12, 11, 11, 11 and 12
     - global route (top-cts-17, top-route-5)
     - -374.6 after the tree, -12.1 after its repair
     - not reported
     - +5.2 after the repair, none left in the scan mode, 4,639 HB4xp67 cells
     - 1,846 (global route, 15 rounds); trial 1,643
     - see top-route-5
     - 5,029.6 placed (3,761.7 in the center), 6,081.7 after the tree
     - ``tru_top_place_6.rst``
   * - top-route-5
     - top-place-17's global route, detailed route bounded to five passes, fill, final report and GDS
     - GDS with violations, sign-off without ``drc`` and ``lvs`` (top-signoff-5)
     - -575.9 at SS on the unclean route
     - not reported
     - -77.8 at FF, 176 endpoints
     - 1,846 (global route, 15 rounds)
     - 35,516, 19,187, 19,680, 11,157 and 9,610 after the five passes
     - 5,856.1 (sign-off's cell area)
     - ``tru_top_route_5.rst``
   * - top-place-18
     - top-place-17 with the middle logic channel widened (weights 9, 11, 17, 11 and 9) and the channel beside the band carried across its foot
     - global route (top-cts-18), on three threads
     - -549.3 after the tree, -58.2 after its repair
     - not reported
     - +6.2 after the repair
     - 3,576 (global route, 15 rounds)
     - not routed
     - not reported
     - ``tru_top_place_6.rst``
   * - top-place-19
     - top-place-17 with each bank's watch logic given the placed watch logic's places nearest its column after global placement
     - tree (top-cts-19), then stopped in its global route
     - -473.8 after the tree, -25.8 after its repair
     - not reported
     - +7.0 after the repair
     - trial 31,549 (15 rounds, against 1,643 for top-place-17)
     - not routed
     - not reported
     - ``tru_top_place_7.rst``
   * - top-place-20
     - ``tru_top``, 603.94 x 109.08 um, the twelve SRAMs in one row along the north edge, a 24 um band under the rings, the strips around the partitions closed again
     - global route (top-cts-20)
     - -293.9 after the tree, -0.2 after its repair
     - not reported
     - +9.8 after the repair, none left in the scan mode
     - 0 (global route, 13 of 15 rounds)
     - see top-route-6
     - 4,765.9 placed in the center (31.2% at the start)
     - ``tru_top_place_7.rst``
   * - top-route-6
     - top-place-20's global route, detailed route with the stock bound of 64 passes, fill, final report and GDS, on fourteen threads
     - GDS, routed clean, sign-off with ``routing``, ``lvs`` and ``drc`` passed (top-signoff-6)
     - -76.7 at SS (129 endpoints)
     - not reported
     - -49.3 at FF (547 endpoints)
     - 0 (global route)
     - 24,046 after the 0th pass, 0 after the 9th, no antenna violation
     - 5,678.4 (sign-off's cell area)
     - ``tru_top_route_6.rst``
   * - top-place-21
     - ``tru_top``, 550.91 x 109.08 um, the banks stacked in pairs at the 108 um core depth (``SRAM_ARRANGEMENT = pairs``), the center 189.65 um wide, on eight threads
     - trial global route
     - -30.3 (one endpoint)
     - -30.3
     - -16.5 (SRAM inputs, before the offset)
     - 35,341 (trial global route, 15 rounds)
     - not routed
     - 52.0% of the center at the start
     - ``tru_top_place_8.rst``
   * - top-cts-21
     - top-place-20's placement with the clock-leaf split and the repair at global route (15 ps hold margin), RTL of ``03098a9``
     - global route, stopped before the detailed route
     - -0.2 after the tree, setup repaired at global route
     - not reported
     - +9.6 after the tree; 2,327 delay cells at global route on 2,981 endpoints, in 39 minutes
     - 0 (global route)
     - not routed
     - not reported
     - ``tru_top_route_7.rst``
   * - top-place-22
     - RTL of ``2d40b16`` (32,431 cells), the present grid, one row of SRAMs, 603.94 x 109.08 um
     - global route with 129,798 overflow, stopped
     - +0.04 after the tree
     - not reported
     - +8.6 after the tree
     - 0.0996 (placement); 129,798 (global route)
     - not routed
     - 34.4% of the center at the start
     - ``tru_top_route_7.rst``
   * - top-place-23
     - top-place-22 with global placement stopped at 17% overflow
     - global route and its repair, stopped in the hold repair
     - -0.49 after the tree; no endpoint under zero after the repair at global route (-197.4 before)
     - not reported
     - +4.53 after the tree; -130.5 at global route (1,612 endpoints), not repaired
     - 0.1686 (placement); 939 (global route, 15 rounds)
     - not routed
     - 34.4% of the center at the start
     - ``tru_top_route_7.rst``
   * - top-route-8
     - top-place-23's placement with the partitions' ``core_clk`` pins on chains of their own (top-cts-24, commit ``95754a7``); global route repairing setup alone (commit ``158f911``)
     - detailed route, stopped with the machine's session during its fifth pass
     - -1.18 after the tree; +0.8 after the setup repair at global route (-137.5 before)
     - not reported
     - +8.99 after the tree; -67.9 at global route (1,128 endpoints), left to the routed database
     - 948 (global route, 15 rounds)
     - 34,657, 11,130, 11,150 and 2,432 after the first four passes
     - 34.4% of the center at the start
     - ``tru_top_route_8.rst``
   * - top-route-9
     - top-route-8's tree step (top-cts-24) with the global route's hold repair bounded to four passes (commit ``e5a2cf5``)
     - detailed route, not converged when recorded
     - +0.8 after the setup repair at global route, as top-route-8
     - not reported
     - -67.9 at global route before its repair (1,128 endpoints); after it a total of -1,320.7 and a worst of -39.1 with the 10 ps margin, 2,085 more cells
     - 948 (global route, 15 rounds)
     - 35,336, 11,422, 11,394, 2,433, 983, 527, 408, 365, 241, 170, 66, 63, 54, 54, 18, 20, 10, 10, 10, 10 and 10 after the first twenty-one passes
     - 34.4% of the center at the start
     - ``tru_top_route_9.rst``
   * - top-route-10
     - top-route-9's global route; detailed route stopped after 17 passes and the repair step before the filler cells (commit ``bc673f8``)
     - detailed route, stopped in its sixteenth pass once top-route-12's global route had ended
     - as top-route-9
     - not reported
     - as top-route-9
     - 948 (global route of top-route-9)
     - 35,336, 11,422, 11,394, 2,433, 983, 527, 408, 365, 241, 170, 66, 63, 54, 54 and 18 after fifteen passes, exactly as top-route-9
     - 34.4% of the center at the start
     - ``tru_top_route_10.rst``
   * - top-route-11
     - top-place-23's placement with the clock gates cloned by place before the tree (top-cts-25, commit ``6797aa5``)
     - global route; not routed further
     - -0.64 after the tree; -101.8 after the setup repair at global route (75 endpoints)
     - -4,819.5 (setup, at global route)
     - +6.19 after the tree; after the global route's repair a total of -5,266.2 and a worst of -43.4 with the 10 ps margin
     - 881 (global route, 15 rounds)
     - not routed
     - 34.4% of the center at the start
     - ``tru_top_route_11.rst``
   * - top-route-12
     - RTL of ``7c3c509`` with the east copy of the watch settings: top-place-24, top-cts-26, global route with the bounded hold repair
     - detailed route, clean after ten passes; fill and GDS
     - +5.0 after the tree; +1.9 after the setup repair at global route
     - 0.0 after the setup repair
     - +9.5 after the tree; after the global route's repair a total of -275.5 and a worst of -18.3 with the 10 ps margin (847 endpoints before)
     - 0 (global route, 15 rounds)
     - 26,330, 7,515, 6,166, 588, 101, 23, 20, 8, 8 and 0 after ten passes
     - 38.2% of the center at the start
     - ``tru_top_route_12.rst``
   * - top-route-13
     - top-route-12's chain rebuilt from commit ``b679bf7``, whose scan constraints count the top's 17 chains (top-place-25, the same placement, and top-cts-27)
     - global route; detailed route waiting
     - +0.7 after the setup repair at global route
     - 0.0 after the setup repair
     - after the global route's repair a total of -49.7 and a worst of -9.3 with the 10 ps margin (741 endpoints before)
     - 0 (global route, 15 rounds)
     - not routed yet
     - 38.2% of the center at the start
     - ``tru_top_route_12.rst``
   * - top-route-14
     - commit ``c03a261`` rebuilt on a new machine on the partition's committed views: the same placement and tree step as top-cts-26, global route with the HB delay cells free for its hold repair (six threads, eight in the detailed route)
     - detailed route, clean after nine passes; fill and final report; routed ECO on a copy (below)
     - +0.7 after the setup repair at global route; -56.5 at sign-off (top-signoff-14)
     - 0.0 after the setup repair
     - +3.8 after the global route's repair, with the 10 ps margin (741 endpoints before, 705 delay cells); met at sign-off in both modes
     - 0 (global route, 15 rounds)
     - 26,624, 7,667, 6,446, 693, 207, 32, 20, 20 and 0 after nine passes
     - 38.2% of the center at the start
     - ``tru_top_route_14.rst``
   * - top-eco-2
     - routed ECO on a copy of top-route-14 with sign-off's extraction: clock leaf split at 55 ps, ``repair_design``, setup and hold repair (eight threads)
     - second route round clean after seven passes (65 minutes); not adopted
     - -96.5 at sign-off (``--only`` run)
     - not read
     - -58.2 at SS, -59.9 at FF on 31 endpoints at sign-off
     - not run (incremental)
     - 5,107, 305, 170, 12, 9, 9 and 0
     - as top-route-14, 205 cells changed
     - ``tru_top_route_15.rst``
   * - top-eco-3
     - routed ECO on a copy of top-route-14 with sign-off's extraction (commit ``eeb75e7``): drivers sized up for slew, setup by sizing and Vt swaps, hold with the partitions' early arcs at 0.80 (eight threads)
     - one route round, clean after eight passes (63 minutes, peak 29.3 GB); fill, final report and GDS; database of record
     - -3.4 at sign-off (top-signoff-15)
     - -3.4
     - met at sign-off in both modes and in flat timing (+4.5 at FF)
     - not run (incremental)
     - 5,357, 531, 282, 27, 6, 5, 5 and 0
     - 6,988.7 um2 cells; 254 cells changed
     - ``tru_top_route_15.rst``
   * - top-route-14 rebuilt
     - commit ``6647cf9``'s targets on the next machine, from an empty build folder, on a copy of the committed partition views (eight threads)
     - detailed route, clean after nine passes (1 h 10 min); fill and final report; lost with the machine
     - +0.7 after the setup repair at global route; -56.5 at sign-off (``--only`` run), as top-route-14
     - 0.0 after the setup repair
     - +3.8 after the global route's repair (741 endpoints, 705 delay cells), as top-route-14
     - 0 (global route)
     - 26,624, 7,667, ..., 20, 20 and 0 after nine passes, as top-route-14
     - as top-route-14
     - ``tru_top_route_16.rst``
   * - ctsA, grtB
     - trials on the rebuilt placement: tree step with clusters of 12 sinks and 25 um; global route with a 30% slew margin
     - tree step and global route; not adopted as they stood (grtB's margin went into top-route-15)
     - not judged (ctsA); -3.5 on two endpoints after grtB's repairs
     - not judged
     - not judged
     - 0 (grtB)
     - not routed
     - not judged
     - ``tru_top_route_16.rst``
   * - top-route-15
     - commit ``87769b0``'s tree step (leaves wider than 30 um split, the sinks' box alone) and global route step (30% slew margin, partition early arcs at 0.80 for the hold repair), from the rebuilt placement (eight threads)
     - detailed route, clean after nine passes (1 h 41 min); fill and final report; lost with the machine
     - +3.5 after the setup repair at global route; -78.0 on 6 endpoints at sign-off (``--only`` run)
     - 0.0 after the setup repair
     - +6.1 after the global route's repair (861 endpoints, 144 delay cells); -1.0 at FF on one endpoint at sign-off
     - 0 (global route)
     - 27,207, 7,610, 6,355, 617, 75, 7, 6, 6 and 0 after nine passes
     - 38.2% of the center at the start; 16, 10 and 13 slew pins and 27 clock pins over 60 ps at sign-off
     - ``tru_top_route_16.rst``
   * - top-eco-5
     - routed ECO on top-route-15 with sign-off's extraction (``make top-eco-rc``, eight threads)
     - third route round clean after seven passes (the first two stopped on DRT-1231); fill, final report and GDS; its sign-off had not ended when the machine was replaced, and it was lost
     - 35 setup misses before the repair, 0 after it in the ECO's own timing; not judged at sign-off
     - not judged
     - 19 hold misses before, 0 after in the ECO's own timing; not judged at sign-off
     - not run (incremental)
     - 1,529, 89, 50, 12, 12, 14 and 0
     - 137 cells changed; 13 data pins still over the slew limit at the strongest drivers, 34 clock pins over 55 ps at SS in the ECO's reading
     - ``tru_top_route_16.rst``
   * - top-route-16
     - the RTL of design review rows 43 to 45 at commit ``ab9cf41``'s scripts, on the committed copies of channel-route-4's views, from an empty build folder (eight threads)
     - detailed route, clean after nine passes (54 min 34 s); fill and final report
     - +0.4 after the setup repair at global route; -53.8 on 7 endpoints at sign-off (``--only`` run)
     - 0.0 after the setup repair
     - +6.4 after the global route's repair (441 endpoints, 106 delay cells); -15.0 at FF on 15 endpoints at sign-off
     - 2 gcells over by one track after the repairs
     - 26,355, 6,950, 5,921, 451, 28, 14, 2, 2 and 0 after nine passes
     - 34,710 cells after synthesis; 44, 10 and 13 slew pins; clock slew met
     - ``tru_top_route_17.rst``
   * - top-eco-6
     - routed ECO on top-route-16 with sign-off's extraction (``make top-eco-rc``, eight threads)
     - one route round, clean after six passes; fill, final report and GDS; database of record
     - met at sign-off (top-signoff-16)
     - 0
     - -15.0 at FF on 12 endpoints at the partition's new ``ch_addr`` hold requirement, -5.4 in the scan mode at SS
     - not run (incremental)
     - 780, 36, 11, 2, 2 and 0
     - 79 cells changed; 1, 1 and 4 slew pins
     - ``tru_top_route_17.rst``
   * - top-route-18
     - commit ``01e53f8``'s scripts (the partition's LEF, views and GDS from its build of channel-eco-8, the trim of ``core_clk``), from the placement of commit ``f0d078a`` (eight threads); its first tree step, with the trim ahead of the clock chains, was stopped at global route and run again
     - detailed route, clean after twelve passes (1 h 9 min); fill and final report; lost with the machine
     - +7.09 after the setup repair at global route
     - 0.0 after the setup repair
     - +0.225 after the global route's repair (920 endpoints, 200 delay cells)
     - 0 (global route)
     - 26,228, 7,729, 6,894, 771, 183, 56, 50, 49, 49, 1, 1 and 0
     - ``core_clk`` registers from 450.9 to 529.3 ps in the tree step's SS estimate
     - ``tru_top_route_18.rst``
   * - top-eco-7
     - routed ECO on top-route-18 with sign-off's extraction
     - 1 setup and 6 hold misses before, 0 and 0 after the repair, 28 cells on 59 nets; lost with the machine during its route
     - not judged
     - not judged
     - not judged
     - not run (incremental)
     - not finished
     - not judged
     - ``tru_top_route_18.rst``
   * - top-route-19
     - commit ``748d9f1``'s scripts on the partition's build of channel-eco-9, from an empty build folder (eight threads)
     - detailed route, clean after twelve passes (1 h 14 min); fill and final report; as top-route-18 to the printed figure
     - +7.09 after the setup repair at global route
     - 0.0 after the setup repair
     - +0.225 after the global route's repair (920 endpoints, 200 delay cells)
     - 0 (global route)
     - 26,228, 7,729, 6,894, 771, 183, 56, 50, 49, 49, 1, 1 and 0
     - 34,710 cells after synthesis
     - ``tru_top_route_18.rst``
   * - top-eco-8
     - routed functional ECO on top-route-19 with sign-off's extraction (``make top-eco-rc``, eight threads)
     - one route round, clean after six passes; fill, final report and GDS
     - 1 setup miss before the repair, 0 after in the ECO's own timing
     - 0
     - 6 hold misses before, 0 after in the ECO's own timing
     - not run (incremental)
     - 692, 30, 7, 2, 2 and 0
     - 28 cells changed
     - ``tru_top_route_18.rst``
   * - top-eco-9
     - scan-mode hold ECO on top-eco-8 with sign-off's extraction (``make top-eco-scan-rc``, eight threads)
     - no cell changed; one route pass without a violation; fill, final report and GDS; database of record
     - +2.0 at SS at sign-off (top-signoff-17)
     - 0
     - -20.6 at FF on one shift path, -11.0 in the scan mode at SS on one scan input
     - not run (incremental)
     - 0
     - 2, 2 and 2 slew pins; ``macros``, ``lvs``, ``drc`` and ``levels`` pass
     - ``tru_top_route_18.rst``
   * - top-route-20
     - commit ``23f0353``'s scripts on the partition's build of channel-eco-10, from an empty build folder (eleven threads)
     - floorplan, placement, tree step and global route; stopped in its detailed route, since the tree step's scan-mode repair had worked on the platform's clock-wire estimate; no ECO round or sign-off
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ``tru_top_route_19.rst``

Runs top-place-9 and top-place-10 place the top on the partition abstract with 14 scan pairs and stitch the top's own 15 chains after global placement.
Top-place-10 has a 20 um band under the SRAM columns, which made the die 557.82 x 105.30 um, and it roughly halved the overflow of a trial global route (``tru_top_place_4.rst``).
Top-route-1 takes it through the clock tree and routing on the placed partition abstract (``tru_top_route_1.rst``).

The synthesis and the outline that the first five placements start from are in ``tru_top_synth_1.rst``.
The later ones start from newer RTL, whose sizes are given in ``tru_top_place_3.rst``.

Run top-place-7 repeats top-place-6's scripts on the partition rebuilt with 9 comparators (86.04 x 85.86 um).
``outline.tcl`` widened the strip to 583.58 x 93.15 um, with the center region 222.32 um wide and 52.0% of its placeable area used at the start (53.1% with taps, 56.2% after placement, by ``make top-check-floorplan``).
Setup at the slow corner is met on every clock (``timing: slow  core_clk  setup wns     38.2 ps``), and the only hold misses at the fast corner are the 50 ps hold checks of the SRAM inputs (``timing: fast  core_clk  hold  wns    -17.0 ps  tns    -2439.4 ps    278 failing``), which the planned early SRAM clock is to meet after the clock tree.
