Trial placement with the east copy of the watch settings
=========================================================

Every global route of the one-row floorplan overflowed in one column, at the center's midline under banks 2 and 3 (top-route-9: 948 after 15 rounds, M2 150, M4 371, M6 423), and the detailed route of top-route-9 stalled at ten violations there (``tru_top_route_9.rst``).
The cells there are sparse (18 to 23% of each 5 um column), so the overflow came from nets that cross the midline, not from the pins of the cells beside it.

Nets across the midline
-----------------------

A session on top-place-23's placement counted the signal nets whose pins lie on both sides of x = 295 um and traced each back through buffers to the cell that drives it:

.. code-block:: text

   nets crossing x=250: 1551    x=275: 2781    x=295: 3169    x=320: 2842    x=345: 1782
   root (top) comb 1165     u_regfile seq 858     u_shadow seq 681     (top) comb 140 ...

The register file's flops (858 nets) are mostly the four watches' active settings (``watch_enable``, ``watch_lo``, ``watch_hi``, ``watch_value``, ``watch_mask``, 604 bits), and about 500 of the unnamed gates are the AND gates that make the care bits from them.
Both went from the register file at the midline to all eight banks' watches, so every one of them crossed.

The change
----------

Banks 4 to 7 now take their watch settings from a staged and active copy of their own (``u_watch_east``, ``rtl/tru_watch_copy.sv``), which applies the register file's watch writes and ``COMMIT`` at the same clock edges (commit ``7c3c509``).
Only the 24 write strobes, the 32 bits of write data and ``COMMIT`` cross the midline, and the care bits are made once on each side.
Both processes of each copy carry ``keep``, since flat synthesis would otherwise merge the two copies' equal flops back into one.
The copy adds 1,208 flops, so the top's ``core_clk`` chains go from 14 to 17 to stay near 500 flops.

Trial
-----

The RTL was synthesized, placed (four threads, not the Makefile's eight) and routed globally with ``make top-trial-route`` in a work folder of its own; top-place-23 was routed the same way for the two-round figure.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-23
     - with the east copy
   * - standard cells after synthesis, flops
     - 32,431, 7,169
     - 34,947, 8,377
   * - starting utilization of the center
     - 34.4%
     - 38.2%
   * - overflow after 2 rounds (M2, M4, M6)
     - 3,046 (598, 745, 1,702)
     - 1,042 (17, 43, 982)
   * - overflow after 15 rounds
     - 948 at top-route-9's global route
     - 0
   * - wire length
     - 889,042 um (2 rounds)
     - 790,414 um (2 rounds), 811,555 um (15 rounds)

The bench passes on the new RTL with the same figures as before.
The mutation check caught 27 of 30 mutants (the bar is 26), and its two new survivors lay in the watch bounds and care bits of one side each: watch 3's ``lo`` is only ever set to an even value, and no test masked bit 57 as a zero in bank 0.
The outline stays 603.94 x 109.08 um, since the SRAM row sets the center's width.
