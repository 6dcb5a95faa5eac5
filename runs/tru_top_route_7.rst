Top closure run
===============

The closure runs take the top from the RTL of commit ``2d40b16`` toward GDS on the one-row floorplan, with the grid, clock and repair changes below, through the make targets at the Makefile's thread counts (eight threads, fourteen for the detailed route), each in a work folder of its own.
Top-place-22 placed and built its tree (top-cts-22, three tries of the SRAM chains), and its global route was left with 129,798 overflow.
Top-place-23 placed again from the same floorplan with the placer stopped at 17% overflow.

Changes and their causes
------------------------

Register read, drain and receive stages (RTL, commit ``2d40b16``)
   Sign-off of top-route-6 missed setup at SS by 76.7 ps on the register file's read path, by 64.4 ps from ``trace_ready`` into a clock gate of the drain, and by 69.1 ps from the bank requests into the receive stages' clock gates.
   The register file now registers a one-hot select of the register address in the cycle that starts an access, the drain prepares its output beat for both values of ``trace_ready`` from a three-entry queue, and each receive head has two slots, so no clock-gate enable waits on those paths.
   On an ideal-clock, wireless estimate of the synthesized netlist, the latest ``access_rdata`` arrival fell from 654 to 324 ps and the receive enables from 573 to 361 ps, for 3,155 more cells (32,431 after synthesis).

Clock slew at the receive stages
   The tree builder left leaf nets of the receive stages' gated trees whose sinks lay up to 75 um from their buffer (161 ps of slew at SS in the tree step's estimate, 143.6 ps at TT after top-route-6's route, against 60).
   ``flow/scripts/clock_leaves.tcl`` splits every leaf net over 55 ps at SS in two along its longer spread, with a copy of the buffer on the same input net, and moves each buffer to the middle of its sinks.

SRAM clock offsets
   A single buffer on the nearest tree net put ring 2 142.8 ps early and ring 3 10.7 ps late on top-route-6.
   Each SRAM clock pin now has a chain of its own from a tap at least 100 ps before its target, which grows a buffer at a time until the pin is within 15 ps of 60 ps before the mean register arrival.
   Two earlier forms failed in this run's tree step and were replaced before the global route: moving the taps did not settle (all twelve SRAMs 26 to 103 ps late), and the chains already hung on a net made it look near every SRAM, so that one net fed eight of them along the row with 190 to 354 ps of slew at the far chains.

Repair at global route
   The global route of top-route-6 read 362 hold misses (worst -35.4 ps at FF) where the tree step's estimate had none, and its detailed route 547 (-49.3 ps).
   The global route step now repairs slew, setup and hold on its own parasitics, with a 10 ps hold margin, since it no longer ends with overflow.
   A 15 ps margin took 2,327 delay cells in 39 minutes on top-place-20's placement (top-cts-21, stopped before its detailed route).

Power grid
   Sign-off of top-route-6 read 4.59% on VDD and 4.72% on VSS at the banks.
   Most of the drop was the current spreading sideways on M8 from the bump columns and along one M9 strap to the nearest M8 strap.
   The M8 and M9 straps are now 1.856 um wide every 40/7 um on the bump columns and rows, the stacks from M5 to M8 take at most eight rows of cuts, and the SRAM grid's M5 pairs stand every 1.08 um.
   The project's own analysis (``make top-ir-trial``, calibrated to 4.58% and 4.71% on the old grid) reads 1.16% and 1.68% on the placed database.

Scan-mode port budgets
   In test mode each partition takes its resets straight from their pins, so the channel resets reached the partitions' ``core_clk`` logic and tied each channel clock to ``core_clk``.
   The scan constraints now bound those reset paths to one shift period without a hold check, as they bound the register port's.

Placement
---------

In top-place-22 the global placer's last 110 iterations took its density overflow from 0.19 to 0.10 and its wire length from 658k to 1,091k um, after its routability mode had ended without reaching its target.
Repair then buffered 1,263 nets for slew, the legalized wire length was 1,017,924 um (664,098 in top-place-20), and the global route kept 129,798 overflow after 15 rounds with 1,530,091 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              655711        370311           56.47%             9 /  1 / 29381
   M4              663305        384937           58.03%             8 /  1 / 24359
   M6             1287849        542858           42.15%            10 /  1 / 39287
   Total          5349854       2300528           43.00%            31 / 26 / 129798

