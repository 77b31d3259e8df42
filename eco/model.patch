--- a/model/ewu_model.py
+++ b/model/ewu_model.py
@@ -170,11 +170,11 @@
     return b
 
 
-def fp_min(a, b, numeric_on_one_nan=False):
+def fp_min(a, b, numeric_on_one_nan=True):
     return fp_select(a, b, True, numeric_on_one_nan)
 
 
-def fp_max(a, b, numeric_on_one_nan=False):
+def fp_max(a, b, numeric_on_one_nan=True):
     return fp_select(a, b, False, numeric_on_one_nan)
 
 
@@ -200,11 +200,12 @@
     return 1 if a != 0 and b != 0 else 0
 
 
-def apply_op(op, a, b, numeric_on_one_nan=False):
+def apply_op(op, a, b, numeric_on_one_nan=True):
     """Result of operator code op on u value a and v value b.
 
     numeric_on_one_nan selects the late change of FP32 min and max, which then
-    return the numeric operand when exactly one operand is a NaN.
+    return the numeric operand when exactly one operand is a NaN. The ECO build
+    has it, and False gives the frozen design's rule.
     """
     if op == OP_FP_MUL:
         return fp_mul(a, b)
@@ -244,7 +245,7 @@
     def config_word(self):
         return (self.mask_mode << 4) | self.op
 
-    def survivors(self, numeric_on_one_nan=False):
+    def survivors(self, numeric_on_one_nan=True):
         return row_survivors(self.u, self.v, self.m, self.op, self.mask_mode, numeric_on_one_nan)
 
 
@@ -258,7 +259,7 @@
     return True
 
 
-def row_survivors(u, v, m, op, mask_mode, numeric_on_one_nan=False):
+def row_survivors(u, v, m, op, mask_mode, numeric_on_one_nan=True):
     """Survivors [(index, value)] of one row, in increasing index order."""
     for fiber in (u, v):
         if not check_fiber([index for index, _ in fiber]):
@@ -550,7 +551,7 @@
 
 # CASE FILES
 
-def mem_words(rows, numeric_on_one_nan=False):
+def mem_words(rows, numeric_on_one_nan=True):
     """32-bit words of a case file for rows, expected survivors included."""
     words = [len(rows)]
     for row in rows:
@@ -568,7 +569,7 @@
     return words
 
 
-def write_mem(path, rows, comments, numeric_on_one_nan=False):
+def write_mem(path, rows, comments, numeric_on_one_nan=True):
     words = mem_words(rows, numeric_on_one_nan)
     with open(path, "w") as handle:
         for comment in comments:
@@ -613,7 +614,7 @@
     return result
 
 
-def check_mem(path, numeric_on_one_nan=False):
+def check_mem(path, numeric_on_one_nan=True):
     """Errors of a case file against the model (an empty list when it agrees)."""
     errors = []
     for number, (row, survivors) in enumerate(read_mem(path)):
@@ -638,7 +639,7 @@
     estimate.add_argument("--rows", type=int, default=200)
     estimate.add_argument("--window", type=int, default=WINDOW)
     check = commands.add_parser("check", help="check case files against the model")
-    check.add_argument("--late-change", action="store_true")
+    check.add_argument("--frozen", action="store_true", help="FP32 min and max of the frozen design")
     check.add_argument("files", nargs="+")
     options = parser.parse_args(arguments)
 
@@ -660,7 +661,7 @@
 
     failures = 0
     for path in options.files:
