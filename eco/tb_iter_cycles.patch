diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -90,8 +90,8 @@
      - ``+test=stop,reset_compute,unconverged,unconverged_clear,unconverged_reset``
      - stops while waiting for source words (none in, part of a window in); a stop while stopped; start and stop written together; a start while running; ``rst_n`` falling early and late in the ``clk`` cycle with a result or a source word on offer, an access in the first ``pclk`` cycle after it, and the case rerun from word 0; ``presetn`` falling early and late in the ``pclk`` cycle during a read with both streams moving, and an access in the first ``pclk`` cycle after it; segment 1 of the coef_keep case, whose segment 0 is the short case that the run has just completed; the three ``UNCONVERGED`` tests described below
    * - saturate
-     - ``+test=saturate,margins``
-     - header flags of the committed iteration only, ``FLAGS`` bit 0 set by an earlier iteration, a window converging at the limit, the write-one-to-clear rule of ``FLAGS``, and every state row of three tiles clipped high or low in a committed window and shown on an output; the margins case, in which every row of every tile rounds sums one bit above a tie and ties of both parities, each port in turn exceeds its threshold by exactly one with a change of 2^27 - 1, upward on one port of each tile and downward on the other, port 22 at step 31, and every port moves up and then down by exactly its threshold without exceeding it
+     - ``+test=saturate,margins,last_iteration``
+     - header flags of the committed iteration only, ``FLAGS`` bit 0 set by an earlier iteration, a window converging at the limit, the write-one-to-clear rule of ``FLAGS``, and every state row of three tiles clipped high or low in a committed window and shown on an output; the margins case, in which every row of every tile rounds sums one bit above a tie and ties of both parities, each port in turn exceeds its threshold by exactly one with a change of 2^27 - 1, upward on one port of each tile and downward on the other, port 22 at step 31, and every port moves up and then down by exactly its threshold without exceeding it; the ``last_iteration`` test described below
    * - reset_sweep_1
      - ``+test=reset_sweep +seed=1``
      - both resets together from a random start, then ``rst_n`` alone and both together falling in each ``pclk`` cycle of a write to ``LIMIT`` and to ``CTRL.start``; both resets during a write to ``LIMIT`` whose access phase the master holds through them
@@ -199,6 +199,64 @@
 The tests ``reset_apb``, ``coef_keep``, ``margins`` and the three
 ``UNCONVERGED`` tests can also run on their own.
 
+Last iteration
+--------------
+
+``ITER_CYCLES`` must read the same figure for a committed iteration whether
+another iteration follows it or not. The ``last_iteration`` test plays the
+first six windows of the margins case, each of which commits after one
+iteration at ``LIMIT`` 1. Source words come one a cycle and ``res_ready``
+stays high. Each start goes on from the window that the last stop left, so
+every result word is still compared with the case. Unless the table says
+otherwise, ``ITER_CYCLES`` must read 1,261 and ``STEP_CYCLES`` 39 once
+``STATUS.running`` reads 0, and also before the stop where the engine waits
+for source words.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Windows
+     - End of the last iteration
+     - Reads
+   * - 0
+     - the engine waits for the words of window 1, then a stop is written
+     - 2,000 cycles after the last result word, and after the stop
+   * - none
+     - a start and a stop with no source words in, so no iteration runs
+     - 0 in both registers, after the start and after the stop
+   * - 1
+     - a stop is written as soon as the header of window 1 is offered
+     - after the stop
+   * - 2, with 3 in
+     - a stop is written 300 cycles after the start, while window 2 runs and the words of window 3 are in, and ``STATUS`` must show it pending
+     - after the stop
+   * - 3, with 4 in
+     - 1 is written to both ``CTRL`` bits while stopped
+     - after the stop
+   * - 4 and 5
+     - the engine waits for the words of window 5 between the two windows, and waits again after window 5 until a stop is written
+     - after the results of window 5, and after the stop
+
+The stop at the header of window 1 arrives before the window boundary, while
+the save that follows the commit still runs, so ``STATUS`` reads ``0000000f``
+(running, stop pending, waiting for source words, result words pending) for up
+to 49 cycles after the header and ``00000008`` once the stop has taken effect.
+The test logs that read and does not check it.
+
+A window sequencer that counts an iteration only when the next iteration
+starts fails the run with the line ``ITER_CYCLES 2000 cycles after the
+results of window 0 reads 00000000, expected 000004ed under mask ffffffff``.
+With every check of the two registers turned into a report (a testbench
+copy), ``ITER_CYCLES`` reads 0 in rows 1, 3, 4 and 5 with that sequencer,
+while ``STEP_CYCLES`` reads 39, and rows 2 and 6 pass. Row 6 passes there
+because the first step of window 5 ends the iteration of window 4. It checks
+that the wait between the windows is left out of the count. The test can also
+run on its own.
+
+The test adds six commits to the saturate run, and its waits and stops raise
+that run's largest step 0 after a commit to 3,254 cycles. The two tables of
+decision figures above leave the test out.
+
 Checks in every cycle
 ---------------------
 
