wre_r14: the last iteration in ITER_CYCLES, release 1.4
========================================================

Release 1.2 and 1.3 read ``ITER_CYCLES`` as 0 after a run of one window of one iteration, while ``STEP_CYCLES`` read 39. The window sequencer folded an iteration's count into the largest figure only when step 0 of the next iteration started (``step_go`` with ``next_step_index`` 0, rtl/wre_window_seq.sv), so an iteration that no other iteration followed, because the run stopped or the engine waited for source words, was never counted. In a longer run the last iteration before a stop or a wait was missing until another started.

Fix
---

eco/iter_cycles.patch folds the count at the end of every commit as well, in the cycle in which the run ends (``committing`` with the step timer at ``T_READY``), with the 11 cycles that the schedule gives from there to the next window's step 0 when its words are in. Every way in which an iteration can end without another starting passes through that cycle: a wait for source words, a stop written during the window or before its words, and a start and stop written together. Iterations that end in a restore are always followed by another and are counted as before. A committed iteration therefore reads 1,261 cycles at three lanes (the plan's 1,248 cycles of steps plus 13 for a commit, doc/plan.rst) whether or not another follows.

The testbench test ``last_iteration`` (eco/tb_iter_cycles.patch, in the saturate run) plays six windows of the margins case and checks both registers after each way of ending. Before and after the fix, built as tb/run.sh builds the bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - saturate run
     - Other four runs
   * - release 1.2 (rtl/ with eco/rtl.patch)
     - ``BENCH FAIL saturate,margins,last_iteration: ITER_CYCLES 2000 cycles after the results of window 0 reads 00000000, expected 000004ed under mask ffffffff``
     - pass
   * - release 1.4 (with eco/iter_cycles.patch)
     - pass
     - pass

Layout
------

Release 1.4 is laid out once, with the speed grade's configuration and flow unchanged (``make GRADE=g1250 THREADS=8``). The tile's sources do not change, and its layout was rebuilt byte for byte (``final.def`` sha256 9ab4b5c6). The top was laid out anew from synthesis in one run of about seven minutes (run wre_r14_layout). Synthesis gave 25,834 cells against release 1.3's 25,871, since the netlist changed in the window sequencer and the rest was mapped again with it. The flow ended at -1.5 ps setup at SS on ``scan_out[25]``, a figure that carries the flow's 30 ps margin on the compute ports (``SDC_PORT_MARGIN``), +5.9 ps hold at FF and 0 router violations. Its ECO stage took 4 surplus hold buffers out. Sign-off read +28.3 ps setup, so the top met at its first run and no further trial or ECO was made.

.. list-table:: The grade's top, release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (a297375d)
     - Release 1.4 (18d1f70f)
   * - setup at SS, top, sign-off
     - +43.2 ps
     - +28.3 ps
   * - hold at FF, top, sign-off
     - +7.6 ps
     - +5.1 ps
   * - flat setup and hold
     - +35.8 ps, +7.15 ps
     - +22.55 ps, +5.83 ps
   * - flow setup at SS (with the 30 ps port margin), hold at FF
     - +10.9 ps, +7.5 ps
     - -1.5 ps, +5.9 ps
   * - cells placed at the top, cell area
     - 51,169, 6,749.7 um2
     - 51,928, 6,835.9 um2
   * - hold buffers at the top
     - 5,741
     - 6,443
   * - SLVT share at the top
     - 9.0%
     - 10.9%
   * - power at TT, one engine
     - 122.10 mW
     - 122.28 mW
   * - static IR drop at the top, ``VDD``
     - 0.851%
     - 0.887%
   * - keep-out rating
     - 95.4%
     - 95.6%
   * - wire length at the top
     - 646,899 um
     - 656,556 um

The figures of release 1.3 are those of runs/wre_g1250_closure.rst. The top's setup is 14.9 ps less than release 1.3's and its hold 2.5 ps less, both met, and the SLVT share and hold buffers grew with the new placement. No setting was changed to win them back, since the aim of the run was the function at the same targets.

Sign-off
--------

Both levels were signed off whole at 1.25 GHz and at 1.11 GHz (signoff/wre_tile_g1250_base.toml and wre_engine_g1250_base.toml, with the 1.11 GHz limits and constraints), first with ``--record`` and then with ``--release``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS, hold at FF
     - Power at TT
   * - wre_tile_g1250_release_r14
     - SIGNOFF PASS, 29 checks
     - +73.7 ps, +6.9 ps
     - 8.06 mW
   * - wre_tile_g1250_base_release_r14
     - SIGNOFF PASS, 29 checks
     - +137.9 ps, +6.9 ps
     - 7.43 mW
   * - wre_engine_g1250_release_r14
     - SIGNOFF PASS, 32 checks
     - +28.3 ps, +5.1 ps
     - 122.28 mW
   * - wre_engine_g1250_base_release_r14
     - SIGNOFF PASS, 32 checks
     - +97.7 ps, +5.1 ps
     - 113.22 mW

The project's own checks on the new top: flat timing at both clocks (+22.55 ps setup and +5.83 ps hold at 1.25 GHz, +97.6 ps setup at 1.11 GHz, runs wre_r14_flat and wre_r14_flat_base); register-file path groups (tile unchanged); layout targets (SLVT 1.5% and 10.9%, tile hold buffers 2.90%, chains at most 476); memory clocks (top memories 12.9 to 34.2 ps late at SS, within 40 ps); scan shift through all 99 chains and the four-state reset check (``make GRADE=g1250 gate``); the drop split (tile 0.123% and top 0.887%, together 1.010% on ``VDD`` and 0.919% on ``VSS``, against the 3% rail) and the keep-out rating (95.6% of the warmest position, 93.8% with the memories at their specified power), run wre_r14_ir_keepout; the hand-off checks of views/1.4 and views/1.4/base; and DRC on a second draw of windows (``--seed 2``, 0 violations, run wre_engine_g1250_r14_drc_seed2). The landing checks passed on a fresh clone of 65cf6f8 (run wre_ci_65cf6f8).

Not run: ``make signoff`` end to end with its seven configurations, whose steps ran here one by one; a second DRC draw of the tile, whose layout is release 1.3's and passed one then.