-        errors = check_mem(path, options.late_change)
+        errors = check_mem(path, not options.frozen)
         for error in errors:
             print(error)
         failures += len(errors)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -318,18 +318,18 @@
 
 
 CASES = [
-    ("r1_lone_survivor", lone_survivor, False),
-    ("r2_long_tail", long_tail_rows, False),
-    ("r3_short_rows_backpressure", backpressure_rows, False),
-    ("r4_limit_marking", limit_marking_rows, False),
-    ("r6_mask_alignment", mask_alignment_rows, False),
-    ("r14_reserved_codes", reserved_code_rows, False),
-    ("operator_specials", operator_special_rows, False),
-    ("fp_rounding", rounding_rows, False),
-    ("sparse_empty_rows", sparse_empty_rows, False),
-    ("long_tails", long_tail_buffer_rows, False),
-    ("c4_short_rows_words", short_rows_words, False),
-    ("c5_queued_packing", queued_packing_rows, False),
+    ("r1_lone_survivor", lone_survivor, True),
+    ("r2_long_tail", long_tail_rows, True),
+    ("r3_short_rows_backpressure", backpressure_rows, True),
+    ("r4_limit_marking", limit_marking_rows, True),
+    ("r6_mask_alignment", mask_alignment_rows, True),
+    ("r14_reserved_codes", reserved_code_rows, True),
+    ("operator_specials", operator_special_rows, True),
+    ("fp_rounding", rounding_rows, True),
+    ("sparse_empty_rows", sparse_empty_rows, True),
+    ("long_tails", long_tail_buffer_rows, True),
+    ("c4_short_rows_words", short_rows_words, True),
+    ("c5_queued_packing", queued_packing_rows, True),
     ("late_minmax_specials", late_change_rows, True),
 ]
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -78,11 +78,35 @@
         self.assertEqual(model.fp_max(0x007FFFFF, ONE), ONE)
         self.assertEqual(model.fp_min(0x007FFFFF, ONE), 0)
         self.assertEqual(model.fp_min(NEGATIVE_INFINITY, 0xFF7FFFFF), NEGATIVE_INFINITY)
-        self.assertEqual(model.fp_min(QUIET_NAN, ONE), model.CANONICAL_NAN)
-        self.assertEqual(model.fp_max(ONE, SIGNALING_NAN), model.CANONICAL_NAN)
-        self.assertEqual(model.fp_min(QUIET_NAN, ONE, True), ONE)
-        self.assertEqual(model.fp_max(0x80000001, QUIET_NAN, True), NEGATIVE_ZERO)
-        self.assertEqual(model.fp_max(QUIET_NAN, SIGNALING_NAN, True), model.CANONICAL_NAN)
+        self.assertEqual(model.fp_min(QUIET_NAN, ONE), ONE)
+        self.assertEqual(model.fp_max(ONE, SIGNALING_NAN), ONE)
+        self.assertEqual(model.fp_max(0x80000001, QUIET_NAN), NEGATIVE_ZERO)
+        self.assertEqual(model.fp_max(QUIET_NAN, SIGNALING_NAN), model.CANONICAL_NAN)
+        self.assertEqual(model.fp_min(QUIET_NAN, ONE, False), model.CANONICAL_NAN)
+        self.assertEqual(model.fp_max(ONE, SIGNALING_NAN, False), model.CANONICAL_NAN)
+
+    def test_one_nan_operand(self):
+        nans = [0x7FC00000, 0x7FC00001, 0xFFC00000, 0xFFFFFFFF, 0x7F800001, 0x7FBFFFFF, 0xFF800001, 0xFFA00000]
+        numbers = {INFINITY: INFINITY, NEGATIVE_INFINITY: NEGATIVE_INFINITY, 0: 0, NEGATIVE_ZERO: NEGATIVE_ZERO,
+                   0x00000001: 0, 0x807FFFFF: NEGATIVE_ZERO, MIN_NORMAL: MIN_NORMAL, ONE: ONE,
+                   0xBF800000: 0xBF800000, MAX_NORMAL: MAX_NORMAL}
+        for op in (model.OP_FP_MIN, model.OP_FP_MAX):
+            for nan in nans:
+                for number, read in numbers.items():
+                    self.assertEqual(model.apply_op(op, nan, number), read, "%d %08x %08x" % (op, nan, number))
+                    self.assertEqual(model.apply_op(op, number, nan), read, "%d %08x %08x" % (op, number, nan))
+                    self.assertEqual(model.apply_op(op, nan, number, False), model.CANONICAL_NAN)
+                    self.assertEqual(model.apply_op(op, number, nan, False), model.CANONICAL_NAN)
+                for other in nans:
+                    self.assertEqual(model.apply_op(op, nan, other), model.CANONICAL_NAN)
+
+        # other operators keep their NaN handling
+        for nan in nans:
+            self.assertEqual(model.apply_op(model.OP_FP_ADD, nan, ONE), model.CANONICAL_NAN)
+            self.assertEqual(model.apply_op(model.OP_FP_MUL, ONE, nan), model.CANONICAL_NAN)
+        self.assertEqual(model.apply_op(model.OP_INT_MIN, 0x7FC00001, ONE), ONE)
+        self.assertEqual(model.apply_op(model.OP_INT_MIN, 0xFFC00000, ONE), 0xFFC00000)
+        self.assertEqual(model.apply_op(model.OP_INT_MAX, ONE, 0xFFC00000), ONE)
 
     def test_integer_and_other_codes(self):
         self.assertEqual(model.apply_op(model.OP_INT_ADD, 0xFFFFFFFF, 1), 0)
