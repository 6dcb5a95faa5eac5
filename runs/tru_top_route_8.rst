Top route with the partitions on their own clock chains
=======================================================

Top-route-8 takes the placement of top-place-23 (RTL of commit ``2d40b16``, ``tru_top_route_7.rst``) through a new tree step (top-cts-24), its global route with repair, the detailed route, fill and the GDS, in the work folder of its own, at the Makefile's thread counts (eight threads, fourteen for the detailed route).
Only the tree step's scripts changed from top-place-23 (commit ``95754a7``).

Why the tree step changed
-------------------------

The global route of top-place-23 had stopped in its hold repair, at -130.5 ps on a path from ``u_channel1`` into ``u_ring1.capture_data[90]``.
A session of its own on the same tree-step database (global route of 15 rounds, then the global route's parasitics, no repair) read:

.. code-block:: text

   pin                                        placement estimate   global route
                                              SS max    FF min     SS max   FF min
   u_channel0/core_clk                         372.6     234.8      494.4    333.5
   u_channel1/core_clk                         378.8     220.7      424.6    250.3
   u_channel2/core_clk                         363.9     211.8      407.5    236.1
   u_channel3/core_clk                         355.9     221.7      379.9    229.7
   u_ring1.capture_data[90]$_DFF_P_/CLK        604.4     335.7      653.2    367.0

   worst hold at FF on the global route: -146.3 ps
   u_shadow.g_bank[5].u_bank.u_arbiter.after[1] -> u_shadow.g_channel[1].u_receive.slot_request[7]/SI
   capture clock through clock_leaf_buffer_8: 223.1 ps at FF, on a gated net of 70.6 fF

On those parasitics the path of ``capture_data[90]`` had +5.9 ps, so the -130.5 ps of the stopped repair came after the repair's own slew and setup moves, and was not read further.
Two causes were read from the paths:

- The tree builder had put the partitions' ``core_clk`` pins on a macro tree of their own, behind the same root as the registers, and held the top's registers back with eleven delay buffers to meet the partitions' latency from their views. The partitions' pins moved by 24 to 122 ps between the estimate and the global route, and the top's registers by about 50 ps.
- A leaf net that ``clock_leaves.tcl`` split gets a copy of its buffer on the same input net, beside the far half of its sinks. The head-slot gates of the receive stages drive registers from x = 230 to 383 um, so the copy's input wire crossed the overflow columns under banks 2 and 3 (x = 265 to 290 um).

The tree step now handles the partitions' ``core_clk`` pins as it handles the SRAMs' clock pins (``flow/tru_top/pre_cts.tcl``, ``flow/tru_top/post_cts.tcl``):

- ``pre_cts.tcl`` takes the four pins off the clock net before the tree, so the tree builder balances the top's registers alone and puts no delay buffers ahead of them for the partitions.
- ``post_cts.tcl`` hangs each pin on the built tree through a chain of its own, whose target is the mean arrival of the top's registers less the partition's own latency from its slow view (the mean of ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk``, 135.5 ps), so that the partition's registers stand at the top's mean.
- Every chain, the SRAMs' too, now starts with a repeater beside the nearest load of its tap and gets one every 50 um on the way to its pin, first along the tap's row and then along the pin's column, moved sideways out of any macro. Partitions 0 and 3 face the gaps between the pairs, so their chains get a repeater at the center region's edge, which drives the wire over the inner partition on the upper clock layers.
- A chain that is more than 15 ps late with one buffer beside its pin is taken off and tapped again, earlier by its lateness; one that finds no tree net early enough within reach keeps its last tap. The first hang of this form put the SRAMs up to 83 ps late, from the wires between their taps and pins on the estimate.

The leaf split is unchanged in this run.

Tree step (top-cts-24)
----------------------

From the report of ``post_cts.tcl`` at SS with wires estimated from placement:

.. code-block:: text

   post_cts: tap round 0, 12 chains tapped again
   post_cts: tap round 1, 1 chains tapped again
   post_cts: tap round 2, 1 chains tapped again
   post_cts: u_channel3: ... no tree net of core_clk passes within reach of u_channel3 277 ps before its target, so it keeps its last tap
   post_cts: round 7 changed 0 clock chains
   post_cts: core_clk registers clocked from  435.3 to  550.7 ps, mean  458.3 ps
   post_cts: u_channel0 registers at about  463.0 ps,    4.7 ps from the mean of the top's registers on core_clk, chain of 7 buffers
   post_cts: u_channel1 registers at about  447.9 ps,  -10.4 ps from the mean of the top's registers on core_clk, chain of 7 buffers
   post_cts: u_channel2 registers at about  463.7 ps,    5.5 ps from the mean of the top's registers on core_clk, chain of 5 buffers
   post_cts: u_channel3 registers at about  483.4 ps,   25.1 ps from the mean of the top's registers on core_clk, chain of 7 buffers
   worst slack max -1.18
   worst slack min 8.99

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-23 (macro tree)
     - top-cts-24 (chains)
   * - top's ``core_clk`` registers (SS, estimate)
     - 490.9 to 611.6 ps, mean 549.1 ps
     - 435.3 to 550.7 ps, mean 458.3 ps
   * - partitions' registers against the top's mean (pin plus 135.5 ps)
     - -57.7 to -34.8 ps
     - -10.4 to +25.1 ps
   * - SRAM clocks before the mean (planned 60 ps)
     - 56.0 to 74.0 ps
     - 53.1 to 70.5 ps, bank 5 30.9 ps
   * - delay cells of the tree step's repair (functional mode)
     - 3,457
     - 3,062 (1,466 other inputs, 436 partition inputs, 327 register inputs, 833 scan inputs, none at an SRAM input)
   * - delay cells of the scan-mode step
     - 309
     - 511 (246 misses, none left)

Global route and its repair
---------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              655327        282082           43.04%             2 /  0 / 150
   M4              663305        295861           44.60%             3 /  0 / 371
   M6             1287849        380262           29.53%             3 /  0 / 423
   Total          5349470       1513785           28.30%            10 /  1 / 948
   [INFO GRT-0018] Total wirelength: 994401 um

The overflow is that of top-place-23 (939), in the same columns: the placement did not change.

- Slew: 194 nets over the limit, repaired with 385 buffers and 31 resized cells.
- Setup: 10 endpoints missed, worst -137.5 ps at the head-slot gates of the receive stages (``g_slot[*].u_head_gate.u_icg/ENA``); repair (56 resized cells, one buffer) left none under zero (+0.8 ps).
- Hold: 1,128 endpoints missed with the 10 ps margin, worst -67.9 ps and a total of -11,632 ps, against 1,612 endpoints, -146.8 ps and -113,446 ps on top-place-23's tree.

The first try of the step repaired hold too.
In about 760 iterations its hold repair took the total to -1,328 ps, with the worst endpoint at -39.1 ps (``u_shadow.g_channel[0].u_receive.slot_data[66]``, a scan input) from iteration 60 on, and then went on, pass after pass, putting in a few delay cells each pass without moving the total; it was stopped after about 950 iterations.
The second try bounded ``repair_timing`` to 300 iterations, which bounded each pass and not the repair: it was past 390 iterations and into its second pass at -2,674 ps when it was stopped.
The third try, of record, repairs setup alone at global route (``GRT_REPAIR_HOLD = 0``, commit ``158f911``), so the global route's hold misses go to the detailed route as they are.

Routed ECO on top-route-6
-------------------------

Two more tries of ``eco_timing.tcl`` ran on a copy of top-route-6's final database, on six threads, with changes that were not kept:

- ``pin_access`` before ``detailed_route``: the route stopped again with ``DRT-1231`` at ``u_shadow.g_bank[0].u_bank.g_watch[0].u_watch.index[6]$_DFF_P_/SE``, at 30% of its first pass with 2,547 violations, as before.
- every pin's preferred access points cleared before the route: pin access still ran on 4,967 pins (one instance of each kind), and the route stopped at the same pin and point.

Read from the databases: the cells within a row and 1.5 um of that flop are the same, in the same places, in top-route-6's final database and in the ECO's legalized one; its scan-enable net (``net12828``, 55 pins) is not touched by the ECO and keeps its wires; and its SE pin has one preferred access point stored.
So the ECO's placement is not the cause, and the cause inside the router was not found.

Detailed route
--------------

The detailed route (``make top-route``, fourteen threads) started at 02:30 from the global route of the third try. When this record was written, its first four passes had left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34657.   (0th pass, 39 minutes)
   [INFO DRT-0199]   Number of violations = 11130.
   [INFO DRT-0199]   Number of violations = 11150.
   [INFO DRT-0199]   Number of violations = 2432.

Top-route-6 had 24,046, 6,482, 6,112 and 512 after the same passes.
The run was stopped with the machine's session at 04:14, during its fifth pass (the log ends with the route step killed), so top-route-8 has no routed database and no sign-off.
Its global route, without hold repair, was not routed again: top-route-9 (``tru_top_route_9.rst``) takes the same tree step through a global route that repairs hold again, bounded by passes.
