diff -ruN a/model/pdv_model_pkg.sv b/model/pdv_model_pkg.sv
--- a/model/pdv_model_pkg.sv
+++ b/model/pdv_model_pkg.sv
@@ -415,4 +415,21 @@
     latest   = (last  < COMMIT_CYCLES) ? COMMIT_CYCLES : int'(last);
   endfunction
 
+  // ==========================================================================
+  // Release compare
+  // ==========================================================================
+
+  // release target of a committed frame, modulo 2^64
+  function automatic longint unsigned release_target(longint unsigned last_stamp, int unsigned delay_ns);
+    return last_stamp + (longint'(delay_ns) << 16) + RELEASE_OFFSET;
+  endfunction
+
+  // The head frame of a flow is eligible once now - T, taken modulo 2^64 as
+  // a signed value, is not negative. Release 1.0 compared now >= T unsigned,
+  // which fails across the wrap of now.
+  function automatic bit target_reached(longint unsigned now, longint unsigned target);
+    longint signed since = longint'(now - target);
+    return since >= 0;
+  endfunction
+
 endpackage
