Kepel-TRU implementation plan
=============================

The trigger-and-rebuild unit (TRU) watches the memory ports of one attached FPGA.
Four channel partitions each take one sampled memory-port transaction per ``ch_clk`` cycle, run comparators on it, compress it into trace beats and pass events and beats to ``core_clk`` through asynchronous FIFOs.
The top keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on each merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring of its own, which is frozen around the trigger and drained over the trace port.
The kit is ASAP7 and the flow is OpenROAD-flow-scripts with the project's Tcl hooks.

The sizes and margins in this plan are derived from the kit's LEF and Liberty.
Figures marked as estimates are replaced by measured ones after the first synthesis and placement.
What you see at the ports and registers is specified in *Kepel-TRU interface*, and is not repeated here.

Levels and modules
------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells
     - contents
   * - partition
     - ``tru_channel``
     - ``u_channel0`` to ``u_channel3``
     - 24,000 at ``COMPARATORS`` = 8 (estimate)
     - capture, comparators, dictionary and compressor, packer, event and beat FIFOs, register bridge
   * - top
     - ``tru_top``
     - one
     - 34,950 (measured, below)
     - register port, register file and the east copy of its watch settings, shadow memory, sequencer, four trace rings, drain

The partition is hardened once and placed four times, with no parameter override, so each width that depends on ``COMPARATORS`` comes from the package ``tru_pkg``.
``COMPARATORS`` may be set from 4 to 12 after the first synthesis, so that one partition comes nearest 24,000 cells.
The sign-off levels are ``tru_channel`` and ``tru_top``.

The top contains these modules.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tru_shadow``
     - four receive stages, window check, per-bank arbitration with the read rule and the bounded wait, eight bank pipelines with forwarding (each with a ``tru_sram_256x64``), four watches per bank, seed tracker, image-read slot, delay line for the channel hits, conditions of the throughput counters
   * - ``tru_regport``
     - ``cfg_clk`` side of the register port and its crossing to ``core_clk``, ``PORT_STAT``
   * - ``tru_regfile``
     - decode, top registers, staging and ``COMMIT``, ``STATUS``, ``SHADOW_STALE``, ``PERF_CYC`` and ``PERF_WR``, channel accesses over ``csr_*``, image reads
   * - ``tru_watch_copy``
     - staged and active watch settings of the east banks (4 to 7), written with the register file's watch writes and ``COMMIT``
   * - ``tru_sequencer``
     - four levels and ``trig_out``
   * - ``tru_ring`` (4)
     - one trace ring with its ``tru_sram_256x128``, restart positions, beat count and trigger position
   * - ``tru_drain``
     - header beats and the trace port

SRAMs, clock gates and synchronizers are used only behind the wrappers ``tru_sram_256x64``, ``tru_sram_256x128``, ``tru_clock_gate`` (ICGx1, test enable on ``scan_en``), ``tru_sync`` and ``tru_reset_sync``.

Size of the top
^^^^^^^^^^^^^^^

The top has no sizing parameter.
Its function is the one that the requirements ask for (four receive stages, eight banks with four watches each, the register file, the sequencer, four rings and the drain), and it is neither cut nor padded to reach a size.
Its planned size is therefore its measured one, 34,950 standard cells after synthesis, of which 8,377 are flops and 188 are clock gates (``make top-synth`` of top-place-24).
The requirements' 18,000 cells was a first estimate.
The locked setting ``cells`` of ``tru_top`` (36,000) is the ceiling of sign-off's size check, not the plan.

