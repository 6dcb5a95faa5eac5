Kepel-TRU integration notes
===========================

The trigger-and-rebuild unit (``tru_top``) is a hard strip that watches the memory ports of one attached FPGA, and the debug chip places it once for each FPGA.
It takes one memory-port transaction per ``ch_clk`` cycle on each of four channels from the link receivers to its north, keeps a shadow copy of a 16 KB window of the prototype's memory, and sends trace beats and trigger pulses to the trace and trigger fabric to its south.
Inside the strip, four copies of the channel partition (``tru_channel``) capture, compare and compress the channel traffic, and the top between them holds the twelve SRAMs, the trigger sequencer, the trace rings and the register port.
These notes tell you what the strip needs from the chip when you place it.
The behaviour at the ports and registers is specified in *Kepel-TRU interface*.

Delivered views
---------------

``make handoff`` writes the views of each level into ``build/handoff/tru_channel/`` and ``build/handoff/tru_top/``.
It then checks that every file in the table below is there and not empty, and writes ``manifest.tsv`` beside them with the name, size in bytes and SHA-256 sum of each file, so that you can check what you received.
A level that fails the check gets no manifest.
The sizes below are from the manifests of the hand-off made from the partition's rebuilt database of record (channel-eco-6) and from the top's routed ECO top-eco-3, and every file of the top will change with the top's final run.

.. list-table::
   :header-rows: 1

   * - view
     - file of level *L*
     - ``tru_channel`` (bytes)
     - ``tru_top`` (bytes)
   * - layout
     - *L*\ ``.gds``
     - 39,822,314
     - 134,124,890
   * - placed and routed design
     - *L*\ ``.def``
     - 32,650,023
     - 79,504,031
   * - gate-level netlist
     - *L*\ ``.v``
     - 3,502,833
     - 5,867,551
   * - abstract
     - *L*\ ``.lef``
     - 73,877
     - 134,954
   * - timing view at SS, TT and FF
     - *L*\ ``_slow.lib``, *L*\ ``_typical.lib``, *L*\ ``_fast.lib``
     - 419,172, 418,859, 417,717
     - 562,101, 560,858, 559,720
   * - parasitics at SS, TT and FF
     - *L*\ ``_slow.spef``, *L*\ ``_typical.spef``, *L*\ ``_fast.spef``
     - 50,043,008 each
     - 110,929,915 each
   * - constraints of the functional and scan modes
     - *L*\ ``_func.sdc``, *L*\ ``_scan.sdc``
     - 4,098, 3,169
     - 5,728, 5,778
   * - scan chain list
     - *L*\ ``_scan_chains.txt``
     - 357,781
     - 516,676

The layout, DEF and netlist are the flow's final ones.
The top's GDS contains the partition's layout, but its two SRAM cells (``fakeram_256x64`` and ``fakeram_256x128``) are empty, because the kit's SRAMs are abstract views with no layout, so the chip must supply the memories' layout.
The top's netlist instantiates ``tru_channel`` four times as a module of its own, so you read both netlists to simulate or time the strip flat, or the top's netlist with the partition's Liberty to time the top alone.

The flow extracts the final layout once, with the kit's OpenRCX rules, and that SPEF is delivered for the slow corner.
The typical and fast SPEF are extracted again from the same database, each in an OpenROAD session of its own, with the same rules and the via resistances of the kit's ``setRC.tcl``.
The ASAP7 rules define a single process corner, so all three files carry the same RC, and they differ from the flow's own SPEF only in their date line (compared with ``diff`` at both levels).
The corners therefore differ only in their cell libraries.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells (LVT and SLVT)
     - SRAMs
     - partition inside the top
     - RC
   * - slow
     - ASAP7 SS, 0.63 V, 100 C
     - typical view
     - ``tru_channel_slow.lib``
     - the kit's single rule set (the flow's ``6_final.spef``)
   * - typical
     - ASAP7 TT, 0.70 V, 25 C
     - typical view
     - ``tru_channel_typical.lib``
     - the kit's single rule set, extracted again
   * - fast
     - ASAP7 FF, 0.77 V, 0 C
     - typical view
     - ``tru_channel_fast.lib``
     - the kit's single rule set, extracted again

