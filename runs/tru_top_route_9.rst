Top route with hold repaired at global route
============================================

Top-route-9 takes top-route-8's tree step (top-cts-24 on top-place-23's placement, RTL of commit ``2d40b16``) through a global route step that repairs hold again, then the detailed route, fill and the GDS, in a work folder of its own, at the Makefile's thread counts (eight threads, fourteen for the detailed route).
Only the global route step's hook changed from top-route-8 (commit ``e5a2cf5``).

Why the global route step changed
---------------------------------

Top-route-8's global route repaired setup alone, because its hold repair had not ended, and left 1,128 hold misses (worst -67.9 ps with the 10 ps margin) to a routed ECO that could not route (``tru_top_route_8.rst``).
``repair_timing`` bounds the hold repair's passes with ``-max_passes``; its ``-max_iterations`` had bounded only the first pass.
``pre_grt.tcl`` now splits the flow's one call into ``repair_timing -setup`` and ``repair_timing -hold ... -max_passes 4`` (``GRT_HOLD_MAX_PASSES = 4``).

Global route and its repair
---------------------------

The global route and the slew and setup repairs are those of top-route-8: overflow 948 (M2 150, M4 371, M6 423), 385 buffers on 194 nets for slew, setup -137.5 ps before and +0.8 ps after its repair.
The hold repair (``grt_i``'s log, 3,507 s):

.. code-block:: text

   pre_grt: repair_timing -hold -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose -max_passes 4
   [INFO RSZ-0046] Found 1128 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -67.876 | -11631.708 | u_shadow.g_channel[0].u_receive.slot_data[114]$_DFF_P_/D
         760 |       1 |       8 |            0 |    +0.3% | -39.073 | -1332.098 | u_shadow.g_channel[0].u_receive.slot_data[66]$_DFF_P_/SI
       final |       1 |      34 |            0 |    +0.3% | -39.073 | -1320.744 | u_shadow.g_channel[0].u_receive.slot_data[66]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The four passes ended at about 1,120 iterations; the total stood still at about -1.32 ns from iteration 760 on.
The step's cells went from 42,069 to 44,154 (2,085 more) between the legalizations before and after the repair.
The worst endpoint, a scan input of channel 0's receive stage, stayed at -39.1 ps from iteration 60 on and is not read further here.
The step ended at 06:18 (1 h 34 min).

The stuck endpoint
------------------

A session of its own on the step's database (``5_1_grt.odb``, wires estimated from placement, functional mode) read that endpoint at -24.1 ps at FF and +747.1 ps of setup at SS:

.. code-block:: text

   launch  u_shadow.g_bank[0].u_bank.g_watch[0].u_watch.word[4]/CLK              365.1 ps (FF)
           QN, hold16905 (BUFx2), hold14170 (HB4xp67), hold16906 (BUFx2)       457.0 ps at SI
   capture ... u_receive.g_slot[1].u_head_gate.u_icg/GCLK                        359.5 ps
           clkbuf_1_1_0_..._head_gate.gclk (BUFx8, 47.4 fF, fanout 7)           400.7 ps
           clock_leaf_buffer_6 (BUFx12f, 2.9 fF)                     103.3 ps   504.0 ps at CLK
   hold slack                                                                    -24.1 ps

The capture clock spends 103.3 ps in one copy of the leaf split, on a 2.9 fF load, so the delay is that of the copy's long input wire on its parent's gated net: the cause of design review row 37, read here on a scan path between bank 0's watch and channel 0's receive stage.
The hold cells put in at global route sit on such paths; the leaf split is not changed in this run.

Detailed route
--------------

The detailed route (``make top-route``, fourteen threads) started at 06:18.
Violations after each pass:

.. code-block:: text

   pass   0      1      2      3     4    5    6    7    8    9   10   11   12   13   14   15   16 to 20
        35336  11422  11394  2433  983  527  408  365  241  170   66   63   54   54   18   20   10 each

The first pass took 28 minutes, the later ones 3 to 25.
Top-route-8 had 34,657, 11,130, 11,150 and 2,432 after its first four passes, and top-route-6 reached 0 at its ninth.
The 39 violations that the report of the tenth pass lists (``5_route_drc.rpt-10.rpt``: 18 shorts, 18 end-of-line and 3 cut spacing, 20 of them on M2) lie between x = 295 and 310 um, at y = 10 to 20 um and 50 to 60 um: the column between banks 2 and 3 where the global route overflowed, among the register file's cells (``u_regfile.watch_mask``), and many of the shorts are against the supply rails.

The report of the twentieth pass (``5_route_drc.rpt-20.rpt``) lists the ten that stay: seven metal spacings, six of them between signal wires and VDD on M6 (four at x = 303.4 um, y = 9.6 to 16.1 um, one at x = 298.0 um and one at x = 287.2 um) and one against VSS on M3, and three shorts (one between two signal nets on M2 and two against the supply rails on M4), all at x = 287 to 304 um.
The route was still running at 09:55, in its twenty-second pass, when this record was written; its passes then took about three minutes each and had not moved for five passes.
It was left running, since nothing else needed the machine, and whatever it writes is outside this record.
