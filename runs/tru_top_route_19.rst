Hold judged on sign-off's extraction of the routed result: the flow's changes, the partition laid out again, and top-route-20
=============================================================================================================================

Top-signoff-17 failed ``slack`` on top-eco-9: hold missed by 20.6 ps at FF and 3.9 ps at TT on one shift path in the functional mode, and by 11.0 ps at SS (4 endpoints at TT and FF) on ``scan_in[1]`` and ``scan_in[2]`` in the scan mode, where the functional ECO (top-eco-8) and the scan-mode ECO (top-eco-9) had read no miss at their 5 ps margin (``tru_top_route_18.rst``).
This record gives the causes found, the changes to the flow, and the runs made with them.

Why the ECOs passed what sign-off failed
----------------------------------------

Three causes were found, one in the functional mode and two in the scan-mode sessions.

1. The functional ECO judged hold before its own route and nothing timed the routed result again.
   Top-eco-8's route moved the capturing clock of ``skid_addr[26]`` 33.9 ps later at FF (``tru_top_route_18.rst``), after the repair had judged that path.
   Which of the ECO's changes moved it was not traced; the ECO routes again every net whose cells it changes, clock nets among them, and the session now names each clock net that it routes again.
2. The scan-mode sessions read the SDC before the parasitics.
   The SDC's port budgets take as reference pin the register nearest the mean clock arrival (``at_mean_arrival``), and that register is chosen when the SDC is read, so the ECO's scan-mode session chose it from arrivals without wires, where sign-off and the project's timing reports (``scripts/reports/timing_session.tcl``) read the extraction first.
   The tree step's scan-mode hold repair (``flow/scripts/scan_hold.tcl``) had the same order.
   Measured on the partition's tree database of commit ``97569b3``'s scripts (an OpenROAD session with each order, scan SDC, placement-estimated wires): the SDC read first chose ``cap_addr[24]`` for ``ch_clk`` and ``u_bridge_core.u_ack_sync.stage1`` for ``core_clk``; the wires estimated first chose ``txn_addr[29]`` and ``u_beat_fifo.u_write_sync.stage1[1]``; the scan-mode hold misses before repair were 7 and 11.
3. In the scan mode, the flow's sessions left every register behind a clock gate without a clock.
   The scan SDC holds ``scan_en`` at 1, and ``scan_en`` is the test enable of every clock gate (``tru_clock_gate``, ICGx1); OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, and sign-off times those registers ('signoff help closing', asap7).
   On a stand-in of the top (below), 6,458 of 8,425 registers had no clock arrival in a scan-mode session, and 354 scan-mode hold misses (worst -77.3 ps) showed once they were timed, against 0 before; on the partition's tree database 6,408 registers had none.
   So the scan-mode ECO and the tree step's scan-mode repair judged hold on the registers outside the clock gates alone.
   Top-signoff-17's scan-mode misses lie on paths from ``scan_in[1]`` and ``scan_in[2]``, whose reference pin the second cause moved; whether the third cause also hid misses on top-eco-9 was not measured, since its database was lost with the previous machine.

Changes
-------

- ``flow/tru_top/eco_rounds.sh`` (``make top-eco-rc``, which ``make signoff`` runs): rounds of a functional ECO session, a scan-mode ECO session on the database that the first placed, one route of both sessions' changes, the final report and GDS, then sign-off's extraction of the new final database (``signoff run --only parasitics``) and a check session of each mode on it.
  The rounds end when neither mode has a setup or hold miss at zero margin at SS or FF; the stage fails after ``TOP_ECO_REPAIR_ROUNDS`` (3) rounds with misses left, or at a round that finds nothing to change.
