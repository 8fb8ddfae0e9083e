--- a/model/pdv_model_pkg.sv
+++ b/model/pdv_model_pkg.sv
@@ -344,6 +344,7 @@
       case (mode[flow][1:0])
         2'd1:    return effective_length(flow);
         2'd2:    return 32'd1 << table_bits(flow);
+        2'd3:    return effective_length(flow);
         default: return 0;
       endcase
     endfunction
@@ -378,7 +379,11 @@
       case (mode[flow][1:0])
         2'd1: begin
           entry          = (base[flow][8:0] + position[flow]) % PROFILE_ENTRIES;
-          position[flow] = (position[flow] + 1) % effective_length(flow);
+          position[flow] = (position[flow] + 1 < effective_length(flow)) ? position[flow] + 1 : 0;
+        end
+        2'd3: begin
+          entry          = (base[flow][8:0] + position[flow]) % PROFILE_ENTRIES;
+          position[flow] = (position[flow] + 1 < effective_length(flow)) ? position[flow] + 1 : position[flow];
         end
         2'd2: begin
           state[flow] = prng_step(state[flow]);
