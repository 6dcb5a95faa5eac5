# Kepel-TRU

Kepel-TRU is the memory trigger-and-rebuild unit of an FPGA prototyping debug chip, implemented in ASAP7 with OpenROAD-flow-scripts.
Four channel partitions (`tru_channel`, hardened once and placed four times) each take one memory-port transaction per 800 MHz `ch_clk` cycle, compare and compress it, and pass events and trace beats to the 1 GHz `core_clk` through asynchronous FIFOs.
The top (`tru_top`) keeps a shadow copy of a 16 KB window of the prototype's memory in eight SRAM banks, checks four content watches on every merged word, runs the trigger sequencer, and records each channel's trace in an SRAM ring that is frozen around the trigger and drained over the trace port.

![Routed partition: M2 blue, M3 red, M4 green, M5 orange](runs/tru_channel_routed.png)

![Routed top (top-route-12): M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](runs/tru_top_routed.png)

The design is **not signed off**.
The partition is signed off: `signoff run signoff/tru_channel.toml` gives SIGNOFF PASS on its routed database after a scripted ECO (`make channel-eco`) that buffers its scan ports and delays its scan inputs, with the present locked limits, the die goal among them (channel-signoff-4, and channel-signoff-6 on the present RTL), and with `--release` (channel-signoff-5).
The top's routed database of record is now top-route-12 (RTL and scripts of commit `7c3c509`), whose hand-off views are committed under `views/`; the one before it was top-route-6 (RTL of commit `03098a9`, scripts of commit `1767092`), routed clean with its timing, clock slew, slew and IR drop open (top-signoff-6).