- ``flow/tru_top/eco_timing.tcl``: the check session (``ECO_CHECK``) counts the misses of its mode and writes them; every session reads the parasitics, then the SDC, then the parasitics again (the SDC's ``set_load`` is timed only from the next reading, 'signoff help timing'), and prints the reference pins that the SDC chose; the scan-mode sessions time the registers behind the clock gates.
- ``flow/scripts/scan_gates.tcl``: the scan-mode sessions set the test enable of every clock gate to 0 by case analysis after the SDC, so that the clock passes the gate while its enable is free, as in the functional mode; the gate's rising arc from CLK to GCLK has no condition in the cell's Liberty, so the arrival behind the gate is that with the test enable at 1.
  The gates' enable checks are then timed too, which the scan mode does not need, so these sessions may repair a little more than sign-off asks.
  The SDC is not changed.
- ``flow/scripts/scan_hold.tcl`` (partition and top): the wires are estimated before the scan SDC is read, and the registers behind the clock gates are timed.
  This changes the partition's layout, which is therefore laid out and signed off again (channel-route-7).
- ``flow/tru_top/partition_clocks.tcl``: the functional ECO measures each partition's ``core_clk`` pin on sign-off's extraction, adds the partition's latency from its slow view, and compares it with the mean arrival of the top's registers; a partition more than ``ECO_PARTITION_CLOCK_TOLERANCE`` (15 ps) early gets up to four BUFx4 at the end of its clock chain, beside its pin, before the timing repair.
  A late partition is reported and not changed.
- ``make top-eco-scan-rc`` (the scan-mode ECO of top-eco-9) stays in ``mk/flow_top.mk`` with the commit at which it ran (``748d9f1``); ``make signoff`` no longer runs it.
- The top's steps are pinned at eleven threads (``TOP_THREADS``), which leaves four for the partition's sign-off beside them.

The stand-in of the top
-----------------------

The ECO sessions were tried before the top was laid out again, on a stand-in made outside the repository: the top's flow to its tree database on four threads, with the committed partition views in place of the partition's build (a text file in place of its GDS), and per-corner SPEFs from ``estimate_parasitics -placement -spef_file`` in place of sign-off's extraction.
Its figures are those of a placed database, not of a routed one, and serve only to show what the sessions do.

.. code-block:: text

   check, functional mode:  eco: check functional mode: 5 setup and 361 hold misses at zero margin, written to .../check_func.txt
   check, scan mode (before scan_gates.tcl):  partition_clocks: 6377 registers on core_clk have no clock arrival in this session ...
   functional ECO session:
     partition_clocks: u_channel0 core_clk pin at  407.8 ps, ...  -54.9 ps from the mean of the top's registers ( 598.9 ps)
     partition_clocks: u_channel1 core_clk pin at  379.4 ps, ...  -83.4 ps from the mean of the top's registers ( 598.9 ps)
     partition_clocks: u_channel0: added eco_partition_clock_buffer_0, -54.9 to -30.8 ps
     ...
     eco: 5 buffers added to the partitions' core_clk chains
     partition_clocks: u_channel0 core_clk pin at  457.3 ps, ...   -5.5 ps ...
     partition_clocks: u_channel1 core_clk pin at  454.2 ps, ...   -8.6 ps ...
     eco: 0 setup and 8 hold misses after the repair
   scan-mode ECO session on the functional session's placed database:
     eco: test enable of 188 clock gates set to 0 for timing; registers without a clock arrival: 6458 before, 0 after
     eco: 0 setup and 2 hold misses before ... eco: 0 setup and 0 hold misses after the repair

The check session counted the stand-in's misses and wrote them, which ``eco_rounds.sh`` reads as a failed round.
The route, the final step and the extraction of a round were not tried on the stand-in.

Channel-route-7 and channel-eco-10
----------------------------------

The partition was laid out again on this machine (2.0 GHz cores) from an empty build folder with commit ``23f0353``'s scripts, on eight threads: ``make channel-final``, ``make channel-eco``, ``make channel-abstract``, ``make handoff-channel`` and ``make views VIEW_LEVELS=tru_channel``.
Its synthesis, floorplan, placement and tree are those of channel-route-6; the tree step's scan-mode repair is the first step that differs.

.. code-block:: text

   scan_hold: test enable of 130 clock gates set to 0 for timing; registers without a clock arrival: 6408 before, 0 after
   scan_hold: 52 hold misses in the scan mode          (7 with the earlier order and the gated registers untimed, by the probe above)
   scan_hold: 0 hold misses left in the scan mode
   detailed route: 13,273, 2,128, 1,681, 173, 34, 7, 3, 3 and 0 violations (3 h 31 min, peak 12.2 GB)
   channel-eco-10: eco: buffered 28 scan ports; sized up 10 drivers
                   round 1 stopped on DRT-1231 at cmp_value[35]/SE; round 2: 620, 16, 6 and 0 violations

The hand-off's LEF differs from channel-eco-9's only in the obstruction rectangles of the Vt layers (0.085 um from the left edge in place of 0.175); the pins are unchanged, and the three timing views change with the layout.

Channel-signoff-12 (every check, four jobs, ``--record``, default out folder, beside the top's floorplan, placement and tree step):

.. code-block:: text

   PASS  rebuilt, lvs, equiv, electrical, parasitics, slack, corners, crossings, routing, clocks, sdc, power, bench,
         coverage, rtl, ir, drc, gatesim, mutants, goals and the rest
   slack: setup/func/SS +57.8 ps (csr_req to _39044_/ENA); hold/func/FF and hold/scan/FF +2.3 ps (cap_data[59] to cap_data[62]/SI);
          hold/func/SS and hold/scan/SS +16.8 ps; hold/func/TT and hold/scan/TT +8.3 ps
   ir: 0.26% (VDD), 0.29% (VSS); mutants 30 of 30, control 18 of 20; coverage 99.4% of lines, 97.6% of branches
   SIGNOFF PASS tru_channel: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   figures: ... cell_area_um2=4476.8 setup_slack_ns=0.057773 hold_slack_ns=0.002322

Against channel-signoff-11 on channel-eco-9, hold at FF rose from +0.4 to +2.3 ps, and the cell area from 4,461.8 to 4,476.8 um2.
``make hold-buffers`` on channel-eco-10: ``report: ok hold buffers tru_channel 692, 70.61 um2, 1.57% of 4508.6 um2, target under 8%`` (535 cells, 1.21% on channel-eco-9); its top part failed, since the build holds no final database of the top.

Top-route-20
------------

The top's flow started on channel-eco-10's build with commit ``23f0353``'s scripts on eleven threads: floorplan, placement and the tree step ran (12:00 to 12:45 on this machine), and its global route ran; it was stopped in its detailed route (below), and its ECO rounds and sign-off were not run.
So top-eco-9 (commit ``748d9f1``'s scripts, on channel-eco-9) stays the top's last finished layout, with top-signoff-17's figures.

The partition's new views changed the top's placement, and with it the tree: the tree step's estimate at SS, against top-route-19's (``tru_top_route_18.rst``):

.. code-block:: text

   post_cts: u_regfile.stage_watch_sel[7]$_SDFF_PN0_ at 571.3 ps, no change on its way helps
   post_cts: 7 changes in 35 tries on core_clk, registers from 471.8 to 571.3 ps       (top-route-19: 449.8 to 529.3 ps)
   post_cts: core_clk registers clocked from  472.7 to  571.3 ps, mean  489.7 ps          (top-route-19: mean 461.0 ps)
   post_cts: u_channel0 .. u_channel3 core_clk pins at 348.6, 358.9, 356.0 and 352.5 ps
   functional repair of the tree step: 2,395 hold endpoints, 3,343 delay cells, worst hold +2.4 ps against its 10 ps margin
   scan_hold: test enable of 188 clock gates set to 0 for timing; registers without a clock arrival: 6458 before, 0 after
   scan_hold: 773 hold misses in the scan mode   (top-route-19: 276, with the gated registers untimed)
   scan_hold: 1,647 endpoints under its 10 ps margin, 1,726 delay cells, 0 misses left (worst +9.75 ps)

The scan-mode repair's figures come from a session that estimates the clock wires differently from the tree step.
The tree step estimates them with M5's resistance and capacitance (``flow/scripts/pre_cts.tcl``, ``set_wire_rc -clock -layer M5``), and that setting lasts through its session; ``scan_hold.tcl`` runs in a session of its own and sources only the platform's ``setRC.tcl``, whose clock wires have nearly three times M5's resistance.
Two OpenROAD sessions on top-route-20's tree database with the platform's setting (``setRC.tcl``, wires estimated before the SDC) read 775 hold misses with the functional SDC, where the tree step's own repair had ended at +2.4 ps, and 773 with the scan SDC; the worst of both is the same path, ``u_channel1/beat_data[92]`` to ``u_ring1.capture_data[92]/D``, -87.3 ps at FF, whose capture clock spends 112.8 ps in one leaf buffer (``clkbuf_leaf_32_core_clk_regs``).
So the 773 scan-mode misses and most of the 1,726 delay cells follow from the clock-wire estimate, not from the scan mode; with the gated registers untimed, as before, that estimate showed on fewer registers (276 misses on top-route-19).
The partition's ``scan_hold.tcl`` session has the same difference (channel-route-7's 52 misses were read with it).
The same session with the scan SDC and ``set_wire_rc -clock -layer M5`` after ``setRC.tcl`` read 0 hold misses on that database, all 8,425 registers clocked (worst path +9.0 ps at FF on ``u_ring1.capture_data[92]``).
Top-route-20 was stopped in its detailed route, since its tree step's delay cells came from the platform's estimate, and in the present scripts ``scan_hold.tcl`` takes the tree step's setting; with it the partition's layout changes again, so both levels are to be laid out again, and channel-eco-10 is the partition of commit ``23f0353``'s scripts.
The present ``scan_hold.tcl`` on the partition's tree database (the same as channel-route-7's) read ``scan_hold: 16 hold misses in the scan mode`` and left 0, where channel-route-7's read 52 with the platform's setting; the partition's layout from there on was not run.

Two risks follow for the targets that top-eco-9 meets.
The trim stopped 46.3 ps above its 525 ps cap, where top-route-19's stopped 4.3 ps above, and top-route-19's routed top read 28.2 ps more than its estimate at the latest sink (557.5 against 529.3 ps), so the 600 ps insertion target is at risk on this tree.
The scan-mode repair added 1,726 delay cells to the tree step's 3,343, most of them against the platform's clock-wire estimate, and the hold-cell share of 10% was at risk with that estimate.
