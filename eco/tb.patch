diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -87,8 +87,8 @@
      - ``+test=workload,backpressure,restart,reconfig``, start state seed 4
      - the workload case with the streams at the specified clocks, with random gaps on ``src_valid`` and short random ``res_ready`` stalls (the configuration and the final read-back use the fast ``pclk``); reads ``ITER_CYCLES`` and ``STEP_CYCLES``, times single-iteration windows by their header spacing, and prints ``FIGURE step_cycles`` and ``FIGURE iteration_cycles``; ``FIGURE compute_start_ns`` and ``FIGURE compute_end_ns`` mark the first segment from its start to its last result, as the power window; then the restart_held case played as one segment, with ``res_ready`` held low for several windows until the engine waits, checking the source count against ``WINDOWS``, then source starvation longer than a window; the restart case with a stop after a commit and the next segment's words sent while stopped; restart_held; the reconfig case with refused writes and reads while running, read-only registers, invalid and unaligned addresses, the ``START`` staging rule, and read-back of every register written
    * - control
-     - ``+test=stop,reset_compute``
-     - stops while waiting for source words (none in, part of a window in); a stop while stopped; start and stop written together; a start while running; ``rst_n`` falling early and late in the ``clk`` cycle with a result or a source word on offer, an access in the first ``pclk`` cycle after it, and the case rerun from word 0; ``presetn`` falling early and late in the ``pclk`` cycle during a read with both streams moving, and an access in the first ``pclk`` cycle after it; segment 1 of the coef_keep case, whose segment 0 is the short case that the run has just completed
+     - ``+test=stop,reset_compute,unconverged,unconverged_clear,unconverged_reset``
+     - stops while waiting for source words (none in, part of a window in); a stop while stopped; start and stop written together; a start while running; ``rst_n`` falling early and late in the ``clk`` cycle with a result or a source word on offer, an access in the first ``pclk`` cycle after it, and the case rerun from word 0; ``presetn`` falling early and late in the ``pclk`` cycle during a read with both streams moving, and an access in the first ``pclk`` cycle after it; segment 1 of the coef_keep case, whose segment 0 is the short case that the run has just completed; the three ``UNCONVERGED`` tests described below
    * - saturate
      - ``+test=saturate,margins``
      - header flags of the committed iteration only, ``FLAGS`` bit 0 set by an earlier iteration, a window converging at the limit, the write-one-to-clear rule of ``FLAGS``, and every state row of three tiles clipped high or low in a committed window and shown on an output; the margins case, in which every row of every tile rounds sums one bit above a tie and ties of both parities, each port in turn exceeds its threshold by exactly one with a change of 2^27 - 1, upward on one port of each tile and downward on the other, port 22 at step 31, and every port moves up and then down by exactly its threshold without exceeding it
@@ -110,8 +110,82 @@
 the access with ``apb_pslverr`` because the compute domain is still in reset.
 ``LIMIT`` then reads 16.
 
-The tests ``reset_apb``, ``coef_keep`` and ``margins`` can also run on their
-own.
+UNCONVERGED
+-----------
+
+The three ``UNCONVERGED`` tests play single-iteration windows of the short
+case, whose later copies of the source raise every word so that all 24 ports
+move. A port is chosen by a threshold of 0 and left out by the top of the
+range (2^27 - 1). The testbench works out from the result words and the held
+values which ports exceeded their thresholds, and checks that they are the
+chosen ones and that the header's bit 48 agrees.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Test
+     - Covers
+   * - ``unconverged``
+     - a converged window sets no bit; a window at its limit sets exactly its chosen ports; bits accumulate across windows, a stop and a start; writes of 0, of bits [31:24] and of single bits while running; ``FLAGS`` and ``UNCONVERGED`` writes leave each other alone; five windows whose chosen ports are those whose number plus one has bit 0, 1, 2, 3 or 4 set, so that every port is set alone by some window and left clear by another, and each window's bits are cleared by a write of exactly those bits
+   * - ``unconverged_clear``
+     - one window with other ports sets bits outside the sweep's set, then a run of back-to-back windows places one access around each commit, as described below
+   * - ``unconverged_reset``
+     - ``presetn`` alone keeps the bits and a read in the first ``pclk`` cycle is served; ``rst_n`` clears them and an access in the first ``pclk`` cycle ends with ``apb_pslverr``
+
+The sweep of ``unconverged_clear`` runs at the fast ``pclk``, where an access
+is carried out a fixed number of ``clk`` cycles after it is driven. Its
+distance is counted in ``clk`` cycles from the drive to the header of its
+window. Trains of ``UNCONVERGED`` reads in the first two windows give a rough
+bracket, and from the third window on each window takes a single access,
+placed by the spacing of the last two headers. Reads then find the commit
+cycle, the distance at which a read still returns the old value while one
+driven a cycle later returns the commit's bits. The first window after a
+start offers its header at least one cycle later than the others, so only
+the placed accesses are judged. The run fails unless every access below was
+carried out, each in its own window.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Access
+     - Cycle, from the commit cycle
+     - Must leave
+   * - ``UNCONVERGED`` read
+     - 0 and +1
+     - the old value, then the commit's bits
+   * - ``FLAGS`` read
+     - 0 and +1
+     - ``FLAGS[1]`` clear, then set, so that it is set at the same edge as ``UNCONVERGED``
+   * - ``UNCONVERGED`` write of ones, with bits outside the commit's set
+     - 0
+     - exactly the commit's bits, because the set wins and the other bits are cleared
+   * - ``UNCONVERGED`` write of ones
+     - -1 and +1
+     - the commit's bits, then 0
+   * - ``FLAGS`` write of bit 1
+     - 0
+     - ``FLAGS[1]`` set and ``UNCONVERGED`` untouched
+
+The sweep takes 10 windows of the 24 that it may use. The following broken
+copies of the patched register block each fail the control run, with the line
+shown.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Broken copy
+     - Line that shows it
+   * - the clear wins bit by bit in the commit cycle
+     - ``UNCONVERGED read 000000 after window 7, expected 218409``
+   * - the commit cycle drops the write, so the set wins the whole register
+     - ``UNCONVERGED read a1c62d after window 7, expected 218409``
+   * - the bits are set one ``clk`` edge after ``FLAGS[1]``
+     - ``FLAGS[1] read 1 in the commit cycle of UNCONVERGED, so the two are not set at the same clk edge``
+   * - the sweep limited to 8 windows (a testbench copy)
+     - ``the sweep has no UNCONVERGED write one cycle after the commit cycle``
+
+The tests ``reset_apb``, ``coef_keep``, ``margins`` and the three
+``UNCONVERGED`` tests can also run on their own.
 
 Checks in every cycle
 ---------------------
