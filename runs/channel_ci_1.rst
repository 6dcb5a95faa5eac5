Channel partition, first CI flow and early sign-off
===================================================

The first run of ``make ci-flow-channel`` (synthesis to global placement, then ``flow/scripts/check_flow.tcl``) failed on the supplies::

    check_flow: FAIL supply pin place1897/VDD is not on a POWER net
    check_flow: FAIL 2014 more supply pins unconnected
    [ERROR PSM-0069] Check connectivity failed on VDD.

The port buffers and the buffers of the timing-driven placer are added after the power grid step, and the flow connects new cells to the supplies only in its final report.
The hook ``flow/scripts/connect_supplies.tcl`` now runs ``global_connect`` after global placement, after the resizer and after the post-placement repair.
The check also read the cells of a global placement as unconnected to the rails, since they are not yet on the rows, so it now runs ``check_power_grid -floorplanning`` until the placement is legal.
The next run passed every item, in 345 s from a clean build folder::

    check_flow: ok   every name in the SDC matches
    check_flow: ok   no unconstrained endpoint, unclocked register or loop
    check_flow: ok   every supply pin connected
    check_flow: PASSED

The first ``make early-channel`` on that placement then failed on two exceptions::

    FAIL  exceptions   2 of 3 items passed, 70 s
            fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/tru_channel_func.sdc:73, set_false_path at constraints/tru_channel_func.sdc:74

These were false paths from ``scan_in`` and to ``scan_out`` in the functional mode.
The chains are not stitched yet, so no path runs through those ports and the exceptions constrain nothing.
They were removed, and the early run now ends ``SIGNOFF PARTIAL`` with lock, placement (taps), constrained, exceptions and sdc passed, on the global placement and on the repaired placement alike.
Once the chains are stitched, the 4 ns scan budget will not fit the functional periods, and the functional mode will need such exceptions again.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``check_flow.tcl``
     - 13 failures (supplies)
     - passed
   * - ``signoff run --early``
     - FAIL (exceptions)
     - PARTIAL, 5 of 5 checks passed
