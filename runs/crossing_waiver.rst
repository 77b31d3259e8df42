The rst_n port gates' crossing entry
====================================

The sign-off configurations of the top and of the ECO top hold one ``[[crossing]]`` of the scheme
``other`` for the registers behind the port gates of ``rst_n``. The core synchronizer's output falls
with the pin and gates each ``west_ready`` and the ``east_ready`` into the collector, so a register
behind a gate can catch the assertion at any edge. The sign-off takes such an entry on its reason and
prints it as not verified, so the entry must name its endpoints and the reason must be true.

The entry names its 32 endpoints in ``to``. These are each ingress's ``ready_q``, beat and spare
registers (valid, last, count, and on u the bound configuration) and the enables of its two clock
gates, the u ingress's ``gen_bind.row_open`` and ``gen_bind.row_config``, and the collector's
``east_ready`` pin. At the top the collector is a hardened partition, so its east stage's output and
skid registers and clock-gate enables lie behind that pin, where the top's netlist cannot name
them.

The reason gives what holds for each endpoint, as read from the RTL of the ingress and of the
collector's east stage, dispatch and bands:

* The core reset clears the flags: each ingress's ``ready_q``, ``beat_valid``, ``spare_valid`` and,
  on u, ``row_open`` by edge 4, and the collector east stage's ``east_valid``, ``skid_valid``,
  ``skid_select``, ``east_last``, ``east_count``, ``skid_last`` and ``skid_count`` by edge 6. The
  specified minimum of ``rst_n`` is 16 cycles (Brant-EWU specification, Resets, Minimum lengths).
* The clock-gate enables fall with them. An ingress's come from its accept, which the port gate
  holds low, and from its flags; the collector's come from its east stage's flags and its band beat
  registers' valid flags, which the same reset clears on the same edge.
* Fifteen listed endpoints have no reset: each ingress's ``beat_last``, ``beat_count``,
  ``spare_last`` and ``spare_count``, on u its ``beat_config``, ``spare_config`` and
  ``gen_bind.row_config``. Nor do the data registers behind the gates (``beat_data``,
  ``spare_data``, and the collector's ``east_data`` and ``skid_data``). Nothing reads them while
  their flag is clear: a lane write needs ``beat_valid``, the beat takes the spare fields only under
  ``spare_valid``, the bound configuration takes ``row_config`` only under ``row_open``, and
  ``east_data`` leaves only under ``east_valid`` and ``skid_data`` only under ``skid_select``. The
  beat that sets the flag loads them again.

The reason first said that the core reset clears every register behind the gates within 6 edges,
which is false for the fifteen endpoints without a reset and for the data registers.

Runs
----

The crossing checks ran as ``signoff run signoff/NAME.toml --only crossings`` with their own output
folders. The final netlists were rebuilt from the committed files at a8cc3fa, on a new machine,
with ``make build/top/final.def views-lane-eco build/eco/top/final.def``. The rebuilt GDS files are
release 1.4's byte for byte (lane ``7ffc2516``, collector ``5c1a80d5``, top ``5db3a698``, ECO lane
``809de2a2``, ECO top ``37735935``).
The run with the reason given per endpoint used the same layouts (top ``5db3a698``, ECO top
``37735935``).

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
   * - reason given per endpoint, ``to`` unchanged
     - top, ECO top
     - PASS, 6 of 6 items (59 s, 54 s)
     - the same 66; ``crossings.tsv`` byte for byte as in the run before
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
