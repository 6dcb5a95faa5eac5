# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Routed partition: M2 blue, M3 red, M4 green, M5 orange](runs/tru_channel_routed.png)

![Routed top (top-eco-6): M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/tru_top_routed.png)

## Status

The design is **not signed off**: the partition is, the top is not.
Every figure below comes from commit `bf41654`'s RTL and scripts (with this README's commit, which changes records and the pending list only), built from an empty build folder on this machine.
The partition's database of record is channel-eco-8, the top's is top-eco-6, the routed ECO of top-route-16 (`runs/channel_route_2.rst`, `runs/tru_top_route_17.rst`).

| level | database | sign-off | verdict |
|---|---|---|---|
| `tru_channel` | channel-route-5 and its ECO channel-eco-8 | channel-signoff-10, every check in one run on four jobs with `--record`, `rebuilt` among them | SIGNOFF PASS, 28 passed |
| `tru_top` | top-eco-6, routed clean | top-signoff-16, every check in one run on eight jobs with `--record` | not signed off; the failing checks are listed below |

What keeps the top from SIGNOFF PASS, each item in `signoff/pending`:
- `macros`, `lvs`, `drc` and `levels`: the top is laid out on committed copies of the partition's earlier views (`flow/tru_top/channel_views`, channel-route-4's), and the partition was laid out again for its sampled core reset, so its LEF differs in the west edge of its obstructions and the top's GDS holds the partition's earlier drawing. The top must be laid out again on the new views.
- `slack`: setup is met at every corner in both modes; hold misses by 15.0 ps at FF on 12 endpoints at `u_channel3`'s `ch_addr` inputs, whose hold requirement rose from 51.1 to 72.9 ps with the partition's new layout, and by 5.4 ps on one scan input in the scan mode.
- `electrical`: 1 pin over the 320 ps slew limit at SS, 1 at TT and 4 at FF, worst 375 ps, on the clock gates' test-enable net, whose drivers are at the strongest size of their family.
- `goals`: the die is 65,877.8 um2 against the goal of 60,200 um2, because the row of twelve SRAMs sets the center's width.
- `gatesim`: the command's gate-level simulator fails the tests `bridge` and `resets` on a compare that it evaluates only at start-up ('tool:', `runs/tru_top_gatesim_1.rst`); the run that carries `core_reset_test_mode` also fails on both netlists, and is listed in the same row until it is diagnosed.

The clock slew of the top is met for the first time (top-signoff-16 `clocks` passes), since the tree step splits clock leaves wider than 30 um with their driver in the box.
RTL freeze was declared at commit `03098a9`; the RTL changed since for reasons from reports and failing tests (design review rows 28, 38 and 43 to 45).

## Release 1.0

Release 1.0 is recorded in `CHANGELOG.md`, on the partition's sign-off and the top's best routed database of its day (top-eco-3); it is not signed off.
The changes since are under Unreleased in `CHANGELOG.md`.
The open items now, which are the rows of `signoff/pending`, in plain words:
- The top was laid out on the partition's earlier views, so its sign-off rejects the partition's LEF, GDS and hold requirements as they now stand (`tru_top:macros`, `tru_top:lvs`, `tru_top:drc`, `tru_top:levels`, `tru_top:slack`).
- The top has 1, 1 and 4 pins over the slew limit at SS, TT and FF on the test-enable net (`tru_top:electrical`).
- The skew of `core_clk` across the hierarchy is 144.9 ps against 100, and its insertion delay 620.1 ps against 600, on top-eco-6 (`clock_skew_core_clk_hierarchy`, `clock_insertion_core_clk`).
- The global route's hold repair stops short of its margin, and the routed ECO takes the rest (`top_hold_repair`).
- The center region starts at 39.0% of its area against 52%, and the die misses its goal (`top_starting_utilization`, `tru_top:goals`).
- The command's gate-level simulation fails on a simulator fault, and one more of its runs fails on top-eco-6, not yet diagnosed; the project's own run passes all of them (`tru_top:gatesim`).
- `make signoff` has not been run from a clean checkout in one go; the levels were built from an empty build folder with the same make targets side by side, and the top's `--release` run has not been made.

