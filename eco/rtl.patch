--- a/rtl/lane/ewu_fp_minmax_select.sv
+++ b/rtl/lane/ewu_fp_minmax_select.sv
@@ -14,6 +14,18 @@
   logic take_a;
 
   assign take_a = take_max ? !a_less : a_less;
-  assign result = (a_is_nan || b_is_nan) ? FP_CANONICAL_NAN : (take_a ? a_value : b_value);
+
+  // A NaN operand, quiet or signalling, gives way to a numeric one.
+  always_comb begin
+    if (a_is_nan && b_is_nan) begin
+      result = FP_CANONICAL_NAN;
+    end else if (a_is_nan) begin
+      result = b_value;
+    end else if (b_is_nan) begin
+      result = a_value;
+    end else begin
+      result = take_a ? a_value : b_value;
+    end
+  end
 
 endmodule
