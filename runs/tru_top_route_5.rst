Top route of top-place-17
=========================

Run top-route-5 takes top-place-17 (``tru_top_place_6.rst``) from the global route of top-cts-17 through a detailed route bounded to five passes, fill, the final report and the GDS, on the partition views from the partition's final database.
Hold was repaired after the tree in both modes, and antenna repair after the route was left out.

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tru_top/config.mk NUM_CORES=12 \
     DETAILED_ROUTE_END_ITERATION=4 MAX_REPAIR_ANTENNAS_ITER_DRT=0 \
     do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   make ... do-finish
   make ... do-gds

The stages after placement were run by their ``do-`` targets, since the flow's own targets would have placed the top again after a comment in ``config.mk`` changed.
Placement ran on seven threads and the tree, the scan-mode hold step and the global route on eight, so a rebuild at the Makefile's default of eight threads for placement need not repeat these figures exactly.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-4
     - top-route-5
     - time on twelve threads
   * - first
     - 50,624
     - 35,516
     - 30 minutes
   * - second
     - 37,563
     - 19,187
     - 19 minutes
   * - third
     - 38,524
     - 19,680
     - 19 minutes
   * - fourth
     - not run
     - 11,157
     - 20 minutes
   * - fifth
     - not run
     - 9,610
     - 19 minutes

The route had not converged when its bound ended it, but it was still falling, and it peaked at 27.9 GB.
Binned by place, 78% of the last pass's violations lie at x 260 to 280 um and y 10 to 30 um, at the foot of the middle logic channel L2 and in the band beside it, where the global route had left most of its overflow:

.. code-block:: text

   x 220-240 um:   521      y  0-10 um:    931
   x 240-260 um: 1,089      y 10-20 um:  4,644
   x 260-280 um: 7,474      y 20-30 um:  2,630
   x 280-300 um:   446      y 30-40 um:    896
   layers: M2 2,964, M3 2,157, M4 1,914, M6 1,171, M5 601
   kinds: end-of-line keep-out 3,895, short 2,965, metal spacing 1,109

Routed picture (``make top-picture-routed``, M2 to M7): ``tru_top_routed.png``.

Sign-off
--------

Run top-signoff-5 is ``signoff run signoff/tru_top.toml -j 6 --only ...`` on the final database and GDS, with every layout, logic and timing check but ``drc`` and ``lvs``, and without the function checks that CI runs:

