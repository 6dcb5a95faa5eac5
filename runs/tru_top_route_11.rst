Top route with the clock gates cloned by place
==============================================

Top-route-11 takes top-place-23's placement (RTL of commit ``2d40b16``) through a tree step that first clones each clock gate whose registers lie far apart (top-cts-25, commit ``6797aa5``), then the global route with the bounded hold repair of top-route-9, in a work folder of its own at eight threads.

Why the tree step changed
-------------------------

The placer spreads the registers of one clock gate by the logic that they serve.
In top-place-23 the head-slot gates of the receive stages of channels 0 and 1 clocked 91 registers each over 165 to 198 um of the center, four gates of the register file clocked 128 each over about 193 um, and one gate clocked 830 over 124 um.
The tree builder gave each such gate a shallow tree whose wires crossed the center, and the leaf split then hung copies of leaf buffers on those wires: one copy put 103.3 ps at FF into the capture clock of a receive-stage register and held back the hold repair of top-route-9 (design review row 37).

``clock_gates.tcl`` now runs in the tree step's ``pre_cts.tcl`` before the tree is built.
Each gate whose sinks spread over more than 50 um (half the perimeter of their box, ``CLOCK_GATE_SPAN``) has its sinks cut in two along the longer side of their box, at the widest gap that leaves at least a fifth of them and four on each side, again until every group is within the span.
The gate keeps the group nearest to it, a copy on the same clock, enable and test-enable nets takes each other group, and every gate is placed in the middle of its group before the placement is legalized.

Tree step
---------

The tree step cloned 48 of the 188 gates into 118 copies (``clock_gates: 188 clock gates, 48 cloned, 118 copies added``).
Figures from the step's logs, with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-24 (top-route-9)
     - top-cts-25
   * - leaf nets split (over 55 ps at SS)
     - 32 buffers added
     - none needed
   * - top's ``core_clk`` registers, SS
     - 435.3 to 550.7 ps, mean 458.3
     - 418.2 to 491.1 ps, mean 444.0
   * - partitions' registers from the top's mean
     - -10.4 to +25.1 ps
     - +1.1 to +32.1 ps
   * - SRAM clocks before the mean (planned 60 ps)
     - 30.9 to 70.5 ps
     - 26.0 to 74.8 ps
   * - hold cells, tree step and scan step
     - 3,062 and 511
     - 2,514 and 248
   * - setup and hold after the step
     - -1.18 and +8.99 ps
     - -0.64 and +6.19 ps (scan step: +10.03)

Six of the twelve SRAM clocks stand only 26.0 to 34.1 ps before the mean, which is less than the planned offset; why the clock chains settled there was not read.

Global route
------------

The global route step (``make top-grt``, 1 h 47 min) left overflow of 881 (M2 128, M4 367, M6 379), in the same column at the midline as top-route-9's 948, since the placement is the same.
Its repairs ended worse than top-route-9's on the same placement:

.. code-block:: text

   pre_grt: repair_timing -setup ...
   [INFO RSZ-0094] Found 124 endpoints with setup violations.
       final |  7 | 389 | 36 | 9 | 19 | +0.0% | -101.799 | -9268.1 | -4819.5 | 75 | trace_data\[122\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   pre_grt: repair_timing -hold ... -max_passes 4
   [INFO RSZ-0046] Found 793 endpoints with hold violations.
       final |  0 |  15 | 0 | +0.3% | -43.421 | -5266.246 | u_shadow.g_channel[1].u_receive.grant_data[13]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst setup path runs from ``trace_ready`` (500 ps input delay against the register nearest the mean arrival, ``u_ring3.restart_fill[0]`` at 552.9 ps at SS in a session on the tree step's database) to ``trace_data[122]``, whose clock comes through a copy of its gate, ``_54167__clone_4``, at 447.6 ps.
The copies' trees are shallower than the one tree of the uncloned gate, so the registers behind them are clocked about 100 ps earlier than the port budget's reference, and the tree builder does not balance a gate's subtree against the others.

.. list-table::
   :header-rows: 1

   * - at the global route, 10 ps hold margin
     - top-route-9 (no clones)
     - top-route-11
   * - setup after repair (SS)
     - +0.8 ps
     - -101.8 ps (75 endpoints)
   * - hold after repair (FF)
     - -39.1 ps, total -1,320.7 ps
     - -43.4 ps, total -5,266.2 ps
   * - overflow
     - 948
     - 881

The cloning is switched off (``CLOCK_GATE_SPAN = 0``) and the run is not routed further.
The gates' copies would need their subtrees balanced against the rest of the tree before they can serve; that was not tried.
