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
@@ -2224,6 +2296,412 @@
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
+  int          loop_span;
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
+    pclk_period = pclk_config_period;
+    begin_test(40.0e3);
+    unconverged_setup(2);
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
+  endtask
+
+  // A write that clears other bits, swept across the commit cycle at the fast
+  // pclk, must keep every bit the commit sets. A train of reads in window 0
+  // finds how far before the header a write acts in the commit cycle, and the
+  // sweep must cover that span.
+  localparam int SWEEP_WINDOWS = 9;
+  localparam int SWEEP_SPAN    = 2048;
+
+  task automatic test_unconverged_clear();
+    logic [26:0] values [PORTS];
+    logic [31:0] data;
+    logic [31:0] flags;
+    logic [23:0] seen [SWEEP_WINDOWS + 1];
+    bit          flagged [SWEEP_WINDOWS + 1];
+    bit          covered [SWEEP_SPAN];
+    longint      starts [$];
+    longint      last_old;
+    longint      first_new;
+    longint      distance;
+    int          low;
+    int          high;
+    logic [23:0] exceeded;
+    pclk_period = PCLK_SLOW_NS;
+    begin_test(60.0e3);
+    unconverged_setup(SWEEP_WINDOWS + 1);
+    for (int p = 0; p < loop_ports; p++)
+      values[p] = port_threshold(PORTS_SWEEP, p);
+    unconverged_configure(1, values, 1);
+    for (int d = 0; d < loop_span; d++)
+      covered[d] = 0;
+    pclk_period = PCLK_FAST_NS;
+    src_allow = source_words.size();
+    start_engine();
+
+    // Reads through window 0 until its header
+    last_old = -1;
+    first_new = -1;
+    while (free_header_edge.size() < 1) begin
+      apb_read(ADDR_UNCONVERGED, data);
+      if (data == 0)
+        last_old = apb_drive_clk;
+      else if (first_new < 0)
+        first_new = apb_drive_clk;
+    end
+    if (last_old < 0 || first_new < 0 || first_new < last_old)
+      fail("the reads of window 0 did not see UNCONVERGED change once");
+    low = int'(free_header_edge[0] - first_new);
+    high = int'(free_header_edge[0] - last_old);
+    note($sformatf("a write acts in the commit cycle when it starts %0d to %0d cycles before the header",
+                   low + 1, high));
+    apb_read(ADDR_UNCONVERGED, data);
+    seen[0] = data[23:0];
+    apb_read(ADDR_FLAGS, flags);
+    flagged[0] = flags[1];
+
+    // One window per phase of the write train. Windows run back to back, so the
+    // last header spacing gives the next header, and a train of writes without
+    // gaps starts 48 to 59 cycles before it.
+    for (int w = 1; w <= loop_windows; w++) begin
+      apb_write(ADDR_FLAGS, 32'h3);
+      apb_write(ADDR_UNCONVERGED, 32'hFFFF_FFFF);
+      starts.delete();
+      if (w >= 2) begin
+        while (clk_edges < 2 * free_header_edge[w - 1] - free_header_edge[w - 2] - 48 - (w % 12)) begin
+          apb_write(ADDR_UNCONVERGED, {8'hFF, ~PORTS_SWEEP});
+          clk_wait(8);
+        end
+        while (clk_edges < 2 * free_header_edge[w - 1] - free_header_edge[w - 2] - 48 - (w % 12))
+          @(posedge clk);
+      end
+      while (free_header_edge.size() < w + 1) begin
+        apb_write(ADDR_UNCONVERGED, {8'hFF, ~PORTS_SWEEP});
+        starts.push_back(apb_drive_clk);
+        clk_wait(w / 12 + starts.size() % 2);
+      end
+      foreach (starts[i]) begin
+        distance = free_header_edge[w] - starts[i];
+        if (distance >= 0 && distance < SWEEP_SPAN)
+          covered[distance] = 1;
+      end
+      apb_read(ADDR_UNCONVERGED, data);
+      seen[w] = data[23:0];
+      apb_read(ADDR_FLAGS, flags);
+      flagged[w] = flags[1];
+    end
+    pclk_period = PCLK_SLOW_NS;
+    stop_waiting_engine();
+
+    // Every bit of every commit survived the writes
+    wait_free_words(RESULT_WORDS * (SWEEP_WINDOWS + 1), 20000.0);
+    for (int w = 0; w <= loop_windows; w++) begin
+      exceeded = free_window_exceeded(w);
+      if (exceeded == 0)
+        fail($sformatf("no chosen port exceeded in window %0d", w));
+      if (seen[w] != exceeded)
+        fail($sformatf("UNCONVERGED read %h after window %0d, whose commit set %h", seen[w], w, exceeded));
+      if (!flagged[w])
+        fail($sformatf("FLAGS bit 1 clear after window %0d committed not converged", w));
+    end
+
+    // Report the distances the sweep reached within the span that holds the commit cycle
+    distance = 0;
+    for (int d = low + 1; d <= high; d++)
+      if (d >= 0 && d < SWEEP_SPAN && covered[d])
+        distance++;
+    note($sformatf("writes started at %0d of the %0d distances from %0d to %0d cycles before a header",
+                   distance, high - low, low + 1, high));
+    if (distance == 0)
+      fail("no write of the sweep started where it could act in the commit cycle");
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
@@ -2266,6 +2744,7 @@
     src_last_edge = 0;
     res_taken_total = 0;
     res_prev_valid = 0;
+    sink_free = 0;
     src_next = 0;
     src_allow = 0;
     res_next = 0;
@@ -2305,6 +2784,13 @@
     operations_posted = 0;
     operations_done = 0;
     run_first_segment = 0;
+    loop_ports = PORTS;
+    loop_tiles = TILES;
+    loop_steps = 32;
+    loop_pair = 2;
+    loop_words = RESULT_WORDS;
+    loop_span = SWEEP_SPAN;
+    loop_windows = SWEEP_WINDOWS;
     fork
       run_clk();
       run_pclk();
@@ -2339,6 +2825,9 @@
         "margins":       test_margins();
         "stop":          test_stop();
         "coef_keep":     test_coef_keep();
+        "unconverged":       test_unconverged();
+        "unconverged_clear": test_unconverged_clear();
+        "unconverged_reset": test_unconverged_reset();
         default:         fail($sformatf("unknown test %s", name));
       endcase
     end
