Surviving mutants
=================

The whole sign-off runs of each level left ten mutants of the command's default draw that no bench
run caught: lane 1, 13, 101, 103 and 105, collector 27 and 106, and top 12, 21 and 99. Each now
has a directed test or an equivalence argument, which the Brant-EWU design review gives in full
in its section Surviving mutants. The RTL is the frozen RTL of commit ``eee238f``, unchanged.

We ran the bench and the mutant check of each level on the new bench, one level at a time, then
coverage, each with its own out folder::

  signoff run signoff/NAME.toml --only bench,mutants --out build/h1/NAME_mut -j 4
  signoff run signoff/NAME.toml --only coverage --out build/h1/NAME_cov -j 4

Every bench run passed at every level, and lines and branches stayed at 100%.

Tests and verdicts
------------------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - what it changes
     - what now catches it
   * - lane 1
     - bit 14 of the first partial product lost in the sum of the multiplier's first carry-save
       level, group 2, in operator unit 2
     - run cases, ``product_tree.mem``
   * - lane 13
     - the compactor asks the group two cycles behind, not the next one, whether it can add to a
       partial half-beat
     - run latency, two groups of survivors in consecutive merge cycles must leave in one
       half-beat
   * - lane 101
     - while the u window holds three entries and u has not ended, v is consumed no further than
       slot 0
     - run latency, merge rate rows
   * - lane 103
     - a lone survivor always waits one cycle for packing
     - run latency, a lone survivor must take as long when its row goes on as when the row ends
       with it
   * - lane 105
     - the mask moves at most two entries a cycle
     - run latency, merge rate rows
   * - collector 27
     - a partial A waits for its B while the B is in the skid or the input register
     - run backpressure, a partial A behind a short east stall must leave at the same cycle
       whether its B follows at once or 100 cycles later
   * - collector 106
     - the read stage takes a full A read together with its B as open
     - Equivalent. The flag matters only with a B in the input register and nothing queued, which
       cannot happen while such a word stands in the read stage.
   * - top 12
     - the rounding stage's overflow test ignores the rounding carry
     - Equivalent. Where the two tests differ, both results are the same infinity.
   * - top 21
     - the test enable of one operator unit's stage 1 clock gate tied low
     - No functional output changes. The scan shift simulation of the lane's netlist with that
       pin tied low fails.
   * - top 99
     - the u ingress drops its per-row configuration hold
     - Equivalent, because the lane reads a row's configuration only from its first u write. Run
       ring now changes the configuration between a row's first u beat and its binding in the
       lane, and passes with and without the mutant.

The merge rate rows send 2,048 entries on one stream below the indices that the two other streams
hold in their windows (1 to 4 entries each, their row ends held back). By the merge rule the fast
stream is consumed a whole window a cycle, so it must pass at the ingress rate. The frozen RTL
takes 510 cycles in all twelve rows against a limit of 544. Mutant 101 took 1,519 cycles beside
windows of three, mutant 105 took 765 on the mask.

The product tree rows carry 16 operand pairs that a search of the tree found for lane mutant 1,
each on four consecutive indices so that every operator unit takes it, once in each lane. The file
is written by ``tests/cases/make_product_tree.py``, whose ``--check`` compares it with the generator
and the model. We saw the check fail on a copy with one expected value changed (``row 3: survivors
differ from the model``, ``0 passed, 1 failed``). CI does not run that check.

Collector mutant 7 of the current draw (the word select of one B count in band 3) was already
caught by a directed case, the backpressure run's rows of seven survivors that queue in every word
of every band. No other run catches it. Top mutant 7 (``join_last`` of band 2) is caught by the
same run's join rows.

Report lines
------------

