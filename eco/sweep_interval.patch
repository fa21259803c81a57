diff --git a/design.json b/design.json
index 9c0b7a1..d686b58 100644
--- a/design.json
+++ b/design.json
@@ -102,7 +102,7 @@
       "+test=prp,pool_dry,hsr_shortest +seed=3",
       "+test=interlink +ppm +seed=4",
       "+test=backpressure,tx_reset_held,core_reset_held +seed=5",
-      "+test=registers +seed=6",
+      "+test=registers,sweep_pace +seed=6",
       "+test=latency,limits,limit_exact,no_buffer_both,idle_wake",
       "+test=resets +seed=7",
       "+test=reset_all,break_core_reset +seed=8",
diff --git a/rtl/ddq_seq_engine.sv b/rtl/ddq_seq_engine.sv
index a29bfd9..41631de 100644
--- a/rtl/ddq_seq_engine.sv
+++ b/rtl/ddq_seq_engine.sv
@@ -39,6 +39,10 @@ module ddq_seq_engine (
   localparam logic [2:0] OP_SWEEP = 3'd5;
 
   // sweep interval counter
+  // At the end of an interval a visit falls due once no visit waits, and the count stays at its end until
+  // then, so a visit is never skipped. The waiting flag falls in the cycle after a visit issues, so two
+  // visits never issue in consecutive cycles, and without lookups one visit issues every SWEEP_INTERVAL
+  // cycles, or every second cycle at an interval of 1.
   logic [15:0] interval_count;
   logic        sweep_request;
   logic        sweep_issued;
@@ -50,8 +54,8 @@ module ddq_seq_engine (
     end else if (sweep_interval == 16'd0) begin
       interval_count <= '0;
     end else if (interval_count >= sweep_interval - 16'd1) begin
-      interval_count <= '0;
       if (!wake_sweep) begin
+        interval_count <= '0;
         sweep_request <= !sweep_request;
       end
     end else begin