## Targets and measured results

Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty, unless stated.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 in the sizing run; 23,766 in the synthesis of channel-route-5 (sign-off `size` passes) | `runs/channel_synth_1.rst`, channel-signoff-10 |
| top cells | about 18,000 | 34,694 after synthesis in sign-off (34,710 in the flow); the top has no sizing parameter (`doc/plan.rst`, `make top-cells`) | top-signoff-16 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die), 64.0% routed after the ECO | `make utilization` on channel-eco-8 |
| top starting utilization (center region, plan's definition) | 52% | 39.0% on top-route-16's floorplan, 46.4% routed (missed: the row of twelve SRAMs and its logic channels set the center's width, and the bank pairs that start at 52% overflow, review row 25, `runs/tru_top_place_8.rst`) | `make utilization` on top-eco-6 |
| die area goal | at most 7,400 um2 (partition), 60,200 um2 (top) | 7,387.4 um2 (passes); 65,877.8 um2 at the top (missed, review row 34) | channel-signoff-10, top-signoff-16 (`goals`) |
| strip outline | about 5 : 1 | 603.94 x 109.08 um, 5.5 : 1 | top-route-16 (the outline of top-route-14) |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` on top-eco-6 |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 489 or 490 in 17 chains (top `core_clk`), 89 (`cfg_clk`); all 74 chains flushed through the final netlists | `make channel-scan-shift`, `make top-scan-shift` on channel-eco-8 and top-eco-6 |
| fixed latency, FIFO pop to `trig_out`, no contention | at most 8 core cycles | 7 cycles on every channel, with the hits now released with the grant | `make bench-latency`, in CI |
| partition setup and hold | met in both modes at SS, TT, FF | met: setup +58.0 ps (SS), hold +0.4 ps (FF) | channel-signoff-10 on channel-eco-8 |
| top setup and hold | met in both modes at SS, TT, FF | setup met, +5.5 ps (SS); hold -15.0 ps at FF on 12 endpoints at `u_channel3`'s `ch_addr` inputs, whose requirement rose with the partition's new layout, and -5.4 ps on one scan input in the scan mode | top-signoff-16 on top-eco-6 |
| detailed route | no violation | partition 0 after nine passes (channel-route-5), 0 after its ECO's route; top 0 after nine passes (26,355, 6,950, 5,921, 451, 28, 14, 2, 2, 0), and 0 after the ECO's route (780, 36, 11, 2, 2, 0) | channel-route-5, top-route-16, top-eco-6 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 260.6 ps, 54.6 ps (SS, worst copy) | `make clock-report` on top-eco-6 |
| partition `core_clk` skew | 80 ps | 23.3 ps (SS) | `make clock-report` on top-eco-6 |
| `core_clk` insertion, any sink | 600 ps | 620.1 ps at SS at a head-slot flag of channel 1's receive stage (missed; 563.7 ps on top-eco-3) | `make clock-report` on top-eco-6 |
| `core_clk` skew across the hierarchy | 100 ps | 144.9 ps at SS over 9,948 registers (missed; 148.2 ps on top-eco-3) | `make clock-report` on top-eco-6 |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 44.2 ps (bank 4) to 92.6 ps (bank 3) early, all within 150 | `make skew-schedule` on top-eco-6 |
| clock slew | at most 60 ps at TT | met on every clock pin of both levels (90.4 ps on 45 pins on top-eco-3) | top-signoff-16, channel-signoff-10 (`clocks`) |
| hold buffers, partition | under 8% of cell area | 535 cells each copy, 54.59 um2, 1.21%, the ECO's delay cells included | `make hold-buffers` on channel-eco-8 |
| hold buffers, top | under 10% of cell area | 4,209 cells, 429.44 um2, 6.05% of the cell area, the routed ECO's included (SRAM inputs 226, crossbar 486, scan 1,278, other 2,219) | `make hold-buffers` on top-eco-6 |
| flat timing across the hierarchy | met | met: setup +5.5 ps on `core_clk` at SS, hold +0.4 ps at FF (at a partition's FIFO entry) | `make flat-timing` on top-eco-6 and channel-eco-8 |
| SLVT share | at most 35% of cells | 0.6% (partition), 0.9% (top) | `make slvt-share` on top-eco-6 |
| static IR drop | 2% top, 1% partition | 0.29% partition; 1.92% at the top, on 134.0 mW | channel-signoff-10, top-signoff-16 |
| scan-mode port budgets | 0 to 4 ns | met at three corners | top-signoff-16 (`sdc`) |
| shadow writes per 1,000 core cycles | at least 4,000 | 4,000 | `signoff --only bench`, `test=workload` |
| testbench runs | all pass | all 12 runs pass on RTL; on both netlists in the project's own gate-level run (16 runs on the final netlist) | `signoff --only lock,design,bench`, in CI; `make gatesim-top-final` on top-eco-6 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 18 of 20 (partition) | top-signoff-16, channel-signoff-10 |
| coverage | 90% of lines and of branches | 99.2% and 98.8% (top); 99.4% and 97.6% (partition) | top-signoff-16, channel-signoff-10 |

The own reports of the table ran on the final databases (channel-eco-8 and top-eco-6) in this form, and so did `make channel-scan-shift` and `make top-scan-shift` (all 74 chains flushed) and `make gatesim-top-final` (16 of 16 runs pass); `make clock-report` fails on the two `core_clk` rows above.

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins and the top's measured size (`doc/plan.rst`), the review table (`doc/design_review.rst`), the integration notes with the hand-off views (`doc/integration.rst`) and the skew schedule with its generated table (`doc/skew_schedule.rst`, `make skew-schedule`).
- The RTL of both levels at full size, with the self-checking testbench, its reference model, mutants and coverage in CI, and the pop-to-trigger latency in core cycles with a planted fault (`make bench-latency`).
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI).
- The partition, signed off (channel-signoff-10 on channel-eco-8, its new layout for the sampled core reset; channel-signoff-4 to -8 on the earlier layout, and channel-signoff-5 with `--release`), with its GDS, LEF, Liberty views (one corner a session), netlist and SPEF, and its committed views equal to the ones just built (`rebuilt`).
- The hand-off: `make handoff` writes GDS, DEF, netlist, LEF, Liberty and SPEF at SS, TT and FF, the SDC of each mode and the scan chains of both levels with a manifest, and fails on a missing or empty file (planted fault `handoff_missing_view`).
- The top's one-row floorplan, with three floorplans for 52% on record (`runs/tru_top_place_7.rst`, `runs/tru_top_place_8.rst`), and the midline's congestion, which the east copy of the watch settings removed (`runs/tru_top_place_9.rst`).
- The top's setup: sign-off meets it at every corner in both modes on top-eco-6 (+5.5 ps at SS).
- The top's clock slew: met on every clock pin on top-eco-6, with the tree step's split of wide clock leaves (design review row 41).
- The SRAM clock offsets (44.2 to 92.6 ps early, within 150) and flat timing across the hierarchy (setup and hold met), on top-eco-6.
- The top's static IR drop (1.92% on top-eco-6) and its scan-mode port budgets.
- The gate-level run of the top's bench on its netlists, in the project's own check (`make gatesim-top`, `make gatesim-top-final`, planted fault `make gatesim-top-case`).
- The project's own reports as make targets, each seen to fail on a bad input (`make reports-cases`); the hold-cell report counts delay cells by what they are and plain buffers that carry the hold resolver's name, so that the ECO's cells and the global route's are in it.

Open:
- The top's sign-off (top-signoff-16 on top-eco-6): `macros`, `lvs`, `drc` and `levels`, because the top was laid out on the partition's earlier views; `slack` (hold at the partition's new `ch_addr` requirement), `electrical` (1, 1 and 4 pins), `goals` and `gatesim`; the items are listed above. The next step is to copy `views/tru_channel` into `flow/tru_top/channel_views` and lay the top out again (`make top-route`, `make top-final`, `make top-eco-rc`), about three hours here.
- The top's `core_clk` skew across the hierarchy (144.9 ps) and insertion delay (620.1 ps, within 600 on top-eco-3): the receive stages' gated trees hang under gates that sit early in the tree, and the partitions' `csr_rdata` registers are the early end (`runs/tru_top_route_14.rst`).
- The flow's own hold repair at global route does not read the partitions' early arcs as the ECO does, so a rebuild depends on the ECO for the flat hold misses (`top_hold_repair`).
- The top's starting utilization and die goal, with the three floorplans tried (review rows 25 and 34).
- `make signoff` in one run from a clean checkout, and the top's `--release` run.
- The bench's commit test sets the top bit of every watch's bounds one way only, and tests bit 2 of a bound (which picks the half of the bank row) for one stuck value in each half.
- Own-check weaknesses: the flow buffers the partition's ports before its chains are stitched (the partition's ECO is the workaround); the flow's scan-mode hold step saw none of the 14 scan-input misses that sign-off found in the partition; the partition's functional hold at FF has only 0.4 ps of margin; the pop-to-trigger measurement needs a probe build outside sign-off; the own gate-level run has cells without delays and depends on the bench interface's name for its Verilator setting.
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
CI passed on the landing of commit `3eff286` in 1,569 s. A local run of `.ci/run` in a clean clone with an empty environment passed all 13 steps on commit `6245933` in 17 min 57 s, beside the layout runs; the commits after it change the partition's ECO scripts, which CI does not run, the committed views, the run records and the pending list.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the pop-to-trigger latency with its planted fault, the register port's answer to a core reset that splits its state with its planted fault, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, the four-state reset check with its planted fault, and the sample of the core reset in the register port and on the partition's channel side with their planted faults.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-final`, `channel-eco`, `channel-abstract`, `channel-picture-routed` | the partition's flow stages to GDS, the ECO on its scan ports, its LEF and Liberty views from the routed database (one corner a session), and its routed picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-trial-route`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-timing`, `top-picture`, `top-ir-trial` | the top's flow stages (eight threads, the detailed route too) and reports, a trial global route of its placement, the ECO that sizes up drivers for slew and repairs setup and hold on its routed database, the placed picture (with a route's overflow, `PICTURE_CONGESTION`), and the project's own static IR analysis of a grid on the placed top |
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
