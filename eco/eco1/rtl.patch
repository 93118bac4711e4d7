--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -311,7 +311,8 @@
     case (read_word)
       12'h000: read_value[5:0] = channel_enable;
       12'h004: read_value = '0;
-      12'h008: read_value[2:0] = {idle, output_empty, queue_empty};
+      // The output count never exceeds 512, so its bit 9 alone marks the output path full.
+      12'h008: read_value[4:0] = {output_count[9], output_count >= 10'd384, idle, output_empty, queue_empty};
       12'h010: read_value[7:0] = retire_age;
       12'h014: read_value[14:0] = angle_window;
       12'h018: read_value[16:0] = radius_window;
