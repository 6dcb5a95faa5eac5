Partition sign-off after the scan-port ECO
==========================================

Run channel-signoff-2 is ``signoff run signoff/tru_channel.toml -j 4 --record`` on the database, GDS and views of the ECO run channel-eco-5 (``channel_signoff_1.rst``), both modes at SS, TT and FF.
Every check of the partition passed, and the run failed only on the three rows of ``signoff/pending`` that it had cleared (``tru_channel:slack``, ``tru_channel:electrical`` and ``tru_channel:record``), which were then removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 611 s
           fail pending/*: nothing fails under the pending row tru_channel:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 612 s
           fail pending/*: nothing fails under the pending row tru_channel:slack: remove the row
   PASS  drc          3 of 3 items passed, 1867 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tru_channel:record: remove the row
   SIGNOFF FAIL tru_channel (not signed off): 24 passed; failed: slack, electrical, record

The run wrote the partition's row of ``runs/signoff.csv``, against which later runs are compared.

.. list-table::
   :header-rows: 1

   * - figure
     - channel-signoff-1 (before the ECO)
     - channel-signoff-2 (after the ECO)
   * - worst setup slack, all modes and corners
     - +55.7 ps
     - +55.7 ps
   * - worst hold slack, scan mode
     - -80.5 ps (SS), 14 scan inputs
     - +0.4 ps (FF)
   * - worst hold slack, functional mode
     - +0.4 ps (FF)
     - +0.4 ps (FF)
   * - ports without a buffer
     - 28 (scan ports)
     - none
   * - router violations, deck violations
     - 0, 0
     - 0, 0
   * - cell area
     - not recorded
     - 4,458.6 um2 (26,128 placed cells)
   * - clock skew, latest mean arrival (``ch_clk``, SS)
     - not recorded
     - 52.4 ps, 231.0 ps
   * - static IR drop
     - 0.18%
     - 0.18% (1.25 mV)
   * - power on the workload
     - 4.39 mW
     - 4.39 mW

Run channel-signoff-3 repeated the whole run on the same database without ``--record``, after the three rows were removed, and signed the partition off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 748 s
   PASS  slack        39 of 39 items passed, 750 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  mutants      2 of 2 items passed, 2848 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tru_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal channel-signoff-2's within the 2% that ``record`` allows.
The run took 48 minutes on four jobs, beside the top's detailed route.

Not settled
-----------

* The worst hold slack at FF is +0.4 ps inside the partition.
  Flat timing across the hierarchy usually reads hold inside a block a few picoseconds worse than the block alone, so the partition's hold margin is thin for the top.
* The deck ran on 36 of the die's 81 windows that ``signoff`` draws.