--- a/tests/cases/operator_specials.mem
+++ b/tests/cases/operator_specials.mem
@@ -9240,11 +9240,11 @@
 00000003
 ff800000
 00000004
-7fc00000
+00000000
 00000005
-7fc00000
+00000000
 00000006
-7fc00000
+00000000
 00000007
 00000000
 00000008
@@ -9276,7 +9276,7 @@
 00000015
 00000000
 00000016
-7fc00000
+00000000
 00000017
 80000000
 00000018
@@ -9288,11 +9288,11 @@
 0000001b
 ff800000
 0000001c
-7fc00000
+80000000
 0000001d
-7fc00000
+80000000
 0000001e
-7fc00000
+80000000
 0000001f
 80000000
 00000020
@@ -9324,7 +9324,7 @@
 0000002d
 80000000
 0000002e
-7fc00000
+80000000
 0000002f
 80000000
 00000030
@@ -9336,11 +9336,11 @@
 00000033
 ff800000
 00000034
-7fc00000
+7f800000
 00000035
-7fc00000
+7f800000
 00000036
-7fc00000
+7f800000
 00000037
 00000000
 00000038
@@ -9372,7 +9372,7 @@
 00000045
 3dcccccd
 00000046
-7fc00000
+7f800000
 00000047
 80000000
 00000048
@@ -9384,11 +9384,11 @@
 0000004b
 ff800000
 0000004c
-7fc00000
+ff800000
 0000004d
-7fc00000
+ff800000
 0000004e
-7fc00000
+ff800000
 0000004f
 ff800000
 00000050
@@ -9420,17 +9420,17 @@
 0000005d
 ff800000
 0000005e
-7fc00000
+ff800000
 0000005f
 ff800000
 00000060
-7fc00000
+00000000
 00000061
-7fc00000
+80000000
 00000062
-7fc00000
+7f800000
 00000063
-7fc00000
+ff800000
 00000064
 7fc00000
 00000065
@@ -9438,47 +9438,47 @@
 00000066
 7fc00000
 00000067
-7fc00000
+00000000
 00000068
-7fc00000
+80000000
 00000069
-7fc00000
+00000000
 0000006a
-7fc00000
+00800000
 0000006b
-7fc00000
+80800001
 0000006c
-7fc00000
+7f7fffff
 0000006d
-7fc00000
+ff7fffff
 0000006e
-7fc00000
+3f800000
 0000006f
-7fc00000
+bf800000
 00000070
-7fc00000
+3fc00000
 00000071
-7fc00000
+40000000
 00000072
-7fc00000
+3f000000
 00000073
-7fc00000
+33800000
 00000074
-7fc00000
+3f800001
 00000075
-7fc00000
+3dcccccd
 00000076
 7fc00000
 00000077
-7fc00000
+80000000
 00000078
-7fc00000
+00000000
 00000079
-7fc00000
+80000000
 0000007a
-7fc00000
+7f800000
 0000007b
-7fc00000
+ff800000
 0000007c
 7fc00000
 0000007d
@@ -9486,47 +9486,47 @@
 0000007e
 7fc00000
 0000007f
-7fc00000
+00000000
 00000080
-7fc00000
+80000000
 00000081
-7fc00000
+00000000
 00000082
-7fc00000
+00800000
 00000083
-7fc00000
+80800001
 00000084
-7fc00000
+7f7fffff
 00000085
-7fc00000
+ff7fffff
 00000086
-7fc00000
+3f800000
 00000087
-7fc00000
+bf800000
 00000088
-7fc00000
+3fc00000
 00000089
-7fc00000
+40000000
 0000008a
-7fc00000
+3f000000
 0000008b
-7fc00000
+33800000
 0000008c
-7fc00000
+3f800001
 0000008d
-7fc00000
+3dcccccd
 0000008e
 7fc00000
 0000008f
-7fc00000
+80000000
 00000090
-7fc00000
+00000000
 00000091
-7fc00000
+80000000
 00000092
