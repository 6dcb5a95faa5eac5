Partition sign-off, first whole run
===================================

Run channel-signoff-1 is ``signoff run signoff/tru_channel.toml -j 4`` on the final database and GDS of channel-route-3, both modes at SS, TT and FF.
It failed three checks and stopped on a fourth (``record``), and passed the other 23:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 71 s
           fail listed: 2 [[allow]] names that match no finding: unread_input scan_in, constant_output scan_out
   FAIL  electrical   12 of 13 items passed, 908 s
           fail port_buffers: 28 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 23 more
   FAIL  slack        36 of 39 items passed, 910 s
           fail hold/scan/SS: -0.080526 ns (at least 0), scan_in[4] to u_evt_fifo.gen_entry[3].entry_q[91]$_DFF_P_/SI; 14 of 13587 endpoints miss, by 0.8828 ns in all
           fail hold/scan/TT: -0.063327 ns (at least 0), ...
           fail hold/scan/FF: -0.052285 ns (at least 0), ...
   PASS  drc          3 of 3 items passed, 1854 s
           note: the deck ran on 36 of the die's 81 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tru_channel: run once with --record, and commit it
   SIGNOFF FAIL tru_channel (not signed off): 23 passed; failed: structure, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, all modes and corners
     - +55.7 ps
   * - worst setup slack of ``core_clk``, functional mode, SS
     - +630.9 ps (``evt_addr[31]`` from an event FIFO entry)
   * - worst hold slack, functional mode, FF
     - +0.4 ps
   * - static IR drop, VDD
     - 0.18% (1.25 mV worst)
   * - power on the workload
     - 4.39 mW
   * - checks passed
     - lock, placement, size, design, lvs, grid, crossings, equiv, routing, power, parasitics, corners, ir, bench, coverage, rtl, constrained, exceptions, clocks, sdc, drc, gatesim, mutants

Causes and fixes
----------------

The two allowances were written for the scan ports while the chains were still unstitched, and the stitched chains read and drive them, so they were taken out of the configuration.

The flow buffers the partition's ports during placement, before the chains are stitched after global placement, so the scan ports were still unconnected then and got no buffer.
The first flop of each chain then takes its scan input straight from the port.
In the scan mode the input's minimum delay is 0 ns from the mean clock arrival at the registers, and these flops are clocked later than the mean, so hold misses at all three corners.
The flow's scan-mode hold step found one such miss at the tree stage with wires estimated from placement, and none of these.

``make channel-eco`` (``flow/tru_channel/eco_scan_ports.tcl``) works on the routed database: it puts a BUFx4 on each of the 28 scan ports and three HB4xp67 delay cells behind each scan input, legalizes them, destroys the wires of the changed nets, routes them again incrementally, fills and writes ``6_1_fill.odb``, from which the flow's final report and GDS steps run again.
A scan input is timed only in the scan mode, at 10 ns, so the added delay costs no slack that matters.

Its first run (channel-eco-1, three threads) was stopped in its detailed route to be run again on fourteen threads once the top's route was stopped (channel-eco-2).
Channel-eco-2 buffered the 28 ports, and the legalization moved the new cells and some neighbours (25.5 um in all, 1.1 um at most).
Its detailed route then had 789 violations after the first pass and 732 at 70% of the second, when this record was written:

.. code-block:: text

   eco: buffered 28 scan ports
   [INFO DRT-0199]   Number of violations = 789.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 70% with 732 violations.

The unchanged cells were not locked around the legalization, so channel-eco-2 was stopped, and the ECO now locks them and places them again after it.
Its run with the lock (channel-eco-3, fourteen threads) moved only the 70 new cells (26.6 um in all, 1.3 um at most), and still had 294 violations at half of its first pass, so the moved neighbours were not their main cause.
Channel-eco-3 was stopped at the end of that session, and its violations were read in a run of its own (channel-eco-4, five threads), which writes the router's report after each pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 734.
   Viol/Layer          M1     M2     M3     V3     M4
   Metal Spacing      152    526      9      0      1
   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_regs.gen_cmp\[0\].u_low.gated_clk
           bbox = (8.2660, 48.8340) - (8.3030, 48.8610) on Layer M2

Of the 688 violations left after the second pass, 651 were spacing between a clock net and a supply rail, spread over the whole partition, and the second pass had cleared only 46.
280 nets carry a non-default rule of the tree (``CTS_NDR_*``), and in the ECO's session the router judged the routed clock wires by those rules against the rails.
Why the first route's last pass counted none of them was not found.
The router's own check of the database before the ECO (``drt::check_drc`` on a 12 x 36 um window of 6_1_fill.odb) found none of them there.
The ECO therefore clears the rules of those nets before its detailed route: the rules only ask the router for more room, and the kit's rules still hold for every wire.
With that, run channel-eco-5 (five threads) routed with no violation after its first pass in 15 minutes, and with no antenna violation:

.. code-block:: text

   eco: buffered 28 scan ports
   total displacement         26.6 u
   max displacement            1.3 u
   eco: cleared the non-default rule of 280 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report and GDS steps then ran on its ``6_1_fill.odb``, the views were written again one corner a session (``make channel-abstract``), and the shift simulation flushed all 14 chains of the ECO's final netlist (``make channel-scan-shift``, 28 s).
The second whole run on this database is in ``channel_signoff_2.rst``.

Not run
-------

The run had no row in ``runs/signoff.csv`` to compare with, since none had been recorded (``--record``).
The deck ran on 36 of the 81 windows that ``signoff`` draws.
