Top route on a new machine
==========================

The build folder was empty on a new machine, so both levels were rebuilt from the committed files of commit ``c03a261``: the partition with ``make channel-final``, ``channel-eco`` and ``channel-abstract`` on eight threads, and beside it the top from synthesis.
The top started on the partition's committed LEF and Liberty views (``views/tru_channel``, copied to a folder named by ``CHANNEL_VIEWS``), since the partition's own were not yet written, and took the partition's GDS for its own once the partition's ECO had written it.
Top-route-14 is the first chain that runs the global route's hold repair with the HB delay cells free (``flow/tru_top/pre_grt.tcl``) and the scan-mode constraints with the top's 17 chains.

The top ran on six threads up to the global route and on eight in the detailed route, where the Makefile gives eight and fourteen, because the partition's route ran on the other eight.
Its placement and tree step give exactly the figures of top-cts-26, which ran on eight threads: 3,010 hold cells in the tree step, setup +5.0 ps and hold +9.5 ps after it, and the same SRAM clock offsets (bank 1 16.0 ps and bank 2 16.7 ps before the mean, the others 53.8 to 74.7 ps).

Global route
------------

Synthesis to the end of the global route took 52 minutes, of which the global route step took 22.

.. code-block:: text

   M2              647881        266671           41.16%             0 /  0 /  0
   M4              663305        268603           40.49%             0 /  0 /  0
   M6             1287849        359718           27.93%             0 /  0 /  0
   Total          5342024       1348006           25.23%             0 /  0 /  0

   pre_grt: repair_timing -setup ...
   [INFO RSZ-0094] Found 19 endpoints with setup violations.
       final | ... |    0.708 | ... | u_shadow.g_channel\[1\].u_receive.u_skid_gate.u_icg/ENA
   pre_grt: repair_timing -hold ... -max_passes 4
   [INFO RSZ-0046] Found 741 endpoints with hold violations.
       final |       2 |     705 |            0 |    +0.2% |   3.840 |   0.000 | u_shadow.g_channel[1].u_receive.slot_data[29]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 705 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the global route's repair
     - top-route-12
     - top-route-14
   * - setup, worst
     - +1.9 ps
     - +0.7 ps
   * - hold, worst and total with the 10 ps margin
     - -18.3 and -275.5 ps
     - +3.8 and 0 ps
   * - hold cells of the step
     - 1,097 BUFx2 and others
     - 705 HB4xp67
   * - hold cells of the level by the report's rule
     - 3,775 (5.46%), the report failing on the lone BUFx2
     - 4,478 (6.50%), the report passing

With the delay cells free, the step repairs every hold miss that it sees, where top-route-12's step stopped at -18.3 ps on the receive stages' ``skid_cmd`` inputs.

Detailed route
--------------

The detailed route ended clean after nine passes in 2 h 08 min on eight threads (peak 27.8 GB), and the repair step before the filler cells (``drc_repair.tcl``) found nothing to do.

.. code-block:: text

   26,624   7,667   6,446   693   207   32   20   20   0
   [INFO DRT-0267] cpu time = 14:57:28, elapsed time = 02:08:25, memory = 23490.08 (MB), peak = 27840.20 (MB)
   drc_repair: 0 violations in .../5_route_drc.rpt

Sign-off
--------

Top-signoff-14 ran every check that needs no layout of the partition and no hand-off (``signoff run signoff/tru_top.toml --only ...``, six jobs, 27 minutes).

.. code-block:: text

   OPEN  slack        44 of 45 items passed
         fail setup/func/SS: -0.056493 ns (at least 0), u_regfile.window_base[20]$_SDFF_PN0_/QN
              to u_shadow.g_channel[1].u_receive.u_receive_gate.u_icg/ENA; 11 of 18676 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 277 pins over; worst u_regfile.stage_mask[207]$_SDFF_PN0_/SI 0.4519 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 90.36 ps (at most 60), u_shadow.g_channel[0].u_receive.skid_addr[3]$_DFF_P_/CLK; 42 of 8377 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-12
     - top-signoff-14
   * - setup at SS
     - -49.9 ps, 4 endpoints
     - -56.5 ps, 11 endpoints
   * - hold at FF, functional mode
     - -18.3 ps, 59 endpoints
     - met
   * - hold in the scan mode
     - -23.0 ps, 3 scan inputs
     - met
   * - slew at SS, TT and FF
     - 208, 18 and 21 pins
     - 277, 10 and 6 pins
   * - clock slew at TT
     - 146.6 ps, 35 pins
     - 90.4 ps, 42 pins

``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.
``power`` and ``ir`` could not run at that point, because they read the partition's GDS, which its route had not yet written.
Once the partition's ECO had written it, the top's GDS was merged (``do-gds``), and runs of their own gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``power``
     - pass, 134.1 mW
   * - ``ir``
     - pass, 1.30% on VDD and 1.83% on VSS (1.54% and 1.83% on top-route-12)
   * - ``lvs``
     - pass
   * - ``rebuilt`` and ``levels``
     - pass, after ``make handoff-top`` and ``make views`` (the top's Liberty views changed, its LEF did not) and channel-signoff-7
   * - ``drc``
     - still running when this record was written

``make top-scan-shift`` flushed all 74 chains through the final netlists, and ``make gatesim-top-final`` passed all 15 runs on the final netlist.

The setup miss is a clock gate's enable: ``window_base`` leaves the register file at 540 ps on the registers' tree and goes through the window compare to the receive stage's gate, whose clock pin sits 230 ps earlier in the tree at 310 ps, ahead of the gated subtree that it drives.
The clock slew is on leaf nets of the receive stages' gated trees: the net at ``skid_addr[3]`` of channel 0 has a BUFx12f at one end and 15 more sinks spread 78 um along the row, which the tree step's estimate on M5 had kept under its 55 ps limit.

Routed ECO
----------

The ECO ran on a copy of the routed database (``tru_top_e14c``), with sign-off's own SS and FF extractions (``ECO_SPEF_DIR``) and, new in this run, the clock leaf split on the extracted parasitics (``ECO_CLOCK_LEAF_SLEW = 55``).
A first try without the split was stopped in its first route round to give the memory to this one; both met ``DRT-1231`` at the same untouched flop.

.. code-block:: text

   eco: 14 setup and 0 hold misses before
   clock_leaves: round 0, 14 leaf nets over 55 ps
   clock_leaves: 14 buffers added, 6 leaf nets still over 55 ps
   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0038] Inserted 106 buffers in 99 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco: 0 setup and 0 hold misses after the repair
   eco: 205 new or resized cells on 375 nets
   [ERROR DRT-1231] Pin u_shadow.g_bank\[7\].u_bank.g_watch\[0\].u_watch.word\[20\]$_DFF_P_/SE does not have access point
   top-eco: round 1 stopped on DRT-1231 at ..., route again

The six leaves still listed after the split are read on the old net's parasitics, which no longer match its pins, so they can be judged only after the route.
The second route round went past that pin and left 5,107 violations after its first pass.
It was stopped in its second pass (1,521 violations at 80% of the pass, 55 minutes into the round), so that the sign-off runs of both levels had the machine, and its result has not been judged.
The next run of ``make top-eco`` on top-route-14 starts from here; the route rounds, not the repair, are its cost.