::

  ewu_lane       PASS  bench        15 of 15 items passed, 76 s
                 PASS  mutants      2 of 2 items passed, 202 s
                 all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                 control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
  ewu_collector  PASS  bench        15 of 15 items passed, 72 s
                 PASS  mutants      2 of 2 items passed, 189 s
                 all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                 control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
                 note: survivor 106 (control): ... '!read_emit_b' stuck at 1, in the logic of g_band[2].u_band.read_open_a
  ewu            PASS  bench        16 of 16 items passed, 69 s
                 PASS  mutants      2 of 2 items passed, 628 s
                 all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
                 control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
                 note: all: set aside by rule, without proof, and redrawn: 21
                 note: survivor 12 (all): ... u_lane3.u_op3.u_round.carry stuck at 0 ...
                 note: survivor 99 (control): rtl/top/ewu_ingress.sv:51: u_ingress_u.gen_bind.row_open stuck at 0

From the lane's and the collector's ``mutants.csv``::

  1,all,caught,"test=cases,seed=8",...
  13,all,caught,"test=latency,seed=2",...
  101,control,caught,"test=latency,seed=2",...
  103,control,caught,"test=latency,seed=2",...
  105,control,caught,"test=latency,seed=2",...
  27,all,caught,"test=backpressure,seed=4",...

The first failing lines of each killed mutant's run:

::

  lane 1     row 444 (config 10 of allowed 00010000): 64 survivors expected, 64 seen; first difference
             at survivor 2: expected 00000002:37c312c4, seen 00000002:37c312c5
  lane 13    row 77 closed in 2 beats, the first of 1 entries; expected 2 beats, the first of 2
  lane 101   row 89: stream 1 took 1519 cycles for 2048 entries beside windows of 3, above 544
  lane 103   rows 69 and 70: a lone survivor took 15 cycles with its row end and 16 without
  lane 105   row 91: stream 2 took 765 cycles for 2048 entries beside windows of 1, above 544
  coll. 27   rows 1691 and 1695, stall at 14: the seventh survivor left 30 cycles after the row's
             start with its B close behind, 29 without

For top mutant 21 the scan shift check ran on a copy of the lane's final netlist with the test
enable of ``u_op0.u_gate_stage1.u_icg`` tied low (``make check-scan-lane`` with
``SIM_NETLIST_lane`` set to the copy), and on the unchanged copy::

  unchanged     scan-lane: PASS, 4 chains (4 s)
  pin tied low  scan-lane: FAIL: chain 1: 1017 mismatches, 17 unknown
                scan-lane: FAIL: chain 2: 1037 mismatches, 152 unknown
                scan-lane: FAIL: chain 3: 1001 mismatches, 35 unknown

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
     - mutant check time, before and after
   * - ``ewu_lane``
     - 28 of 30
     - 30 of 30
     - 17 of 20
     - 20 of 20
     - 772 s, 202 s
   * - ``ewu_collector``
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
     - 1,071 s, 189 s
   * - ``ewu``
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 968 s, 628 s

The check takes less time now because survivors ran every bench run to its end and then waited on
a proof. The bench's twelve runs simulate 308,521 ``clk`` cycles at the top against 281,475 before,
10% more, most of it in the latency and backpressure runs.

Found on the way
----------------

- The specification's idle condition for the latency bound does not exclude beats of the survivor's
  own row that an earlier east stall left queued in the collector. A probe row of 320 survivors,
  stalled at the east for 1,100 cycles (longer than the 8 + E pause), then given one more survivor
  as the stall ended, had that survivor leave 44 cycles after its deciding entries on the frozen
  RTL. The bench's latency rows keep ``east_ready`` high throughout, so no run meets this case, and
  the bench's own idle test does not look at ``east_ready``. The condition needs a clause for the
  collector, for example that every earlier survivor of the row has left the east port.
- The block is not specified to work with ``scan_en`` high outside shift. A probe run that raised it
  during traffic failed an assertion of ``ewu_collector_band`` on the frozen RTL, because gated
  registers that hold data between cycles then load on every edge.

Not checked
-----------

The new runs were not simulated on the synthesized or final netlists (the command's gate-level
check), and no whole sign-off run was made. The collector's survivor 106 and the top's survivors 12
and 99 stay in the command's report, and the top's mutant 21 stays set aside, each with its
argument in the design review.
