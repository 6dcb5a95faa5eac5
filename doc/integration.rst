Kepel-TRU integration notes
===========================

The trigger-and-rebuild unit (``tru_top``) is a hard strip that watches the memory ports of one attached FPGA, and the debug chip places it once for each FPGA.
It takes one memory-port transaction per ``ch_clk`` cycle on each of four channels from the link receivers to its north, keeps a shadow copy of a 16 KB window of the prototype's memory, and sends trace beats and trigger pulses to the trace and trigger fabric to its south.
Inside the strip, four copies of the channel partition (``tru_channel``) capture, compare and compress the channel traffic, and the top between them holds the twelve SRAMs, the trigger sequencer, the trace rings and the register port.
These notes tell you what the strip needs from the chip when you place it.
The behaviour at the ports and registers is specified in *Kepel-TRU interface*.

Outline
-------

The die is 603.94 by 109.08 um, as placed in run top-place-20.
The outline is not a fixed number in the scripts.
It is computed at each floorplan from the measured partition size and the top's measured cell area, so that the partitions start at 58% utilization.
The center region is as wide as its row of twelve SRAMs with the logic channels at their pin faces, which is wider than 52% of its placeable area would give, and a 24 um band under the rings takes the nets that cannot cross them.
The strip is 5.5 times as long as it is deep.

.. list-table::
   :header-rows: 1

   * - quantity
     - value in top-place-20
   * - partition at 9 comparators and 58% utilization
     - 86.04 x 85.86 um
   * - top standard-cell area after the scan swap
     - 4,458.3 um2 (29,276 cells)
   * - center region width, for 52% of its placeable area
     - 189.64 um
   * - center region width, for the SRAM row and channels of 6 um on average
     - 242.68 um (31.2% used)
   * - core, with a 0.54 um margin on each side of the die
     - 602.86 x 108.00 um
   * - die
     - 603.94 x 109.08 um

From west to east the strip holds partition 0, a channel, partition 1, the center region, partition 2, a channel and partition 3.
Coordinates below are from the die origin at its south-west corner.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - orientation
   * - west end strip
     - 0 to 2.59
     - 0 to 109.08
     -
   * - partition 0 (``u_channel0``)
     - 2.59 to 88.63
     - 11.62 to 97.48
     - ``R0``
   * - channel
     - 88.63 to 94.61
     - 11.62 to 97.48
     -
   * - partition 1 (``u_channel1``)
     - 94.61 to 180.65
     - 11.62 to 97.48
     - ``R0``
   * - center region
     - 180.65 to 423.36
     - 0 to 109.08
     -
   * - partition 2 (``u_channel2``)
     - 423.36 to 509.40
     - 11.62 to 97.48
     - ``MY``
   * - channel
     - 509.40 to 515.38
     - 11.62 to 97.48
     -
   * - partition 3 (``u_channel3``)
     - 515.38 to 601.42
     - 11.62 to 97.48
     - ``MY``
   * - east end strip
     - 601.42 to 603.94
     - 0 to 109.08
     -

Partitions 2 and 3 are mirrored about the y axis, so the core-side edge of each partition faces the center region and each channel's inputs stay above its own partition.
The center region holds its twelve SRAMs in one row against its north edge, the rings from 24.34 um and the banks from 66.43 um up, with the register file, sequencer and drain in the band below them beside the trace and trigger pins.
The channels and the edge strips hold only repeaters and clock buffers.

Edges and pins
--------------

Pins on the north and south edges are on M5, and pins on the west edge are on M4.
Each pin is on its layer's track grid, at least two tracks from its neighbour.
The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - ports
     - pins
   * - north, above partition 0
     - M5
     - 5.77 to 85.84
     - ``ch0_clk``, ``ch0_rst_n``, ``ch0_valid``, ``ch0_cmd[3:0]``, ``ch0_addr[31:0]``, ``ch0_data[63:0]``, ``ch0_be[7:0]``
     - 111
   * - north, above partition 1
     - M5
     - 97.79 to 177.85
     - the same for channel 1
     - 111
   * - north, above partition 2
     - M5
     - 426.16 to 506.22
     - the same for channel 2
     - 111
   * - north, above partition 3
     - M5
     - 518.17 to 598.24
     - the same for channel 3
     - 111
   * - south, center region
     - M5
     - 181.55 to 422.46
     - ``trace_valid``, ``trace_data[127:0]``, ``trace_ready``, ``trig_out[3:0]``
     - 134
   * - west
     - M4
     - 0.24 to 108.88
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``test_mode``, ``scan_en``, ``scan_in[70:0]``, ``scan_out[70:0]``
     - 231
   * - east
     -
     -
     - none
     - 0

