Testbench, mutants and coverage
===============================

These figures come from ``signoff run`` with ``--only lock,design,bench``, ``--only mutants`` and ``--only coverage`` on both levels, on the RTL after the Murphi fixes (commit ``cf9ce6d``) and the testbench of commit ``cf5e99e``.
The partition's configuration tests it where it stands, as ``dut.u_channel0`` in the top's testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - top
     - partition
   * - testbench runs passing
     - all
     - 11 of 11
     - 11 of 11
   * - mutants caught, over all modules
     - 26 of 30
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 18 of 20
   * - line coverage
     - 90%
     - 99.80% (982 of 984)
     - 99.39% (326 of 328)
   * - branch coverage
     - 90%
     - 99.24% (392 of 395)
     - 98.36% (120 of 122)

The first draw, before ``COMPARATORS`` was set to 9, left six survivors.
Four of them were caught after tests were added: register readback after a channel reset and after writes to neighbouring registers, staged watch masks after channel writes, three accesses in a row after a register port reset during a timed-out access, and an overflow of five events, since an even count hid a flipped carry bit.

Four survivors remain, and each changes no behaviour that the ports can show, by the reasoning below.
None of them was proved by a tool.

* The write enable of ring 0's SRAM stuck at 1 writes only during drain reads, at the address just read, and the model returns the old word, so the drained beat is right and the address is written afresh before it is read again.
* Ring 2's beat count without its core reset term: after a core reset ``ARMED`` is 0 and nothing is recorded, and the ``ARM`` pulse that must come before any drain clears the count in the same edge.
* ``new_request`` inverted in ``tru_bridge_ch``: the held fields change only at a launch, which also flips the request toggle, so the fields are stable for the two synchronizer edges and the mutant loads the same values one ``ch_clk`` cycle earlier.
* The beat FIFO's ``~head_valid`` term stuck: the top's rings hold ``beat_ready`` at 1 whenever the core is out of reset, so the head is taken in every cycle that it is valid.

The lines and branches not reached are the ``BEAT_LOST`` increment (the beat FIFO cannot fill while the rings take a beat every cycle), the ``test_mode`` bypass of ``tru_reset_sync`` (functional runs hold ``test_mode`` at 0) and one skid arm of ``tru_drain``.

The testbench runs take about 29 s one after another at the clocks' real periods.
The workload run prints ``FIGURE shadow_writes_per_kcycle 4000``.
``FIGURE trigger_latency_ps 12765`` is measured from the channel's capture edge, because the FIFO handshake is not visible at the top's ports.
It is bounded by 3 ``ch_clk`` and 4 ``core_clk`` cycles inside the partition plus the 8 core cycles of the requirement.
