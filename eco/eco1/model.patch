--- a/model/scatter_fusion_model.sv
+++ b/model/scatter_fusion_model.sv
@@ -625,7 +625,7 @@
       case (a)
         12'h000: return 32'(control);
         12'h004: return 0;
-        12'h008: return {29'b0, idle(), output_count == 0, open_entries() == 0};
+        12'h008: return {27'b0, output_count == OUTPUT_ROOM, output_count >= 384, idle(), output_count == 0, open_entries() == 0};
         12'h010: return 32'(retire_age);
         12'h014: return 32'(angle_window);
         12'h018: return 32'(radius_window);
