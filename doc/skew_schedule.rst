Kepel-TRU clock skew schedule
=============================

Every register of a clock domain is clocked at its domain's nominal arrival, which is the mean arrival of that domain's registers across the hierarchy.
The only sinks that are clocked apart on purpose are the clock pins of the twelve SRAMs at the top.
They are scheduled about 60 ps early (``SRAM_CLOCK_OFFSET`` in ``flow/tru_top/config.mk``), so that their 50 ps input hold checks are met by the clock rather than by buffers, and the read paths out of them gain the same time.
The SRAMs are on no scan chain, so the offsets move no shift path.

How the offsets are built
-------------------------

The SRAM clock pins are taken off the clock net before the tree is built, so the tree builder balances only the registers.
After the tree, ``flow/tru_top/post_cts.tcl`` gives each SRAM clock pin a BUFx4 of its own beside the pin, fed from the register-tree net within reach whose arrival comes closest to the offset before the mean register arrival (the top's own registers), and moves a buffer that missed by more than 10 ps up to twice, ahead of timing repair.
The partitions have no scheduled offset.
Their registers are balanced by the stock tree within each domain, and the top's tree allows for the partition's own ``core_clk`` latency, which its timing views carry.

Limits
------

Each offset is at most 150 ps from its domain's nominal arrival.
Skew is at most 80 ps for each domain inside a partition and 100 ps for ``core_clk`` across the hierarchy, offsets apart.
Insertion delay is at most 350 ps on ``ch_clk`` and 600 ps on ``core_clk`` at any sink, a partition's own tree included.
``make clock-report`` measures all of these and writes the list of offsets with their paths.

Offsets as built
----------------

The table gives the offsets after the first clock tree of the top (run top-route-1), from ``make clock-report`` with flat timing across the hierarchy at SS for setup and FF for hold.
These figures are estimates: the wires are estimated from placement and the partition is read at its clock tree stage.
An offset below zero is an early clock.
Slack is given at nominal arrival (the offset taken out) and as built, in ps.
*Into* paths run from the top's request and merge registers to the SRAM's address, data and enable pins, and *out of* paths from the SRAM's read data to the registers that take it.

.. list-table::
   :header-rows: 1

   * - SRAM
     - offset (ps)
     - into, setup at nominal / as built
     - into, hold at nominal / as built
     - out of, setup as built
     - out of, hold as built
   * - ring 0
     - +39.6
     - 320.5 / 360.1
     - 24.6 / -15.0
     - 210.0
     - 212.5
   * - ring 1
     - +34.2
     - 325.3 / 359.5
     - 0.8 / -33.4
     - 194.3
     - 211.0
   * - ring 2
     - -10.8
     - 384.6 / 373.8
     - -19.3 / -8.5
     - 343.1
     - 154.8
   * - ring 3
     - -2.3
     - 336.6 / 334.3
     - -37.2 / -34.8
     - 286.9
     - 176.5
   * - bank 0
     - -14.8
     - 432.1 / 417.2
     - -39.8 / -25.0
     - 591.2
     - 146.3
   * - bank 1
     - +29.6
     - 467.3 / 496.9
     - -25.9 / -55.4
     - 590.3
     - 156.1
   * - bank 2
     - -50.4
     - 360.6 / 310.2
     - -29.1 / 21.3
     - 608.9
     - 67.2
   * - bank 3
     - +35.5
     - 492.7 / 528.1
     - -45.0 / -80.5
     - 583.0
     - 163.7
   * - bank 4
     - -28.4
     - 483.9 / 455.5
     - -51.4 / -23.0
     - 617.7
     - 111.0
   * - bank 5
     - -39.9
     - 479.3 / 439.4
     - -19.1 / 20.7
     - 666.1
     - 65.9
   * - bank 6
     - -31.8
     - 451.5 / 419.7
     - -68.4 / -36.6
     - 680.2
     - 82.9
   * - bank 7
     - -74.4
     - 488.8 / 414.4
     - -63.3 / 11.1
     - 687.6
     - 98.6

The offsets spread from 74 ps early to 40 ps late, against the planned 60 ps early for all twelve.
The buffers aim at the mean of the top's own registers, which came out 37 ps later than the mean across the hierarchy that the table counts from.
Against the top's own mean they reached from 2 ps late (ring 0) to 112 ps early (bank 7), and rings 0 and 1 and banks 1 and 3 ended within 8 ps of it, so the buffer placement missed its aim there by more than its 10 ps tolerance.
Input hold at the SRAMs is met at four of them and misses by up to 80.5 ps (bank 3, which is clocked 35.5 ps late).
Every offset is within the 150 ps limit.
The same run measured ``core_clk`` insertion delay at up to 939 ps and skew across the hierarchy at 425 ps, against 600 and 100 ps, so the schedule cannot be judged apart from the top's tree, whose trunk is not yet built as planned.

Offsets on the placement with routing channels
----------------------------------------------

The tree of top-place-13 (run top-cts-13), built on the partition views of the partition's global route, gives the SRAM clocks below, from the report of ``post_cts.tcl`` at SS with wires estimated from placement.
The mean arrival of the top's 6,519 ``core_clk`` registers is 503.7 ps.
``make clock-report`` and flat timing were not run on this tree, so the slack of the paths that each offset serves is not given for it.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock (ps)
     - early by (ps)
   * - ring 0
     - 456.5
     - 47.3
   * - ring 1
     - 453.7
     - 50.1
   * - ring 2
     - 483.7
     - 20.1
   * - ring 3
     - 486.6
     - 17.2
   * - bank 0
     - 448.5
     - 55.2
   * - bank 1
     - 456.0
     - 47.8
   * - bank 2
     - 447.8
     - 55.9
   * - bank 3
     - 471.9
     - 31.8
   * - bank 4
     - 437.2
     - 66.5
   * - bank 5
     - 473.5
     - 30.2
   * - bank 6
     - 445.2
     - 58.5
   * - bank 7
     - 482.9
     - 20.9

Every offset is within the 150 ps limit, and seven of the twelve are within 15 ps of the planned 60 ps.
Rings 2 and 3 and banks 3, 5 and 7 are 17 to 32 ps early, since after the script's two moves no register-tree net within reach of their pins arrived earlier.

On the route of top-route-4, ``make clock-report`` reads the same SRAM clocks at 9.7 to 71.4 ps before the mean of 518.2 ps at SS (3.0 to 58.1 ps at FF), every one within the 150 ps limit.
That route ended with 38,524 violations, and shorted clock wires put one register's clock at 925.4 ps, so its slack figures are not taken as the offsets' before-and-after slack.

After the tree of top-place-17 (top-cts-17), ``post_cts.tcl`` reads the SRAM clocks from 89.2 ps early (bank 4) to 33.0 ps late (banks 3 and 5) against the mean of the top's registers, 518.1 ps at SS.
The lower banks 0, 2, 4 and 6 reached 56.7 to 89.2 ps early, while the upper banks 1, 3 and 5 and the rings 0 and 1 found no tree net within reach that arrived before the mean, and stand 29.0 to 33.0 ps late.
Every offset is within the 150 ps limit, and hold repair put 159 delay cells on SRAM inputs.
On the route of top-route-5 (9,610 violations), ``make clock-report`` reads them from 65.6 ps early (bank 4) to 50.0 ps late (ring 0) against the domain's mean of 503.8 ps at SS across the hierarchy.

Offsets on the clean route
--------------------------

The table gives the offsets on the clean route of top-route-6 (top-place-20, one row of SRAMs), from ``make clock-report`` with flat timing across the hierarchy on the final netlists and SPEF, at SS for setup and FF for hold, against the domain's mean of 540.5 ps at SS.
Slack is given at nominal arrival and as built, in ps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - offset (ps)
     - into, setup at nominal / as built
     - into, hold at nominal / as built
     - out of, setup at nominal / as built
     - out of, hold at nominal / as built
   * - ring 0
     - -30.4
     - 282.5 / 252.1
     - -6.5 / 6.9
     - 297.7 / 328.1
     - 153.9 / 140.5
   * - ring 1
     - -33.2
     - 286.0 / 252.8
     - -6.8 / 8.8
     - 282.6 / 315.7
     - 160.3 / 144.6
   * - ring 2
     - -142.8
     - 355.4 / 212.6
     - -47.7 / 38.8
     - 298.8 / 441.7
     - 177.3 / 90.7
   * - ring 3
     - +10.7
     - 289.9 / 300.5
     - 33.8 / 25.2
     - 300.1 / 289.4
     - 183.6 / 192.2
   * - bank 0
     - -33.9
     - 309.1 / 275.2
     - -20.5 / -4.2
     - 589.2 / 623.1
     - 190.9 / 174.6
   * - bank 1
     - -27.3
     - 360.2 / 332.9
     - -25.8 / -15.0
     - 562.0 / 589.3
     - 193.0 / 182.2
   * - bank 2
     - -27.8
     - 356.0 / 328.2
     - -17.4 / -6.2
     - 531.1 / 558.9
     - 114.5 / 103.2
   * - bank 3
     - +2.7
     - 237.5 / 240.2
     - -3.0 / -4.4
     - 581.9 / 579.2
     - 161.7 / 163.1
   * - bank 4
     - +2.7
     - 382.5 / 385.1
     - 23.9 / 22.6
     - 571.4 / 568.7
     - 146.6 / 147.9
   * - bank 5
     - -34.7
     - 422.4 / 387.7
     - 4.5 / 23.4
     - 620.1 / 654.8
     - 132.7 / 113.8
   * - bank 6
     - -35.3
     - 400.0 / 364.7
     - 0.2 / 19.6
     - 617.8 / 653.1
     - 151.2 / 131.8
   * - bank 7
     - -29.3
     - 381.0 / 351.8
     - -1.4 / 12.6
     - 579.8 / 609.1
     - 153.2 / 139.1

Every offset is within the 150 ps limit.
Ring 2 stands 142.8 ps early, past the planned 60 ps, and the others from 35.3 ps early to 10.7 ps late.
Input hold as built misses at banks 0 to 3 (-4.2, -15.0, -6.2 and -4.4 ps at FF) and is met at the others.
