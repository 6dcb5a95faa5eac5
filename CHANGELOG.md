# Changelog

## Unreleased

Not signed off.

- The top's routed ECO (`make top-eco-rc`, `flow/tru_top/eco_rounds.sh`) runs in rounds: a functional and a scan-mode session on sign-off's extraction, one route of both, then sign-off's extraction of the routed result and a check session of each mode on it; the rounds end when neither mode has a miss at SS or FF, and the stage fails otherwise. The scan-mode ECO of top-eco-9 (`make top-eco-scan-rc`) is no longer part of `make signoff`.
- The ECO's sessions and the tree step's scan-mode hold repair read the parasitics before the SDC, whose port budgets choose their reference register when read; the scan-mode sessions time the registers behind the clock gates, which OpenSTA leaves without a clock while the SDC holds their test enable at 1 (`flow/scripts/scan_gates.tcl`). The partition's layout changes with the second (`runs/tru_top_route_19.rst`).
- The tree step's scan-mode hold repair estimates the clock wires with M5's resistance and capacitance, as the tree step does; with the platform's setting it had put 1,726 delay cells into top-route-20 for misses that the tree step's estimate does not have.
- The functional ECO lengthens the `core_clk` chain of each partition that stands more than 15 ps before the mean of the top's registers on sign-off's extraction (`flow/tru_top/partition_clocks.tcl`).
- The top's steps run on eleven threads.

- The top's tree step takes the partitions' `core_clk` pins off the clock net before the tree and hangs each on a chain of its own, timed so that the partition's registers stand at the mean of the top's; every clock chain, the SRAMs' too, gets a repeater every 50 um from its tap and is tapped again earlier when late (`flow/tru_top/pre_cts.tcl`, `flow/tru_top/post_cts.tcl`, design review row 35).
- The global route step repairs slew and setup, then hold with a bound of four passes (`GRT_HOLD_MAX_PASSES = 4`), since its unbounded hold repair did not end (design review row 36).
- The routed ECO (`make top-eco`) routes in sessions of their own (`flow/tru_top/eco_route.tcl`, `make top-eco-route`): a round that stops on `DRT-1231` names the pin's net, whose wires the next round destroys too, for at most seven rounds (`TOP_ECO_ROUNDS`, design review row 33).
- Top-route-8 (`runs/tru_top_route_8.rst`) routed the RTL of `2d40b16` with the tree step's scripts and was stopped in its detailed route; top-route-9 (`runs/tru_top_route_9.rst`) adds the bounded hold repair, and its detailed route stood at 10 violations after twenty-one passes when recorded. Neither has been judged by sign-off.

- The RTL gives banks 4 to 7 a staged and active copy of the watch settings of their own (`rtl/tru_watch_copy.sv`), written with the register file's watch writes and `COMMIT`, so that only that write port crosses the center's midline; the top has 17 `core_clk` scan chains instead of 14 to stay near 500 flops each, and the top's constraints take that count from the scan ports (design review row 38, `runs/tru_top_place_9.rst`). With it the top routes globally without overflow (top-route-12, `runs/tru_top_route_12.rst`).
- The bench's commit test checks every watch's bounds at odd and even values and every value and mask bit in both halves of the bank row, after the mutation check found two gaps there.
- The detailed route of the top stops after 17 passes, and `flow/tru_top/drc_repair.tcl` routes the nets at the remaining violations again before the filler cells (not yet run on a route, `runs/tru_top_route_10.rst`).
- `flow/scripts/clock_gates.tcl` clones clock gates by the place of their registers before the tree; it is switched off (`CLOCK_GATE_SPAN = 0`) after its global route missed setup by 101.8 ps (`runs/tru_top_route_11.rst`).
- The routed ECO can read sign-off's own SS and FF extractions (`ECO_SPEF_DIR`).