@@ -520,6 +594,12 @@
 earlier set of six runs, with the workload and restart tests apart and 50
 margins windows, took 265 us and 43 s in sign-off, above its 40 s guide.
 
+The table predates the ``UNCONVERGED`` tests. With them the control run takes
+7.4 s in ``tb/run.sh`` and the five runs 21.5 s together. Built as sign-off
+builds its bench, without the monitor, and run one at a time, the five runs
+took 23.8 s. Sign-off's own figure for the engine has not been measured again,
+and it was 35.0 s without these tests, so check it against the 40 s bound.
+
 Sign-off's gatesim repeats every run on the synthesized and the final
 netlist from four start states. At the tile level
 (``signoff run signoff/wre_tile.toml --only gatesim -j 2``) all 10 items
@@ -539,3 +619,6 @@
 * A lane term kept through a reset shows at the engine's ports only from some power-up states. The tile unit bench tests it at the tile's pins.
 * The decision monitor runs only in ``tb/run.sh`` and on the RTL. Sign-off's bench, gatesim and mutants run without it.
 * The commands that wait for the schedule after the decision (restore data, save reads, the next step 0) are reported by the decision monitor but not bounded.
+* A refused ``UNCONVERGED`` write in the first ``pclk`` cycle after ``rst_n``. The register reads 0 then and a write can only clear bits, so no effect could show.
+* Which ``UNCONVERGED`` bits the case data sets. The runs that play case data only check that the register is 0 exactly when no header since the reset had bit 48.
+* Accesses placed around a commit at the 100 MHz ``pclk``. The sweep places them at the fast ``pclk`` only.
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -13,7 +13,7 @@
 
 runs=(
   "workload|+test=workload,backpressure,restart,reconfig +seed=1 +verilator+rand+reset+2 +verilator+seed+4"
-  "control|+test=stop,reset_compute +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
+  "control|+test=stop,reset_compute,unconverged,unconverged_clear,unconverged_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
   "saturate|+test=saturate,margins +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
   "reset_sweep_1|+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
   "reset_sweep_2|+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
diff -ruN a/tb/wre_engine_tb.sv b/tb/wre_engine_tb.sv
--- a/tb/wre_engine_tb.sv
+++ b/tb/wre_engine_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [13:0] ADDR_WINDOWS     = 14'h0010;
   localparam logic [13:0] ADDR_ITER_CYCLES = 14'h0014;
   localparam logic [13:0] ADDR_STEP_CYCLES = 14'h0018;
+  localparam logic [13:0] ADDR_UNCONVERGED = 14'h001C;
   localparam logic [13:0] ADDR_COUPLING    = 14'h0400;
   localparam logic [13:0] ADDR_THRESHOLD   = 14'h0500;
   localparam logic [13:0] ADDR_START       = 14'h0800;
@@ -26,6 +27,7 @@
   localparam int SCAN_CHAINS    = 99;
   localparam int MAX_FILE_WORDS = 65536;
   localparam int LIMIT_RESET    = 16;
+  localparam logic [26:0] CHANGE_MAX = 27'h7FF_FFFF;
 
   // Step and iteration limits, three lanes
   localparam int STEP_LIMIT      = 39;
@@ -38,7 +40,7 @@
 
   typedef enum int {
     REG_NONE, REG_CTRL, REG_STATUS, REG_FLAGS, REG_LIMIT, REG_WINDOWS, REG_ITER, REG_STEP,
-    REG_COUPLING, REG_THRESHOLD, REG_START_LOW, REG_START_HIGH, REG_COEF
+    REG_COUPLING, REG_THRESHOLD, REG_START_LOW, REG_START_HIGH, REG_COEF, REG_UNCONVERGED
   } reg_kind_t;
 
   typedef enum int {ENGINE_STOPPED, ENGINE_RUNNING, ENGINE_UNSURE} engine_state_t;
@@ -475,6 +477,12 @@
   longint      res_taken_total;
   bit [1:0]    flags_lower;
 
+  // Results kept as they come instead of compared, for the UNCONVERGED tests
+  bit          sink_free;
+  logic [63:0] free_words [$];
+  longint      free_header_edge [$];
+  bit          unconv_lower;
+
   function automatic void sink_restart(input int first_word);
     res_next = first_word;
     res_base_window = first_word / RESULT_WORDS;
@@ -513,7 +521,19 @@
           fail("res_valid fell before its word was taken");
         if (res_prev_pending && res_data !== res_prev_data)
           fail("res_data changed before its word was taken");
-        if (res_valid === 1'b1) begin
+        if (res_valid === 1'b1 && sink_free) begin
+          if (free_words.size() % RESULT_WORDS == 0
+              && free_header_edge.size() == free_words.size() / RESULT_WORDS) begin
+            free_header_edge.push_back(clk_edges);
+            headers_offered++;
+            flags_lower = flags_lower | {res_data[48], res_data[49]};
+            unconv_lower = unconv_lower | res_data[48];
+          end
+          if (res_ready === 1'b1) begin
+            free_words.push_back(res_data);
+            res_taken_total++;
+          end
+        end else if (res_valid === 1'b1) begin
           if (!sink_active || res_next >= result_words.size())
             fail($sformatf("unexpected result word %h", res_data));
           else begin
@@ -529,6 +549,7 @@
               header_idle_before[window] = !res_prev_valid;
               headers_offered = window - res_base_window + 1;
               flags_lower = flags_lower | {res_data[48], res_data[49]};
+              unconv_lower = unconv_lower | res_data[48];
             end
             if (res_ready === 1'b1) begin
               res_next++;
@@ -614,6 +635,10 @@
   logic [17:0]   coef_shadow [TILES * COEFS];
   bit            coef_known [TILES * COEFS];
   bit [1:0]      flags_seen;
+  logic [23:0]   unconv_seen;
+  bit            unconv_clean;
+  bit            unconv_cleared;
+  bit            unconv_due;
   int            windows_last;
   logic [31:0]   iter_last;
   logic [31:0]   step_last;
@@ -632,6 +657,7 @@
       ADDR_WINDOWS:     return REG_WINDOWS;
       ADDR_ITER_CYCLES: return REG_ITER;
       ADDR_STEP_CYCLES: return REG_STEP;
+      ADDR_UNCONVERGED: return REG_UNCONVERGED;
       default: ;
     endcase
     offset = int'(addr);
@@ -667,7 +693,7 @@
         return 1;
       REG_STATUS, REG_WINDOWS, REG_ITER, REG_STEP:
         return write ? 1 : 0;
-      REG_CTRL, REG_FLAGS:
+      REG_CTRL, REG_FLAGS, REG_UNCONVERGED:
         return 0;
       REG_LIMIT, REG_COEF:
         return write ? while_running : 0;
@@ -686,18 +712,26 @@
       REG_CTRL: begin
         if (data[0] && engine_state == ENGINE_STOPPED) begin
           engine_state = data[1] ? ENGINE_UNSURE : ENGINE_RUNNING;
+          unconv_clean = 0;
           iter_last = 0;
           step_last = 0;
           forget_start();
         end else if (data[1] && engine_state == ENGINE_RUNNING)
           engine_state = ENGINE_UNSURE;
-        else if (data[0] && engine_state == ENGINE_UNSURE)
+        else if (data[0] && engine_state == ENGINE_UNSURE) begin
+          unconv_clean = 0;
           forget_start();
+        end
       end
       REG_FLAGS: begin
         flags_seen = flags_seen & ~data[1:0];
         flags_lower = flags_lower & ~data[1:0];
       end
+      REG_UNCONVERGED: begin
+        unconv_seen = unconv_seen & ~data[23:0];
+        if (data[23:0] != 0 && !unconv_clean)
+          unconv_cleared = 1;
+      end
       REG_LIMIT: begin
         limit_shadow = data[7:0];
         limit_known = 1;
@@ -729,7 +763,10 @@
   // A write whose outcome is in doubt leaves its register unknown.
   function automatic void forget_write(input reg_kind_t kind, input int index);
     case (kind)
-      REG_CTRL:       engine_state = ENGINE_UNSURE;
+      REG_CTRL: begin
+        engine_state = ENGINE_UNSURE;
+        unconv_clean = 0;
+      end
       REG_LIMIT:      limit_known = 0;
       REG_COUPLING:   coupling_known[index] = 0;
       REG_THRESHOLD:  threshold_known[index] = 0;
@@ -737,6 +774,11 @@
       REG_START_HIGH: start_known[index] = 0;
       REG_COEF:       coef_known[index] = 0;
       REG_FLAGS:      flags_seen = 0;
+      REG_UNCONVERGED: begin
+        unconv_seen = 0;
+        if (!unconv_clean)
+          unconv_cleared = 1;
+      end
       default: ;
     endcase
   endfunction
@@ -773,6 +815,17 @@
           fail($sformatf("FLAGS %h lost sticky bits %b", data, flags_seen));
         flags_seen = flags_seen | data[1:0];
       end
+      REG_UNCONVERGED: begin
+        if (data[31:24] != 0)
+          fail($sformatf("UNCONVERGED unused bits set: %h", data));
+        if ((data[23:0] & unconv_seen) != unconv_seen)
+          fail($sformatf("UNCONVERGED %h lost sticky bits %h", data, unconv_seen));
+        if (unconv_clean && data[23:0] != 0)
+          fail($sformatf("UNCONVERGED %h with no start since the compute reset", data));
+        if (unconv_due && !unconv_cleared && data[23:0] == 0)
+          fail("UNCONVERGED reads 0 after a header with bit 48 and no clear");
+        unconv_seen = unconv_seen | data[23:0];
+      end
       REG_LIMIT: begin
         if (data[31:8] != 0)
           fail($sformatf("LIMIT unused bits set: %h", data));
@@ -834,6 +887,10 @@
     limit_known = 1;
     flags_seen = 0;
     flags_lower = 0;
+    unconv_seen = 0;
+    unconv_clean = 1;
+    unconv_cleared = 0;
+    unconv_lower = 0;
     windows_last = 0;
     headers_offered = 0;
     iter_last = 0;
@@ -849,6 +906,7 @@
   bit      apb_busy;
   realtime apb_end_time;
   longint  apb_drive_edge;
+  longint  apb_drive_clk;
   int      apb_drive_count;
   int      apb_longest;
 
@@ -910,6 +968,7 @@
     prst_falls = prst_fall_count;
     rst_falls = rst_fall_count;
     apb_drive_edge = pclk_edges;
+    apb_drive_clk = clk_edges;
     apb_drive_count++;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
@@ -989,6 +1048,7 @@
     rst_falls = rst_fall_count;
     headers = headers_offered;
     lower = flags_lower;
+    unconv_due = unconv_lower;
     kind = decode(addr, index);
     apb_transfer(write, addr, wdata, rdata, err, completed, in_reset, served);
     if (!completed) begin
@@ -1195,6 +1255,7 @@
     serve_expect_value(ADDR_WINDOWS, 32'hFFFF_FFFF, 32'h0, "WINDOWS after reset");
     serve_expect_value(ADDR_ITER_CYCLES, 32'hFFFF_FFFF, 32'h0, "ITER_CYCLES after reset");
     serve_expect_value(ADDR_STEP_CYCLES, 32'hFFFF_FFFF, 32'h0, "STEP_CYCLES after reset");
+    serve_expect_value(ADDR_UNCONVERGED, 32'hFFFF_FFFF, 32'h0, "UNCONVERGED after reset");
     serve_expect_value(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
   endtask
 
@@ -1323,6 +1384,12 @@
     serve_expect_value(ADDR_WINDOWS, 32'hFFFF_FFFF, 32'(windows_since_reset), "WINDOWS");
     serve_expect_value(ADDR_FLAGS, 32'h2, {30'h0, flags_lower[1], 1'b0}, "FLAGS not converged bit");
     apb_read(ADDR_FLAGS, data);
+
+    // Any bit set exactly when a header had bit 48, while no write cleared bits
+    apb_read(ADDR_UNCONVERGED, data);
+    if (!unconv_cleared && (data != 0) != unconv_lower)
+      fail($sformatf("UNCONVERGED reads %h, while the headers since the reset had bit 48 %0b",
+                     data, unconv_lower));
     apb_read(ADDR_LIMIT, data);
     apb_read(ADDR_ITER_CYCLES, data);
     apb_read(ADDR_STEP_CYCLES, data);
@@ -1521,6 +1588,7 @@
   // limit is about twice its own length, so that a hang ends soon.
   task automatic begin_test(input real limit_ns);
     watchdog_ns = $realtime + limit_ns * (pclk_config_period > PCLK_FAST_NS ? 10.0 : 1.0);
+    sink_free = 0;
     if (!armed) begin
       power_up(0, 0);
       return;
@@ -2028,7 +2096,7 @@
     begin_test(50.0e3);
     load_case("reconfig");
     stream_random(20, 6, 80, 2, 16);
-    invalid = '{14'h001C, 14'h03FC, 14'h0460, 14'h04FC, 14'h0560, 14'h0980, 14'h1000,
+    invalid = '{14'h0020, 14'h03FC, 14'h0460, 14'h04FC, 14'h0560, 14'h0980, 14'h1000,
                 14'h2140, 14'h21FC, 14'h3800, 14'h3FFC, 14'h0002, 14'h0401, 14'h2003};
 
     // Address decoding while stopped
@@ -2041,6 +2109,8 @@
     apb_write(ADDR_WINDOWS, 32'h5);
     apb_write(ADDR_ITER_CYCLES, 32'h5);
     apb_write(ADDR_STEP_CYCLES, 32'h5);
+    apb_write(ADDR_UNCONVERGED, random_word());
+    apb_read(ADDR_UNCONVERGED, data);
 
     // Segment 0 with refused accesses while it runs
     configure(0, 1);
@@ -2067,6 +2137,8 @@
     apb_read(ADDR_CTRL, data);
     apb_write(ADDR_STATUS, 32'hF);
     apb_write(ADDR_WINDOWS, 32'h5);
+    apb_write(ADDR_UNCONVERGED, {8'(random_word()), 24'h0});
+    apb_read(ADDR_UNCONVERGED, data);
     foreach (invalid[i])
       apb_write(invalid[i], random_word());
     if (engine_state != ENGINE_RUNNING)
@@ -2224,6 +2296,653 @@
     run_case(1, 0);
   endtask
 
+  // ---------------------------------------------------------------- UNCONVERGED
+
+  // Ports chosen to exceed, with port 0 in and port 1 out of the first set
+  localparam logic [23:0] PORTS_FIRST  = 24'h80_4225;
+  localparam logic [23:0] PORTS_SECOND = 24'h42_1082;
+  localparam logic [23:0] PORTS_SWEEP  = 24'h21_8409;
+
+  logic [26:0] unconv_threshold [PORTS];
+  logic [26:0] unconv_change [PORTS];
+  int          free_held [PORTS];
+  int          free_checked;
+
+  // Loop bounds held in variables, so that the compiler keeps the loops
+  int          loop_ports;
+  int          loop_tiles;
+  int          loop_steps;
+  int          loop_pair;
+  int          loop_words;
+  int          loop_code_bits;
+  int          loop_windows;
+
+  // Load the short case's configuration and keep results instead of comparing them.
+  // Later copies of its source raise s0 of every word, so that the ports keep moving
+  task automatic unconverged_setup(input int windows);
+    int          words;
+    int          copy;
+    logic [63:0] word;
+    load_case("short");
+    configure(0, 0);
+    words = source_words.size();
+    copy = 1;
+    while (source_words.size() < WINDOW_WORDS * windows) begin
+      for (int i = 0; i < words && source_words.size() < WINDOW_WORDS * windows; i++) begin
+        word = source_words[i];
+        word[26:0] = word[26:0] + 27'(copy * 'h8000);
+        source_words.push_back(word);
+      end
+      copy++;
+    end
+    sink_free = 1;
+    free_words.delete();
+    free_header_edge.delete();
+    free_checked = 0;
+    stream_defaults();
+  endtask
+
+  // Write the thresholds and LIMIT for the next start, and take the held values
+  // from START after it was written
+  task automatic unconverged_configure(input int limit, input logic [26:0] values [PORTS],
+                                       input bit from_start);
+    real pclk_before;
+    pclk_before = pclk_period;
+    pclk_period = pclk_config_period;
+    for (int p = 0; p < loop_ports; p++) begin
+      apb_write(ADDR_THRESHOLD + 14'(4 * p), {5'h0, values[p]});
+      unconv_threshold[p] = values[p];
+    end
+    apb_write(ADDR_LIMIT, 32'(limit));
+    pclk_period = pclk_before;
+    if (!from_start)
+      return;
+    for (int t = 0; t < loop_tiles; t++) begin
+      if (!start_known[36 + t])
+        fail($sformatf("held word %0d of START is not known", t));
+      free_held[2 * t] = int'({{5{start_shadow[36 + t][26]}}, start_shadow[36 + t][26:0]});
+      free_held[2 * t + 1] = int'({{5{start_shadow[36 + t][58]}}, start_shadow[36 + t][58:32]});
+    end
+  endtask
+
+  function automatic logic [26:0] port_threshold(input logic [23:0] chosen, input int p);
+    return chosen[p] ? 27'h0 : CHANGE_MAX;
+  endfunction
+
+  // Ports p whose number p + 1 has bit k set. Over the five sets every port has
+  // its own pattern, so a lost, stuck or swapped bit shows in one of them.
+  localparam int PORT_CODE_BITS = 5;
+
+  function automatic logic [23:0] port_code(input int k);
+    logic [23:0] chosen;
+    for (int p = 0; p < loop_ports; p++)
+      chosen[p] = ((p + 1) >> k) & 1;
+    return chosen;
+  endfunction
+
+  task automatic wait_free_words(input int words, input real limit_ns);
+    realtime deadline;
+    deadline = $realtime + limit_ns;
+    while (free_words.size() < words) begin
+      @(posedge clk);
+      if ($realtime > deadline)
+        fail($sformatf("result stream stuck at word %0d of %0d", free_words.size(), words));
+    end
+  endtask
+
+  // Work out the largest change of every port in the window's single iteration
+  // from its outputs and the held values, check its header, and return the
+  // ports that exceeded their thresholds
+  function automatic logic [23:0] free_window_exceeded(input int window);
+    logic [63:0] header;
+    logic [63:0] word;
+    logic [23:0] exceeded;
+    int          base;
+    int          value;
+    int          difference;
+    int          most [PORTS];
+    base = RESULT_WORDS * window;
+    header = free_words[base];
+    for (int p = 0; p < loop_ports; p++)
+      most[p] = 0;
+    for (int k = 0; k < loop_steps; k++)
+      for (int t = 0; t < loop_tiles; t++) begin
+        word = free_words[base + 1 + TILES * k + t];
+        if ({word[63:59], word[31:27]} != 0)
+          fail($sformatf("window %0d word %0d has other bits set: %h", window, 1 + TILES * k + t, word));
+        for (int n = 0; n < loop_pair; n++) begin
+          value = n == 0 ? int'({{5{word[26]}}, word[26:0]}) : int'({{5{word[58]}}, word[58:32]});
+          difference = value - free_held[2 * t + n];
+          if (difference < 0)
+            difference = -difference;
+          if (difference > most[2 * t + n])
+            most[2 * t + n] = difference;
+          if (k == 31)
+            free_held[2 * t + n] = value;
+        end
+      end
+    exceeded = 0;
+    for (int p = 0; p < loop_ports; p++) begin
+      unconv_change[p] = 27'(most[p]);
+      exceeded[p] = unconv_change[p] > unconv_threshold[p];
+    end
+    if (header[31:0] != 32'(window) || header[47:32] != 16'd1 || header[63:50] != 0)
+      fail($sformatf("header %h of window %0d, expected one iteration", header, window));
+    if (header[48] != (exceeded != 0))
+      fail($sformatf("header of window %0d has bit 48 %0b, the ports that exceeded are %h",
+                     window, header[48], exceeded));
+    note($sformatf("window %0d: ports %h exceeded their thresholds", window, exceeded));
+    return exceeded;
+  endfunction
+
+  task automatic expect_unconverged(input logic [23:0] value, input string what);
+    expect_value(ADDR_UNCONVERGED, 32'hFFFF_FFFF, {8'h0, value}, {"UNCONVERGED ", what});
+  endtask
+
+  task automatic expect_not_converged_flag(input bit value, input string what);
+    expect_value(ADDR_FLAGS, 32'h2, {30'h0, value, 1'b0}, {"FLAGS ", what});
+  endtask
+
+  task automatic stop_waiting_engine();
+    apb_write(ADDR_CTRL, 32'h2);
+    wait_stopped(20000.0);
+  endtask
+
+  // Exact bits of single-iteration windows, a converged window, accumulation
+  // over windows and runs, and the write-one-to-clear rule
+  task automatic test_unconverged();
+    logic [26:0] values [PORTS];
+    logic [63:0] first_pass [$];
+    logic [23:0] first;
+    logic [23:0] second;
+    logic [23:0] total;
+    logic [23:0] bit_one;
+    logic [23:0] chosen;
+    logic [23:0] exceeded;
+    pclk_period = pclk_config_period;
+    begin_test(40.0e3);
+    unconverged_setup(2 + PORT_CODE_BITS);
+
+    // Thresholds at the top of the range converge at once
+    note("window 0 with every threshold at the top of the range");
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = CHANGE_MAX;
+    unconverged_configure(1, values, 1);
+    src_allow = WINDOW_WORDS;
+    start_engine();
+    wait_free_words(RESULT_WORDS, 20000.0);
+    if (free_window_exceeded(0) != 0)
+      fail("window 0 exceeded thresholds at the top of the range");
+    expect_unconverged(24'h0, "after a converged window");
+    expect_not_converged_flag(0, "after a converged window");
+    stop_waiting_engine();
+    first_pass = free_words;
+    if (unconv_change[0] == 0 || unconv_change[1] == 0)
+      fail("ports 0 and 1 do not move in window 0 of the short case");
+
+    // Rerun window 0 with each chosen port one below its change and the others at it
+    reset_between_cases();
+    free_words.delete();
+    free_header_edge.delete();
+    rewrite_start_words();
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = (PORTS_FIRST[p] && unconv_change[p] != 0) ? unconv_change[p] - 27'd1 : unconv_change[p];
+    note("window 0 again, LIMIT 0, thresholds one below the changes of the chosen ports");
+    unconverged_configure(0, values, 1);
+    src_allow = WINDOW_WORDS;
+    start_engine();
+    wait_free_words(RESULT_WORDS, 20000.0);
+    first = free_window_exceeded(0);
+    for (int i = 1; i < loop_words; i++)
+      if (free_words[i] !== first_pass[i])
+        fail($sformatf("result word %0d of window 0 differs between the two runs", i));
+    if (first != PORTS_FIRST)
+      fail($sformatf("ports %h exceeded, expected the chosen %h", first, PORTS_FIRST));
+    expect_unconverged(first, "after window 0 committed at its limit");
+    expect_not_converged_flag(1, "after window 0 committed at its limit");
+    stop_waiting_engine();
+    expect_unconverged(first, "after a stop");
+
+    // Another set of ports in the next run adds to the first
+    note("window 1 with other ports chosen, LIMIT 1");
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = port_threshold(PORTS_SECOND, p);
+    unconverged_configure(1, values, 0);
+    src_allow = 2 * WINDOW_WORDS;
+    start_engine();
+    wait_free_words(2 * RESULT_WORDS, 20000.0);
+    second = free_window_exceeded(1);
+    if (second == 0)
+      fail("no chosen port exceeded in window 1");
+    total = first | second;
+    expect_unconverged(total, "after windows 0 and 1");
+
+    // Write one to clear while running
+    note("writes to UNCONVERGED while the engine runs");
+    apb_write(ADDR_UNCONVERGED, 32'h0);
+    expect_unconverged(total, "after a write of 0");
+    apb_write(ADDR_UNCONVERGED, 32'hFF00_0000);
+    expect_unconverged(total, "after a write to bits 31:24");
+    bit_one = total & ~(total - 24'h1);
+    apb_write(ADDR_UNCONVERGED, {8'h0, bit_one});
+    total = total & ~bit_one;
+    expect_unconverged(total, "after clearing its lowest bit");
+    expect_not_converged_flag(1, "after a write to UNCONVERGED");
+    apb_write(ADDR_FLAGS, 32'h2);
+    expect_not_converged_flag(0, "after its clear");
+    expect_unconverged(total, "after a write to FLAGS");
+    apb_write(ADDR_UNCONVERGED, {8'h0, ~(first & total)});
+    total = total & first;
+    expect_unconverged(total, "after clearing the bits outside the first set");
+
+    // A stop and a start leave the bits
+    stop_waiting_engine();
+    start_engine();
+    clk_wait(40);
+    expect_unconverged(total, "after a start");
+    stop_waiting_engine();
+    apb_write(ADDR_UNCONVERGED, 32'hFFFF_FFFF);
+    expect_unconverged(24'h0, "after a write of all ones");
+
+    // Every port set alone by some window and left clear by another
+    for (int k = 0; k < loop_code_bits; k++) begin
+      chosen = port_code(k);
+      note($sformatf("window %0d with the ports whose number plus one has bit %0d set", 2 + k, k));
+      for (int p = 0; p < loop_ports; p++)
+        values[p] = port_threshold(chosen, p);
+      unconverged_configure(1, values, 0);
+      src_allow = (3 + k) * WINDOW_WORDS;
+      start_engine();
+      wait_free_words((3 + k) * RESULT_WORDS, 20000.0);
+      exceeded = free_window_exceeded(2 + k);
+      if (exceeded != chosen)
+        fail($sformatf("ports %h exceeded in window %0d, expected the chosen %h", exceeded, 2 + k, chosen));
+      expect_unconverged(chosen, $sformatf("after window %0d", 2 + k));
+      stop_waiting_engine();
+      apb_write(ADDR_UNCONVERGED, {8'h0, chosen});
+      expect_unconverged(24'h0, $sformatf("after clearing the bits of window %0d", 2 + k));
+    end
+  endtask
+
+  // At the fast pclk an access is carried out a fixed number of clk cycles
+  // after it is driven, so its distance in clk cycles from drive to the
+  // header of its window tells in which cycle around the commit it acted.
+  // Trains of reads in the first two windows of the run give a rough bracket.
+  // From the third window on, each window takes one access, placed by the
+  // spacing of the last two headers at a distance chosen from the results so
+  // far, and only these placed accesses are judged by their distance. The
+  // first window after a start offers its header at least one cycle later
+  // than the others, so the trains set no exact bound.
+  localparam int SWEEP_WINDOWS = 24;
+  localparam int FAR          = 1 << 30;
+
+  typedef enum int {PROBE_TRAIN, PROBE_READ, PROBE_READ_FLAGS, PROBE_WRITE, PROBE_WRITE_FLAGS} probe_t;
+
+  int          probe_window [$];
+  probe_t      probe_kind [$];
+  longint      probe_drive [$];
+  logic [31:0] probe_data [$];
+  int          commit_distance;
+
+  task automatic wait_free_header(input int window, input real limit_ns);
+    realtime deadline;
+    deadline = $realtime + limit_ns;
+    while (free_header_edge.size() <= window) begin
+      @(posedge clk);
+      if ($realtime > deadline)
+        fail($sformatf("no header of window %0d within %0.0f ns", window, limit_ns));
+    end
+  endtask
+
+  function automatic int probe_distance(input int i);
+    return int'(free_header_edge[probe_window[i]] - probe_drive[i]);
+  endfunction
+
+  // Whether a placed access of this kind acted this many cycles after the commit cycle
+  function automatic bit sweep_reached(input probe_t kind, input int cycle);
+    for (int i = 0; i < probe_window.size(); i++)
+      if (probe_kind[i] == kind && commit_distance - probe_distance(i) == cycle)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic string probe_text(input probe_t kind);
+    case (kind)
+      PROBE_READ_FLAGS:  return "FLAGS read";
+      PROBE_WRITE:       return "UNCONVERGED write of ones";
+      PROBE_WRITE_FLAGS: return "FLAGS write of bit 1";
+      default:           return "UNCONVERGED read";
+    endcase
+  endfunction
+
+  function automatic string cycle_text(input int cycle);
+    case (cycle)
+      -1: return "one cycle before the commit cycle";
+      0:  return "in the commit cycle";
+      1:  return "one cycle after the commit cycle";
+      default: return $sformatf("%0d cycles after the commit cycle", cycle);
+    endcase
+  endfunction
+
+  task automatic sweep_access(input int window, input probe_t kind);
+    logic [31:0] data;
+    case (kind)
+      PROBE_TRAIN, PROBE_READ: apb_read(ADDR_UNCONVERGED, data);
+      PROBE_READ_FLAGS: apb_read(ADDR_FLAGS, data);
+      PROBE_WRITE: begin
+        data = 32'hFFFF_FFFF;
+        apb_write(ADDR_UNCONVERGED, data);
+      end
+      default: begin
+        data = 32'h2;
+        apb_write(ADDR_FLAGS, data);
+      end
+    endcase
+    probe_window.push_back(window);
+    probe_kind.push_back(kind);
+    probe_drive.push_back(apb_drive_clk);
+    probe_data.push_back(data);
+  endtask
+
+  task automatic test_unconverged_clear();
+    logic [26:0] values [PORTS];
+    logic [31:0] data;
+    logic [23:0] first;
+    logic [23:0] exceeded;
+    logic [23:0] expected;
+    logic [23:0] held [SWEEP_WINDOWS + 1];
+    logic [23:0] seen [SWEEP_WINDOWS + 1];
+    bit          flagged [SWEEP_WINDOWS + 1];
+    bit          flag_expected;
+    bit          changed;
+    probe_t      kind;
+    int          target;
+    int          distance;
+    int          cycle;
+    int          rough_low;
+    int          rough_high;
+    int          changed_max;
+    int          unchanged_min;
+    int          low;
+    int          high;
+    int          last;
+    bit          done;
+    longint      predicted;
+    pclk_period = PCLK_SLOW_NS;
+    begin_test(60.0e3);
+    unconverged_setup(SWEEP_WINDOWS + 2);
+    probe_window.delete();
+    probe_kind.delete();
+    probe_drive.delete();
+    probe_data.delete();
+    commit_distance = -1;
+
+    // Ports outside the sweep's set, for the writes to clear
+    note("window 0 sets ports outside the sweep's set");
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = port_threshold(PORTS_FIRST, p);
+    unconverged_configure(1, values, 1);
+    src_allow = WINDOW_WORDS;
+    start_engine();
+    wait_free_words(RESULT_WORDS, 20000.0);
+    first = free_window_exceeded(0);
+    if (first != PORTS_FIRST)
+      fail($sformatf("ports %h exceeded in window 0, expected the chosen %h", first, PORTS_FIRST));
+    stop_waiting_engine();
+    expect_unconverged(first, "before the sweep");
+
+    // Back-to-back windows that all set the sweep's ports
+    note("back-to-back windows with the sweep's ports chosen, accesses placed around each commit");
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = port_threshold(PORTS_SWEEP, p);
+    unconverged_configure(1, values, 0);
+    pclk_period = PCLK_FAST_NS;
+    src_allow = source_words.size();
+    start_engine();
+    held[1] = first;
+    rough_low = -FAR;
+    rough_high = FAR;
+    changed_max = -FAR;
+    unchanged_min = FAR;
+    last = 0;
+    done = 0;
+    for (int w = 1; w <= loop_windows; w++) begin
+
+      // Choose the access from what is still missing
+      kind = PROBE_TRAIN;
+      target = 0;
+      if (w >= 3 && commit_distance < 0) begin
+        kind = PROBE_READ;
+        low = changed_max > -FAR ? changed_max : rough_low;
+        high = unchanged_min < FAR ? unchanged_min : rough_high;
+        if (high <= low) begin
+          if (changed_max > -FAR)
+            high = changed_max + 1;
+          else
+            low = unchanged_min - 1;
+        end
+        if (high - low > 1)
+          target = (low + high) / 2;
+        else if (changed_max == -FAR)
+          target = low;
+        else
+          target = high;
+      end else if (w >= 3) begin
+        if (!sweep_reached(PROBE_READ_FLAGS, 0)) begin
+          kind = PROBE_READ_FLAGS;
+          target = commit_distance;
+        end else if (!sweep_reached(PROBE_READ_FLAGS, 1)) begin
+          kind = PROBE_READ_FLAGS;
+          target = commit_distance - 1;
+        end else if (!sweep_reached(PROBE_WRITE, 0)) begin
+          kind = PROBE_WRITE;
+          target = commit_distance;
+        end else if (!sweep_reached(PROBE_WRITE, -1)) begin
+          kind = PROBE_WRITE;
+          target = commit_distance + 1;
+        end else if (!sweep_reached(PROBE_WRITE, 1)) begin
+          kind = PROBE_WRITE;
+          target = commit_distance - 1;
+        end else if (!sweep_reached(PROBE_WRITE_FLAGS, 0)) begin
+          kind = PROBE_WRITE_FLAGS;
+          target = commit_distance;
+        end else
+          done = 1;
+      end
+      if (done)
+        break;
+
+      // Clear what the last commit set, keeping the ports outside the sweep's set
+      if (w >= 2) begin
+        apb_write(ADDR_FLAGS, 32'h3);
+        apb_write(ADDR_UNCONVERGED, {8'h0, PORTS_SWEEP});
+        held[w] = seen[w - 1] & ~PORTS_SWEEP;
+      end
+
+      // Trains of reads running on past the header, or one placed access
+      if (kind == PROBE_TRAIN) begin
+        while (free_header_edge.size() <= w)
+          sweep_access(w, kind);
+        sweep_access(w, kind);
+        sweep_access(w, kind);
+      end else begin
+        predicted = 2 * free_header_edge[w - 1] - free_header_edge[w - 2];
+        while (clk_edges < predicted - target - 1)
+          @(posedge clk);
+        sweep_access(w, kind);
+      end
+      wait_free_header(w, 20000.0);
+      last = w;
+      apb_read(ADDR_UNCONVERGED, data);
+      seen[w] = data[23:0];
+      apb_read(ADDR_FLAGS, data);
+      flagged[w] = data[1];
+      if (kind != PROBE_TRAIN)
+        note($sformatf("window %0d: %s driven %0d cycles before the header", w, probe_text(kind),
+                       probe_distance(probe_window.size() - 1)));
+
+      // Narrow the commit cycle down from the UNCONVERGED reads
+      for (int i = 0; i < probe_window.size(); i++) begin
+        if (probe_window[i] != w || !(probe_kind[i] inside {PROBE_TRAIN, PROBE_READ}))
+          continue;
+        distance = probe_distance(i);
+        changed = probe_data[i][23:0] != held[w];
+        if (probe_kind[i] == PROBE_TRAIN && changed && distance - 1 > rough_low)
+          rough_low = distance - 1;
+        if (probe_kind[i] == PROBE_TRAIN && !changed && distance + 1 < rough_high)
+          rough_high = distance + 1;
+        if (probe_kind[i] == PROBE_READ && changed && distance > changed_max)
+          changed_max = distance;
+        if (probe_kind[i] == PROBE_READ && !changed && distance < unchanged_min)
+          unchanged_min = distance;
+      end
+      if (kind == PROBE_TRAIN && (rough_low == -FAR || rough_high == FAR))
+        fail($sformatf("the reads of window %0d did not see UNCONVERGED change once", w));
+      if (changed_max >= unchanged_min)
+        fail($sformatf("UNCONVERGED read the commit's bits %0d cycles before the header but not %0d cycles before",
+                       changed_max, unchanged_min));
+      if (unchanged_min - changed_max == 1)
+        commit_distance = unchanged_min;
+    end
+
+    // Every distance must have been reached
+    if (!done) begin
+      if (commit_distance < 0)
+        fail($sformatf("the sweep did not find the commit cycle in %0d windows", SWEEP_WINDOWS));
+      for (int c = 0; c <= 1; c++)
+        if (!sweep_reached(PROBE_READ_FLAGS, c))
+          fail($sformatf("the sweep has no FLAGS read %s", cycle_text(c)));
+      for (int c = -1; c <= 1; c++)
+        if (!sweep_reached(PROBE_WRITE, c))
+          fail($sformatf("the sweep has no UNCONVERGED write %s", cycle_text(c)));
+      fail("the sweep has no FLAGS write in the commit cycle");
+    end
+    note($sformatf("accesses driven %0d cycles before the header act in the commit cycle, %0d windows",
+                   commit_distance, last));
+    pclk_period = PCLK_SLOW_NS;
+    stop_waiting_engine();
+
+    // Every commit of the run set the sweep's ports
+    apb_read(ADDR_WINDOWS, data);
+    wait_free_words(RESULT_WORDS * int'(data), 20000.0);
+    for (int w = 1; w <= last; w++) begin
+      exceeded = free_window_exceeded(w);
+      if (exceeded != PORTS_SWEEP)
+        fail($sformatf("ports %h exceeded in window %0d, expected the chosen %h", exceeded, w, PORTS_SWEEP));
+    end
+
+    // Reads in and after the commit cycle, FLAGS[1] with the same edge as UNCONVERGED
+    for (int i = 0; i < probe_window.size(); i++) begin
+      cycle = commit_distance - probe_distance(i);
+      expected = cycle >= 1 ? held[probe_window[i]] | PORTS_SWEEP : held[probe_window[i]];
+      case (probe_kind[i])
+        PROBE_TRAIN: begin
+          if (probe_data[i][23:0] != held[probe_window[i]] && probe_data[i][23:0] != (held[probe_window[i]] | PORTS_SWEEP))
+            fail($sformatf("UNCONVERGED read %h in window %0d, neither before nor after its commit",
+                           probe_data[i], probe_window[i]));
+        end
+        PROBE_READ: begin
+          if (probe_data[i][23:0] != expected)
+            fail($sformatf("UNCONVERGED read %s returned %h, expected %h",
+                           cycle_text(cycle), probe_data[i], expected));
+        end
+        PROBE_READ_FLAGS: begin
+          if (probe_data[i][1] != (cycle >= 1))
+            fail($sformatf("FLAGS[1] read %0b %s of UNCONVERGED, so the two are not set at the same clk edge",
+                           probe_data[i][1], cycle_text(cycle)));
+        end
+        default: ;
+      endcase
+    end
+
+    // What each window left, from the kind and cycle of its access
+    for (int w = 1; w <= last; w++) begin
+      expected = held[w] | PORTS_SWEEP;
+      flag_expected = 1;
+      for (int i = 0; i < probe_window.size(); i++) begin
+        if (probe_window[i] != w)
+          continue;
+        cycle = commit_distance - probe_distance(i);
+        if (probe_kind[i] == PROBE_WRITE) begin
+          expected = cycle <= 0 ? PORTS_SWEEP : 24'h0;
+          if (cycle == 0 && (held[w] & ~PORTS_SWEEP) == 0)
+            fail("the write in the commit cycle found no bits to clear outside the commit's");
+        end
+        if (probe_kind[i] == PROBE_WRITE_FLAGS)
+          flag_expected = cycle <= 0;
+      end
+      if (seen[w] != expected)
+        fail($sformatf("UNCONVERGED read %h after window %0d, expected %h", seen[w], w, expected));
+      if (flagged[w] != flag_expected)
+        fail($sformatf("FLAGS[1] read %0b after window %0d, expected %0b", flagged[w], w, flag_expected));
+      for (int i = 0; i < probe_window.size(); i++)
+        if (probe_window[i] == w && probe_kind[i] inside {PROBE_WRITE, PROBE_WRITE_FLAGS})
+          note($sformatf("window %0d: %s %s left UNCONVERGED %h and FLAGS[1] %0b", w,
+                         probe_text(probe_kind[i]), cycle_text(commit_distance - probe_distance(i)),
+                         seen[w], flagged[w]));
+    end
+  endtask
+
+  // A compute reset clears UNCONVERGED and refuses an access in the first
+  // pclk cycle after it, an APB reset leaves the bits and serves that access
+  task automatic test_unconverged_reset();
+    logic [26:0] values [PORTS];
+    logic [31:0] data;
+    logic [23:0] first;
+    pclk_period = PCLK_SLOW_NS;
+    begin_test(30.0e3);
+    unconverged_setup(1);
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = port_threshold(PORTS_FIRST, p);
+    unconverged_configure(1, values, 1);
+    src_allow = WINDOW_WORDS;
+    start_engine();
+    wait_free_words(RESULT_WORDS, 20000.0);
+    first = free_window_exceeded(0);
+    if (first == 0)
+      fail("no chosen port exceeded in window 0");
+    expect_unconverged(first, "after window 0");
+
+    // presetn alone while the engine runs, then a read in the first pclk cycle
+    note("presetn alone with UNCONVERGED set, then a read in the first pclk cycle");
+    wait (!apb_busy);
+    @(posedge pclk);
+    #(0.5);
+    presetn = 1'b0;
+    note_apb_reset();
+    #(RESET_LOW_NS);
+    presetn = 1'b1;
+    apb_read(ADDR_UNCONVERGED, data);
+    if (apb_drive_edge - prst_rise_edge > 1)
+      fail("the read after presetn did not start in its first pclk cycle");
+    if (data[23:0] != first)
+      fail($sformatf("UNCONVERGED reads %h just after presetn, expected %h", data, first));
+    expect_unconverged(first, "some cycles after presetn");
+
+    // rst_n alone, then a write of ones in the first pclk cycle
+    note("rst_n alone with UNCONVERGED set, then a write in the first pclk cycle");
+    @(posedge clk);
+    #(0.3 * clk_period);
+    compute_reset_at(RESET_LOW_NS);
+    apb_request(1'b1, 1'b0, ADDR_UNCONVERGED, 32'hFFFF_FFFF);
+    if (!reply_completed || !reply_in_reset || !reply_err)
+      fail("write of UNCONVERGED in the first pclk cycle after rst_n was not refused");
+    sink_restart(0);
+    source_restart(0);
+    wait_apb_clear_of_reset();
+    expect_unconverged(24'h0, "after rst_n");
+
+    // A read in the first pclk cycle after a second pulse
+    @(posedge clk);
+    #(0.6 * clk_period);
+    compute_reset_at(RESET_LOW_NS);
+    apb_request(1'b0, 1'b0, ADDR_UNCONVERGED, 0);
+    if (!reply_completed || !reply_in_reset || !reply_err)
+      fail("read of UNCONVERGED in the first pclk cycle after rst_n was not refused");
+    wait_apb_clear_of_reset();
+    check_reset_values();
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin : main
@@ -2266,6 +2985,7 @@
     src_last_edge = 0;
     res_taken_total = 0;
     res_prev_valid = 0;
+    sink_free = 0;
     src_next = 0;
     src_allow = 0;
     res_next = 0;
@@ -2305,6 +3025,13 @@
     operations_posted = 0;
     operations_done = 0;
     run_first_segment = 0;
+    loop_ports = PORTS;
+    loop_tiles = TILES;
+    loop_steps = 32;
+    loop_pair = 2;
+    loop_words = RESULT_WORDS;
+    loop_code_bits = PORT_CODE_BITS;
+    loop_windows = SWEEP_WINDOWS;
     fork
       run_clk();
       run_pclk();
@@ -2339,6 +3066,9 @@
         "margins":       test_margins();
         "stop":          test_stop();
         "coef_keep":     test_coef_keep();
+        "unconverged":       test_unconverged();
+        "unconverged_clear": test_unconverged_clear();
+        "unconverged_reset": test_unconverged_reset();
         default:         fail($sformatf("unknown test %s", name));
       endcase
     end
