Gate-level test_mode run of the top
===================================

Sign-off's `gatesim` check of top-eco-6 (top-signoff-16) failed the run ``+test=hit_order,window_move,core_reset_channels,core_reset_test_mode`` on both top netlists.
After the test's "reset into test_mode" step every register access went without an acknowledge, PORT_STAT included:

.. code-block:: text

   25492.300 ns  core_reset_test_mode: register access to 0000 has no acknowledge
   ...
   BENCH FAIL 25 errors, stopped

The same test passes on the RTL and in the project's own gate-level run (``make gatesim-top-final``).

Diagnosis
---------

The check's own Verilator build was rebuilt from its command lines with a probe module bound into ``tru_top``, and once more with the bench interface public to writes (``tests/gatesim/bench_public.vlt``).
``test_mode`` reaches five cells of the netlist, the reset bypass logic of ``u_core_reset``, ``u_cfg_reset`` and ``u_regport.u_cfg_seen``, and each computes the RTL's function; no clock gate reads it (all 188 have their test enable on ``scan_en``).
In the check's build the bypass NANDs of ``test_mode`` with ``cfg_rst_n`` (``_32009_``) and with ``core_rst_n`` (``_31402_``) keep their start-up value after the reset is released in test_mode, so both synchronized resets stay asserted and the register port never leaves reset:

.. code-block:: text

   CFG 867.300 tm=1 cfg_rst_n=1 core_rst_n=1 | cfg: nand=1(exp 0) or=1(exp 1) rst_lo=1(exp 0) | core: nand=1(exp 0) ... | side=0
   (public build)  cfg: nand=0(exp 0) ... rst_lo=0(exp 0) | ... | side=1, BENCH PASS

In the generated C++ these two nets and the PORT_STAT compare of ``runs/tru_top_gatesim_1.rst`` are the only 3 of 7,999 netlist nets that are assigned in the settle code alone; with the interface public they move into the input evaluation.
A reduction of the testbench tied the fault to a delay read from an interface variable, the channel clock generator's ``#(ports.ch_half[i])``: with a constant delay, or with one channel in place of four, the gates are evaluated at run time.

Probe
-----

``make gatesim-vif-probe`` (``tests/cases/gatesim_vif_delay.sh``) builds a 70-line model, the cfg reset synchronizer as the netlist writes it, an interface, a driver class and four channel clocks, with the check's Verilator options, three ways:

.. list-table::
   :header-rows: 1

   * - build
     - reset bypass NAND
     - reset released
   * - plain
     - settle function only, ``nand=1``
     - no (HELD)
   * - constant half period
     - evaluated at run time, ``nand=0``
     - yes
   * - interface public to writes
     - evaluated at run time, ``nand=0``
     - yes

The probe fails when the plain build releases the reset.
The fault lies in the simulator, so the RTL and the netlist are unchanged, no test was added, and the ``tru_top:gatesim`` row of ``signoff/pending`` keeps its ``tool:`` reason with this probe.

Not run: the whole four-test list on the rebuilt models (``core_reset_test_mode`` ran alone), a rebuild of the synthesized netlist's model (its log shows the same failure), and a testbench change that avoids the fault without the public interface (a local copy of the delay did not avoid it in the reduced model).
The check's build takes ``tru_channel`` from the RTL, so only the top level is gate-level in it.
