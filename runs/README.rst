Runs
====

Each row is one run of a level's flow.
Setup slack is at the slow corner and hold at the fast corner, with ideal clocks and estimated wires until the clock tree is built.
Overflow is the global placer's final density overflow.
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

The synthesis that these placements start from, and the derivation of the partition's outline, are in ``channel_synth_1.rst``.
