Partition clock tree and hold repair
====================================

The partition with 13 ``ch_clk`` chains and one ``core_clk`` chain, stitched by the flow after global placement, went through the clock tree four times before routing (runs channel-cts-1 to channel-cts-4).
Each run built the stock tree with BUFx12f, BUFx8 and BUFx4 and clock wires estimated on M5, read the functional SDC again after the tree and repaired setup and hold (``flow/scripts/post_cts.tcl``).

Hold after the tree
-------------------

Channel-cts-1 repaired hold with a margin of 15 ps and stopped in the tree step::

    [INFO RSZ-0046] Found 6197 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5339 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree itself was balanced.
The registers' mean clock arrival (midway between early and late, as the port budgets count it) spread from 125 to 150 ps at the fast corner on ``ch_clk`` and from 80 to 100 ps on ``core_clk``.
The misses came from two causes:

- The port registers capture 30 ps after the mean arrival that their input delays count from, and the launch and capture clock paths part at the clock port, so the 5% derates act on the whole insertion delay with no common-path credit. An input with a minimum delay of 0 needs about 40 ps of delay in front of its register.
- 3,601 of the hold buffers sat in front of a scan input. The chains were ordered by location alone, and the FIFO entries place bit by bit, so almost every step of a chain went from one clock gate's branch to another's, again without common-path credit.

A second SDC read in the same session could not take back the scan mode's port delays (``ch_addr[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset``), so the scan mode's hold repair moved into a session of its own after the tree step (``flow/scripts/scan_hold.tcl``).
The HB delay cells were let through the cell filter and the margin set to 5 ps.

Chain order by clock net
------------------------

With the chains still ordered by location, channel-cts-3 needed 3,838 hold buffers (all HB4xp67, 409 um2, 8.4% of the standard-cell area) and left setup at +16.9 ps.
``scan_stitch.tcl`` then ordered each chain by clock net first and by location within each net (``SCAN_ORDER = clock``), so that neighbours share their clock path down to the clock gate.
The chains grew from about 500 to 600 um each to 1,700 to 3,900 um, and the global route's wire from 220.9 to 244.5 mm, with no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - chain order
     - hold endpoints after the tree
     - hold buffers, functional and scan mode
     - setup WNS after repair (ps)
     - global route wire (mm)
   * - channel-cts-3
     - location
     - 3,819
     - 3,838 and 23
     - +16.9
     - 220.9
   * - channel-cts-4
     - clock net, then location
     - 346
     - 346 and 8
     - +53.4
     - 244.5

Channel-cts-4 went on to routing (channel-route-1).
The scan mode's hold repair found one miss (``scan_hold: 1 hold misses in the scan mode``) and left none.
Hold was judged here with placement parasitics only.
