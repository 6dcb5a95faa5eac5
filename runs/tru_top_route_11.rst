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
