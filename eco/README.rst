Release 1.2: functional ECO
===========================

Release 1.2 adds the register ``UNCONVERGED`` (0x001C, doc/interface.rst) to the routed top of release 1.1 by a functional ECO. The RTL, the testbench and the flow scripts of release 1.1 stay as they are, so that ``make`` still builds release 1.1, and the tile does not change.

Sources
-------

``eco/rtl.patch`` changes four RTL files. The convergence check gives out its per-port flags, the window sequencer keeps them at the convergence decision (24 flops, so that the register does not depend on when the next window's iteration start clears the flags), and the register block gains the register, its decode and its read data (24 flops). ``make eco-sources`` applies the patches to copies in ``build/eco/src``. ``eco/design.json`` names those copies for sign-off.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``wre_engine_eco-synth``
     - synthesis of the patched RTL with release 1.1's settings (``build/wre_engine_eco/synth.v``)
   * - ``wre_engine_eco-patch``
     - ``flow/eco_patch.py`` compares the cone of every register, macro and port input of the two synthesized netlists. Cones that differ in structure are proved equal or not by a combinational miter of both netlists (fraiged by ABC). The new netlist's cones of the changed registers are copied, down to nets that exist in the routed netlist with the same structure, and each input is taken from the nearest buffered copy of its net. New flops get the clock leaf and scan enable net of the nearest flop on the ungated clock, and go into the top's ``clk`` chains ahead of the nearest flop, at most 500 flops a chain. Logic that nothing reads afterwards is removed.
   * - ``wre_engine_eco-functional``
     - the edits on a copy of release 1.1's routed database, in flow/eco.tcl with flow/eco_functional.tcl as its edit hook: new cells legalized with every other cell locked, touched nets routed again incrementally
   * - ``wre_engine_eco-eco``
     - the ECO stage for timing, flow/eco.tcl, as at every level
   * - ``wre_engine_eco-final``
     - final report, extraction and GDS, into ``build/wre_engine_eco``

``signoff/wre_engine_eco.toml`` signs off the result against the top's locked limits, with ``[frozen]`` against release 1.1's routed top.

Result
------

Run wre_engine_eco_r01 (runs/wre_engine_eco_r01.rst) at commit af18505 found 123 changed inputs: ``target_q[2]``, ``target_q[3]``, ``error_q`` and ``ack_rdata[23:0]`` of the register block, and the 48 new flops. The other 3,464 inputs whose cones differ in structure were proved equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the ECO
   * - Cells added
     -
     - 357 (309 logic, 48 scan flops)
   * - Cells removed
     -
     - 125
   * - Nets rerouted
     -
     - 1,007 (sign-off's count)
   * - Setup WNS at SS
     - +54.1 ps
     - +54.3 ps
   * - Hold WNS at FF
     - +5.9 ps
     - +5.9 ps
   * - Router violations
     - 0
     - 0
   * - Top chains 6 to 12
     - 471 or 472
     - 473 to 486

The slacks are those of the flow's ECO table (build/wre_engine_eco/functional/eco.csv). The ECO stage for timing found nothing to repair. The stage removes the whole wire of each of the 745 nets that the edits touch (11 of them clock leaves) and routes them again. Sign-off's ``nets_rerouted`` counts every net whose wires differ from release 1.1's, 1,007, and the goal bounds that count. The 262 between them are not broken down here, and the detailed router is known to rip up neighbouring wires where it needs their tracks.

Sign-off
--------

Run wre_engine_eco_r02 (runs/wre_engine_eco_r02_signoff.rst) signed off the ECO'd top whole: SIGNOFF PASS with 30 checks, setup +77.1 ps at SS in ``func`` (+685.7 ps in ``shift``), hold +5.35 ps at FF in both modes, 110.93 mW at TT and 0 DRC violations, with 30 of 30 of sign-off's mutants caught. DRC passed on a second draw of windows too. On the same layout the project's own checks pass: the scan shift through all 99 chains and the four-state reset run (``make wre_engine_eco-gate``), the layout targets, flat timing (setup +55.3 ps, hold +5.7 ps), the drop split and the keep-out rating (``make wre_engine_eco-checks``), the routed equivalence (``make wre_engine_eco-routed-equiv``) and the hand-off checks (``make handoff-eco-check``).

Release 1.1's testbench, run unchanged on the patched RTL by ``make eco-frozen-bench``, passes 4 of its 5 runs. Its workload run holds the workload, backpressure, restart and reconfig tests, in that order, and ends at the first failure. It fails at the first access of reconfig, because the testbench expects a write to 0x001C to end with ``apb_pslverr`` and release 1.2 serves ``UNCONVERGED`` there. That miss is listed in signoff/pending as ``eco-frozen-bench.workload``. tests/eco_frozen_bench.py holds the failing test and the verdict line that it expects of each listed run, and passes the run only when both match. The target fails on any other verdict, on a miss that is not listed and on a listed run that passes. ``make eco-frozen-bench-fault`` must see it fail with an empty list of misses, and on a copy of the patched RTL whose ``STATUS`` never reports results pending, which fails the backpressure test. Because the run ends at 0x001C, the rest of reconfig (configuration refused while running, and changed between runs) never runs in the frozen bench.

Where to look next:

* The worst slew of the top is at a capture input fed from a convergence flag about 90 um away: 301.4 ps against the 320 ps limit at SS (``eco_304/A2``). The ECO stage repairs only violations, so the 24 flag nets are unbuffered.
* flow/eco_patch.py builds the miter itself, so that ABC keeps the output names, and reads each verdict by the name of its sink. The script stops with its own message on a verdict that is missing, repeated, extra, unnamed or unparsed, on a reused net whose routed driver is not the synthesized cell or has another function, on a new flop whose clock leaf does not lead back to ``clk`` through buffers, on a changed clock cone of a kept register, and on a sink that is gone, unconnected or unplaced in the routed top or left out of the edits. ``make eco-patch-checks`` plants eleven of these faults in copies of the built inputs, each of which must stop the script with its message. The unplanted run and one with two verdicts swapped in the miter's output list must both give this patch byte for byte. A reused net is checked at its driver only, by instance name and cell function. 138 of the 27,175 nets that the script could reuse by name are driven by restructured logic in the routed top, and the script stops rather than prove such a net. None of them is used by this patch.

Testbench
---------

``eco/tb.patch`` turns the locked testbench into release 1.2's. Its register model decodes ``UNCONVERGED`` as a write-one-to-clear register that is served while the engine runs, whose bits [31:24] read 0, whose set bits stay set until cleared, and which reads 0 after every compute reset. Address 0x0020 takes the place of 0x001C among the invalid addresses. Three tests join the control run (``+test=stop,reset_compute,unconverged,unconverged_clear,unconverged_reset``):

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``unconverged``
     - a converged window sets no bit; a window at its limit with chosen ports' thresholds one below their changes sets exactly those ports; bits accumulate across windows, a stop and a start; writes of 0, of bits [31:24] and of single bits while running; ``FLAGS`` and ``UNCONVERGED`` writes leave each other alone; header bit 48 and ``FLAGS[1]`` agree with the ports
   * - ``unconverged_clear``
     - ten back-to-back windows, each with a train of clearing writes started at a different phase before the commit; after each window the register holds exactly the bits that its commit set
   * - ``unconverged_reset``
     - ``presetn`` alone keeps the bits and a read in the first ``pclk`` cycle is served; ``rst_n`` clears them and an access in the first ``pclk`` cycle ends with ``apb_pslverr``

Six broken copies of the register block were each caught by the first version of these tests (commit clears instead of sets, clear wins the whole register, no compute reset, two bits swapped, reads 0, cleared by ``presetn``). The tests were then sharpened. ``unconverged`` gains five one-window runs in which every port is set alone in one window and left clear in another. ``unconverged_clear`` measures the commit cycle with placed reads, and then requires a ``FLAGS`` read in the commit cycle and one after it, ``UNCONVERGED`` writes of ones one cycle before, in and one cycle after the commit cycle, and a ``FLAGS`` write in the commit cycle, failing the run when any of them is missed. These catch a register in which the clear wins bit by bit, one in which the commit's cycle drops the write, and bits set one ``clk`` edge after ``FLAGS[1]``. ``unconverged`` also reruns window 0 of the short case at ``LIMIT`` 2, once converging in its second iteration after a restore, which must set nothing, and once with other ports exceeding in the first iteration than in the second, which must set exactly the second's. A capture that ORs every iteration's flags, and one loaded at a restore as well, each fail.

Not covered: the placed accesses run at the fast ``pclk`` only; exact bits after a window of three or more iterations, and after a two-iteration window with more than one exceeding port; the workload runs check only whether ``UNCONVERGED`` is zero; and a refused write in the first ``pclk`` cycle after ``rst_n`` cannot show at the ports, since the register then reads 0. The five runs take about 22 to 26 s together, one at a time, on a loaded machine; sign-off's bench check, with its other checks beside it, measured 30.4 s in the release run at 961bf09, against the 40 s that sign-off aims at; over it, sign-off only adds a note (runs/bench_time.rst).

Mutants and coverage
--------------------

``make eco-mutants`` runs ``tests/eco_mutants.py``. It reads ``eco/rtl.patch`` and draws mutants on every added or changed RTL line that holds logic (assignments, conditions, case items, input port connections, reset values and package constants). Each mutant is one change of the kind that sign-off's mutant check makes: a bit of an expression, constant or register stuck or inverted, two bits swapped, a condition or enable inverted or stuck, a term dropped, or a reset lost or always applied. The draw comes from a hash of each line's text and ``--seed``, so edits elsewhere seldom move it. Each mutant is built in its own folder under ``build/eco_mutants`` as ``tb/run.sh`` builds the bench, and every run must first pass without a mutant. The script ends with ``ECO MUTANTS: N of M caught`` and exits 1 when a mutant survives or cannot be built or run.

``make eco-coverage`` runs ``tests/eco_coverage.py``. It builds the patched bench with line and toggle coverage, runs every run, merges the results and writes ``build/eco_coverage/coverage.txt``, with the points on the lines that the patch adds counted apart.

With the patched bench, ``make eco-mutants`` catches 27 of 30 mutants and sets 3 aside as equivalent, with their reasons in tests/eco_mutants.py: a constant bit that the mutant leaves as it is, and an inverted or always-true capture enable of the window sequencer's 24 capture flops. The flags that those flops copy hold from the cycle before the decision until the next window's iteration start, at least 8 cycles after the commit is reported, so any copy taken in that span names the same ports. A scratch copy of the RTL with those invariants asserted passed all five runs. ``make eco-coverage`` reaches every point on the added lines, and in the changed modules: ``wre_csr`` 73 of 73 lines, 70 of 70 branches and 95.2% of toggles, ``wre_window_seq`` 90 of 90 lines, 137 of 138 branches and 94.1% of toggles, and ``wre_conv_check`` 99.9% of toggles.

Earlier, with the frozen bench as a stand-in, 1 of 30 mutants was caught. A bench that runs the weakened check (it prints BENCH PASS without checking) left 3 of 3 mutants alive and the script exited 1, as it must.

Release 1.4 sources
-------------------

``eco/iter_cycles.patch`` makes the window sequencer count the last iteration before a wait for source words or a stop into ``ITER_CYCLES``, and ``eco/tb_iter_cycles.patch`` adds the testbench test ``last_iteration`` to the saturate run. Only the speed grade's build applies them, after the patches above (``make GRADE=g1250 eco-sources``, into ``build/g1250/eco/src``), and its top is laid out anew from them (doc/releases.rst, Release 1.4). Release 1.2's sources in ``build/eco/src`` and its ECO stay as described above.
