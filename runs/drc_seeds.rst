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
   * - top
     - seed 23
     - 292 of 1,457
     - 0
     - 360,725 in 15 rules
     - 3,146 s
   * - ECO top
     - seed 23 (release run)
     - 292 of 1,457
     - 0
     - 360,725 in 15 rules
     - 3,440 s
   * - ECO top
     - seed 11
     - 292 of 1,457
     - 0
     - 350,654 in 15 rules
     - 3,877 s

The stock markers lie in rules that the kit's own blocks break too, and the command does not judge
them.

The top's seed 11 and the ECO top's seed 23 draws come from their release runs (record
``release``), which were given ``--seed 11`` and ``--seed 23``. The top's seed 23 and the ECO top's
seed 11 draws ran as ``signoff run signoff/ewu.toml --only drc --seed 23 --out
build/drc_seeds/ewu_s23`` and ``signoff run signoff/ewu_eco.toml --only drc --seed 11 --out
build/drc_seeds/ewu_eco_s11`` on the build folder's layouts, beside the clean checkout's ``make
signoff`` of commit ``828c75f`` and at the lowest CPU priority; that run's five GDS equal the build
folder's byte for byte, so the draws judged the candidate's layouts. The ECO top is the frozen top
with the ECO lane's GDS, so its draws cover the same top-level shapes. At seed 23 the top and the
ECO top found the same number of stock markers (360,725); we did not compare their window lists.
The times of the top's draws are those of runs with another whole run beside them.

Each level thus has its whole run's draw and two further draws, all without a violation. Draws
overlap by chance, and no draw covers every window: together the three draws of the top cover at
most 876 of its 1,457 windows.

Release 1.3
-----------

Release 1.3's layouts had two further draws at every level of both builds, seeds 37 and 41, each as
``signoff run signoff/NAME.toml --only drc --seed N -j 3`` (``-j 4`` for the ECO top's seed 41) in a second checkout of ``b240f54``
whose five GDS equal the clean checkout's, except the tops' draws that came from the release runs
(``--release --seed 41`` at the top, ``--seed 37`` at the ECO top). The whole runs are those of the
clean checkout's ``make signoff``. The collector's layout is release 1.2's, and the lane's and the
ECO lane's are new.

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
     - 21,414 in 11 rules
     - 635 s
   * - lane
     - seed 37
     - 42 of 210
     - 0
     - 22,558 in 11 rules
     - 566 s
   * - lane
     - seed 41
     - 42 of 210
     - 0
     - 23,861 in 11 rules
     - 548 s
   * - collector
     - whole run
     - 71 of 351
     - 0
     - 41,658 in 11 rules
     - 1,334 s
   * - collector
     - seed 37
     - 71 of 351
     - 0
     - 38,881 in 10 rules
     - 904 s
   * - collector
     - seed 41
     - 71 of 351
     - 0
     - 41,054 in 10 rules
     - 902 s
   * - ECO lane
     - whole run
     - 42 of 210
     - 0
     - 21,412 in 11 rules
     - 818 s
   * - ECO lane
     - seed 37
     - 42 of 210
     - 0
     - 22,556 in 11 rules
     - 677 s
   * - ECO lane
     - seed 41
     - 42 of 210
     - 0
     - 23,861 in 11 rules
     - 551 s
   * - top
     - whole run
     - 292 of 1,457
     - 0
     - 341,656 in 16 rules
     - 3,254 s
   * - top
     - seed 37
     - 292 of 1,457
     - 0
     - 348,978 in 16 rules
     - 8,120 s
   * - top
     - seed 41 (release run)
     - 292 of 1,457
     - 0
     - 336,512 in 16 rules
     - 5,152 s
   * - ECO top
     - whole run
     - 292 of 1,457
     - 0
     - 341,652 in 16 rules
     - 3,688 s
   * - ECO top
     - seed 37 (release run)
     - 292 of 1,457
     - 0
     - 348,974 in 16 rules
     - 4,969 s
   * - ECO top
     - seed 41
     - 292 of 1,457
     - 0
     - 336,512 in 16 rules
     - 6,211 s

No draw found a violation. The times are those of runs with other runs beside them, and the ECO
top's seed 41 draw was stopped once for memory and run again from the start. We estimated the
windows that the three draws of a level cover together by placing each window's layout on the die's
grid of windows: about 93 of the lane's 210 and about 140 of the collector's 351 (some windows may
be counted twice or merged by that estimate). The top's three draws cover about 555 of its 1,457 windows by the same estimate, and at most 876.

Release 1.4
-----------

Release 1.4's layouts had two further draws at every level of both builds, seeds 53 and 59. The
seed 53 draws come from the release runs (``make release-runs`` with ``RELEASE_SEED=53``), and the
seed 59 draws ran as ``signoff run signoff/NAME.toml --only drc --seed 59 -j 3`` (``-j 4`` at the
tops) into folders of their own. Both ran in the build folder of the floor plan work, whose five
GDS equal those of the clean checkout of ``b4dfac3``; the whole runs are the clean checkout's
``make signoff``. The tops' seed 59 draws were ended twice by the out-of-memory killer beside the
clean run, whose steps kept their memory (the draws ran with a raised score), and the third start
of each ran after it.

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
     - 41 of 203
     - 0
     - 23,073 in 11 rules
     - 563 s
   * - lane
     - seed 53 (release run)
     - 41 of 203
     - 0
     - 24,265 in 12 rules
     - 779 s
   * - lane
     - seed 59
     - 41 of 203
     - 0
     - 24,619 in 12 rules
     - 539 s
   * - collector
     - whole run
     - 71 of 351
     - 0
     - 41,776 in 11 rules
     - 669 s
   * - collector
     - seed 53 (release run)
     - 71 of 351
     - 0
     - 40,448 in 11 rules
     - 888 s
   * - collector
     - seed 59
     - 71 of 351
     - 0
     - 41,678 in 10 rules
     - 878 s
   * - ECO lane
     - whole run
     - 41 of 203
     - 0
     - 23,075 in 11 rules
     - 556 s
   * - ECO lane
     - seed 53 (release run)
     - 41 of 203
     - 0
     - 24,265 in 12 rules
     - 912 s
   * - ECO lane
     - seed 59
     - 41 of 203
     - 0
     - 24,621 in 12 rules
     - 528 s
   * - top
     - whole run
     - 292 of 1,457
     - 0
     - 326,044 in 16 rules
     - 3,530 s
   * - top
     - seed 53 (release run)
     - 292 of 1,457
     - 0
     - 326,964 in 16 rules
     - 3,561 s
   * - top
     - seed 59
     - 292 of 1,457
     - 0
     - 317,817 in 17 rules
     - 5,618 s
   * - ECO top
     - whole run
     - 292 of 1,457
     - 0
     - 326,046 in 16 rules
     - 3,257 s
   * - ECO top
     - seed 53 (release run)
     - 292 of 1,457
     - 0
     - 326,966 in 16 rules
     - 3,585 s
   * - ECO top
     - seed 59
     - 292 of 1,457
     - 0
     - 317,817 in 17 rules
     - 5,584 s

No draw found a violation. The lane's die now holds 203 windows of the deck (210 before); the
other levels' counts are unchanged. The times are those of runs with other runs beside them.
