# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Routed partition: M2 blue, M3 red, M4 green, M5 orange](runs/tru_channel_routed.png)

![Routed top, with violations: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/tru_top_routed.png)

The design is **not signed off**.
The partition is signed off: `signoff run signoff/tru_channel.toml` gives SIGNOFF PASS (run channel-signoff-3) on its routed database after a scripted ECO (`make channel-eco`) that buffers its scan ports and delays its scan inputs.
The top is routed to GDS with violations: its latest detailed route (top-route-5, on the floorplan of top-place-17) was bounded to five passes and ended with 9,610 violations, 78% of them at the foot of the middle logic channel between the bank columns, so its timing, clock, electrical and IR figures are those of an unclean route.

**RTL freeze** is declared at commit `03098a9`, the last RTL change (the scan chain counts in `tru_pkg`); the congestion at the top is met in the floorplan, not the RTL. From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

The partition's figures come from the RTL of commit `03098a9` with the partition's scripts of commit `fef83ba` (channel-route-3, then the ECO channel-eco-5) and `signoff run signoff/tru_channel.toml` on its final database (channel-signoff-2 and channel-signoff-3).
The top's figures come from the scripts of commit `744f655` (top-place-17, top-cts-17) routed by top-route-5 and judged by `signoff run signoff/tru_top.toml --only ...` (top-signoff-5), on a route with 9,610 violations; the project's own reports on it are named where they were read.
Clock figures of the top's tree are from the report of `post_cts.tcl` at the slow corner with wires estimated from placement.
Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty, unless stated.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 | `runs/channel_synth_1.rst` |
| top cells | about 18,000 | 29,276 after synthesis (flops 6,613 as planned; combinational logic over) | top-place-17 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die), 64.0% routed after the ECO | `make utilization` |
| top starting utilization (center region, plan's definition) | 52% | 53.3% with taps; about 39% over the center and the two south strips that top-place-17 opens to logic (missed, review row 20) | `make top-check-floorplan`, top-place-17 |
| strip outline | about 5 : 1 | 535.41 x 127.17 um, 4.2 : 1, with routing channels at the bank columns (missed) | top-place-17 |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 465 or 466 (top `core_clk`), 89 (`cfg_clk`) | all 71 chains flushed on the final netlists of both levels (`make top-scan-shift` on top-route-5, `make channel-scan-shift`) |
| partition setup and hold | met in both modes at SS, TT, FF | met: setup +55.7 ps (SS), hold +0.4 ps (FF) | channel-signoff-3 |
| top setup and hold | met in both modes at SS, TT, FF | setup -575.9 ps (SS, 262 endpoints), hold -77.8 ps (FF, 176 endpoints), on the unclean route; -12.1 ps and +5.2 ps after the tree | top-signoff-5, top-cts-17 |
| detailed route | no violation | partition 0 (channel-eco-5); top 9,610 after five passes (38,524 after three in top-route-4) | top-route-5 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 266.6 ps, 52.6 ps (final, SS, worst copy) | `make clock-report` on top-route-5 |
| partition `core_clk` skew | 80 ps | 24.5 ps (final, SS) | `make clock-report` on top-route-5 |
| `core_clk` insertion, any sink | 600 ps | 593.0 ps at SS over 8,147 sinks, the partitions' trees included (581.1 ps at the latest top register after the tree) | `make clock-report` on top-route-5 |
| `core_clk` skew across the hierarchy | 100 ps | 152.1 ps at SS over 8,135 registers, offsets apart (missed); the top's registers spread 124.3 ps after the tree | `make clock-report` on top-route-5 |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 65.6 ps early to 50.0 ps late against the domain's mean of 503.8 ps at SS | `make clock-report` on top-route-5, `doc/skew_schedule.rst` |
| hold buffers, partition | under 8% of cell area | 437, 44.6 um2, 0.99% (269 on scan inputs), not counting the ECO's 42 delay cells (about 4.3 um2 more) | `make hold-buffers`, channel-eco-5 |
| hold buffers, top | under 10% of cell area | 4,639 HB4xp67, 473.5 um2, 7.78% of 6,081.7 um2 | `make hold-buffers` on top-route-5 |
| flat timing across the hierarchy | met | setup -910.4 ps (SS, `core_clk`, register bridge to partition 3), hold -78.1 ps (FF, `core_clk`, 190 endpoints) and -3.9 ps (FF, `cfg_clk`); `ch*_clk` hold met | `make flat-timing` sessions on top-route-5 |
| SLVT share | at most 35% of cells | 0.7% (partition), 1.7% (top) | `make slvt-share` on top-route-5 |
| static IR drop | 2% top, 1% partition | 0.18% partition; 4.35% VDD and 5.32% VSS at the top (missed) | channel-signoff-3, top-signoff-5 |
| shadow writes per 1,000 core cycles | at least 4,000 | 4,000 | `signoff --only bench`, `test=workload` |
| testbench runs | all pass | all pass | `signoff --only lock,design,bench`, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 18 of 20 (partition) | `signoff --only mutants` |
| coverage | 90% of lines and of branches | 99.8% and 99.2% (top); 99.4% and 98.4% (partition) | `signoff --only coverage`, in CI |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins (`doc/plan.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the start of the skew schedule (`doc/skew_schedule.rst`).
- The RTL of both levels at full size, frozen at commit `03098a9`, with the self-checking testbench, its reference model, mutants and coverage in CI.
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI).
- The partition, signed off: SIGNOFF PASS in channel-signoff-3 on the database of the scan-port ECO (`make channel-eco`, `runs/channel_signoff_1.rst`, `runs/channel_signoff_2.rst`), with its GDS, LEF, Liberty views (one corner a session), netlist and SPEF.
- Both levels to GDS, the top with violations (`runs/tru_top_route_5.rst`), the top on the partition's final views (`macros` passes).
- At the top, hold is repaired after the tree in both modes with the HB delay cells, inside the 10% budget, and every port, the stitched scan ports too, has its buffer.
- Scan: both levels stitch their chains after global placement with the project's odb script, clock net by clock net, and the floorplan check follows the chains through repair buffers to the partitions' scan pins.
- The four-state check that no control output is unknown after reset (`make xcheck`, in CI).
- The project's own reports as make targets, each seen to fail on a bad input (`make reports-cases`).

Open:
- The top's route: 9,610 violations after five passes of top-route-5, 78% of them at x 260 to 280 um, the foot of the middle logic channel, where the four middle banks' merge words come down to the watches in the band and meet the band's nets across the bank columns. The route was still falling when its bound ended it. A wider middle channel (top-place-18) doubled the global route's overflow, and binding the watches to their banks' channels (top-place-14 to 16) made the channels hotter (`runs/tru_top_place_6.rst`). Every timing, clock, electrical and IR figure of the top is from this unclean route.
- Top-place-17 opens the south strips under partitions 1 and 2 to the band's logic, so the top's starting utilization over the area open to logic is about 39% against the required 52% (review row 20), and the register file, placed in the west strip, reaches partitions 2 and 3 over about 350 um: the worst setup paths (-575.9 ps at sign-off, -910.4 ps flat) are that register bridge.
- The top's `core_clk` tree: 152.1 ps of skew across the hierarchy against 100 (insertion 593.0 ps, met); the planned trunk is not built, and the SRAM clocks stand 65.6 ps early to 50.0 ps late against the planned 60 ps early.
- Static IR drop at the top: 4.35% on VDD and 5.32% on VSS against 2%, worst at the bank SRAMs.
- The scan-mode port budgets of the top (`sdc`, 492 inputs and 52 outputs at [-0.51, 3.49] ns against 0 and 4 ns), cause not read.
- The strip is 4.2 times as long as it is deep, against about five.
- `make signoff` has not been run from a clean checkout. The top's `lvs` fails on 166 shorts of the unclean route (VDD to VSS among them), its `drc` fails 16 of 19 rule items on 141 of 702 windows (366 markers of M4.S.2, 1,810 on top-route-4), all at the foot of the middle logic channel, and its function checks ran in CI only.
- The locked planned sizes (48,000 cells per partition, 36,000 at the top) are twice the requirements' 24,000 and 18,000; against the requirements' figure the top's 29,276 cells are 1.63 times its plan. This and every other open item with its figure stands in `signoff/pending`.
- Own-check weaknesses: the flow buffers the partition's ports before its chains are stitched (the partition's ECO is the workaround); the flow's scan-mode hold step saw none of the 14 scan-input misses that sign-off found in the partition; the hold-buffer report counts only cells named `hold*`, so the ECO's 42 delay cells are not in its figure; and the partition's functional hold at FF has only 0.4 ps of margin.
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
On a clean clone of commit `4982284`, `.ci/run` passed all nine steps in 27 minutes on this machine, with an empty home, beside sign-off and report runs of the top; the later commits change only documents and `signoff/pending`.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, and the four-state reset check with its planted fault.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-final`, `channel-eco`, `channel-abstract`, `channel-picture-routed` | the partition's flow stages to GDS, the ECO on its scan ports, its LEF and Liberty views from the routed database (one corner a session), and its routed picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-trial-route`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-timing`, `top-picture` | the top's flow stages and reports, and a trial global route of its placement |
| `make early-channel`, `make early-top` | `signoff run --early` on each level |
| `make check-floorplan` | the floorplan, pin, layer and scan check |
| `make channel-scan-shift`, `top-scan-shift`, `channel-scan-cases`, `top-scan-cases` | the shift simulation of every chain on the flow's netlists, and its planted faults |
| `make flat-timing`, `clock-report`, `hold-buffers`, `slvt-share`, `utilization`, `channel-widths`, `reports-cases` | the project's own reports on the final databases, and their planted faults |
| `make feed-points` | the top's bump feed points, written into its sign-off configuration from its outline |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at both levels, the project's own reports, and the hand-off views (`make handoff`) |
| `make model` | the two Murphi models of the shadow memory's ordering |
| `make xcheck`, `make xcheck-fault` | no control output unknown after reset, in Icarus |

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
| `tests/scan/`, `scripts/reports/` | the shift simulation and the project's own reports |
