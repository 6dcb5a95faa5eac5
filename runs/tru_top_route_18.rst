Top-route-19 and its ECOs: the top on the partition's signed-off layout
======================================================================

Top-signoff-16 failed ``macros``, ``lvs``, ``drc`` and ``levels`` on top-eco-6, and missed hold by 15.0 ps at ``u_channel3``'s ``ch_addr`` inputs (``tru_top_route_17.rst``).
The cause lay in the flow: the top read the partition's LEF and Liberty from committed copies of channel-route-4's views (``flow/tru_top/channel_views``), and its GDS from the partition's build, which held channel-eco-7's drawing at the top's ECO and channel-eco-8's at sign-off.
The top was placed, routed and repaired against one partition layout and assembled with the drawing of another.

Changes
-------

- Commit ``f0d078a``: ``flow/tru_top/config.mk`` takes the partition's LEF, slow and fast views and GDS from one folder, the partition's build (``CHANNEL_BUILD``), whose sign-off judges the same files; the committed copies are removed.
  The floorplan step (``outline.tcl``) writes the four files' SHA-256 sums to ``channel_inputs.sha256`` and stops unless all four exist; ``make top-channel-check`` compares them after the tree, global route, detailed route, final and ECO steps and before the top's hand-off, and fails when the partition has changed since the floorplan.
  Seen failing on the sums of the removed copies (three files FAILED) and on a missing record.
- Commits ``b787aa9`` and ``01e53f8``: the tree step (``post_cts.tcl``) trims the latest branches of ``core_clk`` after the SRAMs' and partitions' clock chains are hung (details below).
- Commit ``748d9f1``: a scan-mode ECO (``make top-eco-scan-rc``) repairs hold in the scan mode alone on sign-off's extraction of the functional ECO's final database; ``make signoff`` runs it after the functional ECO.
  The functional SDC declares the scan inputs false paths, so the functional ECO cannot see a shift path from a scan port, and top-signoff-16 had found ``scan_in[8]`` 5.4 ps short at SS in the scan mode.

The trim of ``core_clk``
------------------------