Each timing view is written in an OpenROAD session that holds its corner alone, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses.
The session reads the routed database, the corner's SPEF and the functional constraints without their ``set_driving_cell`` line, since ``write_timing_model`` would otherwise count the clock ports' driver into every arc.
Clocks are propagated through the built tree and the source latency is zero, so each arc includes the strip's own insertion delay and you add only the chip's latency up to the clock pin.
The views model the functional mode only.
To time the scan mode, you read the netlist and SPEF with *L*\ ``_scan.sdc``.

The abstract is written in the slow session.
The top's abstract obstructs every layer from M1 to M9 over its outline, so the chip routes nothing across the strip, and it has the 809 signal pins and the VDD and VSS pins on the M9 straps.
The partition's abstract obstructs M1 to M5, which leaves M6 and M7 free for the top's buses across it, and it has 472 signal pins and its supply pins on M5.

The constraints are the committed ones that sign-off reads.
They take their port budgets from the mean clock arrival of the built tree through ``at_mean_arrival``, which they source from the sign-off command's ``sdc.tcl``, so your timer needs that procedure to read them.

The abstracts and the timing views of both levels are also kept in the repository under ``views/tru_channel/`` and ``views/tru_top/``, each file with a first-line note that it is generated.
``make views`` refreshes them from ``build/handoff``, and the ``rebuilt`` check of sign-off compares them with the ones there, so run ``make handoff`` on the database that a sign-off run judges before that run.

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
From south to north they are the scan pairs (``scan_in[0]``, ``scan_out[0]`` and so on up to bit 73), ``test_mode``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack`` and ``reg_rdata``.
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

The M9 straps are vertical and the M8 straps horizontal, each 1.856 um wide, with a strap of each rail every 40/7 um and each VSS strap half a pitch beside a VDD strap, so each bump of either rail lands on an M9 strap of its own net and each bump row has an M8 strap of its rail.
The grid drops from M9 through M8 to M5 straps, which tie to the standard-cell rails, to the SRAMs' M4 rails (a pair of M5 straps every 1.08 um over each SRAM) and to each partition's M5 straps.
Each stack from M5 to M8 takes at most eight rows of cuts, so that its M6 pad stays inside the deck's 0.64 um width.
The partitions are fed through the top's grid, so you need no supply connection to them.

At full load the SRAMs take 88 mW (6 mW for each of the eight ``fakeram_256x64`` and 10 mW for each of the four ``fakeram_256x128``), all of it in the center region.
The static IR drop limit is 2% in the top and 1% in each partition, which adds up to 3% for the strip, or 21 mV at the typical corner (0.70 V).
On the clean route of top-route-6, with the earlier grid (1.6 um M9 straps and sparse 0.48 um M8 straps), sign-off reads a static drop of 4.59% on VDD and 4.72% on VSS at the top, at the bank SRAMs, against the top's 2%, with the bump array above as the only sources (review row 27).
Most of that drop was the current spreading sideways on M8 from the bump columns.
On the present grid sign-off reads 1.30% on VDD and 1.83% on VSS on top-eco-3 (top-signoff-15), as on top-route-14 at 134.1 mW (top-signoff-14), and the project's own analysis of the placed database (``make top-ir-trial``) read 1.16% and 1.68%.
The partition reads 0.18% on VDD and 0.16% on VSS in its own sign-off (channel-signoff-4), so the strip stays inside 3% on either figure.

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
Inside the strip, the tree builder's ``core_clk`` tree runs from its west pin to the center region's registers, and each partition's ``core_clk`` pin hangs on that tree through a chain of repeaters and buffers of its own, timed so that the partition's registers stand at the mean of the top's (``doc/skew_schedule.rst``); the planned trunk over the partitions is not built as a trunk of its own.

The insertion delay targets are 600 ps on ``core_clk`` and 350 ps on ``ch_clk`` at any sink, and the ``core_clk`` skew target is 100 ps across the strip.
On top-eco-3 ``core_clk`` reaches its latest sink at 563.7 ps at SS, at a receive stage's register of channel 1, and spreads 148.2 ps across the strip, from partition 1's ``csr_rdata`` registers at 415.5 ps to that register, and each ``chI_clk`` reaches its latest sink at 263.9 ps (``make clock-report``); the ``core_clk`` skew misses its target.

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
In test mode each partition takes its resets straight from their pins, so ``chI_rst_n`` also reaches the partition's ``core_clk`` logic and ``core_rst_n`` its ``ch_clk`` logic.
Those reset paths between ``core_clk`` and a channel clock are bounded to one 10 ns shift period and have no hold check, because the tester holds every reset through shift.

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

