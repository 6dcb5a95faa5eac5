Top-route-16 and top-eco-6: the RTL repairs laid out
====================================================

Top-route-16 lays out the RTL with the three repairs of design review rows 43 to 45 (hits released with the grant, the register port's sampled core reset, the window move).
It runs the committed make targets from an empty build folder on eight threads (``make top-route``, the flow's fill and final report, then ``make top-eco-rc``).
The top is laid out on the committed copies of the partition's views (``flow/tru_top/channel_views``), because the partition was laid out again beside it for its own sample of the core reset (``channel_route_2.rst``).
The tree step splits clock leaves wider than 30 um with the driver counted in the box (commit ``a72e1ec``, first run here), and the global route step repairs slew with its 30% margin and scales the partitions' early arcs by 0.80 for its hold repair, as top-route-15 did.

A first attempt re-synthesized the top inside ``make top-route``, because a file of ``rtl/`` changed after its synthesis had started, and its global route then started from the tree step's database without the scan-mode hold repair.
It was stopped in its global route, and ``make top-route`` was run again, which ran ``scan_hold.tcl`` on the unchanged tree database before the route.
Both passes gave the same synthesis, placement and tree to the printed figure.

Flow
----

.. code-block:: text

   synthesis: 34,710 cells (34,950 before the repairs, the hit delay line being shorter)
   clock_leaves: round 0, 197 leaf nets over 55 ps or 30 um
   clock_leaves: 204 buffers added, 7 leaf nets still over 55 ps or the span
   post_cts: core_clk registers clocked from  457.3 to  564.2 ps, mean  487.7 ps     (top-route-15: 474.0 to 570.8, mean 489.8)
   scan_hold: 114 hold misses in the scan mode, 0 left                                (top-route-15: 234)
   global route step: 532 slew misses, 971 buffers in 402 nets; setup repair from -109.9 ps (120 endpoints) to +0.4 ps;
                      hold: 441 endpoints, 106 delay cells, worst +6.4 ps against the 10 ps margin (33 min 32 s)
   detailed route: 26,355, 6,950, 5,921, 451, 28, 14, 2, 2 and 0 violations (54 min 34 s, peak 28.6 GB)

The seven leaves left over 55 ps in the tree step's estimate each drive one sink, on the receive stages' gated trees of channels 1 and 2.
The incremental global routes after the repairs each reported two gcells at the center's midline (x = 276 um) over their capacity by one track; the detailed route cleared them.

Sign-off before the ECO
-----------------------

``signoff run signoff/tru_top.toml --only parasitics,slack,electrical,clocks -j 4`` on top-route-16 (out folder ``build/signoff_r16``):

.. list-table::
   :header-rows: 1

   * - check
     - top-route-15
     - top-route-16
   * - setup at SS
     - -78.0 ps, 6 endpoints
     - -53.8 ps, 7 endpoints (``u_core_reset.stage2`` through the reset fan-out to a clock gate's enable)
   * - hold
     - -1.0 ps at FF, 1 endpoint
     - -15.0 ps at FF on 15 endpoints (``ch3_addr[13]`` to ``u_channel3/ch_addr[13]``), -3.9 ps in the scan mode at SS on one scan input
   * - slew at SS, TT, FF
     - 16, 10 and 13 pins, worst 0.402 ns
     - 44, 10 and 13 pins, worst 0.496 ns (``_56573_/A1``)
   * - clock slew at TT
     - 80.1 ps on 27 pins
     - met on every pin

The split of wide clock leaves with the driver in the box removed the last clock slew misses, so ``clocks`` passes for the first time, and its pending row goes.

Top-eco-6
---------

``make top-eco-rc`` on top-route-16 took 33 minutes:

.. code-block:: text

   eco: early cell derate 0.80 on 4 partitions
   eco: 7 setup and 4 hold misses before
   eco_sizing: round 0, 48 pins over their slew or capacitance limit, 14 drivers: 11 sized up, 3 at their strongest or fixed
   eco_sizing: round 2, 13 pins over their slew or capacitance limit, 4 drivers: 1 sized up, 3 at their strongest or fixed
   eco: 0 setup and 0 hold misses after the repair
   eco: 79 new or resized cells on 168 nets
   eco_route: 780, 36, 11, 2, 2 and 0 violations, one round


Sign-off of top-eco-6
---------------------

The partition's new layout was signed off first (channel-signoff-10 on channel-eco-8, SIGNOFF PASS, ``channel_route_2.rst``), its views and the top's hand-off views were written and committed (``make handoff-top``, ``make views``), and top-signoff-16 ran every check on eight jobs with ``--record``, beside the partition's run on four:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed: tru_channel is not drawn as in its library
   OPEN  electrical   slew/func/SS: 1 pins over; worst u_shadow.g_channel[3].u_receive.u_skid_gate.u_icg/SE 0.3666 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.014961 ns, ch3_addr[13] to u_channel3/ch_addr[13]; 12 of 18712 endpoints miss
                      hold/scan/SS: -0.005381 ns, scan_in[8] to u_shadow.g_channel[1].u_receive.slot_data[39]/SI
   FAIL  macros       lef/tru_channel: 9 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  clocks       16 of 17 items passed: nothing fails under the pending row tru_top:clocks: remove the row
   OPEN  gatesim      18 of 24 items passed (bridge, resets and the run with core_reset_test_mode, on both netlists)
   FAIL  drc          2 of 3 items passed: tru_channel is not drawn as in its library
   FAIL  levels       tru_channel: no run of its own has judged this GDS
   OPEN  goals        die_area_um2: 65877 (at most 60200)
   SIGNOFF FAIL tru_top (not signed off): 21 passed; failed: macros, drc, lvs, clocks, levels; open: gatesim, slack, electrical, goals
   figures: setup_slack_ns=0.005468 hold_slack_ns=-0.014961 power_mw=134.045 ir_drop_pct=1.92

Setup is met at every corner, and ``clocks`` fails only on its pending row, which is now removed.

``macros``, ``lvs``, ``drc`` and ``levels`` fail for one cause.
The top is laid out on the committed copies of channel-route-4's views, and its GDS took the partition's GDS as it stood at the top's ECO (channel-eco-7).
The partition's final layout (channel-eco-8) has its obstructions 0.054 um further west on nine layers, and its drawing differs from channel-eco-7's.
The hold misses at ``u_channel3/ch_addr`` have the same cause: the new view asks for 72.9 ps of hold at ``ch_addr[13]`` at FF, where the copy that the top was repaired against asks for 51.1 ps.
Sign-off holds the top to the partition as built, so the top must be laid out again on the new views; with this machine's times that is about three hours of flow and one of sign-off, which did not fit in this session.

The command's gate-level simulator fails ``bridge`` and ``resets`` as before ('tool:' row), and also the run that carries ``core_reset_test_mode``, where register accesses get no acknowledge after ``test_mode`` rises; the project's own gate-level run passes all 16 runs on the final netlist (``make gatesim-top-final``).
That failure is not yet diagnosed.