- Top-route-12 routes the present RTL clean to GDS and is the top's routed database of record, with its LEF and Liberty views committed. Top-signoff-12 passes `routing`, `drc`, `lvs`, `ir` (1.54% and 1.83%), `equiv`, `rtl` and the constraint checks, and leaves `slack` (-49.9 ps setup, -18.3 ps hold), `clocks`, `electrical` and `goals` open; `gatesim` fails two tests on the top's netlists (not yet diagnosed), and `levels` passes once the partition's sign-off is run again on the present RTL (channel-signoff-6, SIGNOFF PASS).
- The global route step frees the HB delay cells for its hold repair; on top-route-14 it leaves no hold miss (worst +3.8 ps against its 10 ps margin, 705 delay cells), and sign-off meets hold at every corner in both modes.
- Both levels were rebuilt from the committed files on a new machine (channel-route-4 repeats channel-route-3 pass for pass; top-route-14 repeats top-cts-26 exactly and routes clean after nine passes). Top-signoff-14 leaves `slack` (-56.5 ps setup at a receive stage's clock gate enable), `electrical` (277 pins at SS), `clocks` (90.4 ps at TT on 42 pins) and `goals` open.
- The project's own gate-level run of the top's bench (`make gatesim-top`, `make gatesim-top-final`, planted fault `make gatesim-top-case`) passes on the synthesized and the final netlist; the command's `gatesim` misses on bridge and resets are a Verilator fault (a compare that feeds an inferred clock gate's enable, evaluated only at start-up), and that row of `signoff/pending` now starts with 'tool:' (`runs/tru_top_gatesim_1.rst`).
- The hold-cell report also counts plain buffers that carry the hold resolver's name, which the global route's repair put in; on top-route-14's global route it passes at 6.50%.
- The routed ECO splits the clock leaves over 55 ps at SS on the extracted parasitics before its repair (`ECO_CLOCK_LEAF_SLEW`), and reroutes the nets of moved cells too.
- The routed ECO now repairs on sign-off's extraction without creating unwired nets: slew by sizing up drivers (`flow/tru_top/eco_sizing.tcl`, clock pins held to 55 ps at SS), setup by sizing and Vt swaps, hold with delay cells, and the partitions' early arcs scaled by 0.80 for the hold repair, since the partition's view has only the late path (design review rows 39 and 40). The clock leaf split is off: on top-eco-2 it missed hold by 58 ps (`runs/tru_top_route_15.rst`).
- `make signoff` runs the routed ECO on sign-off's own extraction (`make top-eco-rc`) before the top's hand-off.
- The `gatesim` 'tool:' row was tried again with the command's 1.6d on top-route-14's netlists and stays.
- Both levels were rebuilt from an empty build folder on the next machine with the committed targets: the partition's views come out equal to the committed ones, and the top's route and its sign-off figures (`slack`, `electrical`, `clocks`) repeat top-route-14's to the last digit (`runs/tru_top_route_16.rst`).
- `flow/tru_top/leaf_report.tcl` lists the clock leaves with their spread and slew; on the rebuilt top every routed leaf over 55 ps at SS was wider than 30 um in half perimeter, and every narrower one stayed under 42.1 ps. The tree step now splits the wider leaves too (`CLOCK_LEAF_SPAN = 30`), cut where the larger half's spread is least.
- The global route step repairs slew with a 30% margin (`GRT_SLEW_MARGIN`) and scales the partitions' early arcs by 0.80 for its hold repair, as the routed ECO does; the detailed route runs on the pinned eight threads.
- The `gatesim` 'tool:' row was tried a third time on the rebuilt netlists and stays.
- An event's comparator hits travel with it through the receive stage and head slots and reach the sequencer with its watch hits, four cycles after its grant; an event with no bank request queues in the head slots and leaves as the head, so the sequencer sees each channel's events in capture order (design review row 44, `test=hit_order`). Pop to `trig_out` stays seven core cycles without contention.
- The register port and the partition's channel side sample the core reset with two plain flops, so that every decision reads one flop, and the port's unused state code resumes (design review row 43, `make bench-port-split`, `make reset-samples`). The partition is laid out again for it.
- A write to `WINDOW` that changes `WINDOW_BASE` sets `SHADOW_STALE` and fails a running seed (design review row 45, `test=window_move`).
- The interface states twelve behaviours that it misstated or left out, among them the channel-reset races on register access and the events that the top takes ahead of a waiting request.
- The top is laid out on committed copies of the partition's views (`flow/tru_top/channel_views`), so that a new partition layout does not move the top's layout; sign-off times it with the partition's views as built.
- Three bench tests close two gaps that the mutation check found. `hit_walk` (in the freeze run) hits every comparator of every channel once and needs all 36 bits of the channel hit vector to complete the sequencer's four levels. `core_reset_channels` and `core_reset_test_mode` (in the hit_order run) reset the core while all four channels trace and write, and check on each channel that nothing captured in the reset is counted in `EVT_LOST` or `BEAT_LOST` or reaches the shadow, and that the first beat afterwards is a restart beat. The second runs with `test_mode` at 1, where the core reset reaches the partitions' `ch_clk` logic straight from its pin.
- CI's flow check counts an endpoint fed only by ports with a max delay of their own as excepted, since `check_setup` lists the partition's new reset sample as unconstrained although the reset ports' max delay times it.
- The partition's ECO routes in rounds past `DRT-1231` with the top's route script (now `flow/scripts/eco_route.tcl`) and sizes up the drivers of nets over the slew limit.
- The partition was laid out again (channel-route-5, channel-eco-8) and passes sign-off (channel-signoff-10, SIGNOFF PASS); its views are committed.
- The top was laid out again on the repaired RTL (top-route-16, top-eco-6, `runs/tru_top_route_17.rst`): setup and clock slew are met, and its sign-off fails where the partition's new views differ from the ones it was laid out on.
- The top flow takes the partition's LEF, slow and fast views and GDS from the partition's build, the one that the partition's sign-off judges, in place of the committed copies of `flow/tru_top/channel_views`, which are removed; the floorplan records their SHA-256 sums and `make top-channel-check` fails every later top stage and the top's hand-off when the partition changed since.
- The tree step trims the latest branches of `core_clk` after the clock chains are hung, hanging a clock gate one level higher or sizing a buffer up while no register gets later (`CLOCK_TAIL_CAP = 525`).
- A scan-mode hold ECO (`make top-eco-scan-rc`) follows the functional one in `make signoff`.
- The gate-level run of `core_reset_test_mode` in the command's `gatesim` fails on a Verilator fault, shown by `make gatesim-vif-probe` (`runs/tru_top_gatesim_2.rst`); the netlists compute the RTL's function.
- The top was laid out again on the partition's build (channel-eco-9, which repeats channel-eco-8; top-route-19, top-eco-8, top-eco-9, `runs/tru_top_route_18.rst`): top-signoff-17 passes `macros`, `lvs`, `drc` and `levels`, and the `core_clk` insertion delay is 557.5 ps; hold misses by 20.6 ps at FF on one shift path and by 11.0 ps in the scan mode, and the setup margin, slew pins, hold cells and hierarchy skew are worse than on top-eco-6.