Reset and test-mode sequence
----------------------------

To start the strip in functional use, hold ``test_mode`` and ``scan_en`` at 0 and start every clock (``core_clk``, ``cfg_clk`` and ``ch0_clk`` to ``ch3_clk``), because a reset clears only the logic whose clock runs while it is low.
Then hold every reset low for at least its minimum time from *Kepel-TRU interface*, section Resets, and release the resets in any order.
The two levels release ``core_rst_n`` in their own synchronizers, so the two sides of an interface between them can leave reset up to one core cycle apart.
Every valid/ready interface keeps valid and ready low on the side that is still in reset, so no transfer is lost at the release.
After a core reset ``SHADOW_STALE`` is 1 until a seed completes, and while the core is in reset every register access but one to ``PORT_STAT`` completes with zero read data and sets ``PORT_STAT.CORE_DOWN_ERR``, from the second or third ``cfg_clk`` edge after ``core_rst_n`` falls (*Kepel-TRU interface*, Resets).
You can later assert any reset alone, with the outcome that the specification gives for it.

Treat ``test_mode`` and ``scan_en`` as static.
The functional constraints hold them at 0 and the scan constraints at 1, so no path that starts at a change of either is timed, and you must change them only while every reset is asserted.

To shift the chains:

#. Assert every reset, and set ``test_mode`` and ``scan_en`` to 1.
   ``test_mode`` takes every synchronized reset straight from its pin, and ``scan_en`` selects the scan input of every flop and enables every clock gate.
#. Drive every clock pin with the 10 ns shift clock, ``ch0_clk`` to ``ch3_clk`` included, because each partition's ``ch_clk`` chains run on its own channel clock.
#. Release the resets, then shift.
   The scan constraints allow the tester up to 4 ns after the edge of a chain's clock to drive its inputs, and keep 4 ns of each period for it to take ``scan_out``.

This is the sequence that the shift simulation runs (``tests/scan``), with the resets low for four shift cycles.
Only shift is constrained.
A capture cycle (``scan_en`` at 0 with ``test_mode`` at 1) has no timing sign-off, and no test patterns have been generated for the strip.
The only simulation with ``test_mode`` at 1 and ``scan_en`` at 0 is the testbench's ``test=core_reset_test_mode``, which checks that a core reset reaches every partition's ``ch_clk`` logic straight from its pin.

To return to functional use, assert every reset, set ``scan_en`` and ``test_mode`` to 0, start the functional clocks and release the resets as above.
The resets must be asserted when ``test_mode`` falls, because the flops still hold shifted values and each synchronized reset is then taken from its synchronizer again.

Scan
----

The strip has 74 scan inputs and 74 scan outputs, and ``scan_in[n]`` and ``scan_out[n]`` are the two ends of chain *n*.
The count is ``TOP_SCAN_PORTS`` in ``tru_pkg``, which is the top's 18 chains (``TOP_SCAN_CORE_CHAINS`` = 17 and ``TOP_SCAN_CFG_CHAINS`` = 1) followed by 14 chains for each partition (``CH_SCAN_CH_CHAINS`` = 13 and ``CH_SCAN_CORE_CHAINS`` = 1).
Each level's flow reads its chain counts from the package (``SCAN_CHAINS`` in ``flow/tru_top/config.mk`` and ``flow/tru_channel/config.mk``) and stitches the chains after global placement, one clock domain at a time, ordered by clock net and then by location (``SCAN_ORDER = clock``).
No chain crosses a clock domain, so the strip has no lockup latch.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - logic
     - flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 16
     - ``core_clk``
     - top
     - 486 on chain 0, 487 on the others
     - true on 486, inverted on 487
   * - 17
     - ``cfg_clk``
     - top
     - 89
     - inverted
   * - 18 + 14 *I* + *k*, *k* = 0 to 12
     - ``chI_clk``
     - partition *I*
     - 490 for *k* = 3, 6, 9 and 12, 489 for the others
     - true on 490, inverted on 489
   * - 18 + 14 *I* + 13
     - ``core_clk``
     - partition *I*
     - 386
     - true

