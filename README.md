# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Routed partition (channel-eco-10): M2 blue, M3 red, M4 green, M5 orange](runs/tru_channel_routed.png)

![Routed top (top-eco-9): M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/tru_top_routed.png)

## Status

The design is **not signed off**: the partition is, the top is not.
The partition's figures come from commit `23f0353`'s scripts (with the records of the commits after it): its database of record is channel-eco-10, built from an empty build folder on this machine and signed off as channel-signoff-12, and its committed views are that build's (`runs/tru_top_route_19.rst`).
The top's figures come from commit `748d9f1`'s RTL and scripts, built from an empty build folder on the previous machine (records of commit `97569b3`): its database of record is top-eco-9, the functional and scan-mode ECOs of top-route-19, laid out on the LEF, views and GDS of channel-eco-9, the partition of those scripts (`runs/tru_top_route_18.rst`).

The present scripts change how the top's routed ECO judges hold and how the scan-mode sessions time the design (`runs/tru_top_route_19.rst`): the ECO runs in rounds, each judged by check sessions of both modes on sign-off's extraction of its routed result; the sessions read the parasitics before the SDC, whose port budgets choose their reference register when read; the scan-mode sessions time the registers behind the clock gates, which OpenSTA left without a clock; and the functional ECO lengthens the `core_clk` chain of a partition that is early in the routed top.
The tree step's scan-mode hold repair, which the partition shares, changed with them, and the partition was laid out again and signed off on commit `23f0353`'s scripts (channel-route-7 and channel-eco-10); the top's layout on them (top-route-20) was stopped in its detailed route, since that repair still estimated the clock wires with the platform's setting and not the tree step's.
The present scripts mend that estimate (`flow/scripts/scan_hold.tcl`), so both levels are to be laid out again with them; neither has been.
So the top's hold misses and hierarchy skew below are top-eco-9's, and they stand until a top layout of the present scripts is signed off.

| level | database | sign-off | verdict |
|---|---|---|---|
| `tru_channel` | channel-route-7 and its ECO channel-eco-10 | channel-signoff-12, every check in one run on four jobs with `--record`, `rebuilt` among them | SIGNOFF PASS, 28 passed |
| `tru_top` | top-eco-9, routed clean | top-signoff-17, every check in one run on eight jobs with `--record` | not signed off; the open checks are listed below |

Top-signoff-17 passes `macros`, `lvs`, `drc`, `levels`, `clocks` and `ir`; its run printed FAIL for the first four only on their pending rows, which are removed.
What keeps the top from SIGNOFF PASS, each item in `signoff/pending`:
- `slack`: setup is met at every corner in both modes (+2.0 ps at SS); hold misses by 20.6 ps at FF and 3.9 ps at TT on one shift path into channel 2's receive stage, whose capturing clock came 33.9 ps later in sign-off's extraction of the final layout than in the one that the ECO repaired against, and in the scan mode by 11.0 ps at SS on `scan_in[2]` and on 4 endpoints at TT and FF.
- `electrical`: 2 pins over the 320 ps slew limit at SS, TT and FF (worst 330 ps), on one net of the `test_mode` repeater chain, whose driver is the strongest buffer.
- `goals`: the die is 65,877.8 um2 against the goal of 60,200 um2, because the row of twelve SRAMs sets the center's width.
- `gatesim`: the command's gate-level simulator fails the tests `bridge` and `resets`, and the run that carries `core_reset_test_mode`, on both netlists, on a simulator fault ('tool:', `runs/tru_top_gatesim_1.rst`, `runs/tru_top_gatesim_2.rst`, `make gatesim-vif-probe`).

RTL freeze was declared at commit `03098a9`; the RTL changed since for reasons from reports and failing tests (design review rows 28, 38 and 43 to 45).

## Release 1.0

