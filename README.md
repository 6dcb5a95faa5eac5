# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Placed top: partitions red, SRAMs green](runs/tru_top_placed.png)

The design is **not signed off**.
Both levels have been through scan stitching and the clock tree; the partition is globally routed with no overflow and its detailed route was converging (90 violations after its fourth pass), and the top is globally routed with overflow over the SRAM columns.
Neither level has a routed database or GDS yet, so no full `signoff` run exists.

## Targets and measured results

The flow figures come from the RTL of commit `03098a9`, the last RTL change (the scan chain counts in `tru_pkg`), with the partition's scripts of commit `ed0e59e` (channel-route-2) and the top's of commit `72af0d5` (top-route-1 and top-route-2, whose command-line settings commit `83ef4fa` moved into the configuration); the testbench, coverage and mutant figures are from the CI steps listed at the end of `runs/README.rst`. Records of the runs named in the table are in `runs/`.
Flat timing, clock and offset figures are from `make flat-timing` and `make clock-report` on the databases after each level's first clock tree, with wires estimated from placement and the partition read at its clock-tree stage, and are estimates.
Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 | `runs/channel_synth_1.rst` |
| top cells | about 18,000 | 29,276 (flops 6,613 as planned; combinational logic over) | top-place-10 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die) | `make utilization` |
| top starting utilization (center region, plan's definition) | 52% | 53.1% | `make utilization`, top-place-10 |
| strip outline | about 5 : 1 | 557.82 x 105.30 um, 5.3 : 1, with a 20 um band under the SRAM columns | top-place-10 |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 465 or 466 (top `core_clk`), 89 (`cfg_clk`); all 71 flushed | `make channel-scan-shift top-scan-shift` on the global-route netlists |
| partition setup after the tree | met | +53.4 ps | channel-cts-4 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 266.5 ps, 39.0 ps | `make clock-report`, tree stage |
| partition `core_clk` skew | 80 ps | 23.3 ps | `make clock-report`, tree stage |
| `core_clk` insertion, any sink | 600 ps | 939.2 ps (missed) | `make clock-report`, tree stage |
| `core_clk` skew across the hierarchy | 100 ps | 424.9 ps (missed) | `make clock-report`, tree stage |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 74 ps early to 40 ps late | `doc/skew_schedule.rst` |
| hold buffers, partition | under 8% of cell area | 437 HB4xp67, 0.99% after global route (3,838, 8.4%, with chains by location) | channel-route-2, `runs/channel_cts_1.rst` |
| hold buffers, top | under 10% of cell area | none yet: hold was not repaired on the placed partition views | top-route-1 |
| flat timing across the hierarchy | met | setup -112.6 ps (`core_clk`), hold -275.2 ps before the top's hold repair | `make flat-timing`, tree stage |
| SLVT share | at most 35% of cells | 0.7% at both levels | `make slvt-share` |
| shadow writes per 1,000 core cycles | at least 4,000 | 4,000 | `signoff --only bench`, `test=workload` |
| testbench runs | all pass | 11 of 11 | `signoff --only lock,design,bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 18 of 20 (partition) | `signoff --only mutants` |
| coverage | 90% of lines and of branches | 99.8% and 99.2% (top); 99.4% and 98.4% (partition) | `signoff --only coverage`, in CI |
| static IR drop | 2% top, 1% partition | not yet run (needs routed databases) | |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins (`doc/plan.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the start of the skew schedule (`doc/skew_schedule.rst`).
- The RTL of both levels at full size, the self-checking testbench with its reference model, mutants and coverage in CI.
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI).
- Scan: both levels' flows stitch their chains after global placement with the project's odb script, no chain over 490 flops, and the shift simulation flushes all 71 chains of the strip from its ports (`make channel-scan-shift top-scan-shift`, each seen to fail on planted faults).
- The four-state check that no control output is unknown after reset (`make xcheck`, in CI).
- The project's own reports as make targets, each seen to fail on a bad input (`make reports-cases`): flat timing, clock skew, insertion and offsets, hold buffers by source, SLVT share, utilization and channel widths.
- The partition's clock tree: balanced within 39 ps per domain, its scan chains ordered by clock net so that shift hold takes a tenth of the buffers (`runs/channel_cts_1.rst`).

Open:
- No routed database or GDS of either level, and so no full `signoff` run. The partition's detailed route is slow (23 to 35 minutes a pass on eight threads) and was converging; the top's first sign-off run, on a database without detailed routing, passes size, grid, structure, equivalence, macros, placement and crossings, and cannot time anything (`runs/tru_top_route_1.rst`).
- The top's global route overflows over the SRAM columns (28,361, review row 17).
- The top's `core_clk` tree: insertion delay and skew across the hierarchy are far over their targets, the planned trunk is not built, and the SRAM offsets are not at their plan. Flat hold fails by 275 ps before the top's hold repair.
- Power and IR drop, which need routed databases. The top's feed points are generated from its outline (`make feed-points`).
- `make signoff` has not been run from a clean checkout, and the top's scan-mode hold step (`scan_hold.tcl` after `top-cts`) has not been run at the top.
- RTL freeze is not declared: the top's congestion may still call for a narrower broadcast to the banks.
- The locked planned sizes (48,000 cells per partition, 36,000 at the top) are twice the requirements' 24,000 and 18,000; against the requirements' figure the top's 29,276 cells are 1.63 times its plan. This and every other open item with its figure stands in `signoff/pending`.
- The floorplan check does not follow repair buffers on the top's chains or skip the partitions' scan ports, so `make top-check-floorplan` fails on the top's stitched chains.
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
On a clean clone of commit `e296fb0` it passed all nine steps in 27 minutes on this machine. Since the flow began to stitch the chains, each step has been run on clean clones of later commits, one at a time beside the routing runs, rather than as one `.ci/run`; their outcomes are in the closing lines of `runs/README.rst`.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, and the four-state reset check with its planted fault.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-final`, `channel-abstract` | the partition's flow stages to GDS, and its LEF and Liberty views from the routed database, one corner a session |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-timing`, `top-picture` | the top's flow stages and reports |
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
