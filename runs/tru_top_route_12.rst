Top route of the east copy of the watch settings
================================================

Top-route-12 takes the RTL with the east copy of the watch settings (commit ``7c3c509``, design review row 38) from synthesis through placement (top-place-24), the tree step (top-cts-26) and the global route, at the Makefile's thread counts (eight threads, fourteen for the detailed route), in a work folder of its own.
Its scripts are those of top-route-9, with the detailed route's pass limit and the repair step of top-route-10 and the gate cloning of top-route-11 switched off.
Its scan-mode constraints still counted 14 of the top's ``core_clk`` chains where the RTL has 17; that reaches only the scan-mode hold repair of the tree step, and commit ``b679bf7`` corrects it (top-route-13 rebuilds the chain from there).

Placement and tree step
-----------------------

Synthesis gave 34,950 standard cells with 8,377 flops, and ``outline.tcl`` kept the outline at 603.94 x 109.08 um with the center starting at 38.2%.
The scan stitch made 17 ``core_clk`` chains of 486 or 487 flops and one ``cfg_clk`` chain of 89.

Figures of the tree step, with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-24 (top-route-9)
     - top-cts-26
   * - leaf nets split
     - 32
     - 18
   * - top's ``core_clk`` registers, SS
     - 435.3 to 550.7 ps, mean 458.3
     - 464.4 to 565.8 ps, mean 487.2
   * - partitions' registers from the top's mean
     - -10.4 to +25.1 ps
     - -12.9 to +2.1 ps
   * - SRAM clocks before the mean (planned 60 ps)
     - 30.9 to 70.5 ps
     - 16.0 to 74.7 ps (banks 1 and 2 at 16.0 and 16.7)
   * - hold cells, tree step and scan step
     - 3,062 and 511
     - 3,010 and 606
   * - setup and hold after the step
     - -1.18 and +8.99 ps
     - +5.0 and +9.5 ps

Global route
------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647881        262146           40.46%             0 /  0 /  0
   M4              663305        268633           40.50%             0 /  0 /  0
   M6             1287849        364383           28.29%             0 /  0 /  0
   Total          5342024       1349568           25.26%             0 /  0 /  0

   pre_grt: repair_timing -setup ...
   [INFO RSZ-0094] Found 34 endpoints with setup violations.
       final | ... |    1.910 | ... | u_shadow.g_channel\[1\].u_receive.u_skid_gate.u_icg/ENA
   pre_grt: repair_timing -hold ... -max_passes 4
   [INFO RSZ-0046] Found 847 endpoints with hold violations.
       final | 0 | 106 | 0 | +0.2% | -18.291 | -275.473 | u_shadow.g_channel[1].u_receive.skid_cmd[2]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - at the global route, 10 ps hold margin
     - top-route-9
     - top-route-12
   * - overflow after 15 rounds
     - 948
     - 0
   * - setup after repair (SS)
     - +0.8 ps
     - +1.9 ps
   * - hold after repair (FF)
     - -39.1 ps, total -1,320.7 ps
     - -18.3 ps, total -275.5 ps
   * - global route step
     - 1 h 34 min
     - 32 min

The whole chain from synthesis to the global route took 64 minutes.

Rebuild from the corrected constraints (top-route-13)
-----------------------------------------------------

