Channel partition, first synthesis
==================================

The partition was synthesized with ``make channel-synth`` at ``COMPARATORS`` = 8, with the project's synthesis script (clock gating ahead of flop mapping, LVT mapping only, ``-noabc`` and the ABC area script).
These are the figures of the RTL as committed with the channel partition.

.. list-table::
   :header-rows: 1

   * - quantity
     - after synthesis
     - at the floorplan
   * - cells
     - 22,765
     - 22,788
   * - cells without buffers and ties
     - 21,343
     - 21,343
   * - registers on ``ch_clk``
     - 6,145
     - 6,145
   * - registers on ``core_clk``
     - 403
     - 403
   * - clock gates (ICGx1)
     - 123
     - 123
   * - standard-cell area
     - 3,372 um2
     - 3,848 um2 (3,880 um2 with 1,088 taps)

The floorplan column is after the scan swap (6,516 flops to SDFHx1, 24 synchronizer first stages and 8 reset synchronizer stages left plain) and after the tie cells were split, one a load.
The synthesis report gives the left column::

    22765 3.37E+03 cells
     6540 1.91E+03   DFFHQNx1_ASAP7_75t_L
      123    32.28   ICGx1_ASAP7_75t_L
   Chip area for module '\tru_channel': 3372.339420

Flops are 57% of the synthesized area, and each grows by 0.0729 um2 in the scan swap, so the outline is sized from the floorplan column rather than from synthesis.
At 58% utilization the 3,880 um2 need 6,690 um2 of core.
The core is held at 310 rows (83.70 um), which makes it 79.87 um wide, and the die is 82.056 x 85.86 um with a margin of 1.08 um on every side for the pins.
The measured starting utilization is 58.0%.

This outline is about 14 um wider than the 68 um of the first cut, because the partition has about 6,500 flops against the 6,000 that the first cut allowed for.

Setting COMPARATORS
-------------------

The partition was synthesized again with ``COMPARATORS`` at 7, 8, 9 and 10 on the same RTL, each in a scratch build with its own copy of the package.

.. list-table::
   :header-rows: 1

   * - ``COMPARATORS``
     - cells after synthesis
     - off 24,000
   * - 8
     - 22,765
     - -1,235
   * - 9
     - 24,027
     - +27
   * - 10
     - 24,980
     - +980

Nine comparators come nearest the planned 24,000, so the package sets 9.
The partition was then rebuilt from synthesis to placement (``make channel-abstract``) with the die widened to 86.04 x 85.86 um for 58%::

    24027 3.55E+03 cells
     6771 1.97E+03   DFFHQNx1_ASAP7_75t_L
      130   34.117   ICGx1_ASAP7_75t_L
   Design area 4040 um^2 58% utilization.          (floorplan)
   Design area 4166 um^2 59% utilization.          (after placement repair)
   ch_clk period_min = 878.92 fmax = 1137.76
   core_clk period_min = 784.05 fmax = 1275.43

With ideal clocks and estimated wires at the slow corner, ``ch_clk`` has +371 ps and ``core_clk`` +216 ps of setup slack after placement (run channel-place-6).