On top-eco-6 ``make clock-report`` read 620.1 ps of insertion at ``u_shadow.g_channel[1].u_receive.slot_passes[0]``, a head-slot flag of channel 1's receive stage, under that slot's head gate deep in the stage's gated tree.
The trim takes the latest register, and on its way to the root tries two changes in turn: hanging the nearest clock gate one level higher (on the input net of the buffer that drives it), or sizing a buffer up (BUFx4 to BUFx8, BUFx12f, BUFx16f).
It keeps a change only if the register comes at least 2 ps earlier, no register of the clock comes later than the latest before it, and no register of the changed cone comes earlier than the clock's earliest; otherwise the change is undone.
It stops at ``CLOCK_TAIL_CAP`` (525 ps in the tree step's SS estimate), after 60 rounds or 150 tries, or when no change on the latest register's way helps.

Two simpler forms were tried on top-eco-6's tree database and rejected, as the comment in ``post_cts.tcl`` records: moving single registers to an earlier net, and accepting a change by its own register alone, each made other registers later.
The trim first ran right after the split of wide leaves (top-route-18's first tree step, on the previous machine); it made no change there, because the latest register then sat at 513.2 ps, and the SRAMs' and partitions' chains hung after it made registers up to 30 ps later (543.3 ps).
So it runs after the chains (commit ``01e53f8``).

The tree step of top-route-19, which repeats top-route-18's second tree step to the printed figure:

.. code-block:: text

   clock_leaves: 181 buffers added, 7 leaf nets still over 55 ps or the span
   post_cts: hung u_shadow.g_channel\[1\].u_receive.g_slot\[0\].u_head_gate.u_icg above delaybuf_47_core_clk (543.3 to 525.1 ps)
   post_cts: sized delaybuf_13_core_clk to BUFx16f_ASAP7_75t_L (538.4 to 535.3 ps)
   post_cts: sized clkbuf_1_1_0_core_clk to BUFx12f_ASAP7_75t_L (535.3 to 522.6 ps)
   post_cts: sized clkbuf_3_5_0_core_clk_regs to BUFx12f_ASAP7_75t_L (533.9 to 505.3 ps)
   post_cts: hung _57516_ above clkbuf_leaf_42_core_clk (532.3 to 509.7 ps)
   post_cts: hung _57549_ above clkbuf_leaf_42_core_clk (531.7 to 510.4 ps)
   post_cts: hung _57515_ above clkbuf_leaf_42_core_clk (531.4 to 511.7 ps)
   post_cts: hung _57551_ above clkbuf_leaf_42_core_clk (531.3 to 512.7 ps)
   post_cts: beat_count\[16\]$_SDFF_PP0_ at 529.3 ps, no change on its way helps
   post_cts: 8 changes in 37 tries on core_clk, registers from 449.8 to 529.3 ps
   post_cts: core_clk registers clocked from  450.9 to  529.3 ps, mean  461.0 ps    (top-route-16: 457.3 to 564.2, mean 487.7)
   post_cts: u_channel0 core_clk pin at  327.9 ps
   scan_hold: 276 hold misses in the scan mode, 0 left

The trim stopped 4.3 ps above its cap, at a top register whose way held no change that helped.

Runs
----

Top-route-18 ran on the previous machine from commit ``01e53f8``'s scripts with the partition's build of channel-eco-8; its routed database and its functional ECO (top-eco-7, started) were lost with that machine.
On this machine every level was built again from an empty build folder on eight threads:

- Channel-route-6 and channel-eco-9: ``make channel-final``, ``make channel-eco``, ``make channel-abstract`` and ``make handoff-channel`` from commit ``01e53f8``, 1 h 50 min in all (detailed route 11,874, 2,235, 1,630, 189, 35, 14, 8, 8 and 0 violations, the ECO's route 576, 39, 24, 1, 1 and 0, pass for pass as channel-route-5 and channel-eco-8).
  The four views are byte for byte the committed ``views/tru_channel``.
  Channel-signoff-11 (every check, four jobs, ``--record``) gave SIGNOFF PASS, 28 passed, with channel-signoff-10's figures (setup +57.95 ps, hold +0.42 ps, 7,387.4 um2).
- Top-route-19: ``make top-floorplan``, ``top-place``, ``top-cts``, ``top-route``, ``top-final`` from commit ``748d9f1``'s scripts (synthesis 34,710 cells, as before), 2 h 0 min from the floorplan to the final report; it repeats top-route-18 to the printed figure through its detailed route.
- Top-eco-8: ``make top-eco-rc`` on top-route-19, the functional ECO on sign-off's extraction (42 min).
- Top-eco-9: ``make top-eco-scan-rc`` on top-eco-8, the scan-mode ECO on sign-off's extraction of top-eco-8 (26 min); it found nothing to repair, and its route of no nets ran one full pass without a violation.
- ``make handoff-top``, ``make views`` (the top's three Liberty views change, its LEF does not), then top-signoff-17 (every check, eight jobs, ``--record``, out folder ``build/signoff_top17``, 47 min).

Flow figures
------------

.. code-block:: text

   global route step: overflow 0 on every layer; setup repair to +7.09 ps;
                      hold: 920 endpoints, 200 delay cells, worst +0.225 ps against the 10 ps margin (RSZ-0064)
   detailed route: 26,228, 7,729, 6,894, 771, 183, 56, 50, 49, 49, 1, 1 and 0 violations (1 h 14 min, peak 28.9 GB)
   top-eco-8:  eco: 1 setup and 6 hold misses before
               eco_sizing: round 0, 14 pins over their slew or capacitance limit, 14 drivers: 14 sized up
               eco_sizing: round 2, 3 pins over their slew or capacitance limit, 2 drivers: 1 sized up, 1 at their strongest or fixed
               eco: 0 setup and 0 hold misses after the repair
               eco: 28 new or resized cells on 59 nets
               eco_route: 692, 30, 7, 2, 2 and 0 violations, one round
   top-eco-9:  eco: scan mode
               eco: 0 setup and 0 hold misses before
               eco: 0 new or resized cells on 0 nets

Sign-off of top-eco-9
---------------------

Channel-signoff-11 ran first, on the partition's build, with the default out folder, where the top's ``levels`` check reads it.
Top-signoff-17:

.. code-block:: text

   FAIL  lvs          fail pending/*: nothing fails under the pending row tru_top:lvs: remove the row
   FAIL  macros       fail pending/*: nothing fails under the pending row tru_top:macros: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row tru_top:drc: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row tru_top:levels: remove the row
   OPEN  electrical   slew/func/SS: 2 pins over; worst wire10891/A 0.327 ns (at most 0.32), _31402_/A 0.3241 ns
   OPEN  slack        hold/func/TT: -0.003934 ns, u_shadow.g_channel[3].u_receive.slot_data[95]$_DFF_P_/QN to u_shadow.g_channel[2].u_receive.skid_addr[26]$_DFF_P_/SI
                      hold/func/FF: -0.020626 ns, the same path; 1 of 18712 endpoints miss
                      hold/scan/SS: -0.011011 ns, scan_in[2] to u_regfile.stage_count[34]$_SDFF_PN0_/SI
                      hold/scan/TT: 4 of 18730 endpoints miss; hold/scan/FF: 4 of 18730 endpoints miss
   OPEN  gatesim      18 of 24 items passed (bridge, resets and the run with core_reset_test_mode, on both netlists)
   OPEN  goals        die_area_um2: 65877 (at most 60200)
   PASS  ir           drop/VDD 1.3023 %, drop/VSS 1.8289 % (at most 2)
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL tru_top (not signed off): 22 passed; failed: macros, drc, lvs, levels; open: gatesim, slack, electrical, goals
   figures: ... power_mw=151.52 setup_slack_ns=0.001989 hold_slack_ns=-0.020626

``macros``, ``lvs``, ``drc`` and ``levels`` fail only on their pending rows, which are removed: with the partition's LEF, views and GDS taken from the one build that channel-signoff-11 judged, the four checks pass.
The hold misses of top-eco-6 at ``u_channel3``'s ``ch_addr`` inputs and on ``scan_in[8]`` are met.

The functional hold miss is new.
An OpenROAD session on the final database with the functional SDC and the ECO's corner set reads the same -20.6 ps at FF with top-signoff-17's extraction, and +13.3 ps with the extraction that the functional ECO read (``build/signoff_top_eco_rc``): the launch is the same to 0.1 ps, and the capturing register's clock comes 33.9 ps later (409.4 ps in place of 375.5 ps at FF), through a one-sink leaf of channel 2's skid gate (``clkbuf_4_0_0`` of ``skid_clk``, 113 ps at FF).
So the ECO's changes on that clock path, or their route, made the capture later after its own hold repair had judged it; which change did so was not traced.
The scan-mode misses (``scan_in[1]`` and ``scan_in[2]`` into top registers) lie on paths that the scan-mode ECO read at 5 ps or more of slack on top-eco-8's extraction; top-eco-9 changed nothing, so those figures come from the difference between that session's reading and sign-off's, which was not traced either.

The project's own reports
-------------------------

On top-eco-9 and channel-eco-9 (``make flat-timing clock-report hold-buffers slvt-share utilization channel-widths skew-schedule top-scan-shift gatesim-top-final``):

.. code-block:: text

   report: ok insertion core_clk SS 557.5 ps at u_shadow.g_channel[1].u_receive.slot_watched[0]$_DFF_P_/CLK over 9960 sinks, target at most 600 ps
   report: FAIL skew core_clk across the hierarchy SS 156.3 ps over 9948 registers (u_channel0/csr_rdata[31]$_SDFF_PN0_/CLK 401.2 to u_shadow.g_channel[1].u_receive.slot_watched[0]$_DFF_P_/CLK 557.5 ps), offsets apart, target at most 100 ps
   clock_report:   SS core_clk   u_channel0     404 sinks  min   401.2  mean   416.0  max   424.4  spread   23.2 ps
   clock_report:   SS core_clk   u_channel2     404 sinks  min   449.1  mean   463.9  max   472.3  spread   23.2 ps
   report: FAIL hold func FF core_clk flat WNS -20.63 ps (1 endpoints failing, worst at u_shadow.g_channel[2].u_receive.skid_addr[26]$_DFF_P_/SI)
   report: ok hold buffers tru_top 5069, 510.40 um2, 7.16% of 7128.3 um2, target under 10% (6_final.odb)
   report: ok slvt tru_top by count 0.8%, target at most 35%
   report: FAIL starting utilization tru_top 39.0% (5577.3 um2 over 14305.1 um2, center), target 50.0 to 54.0%
   report: ok channel u_channel0 to u_channel1 5.98 um, target at most 12 um
   top-scan-shift: passed
   gatesim: 16 passed, 0 failed

The insertion delay of ``core_clk`` is within 600 ps at every sink at SS (620.1 ps on top-eco-6); the head-slot flags of channel 1's receive stage are the latest sinks at 557.5 ps.
The hierarchy skew grew from 144.9 to 156.3 ps although the latest sink came 62.6 ps earlier: the early end moved from 475.2 to 401.2 ps, since ``u_channel0`` and ``u_channel1``, whose clock chains the tree step hangs near the root, are clocked about 47 ps before ``u_channel2`` and ``u_channel3`` in the routed top, where the tree step's estimate had the four partitions' pins within 17 ps (312.9 to 330.2 ps).

Against top-eco-6
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-6
     - top-eco-9
   * - ``macros``, ``lvs``, ``drc``, ``levels``
     - fail
     - pass
   * - setup at SS
     - +5.5 ps
     - +2.0 ps (worse)
   * - hold
     - -15.0 ps at FF (12 endpoints), -5.4 ps in the scan mode
     - -20.6 ps at FF (1 endpoint), -11.0 ps in the scan mode at SS
   * - ``core_clk`` insertion at SS
     - 620.1 ps
     - 557.5 ps
   * - ``core_clk`` hierarchy skew at SS
     - 144.9 ps
     - 156.3 ps (worse)
   * - slew pins at SS, TT, FF
     - 1, 1, 4 (test-enable net)
     - 2, 2, 2 (``test_mode`` net; worse at SS and TT)
   * - clock slew
     - met
     - met
   * - static IR drop
     - 1.92%
     - 1.83% (on 151.5 mW, 134.0 before)
   * - hold cells at the top
     - 6.05%
     - 7.16% (worse; 920 hold endpoints at global route, 441 on top-route-16)

Not run or not traced: the cause of the new hold misses and of the later partition clocks; a further ECO on top-eco-9; the top's ``--release`` run.
