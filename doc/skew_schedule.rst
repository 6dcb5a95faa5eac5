Kepel-TRU clock skew schedule
=============================

Every register of a clock domain is clocked at its domain's nominal arrival, which is the mean arrival of that domain's registers across the hierarchy.
The only sinks that are clocked apart on purpose are the clock pins of the twelve SRAMs at the top.
They are scheduled about 60 ps early (``SRAM_CLOCK_OFFSET`` in ``flow/tru_top/config.mk``), so that their 50 ps input hold checks are met by the clock rather than by buffers, and the read paths out of them gain the same time.
The SRAMs are on no scan chain, so the offsets move no shift path.

How the offsets are built
-------------------------

The SRAM clock pins and the partitions' ``core_clk`` pins are taken off the clock net before the tree is built (``flow/tru_top/pre_cts.tcl``), so the tree builder balances only the top's registers.
After the tree, ``flow/tru_top/post_cts.tcl`` gives each of these pins a chain of its own, fed from the register-tree net within reach whose arrival comes latest at least a margin (first 100 ps) before the pin's target.
An SRAM's target is the offset before the mean register arrival of the top's own registers.
A partition's target is that mean less the partition's own ``core_clk`` latency from its slow view (the mean of its ``min_clock_tree_path`` and ``max_clock_tree_path``, 135.5 ps), so that the partition's registers stand at the domain's nominal; this is no offset.
A chain starts with a BUFx12f repeater beside the nearest load of its tap when the tap is more than 30 um away, with one every 50 um on the way to the pin, and a partition that faces a gap between the pairs gets one at the center region's edge, which drives the wire over the inner partition.
BUFx4 buffers beside the pin then grow the chain a buffer at a time, about 25 ps each, until the pin is within 15 ps of its target, ahead of timing repair.
A chain that is more than 15 ps late with a single buffer beside its pin is taken off and tapped again earlier by its lateness, and one that finds no earlier tap keeps its last.
The chains already hung on a tree net do not count when the next tap is judged, so that no tap net runs along the SRAM row.
Up to top-route-6 a single buffer on the net of the nearest arrival was used, which put ring 2 142.8 ps early and ring 3 10.7 ps late.
With the chains, the tree step of the present chain (top-cts-26, repeated exactly by top-route-14) puts ten SRAMs 53.8 to 74.7 ps early and banks 1 and 2 16.0 and 16.7 ps early in its estimate, and the partitions' registers -12.9 to +2.1 ps from the top's mean.
The routed figures below are from top-eco-3, the routed ECO of top-route-14 (``runs/tru_top_route_15.rst``), which sized up clock drivers and split no clock leaf.

Limits
------

Each offset is at most 150 ps from its domain's nominal arrival.
Skew is at most 80 ps for each domain inside a partition and 100 ps for ``core_clk`` across the hierarchy, offsets apart.
Insertion delay is at most 350 ps on ``ch_clk`` and 600 ps on ``core_clk`` at any sink, a partition's own tree included.
``make clock-report`` measures all of these and writes the list of offsets with their paths.

How the schedule is measured
----------------------------

You run ``make skew-schedule`` to measure the schedule and to write the tables of the next section into this document.
It reads the flat timing sessions of the functional mode (``scripts/reports/timing_session.tcl``), which time both levels as one netlist with the extracted parasitics of each.
``make clock-report`` runs the same report and writes the tables to ``skew-schedule/schedule.rst`` under the report folder (``REPORT_OUT``) without touching this document.

A sink's latency is taken midway between the early and the late arrival of the rising clock edge.
The nominal arrival of a domain is the mean latency of its registers across the hierarchy, with the SRAMs left out, and an offset is the sink's latency less that nominal, at SS for setup and at FF for hold.
The paths that an SRAM offset serves are the paths into the SRAM (from the request and merge registers to its address, data and enable pins) and out of it (from its read data to the registers that take it).
Slack after is the slack as built.
Slack before is the slack with the offset taken out.
The session times the SRAM paths once with each SRAM clock pin's latency set to its own arrival and once with it set to the nominal, and the difference between the two is added to the slack as built.
The difference is used, and not the second figure alone, because a latency set on a pin replaces the propagated one and drops the tree's common-path credit.

