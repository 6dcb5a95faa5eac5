Partition laid out again for the sampled core reset
===================================================

The partition's channel side now samples ``core_rst_n`` with two plain ``ch_clk`` flops (``u_core_reset_ch``, design review row 43), so its netlist changed and it was laid out again with the committed targets on eight threads, from an empty build folder: ``make channel-final``, ``channel-eco``, ``channel-abstract`` and ``handoff-channel``.

Channel-route-5
---------------

Synthesis gave 23,766 cells (24,028 for channel-route-4), and the placement, tree and global route ran as before in 12 minutes.
The detailed route ended clean after nine passes in 1 h 37 min, beside the top's global route:

.. code-block:: text

   11,874, 2,235, 1,630, 189, 35, 14, 8, 8 and 0 violations        (channel-route-4: 12,732, 2,396, 1,670, 90, 23, 19, 19, 0)

CI's flow check on the placed partition then failed on the new synchronizer's first stage, ``check_flow: FAIL unconstrained endpoint u_core_reset_ch.stage1$_DFF_P_/D``.
The SDC's ``set_max_delay 1000`` from the reset ports times that path (``report_checks``: 74.5 ps against a required 984.9 ps), but ``check_setup`` lists an endpoint of an unclocked port anyway.
The check now counts ports that a max delay of their own starts from as it counts false-path ports, and its planted fault still fails.

Channel-eco-7
-------------

The scan-port ECO stopped in its route on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin cmp_mask\[341\]$_DFF_P_/SE does not have access point
   Error: eco_scan_ports.tcl, 130 DRT-1231

Its route now runs in rounds, as the top's does (``flow/scripts/eco_route.tcl``): the first round named the pin's net, and the second routed clean (58, 1, 5 and 0 violations).
Channel-signoff-9 on this database (every check, four jobs, 45 minutes) passed 27 checks and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 348 s
         fail slew/func/SS: 15 pins over; worst cmp_low[223]$_DFF_P_/SI 0.3392 ns (at most 0.32), cmp_high[247]$_DFF_P_/D 0.3362 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 349 s
   figures: synth_cells=23766 die_area_um2=7387.4 cell_area_um2=4461.6 power_mw=4.3465 setup_slack_ns=0.05795 hold_slack_ns=0.000426

The 15 pins lie on nets of the comparator settings and two placement buffers, whose drivers the flow left at small sizes; channel-route-4 had none over.

Channel-eco-8
-------------

The ECO now also sizes up the drivers of nets over the slew limit on the flow's extraction, against 290 ps to cover its difference from sign-off's 320 ps, with the top's ``eco_sizing.tcl``.
It was run from the route's database again (the flow's fill and final report, then ``make channel-eco``), so that it repeats what ``make channel-final`` and ``make channel-eco`` build:

.. code-block:: text

   eco: buffered 28 scan ports
   eco_sizing: round 0, 42 pins over their slew or capacitance limit, 10 drivers: 10 sized up, 0 at their strongest or fixed
   eco_sizing: round 1, 0 pins over their slew or capacitance limit, 0 drivers
   eco_route: 576, 39, 24, 1, 1 and 0 violations, one round

The sized cells moved the pin that had stopped channel-eco-7, so its route needed no second round.
Its views are the committed ``views/tru_channel``, which differ from channel-route-4's only in the west edge of the obstructions (0.175 um in place of 0.229 um) and in the timing arcs.
