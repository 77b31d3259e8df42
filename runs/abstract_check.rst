Abstract check of the ECO lane
==============================

The late change is taken as an ECO on the frozen lane's routed database, and the top is reassembled
around the ECO lane without moving a cell. That holds only if the ECO lane presents the top with the
frozen lane's abstract and keeps its banks where they were. ``scripts/abstract_check.py`` (``make
check-abstract``) compares the two lanes and fails on any difference:

- From the two abstracts (``views/ewu_lane.lef``): units, the macros in the file, the lane's class,
  foreign, origin, size, symmetry and site, every pin's name, order, direction and use, every pin
  shape with its layer (coordinates in database units, so a move of 1 nm shows), the number of
  ports of each pin, and every obstruction shape with its layer.
- From the two routed DEFs (``final.def``): units, die area, and the master, placement status,
  location and orientation of every instance of a macro of class BLOCK in the banks' LEF
  (``fakeregfile_128x64``).

A file that is missing, cut short or holds a statement that the script does not read fails the check
as well (``cannot compare``). The target builds nothing. ``ABSTRACT_FROZEN`` and ``ABSTRACT_ECO``
name the two build folders (``build/lane`` and ``build/eco/lane``).

Runs
----

The ECO lane was built in the same hours by the ECO flow, from a copy of the frozen lane's database
whose DEF is the frozen one (sha256 ``411068d5``). The check was run on the ECO lane as it then
stood (DEF ``7621e91a``, abstract ``92a6d4e8``) and on the frozen lane against itself. Each run took
9 to 11 s, nearly all of it reading the two DEFs.

.. list-table::
   :header-rows: 1

   * - ECO side
     - result
   * - ``build/eco/lane`` against ``build/lane``
     - PASS, 19 items equal: 949 pins in the same order, 955 pin shapes on M4 and M6, 10
       obstructions, 10 banks with the same place and orientation
   * - ``build/lane`` against itself
     - PASS, 19 items equal

The ECO lane's abstract is the frozen one byte for byte. The frozen abstract came from the routed
frozen lane, and the ECO only adds cells and wires inside the lane's obstructions, so its abstract,
written by the same view script, is unchanged.

Bad inputs
----------

Each bad input is a doctored copy of the frozen file, compared with the frozen lane.

.. list-table::
   :header-rows: 1

   * - ECO side
     - result
   * - abstract, pin ``in_m_count[0]`` moved up by 1 nm
     - FAIL, pin shapes and layers: ``frozen only: in_m_count[0] M4 RECT 0 20688 84 20712``
   * - abstract, pin ``in_m_count[1]`` moved from M6 to M5
     - FAIL, pin shapes and layers: ``ECO only: in_m_count[1] M5 RECT 0 20672 69 20704``
   * - abstract, width 294.66 um in place of 294.624 um
     - FAIL, size
   * - abstract, M3 obstruction removed
     - FAIL, obstructions: ``frozen only: M3 RECT 0 0 294624 62100``
   * - abstract, pin ``scan_out[3]`` renamed ``scan_out[4]``
     - FAIL, 4 items: pin names, pin order, pin shapes, pin ports
   * - abstract cut after 70,000 bytes
     - FAIL, cannot compare: ``statement from line 3702 has no end``
   * - abstract missing
     - FAIL, cannot compare: ``No such file or directory``
   * - DEF, bank ``u_buffer_v.u_rf0`` moved 0.432 um east (one macro grid step)
     - FAIL, macro place and orientation: ``FIXED 76896 2160 FN against FIXED 77328 2160 FN``
   * - DEF, bank ``u_buffer_m.u_rf0`` unmirrored (FN to N)
     - FAIL, macro place and orientation: ``FIXED 137376 2160 FN against FIXED 137376 2160 N``
   * - DEF cut inside its components
     - FAIL, cannot compare: ``no END DESIGN``

Every bad input failed with exit 1 and named the item that differs.

What the check leaves out
-------------------------

- The abstract is compared as the view script wrote it. A change inside the lane that the abstract
  does not show (wires under the obstructions, cells, the GDS) is the ECO sign-off's to judge, and
  the levels check matches the top's run to the lane's GDS.
- The DEF's own pin section is not compared separately: the abstract's pins are written from it.
- Only macros of class BLOCK are compared for place. Standard cells may move in an ECO.
- The ECO lane was still being built while these runs were made. The check must be run again on the
  ECO lane that the ECO build signs off.