-7fc00000
+7f800000
 00000093
-7fc00000
+ff800000
 00000094
 7fc00000
 00000095
@@ -9534,39 +9534,39 @@
 00000096
 7fc00000
 00000097
-7fc00000
+00000000
 00000098
-7fc00000
+80000000
 00000099
-7fc00000
+00000000
 0000009a
-7fc00000
+00800000
 0000009b
-7fc00000
+80800001
 0000009c
-7fc00000
+7f7fffff
 0000009d
-7fc00000
+ff7fffff
 0000009e
-7fc00000
+3f800000
 0000009f
-7fc00000
+bf800000
 000000a0
-7fc00000
+3fc00000
 000000a1
-7fc00000
+40000000
 000000a2
-7fc00000
+3f000000
 000000a3
-7fc00000
+33800000
 000000a4
-7fc00000
+3f800001
 000000a5
-7fc00000
+3dcccccd
 000000a6
 7fc00000
 000000a7
-7fc00000
+80000000
 000000a8
 00000000
 000000a9
@@ -9576,11 +9576,11 @@
 000000ab
 ff800000
 000000ac
-7fc00000
+00000000
 000000ad
-7fc00000
+00000000
 000000ae
-7fc00000
+00000000
 000000af
 00000000
 000000b0
@@ -9612,7 +9612,7 @@
 000000bd
 00000000
 000000be
-7fc00000
+00000000
 000000bf
 80000000
 000000c0
@@ -9624,11 +9624,11 @@
 000000c3
 ff800000
 000000c4
-7fc00000
+80000000
 000000c5
-7fc00000
+80000000
 000000c6
-7fc00000
+80000000
 000000c7
 80000000
 000000c8
@@ -9660,7 +9660,7 @@
 000000d5
 80000000
 000000d6
-7fc00000
+80000000
 000000d7
 80000000
 000000d8
@@ -9672,11 +9672,11 @@
 000000db
 ff800000
 000000dc
-7fc00000
+00000000
 000000dd
-7fc00000
+00000000
 000000de
-7fc00000
+00000000
 000000df
 00000000
 000000e0
@@ -9708,7 +9708,7 @@
 000000ed
 00000000
 000000ee
-7fc00000
+00000000
 000000ef
 80000000
 000000f0
@@ -9720,11 +9720,11 @@
 000000f3
 ff800000
 000000f4
-7fc00000
+00800000
 000000f5
-7fc00000
+00800000
 000000f6
-7fc00000
+00800000
 000000f7
 00000000
 000000f8
@@ -9756,7 +9756,7 @@
 00000105
 00800000
 00000106
-7fc00000
+00800000
 00000107
 80000000
 00000108
@@ -9768,11 +9768,11 @@
 0000010b
 ff800000
 0000010c
-7fc00000
+80800001
 0000010d
-7fc00000
+80800001
 0000010e
-7fc00000
+80800001
 0000010f
 80800001
 00000110
@@ -9804,7 +9804,7 @@
 0000011d
 80800001
 0000011e
-7fc00000
+80800001
 0000011f
 80800001
 00000120
@@ -9816,11 +9816,11 @@
 00000123
 ff800000
 00000124
-7fc00000
+7f7fffff
 00000125
-7fc00000
+7f7fffff
 00000126
-7fc00000
+7f7fffff
 00000127
 00000000
 00000128
@@ -9852,7 +9852,7 @@
 00000135
 3dcccccd
 00000136
-7fc00000
+7f7fffff
 00000137
 80000000
 00000138
@@ -9864,11 +9864,11 @@
 0000013b
 ff800000
 0000013c
-7fc00000
+ff7fffff
 0000013d
-7fc00000
+ff7fffff
 0000013e
-7fc00000
+ff7fffff
 0000013f
 ff7fffff
 00000140
@@ -9900,7 +9900,7 @@
 0000014d
 ff7fffff
 0000014e
-7fc00000
+ff7fffff
 0000014f
 ff7fffff
 00000150
@@ -9912,11 +9912,11 @@
 00000153
 ff800000
 00000154
-7fc00000
+3f800000
 00000155
-7fc00000
+3f800000
 00000156
-7fc00000
+3f800000
 00000157
 00000000
 00000158
@@ -9948,7 +9948,7 @@
 00000165
 3dcccccd
 00000166
