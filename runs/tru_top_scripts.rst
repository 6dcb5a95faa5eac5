Top floorplan scripts, first tries
==================================

The top's floorplan, macro, pin and grid scripts were first run before the partition had an abstract.
For these tries the partition was a throw-away LEF of the planned outline (68.04 x 86.13 um) with pins on the planned edges, which was kept in the build folder only.
The synthesized top netlist was the real one.
Three faults showed up, and each was fixed in the scripts before the partition's abstract arrived.

Black-box parameters in the netlist
-----------------------------------

The top is synthesized with ``tru_channel`` as a black box.
The elaborator left the partition's own localparams and genvar on every black-box instance, and the netlist could not be read back:

.. code-block:: text

   tru_channel #(
     .EVT_W(32'b00000000000000000000000001110100),
     .MASK_W(32'b00000000000000000000000000010000),
     .k(32'b00000000000000000000000000000111)
   ) u_channel0 (
   [ERROR STA-0171] .../1_2_yosys.v line 166964, syntax error

``flow/tru_top/canonicalize.tcl`` now removes every parameter from the partition instances before synthesis, and reports ``removed 3 parameters from the partition instances``.
Reading the partition from its Liberty view in synthesis was tried first and failed in the same way, because the instances still carried the parameters (``does not have a parameter named 'k'``).

Macro placer on fixed macros
----------------------------

``macros.tcl`` places and fixes all sixteen macros, and the flow then still calls the macro placer, which stopped:

.. code-block:: text

   [ERROR MPL-0006] Found macro that does not fit in the core.

The platform's macro halo of 10 um does not fit a partition into a 92 um core.
With ``MACRO_PLACE_HALO`` at the 1 um keep-out the placer reports ``No unfixed macros`` and ``Skipping macro placement``.

Edge strips without a ground strap
----------------------------------

The first mesh had 2 um M8 straps at an 8 um pitch for each rail.
The 3 um strips below the partitions then held a VDD strap but no VSS strap, and pdngen could not join the strips' rails:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.7800, 0.5310) - (146.7000, 3.3800) on M5 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 straps are now 0.8 um wide with 0.5 um between the rails (2.6 um a pair), so both rails cross every edge strip.
The M9 straps keep the 8 um pitch that the bump array needs.
