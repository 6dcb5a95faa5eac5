Kepel-TRU design review
=======================

The plan was worked through against the requirements with concrete cases: area and pins against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the hazards of the shadow memory, the trace and the resets.
Each row below is a fault that a case showed, or a rule that a case made necessary, with its fix and the test or run that covers it.
Rows 1 to 10 were fixed in the plan.
Rows 11 to 15 held for the plan and are fixed in *Kepel-TRU interface* as it now stands.
Rows 16 and 17 were found in the first runs of the testbench and of the flow, and rows 18 and 19 by the Murphi models.
Rows 20 to 24 come from working the floorplan change of top-place-17 (``runs/tru_top_place_6.rst``) through the same cases, on its placed database, rows 25 to 28 from the one row of SRAMs of top-place-20 (``runs/tru_top_place_7.rst``), on its floorplan and its tree database, rows 29 to 34 from the sign-off of top-route-6 and the closure run that followed it (``runs/tru_top_route_7.rst``), rows 39 and 40 from the flat timing and the routed ECOs of top-route-14 (``runs/tru_top_route_15.rst``), rows 41 and 42 from the rebuild of top-route-14 and top-route-15 (``runs/tru_top_route_16.rst``), and rows 43 to 45 from directed cases on the RTL.

Testbench runs are named by their ``+test=`` argument, the Murphi models run with ``make model``, and flow runs are recorded in ``runs/``.
An entry stays "planned" until its run has been made and has passed.
The testbench figures are from ``signoff run signoff/tru_top.toml --only lock,design,bench`` on the commit that set ``COMPARATORS`` to 9.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A partial write P to word X reads in cycle 3 and writes back in 5.
       A full write F to X from another channel writes in 4, so P's write-back puts older data back in 5 and F is lost.
       A second partial granted for cycle 5 would also read while P writes on the single port.
     - high
     - Every write (full, partial, seed) writes the SRAM two cycles after its access, from the merge register.
       The bank grants no reading request into a cycle in which an earlier grant writes.
     - ``test=ordering`` and ``test=random`` pass; ``make model`` passes (``model/tru_bank_pipeline.m``)
   * - 2
     - A polling loop keeps hitting the 16-entry dictionary, so its records carry only indices.
       After the 256-beat ring wraps it holds no full address, and its oldest beat starts inside a record.
     - high
     - Every 32 beats the packer pads the beat, clears the dictionary and its pointer, and marks a restart beat.
       The ring keeps the position of its oldest restart, and the header reports it.
     - ``test=trace_wrap`` passes
   * - 3
     - An image of 16 KB is 4,096 register reads, at least about 90 us over ``cfg_clk``.
       Holding the event FIFOs for it drops writes and hits within 20 ns, and the shadow is no longer current.
     - high
     - Image reads take a bank slot ahead of the channels and never hold the FIFOs.
       Any lost write sets ``SHADOW_STALE``, which only a seed clears.
     - ``test=image_stale`` and ``test=resets`` pass
   * - 4
     - A write to a stopped channel times out with the request toggle at 1 and the acknowledge at 0.
       The next access toggles the request back and completes at once with stale data, or the timed-out write lands late when the clock restarts.
       A channel reset after an odd number of accesses replays the last one.
     - high
     - The core side of the bridge is held in reset while the channel is in reset, and a core reset also resets the channel side.
       A time-out makes the channel unavailable, and later accesses fail at once until a channel reset.
     - ``test=bridge`` and ``test=resets`` pass
   * - 5
     - The post-trigger length counted beats, so a ring whose channel goes idle, stops or is held in reset after the trigger never freezes, and the drain stalls.
       Up to 15 bytes of the newest records, those nearest the trigger, stay in the packer.
     - high
     - One timer counts the post-trigger window in core cycles, and all rings freeze in the same cycle.
       The packer pads and sends a partly filled beat after 4 idle ``ch_clk`` cycles.
       Headers give the actual beat count.
     - ``test=freeze`` passes
   * - 6
     - The throughput counters also counted held cycles, in which the heads are valid but nothing pops, and the release of the hold takes a ``cfg_clk`` register write.
       The figure then works out at about 1,400 against the goal of 4,000.
     - medium
     - ``PERF_CYC`` and ``PERF_WR`` count only while ``EVENT_HOLD`` is clear and the core is out of reset.
       The documents state that the figure is capacity over a backlog, because four channels at 800 MHz offer at most 3.2 writes per core cycle.
       The first workload run then printed 3,764, because the counters saw the release one cycle before the registered ``evt_ready`` rose, so the counters now see ``EVENT_HOLD`` through the same register stage.
     - ``test=workload`` passes and prints 4,000
   * - 7
     - The 1,144 SRAM inputs have a 50 ps hold check at every corner.
       At FF on a balanced tree each is about 28 ps short and needs about three buffers, roughly 250 um2, which is most of the top's 10% hold-buffer budget before scan and crossbar hold.
     - high
     - All twelve SRAMs are clocked about 60 ps early, as listed offsets, which meets their input hold by clock and gives the read paths the same time.
       Chains are stitched from later- to earlier-clocked groups, and hold buffers are counted by source.
     - planned: skew schedule and hold-buffer area by level and source in the top's clock tree and routing records (``runs/``)
   * - 8
     - The top's utilization was ill-defined.
       Over the whole free area the first outline read about 32%, while the center alone, with a 1 um keep-out on the pin face of each SRAM column, read about 59% before hold buffers.
     - medium
     - The top's utilization is its cell area over the center region's placeable area, which excludes the SRAM footprints and pin keep-outs.
       The channels and edge strips hold only repeaters and clock buffers, and are reported apart.
       The center is widened to about 190 um, and the die to about 478 by 92 um.
     - the floorplan check at floorplan and placement of both levels, and in CI (``runs/channel_synth_1.rst``, ``runs/tru_top_synth_1.rst``)
   * - 9
     - The plan gave no feed points, so the drop analysis fed every top strap and showed under 1%, which says nothing.
     - medium
     - The top is fed from a bump array at 40 um per rail on M9, the rails offset by 20 um, written as an integration assumption.
     - planned: IR drop at each level against 2% and 1%, with the feed points in the run record (``runs/``)
   * - 10
     - Two channels write the same word, and their FIFOs hold different backlogs.
     - none
     - Not a fault.
       The order of the two writes is free, because the channels are asynchronous, and the word ends with the value of whichever the bank grants last.
       The interface specification states it.
     - ``test=ordering`` and ``test=random`` pass; ``make model`` passes (``model/tru_messages.m``)
   * - 11
     - Streams of full writes to one bank keep moving its round-robin turn past a partial write, a compare or an image read that the read rule holds back, so that request can be starved.
     - high
     - Bounded wait: while the reading request at the bank's round-robin turn waits for the read rule, the bank grants nothing else.
       That request is granted within two cycles, and any request within 15 core cycles.
     - ``test=bank_rates`` and ``test=random`` pass; ``make model`` passes (``model/tru_bank_pipeline.m``)
   * - 12
     - Writes that arrive during a channel reset while its event FIFO is empty are dropped, and ``SHADOW_STALE`` was set only for events in flight.
     - high
     - Any channel reset or core reset sets ``SHADOW_STALE``.
     - ``test=resets``, ``test=reset_min`` and ``test=image_stale`` pass
   * - 13
     - A seed readback on one channel can overwrite a newer write captured on another channel and still clear ``SHADOW_STALE``.
     - high
     - A seed starts with ``CTRL.SEED_START`` and ends with the seed of word 2047, in order, on one channel.
       It fails and sets ``SEED_FAILED`` on any window ``WRITE`` granted meanwhile, any lost event, a seed on a second channel or out of order, or a channel in reset.
     - ``test=image_stale`` passes; ``make model`` passes (``model/tru_messages.m``)
   * - 14
     - A core reset during a register access left the access with no defined outcome, so the register port could hang or repeat it.
     - high
     - The register port completes an open access once, with zero read data, and sets ``PORT_STAT.CORE_DOWN_ERR``.
       It takes no new access until the core is out of reset, and each access meanwhile completes the same way at once.
       Every decision of its ``cfg_clk`` side reads one copy of the core reset, sampled by two plain flops, and the unused state code resumes (row 43).
     - ``test=resets`` and ``test=reset_min`` pass
   * - 15
     - Changing watch or sequencer settings under ``EVENT_HOLD`` in live traffic overflows the 16-entry event FIFOs in about 20 ns.
     - medium
     - Settings are written to a staging copy and copied to the active set by ``CTRL.COMMIT`` in one core cycle.
       ``EVENT_HOLD`` is kept only for the throughput measurement.
     - ``test=commit`` passes
   * - 16
     - Four channels each send one write per ``ch_clk`` cycle to random banks.
       Their heads collide at a bank often enough that the channels that wait fall behind 0.8 events per core cycle, and in 1,600 transactions per channel 46 to 79 events were lost.
     - medium
     - None in this architecture, since a channel's head must wait to keep its events in order.
       The interface specification states the limit, and the requirement of four writes per cycle to distinct banks is met.
       The testbench's sustained traffic keeps each channel on its own pair of banks.
     - seen in a trial of ``test=workload`` with random banks; listed as a known limit
   * - 17
     - A trial global route of the placed top, before the clock tree, left 10,473 congested gcells, 83% of them over the SRAM columns, where only M6 runs across.
       About 1,900 nets cross the middle bank columns, among them the four channels' write data, which every bank selects from, and the watch settings, which every bank reads.
       The 324 registers first taken for per-bank copies merged by synthesis (``write_data``, ``write_take``, ``head_row`` and the watch enables) are one copy each in the RTL, so keeping the banks apart cannot remove the broadcast.
       All but the head rows are named after bank 0's ports. Each receive head now registers its rows in its two slots (``slot_row``), under the receive stage's name, and ``head_row`` selects between them.
     - high
     - Unit regions on the SRAM pin faces and a 20 um south band under the columns roughly halved the overflow (top-place-10).
       Two routing channels without cells at each bank column, 14 um between its banks and 8 um beside the band, took a trial route's overflow after 15 rounds from 5,694 with one channel to 1,597 (top-place-13), for a die 4.2 times as long as it is deep.
       Top-route-4 ended with 38,524 violations after three passes, nine tenths of them in the middle of the south band, and top-route-5, on the floorplan of top-place-17 (rows 20 to 24), with 9,610 after five, 78% of them at the foot of the middle logic channel, where the band's M2 and M4 were full across the bank columns.
       Top-place-20 stands the twelve SRAMs in one row, so the band under the banks is 66 um deep with every layer free, and its global route has no overflow (rows 25 to 28).
     - ``runs/tru_top_place_3.rst`` to ``runs/tru_top_place_7.rst``, ``runs/tru_top_route_4.rst``, ``runs/tru_top_route_5.rst``
   * - 18
     - A partial write to word A is held by the read rule while an image read waits at its bank.
       The bank did not move its round-robin pointer onto the held channel while the image read was asked, so a full write from another channel that arrived later passed the held write, which then waited four cycles instead of three.
     - medium
     - The pointer now moves onto a held channel also while the image read goes first.
     - ``make model`` passes (``model/tru_messages.m``); the sequence is case M1 of the model
   * - 19
     - After a clean seed, a stray ``SEED`` of word A with an old value is granted after a newer ``WRITE`` of A from another channel.
       The word keeps the old value and ``SHADOW_STALE`` stays 0.
     - high
     - A ``SEED`` granted outside a seed now fails like a stray seed and sets ``SEED_FAILED`` and ``SHADOW_STALE``.
     - ``make model`` passes (``model/tru_messages.m``, and the planted fault ``tests/cases/model_seed_ignores_writes.patch`` is caught); ``test=random`` passes with ``SEED`` commands in its traffic
   * - 20
     - Top-place-17 opens the south strips under partitions 1 and 2 to the band's logic, and 1,221 um2 of cells (23% of the top's 5,255 um2, 2,087 of them flops) are placed there.
       The starting utilization by the plan's definition, over the center region alone, stays 52%, but over the area open to logic (the center and the two strips) it is about 39%, and the placed center reads 43.9% where top-place-13 read 57.6%.
     - medium
     - Superseded by top-place-20, which closes the strips again (row 25).
     - ``runs/tru_top_place_7.rst``
   * - 21
     - The performance counter ``PERF_WR`` (``u_regfile.perf_wr[0]`` to ``perf_wr[30]``) had +152.6 ps of setup slack at SS in top-place-13 and -113.3 ps in top-place-17, because its carry chain, once 9 by 6 um, stretches from x = 260 um into the west strip at x = 142 um.
       Failing endpoints at placement rose from 4 to 10 and TNS from -107 to -572 ps.
     - medium
     - The tree step's repair left -12.1 ps on all endpoints (top-cts-17); the routed figure decides.
     - ``runs/tru_top_place_6.rst``; open
   * - 22
     - The plan said that the edge strips hold only repeaters and that the top's chains are ordered by location alone.
     - low
     - The Floorplan and Scan sections now describe the open strips and the chains ordered by clock net.
     - this table
   * - 23
     - The 30 scan-port buffers made after stitching had their supply pins unconnected in ``3_place.odb``, since they were made after the stitch's ``global_connect``.
     - low
     - ``global_place.tcl`` connects the supplies again after making them. In top-place-17 the tree step's ``global_connect`` connected them.
     - ``pre_grt.tcl`` and the final netlist's LVS
   * - 24
     - The hold repair is freed to use the HB delay cells because the partitions' channel inputs miss hold by about 90 ps at FF with the top alone on the partition's views, while flat timing of top-route-4 met them at +0.4 ps.
     - low
     - Kept, since sign-off times the top with the partition's Liberty view, and the 436 cells at those inputs take 44.5 um2.
     - flat timing and sign-off of top-route-5
   * - 25
     - With the twelve SRAMs in one row (16.72 um each, 200.64 um in all) and seven logic channels of 6 um on average, the center region is 242.68 um wide, where 52% of its placeable area needs only 189.64 um.
       The top starts at 31.2% of the center's placeable area (4,458.3 um2 of cells over 14,301.2 um2), against 52%.
     - medium
     - None in this floorplan. The 52% of the plan stacked the banks, whose columns left M2 and M4 only 42 um of the core's depth and did not route (row 17).
       The figure stands in ``signoff/pending``.
     - ``make top-check-floorplan``; open
   * - 26
     - The center's registers lie up to 70 um further east than in top-place-17, and the tree clocks the top's registers from 507.8 to 624.3 ps at SS (456.8 to 581.1 ps before), over the 600 ps insertion limit.
     - medium
     - Open. The planned trunk over the partitions is not built. On the clean route of top-route-6, ``make clock-report`` reads 625.1 ps at ring 3's registers.
     - ``runs/tru_top_place_7.rst``, ``runs/tru_top_route_6.rst``; open
   * - 27
     - The die is 109.08 um deep, so the bump array puts VDD rows at y = 10, 50 and 90 um and VSS rows at 30 and 70 um only, while the banks, with about half of the SRAMs' 88 mW, stand from y = 66.4 to 108.4 um.
       No VSS bump lies above the banks' lower third.
     - medium
     - Open. The feed points follow the new outline (``make feed-points``). Sign-off of top-route-6 reads 4.59% on VDD and 4.72% on VSS, worst at banks 6 and 3.
     - sign-off of top-route-6; open
   * - 28
     - The route cycle carries the crossbar across a center 242.7 um wide instead of 174.2 um, and the watch gather and the register bridge run further too.
     - low
     - The tree step's repair left -0.2 ps of setup at SS on all endpoints (top-cts-20). On the clean route the five worst setup paths in sign-off's report are the register file's read path (-76.7 ps), ``trace_ready`` into a clock gate of the drain and the bank requests into the clock gates of channel 1's receive stage (-69.1 ps).
       The RTL now removes these paths. The register file registers a one-hot select of the register address in the cycle that starts an access, the drain keeps landed beats in a three-entry queue and prepares its output beat for both values of ``trace_ready``, and each receive head has two slots, so the grant of a cycle reaches no clock gate's enable. The routed figure of this RTL decides.
     - sign-off and flat timing of top-route-6 (``runs/tru_top_route_6.rst``); open
   * - 29
     - A single buffer on the tree net nearest an SRAM's clock pin gives whatever arrival that net has, so on top-route-6 ring 2 stood 142.8 ps early and ring 3 10.7 ps late against the planned 60 ps early, and input hold at banks 0 to 3 missed by up to 15.0 ps at FF.
     - medium
     - Each SRAM clock pin is fed by a chain of its own from a tap at least 100 ps before its target, grown a buffer at a time until the pin is within 15 ps of 60 ps early (``post_cts.tcl``).
       In top-cts-22 the twelve SRAMs stand 52.1 to 74.7 ps early in the tree step's estimate, and no hold cell ends at an SRAM input after the tree step's repair.
     - ``make clock-report``, ``make skew-schedule``; top-cts-22 (``runs/tru_top_route_7.rst``)
   * - 30
     - The tree builder leaves leaf nets of the receive stages' gated trees whose sinks lie up to 75 um from their buffer: 161 ps of clock slew at SS in the tree step's estimate, 143.6 ps at TT after top-route-6's route, against 60 ps at 130 clock pins.
     - medium
     - ``clock_leaves.tcl`` splits every leaf net over 55 ps at SS after the tree, with a copy of its buffer on the same input net, and moves each buffer to the middle of its sinks.
       On top-place-20's placement 26 buffers left no clock pin over 60 ps at SS in the estimate; top-cts-22 took 35.
     - sign-off ``clocks``; top-cts-22
   * - 31
     - Hold at FF read +9.8 ps after the tree step's repair on placement estimates, 362 misses on the global route's parasitics (-35.4 ps) and 547 after the detailed route (-49.3 ps), on top-route-6, and the routed ECO could not route its repair.
     - high
     - The global route step repairs slew, setup and hold again on its own parasitics with the tree step's 10 ps margin.
       A 15 ps margin took 2,327 more delay cells there (top-cts-21), which would have taken the top past its 10% budget of hold cells.
       On top-place-23 the global route's parasitics showed hold misses of up to 130.5 ps on 1,612 paths from the partitions' outputs into the top's registers, which the tree clocks later than the partitions' registers (row 26), and the repair was stopped. Open.
     - sign-off ``slack``; top-place-23 (``runs/tru_top_route_7.rst``); open
   * - 32
     - In test mode each partition takes its resets straight from their pins, so the channel resets reach the partitions' ``core_clk`` logic and ``core_rst_n`` their ``ch_clk`` logic, and the scan constraints timed those paths as clocked.
       Sign-off then read every port on a channel clock against the ``core_clk`` registers' mean (492 inputs and 52 outputs at [-0.55, 3.45] ns).
     - medium
     - The scan constraints bound those reset paths to one shift period without a hold check, as they bound the register port's, with the reason written above them.
       ``sdc`` passes its input and output budgets at three corners on top-route-6.
     - sign-off ``sdc`` and ``exceptions`` on top-route-6 (``build/signoff`` runs of the constraints change)
   * - 33
     - The global route step's wrapper left out every incremental route while ``SKIP_INCREMENTAL_REPAIR`` was set, so the routed ECO destroyed the wires of the nets it touched and gave them no new guides.
       With the incremental route in place, its route still stopped on the SE pin of an untouched flop without an access point (``DRT-1231``), with and without the scan-enable nets kept as routed.
     - medium
     - The incremental routes now run (``SKIP_INCREMENTAL_REPAIR = 0``).
       The routed ECO is not in the closure: the option to route the whole top again on the guides (``ECO_REROUTE_ALL``) was written but its run did not reach the router.
       Two more tries on top-route-6, with ``pin_access`` before the route and with every preferred access point cleared, stopped at the same pin; the cells around that flop are as in the routed database, its scan-enable net is untouched and its pin has an access point stored, so the cause is inside the router and not found (``runs/tru_top_route_8.rst``).
       A fourth try on the same copy let the route go on past the error: the error is raised at the end of the pass, carrying only its number. Destroying the wires of that pin's net too and routing again in the same session passed the point of the stop (60% of the first pass, no second ``DRT-1231``) but started from the first route's unfinished state (2,547 violations at 10%); it was stopped to free the memory for top-route-9.
       The ECO now routes in sessions of their own from the repaired database (``eco_route.tcl``, ``make top-eco-route``): a round that stops on ``DRT-1231`` names the pin's net, whose wires the next round destroys too, for at most seven rounds.
       On a copy of top-route-12 the first round stopped on ``DRT-1231`` at ``u_shadow.g_bank[3].u_bank.granted_row[4]/SE``, and the second, with that net's wires destroyed too, went through its first pass without it (5,951 violations after the pass); its end was not reached in the session.
     - ``make top-eco``; open
   * - 34
     - The RTL change of row 28 adds 3,155 cells, so 52% of the center needs 197.83 um, and the outline that the starting utilizations give grows to about 60,983 um2, over the die goal of 60,200 um2 that was set from the earlier cell area.
     - low
     - None. The goal stands in ``signoff/pending`` with the figure.
     - ``outline.tcl`` in top-place-22
   * - 35
     - The tree builder put the partitions' ``core_clk`` pins on a macro tree behind the registers' root and held the top's registers back with eleven delay buffers to meet the partitions' latency from their views.
       Between the tree step's estimate and the global route of top-place-23 the partitions' pins moved by 24 to 122 ps and the top's registers by about 50 ps, and the global route's repair met hold misses of up to 146.8 ps.
     - high
     - The partitions' ``core_clk`` pins come off the clock net before the tree, as the SRAMs' do, and each hangs after it on a chain of its own whose target is the top's mean register arrival less the partition's latency from its slow view (135.5 ps); every chain gets a repeater every 50 um from its tap and is tapped again earlier when late (``pre_cts.tcl``, ``post_cts.tcl``).
       In top-cts-24 the partitions' registers stand -10.4 to +25.1 ps from the top's mean in the estimate, the top's registers 435.3 to 550.7 ps, and the global route's repair starts from 1,128 hold misses (worst -67.9 ps) instead of 1,612 (-146.8 ps).
     - top-cts-24 and its global route (``runs/tru_top_route_8.rst``)
   * - 36
     - The hold repair at global route went on, pass after pass, after about 760 iterations in which it had taken the total from -11,632 to -1,328 ps, putting in delay cells without moving the total or the worst endpoint (-39.1 ps at a scan input of channel 0's receive stage), so the step never wrote its database.
     - medium
     - A bound of 300 on ``repair_timing``'s iterations (commit ``d96d56b``) bounded each pass only: the second try was past 390 iterations and into its second pass at -2,674 ps when it was stopped. ``pre_grt.tcl`` then made the step's repair a setup repair (``GRT_REPAIR_HOLD = 0``, top-route-8).
       It now splits the flow's one call into a setup repair and a hold repair bounded to four passes (``GRT_HOLD_MAX_PASSES``, commit ``e5a2cf5``), since ``repair_timing`` has ``-max_passes`` for hold too; in the first try the fourth restart of its buffer count came at about 760 iterations, at about -1.3 ns.
     - top-route-8 and top-route-9 (``runs/tru_top_route_8.rst``, ``runs/tru_top_route_9.rst``); open
   * - 37
     - A leaf net that ``clock_leaves.tcl`` splits gets a copy of its buffer on the same input net beside the far half of its sinks. The head-slot gates of the receive stages drive registers from x = 230 to 383 um, so a copy's input wire crossed the overflow columns under banks 2 and 3: 223.1 ps through ``clock_leaf_buffer_8`` at FF on the global route of top-place-23, on a gated net of 70.6 fF.
     - medium
     - Found by reading the worst hold path of the global route; the placement of the receive stages' registers far from their clock gate is the cause.
       Before the tree, ``clock_gates.tcl`` (sourced by the top's ``pre_cts.tcl``) now clones each clock gate whose registers spread over more than 50 um (``CLOCK_GATE_SPAN``, half the perimeter of their box) and places each copy with its group, on the gate's own clock, enable and test-enable nets.
       On top-place-23's placement the tree step top-cts-25 cloned 48 of the 188 gates into 118 copies, and no leaf net then needed a split (32 in top-cts-24); the top's ``core_clk`` registers spread 418.2 to 491.1 ps (435.3 to 550.7 ps in top-cts-24), and the hold repair of the tree and scan steps took 2,514 and 248 cells (3,062 and 511), in the tree step's estimate.
       On its global route (top-route-11) setup missed by 101.8 ps, on the trace port's inputs into registers behind the gates' copies, whose shallower trees clock them about 100 ps before the port budget's reference, and hold repair left a total of -5.27 ns (-1.32 ns in top-route-9). The cloning is switched off (``CLOCK_GATE_SPAN = 0``) until the copies' subtrees are balanced against the rest of the tree.
     - diagnosis session on top-cts-23 (``runs/tru_top_route_8.rst``), top-cts-25 (``runs/tru_top_route_11.rst``); open
   * - 38
     - Every global route of the one-row floorplan overflowed in one column at the center's midline, under banks 2 and 3, although the cells there fill only 18 to 23% of the rows. Of 3,169 signal nets across the midline in top-place-23, about 1,100 were the four watches' active settings and care bits, which ran from the register file at the midline to all eight banks.
     - high
     - Banks 4 to 7 take their watch settings from a staged and active copy of their own (``tru_watch_copy``), which applies the register file's watch writes and ``COMMIT`` at the same edges, so only the write port crosses (RTL change after freeze, commit ``7c3c509``; the reason is the global route's congestion report of top-route-9).
       A trial placement routed globally without overflow after 15 rounds (top-route-9: 948), with 811,555 um of wire. The copy adds 1,208 flops, and the top's ``core_clk`` chains go from 14 to 17. The commit test now checks every watch's bounds and bits in both halves, which the mutation check showed it had not.
     - ``runs/tru_top_place_9.rst``; the route of top-place-24 is open
   * - 39
     - The partition's timing view has one arc for each output, taken from the partition's late path, and the top's hold analysis takes that arc as the early path too.
       Flat timing of top-route-14 (``make flat-timing``, session ``flat_FF_func``) read the path from ``u_channel1``'s ``core_clk`` pin to ``evt_data[39]`` at 142.1 ps at FF, where the view gives 173.5 ps before the early derate, and missed hold by 22.3 ps on 110 endpoints in channel 1's receive stage and the trace rings, which the top alone with the view met (+1.7 ps).
     - high
     - The routed ECO's hold repair scales the partitions' early cell delays by 0.80 in place of the SDC's 0.95 (``ECO_PARTITION_EARLY_DERATE``, ``eco_timing.tcl``), so that the partitions' outputs come no later than flat timing has them; the sign-off constraints are not changed.
       The global route's hold repair in the flow does not yet do the same, so the ECO takes these misses.
     - flat timing on top-route-14 and on top-eco-3 (``runs/tru_top_route_15.rst``)
   * - 40
     - The routed ECO repaired with sign-off's extraction read, and the nets that it created had no wire in its timing (EST-0027). On top-eco-2 its repeaters, load buffers and load split came out of the route with up to 35.9 fF and 0.72 ns of slew and setup 96.5 ps short; its clock leaf split hung the copies on the leaf's input net, which clocked the far halves 58 ps later and missed hold at every corner.
     - high
     - Slew is repaired by sizing up drivers (``eco_sizing.tcl``) and setup by sizing and Vt swaps, so that every net keeps its extracted wires; pin swaps and buffer removal are left out, and the clock leaf split is off in the ECO. A source of estimates beside the extraction stops the repair (EST-0104).
     - top-eco-2 and top-eco-3 (``runs/tru_top_route_15.rst``)
   * - 41
     - The tree step judged clock leaves by the placement's estimate, which every leaf met, yet 14 leaves of the rebuilt top-route-14 read over 55 ps at SS after the route, up to 97.6 ps on a receive stage's leaf of 77.5 by 3.0 um. All 14 were wider than 30 um in half perimeter, and the 759 narrower leaves read at most 42.1 ps.
     - medium
     - ``clock_leaves.tcl`` also splits every leaf whose box of driver and sinks is wider than ``CLOCK_LEAF_SPAN`` (30 um), cut where the larger half's spread is least. Measured on the sinks alone (top-route-15) it left five receive-stage leaves with their driver off to the side, so the box now holds the driver too.
     - ``flow/tru_top/leaf_report.tcl`` on top-route-14's rebuild and top-route-15 (``runs/tru_top_route_16.rst``)
   * - 42
     - The global route's slew repair met the limit on the route's estimate, and 277 pins were over it at SS after the detailed route, by up to 41%.
     - medium
     - The step repairs slew with a 30% margin (``GRT_SLEW_MARGIN``); on top-route-15 the routed misses fell to 16 pins at SS, for about 550 more buffers.
     - top-route-15 (``runs/tru_top_route_16.rst``)
   * - 43
     - A core reset that falls inside the setup window of a ``cfg_clk`` edge during a register access can split the register port's state, because six flops read the core's state from a synchronizer with asynchronous assertion. The port can store its unused code with ``reg_ack`` 0 and then waits for ``reg_req`` to fall, which the requester never does. The partition's channel side used the same kind of synchronizer to gate register writes and loss counts into registers that a core reset keeps.
     - high
     - Both sample the core reset with two plain flops, so that every decision reads one flop, and the port's unused code resumes in the state that ``reg_ack`` and the toggles show.
     - ``make bench-port-split`` (``test=port_core_reset``), ``make reset-samples``, ``test=core_reset_channels``, ``test=core_reset_test_mode``
   * - 44
     - An event's comparator hits reached the sequencer a fixed six cycles after it left its FIFO, and its watch hits four cycles after its grant. A write that waited at its bank had its watch hit counted after the comparator hit of a later event of the same channel, and an event with no bank request passed requests that waited in the head slots.
     - high
     - Each event carries its hits through the receive stage and head slots and releases them with its grant, and an event with no bank request queues in the head slots and leaves as the head. Pop to ``trig_out`` stays seven core cycles without contention.
     - ``test=hit_order``, ``test=hit_walk``, ``make bench-latency``
   * - 45
     - A write to ``WINDOW`` after a good seed left ``SHADOW_STALE`` at 0, while the banks still held the old window.
     - high
     - A write that changes ``WINDOW_BASE`` sets ``SHADOW_STALE`` and fails a running seed.
     - ``test=window_move``
