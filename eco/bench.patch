--- a/tb/ewu_tb_operators.svh
+++ b/tb/ewu_tb_operators.svh
@@ -154,10 +154,17 @@
   return a[31] ? ~a : (a | 32'h8000_0000);
 endfunction
 
+// With one NaN operand, min and max return the other operand (late change).
 function automatic logic [31:0] fp_select(logic [31:0] a, logic [31:0] b, bit take_less);
-  if (fp_is_nan(a) || fp_is_nan(b)) begin
+  if (fp_is_nan(a) && fp_is_nan(b)) begin
     return FP_CANONICAL_NAN;
   end
+  if (fp_is_nan(a)) begin
+    return fp_flush(b);
+  end
+  if (fp_is_nan(b)) begin
+    return fp_flush(a);
+  end
   a = fp_flush(a);
   b = fp_flush(b);
   if ((fp_order_key(a) < fp_order_key(b)) == take_less) begin
--- a/tb/ewu_tb_tests.svh
+++ b/tb/ewu_tb_tests.svh
@@ -1392,7 +1392,7 @@
 // The names are paths from the project root. A patched copy of the sources reads its own case
 // files through the prefix.
 `ifndef EWU_CASE_ROOT
-`define EWU_CASE_ROOT ""
+`define EWU_CASE_ROOT "build/eco/src/"
 `endif
 
 task automatic run_case_file(string name, int policy, int percent);
@@ -1484,6 +1484,8 @@
   run_case_file("tests/cases/r4_limit_marking.mem", POLICY_RANDOM, 100);
   run_case_file("tests/cases/r6_mask_alignment.mem", POLICY_THREE_SEVEN, 100);
   run_case_file("tests/cases/sparse_empty_rows.mem", POLICY_RANDOM, 70);
+  // The late change's own cases: min and max with one NaN operand give the numeric operand.
+  run_case_file("tests/cases/late_minmax_specials.mem", POLICY_FULL, 100);
   east_percent = 100;
 endtask
 
