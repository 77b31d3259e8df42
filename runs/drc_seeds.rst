DRC on further window draws
===========================

The sign-off command's DRC runs the kit's deck on a sample of the die's windows, a fifth of them, and
``--seed`` draws another sample. For the release we ran it with two further seeds at each level, as
``signoff run signoff/NAME.toml --only drc --seed N --out build/drc_seeds/NAME_sN``, on the layouts
that the whole runs of the sign-off runs record judged. Every window of a draw is new only by
chance, so the three draws of a level overlap.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows run
     - violations
     - stock markers (not judged)
     - time
   * - lane
     - whole run
     - 42 of 210
     - 0
     - 21,911
     - 1,185 s
   * - lane
     - seed 11
     - 42 of 210
     - 0
     - 24,229 in 11 rules
     - 474 s
   * - lane
     - seed 23
     - 42 of 210
     - 0
     - 23,378 in 11 rules
     - 469 s
   * - collector
     - whole run
     - 71 of 351
     - 0
     - 41,659
     - 1,265 s
   * - collector
     - seed 11
     - 71 of 351
     - 0
     - 40,024 in 11 rules
     - 747 s
   * - collector
     - seed 23
     - 71 of 351
     - 0
     - 39,578 in 10 rules
     - 780 s
   * - ECO lane
     - whole run
     - 42 of 210
     - 0
     - 21,915
     - 1,215 s
   * - ECO lane
     - seed 11
     - 42 of 210
     - 0
     - 24,229 in 11 rules
     - 238 s
   * - ECO lane
     - seed 23
     - 42 of 210
     - 0
     - 23,382 in 11 rules
     - 242 s
   * - top
     - whole run
     - 292 of 1,457
     - 0
     - 341,960 in 15 rules
     - 3,533 s
   * - top
     - seed 11 (release run)
     - 292 of 1,457
     - 0
     - 350,636 in 15 rules
     - 3,778 s
   * - ECO top
     - seed 23 (release run)
     - 292 of 1,457
     - 0
     - 360,725 in 15 rules
     - 3,440 s

The stock markers lie in rules that the kit's own blocks break too, and the command does not judge
them.

The top's and the ECO top's further draws come from their release runs (record ``release``), which
were given ``--seed 11`` and ``--seed 23``. The ECO top is the frozen top with the ECO lane's GDS,
so its draw covers the same top-level shapes with other windows. The times of the top's draws are
those of runs with another whole run beside them.

Not run
-------

- A second further draw of the top (seed 23) and of the ECO top (seed 11). Draws of the top run
  for about an hour each, and the machine runs one whole sign-off run at a time beside a clean
  checkout's ``make signoff``. Earlier draws of the top with seeds 11 and 23, started beside other
  runs, were ended by the kernel's out-of-memory killer or stopped, with no result.
