Runs
====

Each row is one run of a level's flow.
Setup slack is at the slow corner and hold at the fast corner, with ideal clocks and estimated wires until the clock tree is built.
Overflow is the global placer's final density overflow until routing, and the global router's overflow after it.
Area is the standard-cell area with taps.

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
   * - channel-place-1
     - ``tru_channel``, 85.56 x 86.40 um
     - placement and repair
     - ``ch_clk`` +406, ``core_clk`` +193
     - 0
     - +0.07
     - 0.100
     - not routed
     - 3,849
     - ``channel_place_1.rst``
   * - channel-ci-1
     - ``tru_channel``, 81.048 x 86.40 um
     - global placement, flow check failed
     - not reported
     - not reported
     - not reported
     - 0.100
     - not routed
     - 3,880
     - ``channel_ci_1.rst``
   * - channel-place-2
     - ``tru_channel``, 82.056 x 85.86 um
     - placement and repair
     - ``ch_clk`` +430, ``core_clk`` +222
     - 0
     - +0.12
     - 0.100
     - not routed
     - 3,969
     - ``channel_place_1.rst``
   * - channel-place-3
     - ``tru_channel``, 82.056 x 85.86 um, density 0.66
     - placement and repair
     - ``ch_clk`` +359, ``core_clk`` +219
     - 0
     - +0.17
     - 0.100
     - not routed
     - 3,968
     - ``channel_place_2.rst``
   * - channel-place-4
     - ``tru_channel``, 82.056 x 85.86 um, density 0.628
     - placement and repair
     - ``ch_clk`` +403, ``core_clk`` +217
     - 0
     - +0.29
     - 0.100
     - not routed
     - 3,972
     - ``channel_place_2.rst``

   * - channel-place-5
     - ``tru_channel``, 82.056 x 85.86 um, density 0.628, core-side pins reordered
     - placement and repair
     - ``ch_clk`` +377, ``core_clk`` +217
     - 0
     - +0.04
     - 0.100
     - not routed
     - 3,970
     - ``channel_place_2.rst``
   * - channel-place-6
     - ``tru_channel``, 9 comparators, 86.04 x 85.86 um
     - placement and repair
     - ``ch_clk`` +371, ``core_clk`` +216
     - 0
     - not read
     - 0.100
     - not routed
     - 4,166
     - ``channel_synth_1.rst``
   * - channel-cts-3
     - ``tru_channel``, 13 ``ch_clk`` chains by location, hold margin 5 ps
     - clock tree and repair
     - +16.9
     - 0
     - +4.9 (3,838 hold buffers)
     - 
     - not routed
     - not read
     - ``channel_cts_1.rst``
   * - channel-route-1
     - ``tru_channel``, chains by clock net, stock layer adjustment
     - detailed routing, stopped in its second pass
     - +53.4 after the tree
     - 0
     - +5.0 (354 hold buffers)
     - 0 (global route)
     - 13,910 after the first pass
     - not read
     - ``channel_route_1.rst``
   * - channel-route-2
     - as channel-route-1, M2 to M5 adjusted 0.50, 0.40, 0.20, 0.15 before global routing
     - detailed routing, still running at the time of this record
     - no setup miss in the global route's repair
     - 0
     - 437 hold buffers after the global route
     - 0 (global route)
     - 90 after the fourth pass
     - 4,483
     - ``channel_route_1.rst``
   * - channel-route-3
     - as channel-route-2, routed again from its global route on twelve threads
     - GDS, views, first sign-off run (channel-signoff-1)
     - met in every mode and corner at sign-off but scan-mode hold
     - 0
     - -80.5 at SS in the scan mode (14 scan inputs), met in the functional mode
     - 0 (global route)
     - 0 after the seventh pass; the sign-off deck clean on 36 of 81 windows
     - 4,483 (63.9% of the core)
     - ``channel_route_1.rst``
   * - channel-eco-5
     - channel-route-3 with a buffer on each of the 28 scan ports and three delay cells behind each scan input, routed again
     - GDS, views, sign-off runs channel-signoff-2 and channel-signoff-3 (SIGNOFF PASS)
     - +55.7 at SS
     - 0
     - +0.4 at FF, both modes
     - 0 (global route)
     - 0 after the first pass; the sign-off deck clean on 36 of 81 windows
     - 4,459 (sign-off's cell area)
     - ``channel_signoff_1.rst``, ``channel_signoff_2.rst``
   * - channel-route-4
     - channel-route-3's scripts and RTL rebuilt from commit ``c03a261`` on a new machine, on eight threads
     - GDS after the detailed route (4 h 32 min, peak 13.7 GB), then its ECO (channel-eco-6) and views
     - as channel-route-3
     - 0
     - as channel-route-3
     - 0 (global route)
     - 12,732, 2,396, 1,670, 90, 23, 19 and 0, pass for pass as channel-route-3
     - as channel-route-3
     - ``tru_top_route_14.rst``
   * - channel-route-5
     - the partition's RTL with its sampled core reset (design review row 43), from an empty build folder on eight threads
     - GDS after the detailed route (1 h 37 min), then its ECOs
     - as channel-eco-8 below
     - 0
     - as channel-eco-8 below
     - 0 (global route)
     - 11,874, 2,235, 1,630, 189, 35, 14, 8, 8 and 0
     - 23,766 cells after synthesis
     - ``channel_route_2.rst``
   * - channel-eco-7
     - channel-route-5 with the scan-port ECO, routed in rounds
     - second route round clean (58, 1, 5, 0); channel-signoff-9 failed ``electrical``; not adopted
     - +57.95 at SS
     - 0
     - +0.43 at FF
     - not run (incremental)
     - 0
     - 4,461.6 (sign-off's cell area)
     - ``channel_route_2.rst``
   * - channel-eco-8
     - channel-route-5's route, fill and final report again, with the scan-port ECO and drivers sized up against 290 ps of slew
     - one route round clean (576, 39, 24, 1, 1, 0); views committed; channel-signoff-10 gave SIGNOFF PASS (28 passed, ``--record``)
     - +57.95 at SS
     - 0
     - +0.43 at FF
     - not run (incremental)
     - 0
     - 4,461.8 (sign-off's cell area)
     - ``channel_route_2.rst``
   * - channel-route-6 and channel-eco-9
     - channel-route-5 and channel-eco-8's make targets from commit ``01e53f8`` on a new machine, from an empty build folder on eight threads
     - GDS and views in 1 h 50 min; views byte for byte the committed ones; channel-signoff-11 gave SIGNOFF PASS (28 passed, ``--record``)
     - +57.95 at SS
     - 0
     - +0.42 at FF
     - 0 (global route)
     - 11,874, 2,235, 1,630, 189, 35, 14, 8, 8 and 0; the ECO's route 576, 39, 24, 1, 1 and 0, pass for pass as before
     - 4,461.8 (sign-off's cell area)
     - ``tru_top_route_18.rst``
   * - channel-route-7 and channel-eco-10
     - commit ``23f0353``'s scripts (scan-mode hold repair with the wires estimated before the SDC and the registers behind clock gates timed) from an empty build folder on eight threads
     - GDS and views; views committed; channel-signoff-12 gave SIGNOFF PASS (28 passed, ``--record``)
     - +57.77 at SS
     - 0
     - +2.32 at FF
     - 0 (global route)
     - 13,273, 2,128, 1,681, 173, 34, 7, 3, 3 and 0 (3 h 31 min); the ECO's route stopped once on DRT-1231, then 620, 16, 6 and 0
     - 4,476.8 (sign-off's cell area)
     - ``tru_top_route_19.rst``

After the die goal joined the locked limits and the partition's views were compared with the committed ones (``[[rebuilt]]``), channel-signoff-4 repeated the whole run on channel-eco-5 and gave SIGNOFF PASS (29 passed, ``die_area_um2`` 7,387.4 against 7,400), and channel-signoff-5 gave SIGNOFF PASS with ``--release`` (48 minutes at three jobs).

The synthesis that these placements start from, and the derivation of the partition's outline, are in ``channel_synth_1.rst``.

CI steps since the flow stitches the chains
-------------------------------------------

The steps of ``make ci`` were each run on a clean clone, one or two at a time beside the routing runs:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - outcome
   * - function-channel (lock, design, bench, coverage, mutants)
     - ``73dc6bc``
     - passed, mutants in 527 s at 4 jobs
   * - function-top
     - ``ed0e59e``
     - passed, mutants in 1,052 s at 3 jobs
   * - flow-channel
     - ``73dc6bc``
     - passed, 14 endpoints fed only by false-path ports
   * - early-channel
     - ``73dc6bc``
     - passed
   * - synth-top, early-top
     - ``f0a7849``
     - passed
   * - floorplan
     - ``73dc6bc``
     - passed, planted faults rejected
   * - xcheck, xcheck-fault
     - ``f0a7849``
     - passed

The commits after these change no RTL, constraint or flow script that CI runs, except the top's sign-off configuration, whose new crossing entry ``signoff validate`` accepts.

On a clean clone of ``9d3e2be``, the whole ``.ci/run`` passed all nine steps in 1,739 s (function-channel 431 s, function-top 564 s, flow-channel 375 s, early-channel 89 s, synth-top 68 s, early-top 124 s, floorplan 58 s, xcheck and xcheck-fault 15 s each), beside the routing runs.
On a clean clone of ``17a57ce``, the whole ``.ci/run`` passed all nine steps in 1,776 s with an empty home (function-channel 484 s, function-top 519 s, flow-channel 459 s, early-channel 88 s, synth-top 63 s, early-top 89 s, floorplan 45 s, xcheck 15 s, xcheck-fault 14 s), beside sign-off runs of the top.
On a clean clone of ``4982284``, the whole ``.ci/run`` passed all nine steps in 1,646 s with an empty home (function-channel 458 s, function-top 485 s, flow-channel 420 s, early-channel 69 s, synth-top 67 s, early-top 91 s, floorplan 38 s, xcheck 10 s, xcheck-fault 9 s), beside the top's sign-off and report runs.
On a clean clone of ``c12f911``, the whole ``.ci/run`` passed all nine steps in 1,542 s with an empty home (function-channel 456 s, function-top 464 s, flow-channel 366 s, early-channel 66 s, synth-top 53 s, early-top 80 s, floorplan 34 s, xcheck 12 s, xcheck-fault 11 s), beside the top's ECO runs; the later commits change only documents, the pending list and the top's ECO script, which CI does not run.
On a clean clone of ``140b48e``, the whole ``.ci/run`` passed all ten steps in 1,867 s with an empty home (function-channel 517 s, function-top 603 s, bench-latency 82 s, flow-channel 458 s, early-channel 72 s, synth-top 42 s, early-top 54 s, floorplan 26 s, xcheck 7 s, xcheck-fault 6 s), beside the top's flow runs; this is the first CI run on the RTL of ``2d40b16``.
On a clean clone of ``12c9d69``, the whole ``.ci/run`` passed all ten steps in 2,299 s with an empty home, beside the detailed route of top-route-8 (function-channel 682 s, function-top 721 s, bench-latency 94 s, flow-channel 476 s, early-channel 93 s, synth-top 64 s, early-top 103 s, floorplan 41 s, xcheck 11 s, xcheck-fault 14 s); on ``95754a7`` it took 1,454 s.
On a clean clone of ``0a70887``, the whole ``.ci/run`` passed all ten steps in 1,744 s with an empty home (function-channel 450 s, function-top 476 s, bench-latency 91 s, flow-channel 404 s, early-channel 82 s, synth-top 70 s, early-top 97 s, floorplan 45 s, xcheck 16 s, xcheck-fault 13 s), with no other run on the machine after its first minutes; the later commits change only documents.
Between ``9d3e2be`` and ``17a57ce`` the commits changed the partition's sign-off configuration (two allowances taken out), the top's (one crossing entry taken out), the pending list, the ECO and its make target, the rebuild steps of ``make signoff`` and the documents, and the later commits change only documents and the pending list.

RTL freeze
----------

The RTL was frozen at commit ``03098a9``, its last change then (the scan chain counts in ``tru_pkg``).
The congestion at the top was met by the floorplan (``tru_top_place_5.rst``), not by the RTL, so no RTL change was made for it.
From there an RTL change needs a reason from a report, a review or a failing test.
Commit ``2d40b16`` changed the register file, the drain and the receive stages for the three setup paths that top-signoff-6 reported (review row 28, ``tru_top_route_7.rst``).