@@ -616,6 +674,15 @@
 host the five runs, built as sign-off builds them, took 22.0, 24.1 and 30.1 s
 with them against 23.6 and 25.7 s without, so the spread there hides the change.
 
+The ``last_iteration`` test lengthens the saturate run from 63 us to 79 us of
+simulated time. The binary of ``tb/run.sh``, run three times with each list
+of tests on a busy host, took 6.8 to 7.9 s of processor time for
+``+test=saturate,margins`` and 9.0 to 9.9 s for
+``+test=saturate,margins,last_iteration``. The test alone took 3.0 to 3.3 s,
+its 960 coefficient writes included. On the same host the five runs of
+``tb/run.sh`` took 35.3 s together. Sign-off's figure has not been measured
+with the test.
+
 Sign-off's gatesim repeats every run on the synthesized and the final
 netlist from four start states. At the tile level
 (``signoff run signoff/wre_tile.toml --only gatesim -j 2``) all 10 items
@@ -637,5 +704,6 @@
 * The commands that wait for the schedule after the decision (restore data, save reads, the next step 0) are reported by the decision monitor but not bounded.
 * A refused ``UNCONVERGED`` write in the first ``pclk`` cycle after ``rst_n``. The register reads 0 then and a write can only clear bits, so no effect could show.
 * Which ``UNCONVERGED`` bits the case data sets. The runs that play case data only check that the register is 0 exactly when no header since the reset had bit 48.
+* ``ITER_CYCLES`` is checked exactly only for windows that commit after one iteration, at three lanes. Iterations ended by a restore are only bounded, by the workload test. In row 6 of the ``last_iteration`` test the register holds the larger of two iterations, so a window 4 that read short would not show.
 * ``UNCONVERGED`` after windows of three or more iterations. Exact bits are checked only for window 0 of the short case at ``LIMIT`` 2, where a single port (port 4) exceeds in the committed iteration.
 * Accesses placed around a commit at the 100 MHz ``pclk``. The sweep places them at the fast ``pclk`` only.
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -14,7 +14,7 @@
 runs=(
   "workload|+test=workload,backpressure,restart,reconfig +seed=1 +verilator+rand+reset+2 +verilator+seed+4"
   "control|+test=stop,reset_compute,unconverged,unconverged_clear,unconverged_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
-  "saturate|+test=saturate,margins +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
+  "saturate|+test=saturate,margins,last_iteration +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
   "reset_sweep_1|+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
   "reset_sweep_2|+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
 )
diff -ruN a/tb/wre_engine_tb.sv b/tb/wre_engine_tb.sv
--- a/tb/wre_engine_tb.sv
+++ b/tb/wre_engine_tb.sv
@@ -3054,6 +3054,101 @@
     check_reset_values();
   endtask
 
