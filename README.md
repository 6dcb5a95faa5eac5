# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Routed partition: M2 blue, M3 red, M4 green, M5 orange](runs/tru_channel_routed.png)

![Routed top: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/tru_top_routed.png)

The design is **not signed off**.
The partition is signed off: `signoff run signoff/tru_channel.toml` gives SIGNOFF PASS (run channel-signoff-3) on its routed database after a scripted ECO (`make channel-eco`) that buffers its scan ports and delays its scan inputs.
The top is routed clean to GDS: top-route-6, on the floorplan of top-place-20 with its twelve SRAMs in one row, ended its detailed route with no violation, and its routing, LVS and DRC pass sign-off, while its timing, clock slew, slew, IR drop and scan-mode port budgets are still open (top-signoff-6).

**RTL freeze** is declared at commit `03098a9`, the last RTL change (the scan chain counts in `tru_pkg`); the congestion at the top is met in the floorplan, not the RTL. From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

The partition's figures come from the RTL of commit `03098a9` with the partition's scripts of commit `fef83ba` (channel-route-3, then the ECO channel-eco-5) and `signoff run signoff/tru_channel.toml` on its final database (channel-signoff-2 and channel-signoff-3).
The top's figures come from the scripts of commit `1767092` (top-place-20, top-cts-20), routed clean by top-route-6 and judged by `signoff run signoff/tru_top.toml --only ...` (top-signoff-6, `lvs` in a run of its own), and from the project's own reports on that database (`make -k reports`).
Clock figures of the top's tree are from the report of `post_cts.tcl` at the slow corner with wires estimated from placement.
Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty, unless stated.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 | `runs/channel_synth_1.rst` |
| top cells | about 18,000 | 29,276 after synthesis (flops 6,613 as planned; combinational logic over) | top-place-20 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die), 64.0% routed after the ECO | `make utilization` |
| top starting utilization (center region, plan's definition) | 52% | 32.0% with taps, 31.2% without (missed: the row of twelve SRAMs and its logic channels set the center's width, review row 25); 38.4% routed | `make top-check-floorplan`, `make utilization` on top-route-6 |
| strip outline | about 5 : 1 | 603.94 x 109.08 um, 5.5 : 1 | top-place-20 |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 465 or 466 (top `core_clk`), 89 (`cfg_clk`) | all 71 chains flushed on the final netlists of both levels (`make top-scan-shift` on top-route-6, `make channel-scan-shift`) |
| partition setup and hold | met in both modes at SS, TT, FF | met: setup +55.7 ps (SS), hold +0.4 ps (FF) | channel-signoff-3 |
| top setup and hold | met in both modes at SS, TT, FF | setup -76.7 ps (SS, 129 endpoints, the register file's read path), hold -49.3 ps (FF, 547 endpoints) and -27.7 ps (SS); -0.2 ps and +9.8 ps after the tree | top-signoff-6, top-cts-20 |
| detailed route | no violation | partition 0 (channel-eco-5); top 0 after ten passes (9,610 after five in top-route-5); `routing`, `lvs` and `drc` pass at both levels | top-route-6, top-signoff-6 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 263.8 ps, 52.5 ps (final, SS, worst copy) | `make clock-report` on top-route-6 |
| partition `core_clk` skew | 80 ps | 24.5 ps (final, SS) | `make clock-report` on top-route-6 |
| `core_clk` insertion, any sink | 600 ps | 625.1 ps at SS over 8,147 sinks, the partitions' trees included, at ring 3's registers (missed, review row 26) | `make clock-report` on top-route-6 |
| `core_clk` skew across the hierarchy | 100 ps | 147.3 ps at SS over 8,135 registers, offsets apart (missed) | `make clock-report` on top-route-6 |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 142.8 ps early (ring 2) to 10.7 ps late (ring 3) against the domain's mean of 540.5 ps at SS | `make clock-report` on top-route-6, `doc/skew_schedule.rst` |
| hold buffers, partition | under 8% of cell area | 437, 44.6 um2, 0.99% (269 on scan inputs), not counting the ECO's 42 delay cells (about 4.3 um2 more) | `make hold-buffers`, channel-eco-5 |
| hold buffers, top | under 10% of cell area | 4,099 cells, 418.3 um2, 7.10% of 5,893.7 um2 | `make hold-buffers` on top-route-6 |
| flat timing across the hierarchy | met | setup -76.7 ps (SS, `core_clk`, 120 endpoints, the register file's read path), hold -49.4 ps (FF, `core_clk`, 550 endpoints); `cfg_clk` and `ch*_clk` met in both modes, scan-mode hold +5.6 ps | `make flat-timing` sessions on top-route-6 |
| SLVT share | at most 35% of cells | 0.7% (partition), 0.5% (top) | `make slvt-share` on top-route-6 |
| static IR drop | 2% top, 1% partition | 0.18% partition; 4.59% VDD and 4.72% VSS at the top, at the banks (missed) | channel-signoff-3, top-signoff-6 |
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
- Both levels routed clean to GDS: the top's detailed route of top-route-6 ends with no violation, and its `routing`, `lvs` and `drc` checks pass (`runs/tru_top_route_6.rst`), on the partition's final views (`macros` passes).
- The top's floorplan stands its twelve SRAMs in one row along the north edge, so that the band under the banks routes on every layer (`runs/tru_top_place_7.rst`), and the strip is 5.5 times as long as it is deep.
- At the top, hold is repaired after the tree in both modes with the HB delay cells, inside the 10% budget, and every port, the stitched scan ports too, has its buffer.
- Scan: both levels stitch their chains after global placement with the project's odb script, clock net by clock net, and the floorplan check follows the chains through repair buffers to the partitions' scan pins.
- The four-state check that no control output is unknown after reset (`make xcheck`, in CI).
- The project's own reports as make targets, each seen to fail on a bad input (`make reports-cases`).

Open:
- The top's timing on the clean route (top-signoff-6): setup -76.7 ps at SS on the register file's read path and a few clock-gate enables (129 endpoints), hold -49.3 ps at FF on short shift and bank paths (547 endpoints), 394 pins over the slew limit at SS on long nets of placement repair buffers, and clock slew 143.6 ps at TT against 60 at 130 clock pins. An ECO on the routed database (`make top-eco`) repairs the first three in its own estimate (1,063 new or resized cells), but its route of the touched nets stops on a scan-enable pin without an access point (`DRT-1231`), so it has no routed database yet.
- The top's starting utilization is 31.2% of the center's placeable area against 52% (32.0% with taps): the one row of SRAMs with its logic channels needs a center 242.68 um wide, where 52% needs 189.64 um (review row 25). With the banks stacked, the top started at 53.3% and did not route.
- The top's `core_clk` tree: insertion 625.1 ps at ring 3's registers against 600, and 147.3 ps of skew across the hierarchy against 100; the planned trunk is not built, and the SRAM clocks stand 142.8 ps early to 10.7 ps late against the planned 60 ps early.
- Static IR drop at the top: 4.59% on VDD and 4.72% on VSS against 2%, worst at the bank SRAMs, which stand above the bump array's last VSS row (review row 27).
- The scan-mode port budgets of the top (`sdc`, 492 inputs and 52 outputs at [-0.55, 3.45] ns against 0 and 4 ns): these ports are timed against the `ch*_clk` clocks, which clock no register of the top, so their delays have no reference pin, and sign-off reads them against the `core_clk` registers' mean arrival in the scan mode only.
- `make signoff` has not been run from a clean checkout, and the top's function checks ran in CI only.
- The locked planned sizes (48,000 cells per partition, 36,000 at the top) are twice the requirements' 24,000 and 18,000; against the requirements' figure the top's 29,276 cells are 1.63 times its plan. This and every other open item with its figure stands in `signoff/pending`.
- Own-check weaknesses: the flat-timing sessions counted a driver's own pin as a load, so a dangling repair buffer of the top (`place10689`, whose net has no load) failed their parasitics item on top-route-6 (fixed in `timing_session.tcl` after that run: a session with the fix reads `place10689/Y` with no load, and the new planted fault `flat_spef_dropped`, a top SPEF without a tenth of its nets, was seen to fail with 4,031 drivers with loads; the report's eight sessions have not run again since, and `make reports-cases` was not run whole); the flow buffers the partition's ports before its chains are stitched (the partition's ECO is the workaround); the flow's scan-mode hold step saw none of the 14 scan-input misses that sign-off found in the partition; the hold-buffer report counts only cells named `hold*`, so the ECO's 42 delay cells are not in its figure; and the partition's functional hold at FF has only 0.4 ps of margin.
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
On a clean clone of commit `c12f911`, `.ci/run` passed all nine steps in 26 minutes on this machine, with an empty home, beside the top's ECO runs; the later commits change only documents, `signoff/pending` and the top's ECO script, which CI does not run.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, and the four-state reset check with its planted fault.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-final`, `channel-eco`, `channel-abstract`, `channel-picture-routed` | the partition's flow stages to GDS, the ECO on its scan ports, its LEF and Liberty views from the routed database (one corner a session), and its routed picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-trial-route`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-timing`, `top-picture` | the top's flow stages and reports, a trial global route of its placement, and the ECO that repairs slew, setup and hold on its routed database |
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