The strip has 809 signal pins.
Each channel pin stands directly above the partition pin that it drives, so the order of a channel group follows the partition's north edge.
From west to east on partitions 0 and 1 that order is ``valid``, ``cmd``, ``addr``, ``be`` and ``data``, each bus in ascending bit order, with ``clk`` and ``rst_n`` inserted in the middle of the group (between ``data[8]`` and ``data[9]``).
Partitions 2 and 3 are mirrored, so their groups run in the reverse order from west to east.

On the south edge the pins are spread evenly over the center region.
From west to east they are ``trace_data[63:0]``, ``trig_out[3:0]``, ``trace_valid``, ``trace_ready`` and ``trace_data[127:64]``.

On the west edge the pins are spread evenly over the die height.
From south to north they are the scan pairs (``scan_in[0]``, ``scan_out[0]`` and so on up to bit 70), ``test_mode``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack`` and ``reg_rdata``.
The scan pins take the south part of the edge because the partitions' scan pins are on their south edges.

Layers
------

The top uses M1 to M7 for its standard-cell rails and signal routing.
M8 and M9 carry its power grid only, and its supply pins are on M9.
The partitions use M1 to M5 and bring their supply out on M5 straps over their full height.
The buses of partitions 0 and 3 cross partitions 1 and 2 on M6 and M7, and the top's grid keeps M6 and M7 free of supply straps for them.

Power feed
----------

The strip is fed from the chip's bump array on M9.
The grid is designed for one bump per rail every 40 um in both directions, with the VSS array offset by 20 um in x and in y from the VDD array.
This is an integration assumption, and the chip must provide bumps at these positions.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 10, 50, 90 and so on every 40
     - 10, 50, 90
   * - VSS
     - 30, 70, 110 and so on every 40
     - 30, 70

The M9 straps are vertical, 1.6 um wide, with a strap of each rail every 8 um and each VSS strap 4 um beside a VDD strap, so each bump of either rail lands on a strap of its own net.
The grid drops from M9 through sparse M8 straps to M5 straps, which tie to the standard-cell rails, to the SRAMs' M4 rails and to each partition's M5 straps.
The partitions are fed through the top's grid, so you need no supply connection to them.

At full load the SRAMs take 88 mW (6 mW for each of the eight ``fakeram_256x64`` and 10 mW for each of the four ``fakeram_256x128``), all of it in the center region.
The static IR drop limit is 2% in the top and 1% in each partition, which adds up to 3% for the strip, or 21 mV at the typical corner (0.70 V).
On the clean route of top-route-6, sign-off reads a static drop of 4.59% on VDD and 4.72% on VSS at the top, at the bank SRAMs, against the top's 2%, with the bump array above as the only sources, so the strip needs a denser feed over the banks or a stronger grid there (review row 27).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin and edge
     - period in ``func``
     - period in ``scan``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``core_clk``, west
     - 1.000 ns
     - 10 ns
     - 30 ps
     - 10 ps
   * - ``chI_clk``
     - ``ch0_clk`` to ``ch3_clk``, north, in the middle of their channel's group
     - 1.250 ns
     - 10 ns
     - 35 ps
     - 10 ps
   * - ``cfg_clk``
     - ``cfg_clk``, west
     - 10.0 ns
     - 10 ns
     - 300 ps
     - 10 ps

The clocks are asynchronous to each other, and each keeps its name in both modes.
Each ``chI_clk`` is forwarded by the link receiver with its channel's data, and the channel inputs are timed against it.
Inside the strip, the tree builder's ``core_clk`` tree runs from its west pin to each partition's ``core_clk`` pin and to the center region's registers, and the planned trunk over the partitions is not built.

The insertion delay targets are 600 ps on ``core_clk`` and 350 ps on ``ch_clk`` at any sink, and the ``core_clk`` skew target is 100 ps across the strip.
On top-route-6, ``core_clk`` reaches its latest sink at 625.1 ps at SS and spreads 147.3 ps across the strip, and each ``chI_clk`` reaches its latest sink at 263.8 ps (``make clock-report``); the ``core_clk`` figures miss their targets.

Port budgets
------------

