--- a/rtl/wre_window_seq.sv
+++ b/rtl/wre_window_seq.sv
@@ -204,6 +204,8 @@
   logic [15:0] iter_longest;
   logic [15:0] step_longest;
   logic iter_timed;
+  logic commit_end;
+  logic [15:0] commit_count;
 
   // Decisions of this cycle
   logic last_step;
@@ -682,6 +684,13 @@
     end
   end
 
+  // A commit is counted up to the next window's step 0, which starts 11
+  // cycles after the run ends unless the engine waits. Take that figure at
+  // the commit's end as well, because a stop or a wait for source words can
+  // keep any later iteration from starting.
+  assign commit_end = committing && (timer == TIMER_BITS'(T_READY));
+  assign commit_count = iter_count + 16'(LAUNCH_STEP + 1);
+
   // Measure iteration and step lengths
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -704,6 +713,9 @@
       end else if (!wait_cycle && iter_count != 16'hFFFF) begin
         iter_count <= iter_count + 16'd1;
       end
+      if (commit_end && commit_count > iter_longest) begin
+        iter_longest <= commit_count;
+      end
       if (step_go) begin
         step_count <= 16'd1;
         if (next_step_index != 5'd0 && step_count > step_longest) begin