## 1.0

Release 1.0 is recorded but not signed off: the partition passes sign-off and its release bars, and the top does not yet pass.

### Contents

The release holds one design, the trigger-and-rebuild unit, at two hardened levels.

| level | module | instances in the strip | database |
|---|---|---|---|
| partition | `tru_channel` (`COMPARATORS` = 9) | `u_channel0` to `u_channel3`, 2 and 3 mirrored about the y axis | channel-eco-5, rebuilt as channel-eco-6 |
| top | `tru_top` | one strip for each attached FPGA | top-route-14 (routed database of record, RTL of `7c3c509`, scripts of `c03a261`) |

`make handoff` writes the views of both levels into `build/handoff/tru_channel/` and `build/handoff/tru_top/`, each with a `manifest.tsv` of file names, sizes and SHA-256 sums.

| view | file of level `L` |
|---|---|
| layout | `L.gds` |
| placed and routed design | `L.def` |
| gate-level netlist | `L.v` |
| abstract | `L.lef` |
| timing views at SS, TT and FF | `L_slow.lib`, `L_typical.lib`, `L_fast.lib` |
| parasitics at SS, TT and FF | `L_slow.spef`, `L_typical.spef`, `L_fast.spef` |
| constraints of the functional and scan modes | `L_func.sdc`, `L_scan.sdc` |
| scan chains, flop by flop | `L_scan_chains.txt` |

The abstracts and timing views of both levels are also kept in the repository under `views/`, refreshed with `make views`, and sign-off compares them with the ones just built (`rebuilt`).

Documents:

- `doc/interface.rst`, the specification of the ports, registers and resets, with the register map
- `doc/plan.rst`, the plan with its floorplan, clocking and derived sizes
- `doc/integration.rst`, the integration notes, with the delivered views, the reset and test-mode sequence, the scan chains and the sharing of two strips on one chip
- `doc/skew_schedule.rst`, the scheduled clock offsets
- `doc/design_review.rst`, the review table
- `runs/`, the table of runs and a record of each run that decided something

### Sign-off runs

| level | run | verdict | worst setup slack (SS) | worst hold slack (FF) | static IR drop | power on the workload |
|---|---|---|---|---|---|---|
| `tru_channel` | channel-signoff-4, channel-signoff-5 with `--release`, and channel-signoff-7 on the rebuild | SIGNOFF PASS (29 passed), all three | +55.7 ps | +0.4 ps | 0.18% VDD, 0.16% VSS | 4.39 mW |
| `tru_top` | top-signoff-14 on top-route-14, checks in runs of their own (`--only`) | open: slack, clocks, electrical, goals, and gatesim on the command's simulator | -56.5 ps | met | 1.30% VDD, 1.83% VSS | 134.1 mW |

`make signoff` has not been run from a clean checkout in one go; both levels were rebuilt from an empty build folder with its make targets, side by side (channel-route-4, top-route-14). The top's `--release` run has not been made.

### Open items

The open items are the rows of `signoff/pending`, in plain words:

- Setup misses by 56.5 ps at SS on 11 endpoints, all from the register file's `window_base` to a receive stage's clock gate; the routed ECO repairs them on a copy, and its route has not been run to the end.
- 277 pins are over the slew limit at SS, and 42 clock pins over the clock slew limit at TT (90.4 ps against 60), on leaf nets of the receive stages' gated trees.
- `core_clk` insertion reaches 676.5 ps against 600, and its skew across the hierarchy is 170.3 ps against 100 (top-route-12, whose tree top-route-14 repeats).
- Flat setup and hold across the hierarchy miss on top-route-12; they have not been measured on top-route-14.
- Banks 1 and 2 are clocked 16 ps early where 60 ps is planned, and the global route's hold repair stops at +3.8 ps against its 10 ps margin, with hold met at sign-off.
- The top starts at 38.2% of its center region against 52%, and its die is 65,877.8 um2 against the goal of 60,200, with three floorplans tried.
- The command's gate-level simulation fails two tests on a Verilator fault; the project's own gate-level run passes them on both netlists.