The flat netlist keeps module names on its flops only, so ``make top-cells`` synthesizes the same RTL again with its hierarchy kept, with the flow's file list, black boxes and settings, mapped to the same LVT cells, and counts the cells of each instance.
It finds the same 8,377 flops but 209 clock gates and 43,779 cells, 25% more than the flat netlist, which gives the east copy's registers the register file's clock gates.
Flat synthesis shares and folds logic across instance boundaries (for example the inverted merged word, which the four watches of a bank share, and the constant bank bits of each watch's index compare) and maps the whole top in one pass, so read the cells below as shares.

.. list-table::
   :header-rows: 1

   * - part
     - instances
     - cells, hierarchy kept
     - share
     - flops
     - clock gates
   * - watches
     - ``u_shadow.g_bank[0..7].u_bank.g_watch[0..3].u_watch``
     - 10,368
     - 23.7%
     - 0
     - 0
   * - banks without their watches (arbiter, pipeline registers, forwarding and byte merge)
     - ``u_shadow.g_bank[0..7].u_bank``
     - 6,863
     - 15.7%
     - 936
     - 72
   * - register file
     - ``u_regfile``
     - 6,388
     - 14.6%
     - 1,949
     - 42
   * - east copy of the watch settings
     - ``u_watch_east``
     - 2,586
     - 5.9%
     - 1,208
     - 21
   * - receive stages
     - ``u_shadow.g_channel[0..3].u_receive``
     - 5,284
     - 12.1%
     - 2,168
     - 16
   * - trace rings
     - ``u_ring0`` to ``u_ring3``
     - 3,915
     - 8.9%
     - 988
     - 44
   * - drain
     - ``u_drain``
     - 3,589
     - 8.2%
     - 547
     - 5
   * - rest of the shadow memory (watch settings, image read, throughput conditions, seed tracker, hit delay line)
     - ``u_shadow``, ``u_shadow.u_seed``, ``u_shadow.u_hit_delay``
     - 3,396
     - 7.8%
     - 312
     - 3
   * - sequencer
     - ``u_sequencer``
     - 647
     - 1.5%
     - 65
     - 1
   * - register port
     - ``u_regport``
     - 551
     - 1.3%
     - 182
     - 4
   * - post-trigger timer, reset synchronizers and the top's own cells
     - ``u_post_timer``, ``u_core_reset``, ``u_cfg_reset``
     - 188
     - 0.4%
     - 22
     - 1
   * - total
     -
     - 43,779
     -
     - 8,377
     - 209

A quarter of the logic is the 32 watches, each a 64-bit masked compare and an index range compare on its bank's merged word.
The flops sit mostly in the receive stages, which hold up to four events of each channel, and in the register file and the east copy, which hold the active and staged settings.
The east copy exists for the route: the four watches' active settings and care bits (about 1,100 nets) used to run from the register file at the center's midline to all eight banks, and a column at the midline under banks 2 and 3 overflowed in every global route of the one-row floorplan (top-route-9: 948). With the copy only its write strobes, write data and ``COMMIT`` cross, and a trial global route of the placed top ended without overflow (``runs/tru_top_place_9.rst``).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port and edge
     - period
     - setup uncertainty
     - drives
   * - ``core_clk``
     - ``core_clk``, west
     - 1.000 ns
     - 30 ps
     - the top, and the FIFO read side and bridge of each partition
   * - ``ch_clk``
     - ``ch0_clk`` to ``ch3_clk``, north, above each partition
     - 1.250 ns
     - 35 ps
     - capture, comparators, compression and FIFO write side of one partition
   * - ``cfg_clk``
     - ``cfg_clk``, west
     - 10.0 ns
     - 300 ps
     - the register port handshake

All clocks are asynchronous to each other, and the hold uncertainty is 10 ps on each.
Two modes are signed off.
In ``func`` the clocks run as above with ``test_mode`` and ``scan_en`` at 0.
In ``scan`` both are held at 1 and all clock pins run at 10 ns for shift.
Each clock keeps its name in both modes.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized in
     - releases
   * - ``core_rst_n``
     - ``tru_top`` and each ``tru_channel``, a ``tru_reset_sync`` in each
     - the ``core_clk`` logic of that level
   * - ``chI_rst_n``
     - the partition only (the top passes it through to ``ch_rst_n``)
     - the ``ch_clk`` logic of that partition
   * - ``cfg_rst_n``
     - ``tru_top``
     - the ``cfg_clk`` side of the register port

Logic flops use a synchronous reset from the synchronized reset, because no ASAP7 scan flop has an asynchronous reset.
Only the two stages of each reset synchronizer are asynchronous, and they stay off the scan chains.
In ``test_mode`` each synchronized reset is taken straight from its pin.
The levels release ``core_rst_n`` in separate synchronizers and can leave reset up to one core cycle apart, so each valid/ready interface between the levels keeps valid and ready low on whichever side is in reset.
The minimum length of each reset and the outcome of each reset alone are given in *Kepel-TRU interface*, section Resets.

Channel partition pipeline
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - register
     - work
   * - capture
     - ``ch_clk``
     - input register at the north pins
     - ``valid``, ``cmd``, ``addr``, ``data``, ``be``
   * - compare
     - ``ch_clk``
     - hit register
     - *C* comparators, each an address range, a masked data match and a command mask
   * - event write
     - ``ch_clk``
     - event FIFO entry (16 entries, flip-flops)
     - every valid transaction with its hit vector
   * - compress
     - ``ch_clk``
     - record register
     - trace filter, 16-entry dictionary, zero-byte suppression, record of 5 to 15 bytes
   * - pack
     - ``ch_clk``
     - beat register
     - records into 128-bit beats, a restart every 32 beats, padding after 4 idle cycles
   * - beat write
     - ``ch_clk``
     - beat FIFO entry (8 entries, flip-flops)
     - one beat per ``ch_clk`` cycle at most
   * - cross
     - ``ch_clk`` to ``core_clk``
     - Gray pointers through ``tru_sync``
     - the core side reads the storage once the write pointer has passed its synchronizer
   * - core port
     - ``core_clk``
     - output registers at the core-side pins
     - ``evt_*``, ``beat_*``, ``csr_ack``, ``csr_rdata``, ``csr_err`` and the status outputs

Each data port of the partition is flopped right at its pin, inputs as well as outputs.
The register bridge carries a request toggle with held address and data from the core side, and an acknowledge toggle with read data back.

Top pipeline
------------

Edge E0 is the rising edge of ``core_clk`` at which an event leaves its channel FIFO (``evt_valid`` and ``evt_ready`` both high).
``evt_ready`` comes straight from a flop, so a skid entry in front of each channel's receive register takes the event that arrives while the receive register cannot move on.
Behind the receive register the channel's head has two slots, each loaded through its own clock gate, and the older slot presents the bank request.
The receive register moves on whenever a slot was free at the start of the cycle, so the grant of the cycle reaches only the slot flags and no clock gate's enable.
A channel whose head waits for its bank therefore holds four events in the top (the two slots, the receive register and the skid entry) before ``evt_ready`` stays low.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle before it
     - place
   * - E0
     - receive register
     - pop of the partition's output register
     - center, outer logic channels
   * - E1
     - one of the two head slots
     - window check, command decode, bank and row
     - center
   * - E2
     - bank request register
     - round-robin arbitration per bank over the four channels and the image slot
     - beside the bank
   * - E3
     - SRAM address (access)
     - the SRAM reads for a partial write or a compare
     - bank column
   * - E4
     - merge register
     - forward select and byte merge, at most six gates
     - beside the bank
   * - E5
     - watch hit register, ``watch_hit``, ``chan_hit``
     - four watches on the merged word, OR over the banks, and the SRAM write from the merge register
     - beside the banks
   * - E6
     - sequencer input register
     - gather of watch and channel hits
     - south band
   * - E7
     - sequencer state and ``trig_out`` register
     - level condition and count
     - south band

``trig_out`` therefore changes seven edges after E0, one edge inside the required eight.
The watch cycle is expected to be the longest in this chain, with a 64-bit masked compare and an OR over eight banks across the center region (about 0.5 ns at SS, estimated).
The route cycle carries the crossbar across the center (about 0.45 ns at SS, estimated).
Neither stage can take a register without spending the one spare edge.

Bank schedule and throughput
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every write, full, partial or seed, writes its SRAM from the merge register two cycles after its access cycle, so a bank's writes land in grant order.
A full write or seed reads nothing.
A partial write or a compare reads in its access cycle, and the bank grants no request that reads in a cycle in which an earlier grant writes.
Two partial writes granted at cycles *t* and *t* + 1 therefore read at *t* and *t* + 1 and write back at *t* + 2 and *t* + 3, and the next read can come at *t* + 4.

.. list-table::
   :header-rows: 1

   * - traffic at one bank
     - rate
   * - full writes or seeds
     - one per core cycle
   * - partial writes
     - one per two core cycles on average
   * - four channels to four distinct banks, full writes
     - four per core cycle, sustained

The only data that a request can need from an earlier grant is in the merge register, because an earlier write to the same word is either one cycle ahead (in the merge register) or already written.
Forwarding therefore has one source.

Four channels at 800 MHz offer at most 4 x 0.8 = 3.2 writes per core cycle.
The figure ``shadow_writes_per_kcycle`` (goal at least 4,000) is the top's capacity over a backlog.
The testbench's workload run stops the channel traffic with each event FIFO full of full writes whose heads fall in distinct banks, releases ``EVENT_HOLD``, and divides ``PERF_WR`` by ``PERF_CYC``.
With four pops per counted cycle the figure is 4,000.

Floorplan
---------

The die is a strip about 478 by 92 um (first cut).
From west to east it holds partition 0, a channel, partition 1, the center region, partition 2, a channel and partition 3.
Partitions 2 and 3 are mirrored about the y axis (``MY``), so the core-side edge of each partition faces the center and each channel input stays above its partition.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - orientation
   * - west edge strip
     - 0 to 2
     - 0 to 92
     -
   * - partition 0
     - 2 to 70
     - 3 to 89
     - ``R0``
   * - channel
     - 70 to 76
     - 3 to 89
     -
   * - partition 1
     - 76 to 144
     - 3 to 89
     - ``R0``
   * - center region
     - 144 to 334
     - 0 to 92
     -
   * - partition 2
     - 334 to 402
     - 3 to 89
     - ``MY``
   * - channel
     - 402 to 408
     - 3 to 89
     -
   * - partition 3
     - 408 to 476
     - 3 to 89
     - ``MY``
   * - east edge strip
     - 476 to 478
     - 0 to 92
     -

The edge strips are 3 um deep north and south of the partitions and 2 um wide at each end.
They and the two channels hold only repeaters and clock buffers, and their area and use are reported apart from the center region's.
The north strip holds the buffers between the top's channel pins and the partition pins below them.
The south strip carries the scan and test nets to the partitions' south edges.

In the built floorplan the rings and the band under them set the core's depth (108.00 um), so the strips north and south of the partitions are about 11 um deep.

The center region holds the SRAMs in one row of twelve columns along its north edge, each 16.72 um wide: the rings are ``fakeram_256x128`` (16.72 x 84 um) and the banks ``fakeram_256x64`` (16.72 x 42 um).
All signal pins of these macros lie on one side edge on M4, so neighbouring columns stand back to back and face their pins outward, and each logic channel serves the pins of the columns on both of its sides.
The band below the row is 24 um deep under the rings and 66 um under the banks.
Over an SRAM only M6 runs across, so the nets across the center, about 2,600 in its middle, take the band, where every layer is free.
Stacked in pairs, as first planned, the banks left M2 and M4 only 42 um of the core's depth at each bank column, and the route did not converge there (``runs/tru_top_place_7.rst``).

.. list-table::
   :header-rows: 1

   * - from the center's west edge
     - width (um)
     - pins face
     - serves
   * - logic channel L0
     - 8.41
     -
     - ring 0, receive stages of channels 0 and 1
   * - ring 0, ring 1
     - 2 x 16.72
     - west, east
     -
   * - logic channel L1
     - 5.05
     -
     - ring 1, bank 0
   * - bank 0, bank 1
     - 2 x 16.72
     - west, east
     -
   * - logic channels L2, L3, L4
     - 5.05 each
     -
     - banks 1 and 2, 3 and 4, 5 and 6
   * - banks 2 to 7, in pairs
     - 6 x 16.72
     - west, east
     -
   * - logic channel L5
     - 5.05
     -
     - bank 7, ring 2
   * - ring 2, ring 3
     - 2 x 16.72
     - west, east
     -
   * - logic channel L6
     - 8.41
     -
     - ring 3, receive stages of channels 2 and 3

The end channels also take the receive stages and the partitions' core-side buses, so they are wider.
Each bank's request register, merge register and watches sit at its pins, in the channel and in the band below it, and the register file, sequencer and drain sit in the band beside the trace and trigger pins.
The outlines are a first cut, and are reset from the measured cell area so that the partitions start at 58% and the top at 52%.
At the top the SRAM row with its channels needs a wider center than 52% gives, so the top starts at 31.2% (``make top-check-floorplan``, review row 25).

Area and utilization
^^^^^^^^^^^^^^^^^^^^

A partition's utilization is its standard-cell area over its core area.
The top's utilization is its standard-cell area over the placeable area of the center region, which is the center's core area less the SRAM footprints and their pin keep-outs (1 um beside the pin face of each column).

The average cell area is estimated from the kit's LEF (row height 0.27 um, site 0.054 um) under two assumptions:

* Flops are about 6,000 per level, which is what the scan chain counts of ``tru_pkg`` provide for (13 chains of at most about 500 flops per level).
  After the scan swap each is an SDFHx1 of 1.350 x 0.270 um, 0.3645 um2.
* Other cells average 5 sites, 0.0729 um2.
  A synthesized netlist is mostly inverters (3 sites), two-input gates (4 sites), AOI21, OAI21 and BUFx2 (5 sites), with fewer AOI22, AND2 and OR2 (6 sites) and AO22, XOR2 and half adders (9 sites).

.. list-table::
   :header-rows: 1

   * - quantity
     - partition
     - top
   * - cells (estimate)
     - 24,000
     - 18,000
   * - flops x 0.3645 um2
     - 6,000 x 0.3645 = 2,187 um2
     - 6,000 x 0.3645 = 2,187 um2
   * - other cells x 0.0729 um2
     - 18,000 x 0.0729 = 1,312 um2
     - 12,000 x 0.0729 = 875 um2
   * - standard-cell area (estimate)
     - 3,499 um2 (0.146 um2 a cell)
     - 3,062 um2 (0.170 um2 a cell)
   * - cells (measured after synthesis)
     - 24,027 at ``COMPARATORS`` = 9 (22,765 at 8)
     - 29,347
   * - standard-cell area (measured after the scan swap, at the floorplan)
     - 4,071 um2
     - 4,451 um2
   * - target utilization
     - 58%
     - 52%
   * - area needed (estimate)
     - 3,499 / 0.58 = 6,033 um2 of core
     - 3,062 / 0.52 = 5,888 um2 placeable
   * - first-cut outline
     - 68 x 86 = 5,848 um2, 59.8%
     - center 190 x 92, placeable 5,572 um2, 54.9%
   * - outline for the target (estimate)
     - 70.2 x 86 um
     - center 193.4 x 92 um

The center's placeable area at the first cut is worked out as follows.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - center core, 190 x 92
     - 17,480
   * - eight ``fakeram_256x64``, 8 x 16.72 x 42
     - -5,618
   * - four ``fakeram_256x128``, 4 x 16.72 x 84
     - -5,618
   * - pin keep-outs, 8 columns x 84 x 1
     - -672
   * - placeable
     - 5,572

The measured outlines replace these estimates.
The partition holds about 6,500 flops where 6,000 were allowed for, so at 9 comparators and 58% its die is 86.04 x 85.86 um (core 83.88 x 83.70 um).
The top's center region is 222.4 um wide for 52% of its placeable area, and the strip is then about 584 x 93 um, or 6.3 to 1.
The strip is longer than the plan's five to one because the measured partitions are wider, and its depth stays set by the SRAM columns.
At its first synthesis the top's cell count was 63% over the requirements' estimate of 18,000, with the flops as planned, so the excess was combinational.
These figures are from the runs recorded in ``runs/channel_synth_1.rst`` and ``runs/tru_top_synth_1.rst``.
The top's size on the final RTL, and where its logic lies, are given in section Size of the top.
In the built floorplan (top-place-20) the twelve SRAMs stand in one row, the center region is 242.68 um wide for the row and its logic channels, and the strip is 603.94 x 109.08 um, 5.5 to 1, with the top starting at 31.2% (``runs/tru_top_place_7.rst``).

With the estimated outlines the strip is 2 x 2 + 4 x 70.2 + 2 x 6 + 193.4 = 490 um long, against 478 um at the first cut.
Its aspect ratio is 490 / 92 = 5.3 (5.2 at the first cut), which keeps the strip about five times as long as it is deep.
The depth is held at 92 um, because the 84 um SRAM columns and the south band need it.

The channels between partitions are 6 um wide (at most 12 um).
Their width is set by routing access rather than by cells.
Partition 0's core-side bus (about 330 nets) takes one BUFx4 (0.102 um2) a net in the channel, 34 um2 in a channel of 6 x 86 = 516 um2, which is under 7% of it before the clock buffers that feed the partition's ``core_clk`` pin.

Pins and edges
^^^^^^^^^^^^^^

Pins on a vertical edge use M4 and pins on a horizontal edge use M5, both on a 0.048 um track pitch in the kit's technology LEF.
The counts come from the port lists of *Kepel-TRU interface* at ``COMPARATORS`` = 8 and from the scan port counts of ``tru_pkg`` (``CH_SCAN_PORTS`` = 14, ``TOP_SCAN_PORTS`` = 74; the package had 13 and 65 until the ch_clk chains were split into 13 to keep them near 500 flops, and 71 until the east copy of the watch settings took the top's core_clk chains from 14 to 17).

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - ports
     - pins
     - edge length
     - um a pin
     - tracks a pin
   * - partition
     - north
     - ``ch_clk``, ``ch_rst_n``, ``ch_valid``, ``ch_cmd``, ``ch_addr``, ``ch_data``, ``ch_be``
     - 111
     - 68 um
     - 0.61
     - 12.8 (M5)
   * - partition
     - core side
     - ``core_clk``, ``core_rst_n`` (2), event port (118), beat port (131), bridge (76), ``ch_down``, ``ch_unavailable``, ``evt_dropped`` (3)
     - 330
     - 86 um
     - 0.26
     - 5.4 (M4)
   * - partition
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - 30
     - 68 um
     - 2.27
     - 47 (M5)
   * - partition
     - outer side
     - none
     - 0
     -
     -
     -
   * - top
     - north
     - four channel groups of 111, each above its partition
     - 444
     - 4 x 68 um
     - 0.61
     - 12.8 (M5)
   * - top
     - south, center region
     - trace port (130), ``trig_out`` (4)
     - 134
     - 190 um
     - 1.42
     - 29.5 (M5)
   * - top
     - west
     - ``core_clk``, ``core_rst_n`` (2), register port (85), ``test_mode``, ``scan_en``, ``scan_in[70:0]``, ``scan_out[70:0]`` (144)
     - 231
     - 92 um
     - 0.40
     - 8.3 (M4)
   * - top
     - east
     - none
     - 0
     -
     -
     -

The partition has 469 pins and the top 797.
The tightest edge is the partition's core side, with one pin every 5.4 M4 tracks when the pins are spread over its full height.

Routing layers
^^^^^^^^^^^^^^

Partitions route on M1 to M5 and have their power pins on M5.
The top routes on M1 to M7, and M8 and M9 carry power only.
Partition 0's and partition 3's core-side buses cross partitions 1 and 2 on M6, with M7 for the vertical steps, and take repeaters only in the channels and the center region.
About 330 nets use a quarter of the 1,343 M6 tracks over the 86 um height of a partition.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers of each level.
Because the partition's data ports are flopped at their pins, the partition's side of each boundary needs only a clock-to-output or a setup time.
The delays below are estimates from the kit's LVT Liberty at SS (0.63 V, 100 C) before the 5% derate.
An SDFHx1 takes about 65 ps from clock to QN into 2.5 fF and needs about 30 ps of setup, and a BUFx4 takes about 55 ps into 15 fF and 38 ps into 2.5 fF.

.. list-table::
   :header-rows: 1

   * - boundary
     - clock
     - outside
     - inside, less uncertainty
     - inside need (estimate)
   * - channel inputs at the top pins
     - ``ch_clk`` 1.25 ns
     - 0.56 ns
     - 0.655 ns
     - 0.04 ns to the partition pin
   * - channel inputs at the partition pins
     - ``ch_clk`` 1.25 ns
     - 0.60 ns
     - 0.615 ns
     - 0.06 ns to the capture register
   * - partition core-side outputs
     - ``core_clk`` 1.0 ns
     - 0.60 ns (top)
     - 0.37 ns (partition)
     - 0.09 ns
   * - partition core-side inputs
     - ``core_clk`` 1.0 ns
     - 0.60 ns (top)
     - 0.37 ns (partition)
     - 0.06 ns
   * - trace port, both ways
     - ``core_clk`` 1.0 ns
     - 0.50 ns
     - 0.47 ns
     - 0.08 ns
   * - ``trig_out``
     - ``core_clk`` 1.0 ns
     - 0.55 ns
     - 0.42 ns
     - 0.08 ns
   * - register port, both ways
     - ``cfg_clk`` 10 ns
     - 4.0 ns
     - 5.7 ns
     - 0.3 ns
   * - scan and test ports, both modes
     - chain clock, 10 ns in ``scan``
     - 4.0 ns
     - at least 5.7 ns
     - 0.5 ns

The top's side of the core-side ports gets the larger share, 0.60 ns against the partition's 0.40 ns, because the longest route belongs to it.
Partition 0's bus leaves the partition's east pins, takes a repeater in the 6 um channel, runs about 68 um on M6 over partition 1 with no repeater, and takes a second repeater at the edge of the center region before the receive register.
That route costs about (55 + 5 + 38 + 30) x 1.05 = 134 ps, counting the two repeaters, the wire and the setup.
The top's share also carries the skew between the partition's ``core_clk`` tree and the top's, up to 100 ps, which brings the need to about 0.23 ns and leaves about 0.37 ns.
The partition's share needs the clock to output of its pin register and the pin wire, about 0.09 ns of 0.37 ns.
The partition's channel inputs get 0.60 ns, the top's 0.56 ns plus about 40 ps for the buffer and wire in the north strip.

Crossings
^^^^^^^^^

Each path between two asynchronous clocks is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, with no clock groups and no full false paths.

.. list-table::
   :header-rows: 1

   * - crossing
     - clocks
     - paths
     - bound
   * - event and beat FIFOs
     - ``ch_clk`` to ``core_clk``
     - Gray write pointers into ``tru_sync``, storage into the read side
     - 1.0 ns
   * - event and beat FIFOs
     - ``core_clk`` to ``ch_clk``
     - Gray read pointers into ``tru_sync``
     - 1.0 ns
   * - register bridge
     - ``core_clk`` to ``ch_clk`` and back
     - request and acknowledge toggles, held address, data and read data
     - 1.0 ns
   * - register port
     - ``cfg_clk`` to ``core_clk`` and back
     - request and acknowledge toggles and held fields
     - 1.0 ns
   * - reset pins
     - asynchronous
     - pin to the synchronizers that it reaches
     - one period of the clock that it releases (1.0 ns for both resets of the partition)

Each bound is the shorter period of the two clocks, which is ``core_clk``'s 1.0 ns in each pair.
A Gray pointer changes at most once per cycle of its clock, which is never shorter than the bound, so its bits reach the synchronizer within one change of each other.
Held data is stable for two destination cycles before its toggle or pointer is seen, so the bound keeps it ahead of its strobe with a cycle to spare.

Merge loop
^^^^^^^^^^

SRAM read data passes through at most six gates of forward select and byte merge into the merge register, which feeds the forward select of the next merge.
The loop can take no further register without breaking forwarding, so it must close in one 1.0 ns cycle at SS.

The gate delay is estimated from the kit's LVT Liberty at SS (0.63 V, 100 C).
The chain taken is AOI22xp5, INVx1, AOI22xp5, INVx1, NAND2xp5 and NAND2xp5, each net loaded with one gate input and 1 fF of wire (about 6 um at 0.17 fF/um), with 20 ps input slew.
The six gates take 124 ps, 130 ps with the 5% derate, about 22 ps a gate.
The SRAM's clock to ``rd_out`` is 218 ps in the ``fakeram_256x64`` Liberty, a flat table that is typical only, so it is derated by 10% to 240 ps.
The clock paths of an SRAM and its merge register have the tree in common down to the channel beside the bank, and about 150 ps on each side lies apart, so 5% OCV costs about 15 ps.

.. list-table::
   :header-rows: 1

   * - item (SS, ps)
     - balanced tree
     - SRAMs 60 ps early
   * - SRAM clock to ``rd_out``, 218 x 1.10
     - 240
     - 240
   * - six gates and their wire, x 1.05
     - 130
     - 130
   * - setup of the merge register (SDFHx1)
     - 35
     - 35
   * - setup uncertainty
     - 30
     - 30
   * - OCV on the separate clock paths
     - 15
     - 18
   * - early SRAM clock
     - 0
     - -60
   * - total
     - 450
     - 393
   * - margin in 1,000
     - 550
     - 607
   * - margin with 4 fF on every net (gates 339 ps)
     - 350
     - 407

By the kit's views the loop does not run out of margin on a balanced tree.
The requirements expect almost no margin there, and that is not reproduced with the kit's figures.
The margin rests on the derated typical view of the SRAM, which is the one figure in the loop that is not a slow-corner value.
The scheduled clock arrival is kept, because the requirements ask for it and because it removes the SRAM input hold buffers, as below.

The early SRAM clock moves the clock pins of all twelve SRAMs about 60 ps ahead of their domain's nominal arrival, within the 150 ps limit for an offset.
It buys:

* 60 ps on each SRAM read path (the merge loop, the image read, and each ring into the drain).
* The 50 ps hold check at all 1,144 SRAM inputs (address, enables and write data, eight times 74 and four times 138), met by clock.
  At FF a flop's clock to output is about 32 ps and each input on a balanced tree is about 28 ps short, 38 ps with clock OCV.
  With the early clock each has about 32 ps to spare, 22 ps with clock OCV.

Its cost at the fast corner is small as long as the offset is made by tapping the SRAM clock pins earlier in the tree and the flops stay at nominal.
The read paths from ``rd_out`` lose 60 ps of hold slack and keep about 120 ps, since the SRAM's output at FF is still 218 x 0.90 = 196 ps after its clock.
The paths into the SRAMs lose 60 ps of setup at SS and keep about 750 ps.
If a later schedule instead delays the merge registers, their fan-in from the bank request registers (one or two gates) and the scan chains through them lose hold slack one for one, at about one BUFx2 (about 12 ps at FF) per bit for each 12 ps.
That is how the offsets can push hold onto the crossbar, the FIFO pointers and the scan chains, and the first schedule avoids it.

Clock trees and skew schedule
-----------------------------

``core_clk`` enters at the west edge and runs on a trunk over the partitions to buffers in the channels and the center, where a tree serves the banks and registers.
Each partition's ``core_clk`` pin is fed from the nearest channel, and each ``ch_clk`` enters at the north edge above its partition.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks (estimate)
     - insertion budget
     - skew
   * - ``ch_clk``, top part
     - one partition pin, 3 um below the top pin
     - 30 ps
     -
   * - ``ch_clk``, in the partition
     - about 6,000 flops
     - 320 ps, 350 ps in total
     - 80 ps
   * - ``core_clk``, top part
     - about 6,000 flops, 12 SRAMs, 4 partition pins
     - 450 ps to a partition pin
     - 100 ps across the hierarchy
   * - ``core_clk``, in the partition
     - up to about 500 flops
     - 150 ps, 600 ps in total at any sink
     - 80 ps
   * - ``cfg_clk``
     - up to about 500 flops
     - no target
     - no target

The trunk from the west pin to partition 3's ``core_clk`` pin is about 406 um.
A BUFx12 driving about 60 um of M5 takes about 36 ps at SS, so the trunk needs about seven stages, roughly 290 ps, and with the partition's tree the farthest sinks come to about 440 ps.
The nearer sinks are delayed to match.
The top's tree is balanced against the clock latency in each partition's timing views, so the partition's registers and the top's arrive together.
Signoff also checks that the registers on port paths are clocked close to their mean arrival, so the port registers of a level hang on leaves of equal depth.

Skew is held at 80 ps for each domain inside a partition and at 100 ps for ``core_clk`` across the hierarchy, scheduled offsets aside.

.. list-table::
   :header-rows: 1

   * - offset
     - sinks
     - amount
     - paths served
     - slack before and after (estimate)
   * - SRAM early
     - ``clk`` of the eight ``fakeram_256x64`` and four ``fakeram_256x128``
     - -60 ps (limit 150 ps)
     - SRAM input hold at FF, SRAM read paths at SS
     - input hold -28 to +32 ps (before clock OCV), merge loop 550 to 607 ps
   * - SRAM early, measured
     - as above
     - not yet measured
     - as above
     - recorded in the clock tree run

Hold buffers
^^^^^^^^^^^^

Hold buffers stay under 10% of the standard-cell area at the top and 8% in each partition.
They are counted by source (SRAM pins, crossbar, FIFO pointers, scan) in each run.

.. list-table::
   :header-rows: 1

   * - level
     - standard-cell area (estimate)
     - budget
     - in BUFx2 (0.0729 um2)
   * - top
     - 3,062 um2
     - 306 um2
     - about 4,200
   * - partition
     - 3,499 um2
     - 280 um2
     - about 3,840
   * - measured
     - not yet measured
     -
     -

On a balanced tree the SRAM inputs alone would need about three BUFx2 each, 1,144 x 3 x 0.0729 = 250 um2, which is 82% of the top's budget and more than all of it with clock OCV.
With the early SRAM clock they need none.
In each partition the 153 data inputs (109 on the north edge and 44 on the core side) have a minimum input delay of 0, so a pin register clocked late within the port registers' spread can need up to three BUFx2, about 33 um2 in all, or 1% of the partition.
The core-side paths between the levels tolerate about 40 ps of skew between the partition's port registers and the top's before they need buffers.
Scan shift paths are stitched clock net by clock net, then by location, so most neighbours share a leaf.

SLVT cells stay at or under 35% of the cells at each level.
LVT is the base flavour, and flops and clock buffers are LVT.

Power and IR drop
-----------------

At full load each ``fakeram_256x64`` takes 6 mW and each ``fakeram_256x128`` 10 mW, 8 x 6 + 4 x 10 = 88 mW in all.
Signoff computes power and drop at the typical corner (0.70 V), where that is 126 mA, all of it in the center region.
Standard-cell power comes from the workload run on the final netlist.

.. list-table::
   :header-rows: 1

   * - level
     - drop limit
     - at 0.70 V
     - fed from
   * - top
     - 2%
     - 14 mV
     - the chip's bump array on M9
   * - each partition
     - 1%
     - 7 mV
     - its own M5 pins
   * - in total
     - 3%
     - 21 mV
     -
   * - measured
     - not yet measured
     -
     -

The drops of the two levels add, so the limit is divided between them as above.
The top is fed from the chip's bump array, taken as one bump per rail every 40 um in both directions on M9, with the VSS array offset by 20 um in x and y from the VDD array.
This feed is an integration assumption and is written in the integration notes.
Over the die that is about 24 bumps per rail, and about 11 over the center region.
The macros' 126 mA over those 11 bumps is about 11.5 mA a bump, so within the 14 mV the grid must keep the path from a bump to the SRAM rails that it serves near 1 ohm.
The macros alone put about 5 W/mm2 on the center region (88 mW over 190 x 92 um), which makes the grid over the SRAM columns the place to watch.

The top's grid runs on M8 and M9 and ties to each partition's M5 straps and to the SRAMs' M4 rails through M5 straps.

Scan
----

Each domain has separate chains of at most about 500 flops, and no chain crosses a domain, so no lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - scan port bits
   * - partition
     - ``ch_clk``
     - 13
     - ``[12:0]``
   * - partition
     - ``core_clk``
     - 1
     - ``[13]``
   * - top
     - ``core_clk``
     - 14
     - ``[13:0]``
   * - top
     - ``cfg_clk``
     - 1
     - ``[14]``
   * - top, partition *I*
     - as in the partition
     - 14
     - ``[15 + 14I + 13 : 15 + 14I]``

A chain of 500 flops shifts in 5 us at 100 MHz.
Flops are swapped to the ASAP7 scan flop (SDFH, with QN only, so the chains invert) by the project's odb script, and stitched after global placement.
In the partition each chain is ordered by clock net first and by location within each net, so that neighbours on a chain share their clock path down to the clock gate and shift hold needs few buffers (``runs/channel_cts_1.rst``).
At the top the chains are ordered the same way since top-place-17, which took the shift paths' share of the hold repair from 4,180 delay cells (by location, top-cts-14) to 1,018 (top-cts-16).
The stages of reset synchronizers and the first stage of each ``tru_sync`` are left as plain flops and stay off the chains, so no chain ends on a synchronizer's first stage.
Within a domain, chains are stitched from later-clocked to earlier-clocked groups where the schedule offsets them, which keeps shift hold off the budget.
The first schedule offsets only the SRAMs, which are on no chain.
Each clock gate has its test enable on ``scan_en``.
The project's shift simulation flushes each chain.