-7fc00000
+3f800000
 00000167
 80000000
 00000168
@@ -9960,11 +9960,11 @@
 0000016b
 ff800000
 0000016c
-7fc00000
+bf800000
 0000016d
-7fc00000
+bf800000
 0000016e
-7fc00000
+bf800000
 0000016f
 bf800000
 00000170
@@ -9996,7 +9996,7 @@
 0000017d
 bf800000
 0000017e
-7fc00000
+bf800000
 0000017f
 bf800000
 00000180
@@ -10008,11 +10008,11 @@
 00000183
 ff800000
 00000184
-7fc00000
+3fc00000
 00000185
-7fc00000
+3fc00000
 00000186
-7fc00000
+3fc00000
 00000187
 00000000
 00000188
@@ -10044,7 +10044,7 @@
 00000195
 3dcccccd
 00000196
-7fc00000
+3fc00000
 00000197
 80000000
 00000198
@@ -10056,11 +10056,11 @@
 0000019b
 ff800000
 0000019c
-7fc00000
+40000000
 0000019d
-7fc00000
+40000000
 0000019e
-7fc00000
+40000000
 0000019f
 00000000
 000001a0
@@ -10092,7 +10092,7 @@
 000001ad
 3dcccccd
 000001ae
-7fc00000
+40000000
 000001af
 80000000
 000001b0
@@ -10104,11 +10104,11 @@
 000001b3
 ff800000
 000001b4
-7fc00000
+3f000000
 000001b5
-7fc00000
+3f000000
 000001b6
-7fc00000
+3f000000
 000001b7
 00000000
 000001b8
@@ -10140,7 +10140,7 @@
 000001c5
 3dcccccd
 000001c6
-7fc00000
+3f000000
 000001c7
 80000000
 000001c8
@@ -10152,11 +10152,11 @@
 000001cb
 ff800000
 000001cc
-7fc00000
+33800000
 000001cd
-7fc00000
+33800000
 000001ce
-7fc00000
+33800000
 000001cf
 00000000
 000001d0
@@ -10188,7 +10188,7 @@
 000001dd
 33800000
 000001de
-7fc00000
+33800000
 000001df
 80000000
 000001e0
@@ -10200,11 +10200,11 @@
 000001e3
 ff800000
 000001e4
-7fc00000
+3f800001
 000001e5
-7fc00000
+3f800001
 000001e6
-7fc00000
+3f800001
 000001e7
 00000000
 000001e8
@@ -10236,7 +10236,7 @@
 000001f5
 3dcccccd
 000001f6
-7fc00000
+3f800001
 000001f7
 80000000
 000001f8
@@ -10248,11 +10248,11 @@
 000001fb
 ff800000
 000001fc
-7fc00000
+3dcccccd
 000001fd
-7fc00000
+3dcccccd
 000001fe
-7fc00000
+3dcccccd
 000001ff
 00000000
 00000200
@@ -10284,17 +10284,17 @@
 0000020d
 3dcccccd
 0000020e
-7fc00000
+3dcccccd
 0000020f
 80000000
 00000210
-7fc00000
+00000000
 00000211
-7fc00000
+80000000
 00000212
-7fc00000
+7f800000
 00000213
-7fc00000
+ff800000
 00000214
 7fc00000
 00000215
@@ -10302,39 +10302,39 @@
 00000216
 7fc00000
 00000217
-7fc00000
+00000000
 00000218
-7fc00000
+80000000
 00000219
-7fc00000
+00000000
 0000021a
-7fc00000
+00800000
 0000021b
-7fc00000
+80800001
 0000021c
-7fc00000
+7f7fffff
 0000021d
-7fc00000
+ff7fffff
 0000021e
-7fc00000
+3f800000
 0000021f
-7fc00000
+bf800000
 00000220
-7fc00000
+3fc00000
 00000221
-7fc00000
+40000000
 00000222
-7fc00000
+3f000000
 00000223
-7fc00000
+33800000
 00000224
-7fc00000
+3f800001
 00000225
-7fc00000
+3dcccccd
 00000226
 7fc00000
 00000227
-7fc00000
+80000000
 00000228
 80000000
 00000229
@@ -10344,11 +10344,11 @@
 0000022b
 ff800000
 0000022c
-7fc00000
+80000000
 0000022d
-7fc00000
+80000000
 0000022e