The report looks for other sinks that are clocked apart as well.
It lists the merge registers of each bank, which the plan (``plan.rst``) names for scheduling but the flow balances with the other registers, and every register group whose mean stands further from its domain's nominal than half the domain's skew target.

Schedule as built
-----------------

.. begin generated schedule

.. Generated by scripts/reports/clock_report.py (make skew-schedule) from the flat timing sessions of the final databases.
   Edit the generator, not this text.

The nominal arrival of each domain is the mean latency of its registers across the hierarchy, with the SRAMs left out.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - nominal at SS (ps)
     - nominal at FF (ps)
   * - ``cfg_clk``
     - 93
     - 292.3
     - 199.3
   * - ``ch0_clk``
     - 6,375
     - 229.9
     - 136.0
   * - ``ch1_clk``
     - 6,375
     - 230.2
     - 136.2
   * - ``ch2_clk``
     - 6,375
     - 230.6
     - 136.6
   * - ``ch3_clk``
     - 6,375
     - 230.3
     - 136.5
   * - ``core_clk``
     - 9,948
     - 475.0
     - 313.0

Every scheduled offset, its size against the nominal and the 150 ps limit, and the worst slack of the paths that it serves, setup at SS and hold at FF, before (the offset taken out) and after (as built), in ps.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - offset at SS / FF
     - within limit
     - into, setup before / after
     - into, hold before / after
     - out of, setup before / after
     - out of, hold before / after
   * - ring 0
     - -120.9 / -96.6
     - yes
     - 316.6 / 210.0
     - -45.0 / 60.9
     - 240.7 / 375.9
     - 145.5 / 58.1
   * - ring 1
     - -110.3 / -78.8
     - yes
     - 367.4 / 269.5
     - -52.7 / 33.5
     - 231.6 / 354.4
     - 161.5 / 90.2
   * - ring 2
     - -90.8 / -57.0
     - yes
     - 254.1 / 174.4
     - -51.8 / 11.1
     - 232.2 / 334.1
     - 160.3 / 109.1
   * - ring 3
     - -61.8 / -32.2
     - yes
     - 209.8 / 157.3
     - -28.7 / 7.6
     - 268.7 / 339.7
     - 183.3 / 155.2
   * - bank 0
     - -108.1 / -76.6
     - yes
     - 426.3 / 330.6
     - 6.1 / 90.0
     - 582.6 / 703.1
     - 136.5 / 67.3
   * - bank 1
     - -52.1 / -26.8
     - yes
     - 458.1 / 414.3
     - -16.5 / 14.2
     - 597.4 / 657.9
     - 149.7 / 126.8
   * - bank 2
     - -51.6 / -26.8
     - yes
     - 467.0 / 423.8
     - 10.6 / 41.4
     - 607.9 / 667.8
     - 151.2 / 128.3
   * - bank 3
     - -112.2 / -77.7
     - yes
     - 446.1 / 345.8
     - -22.6 / 62.0
     - 565.7 / 689.7
     - 143.0 / 72.3
   * - bank 4
     - -97.6 / -58.8
     - yes
     - 465.7 / 379.2
     - -35.5 / 29.0
     - 597.6 / 706.2
     - 161.5 / 108.4
   * - bank 5
     - -98.1 / -59.2
     - yes
     - 489.9 / 402.9
     - -25.5 / 39.4
     - 605.9 / 714.9
     - 161.3 / 107.8
   * - bank 6
     - -103.1 / -70.5
     - yes
     - 434.8 / 342.9
     - -15.7 / 61.2
     - 562.5 / 676.9
     - 143.4 / 79.4
   * - bank 7
     - -90.3 / -58.5
     - yes
     - 469.9 / 389.5
     - -23.3 / 40.7
     - 586.1 / 686.3
     - 146.3 / 93.2