Top-route-13 builds the same chain from commit ``b679bf7`` in a work folder of its own.
Its placement and its tree step's database before the scan-mode repair are the same as top-route-12's (the flow's checksums of ``3_5_place_dp.odb`` and ``4_1_cts.odb`` agree); the scan-mode hold repair, which now times every chain's ports against its own clock, put in 598 cells where top-route-12's put 606.
Its global route has no overflow either, and its repairs ended at +0.7 ps of setup and at -9.3 ps of hold with the 10 ps margin (total -49.7 ps, from 741 endpoints).
Its detailed route waits for the machine's memory after top-route-12's.

Detailed route
--------------

The detailed route (``make top-route``, fourteen threads) started at 14:01 and ended clean after ten passes, in 1 h 27 min at a peak of 31.4 GB:

.. code-block:: text

   pass   0      1      2     3    4   5   6   7   8   9
        26,330 7,515  6,166  588  101  23  20   8   8   0

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   drc_repair: 0 violations in .../reports/asap7/tru_top/base/5_route_drc.rpt

Top-route-9 had 35,336 violations after its first pass and 10 after its seventeenth on the placement before the change.
With nothing to repair, the repair step before the filler cells only read the report.
The placed picture of top-place-24 is ``tru_top_placed.png`` and the routed one ``tru_top_routed.png`` (``make top-picture-routed`` on its GDS).

Finish
------

The flow's finish stage (``make top-final``), started at 15:28 on the routed database, began to rebuild the chain from synthesis, because the constraints file had been changed after the chain started (commit ``b679bf7``) and the flow's synthesis depends on its date.
It was stopped during the rebuild's global placement, before any of the placed, tree, global-route or routed databases was written again; its new synthesis netlist equals the chain's (same checksum).
The fill, the final report and the GDS were then made from the routed database with the flow's own targets, which do not look upstream (``do-finish do-gds``).

Sign-off
--------

Top-signoff-12 ran ``signoff run signoff/tru_top.toml --record --only ...`` on the final database with every check but ``drc`` and ``lvs``, and those two in runs of their own (``build/signoff_top_12``, ``build/signoff_top_12_drc``, ``build/signoff_top_12_lvs``):

.. code-block:: text

   PASS  lvs
   PASS  placement, size, structure, grid, crossings, equiv, rtl, parasitics, corners, macros, power, routing
   PASS  constrained, exceptions, sdc
   OPEN  electrical   fail slew/func/SS: 208 pins over; worst u_regfile.image_upper[7]$_SDFF_PN0_/SI 0.4437 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.049921 ns, u_regfile.window_base[15]$_SDFF_PN0_/QN to
                        u_shadow.g_channel[1].u_receive.u_skid_gate.u_icg/ENA; 4 of 18676 endpoints miss
                      fail hold/func/FF: -0.018315 ns, u_channel1/evt_cmd[2] to
                        u_shadow.g_channel[1].u_receive.skid_cmd[2]$_DFF_P_/D; 59 of 18615 endpoints miss
                      fail hold/scan/SS: -0.022962 ns, scan_in[7] to u_shadow.g_channel[0].u_receive.skid_be[7]$_DFF_P_/SI
   FAIL  ir           drop/VDD 1.5394 % (at most 2), drop/VSS 1.827 % (at most 2);
                      fail pending/*: nothing fails under the pending row tru_top:ir: remove the row
   FAIL  gatesim      fail synth/test=bridge, synth/test=resets, final/test=bridge, final/test=resets
   OPEN  clocks       fail slew/func/TT: 146.58 ps (at most 60), u_shadow.g_channel[0].u_receive.skid_addr[3]$_DFF_P_/CLK; 35 of 8377 pins over
   FAIL  levels       tru_channel: .../signoff_channel_release/report.json says PASS, but changed since: rtl/tru_pkg.sv, ...
   OPEN  goals        die_area_um2: 65877 (at most 60200)

Against top-signoff-6 on top-route-6, the worst setup went from -76.7 to -49.9 ps, hold at FF from -49.3 ps on 547 endpoints to -18.3 ps on 59, slew from 394 pins to 208 at SS, and the IR drop from 4.59% and 4.72% to 1.54% and 1.83%, which passes, so its pending row was removed.
The scan-mode hold misses at ``scan_in[7]`` are on a port that this chain's scan constraints timed against another chain's clock; top-route-13 repairs them with the corrected constraints.
``gatesim`` is the first gate-level run of the top's bench: the tests bridge and resets fail from every start state, on the synthesized netlist as on the final one, while ``equiv`` and ``rtl`` prove the same netlists register by register. The cause was not found in this session.
``levels`` failed because the partition's sign-off report was older than the top's RTL change, whose files the partition's bench reads too; the partition's sign-off, run again on the present RTL, gave SIGNOFF PASS (channel-signoff-6, 29 passed, ``build/signoff/tru_channel``), and ``levels`` then passed in a run of its own (``build/signoff_top_12_levels``).
The power on the workload was 151.7 mW.
