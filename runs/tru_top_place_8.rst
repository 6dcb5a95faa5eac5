Top placement, bank pairs at 52%
================================

Run top-place-21 is the third attempt to start the center region at 52% of its placeable area.
It stacks the banks in pairs at the present core depth of 108 um (``make top-place SRAM_ARRANGEMENT=pairs``), from the netlist of top-place-20, on eight threads.
Every SRAM column is then 84 um tall, the band under all of them is 24 um deep, and the center region is 189.65 um wide.

.. code-block:: text

   outline: center region 189.65 x 108.00 um, placeable 8574.1 um2, 52.0% used
   outline: core 549.83 x 108.00 um, die 550.91 x 109.08 um

The die is 60,093 um2, inside the goal of 60,200 um2.

Track supply across the center
------------------------------

About 2,600 nets crossed the middle of the center region in top-route-6.
Over an SRAM only M6 runs across, so a vertical line through a bank pair is crossed by the band's horizontal layers and by M6 over the column.
With the flow's derating (25% on M2 and M4, none on M6) the line offers:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - depth (um)
     - tracks
   * - M2, band
     - 0.036
     - 24
     - 500
   * - M4, band
     - 0.048
     - 24
     - 375
   * - M6, band
     - 0.064
     - 24
     - 375
   * - M6, over the column
     - 0.064
     - 84
     - 1,312
   * - total
     -
     -
     - 2,562

That is fewer tracks than crossing nets, before the band's own cells take their share of M2 and M4.
The one-row floorplan of top-place-20 offers 4,093 at the same line (66 um of band under a bank and 42 um of M6 over it), and routed clean.

Result
------

Placement met timing within the 5% asked for (``timing: slow  core_clk  setup wns    -30.3 ps``, one endpoint, before the clock tree), but the trial global route (``make top-trial-route TRIAL_ITERATIONS=15``) kept 35,341 overflow after 15 rounds, most of it on M6 and M4 over and under the bank columns (``runs/tru_top_pairs_trial_congestion.png``, overflowing global-route cells in red):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              500707        201161           40.18%             6 /  1 / 4405
   M4              510935        220329           43.12%             6 /  0 / 8841
   M6             1174819        472203           40.19%             7 /  1 / 20471
   Total          4516226       1530131           33.88%            23 / 15 / 35341

The bank pairs are not adopted, and the top keeps the one row of SRAMs of top-place-20.
Cutting the demand at the cause, with a copy of the watch settings in each half of the center or the register file at the midline, was not tried.
The starting utilization (31.2% against 52%) and the die goal (65,877 um2 against 60,200) stay open in ``signoff/pending`` with the three attempts: stacked banks in a 93 um die (top-route-5, did not route), the one row (top-route-6, routed clean at 31.2%), and these pairs.