The table gives the external delays that the functional constraints set.
They are the part of each period that the chip's side of the path may use, counted from the mean clock arrival at the strip's registers.
The minimum external delay is 0 on each of them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay (maximum)
   * - channel *I*
     - ``chI_valid``, ``chI_cmd``, ``chI_addr``, ``chI_data``, ``chI_be`` (in)
     - ``chI_clk``, 1.25 ns
     - 560 ps
   * - trace port
     - ``trace_ready`` (in), ``trace_valid``, ``trace_data`` (out)
     - ``core_clk``, 1.0 ns
     - 500 ps
   * - trigger
     - ``trig_out`` (out)
     - ``core_clk``, 1.0 ns
     - 550 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in), ``reg_ack``, ``reg_rdata`` (out)
     - ``cfg_clk``, 10 ns
     - 4.0 ns
   * - test controls
     - ``test_mode``, ``scan_en`` (in)
     - ``core_clk``
     - 4.0 ns
   * - scan ports
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - not timed in ``func``, 4.0 ns in ``scan``
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``, ``ch0_rst_n`` to ``ch3_rst_n`` (in)
     - none
     - wire delay at most 1.0 ns to the synchronizers, no hold check

The constraints take each input as driven by a ``BUFx4_ASAP7_75t_L`` and each output as loaded with 5 fF, and the budgets hold for that drive and load.
In ``scan`` mode each input and output, the resets included, has an external delay of 4.0 ns and a minimum of 0 against the 10 ns clock of its domain.
There the tester drives ``chI_rst_n`` with ``chI_clk``, ``core_rst_n`` with ``core_clk`` and ``cfg_rst_n`` with ``cfg_clk``.

Modes
-----

Two modes are constrained, and sign-off covers both.
In ``func`` the clocks run at the periods above, and you must hold ``test_mode`` and ``scan_en`` at 0.
In ``scan`` (shift) ``test_mode`` and ``scan_en`` are held at 1 and each clock pin runs at 10 ns.
``test_mode`` takes each synchronized reset straight from its pin, and ``scan_en`` selects the scan input of each flop and drives the test enable of each clock gate.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - edge
     - domain
   * - ``core_rst_n``
     - west
     - ``core_clk`` in the top and in each partition
   * - ``cfg_rst_n``
     - west
     - ``cfg_clk`` side of the register port
   * - ``ch0_rst_n`` to ``ch3_rst_n``
     - north, in the middle of their channel's group
     - ``ch_clk`` logic of that channel's partition

The resets are active low.
You can assert them asynchronously, and the strip releases each through two-stage synchronizers in each level that uses it.
The top passes each ``chI_rst_n`` straight through to its partition.
You can assert each reset alone.
The minimum time low of each reset, the clocks that must run while it is low and the outcome of each reset are given in *Kepel-TRU interface*, section Resets.

Scan
----

The strip has 71 scan inputs and 71 scan outputs (``TOP_SCAN_PORTS`` in ``tru_pkg``).
They are the top's 15 chains (``TOP_OWN_SCAN_PORTS``) followed by 14 chains for each partition (``CH_SCAN_PORTS``).
No chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - logic
   * - 13 to 0
     - ``core_clk``
     - top
   * - 14
     - ``cfg_clk``
     - top
   * - 15 + 14 *I* to 15 + 14 *I* + 12
     - ``chI_clk``
     - partition *I*
   * - 15 + 14 *I* + 13
     - ``core_clk``
     - partition *I*

Chains are planned at up to about 500 flops, which shift in about 5 us at 100 MHz.
The flow stitches 489 or 490 flops on each partition ``ch_clk`` chain, 386 on its ``core_clk`` chain, 465 or 466 on each of the top's ``core_clk`` chains and 89 on its ``cfg_clk`` chain.
Note that the chains invert, because the ASAP7 scan flop has only a QN output.

Status
------

The strip is not signed off. Its RTL is frozen at commit ``03098a9``.
The partition is signed off (SIGNOFF PASS in run channel-signoff-3, on the database of its scan-port ECO), and its GDS, LEF, Liberty views (one corner a session), netlist and SPEF are written from that database.
The top has a GDS from a detailed route that ended with 9,610 violations (run top-route-5), so these are not yet available to integration:

* a clean routed database or GDS of the top, whose route fails at the foot of the middle logic channel
* LEF and Liberty views of the top
* an IR drop analysis of the strip from a clean route
* timing of the top on a clean route (hold is repaired after the tree, with delay cells on the partitions' north inputs, whose hold at the pins in the partition's fast view is 40 to 87 ps after ``ch_clk``)

The outline can still change, because any change of the partition or of the top's cell area moves it, and the top needs more routing room where the middle banks' merge words meet the south band.
The clock tree figures of the top are estimates from placement (``doc/skew_schedule.rst``).

The feed points in the top's sign-off configuration are generated from the floorplan's die by ``make feed-points`` (``scripts/feed_points.py``), and must be generated again whenever the outline changes.