+  // ---------------------------------------------------------------- last iteration
+
+  // Lengths of a step and a committed iteration at three lanes
+  localparam int STEP_LENGTH      = 39;
+  localparam int ITERATION_LENGTH = 1261;
+  localparam int LAST_WINDOWS     = 6;
+
+  task automatic expect_cycles(input int iteration, input int step, input string what);
+    expect_value(ADDR_ITER_CYCLES, 32'hFFFF_FFFF, 32'(iteration), {"ITER_CYCLES ", what});
+    expect_value(ADDR_STEP_CYCLES, 32'hFFFF_FFFF, 32'(step), {"STEP_CYCLES ", what});
+  endtask
+
+  // A committed iteration that no other iteration follows, ended by each kind
+  // of wait and stop in turn. Every window of the margins case commits after
+  // one iteration, and each start goes on from the window that the last stop
+  // left, so the sink compares every result word with the case.
+  task automatic test_last_iteration();
+    logic [31:0] status;
+    pclk_period = pclk_config_period;
+    begin_test(40.0e3);
+    load_case("margins");
+    for (int w = 0; w < LAST_WINDOWS; w++)
+      if (header_words[w][47:32] != 16'd1)
+        fail($sformatf("window %0d of the margins case takes %0d iterations, not 1", w, header_words[w][47:32]));
+    configure(0, 0);
+
+    // Window 0, then a wait for source words
+    note("window 0, then a wait for source words");
+    start_engine();
+    src_allow = WINDOW_WORDS;
+    wait_results(RESULT_WORDS, 20000.0);
+    clk_wait(2000);
+    expect_value(ADDR_STATUS, 32'hF, 32'h5, "STATUS waiting for window 1");
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "2000 cycles after the results of window 0");
+    stop_waiting_engine();
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "after a stop while waiting for window 1");
+
+    // A start clears both, and no iteration runs before the stop
+    note("start and stop with no source words in");
+    start_engine();
+    clk_wait(200);
+    expect_value(ADDR_STATUS, 32'hF, 32'h5, "STATUS waiting for window 1");
+    expect_cycles(0, 0, "after a start with no source words");
+    stop_waiting_engine();
+    expect_cycles(0, 0, "after a stop with no source words");
+
+    // Window 1, stopped as soon as its header comes out
+    note("window 1, stop written when its header comes out");
+    start_engine();
+    src_allow = 2 * WINDOW_WORDS;
+    wait_results(RESULT_WORDS + 1, 20000.0);
+    apb_write(ADDR_CTRL, 32'h2);
+    apb_read(ADDR_STATUS, status);
+    note($sformatf("STATUS %h just after the stop", status));
+    wait_stopped(20000.0);
+    wait_results(2 * RESULT_WORDS, 20000.0);
+    check_quiet(2);
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "after a stop written at the header of window 1");
+
+    // Windows 2 and 3 in, stop written while window 2 runs
+    note("windows 2 and 3 in, stop written while window 2 runs");
+    src_allow = 4 * WINDOW_WORDS;
+    wait_source(4 * WINDOW_WORDS, 20000.0);
+    start_engine();
+    clk_wait(300);
+    apb_write(ADDR_CTRL, 32'h2);
+    expect_value(ADDR_STATUS, 32'h7, 32'h3, "STATUS with a stop pending in window 2");
+    wait_stopped(20000.0);
+    wait_results(3 * RESULT_WORDS, 20000.0);
+    check_quiet(3);
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "after a stop written during window 2 with window 3 in");
+
+    // Start and stop written together, with windows 3 and 4 in
+    note("windows 3 and 4 in, start and stop written together");
+    src_allow = 5 * WINDOW_WORDS;
+    wait_source(5 * WINDOW_WORDS, 20000.0);
+    apb_write(ADDR_CTRL, 32'h3);
+    wait_stopped(20000.0);
+    wait_results(4 * RESULT_WORDS, 20000.0);
+    check_quiet(4);
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "after start and stop together ran window 3");
+
+    // Windows 4 and 5 with a wait for source words between them
+    note("windows 4 and 5 with a wait for source words between them");
+    start_engine();
+    wait_results(5 * RESULT_WORDS, 20000.0);
+    expect_value(ADDR_STATUS, 32'hF, 32'h5, "STATUS waiting for window 5");
+    src_allow = LAST_WINDOWS * WINDOW_WORDS;
+    wait_results(LAST_WINDOWS * RESULT_WORDS, 20000.0);
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "after windows 4 and 5");
+    stop_waiting_engine();
+    check_quiet(LAST_WINDOWS);
+    expect_cycles(ITERATION_LENGTH, STEP_LENGTH, "after a stop following windows 4 and 5");
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin : main
@@ -3180,6 +3275,7 @@
         "unconverged":       test_unconverged();
         "unconverged_clear": test_unconverged_clear();
         "unconverged_reset": test_unconverged_reset();
+        "last_iteration":    test_last_iteration();
         default:         fail($sformatf("unknown test %s", name));
       endcase
     end