.. code-block:: text

   PASS  placement, size, grid, structure, crossings, equiv, rtl, parasitics,
         corners, power, constrained, exceptions, levels
   FAIL  macros       15 of 16 items passed
           fail pending/*: nothing fails under the pending row tru_top:macros: remove the row
   OPEN  routing      2798 shorts; 4 of 39 items passed
   OPEN  slack        setup/func/SS -0.5759 ns, u_channel3/csr_ack to u_regfile.answer_rdata[9]; 262 of 15149 endpoints miss
                      hold/func/FF -0.077823 ns, u_shadow.g_channel[1].u_receive.receive_data[47] to head_data[47]; 176 of 15088 miss
   OPEN  clocks       slew/func/TT 400.74 ps (at most 60); 467 of 6613 pins over
   OPEN  electrical   slew/func/SS 2188 pins over, worst 1.978 ns; capacitance 26 pins over, worst 135.2 fF
   OPEN  ir           drop/VDD 4.3503 %, drop/VSS 5.3216 % (at most 2)
   OPEN  sdc          scan-mode port budgets [-0.5102, 3.49] ns and [0.5102, 4.51] ns against 0 and 4
   SIGNOFF FAIL tru_top (not signed off): 13 passed; failed: macros; open: routing, ir, slack, clocks, electrical, sdc

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-4 (top-route-4)
     - top-signoff-5 (top-route-5)
   * - shorts
     - 9,076
     - 2,798
   * - worst setup, SS
     - -1,073.6 ps, 757 endpoints
     - -575.9 ps, 262 endpoints
   * - worst hold, FF
     - -471.5 ps, 3,636 endpoints, unrepaired
     - -77.8 ps, 176 endpoints
   * - clock slew at TT
     - 1,229 ps, 260 pins over
     - 400.7 ps, 467 pins over
   * - port skew
     - 63.6 to 66.4 ps against 50
     - met
   * - scan ports without a buffer
     - 11
     - none
   * - macros
     - 9 LEF differences (views of the global route)
     - met; the pending row is stale
   * - static IR drop, VDD and VSS
     - 4.46%, 5.47%
     - 4.35%, 5.32%
   * - power
     - 153.1 mW
     - 153.0 mW

The worst setup paths cross the die: the register file's cells went into the opened strip under partition 1, and the register bridge to partitions 2 and 3 (``csr_ack`` in, ``csr_wdata`` out) now runs about 350 um, as the working of review row 21 through the placement foretold for the performance counter.
The hold misses left after the route are at the receive stages of channel 1 and at the scan inputs, within 80 ps.
The scan-mode port budgets read 0.51 ns off against the mean ``core_clk`` arrival, as on top-route-4, and their cause is not read.

Not run
-------

``lvs`` then ran alone on four jobs (``--only lvs``, 637 s) and failed on 166 shorts in the extracted layout, VDD to VSS among them, against 273 on top-route-4; its other six items passed.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 637 s
           fail shorts: 166 shorts: net744 to trace_valid, VDD to VSS to _00226_ to _00241_, ...

``drc`` ran beside it on ten jobs (``--only drc``, 141 of 702 windows, 1,829 s) and failed 16 of its 19 rule items, every marker shown at x 260 to 277 um and y 10 to 36 um, the foot of the middle logic channel:

.. code-block:: text

   OPEN  drc          3 of 19 items passed, 1829 s
           fail rule/M4.S.2: 366 of 'Min. horizontal spacing between M4 : 40nm' at (267.50, 19.45) in tru_top ...
           fail rule/M4.AUX.3: 126 of 'M4 may not bend' at (260.18, 11.06) in tru_top ...
           fail rule/M5.S.2: 126 of 'Min. vertical spacing between M5 : 40nm' at (264.92, 18.99) in tru_top ...

On top-route-4 the same windows held 1,810 markers of M4.S.2 alone.
The project's own reports (``make -k reports``) were started on the final databases of both levels after sign-off.
Their flat sessions, each level's netlist with its SPEF and a SPEF read for each copy of the partition, gave:

.. list-table::
   :header-rows: 1

   * - session
     - top-route-4
     - top-route-5
   * - flat setup, SS, functional
     - ``core_clk`` -1,708.1 ps (770 endpoints)
     - ``core_clk`` -910.4 ps at ``u_channel3/hold_wdata[17]`` (285 endpoints)
   * - flat hold, FF, functional
     - ``core_clk`` -471.5 ps, ``cfg_clk`` -5.9 ps
     - ``core_clk`` -78.1 ps (190 endpoints), ``cfg_clk`` -3.9 ps (2), ``ch*_clk`` met
   * - flat hold, FF, scan
     - ``core_clk`` -110.8 ps (665 endpoints)
     - ``core_clk`` -29.2 ps (15 endpoints)

The worst flat setup paths are the register bridge from the register file, in the west strip, to the ``csr`` registers of partitions 2 and 3.
The reports' other figures on the same databases:

.. code-block:: text

   report: ok insertion core_clk SS 593.0 ps at u_shadow.g_channel[1].u_receive.head_take[1]$_SDFF_PP1_/CLK over 8147 sinks, target at most 600 ps
   report: FAIL skew core_clk across the hierarchy SS 152.1 ps over 8135 registers, offsets apart, target at most 100 ps
   report: ok offset u_shadow.g_bank[4].u_bank.u_sram.u_ram/clk (fakeram_256x64) core_clk SS -65.6 ps against the domain's mean 503.8 ps
   report: ok offset u_ring0.u_sram.u_ram/clk (fakeram_256x128) core_clk SS +50.0 ps against the domain's mean 503.8 ps
   report: ok hold buffers tru_top 4639, 473.46 um2, 7.78% of 6081.7 um2, target under 10% (6_final.odb)
   report: ok slvt tru_top by count 1.7%, target at most 35% (tru_top 6_final.odb)
   report: ok starting utilization tru_top 53.3% (4570.0 um2 over 8577.0 um2, center), target 50.0 to 54.0% (tru_top 2_floorplan.odb)
   report: ok routed utilization tru_top 49.2% (4218.9 um2 over 8577.0 um2, center), no target after routing
   report: ok channel u_channel0 to u_channel1 5.98 um, target at most 12 um, planned 6 um (6_final.odb)

The shift simulation (``make top-scan-shift``, 152 s) flushed all 71 chains of both levels on the final netlists, with the top's chains now ordered by clock net.
The routed utilization of the center counts only the center's cells; 1,782.3 um2 of cells stand in the edge strips and partition margins, most of them in the two opened south strips.
