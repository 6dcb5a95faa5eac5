Routed ECOs on top-route-14
===========================

Three routed ECOs ran on copies of top-route-14, each from ``flow/tru_top/eco_timing.tcl`` and the route rounds of ``eco_route.tcl`` on eight threads, with sign-off's own SS and FF extraction of the database that they repair (``ECO_SPEF_DIR``).
Top-route-14 itself is described in ``runs/tru_top_route_14.rst``; its ``drc`` run, which had not ended when that record was written, passed in a run of its own (``signoff run signoff/tru_top.toml --only drc -j 4``, 3,046 s).

Top-eco-2: clock leaf split and repair with wire loads
------------------------------------------------------

Top-eco-2 is the ECO whose repair session was described in ``runs/tru_top_route_14.rst`` (14 clock leaves split, 106 buffers on 99 nets for slew, 51 hold cells, 205 cells on 375 nets).
Its second route round was started again with the first round's net (``net11245``) already in the list, and ended clean after seven passes in 65 minutes (5,107, 305, 170, 12, 9, 9 and 0 violations; peak 27.3 GB).

Sign-off of its database (``--only slack,electrical,clocks``, out folder ``build/signoff_eco1``):

.. list-table::
   :header-rows: 1

   * - check
     - top-route-14 (top-signoff-14)
     - top-eco-2
   * - setup at SS
     - -56.5 ps, 11 endpoints
     - -96.5 ps, 7 endpoints (``window_base`` to the skid stage's clock gate of channel 1)
   * - hold
     - met
     - -58.2 ps at SS, -59.9 ps at FF on 31 endpoints (``u_watch_east.stage_lo[10]`` to the SI pin of ``slot_row[1]`` of channel 0's receive stage)
   * - slew at SS, TT, FF
     - 277, 10 and 6 pins, worst 0.452 ns
     - 123, 24 and 12 pins, worst 0.717 ns
   * - capacitance
     - met
     - 8 pins at SS, worst 35.9 fF at ``split/Y`` against 23.04
   * - clock slew at TT
     - 90.4 ps on 42 pins
     - 66.6 ps on 4 pins

Two causes were read from the reports:

- The repair had the extraction only, so every net that it created had no wire at all (``EST-0027 no estimated parasitics. Using wire load models``).
  Its repeaters (``wire15996``, ``wire15907`` and others), load buffers (``load_slew15955``) and the setup repair's load split (``split``) came out of the route driving 25 to 36 fF, with up to 0.72 ns of slew.
- The split copies of the clock leaves hang on the leaf's input net.
  At channel 0's head-slot gate that net went to 52.4 fF behind a BUFx8, and the far half's registers were clocked 58 ps later, which missed hold at every corner.
  The split did take the clock slew from 42 pins to 4.

A third ECO on top-eco-2's database, with the same script and the partitions' early derate below, was stopped in its route, since it would have repaired its own new nets blind again.
Its repair session read 8 setup and 156 hold misses on top-eco-2 and split four more leaves.

Top-eco-3: sizing on the extracted wires
----------------------------------------

The script was changed (commit ``eeb75e7``), and the ECO ran again on a fresh copy of top-route-14:

- Slew and capacitance are repaired by sizing up the driver of each net over its limit to the next stronger cell of its family (``flow/tru_top/eco_sizing.tcl``), so that every net keeps its extracted wires.
  Clock pins are held to 55 ps at SS there (``ECO_CLOCK_SLEW``).
- Setup is repaired by sizing and Vt swaps only (``-skip_buffering -skip_gate_cloning``).
  Pin swaps and buffer removal are left out, since they rewire pins of cells that keep their master and place, which the search for changed cells does not see.
- The clock leaf split is off (``ECO_CLOCK_LEAF_SLEW`` empty).
- Hold repair scales the partitions' early cell delays by 0.80 in place of the SDC's 0.95 (``ECO_PARTITION_EARLY_DERATE``).
  The partition's view has one arc an output, its late path, and flat timing of top-route-14 read the early path at 0.82 of it (design review row 39).
  Placing a source of estimates beside the extraction was tried first and stops the repair (``EST-0104 inconsistent parasitics state``).

.. code-block:: text

   eco: early cell derate 0.80 on 4 partitions
   eco: 14 setup and 133 hold misses before
   eco_sizing: round 0, 277 pins over their slew or capacitance limit, 91 drivers: 88 sized up, 3 at their strongest or fixed
   eco_sizing: round 1, 30 pins over their slew or capacitance limit, 6 drivers: 3 sized up, 3 at their strongest or fixed
   eco_sizing: round 2, 26 pins over their slew or capacitance limit, 5 drivers: 2 sized up, 3 at their strongest or fixed
   [INFO RSZ-0051] Resized 26 instances: 11 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 0 setup and 0 hold misses after the repair
   eco: 254 new or resized cells on 643 nets

Its route ran in one round (``net11245`` already in the list) and ended clean after eight passes in 63 minutes (5,357, 531, 282, 27, 6, 5, 5 and 0 violations; peak 29.3 GB); fill, the final report and the GDS followed.

Top-signoff-15 on top-eco-3
---------------------------

Every check ran in one run on eight jobs with ``--record`` (``signoff run signoff/tru_top.toml -j 8 --record``).
The machine was shut down before the run ended, and its build folder was lost with it.
What the run had printed by then:

- Passed (22): ``lock``, ``rebuilt``, ``placement``, ``size``, ``structure``, ``design``, ``grid``, ``equiv``, ``parasitics``, ``corners``, ``bench``, ``crossings``, ``lvs``, ``coverage``, ``rtl``, ``power``, ``macros``, ``constrained``, ``exceptions``, ``sdc``, ``ir`` (1.30% on VDD, 1.83% on VSS) and ``routing``.
- Failed: ``slack`` (setup -3.372 ps at SS on 1 of 18,676 endpoints, ``u_shadow.g_channel[2].u_receive.receive_cmd[0]`` to the receive stage's clock gate enable; hold met at every corner in both modes), ``electrical`` (28, 8 and 15 pins over the slew limit at SS, TT and FF, worst 0.412 ns at ``place10731/A`` and 0.404 ns at the ``SE`` pin of a clock gate on the test-enable net at FF; capacitance met), ``clocks`` (90.35 ps of clock slew at TT on 45 pins) and ``gatesim`` (the 'tool:' row).
- Not ended: ``drc``, ``mutants``, ``levels``, ``goals`` and ``record``.

``runs/signoff.csv`` holds the figures that the run's ``--record`` wrote (setup -3.372 ps, 151.656 mW).

The project's own reports on top-eco-3 (``make flat-timing``, ``clock-report``, ``hold-buffers``, ``slvt-share``, ``utilization``, ``channel-widths``, ``top-scan-shift``, ``gatesim-top-final``, ``skew-schedule``) gave the figures of the README's table: flat setup -3.37 ps on the same endpoint, flat hold met (+4.47 ps at FF on ``core_clk``, -22.26 ps on 110 endpoints on top-route-14), ``core_clk`` insertion 563.7 ps, skew across the hierarchy 148.2 ps, SRAM offsets 40.6 to 106.4 ps early, 4,654 hold cells (6.73%), all 74 chains flushed and 15 of 15 gate-level runs passing.

Top-eco-4: a second round on top-eco-3
--------------------------------------

The ECO ran again on a copy of top-eco-3 with sign-off's extraction of top-eco-3 and the driver sizing that reads the clock pins one by one (``tru_clock_slew_drivers`` in ``eco_sizing.tcl``).
Its repair session printed:

- 1 setup and 0 hold misses before the repair;
- clock pins over 55 ps at SS: 69, then 48 after sizing, whose drivers are the strongest buffer (``BUFx16f``);
- 31 data pins over the slew limit whose drivers are at their strongest;
- 1 Vt swap and 2 hold cells, 24 cells changed on 49 nets.

Its route was in progress when the machine was shut down, so its result is not known.
The remaining slew and clock slew pins are on nets whose drivers cannot grow further: they need buffering or splitting with wires that the repair can see, which the ECO does not do (design review row 40).
