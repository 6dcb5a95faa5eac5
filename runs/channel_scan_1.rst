Partition scan chains, first stitch
===================================

``flow/scripts/scan_stitch.tcl`` was first run with ``make channel-scan-stitch`` on a copy of the placed partition (channel-place-6), and the shift simulation (``make channel-scan-shift``) flushed every chain::

    scan_stitch: 13 chains planned (ch_clk 12 core_clk 1)
    scan_stitch: 6747 scan flops, 0 scan enables moved to scan_en
    scan_stitch: walked 6747 flops from scan_in to scan_out
    scan_stitch: chain 11 ch_clk     531 flops   546.5 um, ...
    scan_stitch: chain 12 core_clk   386 flops   463.7 um, ...
    scan_shift: 13 passed, 0 failed

The planted cut of ``tests/cases/scan_broken_chain.tcl`` made chain 5 fail (``12 passed, 1 failed``), so the simulation is seen to reject a broken chain.

A trial then called the script from the flow after global placement, in a scratch build.
Stitching, the flow's own checks and ``signoff run --early`` passed on the globally placed database, but the floorplan check failed::

    check_floorplan: FAIL 6747 scan inputs are neither stitched nor on their own flop's output

The check's targets still expect unstitched chains after placement, and its chain-length target of 500 flops would fail the 530-flop chains next.
The trial was not kept.
Before the flow stitches, the package must give 13 ``ch_clk`` chains (489 flops each), and the check must expect unstitched chains at the floorplan and stitched chains after placement.
Shift hold was not analysed.
