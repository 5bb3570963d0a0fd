Testbench, sign-off bench and mutants on the first complete RTL
===============================================================

The testbench (tb/wre_engine_tb.sv) was written from doc/interface.rst alone and run against the complete RTL with the reference model's cases. Two of its findings changed the RTL, and the equivalence proof found a third point.

Findings
--------

The ``restart`` run saw 771 source words taken while ``WINDOWS`` still read 0. With both window halves full, the ingress's four-word input buffer still took three words of a third window, although the specification holds ``src_ready`` low while both window buffers are full. The ingress now counts whole windows taken and not yet released and offers no word while two are held (commit "Hold src_ready low once two whole windows are taken and not released").

The top's equivalence proof could not decide ``res_data`` with the RTL's unknown values left free: the egress read its nine-entry FIFO by index, and an index past the last entry reads x. The head entry is now selected by compare, so such indexes give 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - tb/run.sh, six runs in Verilator
     - 5 passed, 1 failed (restart)
     - 6 passed, 0 failed, 38.0 s together
   * - ``signoff run signoff/wre_engine.toml --only lock,design,bench``
     -
     - PASS, bench_step_cycles 39, bench_iteration_cycles 1286
   * - ``signoff run signoff/wre_tile.toml --only lock,design,bench``
     -
     - PASS, tested as dut.g_tile[0..11].u_tile
   * - ``signoff run signoff/wre_engine.toml --only mutants`` (4 cores, 940 s)
     -
     - PASS, with 3 survivors
   * - tools/sim_four_state.sh, ``+test=saturate``
     -
     - BENCH PASS

From the bench check::

   PASS  bench        10 of 10 items passed, 122 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_step_cycles=39 bench_iteration_cycles=1286

The 54 s were measured with other runs loading the machine; alone the six runs took 35 to 38 s.

Survivors not yet answered
--------------------------

The mutants check passed its bars, but three mutants survived and still need better tests:

* rtl/wre_round_sat.sv line 22, bit 0 of the remainder stuck at 0 in the sticky OR of the rounding in one lane: no case has a remainder whose only set bit below the half is bit 0, which separates a tie from a value just above it.
* rtl/wre_conv_check.sv line 79, one bit of a change word stuck at 0 in the comparison with its threshold: no case has a change that exceeds its threshold only through that bit.
* rtl/wre_reset_sync.sv line 13, the first stage of the ``presetn`` synchronizer never reset: no run asserts ``presetn`` while the first stage holds 0 and checks the slave's answer in the cycle after.

Not run: coverage, gate-level simulation and the other checks of a whole sign-off run.
