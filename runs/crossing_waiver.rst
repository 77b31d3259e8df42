The rst_n port gates' crossing entry
====================================

The sign-off configurations of the top and of the ECO top hold one ``[[crossing]]`` of the scheme
``other`` for the registers behind the port gates of ``rst_n``. The core synchronizer's output falls
with the pin and gates each ``west_ready`` and the ``east_ready`` into the collector, so a register
behind a gate can catch the assertion at any edge. The sign-off takes such an entry on its reason and
prints it as not verified, so the entry must name its endpoints and the reason must be true.

The entry now names its 32 endpoints in ``to``. These are each ingress's ``ready_q``, beat and spare
registers (valid, last, count, and on u the bound configuration) and the enables of its two clock
gates, the u ingress's ``gen_bind.row_open`` and ``gen_bind.row_config``, and the collector's
``east_ready`` pin. At the top the collector is a hardened partition, so its east stage's output and
skid registers, ``out_free`` and clock-gate enables lie behind that pin, where the top's netlist
cannot name them. The reason gives the figures of the Brant-EWU specification (Resets, Minimum
lengths): the core reset clears these registers at most 6 ``clk`` edges after ``rst_n`` falls, the
ingresses by edge 4 and the collector's east stage by edge 6. The specified minimum is 16 cycles.

Runs
----

The crossing checks ran as ``signoff run signoff/NAME.toml --only crossings`` with their own output
folders. The final netlists were rebuilt from the committed files at a8cc3fa, on a new machine,
with ``make build/top/final.def views-lane-eco build/eco/top/final.def``. The rebuilt GDS files are
release 1.4's byte for byte (lane ``7ffc2516``, collector ``5c1a80d5``, top ``5db3a698``, ECO lane
``809de2a2``, ECO top ``37735935``).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - crossings from ``rst_n``
   * - before: no ``to``
     - top, ECO top
     - PASS, 6 of 6 items
     - 66: 4 to the synchronizer (``reset``), 62 under ``other``
   * - after: 32 names in ``to``
     - top, ECO top
     - PASS, 6 of 6 items
     - the same 66, in the same entries
   * - probe: ``u_collector.east_ready`` left out of ``to``
     - a scratch copy of the top's
     - FAIL, 5 of 6 items
     - 1 unlisted

The 62 crossings under ``other`` are the same in both builds and before and after (the
``crossings.tsv`` files match in mode, source, clocks and endpoint). They are 61 ingress register
bits and clock-gate enables and the collector's ``east_ready`` pin. The probe shows that a crossing
from ``rst_n`` outside the listed endpoints now fails the check:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 78 s
           note: listed with a reason, and not verified: other/rst_n
   SIGNOFF PARTIAL ewu (not signed off): 1 passed; ...

   PASS  crossings    6 of 6 items passed, 76 s
           note: listed with a reason, and not verified: other/rst_n
   SIGNOFF PARTIAL ewu_eco (not signed off): 1 passed; ...

   FAIL  crossings    5 of 6 items passed, 64 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_collector.east_ready (clk). Mend the design, or list them (drafts in ...)

The entry still passes on its reason alone: the sign-off checks that each crossing has an entry,
not what the reason says. The bench's monitor fails any run in which a west ready or ``east_valid``
is high while ``rst_n`` is low, after the first edge; its reset runs (``+test=reset``, seeds 7 and 10)
assert the reset in mid-row.
