# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Placed top: partitions red, SRAMs green](runs/tru_top_placed.png)

The design is **not signed off**.
Both levels are synthesized at full size and placed on their floorplans.
No clock tree, routing, GDS or full `signoff` run exists yet.

## Targets and measured results

The flow figures are from the RTL of commit `2f17172` (runs channel-place-6 and top-place-7 in `runs/`), and the testbench and mutant figures from commit `cf5e99e`.
The two small RTL fixes between them (`cf9ce6d`, found by the Murphi models) have not been placed yet.
Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the SRAMs' 10% derate and the clock uncertainty, after placement with ideal clocks and estimated wires.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 | `runs/channel_synth_1.rst` |
| top cells | about 18,000 | 29,188 (flops 6,536 as planned; combinational logic over) | top-place-7 |
| partition starting utilization | 58% | 58% (86.04 x 85.86 um die) | channel-place-6 |
| top starting utilization (center region, plan's definition) | 52% | 52.0% (53.1% with taps) | top-place-7 |
| strip outline | about 5 : 1 | 583.58 x 93.15 um, 6.3 : 1, because the measured partitions are 86 um wide | top-place-7 |
| channels between partitions | at most 12 um | 6.0 um | top-place-7 |
| partition setup slack, placed | no worse than -62 ps (`ch_clk`), -50 ps (`core_clk`) | +371 ps, +216 ps | channel-place-6 |
| top setup slack, placed | no worse than -50 ps (`core_clk`) | +38.2 ps | top-place-7 |
| shadow writes per 1,000 core cycles (`bench_shadow_writes_per_kcycle`) | at least 4,000 | 4,000 | `signoff --only bench`, run `test=workload` |
| testbench runs | all pass | 11 of 11 | `signoff --only lock,design,bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 18 of 20 (partition) | `signoff --only mutants` |
| coverage | 90% of lines and of branches | 99.8% and 99.2% (top); 99.4% and 98.4% (partition) | `signoff --only coverage` |
| `trig_out` after a write leaves its FIFO | at most 8 core cycles | 7 by construction; 12.8 ns from the channel capture edge in `test=freeze` | `doc/plan.rst` |
| setup and hold in both modes, routed | met | not yet run | |
| skew, insertion delay, scheduled offsets | 80/100 ps, 350/600 ps, 150 ps | not yet run | |
| hold buffers | under 10% (top), 8% (partition) | not yet run | |
| SLVT share | at most 35% of cells | 0% in the placed partition | channel-place-6 |
| static IR drop | 2% top, 1% partition | not yet run | |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins (`doc/plan.rst`) and the review table (`doc/design_review.rst`).
- The RTL of both levels at full size, the self-checking testbench with its reference model, and mutants in CI.
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI), and the two faults that they found.
- The four-state check that no control output is unknown after reset (`make xcheck`, in CI).
- Scan stitching of the partition by the project's odb script and the shift simulation of every chain, on a copy of the placed partition (`make channel-scan-stitch channel-scan-shift`).
- Constraints for both modes at both levels, both floorplans, and placement within the timing targets.

Open:
- The top's global route is congested over the SRAM columns (review row 17, `runs/tru_top_place_3.rst`).
- Hold at the SRAM inputs before the early SRAM clock is built (-17 ps at FF with ideal clocks, 278 endpoints).
- Scan stitching inside the flow (the script is not yet called by it, and its ch_clk chains hold 530 flops against about 500, `runs/channel_scan_1.rst`), the top's chains, clock trees and the skew schedule, routing, GDS, `signoff` of both levels, flat timing, power and IR drop.
- RTL freeze is not declared.
- The locked planned sizes (48,000 cells per partition, 36,000 at the top) are twice the requirements' 24,000 and 18,000. Against the requirements' figure the top's 29,188 cells are 1.62 times its plan, over the 1.5 that the size check allows. The item stands in `signoff/pending`, with the other open items of the project's own.
- Four mutants survive that the testbench cannot see at the ports, as recorded in `runs/bench_1.rst`.
- Four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
On a clean clone of commit `e296fb0` it passed all nine steps in 27 minutes on this machine.
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, and the four-state reset check with its planted fault.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-abstract` | the partition's flow stages and its LEF and Liberty views, one corner a session |
| `make top-synth`, `top-floorplan`, `top-place`, `top-timing`, `top-picture` | the top's flow stages and reports |
| `make early-channel`, `make early-top` | `signoff run --early` on each level |
| `make check-floorplan` | the floorplan, pin, layer and scan check |
| `make model` | the two Murphi models of the shadow memory's ordering |
| `make xcheck`, `make xcheck-fault` | no control output unknown after reset, in Icarus |
| `make channel-scan-stitch`, `channel-scan-shift`, `channel-scan-cases` | the partition's chains on a copy of its placed database, and their shift simulation |

Build output goes to `build/`, which is not committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `tru_pkg` |
| `tb/` | testbench, reference model, SRAM simulation models |
| `designs/`, `signoff/` | `signoff` configurations; `*.limits.toml` are the locked targets |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `model/` | Murphi models |
| `doc/` | specification, plan, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | planted faults for the project's own checks |
