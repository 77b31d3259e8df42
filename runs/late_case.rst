The late change's case file in the benches
==========================================

``tests/cases/late_minmax_specials.mem`` holds the reference model's results for min and max on
special values under the late change (two rows, every ordered pair of the special values). The
ECO build's bench reads it after the other case files of the test ``cases`` (``eco/bench.patch``),
and compares each survivor with the file's, as for the other case files, and with its own
reference. The frozen bench does not read it.

``make check-late-case`` makes two short runs of the test ``cases`` (seed 8) in the simulator:

* the ECO bench on the ECO RTL: it must read the file and pass;
* the frozen bench on the frozen RTL with only the ECO bench's lines that read the file added:
  every failure must be a survivor that differs from the file, in the file's rows, and there
  must be at least one. The frozen bench's own reference keeps the frozen rule, so it agrees
  with the frozen RTL and only the file can tell the two rules apart.

Run at commit ``828c75f`` (about 4 s)::

  ECO RTL, ECO bench: tests/cases/late_minmax_specials.mem read, 2 rows; 0 failure lines; BENCH PASS seen
  frozen RTL, frozen bench with the case file: 2 failure lines, 2 of them survivors that differ from tests/cases/late_minmax_specials.mem in its rows
    BENCH FAIL: cycle 56863 (54133.100 ns): row 1906 survivor 4: case file gives 00000004:00000000, seen 00000004:7fc00000
    BENCH FAIL: cycle 57007 (54270.188 ns): row 1907 survivor 4: case file gives 00000004:00000000, seen 00000004:7fc00000
  late case check: PASS

The frozen RTL gives the canonical NaN 0x7FC00000 where the file gives the numeric operand (here
+0 for a NaN against +0, the first such pair of each row). The bench reports the first differing
survivor of each row, so each of the two rows fails once.

The check was seen to fail on two bad inputs at the same commit:

* the frozen RTL given as the ECO RTL (the patched copy's description pointed at ``rtl/``): the
  ECO run stops after 20 errors before it reaches the file, and the check fails on the missing
  file line and on the failures;
* the frozen project given as the ECO copy: its bench does not read the file, and the check
  stops with "reads tests/cases/late_minmax_specials.mem on 0 lines, not 1".

The ECO bench in sign-off (``make bench-lane-eco``, which runs ``signoff run
signoff/ewu_lane_eco.toml --only lock,design,bench``) passed at the same commit: "bench 15 of 15
items passed, 56 s". CI runs both. The earlier run of the ECO bench on the frozen RTL, with the
ECO bench's reference, stopped after 20 errors in ``minmax_nan_operands.mem``, before the late
change's file; that is why the check adds only the file's lines to the frozen bench.