The worst path of each check runs from or to these registers.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - into, setup from
     - into, hold from
     - out of, setup to
     - out of, hold to
   * - ring 0
     - ``u_drain.land_valid``
     - ``u_ring0.capture_data``
     - ``trace_data``
     - ``u_drain.queue_beat``
   * - ring 1
     - ``u_drain.land_valid``
     - ``u_ring1.capture_data``
     - ``trace_data``
     - ``u_drain.queue_beat``
   * - ring 2
     - ``u_drain.land_valid``
     - ``u_ring2.capture_data``
     - ``trace_data``
     - ``u_drain.queue_beat``
   * - ring 3
     - ``u_drain.land_valid``
     - ``u_ring3.capture_data``
     - ``trace_data``
     - ``u_drain.queue_beat``
   * - bank 0
     - ``u_shadow.g_bank[0].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[0].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[0].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[0].u_bank.g_watch[0].u_watch.word``
   * - bank 1
     - ``u_shadow.g_bank[1].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[1].u_bank.request_reads``
     - ``u_shadow.g_bank[1].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[1].u_bank.g_watch[0].u_watch.word``
   * - bank 2
     - ``u_shadow.g_bank[2].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[2].u_bank.merge_writes``
     - ``u_shadow.g_bank[2].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[2].u_bank.g_watch[0].u_watch.word``
   * - bank 3
     - ``u_shadow.g_bank[3].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[3].u_bank.request_reads``
     - ``u_shadow.g_bank[3].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[3].u_bank.g_watch[0].u_watch.word``
   * - bank 4
     - ``u_shadow.g_bank[4].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[4].u_bank.request_reads``
     - ``u_shadow.g_bank[4].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[4].u_bank.g_watch[0].u_watch.word``
   * - bank 5
     - ``u_shadow.g_bank[5].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[5].u_bank.request_reads``
     - ``u_shadow.g_bank[5].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[5].u_bank.g_watch[0].u_watch.word``
   * - bank 6
     - ``u_shadow.g_bank[6].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[6].u_bank.merge_writes``
     - ``u_shadow.g_bank[6].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[6].u_bank.g_watch[0].u_watch.word``
   * - bank 7
     - ``u_shadow.g_bank[7].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[7].u_bank.request_reads``
     - ``u_shadow.g_bank[7].u_bank.g_watch[0].u_watch.word``
     - ``u_shadow.g_bank[7].u_bank.g_watch[0].u_watch.word``

The merge registers are not scheduled, and their arrival against the nominal is given below in ps.

.. list-table::
   :header-rows: 1

   * - bank
     - registers
     - mean (range) at SS
     - mean (range) at FF
   * - bank 0
     - 66
     - +37.9 (+2.0 to +51.2)
     - +26.5 (-10.2 to +34.6)
   * - bank 1
     - 66
     - +40.4 (+1.0 to +53.9)
     - +27.8 (-11.2 to +36.1)
   * - bank 2
     - 66
     - +35.8 (-0.7 to +49.1)
     - +26.2 (-12.7 to +33.3)
   * - bank 3
     - 66
     - +15.8 (-12.7 to +35.5)
     - +10.8 (-12.5 to +28.4)
   * - bank 4
     - 66
     - +27.8 (-3.4 to +34.3)
     - +16.4 (-16.2 to +21.1)
   * - bank 5
     - 66
     - +28.1 (-3.2 to +36.0)
     - +17.1 (-15.9 to +24.1)
   * - bank 6
     - 66
     - +20.7 (-3.0 to +35.6)
     - +13.7 (-15.7 to +23.7)
   * - bank 7
     - 66
     - +20.4 (-11.3 to +35.6)
     - +14.0 (-15.9 to +23.9)

At SS, 97 register groups stand further from their domain's nominal than half their skew target.
None of them is scheduled, so they count as skew of the tree, and the furthest are listed below.

.. list-table::
   :header-rows: 1

   * - clock
     - register
     - registers
     - offset (ps)
   * - ``core_clk``
     - ``u_shadow.g_channel[1].u_receive.slot_watched``
     - 2
     - +81.0
   * - ``core_clk``
     - ``u_shadow.g_channel[1].u_receive.slot_passes``
     - 2
     - +77.0
   * - ``core_clk``
     - ``u_shadow.g_channel[1].u_receive.slot_request``
     - 16
     - +76.6
   * - ``core_clk``
     - ``u_shadow.g_channel[1].u_receive.slot_reads``
     - 2
     - +76.3
   * - ``core_clk``
     - ``u_channel0/csr_rdata``
     - 32
     - -73.4
   * - ``core_clk``
     - ``u_channel1/csr_rdata``
     - 32
     - -72.1
   * - ``core_clk``
     - ``u_shadow.g_channel[0].u_receive.slot_reads``
     - 2
     - +68.7
   * - ``core_clk``
     - ``u_shadow.g_channel[0].u_receive.slot_request``
     - 16
     - +68.4