Top-place-20 had stopped at 0.173, where the placer reverted after a diverging step.
Top-place-23 stops the placer at 17% (``GLOBAL_PLACEMENT_ARGS = -overflow 0.17``): it ended at 0.1686 with 669,810 um, repair buffered 130 nets for slew, and the legalized wire length is 735,593 um, 11% above top-place-20 for 10% more cells.

Results
-------
Tree step of top-place-23 (top-cts-23), from the report of ``post_cts.tcl`` at SS with wires estimated from placement:

.. code-block:: text

   clock_leaves: 32 buffers added, 0 leaf nets still over 55 ps
   post_cts: round 2 changed 0 SRAM clock chains
   post_cts: core_clk registers clocked from  490.9 to  611.6 ps, mean  549.1 ps
   post_cts: u_shadow.g_bank\[2\].u_bank.u_sram.u_ram     clock at  493.1 ps,   56.0 ps before the mean of 6947 registers on core_clk
   post_cts: u_ring0.u_sram.u_ram                         clock at  475.1 ps,   74.0 ps before the mean of 6947 registers on core_clk
   worst slack max -0.49
   worst slack min 4.53

All twelve SRAMs stand 56.0 to 74.0 ps before the mean, where top-cts-20 had put them 163.3 ps early to 7.2 ps late, and no hold cell of the tree step ends at an SRAM input (180 in top-cts-20).
The tree step's repair inserted 3,457 delay cells in the functional mode (1,744 ending at other inputs, 436 at partition pins, 454 at register data inputs, 823 at scan inputs) and the scan-mode step 309 more.
The partitions' ``core_clk`` pins are clocked at 355.9 to 378.8 ps, so with their own trees (118 to 153 ps at SS in their views) their registers stand about 474 to 532 ps, earlier than the top's, and the skew across the hierarchy is not closed by this tree.

Global route of top-place-23, before the step's repair (``runs/tru_top_grt_congestion.png``, overflowing global-route cells in red over the placed cells):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              655328        279018           42.58%             2 /  0 / 137
   M4              663305        299552           45.16%             3 /  0 / 389
   M5              689131        180848           26.24%             1 /  1 /  8
   M6             1287849        380024           29.51%             3 /  0 / 405
   Total          5349471       1512754           28.28%             9 /  1 / 939
   [INFO GRT-0018] Total wirelength: 993795 um

The 939 overflow left after 15 rounds lies in a few columns of the band under banks 2 and 3, at x = 265 to 290 um, where the nets across the center's middle meet, and the placer left the middle of the band sparse around it.
Top-route-6 had cleared its overflow after 13 rounds with 869,829 um of wire on 10% fewer cells.

Repair at global route (top-place-23):

- Slew: 213 nets over the limit, repaired with 405 buffers and 36 resized cells. Top-route-6, routed without this repair, left 394 pins over the limit at SS in sign-off.
- Setup: 323 endpoints missed on the global route's parasitics, worst -197.4 ps at a clock-gate enable inferred by Yosys (``_54156_/ENA``), then at the receive stages' head-slot gates (``g_slot[*].u_head_gate``), ``trace_data`` and the seed tracker's ``expected`` register. Repair (335 resized cells, 20 buffers, 4 clones) left no endpoint under zero there.
- Hold: 1,612 endpoints missed with the 10 ps margin, worst -130.5 ps at ``u_ring1.capture_data[90]`` from a ``u_channel1`` output, with a total of -109,887 ps.
  After 190 of the repair's iterations and 713 delay cells the worst was unchanged, and the run was stopped there, so top-place-23 has no global-route database and was not routed.

On the tree step's estimate the same path had +14.0 ps at FF.
Its capture clock runs through eleven of the tree builder's delay buffers (``delaybuf_101_core_clk`` to ``delaybuf_111_core_clk``) before the register tree, while the launch comes from the partition's ``core_clk`` pin, whose registers stand earlier than the top's.
So the hold misses of the closure are the skew across the hierarchy of review row 26 seen on the global route's clock wires, and delay cells on every partition output are not the fix: the planned trunk, which clocks the partitions and the center from one balanced point, is.

What this run leaves open
-------------------------

- No route of the present RTL, grid and clock scripts exists, so none of the changes above has been judged by sign-off: setup, hold, clock slew, slew and IR drop stand at top-route-6's figures in ``signoff/pending``.
- The hold misses at global route between the partitions' outputs and the top's registers (-130.5 ps, 1,612 endpoints).
- The 939 overflow of the global route under banks 2 and 3.
- The planned ``core_clk`` trunk.
