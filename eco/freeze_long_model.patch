--- a/model/nlpt_model.sv
+++ b/model/nlpt_model.sv
@@ -66,6 +66,7 @@
   int     chain [LANES][TAPS];
   int     chain_end [TAPS];
   bit     freeze = 0;
+  bit     freeze_long = 0;
   int     step = 8;
   int     leak = 0;
   bit     req_meta = 0, req_sync = 0, req_seen = 0;
@@ -169,7 +170,7 @@
     for (int k = 0; k < TAPS; k++) begin
       leak_value = leak == 0 ? 0 : acc[k] >>> leak;
       if (compute_reset) acc_next[k] = 0;
-      else if (freeze) acc_next[k] = acc[k];
+      else if (freeze || (freeze_long && k > N)) acc_next[k] = acc[k];
       else acc_next[k] = clamp(acc[k] + (chain_end[k] >>> step) - leak_value, 24);
     end
 
@@ -190,10 +191,12 @@
     if (copy && tap_write) acc_next[index] = tap_value;
     if (compute_reset) begin
       freeze = 0;
+      freeze_long = 0;
       step = 8;
       leak = 0;
     end else if (copy) begin
       freeze = control[0];
+      freeze_long = control[1];
       step = int'(control[7:4]);
       leak = int'(control[12:8]);
     end
@@ -333,7 +336,7 @@
             tap_write = 0;
           end else if (apb_psel && apb_penable) begin
             if (apb_pwrite && word == 0 && !compute_seen) begin
-              control = apb_pwdata & 32'h1ff1;
+              control = apb_pwdata & 32'h1ff3;
               req = !req;
               state = WAIT;
               in_refresh = 0;
