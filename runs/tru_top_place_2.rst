Top placement, edge strips and test nets
========================================

These runs keep the outline of ``tru_top_synth_1.rst`` and the partition abstract of ``tru_top_place_1.rst``.

Edge strips held for repeaters
------------------------------

Soft blockages now cover the channels between partitions and every edge strip around the partitions, so the global placer keeps logic in the center region.
They would push the port buffers away from their pins too, so ``ports.tcl`` puts each port's buffer back beside its pin after global placement (``ports: 763 port buffers moved beside their pins``), and the detailed placer legalizes it in the strip.
``pdn.tcl`` now sets each M9 strap's offset to its center line, and every bump of ``[power]`` lies on a strap of its own net.

After this change the strips and channels hold buffers and inverters only, and ``core_clk`` missed by 8.7 ps on the path from ``trace_ready`` into the drain's skid registers.

Flop sizes and the test nets
----------------------------

The top's list of cells that the flow may not use now equals the partition's (``SDFL*``, ``ICG*``, ``DFFHQx4*``, ``DFFLQ*`` on top of the platform's own), so the repair may resize the swapped SDFH flops.
That brought ``core_clk`` to +20.7 ps.

``scan_en`` reaches every scan flop and clock gate of the top, and the case analysis in the SDC kept both the port buffering and the repair off its net:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   chan_hit[26]$_DFF_P_/SE               320.00 221038.66 -220718.66 (VIOLATED)

``resize.tcl`` now puts a BUFx4 at the ``test_mode`` and ``scan_en`` pins and lifts their case analysis for the repair step only, which then buffered both nets with the rest (``Inserted 398 buffers in 137 nets``).

Pins on the tracks
------------------

``pins.tcl`` had taken each pin layer's offset from the technology LEF, which gives none, so every pin stood 12 nm beside the M4 or M5 tracks that the floorplan makes.
It now reads the block's track grid, and the last run places the same netlist with every pin on a track.

.. list-table::
   :header-rows: 1

   * - figure (slow corner setup, fast corner hold)
     - strips held
     - flop sizes
     - test nets
     - pins on tracks
   * - WNS ``core_clk``
     - -8.7 ps
     - +20.7 ps
     - +22.1 ps
     - +77.8 ps
   * - TNS ``core_clk``
     - -33.3 ps, 9 endpoints
     - 0
     - 0
     - 0
   * - WNS ``ch0_clk`` to ``ch3_clk``
     - +473 ps
     - +473 ps
     - +473 ps
     - +473 ps
   * - WNS ``cfg_clk``
     - +5,135 ps
     - +5,141 ps
     - +5,140 ps
     - +5,143 ps
   * - hold WNS ``core_clk`` (fast)
     - -16.1 ps, 54 endpoints
     - -16.3 ps, 64 endpoints
     - -16.5 ps, 61 endpoints
     - -16.1 ps, 61 endpoints
   * - center region use, by the plan's definition
     - 55.0%
     - 54.9%
     - 55.4%
     - 55.5%

The last run is the current placement (``tru_top_placed.png``).
The gain of the last run over the one before comes from a different global placement of an equal netlist, and shows how far the placer alone moves the worst slack.
Its worst ``core_clk`` paths all start at ``trace_ready`` (input delay 500 ps) and end on ``u_drain.skid_first``, through a NOR2, an INV, an AND2 and a buffer tree of about 400 loads.
The worst register-to-register path runs 24 gates through the register file's read select, from ``access_addr[5]`` to ``access_rdata[5]``, with 96.7 ps to spare.
The next ones run about 20 gates from the grant in ``u_shadow.bank_request`` back to ``u_shadow.g_channel[1].u_receive.receive_valid`` (106 ps).
The SRAM read paths, the merge loop among them, keep at least 342 ps with ideal clocks.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - cells
     - area (um2)
     - use
   * - center, of its 8,556 um2 placeable
     - 222.26 x 92.07
     - 32,101
     - 4,744.8
     - 55.5%
   * - channel between partitions 0 and 1
     - 5.98 x 92.07
     - 65 buffers
     - 17.3
     - 3.1%
   * - channel between partitions 2 and 3
     - 5.98 x 92.07
     - 12 buffers
     - 2.8
     - 0.5%
   * - west end strip
     - 2.05 x 92.07
     - 141 buffers and inverters, 13 tie cells
     - 18.4
     - 9.7%
   * - north strips, west and east
     - 170.09 x 3.20 each
     - 307 and 220 buffers
     - 37.1 and 16.0
     - 6.8% and 2.9%
   * - south strips, west and east
     - 170.09 x 3.01 each
     - 34 buffers and none
     - 9.8 and 0
     - 1.9% and 0%

The 6,221 taps are counted apart.
The tie cells hold the top's own ``scan_out`` bits at 0 until the chains are stitched.

Not checked yet
---------------

Slack is with ideal clocks and placement-estimated wires, and no clock tree or route has been built.
The fast-corner hold misses are the SRAM inputs' 50 ps hold, which the clock schedule of the plan is meant to meet.
The global placer's routability estimate ended with 7.64% of its tiles overflowed and 1.33 on the top 0.5% of congestion, which a global route must still confirm or refute.
In the run before the last, four pins in channel 3's receive stage ended 19 to 27 ps over the 320 ps slew limit, and the last run ends with none over.
The partition abstract comes from its placed database, before its clock tree, so the arcs at its pins will change.
