Top route of the one-row floorplan
==================================

Top-route-6 is the flow's detailed route of top-place-20 (``tru_top_place_7.rst``), from its global route without overflow, then fill, the final report and the GDS (``do-5_2_route`` to ``do-gds``, on fourteen threads).
The detailed router ran with its stock bound of 64 passes.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24046.   (0th pass)
   [INFO DRT-0199]   Number of violations = 6482.
   [INFO DRT-0199]   Number of violations = 6112.
   [INFO DRT-0199]   Number of violations = 512.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.    (9th pass)
   Took 4004 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 1:07:40[h:]min:sec. ... Peak memory: 28121064KB.

This is the first clean detailed route of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5 (top-place-17)
     - top-route-6 (top-place-20)
   * - violations after the 0th, 1st, 2nd, 3rd and 4th passes
     - 35,516, 19,187, 19,680, 11,157, 9,610 (bound reached)
     - 24,046, 6,482, 6,112, 512, 64
   * - violations at the end
     - 9,610 after five passes
     - 0 after ten passes, no antenna violation
   * - detailed-route wire
     - not kept
     - 777,540 um, 584,772 vias
   * - time of the detailed route
     - 1 h 47 min on twelve threads
     - 1 h 7 min on fourteen threads

Routed picture (``make top-picture-routed``, M2 to M7): ``tru_top_routed.png``.

Sign-off
--------

Run top-signoff-6 is ``signoff run signoff/tru_top.toml -j 6 --only ...`` on the final database and GDS of top-route-6, with every layout, logic and timing check but ``drc`` and ``lvs``, and without the function checks that CI runs.
``lvs`` ran beside it on four jobs (``--only lvs``, 525 s).

.. code-block:: text

   PASS  placement, size, grid, structure, equiv, crossings, macros, rtl, power,
         parasitics, corners, constrained, exceptions, levels
   FAIL  routing      6 of 7 items passed, 880 s
           fail pending/*: nothing fails under the pending row tru_top:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 525 s
           fail pending/*: nothing fails under the pending row tru_top:lvs: remove the row
   OPEN  slack        setup/func/SS -0.076681 ns, access_addr[2] to access_rdata[4]; 129 of 15149 endpoints miss
                      hold/func/FF -0.049346 ns, bank 2's word[22] to word[59]/SI; 547 of 15088 endpoints miss
   OPEN  clocks       slew/func/TT 143.6 ps (at most 60), 130 of 6613 pins over
   OPEN  electrical   slew/func/SS 394 pins over; worst place12195/A 0.7073 ns (at most 0.32)
   OPEN  ir           drop/VDD 4.589 % at bank 6's SRAM, drop/VSS 4.7249 % at bank 3's SRAM (at most 2)
   OPEN  sdc          scan-mode port budgets [-0.55, 3.45] ns and [0.55, 4.55] ns against 0 and 4

``drc`` then ran alone on six jobs (``--only drc``, 2,682 s) and passed its judged rules on the 135 windows that it drew of the die's 671:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2682 s
           fail pending/*: nothing fails under the pending row tru_top:drc: remove the row
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
           note: 72527 markers lie in 16 rules that stock blocks break too, and are not judged

The route, the extracted layout and the GDS are clean, and the three pending rows for them were removed.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-5 (top-route-5)
     - top-signoff-6 (top-route-6)
   * - shorts, routing and LVS
     - 2,798 in the route, 166 in the extracted layout
     - none; ``routing`` and ``lvs`` pass
   * - worst setup, SS
     - -575.9 ps, 262 endpoints
     - -76.7 ps, 129 endpoints
   * - worst hold, FF
     - -77.8 ps, 176 endpoints
     - -49.3 ps, 547 endpoints (-27.7 ps at SS)
   * - clock slew at TT
     - 400.7 ps, 467 pins over
     - 143.6 ps, 130 pins over
   * - pins over the slew limit, SS
     - 2,188
     - 394
   * - static IR drop, VDD and VSS
     - 4.35%, 5.32%
     - 4.59%, 4.72%
   * - power
     - 153.0 mW
     - 152.1 mW
   * - wire
     - not clean
     - 777,540 um, 584,772 vias

The five worst setup paths in sign-off's report are the register file's read path (``access_addr`` to ``access_rdata``, -76.7 and -75.1 ps), ``trace_ready`` into a clock gate of the drain (-72.0 ps) and the bank requests into the clock gates of channel 1's receive stage (-69.1 ps); the register bridge, which had the worst paths on top-route-5, is not among them.
The hold misses lie on short shift paths and bank paths, where the routed clock wires differ from the tree step's estimates, and the slew misses on long nets of the placement's repair buffers, so an ECO on the routed database follows (``make top-eco``).
The clock slew misses are at the receive stages' registers at the end of long leaf nets, which the tree step, not the ECO, must shorten.

``make top-scan-shift`` on the final netlists flushed all 71 chains (``scan_shift: PASS, all 71 chains flushed``, 123 s of simulation).

ECO on the routed database (top-eco-1)
--------------------------------------

``make top-eco`` (``flow/tru_top/eco_timing.tcl``, eight threads) reads the final database with its SPEF at both corners and the functional constraints, repairs slew, then setup, then hold with a margin of 5 ps, legalizes the new and resized cells with every other cell locked, and routes the nets that they touch again.
It ran on a copy of the final database, so the reports above read top-route-6 itself.

.. code-block:: text

   eco: 130 setup and 547 hold misses before
   worst slack max -76.68
   worst slack min -49.35
   [INFO RSZ-0034] Found 169 slew violations.
   [INFO RSZ-0038] Inserted 233 buffers in 164 nets.
   eco: 0 setup and 0 hold misses after the repair
   eco: 1063 new or resized cells on 2121 nets

The repair's own figures take the changed nets' parasitics from wire-load estimates (``EST-0027``) until they are routed, so sign-off of the ECO's database decides.
The first try, with a hold margin of 20 ps, put 4,642 delay cells on 5,818 endpoints and was stopped.
The next two stopped in the router's first pass on an untouched flop beside new cells, with and without the flow's placement padding for the new cells:

.. code-block:: text

   [ERROR DRT-1231] Pin u_shadow.g_bank\[0\].u_bank.g_watch\[0\].u_watch.index\[6\]$_DFF_P_/SE does not have access point

A fourth try also routed again the signal nets of every cell within two sites and one row of a new or resized cell (5,870 more nets, 7,991 in all), and stopped the same way on another flop's scan enable:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regfile.perf_wr\[10\]$_SDFF_PP0_/SE does not have access point

It was stopped, and the script keeps the touched nets alone and the padding.
Both pins are scan enables of flops that the ECO did not resize. Whether their nets were among the touched ones, and why no access point is left there, was not read.
The ECO's database has no route, so the figures of this record stay those of top-route-6.
