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

The stock markers lie in rules that the kit's own blocks break too, and the command does not judge
them.

Not run
-------

- The top's first further draw (seed 11) was stopped after 65 minutes, with no result, to free
  memory for the whole runs of the top and the ECO top, which had started beside it.
  The top's whole run checked 292 of its 1,457 windows with no violation (3,533 s); no further
  draw of the top finished in this session.
- The ECO lane and the ECO top with further seeds. There was no time for them in this session.