Every global route of the one-row floorplan overflowed in one column at the center's midline, where the four watches' settings ran from the register file to all eight banks (top-route-9: 948, and its detailed route stalled at ten violations there, `runs/tru_top_route_9.rst`).
The RTL now gives banks 4 to 7 their own copy of the watch settings (commit `7c3c509`, design review row 38, `runs/tru_top_place_9.rst`), and the chain of the present RTL and scripts (top-place-24, top-cts-26, top-route-12) routes globally **without overflow**, with setup met after repair (+1.9 ps at SS) and hold at -18.3 ps (total -275.5 ps) with the 10 ps margin, in 32 minutes against 1 h 34 min for top-route-9.
Its detailed route ended **clean after ten passes** in 1 h 27 min (top-route-9's stood at 10 violations after seventeen).
Its sign-off (top-signoff-12, `signoff run signoff/tru_top.toml --only ...` with `drc` and `lvs` in runs of their own): `routing`, `drc`, `lvs`, `equiv`, `rtl`, `crossings`, `grid`, `power`, `parasitics`, `corners`, `macros`, `placement`, `size` and `structure` pass; `slack` is open at -49.9 ps of setup at SS (4 of 18,676 endpoints, a register-file setting into a receive stage's clock gate) and -18.3 ps of hold at FF (59 endpoints, -296.6 ps in all), with 3 scan-input hold misses (-23.0 ps at SS) on the top's chains that the scan-mode constraints of this chain still mistimed; `electrical` is open with 208 pins over the slew limit at SS (394 on top-route-6).
Top-route-10 (`runs/tru_top_route_10.rst`) repeated top-route-9's detailed route with a pass limit and a repair step for the last violations, and was stopped in its sixteenth pass, its first fifteen exactly as top-route-9's, once the new RTL's global route had ended; top-route-11 (`runs/tru_top_route_11.rst`) tried clock gates cloned by place, whose global route missed setup by 101.8 ps, so the cloning is switched off.

**RTL freeze** was declared at commit `03098a9`. The RTL changed twice since: at commit `2d40b16`, for the three setup paths that top-signoff-6 reported (review row 28), and at commit `7c3c509`, for the midline's congestion in top-route-9's global route, with the east copy of the watch settings and 17 `core_clk` chains at the top to keep them near 500 flops (review row 38). The bench, coverage and mutants pass on it in CI, and the bench's commit test now checks every watch's bounds and bits in both halves of the bank row.

## Targets and measured results

The partition's figures come from the RTL of commit `03098a9` with the partition's scripts of commit `fef83ba` (channel-route-3, then the ECO channel-eco-5) and `signoff run signoff/tru_channel.toml` on its final database (channel-signoff-4, on commit `d76cc84`'s configuration).
The top's figures marked *present* or named top-route-12 come from its chain and sign-off (below); the other routed figures come from the scripts of commit `1767092` (top-place-20, top-cts-20), routed clean by top-route-6 and judged by `signoff run signoff/tru_top.toml --only ...` (top-signoff-6, `lvs` and `drc` in runs of their own), and from the project's own reports on that database (`make -k reports`).
Figures marked *closure* are from the closure runs on the RTL of `2d40b16`: top-place-23 with its first tree step (top-cts-23), and top-route-8 on the same placement with the tree step of commit `95754a7` (top-cts-24), with wires estimated from placement unless a global route is named.
Figures marked *present* are from the chain of the present RTL built from commit `7c3c509` (top-place-24, top-cts-26 and top-route-12's global route), whose scan-mode constraints still counted 14 of the top's chains (corrected in `b679bf7`; top-route-13 rebuilds the chain from that commit).
Setup is at the slow corner (SS) and hold at the fast corner (FF), with 5% OCV and the clock uncertainty, unless stated.

| target | required | measured | run |
|---|---|---|---|
| partition cells, `COMPARATORS` 4 to 12 | nearest 24,000 | 24,027 at 9 | `runs/channel_synth_1.rst` |
| top cells | about 18,000 | 34,950 after synthesis (present; 8,377 flops, 188 clock gates), 32,431 before the east copy of the watch settings and 29,276 before the first RTL change; the top has no sizing parameter (`doc/plan.rst`, `make top-cells`) | top-synth of top-place-24 |
| partition starting utilization | 58% | 57.7% (86.04 x 85.86 um die), 64.0% routed after the ECO | `make utilization` |
| top starting utilization (center region, plan's definition) | 52% | 38.2% (present), 34.4% (closure), 31.2% before the first RTL change, 38.4% routed (top-route-6); missed: the row of twelve SRAMs and its logic channels set the center's width, and the bank pairs that start at 52% overflow (review row 25, `runs/tru_top_place_8.rst`) | `outline.tcl`, `make utilization` on top-route-6 |
| die area goal | at most 7,400 um2 (partition), 60,200 um2 (top) | 7,387.4 um2 (passes); 65,877.8 um2 at the top (missed, review row 34) | channel-signoff-4, `outline.tcl` |
| strip outline | about 5 : 1 | 603.94 x 109.08 um, 5.5 : 1 | top-place-20, top-place-23 |
| channels between partitions | at most 12 um | 5.98 um | `make channel-widths` |
| scan chains | about 500 flops, per domain | 489 or 490 (partition `ch_clk`), 386 (partition `core_clk`), 486 or 487 in 17 chains (top `core_clk`, present, not yet flushed; 505 in 14 chains in the closure run), 89 (`cfg_clk`) | `make top-scan-shift` and `make channel-scan-shift` flushed all 71 chains on top-route-6 and the partition |
| fixed latency, FIFO pop to `trig_out`, no contention | at most 8 core cycles | 7 cycles on every channel | `make bench-latency`, in CI |
| partition setup and hold | met in both modes at SS, TT, FF | met: setup +55.7 ps (SS), hold +0.4 ps (FF) | channel-signoff-4 |
| top setup and hold | met in both modes at SS, TT, FF | present, routed (top-signoff-12): setup -49.9 ps (SS, 4 endpoints), hold -18.3 ps (FF, 59 endpoints) and in the scan mode -23.0 ps (SS, 3 scan inputs); setup -76.7 ps (SS, 129 endpoints), hold -49.3 ps (FF, 547 endpoints) and -27.7 ps (SS) on top-route-6; closure: -1.18 ps and +8.99 ps after the tree step of top-cts-24; on its global route's parasitics setup met after repair (+0.8 ps) and hold -67.9 ps with the 10 ps margin (1,128 endpoints; -146.8 ps on 1,612 endpoints on top-cts-23's tree), repaired in top-route-9 to a total of -1.32 ns, worst -39.1 ps; present: +5.0 ps and +9.5 ps after the tree step (top-cts-26), and on its global route's parasitics setup +1.9 ps after repair and hold -18.3 ps with the 10 ps margin (total -275.5 ps, from 847 endpoints) | top-signoff-6, top-route-8, top-route-9, top-route-12 |
| detailed route | no violation | partition 0 (channel-eco-5); top 0 after ten passes (top-route-6, and top-route-12 on the present RTL); `routing`, `lvs` and `drc` pass at both levels on top-route-6 and on top-route-12; top-route-9 (present RTL): 35,336, 11,422, 11,394, 2,433, 983, 527, 408, 365, 241, 170, 66, 63, 54, 54, 18, 20, 10, 10, 10, 10 and 10 after its first twenty-one passes, in the column between banks 2 and 3; present: global route without overflow after 15 rounds and detailed route clean after ten passes (26,330, 7,515, 6,166, 588, 101, 23, 20, 8, 8, 0; top-route-12) | top-route-6, top-signoff-6, top-route-9, top-route-12 |
| partition `ch_clk` insertion and skew | 350 ps, 80 ps | 263.8 ps, 52.5 ps (final, SS, worst copy) | `make clock-report` on top-route-6 |
| partition `core_clk` skew | 80 ps | 24.5 ps (final, SS) | `make clock-report` on top-route-6 |
| `core_clk` insertion, any sink | 600 ps | 676.5 ps at SS at a receive-stage register of channel 1 on top-route-12 (missed), 625.1 ps at SS at ring 3's registers on top-route-6 (missed, review row 26); the closure's tree clocks the top's registers from 435.3 to 550.7 ps in its estimate (top-cts-24; 490.9 to 611.6 ps in top-cts-23), the present one from 464.4 to 565.8 ps (top-cts-26) | `make clock-report` on top-route-12 and top-route-6, top-cts-24, top-cts-26 |
| `core_clk` skew across the hierarchy | 100 ps | 170.3 ps at SS over 9,899 registers on top-route-12 (missed; 506.3 ps at partition 1's registers to 676.5 ps), 147.3 ps at SS over 8,135 registers on top-route-6, offsets apart (missed); in the closure's tree step the partitions' registers stand -10.4 to +25.1 ps from the top's mean (pin plus the view's 135.5 ps), and the top's own registers spread 115.4 ps (estimate, top-cts-24); present: partitions -12.9 to +2.1 ps from the top's mean, the top's registers spread 101.4 ps (estimate, top-cts-26) | `make clock-report` on top-route-6, top-cts-24, top-cts-26 |
| scheduled offsets (SRAM clocks, 60 ps early planned) | at most 150 ps | 33.5 ps (bank 2) to 118.0 ps (ring 1) early against the domain's mean of 568.6 ps at SS on top-route-12, all within 150; 142.8 ps early (ring 2) to 10.7 ps late (ring 3) on top-route-6; eleven SRAMs 53.1 to 70.5 ps early and bank 5 30.9 ps early in the closure's tree step (top-cts-24), with no hold cell at an SRAM input; present: ten SRAMs 53.8 to 74.7 ps early and banks 1 and 2 16.0 and 16.7 ps early (top-cts-26) | `make clock-report` on top-route-6, `doc/skew_schedule.rst`, `runs/tru_top_route_8.rst` |
| clock slew | at most 60 ps at TT | 146.6 ps on 35 of 8,377 pins of top-route-12 (missed, at channel 0's receive stage), 143.6 ps on 130 pins of top-route-6; the closure's leaf split leaves no leaf net over 55 ps at SS in the tree step's estimate (top-cts-24: 32 buffers; top-cts-26: 18) | top-signoff-6, review row 30 |
| hold buffers, partition | under 8% of cell area | 479 cells each copy, 48.89 um2, 1.09%, the ECO's delay cells included | `make hold-buffers` on channel-eco-5 |
| hold buffers, top | under 10% of cell area | present (top-route-12): 3,775 cells by the report's rule, 381.03 um2, 5.46% of 6,983.3 um2 (SRAM inputs 68, crossbar 545, scan 942, other 2,220), and the report fails because the global route's hold repair also put in 1,097 BUFx2 cells named hold<number> (80.0 um2), most of which the rule leaves out; with them about 450 um2, 6.5%; top-route-6: 4,149 cells, 423.45 um2, 7.18% | `make hold-buffers` on top-route-12 and top-route-6 |
| flat timing across the hierarchy | met | present (top-route-12): setup -49.9 ps (SS, `core_clk`, 4 endpoints), hold -42.2 ps (FF, `core_clk`, 234 endpoints; -18.3 ps with the partition's view alone), scan-mode hold -0.01 ps at an SRAM input, `cfg_clk` and `ch*_clk` met in both modes; top-route-6: setup -76.7 ps, hold -49.4 ps | `make flat-timing` sessions on top-route-12 and top-route-6 |
| SLVT share | at most 35% of cells | 0.7% (partition), 0.5% (top) | `make slvt-share` on top-route-6 |
| static IR drop | 2% top, 1% partition | 0.18% partition; 4.59% VDD and 4.72% VSS at the top on the earlier grid (missed); the present grid passes at 1.54% on VDD and 1.83% on VSS on top-route-12 (top-signoff-12), and read 1.16% and 1.68% in the project's own analysis of the placed top | channel-signoff-4, top-signoff-6, top-signoff-12 |
| scan-mode port budgets | 0 to 4 ns | met at three corners on top-route-6 after the constraints change | sign-off `sdc` on top-route-6 with commit `d78d033`'s constraints |
| shadow writes per 1,000 core cycles | at least 4,000 | 4,000 | `signoff --only bench`, `test=workload` |
| testbench runs | all pass | all pass | `signoff --only lock,design,bench`, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top, on the RTL of `7c3c509` with the bench of `07098d0`); 30 of 30, 18 of 20 (partition) | `signoff --only mutants`, in CI on commit `b679bf7` (top) and `140b48e` (partition) |
| coverage | 90% of lines and of branches | 99.8% and 99.5% (top, CI on `b679bf7`); 99.4% and 98.4% (partition) | `signoff --only coverage`, in CI |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes and margins and the top's measured size (`doc/plan.rst`), the review table (`doc/design_review.rst`, rows 1 to 38), the integration notes with the hand-off views (`doc/integration.rst`) and the skew schedule with its generated table (`doc/skew_schedule.rst`, `make skew-schedule`).
- The RTL of both levels at full size, with the self-checking testbench, its reference model, mutants and coverage in CI, and the pop-to-trigger latency in core cycles with a planted fault (`make bench-latency`).
- The two Murphi models of the shadow memory's ordering (`make model`, outside CI).
- The partition, signed off: SIGNOFF PASS in channel-signoff-4 and, with `--release`, in channel-signoff-5, with its GDS, LEF, Liberty views (one corner a session), netlist and SPEF, and its committed views equal to the ones just built (`rebuilt`).
- The hand-off: `make handoff` writes GDS, DEF, netlist, LEF, Liberty and SPEF at SS, TT and FF, the SDC of each mode and the scan chains of both levels with a manifest, and fails on a missing or empty file (planted fault `handoff_missing_view`); the LEF and Liberty views are committed under `views/`.
- The top's one-row floorplan, with three floorplans for 52% on record (`runs/tru_top_place_7.rst`, `runs/tru_top_place_8.rst`), and the midline's congestion, which the east copy of the watch settings removed in global routing (`runs/tru_top_place_9.rst`, top-route-12).
- The scan-mode port budgets: the scan constraints bound the channel reset paths between `core_clk` and the channel clocks (review row 32).
- The project's own reports as make targets, each seen to fail on a bad input: `make reports-cases` caught all 11 planted faults, the new `hold_renamed` and `schedule_nominal_cut` among them; the hold-cell report now counts delay cells by what they are, so ECO cells are in it.

Open:
- The top's sign-off on the present RTL and scripts: top-route-12 is routed clean to GDS; its sign-off (top-signoff-12) leaves `slack` (setup -49.9 ps, hold -18.3 ps at FF on 59 endpoints, 3 scan inputs) and `electrical` (208 pins over the slew limit at SS) open, `ir` passes (1.54% and 1.83%), as do `sdc`, `constrained` and `exceptions`; `clocks` is open (146.6 ps of clock slew at TT on 35 pins of the receive stages); `gatesim` fails two of the bench's eleven tests (bridge and resets) on both the synthesized and the final netlist, not yet diagnosed (the first gate-level run of the top, `signoff/pending`); `levels` failed because the partition's sign-off report predated the top's RTL change, whose files the partition's bench reads too; the partition's sign-off run again on the present RTL gives SIGNOFF PASS (channel-signoff-6, 29 passed), and `levels` then passes in a run of its own; `drc` passes (its own run, 72 minutes). The routed ECO (`make top-eco`, with `ECO_SPEF_DIR` at sign-off's extraction) is the next step for the timing, and top-route-13 rebuilds the chain with the corrected scan constraints. The last route of the earlier RTL (top-route-9) stalled at 10 violations in the midline's column, and top-route-10's repeat with a pass limit and the repair step (`drc_repair.tcl`) was stopped before the repair step ran; on top-route-12 the step found nothing to repair, so it has not yet routed a net again. On top-route-6 sign-off misses setup (-76.7 ps), hold (-49.3 ps at FF), clock slew (143.6 ps at TT against 60), slew (394 pins at SS) and IR drop (4.59% and 4.72%); each change that answers one is in `runs/tru_top_route_7.rst` and review rows 28 to 31, and none has been judged by sign-off on a route.
- The hold repair at global route leaves -275.5 ps with its 10 ps margin on top-route-12 (-1.32 ns on top-route-9, where it stopped at a worst endpoint behind a leaf-split copy); on top-route-12 the hold-cell report counts 5.46% of the cell area by its rule and fails on 1,097 BUFx2 hold buffers of the global route's repair that the rule leaves out (about 6.5% with them); the step now frees the delay cells for that repair, which has not yet run.
- The routed ECO (`make top-eco`): on a copy of top-route-12, with sign-off's SS and FF extractions (`ECO_SPEF_DIR`), its repair took the 15 setup and 59 hold misses that it saw to none with 279 new or resized cells on 612 nets; its first route round stopped on `DRT-1231` at an untouched flop's SE pin (`u_shadow.g_bank[3].u_bank.granted_row[4]`), as in every try on top-route-6, and the second round, with that pin's net rerouted too (`make top-eco-route`, review row 33), went through its first pass without `DRT-1231` (5,951 violations after it) and was in its repair passes when this commit was made. No repaired database of it is in this commit's figures.
- The top's `core_clk` insertion (676.5 ps against 600 on top-route-12, 625.1 ps on top-route-6) and skew across the hierarchy (170.3 ps against 100 on top-route-12, 147.3 ps on top-route-6), both at a receive stage's registers on top-route-12: the partitions now hang on chains of their own at the top's mean, which is not yet judged on a route; in top-cts-26's estimate the top's own registers spread 101.4 ps (464.4 to 565.8 ps) and the partitions stand -12.9 to +2.1 ps from the top's mean.
- The leaf split's copies of a gated leaf buffer sit on the same input net beside the far half of the sinks, so the head-slot gates of the receive stages drive wires across the center (223.1 ps through one copy at FF on top-cts-23's global route, review row 37). Cloning the gates by place (`clock_gates.tcl`) removed the splits in the tree step's estimate but missed setup by 101.8 ps at global route (top-route-11) and is switched off.
- The top's starting utilization (38.2% against 52%) and die goal (65,877.8 um2 against 60,200), with the three floorplans tried (review rows 25 and 34).
- `make signoff` has not been run from a clean checkout, and `signoff run signoff/tru_top.toml --release` has not been run.
- Every open item with its figure stands in `signoff/pending`.
- The bench's commit test sets the top bit of every watch's bounds one way only, and tests bit 2 of a bound (which picks the half of the bank row) for one stuck value in each half.
- Own-check weaknesses: the flow buffers the partition's ports before its chains are stitched (the partition's ECO is the workaround); the flow's scan-mode hold step saw none of the 14 scan-input misses that sign-off found in the partition; the partition's functional hold at FF has only 0.4 ps of margin; the pop-to-trigger measurement needs a probe build outside sign-off, because sign-off's bench may not reach inside the design; the hold-cell rule counts 50 `place*` buffers that a delay cell drives and misses a lone hold buffer with no delay cell, which top-route-12's global route put in by the thousand (the report's name check fails on them).
- Four mutants survive that the testbench cannot see at the ports (`runs/bench_1.rst`), and four channels writing at full rate to random banks lose events to head-of-line blocking (review row 16), a limit of the architecture.

## Using the repository

You need the tools installed on this machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs the Debian package `rumur`, which it installs when missing.

The test command is

    make ci

which `.ci/run` calls with an empty home.
On a clean clone of commit `b679bf7`, `.ci/run` passed all ten steps in 1,802 s (30 minutes) on this machine, with an empty home, at the lowest priority beside the detailed route of top-route-12 on fourteen threads; on `95754a7` alone it took 1,454 s. The later commits change documents, pictures and the top's global-route hook (`flow/tru_top/pre_grt.tcl`, which CI does not run). On `524a82d`, before the constraints took the top's chain count from the scan ports, its early sign-off run of the top failed (`constrained`: `scan_in[71]` to `scan_in[73]` had no input delay).
It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the pop-to-trigger latency with its planted fault, the partition's flow through global placement with the flow's own checks, `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check with its planted faults, and the four-state reset check with its planted fault.

| target | does |
|---|---|
| `make bench-top`, `make bench-channel` | `signoff` lock, design and bench checks |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-final`, `channel-eco`, `channel-abstract`, `channel-picture-routed` | the partition's flow stages to GDS, the ECO on its scan ports, its LEF and Liberty views from the routed database (one corner a session), and its routed picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-trial-route`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-timing`, `top-picture`, `top-ir-trial` | the top's flow stages (eight threads, fourteen for the detailed route) and reports, a trial global route of its placement, the ECO that repairs slew, setup and hold on its routed database, the placed picture (with a route's overflow, `PICTURE_CONGESTION`), and the project's own static IR analysis of a grid on the placed top |
| `make early-channel`, `make early-top` | `signoff run --early` on each level |
| `make check-floorplan` | the floorplan, pin, layer and scan check |
| `make channel-scan-shift`, `top-scan-shift`, `channel-scan-cases`, `top-scan-cases` | the shift simulation of every chain on the flow's netlists, and its planted faults |
| `make flat-timing`, `clock-report`, `skew-schedule`, `hold-buffers`, `slvt-share`, `utilization`, `channel-widths`, `top-cells`, `reports-cases` | the project's own reports on the final databases (`skew-schedule` rewrites the generated table of `doc/skew_schedule.rst`), the top's cells by module, and their planted faults |
| `make bench-latency` | the pop-to-trigger latency in core cycles on a probe build of the bench, and its planted fault |
| `make handoff`, `handoff-channel`, `handoff-top`, `handoff-case`, `views` | the hand-off views of each level with their manifest, the check's planted fault, and the committed LEF and Liberty views |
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
