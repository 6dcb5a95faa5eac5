Top route with the last violations routed again
===============================================

Top-route-10 takes top-route-9's global route database (top-cts-24 on top-place-23's placement, RTL of commit ``2d40b16``) through the detailed route again, in the same work folder, at fourteen threads.
The detailed route now stops after 17 passes (``DETAILED_ROUTE_END_ITERATION = 17``), and a new step before the filler cells (``drc_repair.tcl``, ``PRE_FILLCELL_TCL``) routes the nets at the remaining violations again (commit ``bc673f8``).

Why the route changed
---------------------

Top-route-9's detailed route stood at 10 violations after its 17th pass and at 10 through its 20th; the machine's session ended during its 21st (9 violations at 60%), so no routed database came of it (``tru_top_route_9.rst``).
The 17 passes took about 3 h 10 min, and the four after them about 70 min without gain.

``drc_repair.tcl`` reads the route's last report, destroys the wires of every signal net that a violation names and of every other signal net whose global-route guide lies on a violation's layer within 0.3 um of it (clock nets only when named), and runs the detailed route once more on the routed database.
A line of the report that does not parse, a violation with no signal net near it, or a stop of the route fails the step.

On top-route-9's last report (passes 20), a dry run (``DRC_REPAIR_DRY_RUN = 1``) on the global route database chose 11 named signal nets and 178 nets in all; with a halo of 1 um and the layers beside the violation's it chose 516, clock nets among them, which is why it takes the violation's layer alone.
The same dry run on a copy of that report with one box line garbled stopped with ``drc_repair: ... line 3 does not parse: bbox = garbage``.

Detailed route
--------------

The detailed route started at 10:32 at fourteen threads.
Its first fifteen passes repeated top-route-9's exactly, as a run at a fixed thread count should:

.. code-block:: text

   pass   0      1      2      3     4    5    6    7    8    9   10   11   12   13   14
        35,336 11,422 11,394 2,433  983  527  408  365  241  170   66   63   54   54   18

It was stopped at 14:00, in its sixteenth pass, because the global route of the RTL with the east copy of the watch settings (top-route-12) had ended without overflow and needed the machine's memory for its own detailed route.
So the repair step has not yet run on a routed database, and the run has no routed database or sign-off.
