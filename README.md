# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Routed partition: M2 blue, M3 red, M4 green, M5 orange](runs/tru_channel_routed.png)

![Placed top: partitions red, SRAMs green](runs/tru_top_placed.png)

The design is **not signed off**.
The partition is routed with no violation, streamed to GDS, and its first whole `signoff` run (channel-signoff-1) passes every check but three: two stale structure allowances in its configuration, 28 scan ports without a buffer and scan-mode hold at the 14 scan inputs (-80.5 ps at SS).
A scripted ECO on the routed partition (`make channel-eco`) buffers the scan ports and delays the scan inputs; its route had not converged when these figures were recorded.
The top is placed with routing channels at the bank columns, which cut its global-route overflow to 2,353, but its detailed route (top-route-3) still had 37,563 violations after two passes when it was stopped, so the top has no routed database, GDS or timing yet.

**RTL freeze** is declared at commit `03098a9`, the last RTL change (the scan chain counts in `tru_pkg`); the congestion at the top was met in the floorplan, not the RTL. From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

The partition's figures come from the RTL of commit `03098a9` with the partition's scripts of commit `ed0e59e` (channel-route-3 repeats channel-route-2) and `signoff run signoff/tru_channel.toml` on its final database (channel-signoff-1, before the ECO).
The top's figures come from the scripts of commit `9d3e2be` (top-place-13, top-cts-13, top-route-3).
Clock figures of the top are from the report of `post_cts.tcl` at the slow corner with wires estimated from placement, and are estimates; the flat timing figures are from the earlier top's tree (top-route-1) and were not repeated on top-place-13.
Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty, unless stated.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 | `runs/channel_synth_1.rst` |
| top cells | about 18,000 | 29,276 (flops 6,613 as planned; combinational logic over) | top-place-13 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die), 63.9% routed | `make utilization` |
| top starting utilization (center region, plan's definition) | 52% | 53.3% with taps | `make utilization`, top-place-13 |
| strip outline | about 5 : 1 | 535.41 x 127.17 um, 4.2 : 1, with routing channels at the bank columns (missed) | top-place-13 |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 465 or 466 (top `core_clk`), 89 (`cfg_clk`) | partition chains flushed on the final netlist (`make channel-scan-shift`); top chains on the earlier top's netlists |
| partition setup and hold | met in both modes at SS, TT, FF | met but scan-mode hold at the scan inputs (-80.5 ps SS, -52.3 ps FF) | channel-signoff-1 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 266.5 ps, 39.0 ps (tree stage); `clocks` passes at sign-off | `make clock-report`, channel-signoff-1 |
| partition `core_clk` skew | 80 ps | 23.3 ps (tree stage) | `make clock-report` |
| `core_clk` insertion, any sink | 600 ps | 602.5 ps at the latest top register (missed) | top-cts-13 |
| `core_clk` skew across the hierarchy | 100 ps | about 168 ps (missed) | top-cts-13 |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 17 to 67 ps early, seven of twelve within 15 ps of plan | top-cts-13, `doc/skew_schedule.rst` |
| hold buffers, partition | under 8% of cell area | 437, 44.6 um2, 0.99% (269 on scan inputs) | `make hold-buffers`, final database |
| hold buffers, top | under 10% of cell area | none: repair stopped on the buffer limit after 8,807 (RSZ-0060), and top-route-3 runs without it | top-cts-13 |
| flat timing across the hierarchy | met | setup -112.6 ps, hold -275.2 ps (earlier top, before hold repair) | `make flat-timing`, top-route-1 tree |
| SLVT share | at most 35% of cells | 0.7% (partition), 2.5% (top) | `make slvt-share` |
| static IR drop | 2% top, 1% partition | partition passes `ir` at sign-off; the top is not routed | channel-signoff-1 |
| shadow writes per 1,000 core cycles | at least 4,000 | 4,000 | `signoff --only bench`, `test=workload` |
| testbench runs | all pass | all pass | `signoff --only lock,design,bench`, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 18 of 20 (partition) | `signoff --only mutants` |
| coverage | 90% of lines and of branches | 99.8% and 99.2% (top); 99.4% and 98.4% (partition) | `signoff --only coverage`, in CI |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins (`doc/plan.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the start of the skew schedule (`doc/skew_schedule.rst`).
- The RTL of both levels at full size, frozen at commit `03098a9`, with the self-checking testbench, its reference model, mutants and coverage in CI.
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI).
- The partition to GDS: routed with no violation and no antenna fault (`runs/channel_route_1.rst`), its views written one corner a session from the final database and SPEF, its 14 chains flushed on the final netlist, and at sign-off placement, grid, routing, LVS, DRC (on the windows drawn), equivalence, RTL, structure apart from two stale allowances, crossings, corners, parasitics, clocks, SDC, constraints, exceptions, power, IR drop, bench, coverage and gate simulation pass.
- Scan: both levels stitch their chains after global placement with the project's odb script, and the floorplan check follows the chains through repair buffers to the partitions' scan pins.
- The four-state check that no control output is unknown after reset (`make xcheck`, in CI).
- The project's own reports as make targets, each seen to fail on a bad input (`make reports-cases`).

Open:
- The partition's scan ports and scan-input hold: the ECO (`make channel-eco`) was written for them, and its detailed route still had 732 violations in its second pass, and 294 in the first pass of a run that locks the unchanged cells, when these figures were recorded (`runs/channel_signoff_1.rst`); their cause was not read. Its result and a second whole sign-off run are not recorded here.
- The top: detailed routing (top-route-3: 50,624 violations after the first pass, 37,563 after the second, then stopped), GDS, and every timing, power and IR check of `signoff`, whose last run on the top was on the database without detailed routing (top-route-2). Hold at the top is not repaired: the partitions' north inputs need about 200 ps each, because the partition's own `ch_clk` tree comes after its pins, and repair ran out of buffers.
- The top's `core_clk` tree: insertion 602.5 ps against 600 and 168 ps of skew across the hierarchy against 100; the planned trunk is not built, and five SRAM offsets are 28 to 43 ps short of their plan.
- The strip is 4.2 times as long as it is deep, against about five.
- Flat timing, the clock report and IR drop on the final top.
- `make signoff` has not been run from a clean checkout, and the top's scan-mode hold step has not been run at the top.
- The locked planned sizes (48,000 cells per partition, 36,000 at the top) are twice the requirements' 24,000 and 18,000; against the requirements' figure the top's 29,276 cells are 1.63 times its plan. This and every other open item with its figure stands in `signoff/pending`.
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
On a clean clone of commit `9d3e2be`, `.ci/run` passed all nine steps in 29 minutes on this machine, beside the routing runs.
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