Release 1.0 is recorded in `CHANGELOG.md`, on the partition's sign-off and the top's best routed database of its day (top-eco-3); it is not signed off.
The changes since are under Unreleased in `CHANGELOG.md`.
The open items, which are the rows of `signoff/pending`, in plain words:
- The top misses hold by 20.6 ps at FF on one shift path and by 11.0 ps in the scan mode, and its setup margin is +2.0 ps (`tru_top:slack`).
- The top has 2 pins over the slew limit at each corner on the `test_mode` net (`tru_top:electrical`).
- The skew of `core_clk` across the hierarchy is 156.3 ps against 100 on top-eco-9 (`clock_skew_core_clk_hierarchy`).
- The global route's hold repair stops short of its margin, and the routed ECO takes the rest (`top_hold_repair`).
- The center region starts at 39.0% of its area against 52%, and the die misses its goal (`top_starting_utilization`, `tru_top:goals`).
- The command's gate-level simulation fails on a simulator fault; the project's own run passes all of its runs (`tru_top:gatesim`).
- `make signoff` has not been run from a clean checkout in one go; the levels were built from an empty build folder with the same make targets one after the other, and the top's `--release` run has not been made.
- The layouts of the present scripts, whose scan-mode repair estimates the clock wires as the tree step does, have not been made for either level; top-route-20, on commit `23f0353`'s scripts, was stopped in its detailed route (`runs/tru_top_route_19.rst`). Its tree step's estimate puts the latest `core_clk` register at 571.3 ps at SS (529.3 on top-route-19), which puts the 600 ps insertion target at risk, and its scan-mode hold repair added 1,726 delay cells for 773 misses, which puts the 10% hold-cell target at risk. Those misses follow from the clock-wire estimate of `scan_hold.tcl`, a session of its own that takes the platform's clock wires, with nearly three times the resistance of the M5 estimate that the tree step uses (the same session with the functional SDC reads 775 misses where the tree step's repair left none); the present scripts mend it (0 scan-mode misses on the same tree database with the tree step's estimate), and the partition and the top are to be laid out again with it.

## Targets and measured results

Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty, unless stated.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 in the sizing run; 23,766 in the synthesis of channel-route-5 (sign-off `size` passes) | `runs/channel_synth_1.rst`, channel-signoff-10 |
| top cells | about 18,000 | 34,694 after synthesis in sign-off (34,710 in the flow); the top has no sizing parameter (`doc/plan.rst`, `make top-cells`) | top-signoff-17 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die), 64.0% routed after the ECO | `make utilization` on channel-eco-8 |
| top starting utilization (center region, plan's definition) | 52% | 39.0% on top-route-19's floorplan, 46.5% routed (missed: the row of twelve SRAMs and its logic channels set the center's width, and the bank pairs that start at 52% overflow, review row 25, `runs/tru_top_place_8.rst`) | `make utilization` on top-eco-9 |
| die area goal | at most 7,400 um2 (partition), 60,200 um2 (top) | 7,387.4 um2 (passes); 65,877.8 um2 at the top (missed, review row 34) | channel-signoff-12, top-signoff-17 (`goals`) |
| strip outline | about 5 : 1 | 603.94 x 109.08 um, 5.5 : 1 | top-route-19 (the outline of top-route-14) |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` on top-eco-9 |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 489 or 490 in 17 chains (top `core_clk`), 89 (`cfg_clk`); all chains flushed through the final netlists | `make channel-scan-shift` on channel-eco-8, `make top-scan-shift` on top-eco-9 |
| fixed latency, FIFO pop to `trig_out`, no contention | at most 8 core cycles | 7 cycles on every channel, with the hits now released with the grant | `make bench-latency`, in CI |
| partition setup and hold | met in both modes at SS, TT, FF | met: setup +57.8 ps (SS), hold +2.3 ps (FF) | channel-signoff-12 on channel-eco-10 |
| top setup and hold | met in both modes at SS, TT, FF | setup met, +2.0 ps (SS); hold -20.6 ps at FF on one shift path, -11.0 ps at SS on one scan input in the scan mode (missed) | top-signoff-17 on top-eco-9 |
| detailed route | no violation | partition 0 after nine passes (channel-route-7), 0 after its ECO's route; top 0 after twelve passes (26,228, 7,729, 6,894, 771, 183, 56, 50, 49, 49, 1, 1, 0), and 0 after the ECOs' routes (692, 30, 7, 2, 2, 0; then one pass with none) | channel-route-7, channel-eco-10, top-route-19, top-eco-8, top-eco-9 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 260.7 ps, 54.6 ps (SS, worst copy) | `make clock-report` on top-eco-9 |
| partition `core_clk` skew | 80 ps | 23.2 ps (SS) | `make clock-report` on top-eco-9 |
| `core_clk` insertion, any sink | 600 ps | 557.5 ps at SS, at a head-slot flag of channel 1's receive stage | `make clock-report` on top-eco-9 |
| `core_clk` skew across the hierarchy | 100 ps | 156.3 ps at SS over 9,948 registers (missed; 144.9 ps on top-eco-6) | `make clock-report` on top-eco-9 |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 51.6 ps (bank 2) to 120.9 ps (ring 0) early, all within 150 | `make skew-schedule` on top-eco-9 |
| clock slew | at most 60 ps at TT | met on every clock pin of both levels | top-signoff-17, channel-signoff-12 (`clocks`) |
| hold buffers, partition | under 8% of cell area | 692 cells each copy, 70.61 um2, 1.57%, the ECO's delay cells included (1.21% on channel-eco-9) | `make hold-buffers` on channel-eco-10 (its top part failed: no top database of the present scripts) |
| hold buffers, top | under 10% of cell area | 5,069 cells, 510.40 um2, 7.16% of the cell area, the routed ECO's included (6.05% on top-eco-6) | `make hold-buffers` on top-eco-9 |
| flat timing across the hierarchy | met | setup met (+25.5 ps flat on `core_clk` at SS); hold -20.6 ps at FF on the top's shift path above (missed), +0.4 ps inside the partitions | `make flat-timing` on top-eco-9 and channel-eco-9 |
| SLVT share | at most 35% of cells | 0.6% (partition), 0.8% (top) | `make slvt-share` on top-eco-9 |
| static IR drop | 2% top, 1% partition | 0.29% partition; 1.83% at the top, on 151.5 mW | channel-signoff-12, top-signoff-17 |
| scan-mode port budgets | 0 to 4 ns | met at three corners | top-signoff-17 (`sdc`) |
| shadow writes per 1,000 core cycles | at least 4,000 | 4,000 | `signoff --only bench`, `test=workload` |
| testbench runs | all pass | all 12 runs pass on RTL; on both netlists in the project's own gate-level run (16 runs on the final netlist) | `signoff --only lock,design,bench`, in CI; `make gatesim-top-final` on top-eco-9 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 18 of 20 (partition) | top-signoff-17, channel-signoff-12 |
| coverage | 90% of lines and of branches | 99.2% and 98.8% (top); 99.4% and 97.6% (partition) | top-signoff-17, channel-signoff-12 |

The own reports of the table ran on the final databases (channel-eco-9 and top-eco-9) in this form, and so did `make top-scan-shift` and `make gatesim-top-final` (16 of 16 runs pass); `make channel-scan-shift` ran on channel-eco-8, whose layout channel-eco-9 repeats. `make clock-report` fails on the hierarchy skew, `make flat-timing` on the hold miss, and `make utilization` on the starting utilization, as the rows above say.

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins and the top's measured size (`doc/plan.rst`), the review table (`doc/design_review.rst`), the integration notes with the hand-off views (`doc/integration.rst`) and the skew schedule with its generated table (`doc/skew_schedule.rst`, `make skew-schedule`).
- The RTL of both levels at full size, with the self-checking testbench, its reference model, mutants and coverage in CI, and the pop-to-trigger latency in core cycles with a planted fault (`make bench-latency`).
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI).
- The partition, signed off (channel-signoff-12 on channel-eco-10, its layout of commit `23f0353`'s scripts; channel-signoff-11 on channel-eco-9 and channel-signoff-10 on channel-eco-8, its layout for the sampled core reset; channel-signoff-4 to -8 on the earlier layout, and channel-signoff-5 with `--release`), with its GDS, LEF, Liberty views (one corner a session), netlist and SPEF, and its committed views equal to the ones just built (`rebuilt`).
- The hand-off: `make handoff` writes GDS, DEF, netlist, LEF, Liberty and SPEF at SS, TT and FF, the SDC of each mode and the scan chains of both levels with a manifest, and fails on a missing or empty file (planted fault `handoff_missing_view`).
- The top's one-row floorplan, with three floorplans for 52% on record (`runs/tru_top_place_7.rst`, `runs/tru_top_place_8.rst`), and the midline's congestion, which the east copy of the watch settings removed (`runs/tru_top_place_9.rst`).
- The top's partition inputs: the top flow takes the partition's LEF, slow and fast views and GDS from the partition's build, and `make top-channel-check` fails every top stage after the floorplan and the top's hand-off if they changed since the floorplan; top-signoff-17 passes `macros`, `lvs`, `drc` and `levels` on top-eco-9.
- The top's setup: sign-off meets it at every corner in both modes on top-eco-9 (+2.0 ps at SS).
- The `core_clk` insertion delay: 557.5 ps at SS at every sink within 600 on top-eco-9, with the tree step's trim of the latest branches (`flow/tru_top/post_cts.tcl`).
- The top's clock slew: met on every clock pin on top-eco-9, with the tree step's split of wide clock leaves (design review row 41).
- The SRAM clock offsets (51.6 to 120.9 ps early, within 150), on top-eco-9.
- The top's static IR drop (1.83% on top-eco-9) and its scan-mode port budgets.
- The gate-level run of the top's bench on its netlists, in the project's own check (`make gatesim-top`, `make gatesim-top-final`, planted fault `make gatesim-top-case`).
- The project's own reports as make targets, each seen to fail on a bad input (`make reports-cases`); the hold-cell report counts delay cells by what they are and plain buffers that carry the hold resolver's name, so that the ECO's cells and the global route's are in it.

Open:
- The top's sign-off (top-signoff-17 on top-eco-9): `slack` (hold at FF on one shift path whose capturing clock came later after the ECO's own repair, and three scan inputs in the scan mode), `electrical` (2 pins at each corner on the `test_mode` net), `goals` and `gatesim`; the items are listed above. The causes of the hold misses that the ECOs did not see are found and mended in the flow (`runs/tru_top_route_19.rst`); the layouts that carry the mending (channel-route-7, top-route-20 with its ECO rounds) have not finished, and the partition must be signed off again on them.
- The top's `core_clk` skew across the hierarchy (156.3 ps): the latest sinks are 62.6 ps earlier than on top-eco-6, but `u_channel0` and `u_channel1` are clocked about 47 ps before the other two partitions in the routed top, and their `csr_rdata` registers are the early end. The functional ECO of the present scripts lengthens an early partition's chain on the routed top (`flow/tru_top/partition_clocks.tcl`); it has run only on a stand-in of the top.
- Figures that top-eco-9 gives worse than top-eco-6: setup margin (+2.0 against +5.5 ps), slew pins (2, 2 and 2 against 1, 1 and 4), hold cells (7.16% against 6.05%) and the hierarchy skew (156.3 against 144.9 ps).
- The flow's own hold repair at global route does not read the partitions' early arcs as the ECO does, so a rebuild depends on the ECO for the flat hold misses (`top_hold_repair`).
- The top's starting utilization and die goal, with the three floorplans tried (review rows 25 and 34).
- `make signoff` in one run from a clean checkout, and the top's `--release` run.
- The bench's commit test sets the top bit of every watch's bounds one way only, and tests bit 2 of a bound (which picks the half of the bank row) for one stuck value in each half.
- Own-check weaknesses: the flow buffers the partition's ports before its chains are stitched (the partition's ECO is the workaround); the flow's scan-mode hold step saw none of the 14 scan-input misses that sign-off found in the partition, and the top's scan-mode ECO read none of the scan-input misses that top-signoff-17 found (two causes, the reference register chosen before the parasitics and the registers behind clock gates left untimed, are mended in the present scripts and not yet seen on a layout); the ECO's check sessions judge SS and FF, not TT; the scan-mode sessions also time the clock gates' enable checks, which the scan mode does not need; the partition's hold at FF has only 2.3 ps of margin (channel-signoff-12); the pop-to-trigger measurement needs a probe build outside sign-off; the own gate-level run has cells without delays and depends on the bench interface's name for its Verilator setting.
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
CI passed on the landing of commit `3eff286` in 1,569 s. A local run of `.ci/run` in a clean clone with an empty environment passed all 13 steps on commit `e87bd3e` in 1,868 s, on this machine's 2.0 GHz cores beside the top's flow on eleven threads; the commits after it change records, this file and the tree step's scan-mode session (`flow/scripts/scan_hold.tcl`), which CI does not run.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the pop-to-trigger latency with its planted fault, the register port's answer to a core reset that splits its state with its planted fault, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, the four-state reset check with its planted fault, and the sample of the core reset in the register port and on the partition's channel side with their planted faults.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-final`, `channel-eco`, `channel-abstract`, `channel-picture-routed` | the partition's flow stages to GDS, the ECO on its scan ports, its LEF and Liberty views from the routed database (one corner a session), and its routed picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-trial-route`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco-rc`, `top-eco-session`, `top-eco-final`, `top-eco-scan-rc`, `top-channel-check`, `top-timing`, `top-picture`, `top-ir-trial` | the top's flow stages (eleven threads, the detailed route too) and reports, a trial global route of its placement, the ECO that sizes up drivers for slew and repairs setup and hold on its routed database (`top-eco`), its rounds on sign-off's extraction with both modes and a check of each on the extraction of the routed result (`top-eco-rc`), one ECO or check session and the final step of a routed ECO, the scan mode's hold ECO of top-eco-9 (commit `748d9f1`, outside `make signoff`), the check that the partition's LEF, views and GDS are the ones that the top's floorplan recorded, the placed picture (with a route's overflow, `PICTURE_CONGESTION`), and the project's own static IR analysis of a grid on the placed top |
| `make early-channel`, `make early-top` | `signoff run --early` on each level |
| `make check-floorplan` | the floorplan, pin, layer and scan check |
| `make channel-scan-shift`, `top-scan-shift`, `channel-scan-cases`, `top-scan-cases` | the shift simulation of every chain on the flow's netlists, and its planted faults |
| `make flat-timing`, `clock-report`, `skew-schedule`, `hold-buffers`, `slvt-share`, `utilization`, `channel-widths`, `top-cells`, `reports-cases` | the project's own reports on the final databases (`skew-schedule` rewrites the generated table of `doc/skew_schedule.rst`), the top's cells by module, and their planted faults |
| `make gatesim-top`, `gatesim-top-final`, `gatesim-top-case` | the project's own gate-level run of the top's bench on the synthesized and the final netlist, with cell models from the kit's Liberty, and its planted fault |
| `make bench-latency` | the pop-to-trigger latency in core cycles on a probe build of the bench, and its planted fault |
| `make bench-port-split` | a register read cut by a core reset, with the register port's state forced into its unused code, on a build of the bench with the split module, and its planted fault |
| `make handoff`, `handoff-channel`, `handoff-top`, `handoff-case`, `views` | the hand-off views of each level with their manifest, the check's planted fault, and the committed LEF and Liberty views |
| `make feed-points` | the top's bump feed points, written into its sign-off configuration from its outline |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at both levels, the project's own reports, and the hand-off views (`make handoff`) |
| `make model` | the two Murphi models of the shadow memory's ordering |
| `make xcheck`, `make xcheck-fault` | no control output unknown after reset, in Icarus |
| `make reset-samples`, `make reset-samples-fault` | with `test_mode` at 0, the core reset reaches exactly one flop through logic, a plain flop on the sampling clock that feeds one more, in `tru_regport` (`core_rst_raw_n` on `cfg_clk`) and in `tru_channel` (`core_rst_n` on `ch_clk`, `core_clk` flops left out), by a Yosys netlist walk, and a planted fault for each |

Build output goes to `build/`, which is not committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `tru_pkg` |
| `tb/` | testbench, reference model, SRAM simulation models |
| `designs/`, `signoff/` | `signoff` configurations; `*.limits.toml` are the locked targets |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `model/` | Murphi models |
| `doc/` | specification, plan, review table, integration notes, skew schedule |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | planted faults for the project's own checks |
| `tests/scan/`, `tests/gatesim/`, `scripts/reports/` | the shift simulation, the gate-level run and the project's own reports |
