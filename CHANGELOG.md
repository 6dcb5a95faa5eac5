# Changelog

## 1.0

Values in square brackets, such as `[channel-signoff-3: worst setup slack]`, are left for the figures of the named sign-off run and must be filled from that run's `report.json` before the release is tagged.

### Contents

The release holds one design, the trigger-and-rebuild unit, at two hardened levels.

| level | module | instances in the strip | database |
|---|---|---|---|
| partition | `tru_channel` (`COMPARATORS` = 9) | `u_channel0` to `u_channel3`, 2 and 3 mirrored about the y axis | channel-eco-5 |
| top | `tru_top` | one strip for each attached FPGA | `[top-signoff-N: top route run]` |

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
| `tru_channel` | channel-signoff-3 | `[channel-signoff-3: verdict]` | `[channel-signoff-3: setup_slack_ns]` | `[channel-signoff-3: hold_slack_ns]` | `[channel-signoff-3: IR drop]` | `[channel-signoff-3: power]` |
| `tru_top` | top-signoff-N | `[top-signoff-N: verdict]` | `[top-signoff-N: setup_slack_ns]` | `[top-signoff-N: hold_slack_ns]` | `[top-signoff-N: IR drop]` | `[top-signoff-N: power]` |

### Open items

These are the rows of `signoff/pending` at the time of writing. Each names the run whose figure it gives, and the list must be read again from that file when the top's final sign-off run is known.

- The locked planned cell counts (48,000 for the partition and 36,000 for the top) are twice the requirements' 24,000 and 18,000. Synthesis gives 24,027 and 29,276 cells, so the top is 1.63 times its required plan, more than the 1.5 times that the size check allows.
- The SRAM inputs have a 50 ps hold check. On top-route-6 the SRAM clocks arrive from 142.8 ps early (ring 2) to 10.7 ps late (ring 3) against the mean of 540.5 ps at SS, where 60 ps early was planned, and input hold at banks 0 to 3 misses by up to 15.0 ps at FF.
- After the route of top-route-6, hold misses by up to 49.3 ps at FF on 547 of 15,088 endpoints (short shift and bank paths), although the tree step left +9.8 ps. The ECO on the routed database (`make top-eco`) stops in its route on a scan-enable pin without an access point.
- The `core_clk` arrivals across the hierarchy spread 147.3 ps at SS on top-route-6, offsets apart, against the 100 ps limit, because the planned trunk over the partitions is not built.
- `core_clk` reaches its latest sink at 625.1 ps at SS on top-route-6, against 600 ps, because the row of SRAMs puts the center's registers up to 70 um further from the west pin.
- Flat setup across the hierarchy misses by 76.7 ps at SS on `core_clk` (120 endpoints, the register file's read path) on top-route-6.
- Flat hold across the hierarchy misses by 49.4 ps at FF on `core_clk` (550 endpoints) in the functional mode on top-route-6. The scan mode meets hold with +5.6 ps.
- The top starts at 31.2% of the center region's placeable area (32.0% with the taps) against 52%, because the row of twelve SRAMs and its logic channels set the center's width.
- Sign-off of the top (top-signoff-6 on top-route-6) misses setup by 76.7 ps at SS and hold by 49.3 ps at FF and 27.7 ps at SS, in both modes.
- The clock slew at the top reaches 143.6 ps at TT against 60 ps, on 130 of 6,613 clock pins (top-signoff-6).
- At the top, 394 pins exceed the slew limit at SS (worst 0.707 ns against 0.32 ns), 35 at TT and 14 at FF, on long nets of placement repair buffers (top-signoff-6). Capacitance is met.
- In the scan mode, the top's channel inputs and scan outputs read their budgets against the mean `core_clk` arrival, so 492 inputs and 52 outputs show [-0.55, 3.45] ns and [0.55, 4.55] ns where 0 and 4 ns are asked. They are timed against `chI_clk`, which clocks no register of the top. The functional mode passes them.
- The top's static IR drop is 4.59% on VDD and 4.72% on VSS at the bank SRAMs against 2%, on 152.1 mW, with the bump array of the integration notes as the only sources (top-signoff-6).
