Top abstract for a tile grid
============================

Cause
-----

The hand-off abstract of the top is the router's stock abstract of the routed top, which obstructs
every layer that the top uses over the whole die, M1 to M9. Its supply pins are the top's M9 straps
alone. A tile grid on M8 and M9 therefore had to stop at the block's edge, while the top's share of
the drop limit is measured with every point of the M9 pins held at the supply (run record Top static
drop on the partitions' pin currents), which only a tile grid landing on those pins gives.

Fix
---

``flow/top_abstract.tcl`` writes the top's hand-off abstract from the routed top database
(``build/handoff/BUILD/top/ewu.lef``, in ``make handoff``), in place of the stock one. The script takes the outline and the signal pins
from the stock abstract, unchanged. It gives every M8 and M9 strap of ``VDD`` and ``VSS`` as a pin
shape (``USE POWER`` and ``USE GROUND``), keeps M1 to M7 obstructed over the whole die, and
obstructs M8, M9, V7 and V8 only where the database holds a shape there that is not a pin. It reads
the supply wires and their vias, every signal wire, the cells' and partitions' views and the block's
own obstructions on those four layers.

Every M8 and M9 shape of the top lies inside a strap, so M8 and M9 carry no obstruction at all.
The top has no signal wire on M8 or M9: the script's scan of every signal net found no shape on M8,
M9, V7 or V8, and the routed DEF's signal wiring stops at M7 (highest via ``VIA67``), since the top
routes signals on M2 to M7.

.. list-table:: The top's abstract by layer (shapes)
   :header-rows: 1

   * - layer
     - pins, hand-off abstract
     - obstructions, hand-off abstract
     - pins, new abstract
     - obstructions, new abstract
   * - M1 to M7
     - 1,884 signal pins (M4 785, M5 20, M6 1,069, M7 10)
     - whole die on each layer
     - the same, text equal
     - whole die on each layer
   * - M8
     - none
     - whole die
     - ``VDD`` 21, ``VSS`` 21
     - none
   * - M9
     - ``VDD`` 42, ``VSS`` 43
     - whole die
     - ``VDD`` 42, ``VSS`` 43
     - none
   * - V7
     - none
     - none
     - none
     - 6,597 (one outline of each via's cuts)
   * - V8
     - none
     - none
     - none
     - 1,704
   * - LVTN, LVTP, SLVTN, SLVTP
     - none
     - whole die
     - none
     - whole die

Outside the supply pins and the obstructions, the new abstract's text equals the hand-off abstract
(sha256 ``df3b6678`` for the stock abstract, the same before and after the rebuild noted under Runs). Of the 21 M8 straps
of each net, 18 lie on the grid's pitch of 17.28 um and three are straps that the top's grid added
between the lanes (``VDD`` at y = 80.756, 149.876 and 218.996 um). The script's report:

::

  signal shapes on M8, M9, V7 and V8: 0
  cell, partition and block obstruction shapes on M8, M9, V7 and V8: 0
  pin VDD M8: 21 shapes
  pin VDD M9: 42 shapes
  pin VSS M8: 21 shapes
  pin VSS M9: 43 shapes
  obstruction M8: 0 shapes
  obstruction M9: 0 shapes
  obstruction V7: 6597 shapes
  obstruction V8: 1704 shapes

Trial
-----

``scripts/abstract_trial.tcl`` (``make check-abstract-trial``) places one instance of the abstract
(``TRIAL_ABSTRACT``) in R0 in a die with 60.48 um of margin on each side, a multiple of 8.64 um so
that the block's pins stay on the tile's tracks. The tile's grid has 1.6 um straps on M8 every
17.28 um and on M9 every 10.8 um, 1.0 um apart in each pair, with offsets of 11.313 um and 1.84 um
from the die's corner so that each strap lands on a strap of the block, and vias between M8 and M9
at a cut pitch of 0.114 um. Ten signal nets, ``clk``, ``rst_n`` and ``west_u_valid`` (west),
``east_valid``, ``east_ready`` and ``east_last`` (east), ``ring_clk`` and ``ring_rst_n`` (north),
``scan_en`` and ``test_mode`` (south), are routed on M2 to M7 from the block's pins to ports on the
die's edge.

The grid generator (``pdngen``) cuts its straps at every pin of a fixed block, including the supply
pins of the nets it draws, and it refuses a block that is not fixed. A core grid stopped 2 to 3 um
short of the block's pins, and a macro grid for the instance drew its straps inside the block alone,
with a gap to the core grid's straps at its edge, so in both the block was cut off from the tile's
grid. The trial therefore builds the tile's grid before the block is placed, with the abstract's
obstructions on M8, M9, V7 and V8 standing in the die as obstructions of their own, and then places
the block, fixed. Before routing, the trial counts the tile's shapes that overlap a block
obstruction or a pin of the other net. The router reports such an overlap as a short as well.

The trial passes only if every block pin on the tile's pitch is overlapped by a tile strap of its
net, every tile strap runs across the die, no tile shape lies on a block obstruction or on a pin of
the other net, ``check_power_grid`` finds both supply nets connected, every trial net is routed,
and the router's violation count and the markers in its report are both read as 0.

.. list-table:: Trial of the new abstract (run of ``make check-abstract-trial``)
   :header-rows: 1

   * - item
     - figure
   * - die
     - 584.28 x 429.84 um, block 463.32 x 308.88 um at (60.48, 60.48)
   * - tile straps
     - 158, all across the die
   * - tile vias between M8 and M9
     - 1,170, of which 18 inside the block's outline and none on a block pin
   * - block pins joined by a tile strap
     - M9 85 of 85, M8 36 of 42 (36 of the 36 on the pitch)
   * - tile shapes on block obstructions or pins of the other net
     - 0
   * - ``check_power_grid``
     - ``VDD`` and ``VSS`` connected
   * - router violations
     - 0 (report empty)
   * - trial nets routed
     - 10 of 10

The tile's straps join the block's by lying on them, on the same layer and net, so no via is needed
between a tile strap and a block pin. The block's own V8 vias sit at every crossing of its straps,
the abstract obstructs V8 there, and the tile's grid placed no via in those places. Its 18 vias
inside the block's outline lie at the east edge, where the tile's ``VDD`` strap at x = 461.56 um
from the block's origin crosses its own M8 straps beyond the end of the block's M8 pins. The six M8
pins between the lanes are not on the tile's pitch and reach the supply through the block's own vias
to its M9 pins.

::

  tile straps 158, 158 of them across the die, tile vias 1170
  block pins VDD M8 joined 18 of 21, 18 of the 18 on the tile's pitch
  block pins VDD M9 joined 42 of 42, 42 of the 42 on the tile's pitch
  block pins VSS M8 joined 18 of 21, 18 of the 18 on the tile's pitch
  block pins VSS M9 joined 43 of 43, 43 of the 43 on the tile's pitch
  tile vias inside the block's outline 18, on block pins 0
  tile shapes over block obstructions or pins of the other net 0
  power grid VDD: connected
  power grid VSS: connected
  router violations 0, markers in the report 0
  trial nets routed 10 of 10
  result PASS

.. image:: top_abstract_trial.png

The tile's M8 (violet) and M9 (olive) straps run across the die and over the block. The trial nets
run straight from the block's edges to the die's edge. The picture is drawn by ``make
abstract-trial-picture`` through ``flow/picture.tcl`` from the trial's DEF and copied here.

Bad inputs
----------

The first three were run through ``make check-abstract-trial`` with ``TRIAL_ABSTRACT`` naming
them. The last three are copies of the trial script outside the project, with the wires added after
the trial's own count and before routing.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the hand-off abstract (M1 to M9 obstructed, supply pins on M9 only)
     - FAIL: no M9 pin joined (0 of 85), no M8 pin, 36 of 280 strap pieces across the die,
       ``check_power_grid`` fails on both nets
   * - the new abstract with M8 obstructed over the whole die again
     - FAIL: M8 pins joined 0 of 36, straps cut (122 of 194 pieces across the die)
   * - an abstract that does not exist
     - FAIL: make has no rule for the file
   * - the trial with ``VSS`` wires added on M4 to M7 over the ports of ``clk`` and ``rst_n``
     - FAIL: router violations 8, markers in the report 8 (spacing, end of line and short)
   * - the trial with a ``VSS`` wire added on M9 over a ``VDD`` pin of the block
     - FAIL: router violations 1, a short between ``VDD`` and ``VSS`` on M9
   * - the trial with a ``VSS`` wire added on M7 over the block
     - FAIL: router violations 1, a short between ``VSS`` and the block on M7

Runs
----

The abstract was written from ``build/top/final.odb`` (sha256 ``ffbd0ed4``) as the flow of commit
``2a1bf15`` made it. That flow rebuilt the top from its clock tree on while these runs were being
prepared, but not its power stage, and an earlier look at the database before the rebuild found the
same M8 and M9 straps and the same via counts. The abstract (sha256 ``ea90472f``) is written by
the hand-off from the top's database and is not committed; the ECO build's hand-off writes the same
file from the same database. The abstract takes about 3 s, the trial about 1
s, on four threads.

What was not checked
--------------------

- The router's report was seen to catch a tile wire over a block pin of the other net and over a
  block obstruction. Whether it holds every spacing rule between the tile's grid and the block's
  shapes, the tile's vias beside the block's V8 obstructions for one, was not tested.
- No DRC deck, LVS or static drop analysis was run on the trial. The tile's share of the drop is
  not estimated.
- The trial holds the block alone, in R0, with no cells or other blocks of the tile. Another
  orientation moves the strap pattern and was not tried.
- The trial reads the frozen build's abstract. The ECO build's is written from the same database
  and has the same checksum.
