Flat timing in shift mode: the reset hold register
===================================================

The flat timing runs in shift mode (``make flat-timing``) met setup and hold at SS and FF, but
failed on the timer's constraint check, which listed one endpoint as unconstrained::

  == check_setup ==
  Warning: There are 2 input ports missing set_input_delay.
    ring_rst_n
    rst_n
  Warning: There is 1 unconstrained endpoint.
    u_reset_control.core_hold_n$_DFF_P_/D
  == end ==

Diagnosis
---------

In shift mode ``test_mode`` is held at 1, so the core reset synchronizer is bypassed and the D input
of ``core_hold_n`` comes from ``rst_n`` alone. ``rst_n`` asserts asynchronously and had no input
delay, only the 6 ns ``set_max_delay`` from the port. We loaded the flat session of the run and
asked the timer directly. The path is timed under the path delay (slack 5,725 ps at SS), and the
flag stayed when the bound was also given with ``-to`` at the register's D pin. The check counts an
endpoint as constrained only when an arrival clocked at a startpoint reaches it, and a path delay
from an unclocked port does not make one.

The flat session did not differ from the top alone here. The sign-off command's own audit of the
top in shift mode lists the same endpoint among the unconstrained ones and, separately, among the
timed ones (``build/signoff/ewu/timing/shift/SS/audit.tsv``)::

  unconstrained	endpoints	u_reset_control.core_hold_n$_DFF_P_/D
  timed	u_reset_control.core_hold_n$_DFF_P_/D

so the top alone passed, and only the project's flat check, which fails on any line of the
constraint check, showed it.

Fix
---

In test mode the tester drives both resets as data of the shift clocks, so the shift constraints
now launch ``rst_n`` at ``clk`` and ``ring_rst_n`` at ``ring_clk``, with an input delay of 0 at the
registers' mean clock arrival. The 6 ns bound from both ports still sets the requirement, and the
false hold path from them stays. The functional mode is unchanged: there the resets carry no input
delay, and the flat check accepts them as asynchronous inputs. The check itself is unchanged.

.. list-table:: Flat timing in shift mode (ps), before and after
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - reset bound slack
     - constraint check lines
     - result
   * - shift SS, before
     - +374.6
     - +13.8
     - +5,352.8
     - 2
     - FAIL
   * - shift SS, after
     - +372.2
     - +13.8
     - +4,746.2
     - 0
     - PASS
   * - shift FF, before
     - +425.9
     - +3.3
     - +5,592.6
     - 2
     - FAIL
   * - shift FF, after
     - +424.8
     - +3.3
     - +5,224.9
     - 0
     - PASS

Both rows after the fix are from the layouts of commit ``8d69ae9``. The bound's slack falls by
about 0.5 ns because the arrival now starts at the mean clock arrival. The flat figures of the
final layouts are in the sign-off runs record.
