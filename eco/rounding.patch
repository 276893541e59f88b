--- a/rtl/lut_builder.sv
+++ b/rtl/lut_builder.sv
@@ -370,8 +370,15 @@
         total          <= total_next;
     end
 
-    // Shift and saturation
+    // Shift and saturation, rounded half to even. The half added with the
+    // bias rounds a tie up; a tie leaves the low shift bits of the total zero,
+    // and its quotient rounded up is then odd exactly when the quotient below
+    // it is even, so clearing bit 0 gives the even one. Saturation reads the
+    // quotient before that clear, which cannot cross 0 or 255.
+    logic tie;
+
     assign shifted = total >>> shift;
+    assign tie     = (shift != '0) && ((total & ((21'sd1 <<< shift) - 21'sd1)) == '0);
 
     always_ff @(posedge clock) begin
         if (reset) begin
@@ -388,7 +395,7 @@
         end else if (shifted > 21'sd255) begin
             table_write_data <= 8'd255;
         end else begin
-            table_write_data <= shifted[7:0];
+            table_write_data <= {shifted[7:1], shifted[0] && !tie};
         end
     end
 
