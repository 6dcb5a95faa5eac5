Top route of the one-row floorplan
==================================

Top-route-6 is the flow's detailed route of top-place-20 (``tru_top_place_7.rst``), from its global route without overflow, then fill, the final report and the GDS (``do-5_2_route`` to ``do-gds``, on fourteen threads).
The detailed router ran with its stock bound of 64 passes.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24046.   (0th pass)
   [INFO DRT-0199]   Number of violations = 6482.
   [INFO DRT-0199]   Number of violations = 6112.
   [INFO DRT-0199]   Number of violations = 512.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.    (9th pass)
   Took 4004 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 1:07:40[h:]min:sec. ... Peak memory: 28121064KB.

This is the first clean detailed route of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5 (top-place-17)
     - top-route-6 (top-place-20)
   * - violations after the 0th, 1st, 2nd, 3rd and 4th passes
     - 35,516, 19,187, 19,680, 11,157, 9,610 (bound reached)
     - 24,046, 6,482, 6,112, 512, 64
   * - violations at the end
     - 9,610 after five passes
     - 0 after ten passes, no antenna violation
   * - detailed-route wire
     - not kept
     - 777,540 um, 584,772 vias
   * - time of the detailed route
     - 1 h 47 min on twelve threads
     - 1 h 7 min on fourteen threads

Routed picture (``make top-picture-routed``, M2 to M7): ``tru_top_routed.png``.
