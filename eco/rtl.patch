--- a/rtl/wre_conv_check.sv
+++ b/rtl/wre_conv_check.sv
@@ -10,7 +10,8 @@
   input  logic        iteration_start,
   input  logic        change_valid,
   input  logic [11:0][63:0] change_word,
-  output logic        exceeded
+  output logic        exceeded,
+  output logic [23:0] exceeded_ports
 );
 
   import wre_pkg::TILES;
@@ -90,6 +91,9 @@
       flags <= flags | over;
   end
 
+  // The ports that exceeded their thresholds in this iteration
+  assign exceeded_ports = flags;
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       exceeded <= 1'b0;
--- a/rtl/wre_csr.sv
+++ b/rtl/wre_csr.sv
@@ -26,6 +26,7 @@
   input  logic [15:0] step_cycles,
   input  logic        event_saturated,
   input  logic        event_unconverged,
+  input  logic [23:0] unconverged_ports,
   output logic        coef_valid,
   output logic [3:0]  coef_tile,
   output logic [6:0]  coef_index,
@@ -66,7 +67,8 @@
     TARGET_COUPLING,
     TARGET_THRESHOLD,
     TARGET_START,
-    TARGET_COEF
+    TARGET_COEF,
+    TARGET_UNCONVERGED
   } target_t;
 
   state_t      state;
@@ -89,6 +91,8 @@
   logic [31:0] start_low;
   logic [1:0]  flags;
   logic [1:0]  flags_clear;
+  logic [23:0] unconverged;
+  logic [23:0] unconverged_clear;
 
   // Synchronise the request
   wre_sync2 u_req_sync (
@@ -158,6 +162,8 @@
         target = TARGET_ITER_CYCLES;
       end else if (address == wre_pkg::ADDR_STEP_CYCLES) begin
         target = TARGET_STEP_CYCLES;
+      end else if (address == wre_pkg::ADDR_UNCONVERGED) begin
+        target = TARGET_UNCONVERGED;
       end else if (address[13:7] == wre_pkg::ADDR_COUPLING[13:7] && 32'(address[6:2]) < wre_pkg::PORTS) begin
         target = TARGET_COUPLING;
       end else if (address[13:7] == wre_pkg::ADDR_THRESHOLD[13:7] && 32'(address[6:2]) < wre_pkg::PORTS) begin
@@ -219,6 +225,18 @@
     end
   end
 
+  // Name the ports behind a commit that was not converged, a set winning
+  // over a clear in the same cycle as in the flags
+  assign unconverged_clear = (execute_write && target_q == TARGET_UNCONVERGED) ? write_data[23:0] : 24'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      unconverged <= 24'b0;
+    end else begin
+      unconverged <= (unconverged & ~unconverged_clear) | (event_unconverged ? unconverged_ports : 24'b0);
+    end
+  end
+
   // Forward a coefficient
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -284,6 +302,7 @@
         TARGET_WINDOWS: register_data = windows;
         TARGET_ITER_CYCLES: register_data = iter_cycles;
         TARGET_STEP_CYCLES: register_data = {16'b0, step_cycles};
+        TARGET_UNCONVERGED: register_data = {8'b0, unconverged};
         default: register_data = '0;
       endcase
     end
--- a/rtl/wre_engine.sv
+++ b/rtl/wre_engine.sv
@@ -84,6 +84,7 @@
   logic [15:0] step_cycles;
   logic        event_saturated;
   logic        event_unconverged;
+  logic [23:0] unconverged_ports;
   logic        coef_valid;
   logic [3:0]  coef_tile;
   logic [6:0]  coef_index;
@@ -160,6 +161,7 @@
     .step_cycles       (step_cycles),
     .event_saturated   (event_saturated),
     .event_unconverged (event_unconverged),
+    .unconverged_ports (unconverged_ports),
     .coef_valid        (coef_valid),
     .coef_tile         (coef_tile),
     .coef_index        (coef_index),
@@ -280,6 +282,7 @@
   logic                 change_valid;
   logic                 iteration_start;
   logic                 exceeded;
+  logic [23:0]          exceeded_ports;
   logic                 iface_valid;
   logic [TILES-1:0][63:0] iface_word;
   logic [TILES-1:0][63:0] ex_word;
@@ -307,7 +310,8 @@
     .iteration_start (iteration_start),
     .change_valid    (change_valid),
     .change_word     (ex_word),
-    .exceeded        (exceeded)
+    .exceeded        (exceeded),
+    .exceeded_ports  (exceeded_ports)
   );
 
   // Sequence windows and iterations
@@ -367,6 +371,8 @@
     .change_valid      (change_valid),
     .iteration_start   (iteration_start),
     .exceeded          (exceeded),
+    .exceeded_ports    (exceeded_ports),
+    .unconverged_ports (unconverged_ports),
     .sat_any           (sat_any),
     .save_answer_valid (save_answer_valid),
     .answer_data       (answer_data),
--- a/rtl/wre_pkg.sv
+++ b/rtl/wre_pkg.sv
@@ -83,6 +83,7 @@
   localparam logic [13:0] ADDR_WINDOWS = 14'h0010;
   localparam logic [13:0] ADDR_ITER_CYCLES = 14'h0014;
   localparam logic [13:0] ADDR_STEP_CYCLES = 14'h0018;
+  localparam logic [13:0] ADDR_UNCONVERGED = 14'h001C;
   localparam logic [13:0] ADDR_COUPLING = 14'h0400;
   localparam logic [13:0] ADDR_THRESHOLD = 14'h0500;
   localparam logic [13:0] ADDR_START = 14'h0800;
--- a/rtl/wre_window_seq.sv
+++ b/rtl/wre_window_seq.sv
@@ -49,6 +49,8 @@
   output logic            change_valid,
   output logic            iteration_start,
   input  logic            exceeded,
+  input  logic [23:0]     exceeded_ports,
+  output logic [23:0]     unconverged_ports,
 
   // Tile answers
   input  logic            sat_any,
@@ -388,6 +390,16 @@
     end
   end
 
+  // Keep the ports that exceeded their thresholds in the decided iteration.
+  // The flags have been stable since the cycle before the decision, when
+  // exceeded was taken from them, and an iteration start of the next window
+  // may clear them before the commit is reported.
+  always_ff @(posedge clk) begin
+    if (decide_go) begin
+      unconverged_ports <= exceeded_ports;
+    end
+  end
+
   // Register the tile commands
   always_ff @(posedge clk) begin
     if (!rst_n) begin