.. end generated schedule

The table above is generated from top-eco-3 (``make skew-schedule``), on the RTL with the east copy of the watch settings.
There every SRAM clock stands between 40.6 ps (bank 1) and 106.4 ps (ring 1) before the domain's mean of 475.1 ps at SS, within the 150 ps limit, and sign-off (top-signoff-15) and flat timing (``make flat-timing``) meet hold at every SRAM input.
``core_clk`` reaches its latest sink at 563.7 ps, within the 600 ps limit, and ``make clock-report`` fails on 148.2 ps of skew across the hierarchy, from ``csr_rdata`` of partition 1 (415.5 ps) to a receive stage's registers of channel 1 (563.7 ps).
On top-route-12 the SRAM clocks stood 33.5 to 118.0 ps early, and the report failed on 676.5 ps of insertion and 170.3 ps of skew.
The paragraphs below describe top-route-6 and have not been rewritten since.

On top-route-6 every offset is within the 150 ps limit.
Ring 2 stands 142.8 ps early at SS (86.6 ps at FF), past the planned 60 ps, and the other SRAM clocks stand from 35.3 ps early to 10.7 ps late.
With the offsets taken out, input hold at FF would miss at nine of the twelve SRAMs, by up to 55.2 ps (ring 2).
As built it misses at banks 0 to 3 only (-4.2, -15.0, -6.2 and -4.4 ps), whose clocks ended 2.7 ps late to 33.9 ps early at SS.
Setup into the early SRAMs loses what the read paths gain, and every setup figure in the table stays above 200 ps.
The merge registers of banks 4 to 7 stand 42.5 to 52.1 ps after the nominal at SS, so the merge loop is not scheduled as the plan asks.
The register groups that stand apart (the seed's registers, the write and restart pointers of rings 2 and 3, and the partitions' ``csr_rdata``) make up most of the 147.3 ps of ``core_clk`` skew across the hierarchy that ``make clock-report`` fails on.

Hold cells that the schedule costs
----------------------------------

``make hold-buffers`` counts the hold cells of the top and of the partition by what they are, whatever their names.
A hold cell is every delay cell (HB*) on a signal net that is not a port's own buffer, and every plain buffer (BUF*) on a signal net that a counted delay cell drives.
Each chain of hold cells is classed by the nearest endpoint that it reaches, and a top chain that ends on a partition pin is followed into the partition's own database.
SRAM inputs are the SRAMs' address, data and enable pins, scan chains are scan inputs (``SI``), FIFO pointers are the binary and Gray pointers of ``tru_async_fifo`` and their synchronizers, and the crossbar is every register of the banks and the grant registers of the receive stages.
On top-route-6, with the partition of channel-eco-5, the report gives the figures below.

.. list-table::
   :header-rows: 1

   * - source
     - top, cells
     - top, um2
     - partition (each copy), cells
     - partition (each copy), um2
   * - SRAM inputs
     - 776
     - 79.39
     - 0
     - 0
   * - crossbar
     - 388
     - 39.60
     - 0
     - 0
   * - FIFO pointers
     - 0
     - 0
     - 0
     - 0
   * - scan chains
     - 968
     - 98.76
     - 311
     - 31.74
   * - other
     - 2,017
     - 205.69
     - 168
     - 17.15
   * - total
     - 4,149 (7.18% of 5,893.7 um2, under 10%)
     - 423.45
     - 479 (1.09% of 4,490.3 um2, under 8%)
     - 48.89

The top's other cells lie mostly on the channel inputs, which reach the partitions' capture registers (``cap_data`` and ``cap_addr``) through the top.
Of the top's cells, 50 carry no hold name of the resolver (plain buffers of placement repair that a delay cell drives), and the partition's 42 unnamed cells are the delay cells of its scan-port ECO.

Earlier runs
------------

The sections below are kept from earlier trees, whose figures were copied by hand from ``make clock-report`` and ``post_cts.tcl`` before the schedule was generated.

Offsets of top-route-1
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