Every stage inverts, because the ASAP7 scan flop has only a QN output, so a chain of odd length delivers its ``scan_in`` bit inverted.
The top's chains hold 8,367 flops and each partition's 6,747, so the strip has 35,355 scan flops, and the longest chain (490 flops) loads in 4.9 us at the 100 MHz shift clock.
On the west edge the pins run in pairs from the south (``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on up to bit 73).
Each level's chain list, flop by flop with its clock and inversion, is delivered as *L*\ ``_scan_chains.txt``.

The lengths are from the ``scan_stitch`` lines of each level's placement log (``3_3_place_gp.log``).
The partition's are from its database of record, which channel-eco-5 keeps.
The top's are from the placement of top-route-14, and they will change with the top's final run, because the top's chains are stitched again at each placement.
The inversion is from the parity column of the chain lists.
``make top-scan-shift`` flushed all 74 chains through the final netlists of top-eco-3 and of the partition (``scan_shift: PASS, all 74 chains flushed``).

Registers
---------

The register map is part of the specification and is given in *Kepel-TRU interface*, sections Register port, Top registers and Channel registers, with the handshake on ``cfg_clk`` and the outcome of every access.
Each strip decodes the whole 16-bit ``reg_addr`` space of its own register port and has no strip select, so the chip's register fabric selects the strip.
The ``ID`` register reads the same value on both strips of the chip.

Two strips on one chip
----------------------

The chip places the same strip twice, one for each FPGA.
Both instances use the same GDS, LEF and Liberty views under two instance names, so their module, macro and cell names are the same.
The strip's pins are placed for its north edge to face the link receivers and its south edge the trace and trigger fabric.

.. list-table::
   :header-rows: 1

   * - resource
     - shared between the strips
     - note
   * - ``core_clk`` source
     - can be shared
     - Each strip's tree starts at its own pin and no path runs between the strips inside them. Chip logic that takes outputs of both strips in one domain must be timed with each strip's Liberty.
   * - ``cfg_clk``
     - can be shared
     -
   * - ``reg_req``, ``reg_ack``, ``reg_rdata``
     - must not be shared
     - The chip's fabric raises ``reg_req`` of one strip at a time and selects that strip's ``reg_ack`` and ``reg_rdata``, which are outputs and must never be joined.
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - can be shared
     - A strip takes them only while its own ``reg_req`` is 1.
   * - ``core_rst_n``, ``cfg_rst_n``
     - can be shared
     - A shared reset resets both strips, so give each strip its own reset if one must be recovered while the other runs.
   * - ``ch0_clk`` to ``ch3_clk``, ``chI_rst_n`` and channel inputs
     - must not be shared
     - Each strip takes them from its own FPGA's link receivers.
   * - trace port and ``trig_out``
     - must not be shared
     - Each strip has its own trace port, and the cross-chip trigger network takes each strip's ``trig_out`` on its own inputs.
   * - ``test_mode``, ``scan_en``
     - can be shared
     - They are static test controls.
   * - ``scan_in``, ``scan_out``
     - must not be shared
     - Each strip's 74 chains need their own tester channels. A chain of one strip joined to a chain of the other would cross from one clock tree to the other, and no such join has been timed.
   * - supply
     - one chip grid
     - Each strip needs the bump array of the power feed section over its own outline, and the SRAMs of two strips take 176 mW at full load.

Status
------

The strip is not signed off.
Its RTL was frozen at commit ``03098a9`` and changed twice since for reasons from sign-off reports (design review rows 28 and 38).
The partition is signed off, and its views are written from the database of its scan-port ECO, which the rebuild channel-route-4 and channel-eco-6 repeats.
The top's views are written from top-eco-3, the routed ECO of top-route-14, which is routed clean.
Its setup (-3.4 ps at SS on one endpoint), slew (28 pins at SS) and clock slew (90.4 ps at TT on 45 pins) still miss their targets in top-signoff-15, with the figures listed in ``signoff/pending``, so the top's timing views describe a design that is not yet timing-clean.
Every view of the top will be written again from the top's final run with ``make handoff`` and ``make views``.

The outline can still change, because any change of the partition or of the top's cell area moves it.
The clock tree figures of the top are estimates from placement (``doc/skew_schedule.rst``).

The feed points in the top's sign-off configuration are generated from the floorplan's die by ``make feed-points`` (``scripts/feed_points.py``), and must be generated again whenever the outline changes.