-7fc00000
+80000000
 0000022f
 80000000
 00000230
@@ -10380,7 +10380,7 @@
 0000023d
 80000000
 0000023e
-7fc00000
+80000000
 0000023f
 80000000
 00000013
@@ -12701,11 +12701,11 @@
 00000003
 00000000
 00000004
-7fc00000
+00000000
 00000005
-7fc00000
+00000000
 00000006
-7fc00000
+00000000
 00000007
 00000000
 00000008
@@ -12737,7 +12737,7 @@
 00000015
 3dcccccd
 00000016
-7fc00000
+00000000
 00000017
 00000000
 00000018
@@ -12749,11 +12749,11 @@
 0000001b
 80000000
 0000001c
-7fc00000
+80000000
 0000001d
-7fc00000
+80000000
 0000001e
-7fc00000
+80000000
 0000001f
 00000000
 00000020
@@ -12785,7 +12785,7 @@
 0000002d
 3dcccccd
 0000002e
-7fc00000
+80000000
 0000002f
 80000000
 00000030
@@ -12797,11 +12797,11 @@
 00000033
 7f800000
 00000034
-7fc00000
+7f800000
 00000035
-7fc00000
+7f800000
 00000036
-7fc00000
+7f800000
 00000037
 7f800000
 00000038
@@ -12833,7 +12833,7 @@
 00000045
 7f800000
 00000046
-7fc00000
+7f800000
 00000047
 7f800000
 00000048
@@ -12845,11 +12845,11 @@
 0000004b
 ff800000
 0000004c
-7fc00000
+ff800000
 0000004d
-7fc00000
+ff800000
 0000004e
-7fc00000
+ff800000
 0000004f
 00000000
 00000050
@@ -12881,17 +12881,17 @@
 0000005d
 3dcccccd
 0000005e
-7fc00000
+ff800000
 0000005f
 80000000
 00000060
-7fc00000
+00000000
 00000061
-7fc00000
+80000000
 00000062
-7fc00000
+7f800000
 00000063
-7fc00000
+ff800000
 00000064
 7fc00000
 00000065
@@ -12899,47 +12899,47 @@
 00000066
 7fc00000
 00000067
-7fc00000
+00000000
 00000068
-7fc00000
+80000000
 00000069
-7fc00000
+00000000
 0000006a
-7fc00000
+00800000
 0000006b
-7fc00000
+80800001
 0000006c
-7fc00000
+7f7fffff
 0000006d
-7fc00000
+ff7fffff
 0000006e
-7fc00000
+3f800000
 0000006f
-7fc00000
+bf800000
 00000070
-7fc00000
+3fc00000
 00000071
-7fc00000
+40000000
 00000072
-7fc00000
+3f000000
 00000073
-7fc00000
+33800000
 00000074
-7fc00000
+3f800001
 00000075
-7fc00000
+3dcccccd
 00000076
 7fc00000
 00000077
-7fc00000
+80000000
 00000078
-7fc00000
+00000000
 00000079
-7fc00000
+80000000
 0000007a
-7fc00000
+7f800000
 0000007b
-7fc00000
+ff800000
 0000007c
 7fc00000
 0000007d
@@ -12947,47 +12947,47 @@
 0000007e
 7fc00000
 0000007f
-7fc00000
+00000000
 00000080
-7fc00000
+80000000
 00000081
-7fc00000
+00000000
 00000082
-7fc00000
+00800000
 00000083
-7fc00000
+80800001
 00000084
-7fc00000
+7f7fffff
 00000085
-7fc00000
+ff7fffff
 00000086
-7fc00000
+3f800000
 00000087
-7fc00000
+bf800000
 00000088
-7fc00000
+3fc00000
 00000089
-7fc00000
+40000000
 0000008a
-7fc00000
+3f000000
 0000008b
-7fc00000
+33800000
 0000008c
-7fc00000
+3f800001
 0000008d
-7fc00000
+3dcccccd
 0000008e
 7fc00000
 0000008f
-7fc00000
+80000000
 00000090
-7fc00000
+00000000
 00000091
-7fc00000
+80000000
 00000092
-7fc00000
+7f800000
 00000093
-7fc00000
+ff800000
 00000094
 7fc00000
 00000095
@@ -12995,39 +12995,39 @@
 00000096
 7fc00000
 00000097
-7fc00000
+00000000
 00000098
