Gate-level simulation of the top
================================

Sign-off's `gatesim` check runs the top's testbench on the synthesized and the final netlist.
On top-route-12 (top-signoff-12) the tests bridge and resets failed on both, from every start state, while the other nine passed and `equiv` proved both netlists equal to the RTL.
The failure was repeated on the synthesized netlist of top-route-14 (`signoff run signoff/tru_top.toml --only gatesim --out build/signoff_gs`), and traced in a copy of that run's own build with probes added.

Cause
-----

Both tests read `PORT_STAT` (address `ffff`) while, or just after, the core is held in reset.
In the netlist the register port's read data register `reg_rdata` sits behind a clock gate that synthesis inferred, and the address compare of the `PORT_STAT` branch (two OR5 cells and the NOR2 `_32382_`) feeds that gate's enable as well as the port's state machine.
At the cfg_clk edge where the read is taken, the probes read:

.. code-block:: text

   EQ  31897300  n2039=0 n2049=0 ... bits=11111111_11111111
   NX  31897300  eq=0 notup=0 ... nx=001 addr=ffff

Both inputs of the NOR2 are 0 and its output reads 0, so the state machine takes the core path (`PORT_WAIT`) in place of the `PORT_STAT` branch, and the read returns the core's answer, 0.
In the C++ that Verilator 5.046 writes for the check, the NOR2's net is assigned only in the settle function, which runs once at time 0, and never again after the testbench writes `reg_addr` through its virtual interface.
The RTL has no clock gate on that register, so the RTL runs never meet it.

.. list-table::
   :header-rows: 1

   * - build of the same flattened netlist
     - bridge, seed 1
     - resets, seeds 1 and 2
   * - sign-off's own command line
     - fail
     - fail
   * - with ``-fno-dfg``
     - fail
     - not run
   * - with a copy of ``reg_addr`` in the testbench module (``always_comb``, ``always @``)
     - fail (Verilator removes the copy)
     - not run
   * - with ``--public-flat-rw``
     - pass
     - pass

Disposition
-----------

The netlist is correct and the simulator is not, so `tru_top:gatesim` stays in `signoff/pending` with a reason that starts with 'tool:'.
The project's own gate-level run (`make gatesim-top`) stands in for it and is described in the README.

Own gate-level run
------------------

`make gatesim-top` writes cell models from the kit's typical Liberty with Yosys (`read_liberty`), adds the project's clock gate model under each flavour's name, checks the models on a reset synchronizer, a set flop and a flop behind a clock gate, and builds the testbench on the netlist with Verilator.
A configuration file (`tests/gatesim/bench_public.vlt`) opens the bench interface to writes, which moves the compare into Verilator's input-change region.
Without it, bridge and resets fail here as in sign-off's run.

On the synthesized netlist of top-route-14 every one of the eleven runs passes from seed 1, and bridge and resets pass from seeds 2 and 3 as well (build 177 s, whole target 3 min 41 s on four threads).
`make gatesim-top-case` changes the compare's NOR2 into an OR2 in a copy, and the bridge run on that copy ends with BENCH FAIL, so the case passes.
The models have no delays, so the run checks function only.

Second try
----------

The row was tried again on the top-route-14 netlists with the command's version 1.6d (``signoff run signoff/tru_top.toml --only gatesim -j 4``, 780 s).
18 of 22 items pass; bridge and resets fail on the synthesized and on the final netlist from every start state, with the same messages as before (``first access after core reset reads 00000000``, ``PORT_STAT during core reset is 00000000``).
The row stays.

Third try
---------

On the next machine the row was tried again, with the command's version 1.6d, on the netlists of the rebuilt top-route-14 (``signoff run signoff/tru_top.toml --only gatesim -j 2``, 1,470 s, out folder ``build/signoff_gatesim``).
The result is the same: 18 of 22 items pass, and bridge and resets fail on both netlists from every start state (``first access after core reset reads 00000000``, ``PORT_STAT during core reset is 00000000``).
The row stays.
