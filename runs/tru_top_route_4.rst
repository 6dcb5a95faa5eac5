Top route to GDS with violations
================================

Run top-route-4 takes top-place-13 from its global route (``5_1_grt.odb`` of top-route-3, ``tru_top_place_5.rst``) through a detailed route bounded to three passes, fill, the final report and the GDS, so that every check of the top has a first figure.
Hold is left unrepaired (``HOLD_SLACK_MARGIN=-600``), as in top-route-3, and antenna repair after the route is left out.
The GDS merges the partition's GDS after its scan-port ECO (channel-eco-5, ``channel_signoff_1.rst``).

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tru_top/config.mk NUM_CORES=10 \
     HOLD_SLACK_MARGIN=-600 DETAILED_ROUTE_END_ITERATION=2 MAX_REPAIR_ANTENNAS_ITER_DRT=0 \
     do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   make ... do-finish
   make ... do-gds

A first attempt at four passes was killed by the kernel for memory in its second pass, while the partition's ECO and a check of the router ran beside it, and was started again with the bound that it has here.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time on ten threads
   * - first
     - 50,624
     - 25 minutes
   * - second
     - 37,563
     - 27 minutes
   * - third
     - 38,524
     - 27 minutes

The third pass did not lower the count.
The router's report of the last pass, binned by place, shows where the route fails:

.. code-block:: text

   x 200-220 um:    417      y  0-10 um:  9,903
   x 220-240 um:  6,578      y 10-20 um: 14,400
   x 240-260 um: 10,142      y 20-30 um:  3,641
   x 260-280 um: 11,486      y 30-40 um:  1,143
   x 280-300 um:  1,106      y 40 um and up: 2,074
   x 300-320 um:    879
   layers: M2 10,185, M4 7,049, M3 6,575, M6 2,312, M5 2,026
   kinds: end-of-line keep-out 10,000, short 9,702, metal spacing 4,336

Nine tenths of the violations lie in one patch about 80 um wide and 30 um deep, in the south band under the middle of the center region (x 220 to 300 um of 535, the band and the channel beside it).
The band holds the register file, the sequencer and the drain beside the trace and trigger pins, and the nets that cross the bank columns at the band's height pass through it too.
The bank columns and the partitions route with few violations.
So the top's next floorplan must give the middle of the band more room (a deeper band, or the band's logic spread along the center's width at a lower density) before the route can converge; more passes on this placement did not help.

Routed picture (``make top-picture-routed``, M2 to M7): ``tru_top_routed.png``.

Sign-off and the project's reports
----------------------------------

Run top-signoff-4 is ``signoff run signoff/tru_top.toml -j 6 --only ...`` on the final database and GDS, leaving out the function checks that CI runs, ``rtl``, ``drc`` and ``lvs``:

.. code-block:: text

   PASS  placement, size, structure, grid, equiv
   FAIL  crossings    static/scan_in: matches no crossing that an earlier entry has not taken
   FAIL  macros       lef/tru_channel: 9 differences from the LEF that the layout was made with
   open  routing      9,076 shorts; 30,279 violations of the technology LEF's rules
   open  slack        setup/func/SS -1.0736 ns; hold/func/FF -0.47148 ns, 3,636 of 15,088 endpoints
   open  clocks       slew/func/TT 1229.3 ps at u_regfile.stage_lo[3]/CLK; port skew 63.6 to 66.4 ps
   open  electrical   2,001 pins over the slew limit at SS; 11 scan ports without a buffer
   open  ir           drop/VSS 5.4694 %, drop/VDD 4.4574 % (at most 2)
   open  sdc          scan-mode port budgets [-0.5224, 3.478] ns against 0 and 4
   ERROR goals        bench_shadow_writes_per_kcycle not measured (bench left out by --only)

Corners, parasitics, power (153.1 mW), constraints, exceptions and ``levels`` passed their items and failed only on the pending rows of the earlier top, which were removed.
The crossing entry for the scan inputs matched nothing, because the functional SDC times them from ``core_clk`` and ``cfg_clk``, and was removed from the configuration after this run; ``crossings`` then passed on the same database (``--only crossings``, 9 of 9 items).
``macros`` fails because the top was placed and routed on the partition views from its global-route database, whose LEF has other obstructions than the final one that sign-off reads.

The project's reports (``make -k reports``) on the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - report
     - figure
   * - flat setup, SS, functional
     - ``core_clk`` -1,708.1 ps (770 endpoints), ``ch*_clk`` +239.0 ps, ``cfg_clk`` met
   * - flat hold, FF, functional
     - ``core_clk`` -471.5 ps (3,195 endpoints), ``cfg_clk`` -5.9 ps, ``ch*_clk`` +0.4 ps
   * - flat hold, FF, scan
     - ``core_clk`` -110.8 ps (665 endpoints), ``ch*_clk`` +5.9 ps
   * - ``core_clk`` insertion and skew across the hierarchy, SS
     - 925.4 ps, 473.2 ps (latest sink behind a shorted clock wire)
   * - partition trees, SS
     - ``ch_clk`` 265.6 ps and 52.5 ps, ``core_clk`` skew 24.5 ps
   * - SRAM clock offsets, SS
     - 9.7 to 71.4 ps early against the mean of 518.2 ps
   * - hold buffers
     - partition 437 (0.99%), top none
   * - SLVT share
     - partition 0.7%, top 2.5%
   * - utilization
     - partition 64.0% routed, top center 61.8% routed (53.3% at the start)
   * - channels between partitions
     - 5.98 um
   * - shift simulation (``make top-scan-shift``)
     - all 71 chains flushed on the final netlists, 126 s

The partitions' north inputs read -87 ps of hold with the top alone on the partition's views and +0.4 ps in flat timing.
A likely reading, not yet tested: the views count hold from the partition's clock pin, while the partition's own port budgets count from its registers' mean clock arrival, about 230 ps later at SS, so the top alone sees a miss that the flat netlist does not.
The hold repair at the top must therefore be judged in flat timing, or on views that carry the partition's clock latency.

``rtl`` and ``lvs`` then ran on the same database (``--only drc,lvs,rtl``, four jobs): ``rtl`` passed its 6 items, and ``lvs`` failed on 273 shorts in the extracted layout, VDD to VSS among them, as the route's shorts lead one to expect.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 132 s
   FAIL  lvs          6 of 7 items passed, 810 s
           fail shorts: 273 shorts: VDD to VSS to _00021_ to _00023_, net2380 to net518 to scan_in[66] to scan_in[70], ...

Not run
-------

The function checks of the top ran in CI only.
``drc`` was started in the same run and stopped after 51 of its 141 windows, then run alone on twelve jobs (``--only drc``, 20 minutes).
It fails 18 of its 21 items, every marker shown lying at x 233 to 271 um and y 8 to 27 um, the patch of the south band where the route ended with violations:

.. code-block:: text

   FAIL  drc          3 of 21 items passed, 1182 s
           fail rule/M4.S.2: 1810 of 'Min. horizontal spacing between M4 : 40nm' at (257.12, 18.35) in tru_top ...
           fail rule/M5.S.2: 628 of 'Min. vertical spacing between M5 : 40nm' at (257.29, 17.01) in tru_top ...
           fail rule/M4.AUX.3: 598 of 'M4 may not bend' at (249.38, 9.98) in tru_top ...
           note: the deck ran on 141 of the die's 702 windows; --seed draws others
The top's scan-mode hold step was not run.