-7fc00000
+80000000
 00000099
-7fc00000
+00000000
 0000009a
-7fc00000
+00800000
 0000009b
-7fc00000
+80800001
 0000009c
-7fc00000
+7f7fffff
 0000009d
-7fc00000
+ff7fffff
 0000009e
-7fc00000
+3f800000
 0000009f
-7fc00000
+bf800000
 000000a0
-7fc00000
+3fc00000
 000000a1
-7fc00000
+40000000
 000000a2
-7fc00000
+3f000000
 000000a3
-7fc00000
+33800000
 000000a4
-7fc00000
+3f800001
 000000a5
-7fc00000
+3dcccccd
 000000a6
 7fc00000
 000000a7
-7fc00000
+80000000
 000000a8
 00000000
 000000a9
@@ -13037,11 +13037,11 @@
 000000ab
 00000000
 000000ac
-7fc00000
+00000000
 000000ad
-7fc00000
+00000000
 000000ae
-7fc00000
+00000000
 000000af
 00000000
 000000b0
@@ -13073,7 +13073,7 @@
 000000bd
 3dcccccd
 000000be
-7fc00000
+00000000
 000000bf
 00000000
 000000c0
@@ -13085,11 +13085,11 @@
 000000c3
 80000000
 000000c4
-7fc00000
+80000000
 000000c5
-7fc00000
+80000000
 000000c6
-7fc00000
+80000000
 000000c7
 00000000
 000000c8
@@ -13121,7 +13121,7 @@
 000000d5
 3dcccccd
 000000d6
-7fc00000
+80000000
 000000d7
 80000000
 000000d8
@@ -13133,11 +13133,11 @@
 000000db
 00000000
 000000dc
-7fc00000
+00000000
 000000dd
-7fc00000
+00000000
 000000de
-7fc00000
+00000000
 000000df
 00000000
 000000e0
@@ -13169,7 +13169,7 @@
 000000ed
 3dcccccd
 000000ee
-7fc00000
+00000000
 000000ef
 00000000
 000000f0
@@ -13181,11 +13181,11 @@
 000000f3
 00800000
 000000f4
-7fc00000
+00800000
 000000f5
-7fc00000
+00800000
 000000f6
-7fc00000
+00800000
 000000f7
 00800000
 000000f8
@@ -13217,7 +13217,7 @@
 00000105
 3dcccccd
 00000106
-7fc00000
+00800000
 00000107
 00800000
 00000108
@@ -13229,11 +13229,11 @@
 0000010b
 80800001
 0000010c
-7fc00000
+80800001
 0000010d
-7fc00000
+80800001
 0000010e
-7fc00000
+80800001
 0000010f
 00000000
 00000110
@@ -13265,7 +13265,7 @@
 0000011d
 3dcccccd
 0000011e
-7fc00000
+80800001
 0000011f
 80000000
 00000120
@@ -13277,11 +13277,11 @@
 00000123
 7f7fffff
 00000124
-7fc00000
+7f7fffff
 00000125
-7fc00000
+7f7fffff
 00000126
-7fc00000
+7f7fffff
 00000127
 7f7fffff
 00000128
@@ -13313,7 +13313,7 @@
 00000135
 7f7fffff
 00000136
-7fc00000
+7f7fffff
 00000137
 7f7fffff
 00000138
@@ -13325,11 +13325,11 @@
 0000013b
 ff7fffff
 0000013c
-7fc00000
+ff7fffff
 0000013d
-7fc00000
+ff7fffff
 0000013e
-7fc00000
+ff7fffff
 0000013f
 00000000
 00000140
@@ -13361,7 +13361,7 @@
 0000014d
 3dcccccd
 0000014e
-7fc00000
+ff7fffff
 0000014f
 80000000
 00000150
@@ -13373,11 +13373,11 @@
 00000153
 3f800000
 00000154
-7fc00000
+3f800000
 00000155
-7fc00000
+3f800000
 00000156
-7fc00000
+3f800000
 00000157
 3f800000
 00000158
@@ -13409,7 +13409,7 @@
 00000165
 3f800000
 00000166
-7fc00000
+3f800000
 00000167
 3f800000
 00000168
@@ -13421,11 +13421,11 @@
 0000016b
 bf800000
 0000016c
-7fc00000
+bf800000
 0000016d
-7fc00000
+bf800000
 0000016e
-7fc00000
+bf800000
 0000016f
 00000000
 00000170
@@ -13457,7 +13457,7 @@
 0000017d
 3dcccccd
 0000017e
-7fc00000
+bf800000
 0000017f
 80000000
 00000180
@@ -13469,11 +13469,11 @@
 00000183
 3fc00000
 00000184
-7fc00000
+3fc00000
 00000185
-7fc00000
+3fc00000
 00000186
-7fc00000
+3fc00000
 00000187
 3fc00000
 00000188
@@ -13505,7 +13505,7 @@
 00000195
 3fc00000
 00000196
-7fc00000
+3fc00000
 00000197
 3fc00000
 00000198
@@ -13517,11 +13517,11 @@
 0000019b
 40000000
 0000019c
-7fc00000
+40000000
 0000019d
-7fc00000
+40000000
 0000019e
-7fc00000
+40000000
 0000019f
 40000000
 000001a0
@@ -13553,7 +13553,7 @@
 000001ad
 40000000
 000001ae
-7fc00000
+40000000
 000001af
 40000000
 000001b0
@@ -13565,11 +13565,11 @@
 000001b3
 3f000000
 000001b4
-7fc00000
+3f000000
 000001b5
-7fc00000
+3f000000
 000001b6
-7fc00000
+3f000000
 000001b7
 3f000000
 000001b8
@@ -13601,7 +13601,7 @@
 000001c5
 3f000000
 000001c6
-7fc00000
+3f000000
 000001c7
 3f000000
 000001c8
@@ -13613,11 +13613,11 @@
 000001cb
 33800000
 000001cc
-7fc00000
+33800000
 000001cd
-7fc00000
+33800000
 000001ce
-7fc00000
+33800000
 000001cf
 33800000
 000001d0
@@ -13649,7 +13649,7 @@
 000001dd
 3dcccccd
 000001de
-7fc00000
+33800000
 000001df
 33800000
 000001e0
@@ -13661,11 +13661,11 @@
 000001e3
 3f800001
 000001e4
-7fc00000
+3f800001
 000001e5
-7fc00000
+3f800001
 000001e6
-7fc00000
+3f800001
 000001e7
 3f800001
 000001e8
@@ -13697,7 +13697,7 @@
 000001f5
 3f800001
 000001f6
-7fc00000
+3f800001
 000001f7
 3f800001
 000001f8
@@ -13709,11 +13709,11 @@
 000001fb
 3dcccccd
 000001fc
-7fc00000
+3dcccccd
 000001fd
-7fc00000
+3dcccccd
 000001fe
-7fc00000
+3dcccccd
 000001ff
 3dcccccd
 00000200
@@ -13745,17 +13745,17 @@
 0000020d
 3dcccccd
 0000020e
-7fc00000
+3dcccccd
 0000020f
 3dcccccd
 00000210
-7fc00000
+00000000
 00000211
-7fc00000
+80000000
 00000212
-7fc00000
+7f800000
 00000213
-7fc00000
+ff800000
 00000214
 7fc00000
 00000215
@@ -13763,39 +13763,39 @@
 00000216
 7fc00000
 00000217
-7fc00000
+00000000
 00000218
-7fc00000
+80000000
 00000219
-7fc00000
+00000000
 0000021a
-7fc00000
+00800000
 0000021b
-7fc00000
+80800001
 0000021c
-7fc00000
+7f7fffff
 0000021d
-7fc00000
+ff7fffff
 0000021e
-7fc00000
+3f800000
 0000021f
-7fc00000
+bf800000
 00000220
-7fc00000
+3fc00000
 00000221
-7fc00000
+40000000
 00000222
-7fc00000
+3f000000
 00000223
-7fc00000
+33800000
 00000224
-7fc00000
+3f800001
 00000225
-7fc00000
+3dcccccd
 00000226
 7fc00000
 00000227
-7fc00000
+80000000
 00000228
 00000000
 00000229
@@ -13805,11 +13805,11 @@
 0000022b
 80000000
 0000022c
-7fc00000
+80000000
 0000022d
-7fc00000
+80000000
 0000022e
-7fc00000
+80000000
 0000022f
 00000000
 00000230
@@ -13841,7 +13841,7 @@
 0000023d
 3dcccccd
 0000023e
-7fc00000
+80000000
 0000023f
 80000000
 00000014
