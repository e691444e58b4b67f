FIFO crossing exceptions in shift mode
=====================================

The match FIFO's bound (``set_max_delay -ignore_clock_latency``) and its hold
false path were written from clock to clock, in func.sdc and in shift.sdc. In
shift mode ``scan_en`` is free and has its budget on ``core_clk``, so the
exceptions also took its paths into the event side: the SE pins of the 103
flops of chain 9 and the test enable of the output register's clock gate.
Those paths lost their hold check, and their setup became a bound of one
shift period without clock latency or uncertainty. The written reason covers
only the FIFO's own paths.

Both SDCs now end the exceptions on the D pins of the synchronizers' first
stages (``wr_gray`` and ``phase`` into ``ev_clk``, ``rd_gray``, ``echo`` and
``flush_request`` into ``core_clk``) and of ``out_data``, which is the only
load of the FIFO words. Nothing else in either mode is excepted.

Runs
----

The database is ``3_3_place_gp.odb`` from ``make global-place`` of this tree
(CI's stage, 4 threads, 14 min 15 s for global placement), with chains of
1812 (eight), 1804 and 103 flops. An OpenROAD session read the SS Liberty
and each SDC with ideal clocks, once with the SDCs before the change and once
after.

.. list-table:: Shift mode, SS, ideal clocks
   :header-rows: 1

   * - paths
     - before
     - after
   * - ``scan_en`` to the 103 SE pins on ``ev_clk``, setup
     - group ``path delay``, worst slack 3,036.6 ps at ``out_data[49]/SE``
       (required 9,944.96 ps, no uncertainty)
     - group ``ev_clk``, worst slack 2,736.6 ps (required 9,644.96 ps, with
       300 ps of uncertainty)
   * - the same, hold
     - no path
     - worst slack 1,415.3 ps at ``echo[0]/SE``
   * - ``scan_en`` to ``u_out_gate`` (gating check)
     - setup in ``path delay``, no hold
     - setup 3,445.1 ps and hold 1,586.4 ps of slack, group ``ev_clk``
   * - crossing ends, 79 into ``ev_clk`` and 9 into ``core_clk``
     - bound, no hold
     - bound (``path delay``, 10,000 ps), no hold from the other clock
   * - ``scan_mode`` into the event side
     - no path (case analysis 1)
     - no path (case analysis 1)

``check_setup -verbose`` reports nothing in shift mode and in functional mode
(func.sdc with func_test.sdc), before and after. In functional mode both test
controls are held at 0, so no path from them exists there.

``signoff run signoff/bolero_spt.toml --early`` on the same database ended
with SIGNOFF PARTIAL both times: placement, exceptions (3 of 3 items),
constrained (19 of 19) and sdc (21 of 21) pass, and lock is N/A in a checkout
without the locked files beside it. The figure of excepted endpoints falls
from 560 to 352:

.. code-block:: text

   before: figures: timed_endpoints=88582 exceptions=11 excepted_endpoints=560 max_delays_ns=11.149
   after:  figures: timed_endpoints=88582 exceptions=11 excepted_endpoints=352 max_delays_ns=11.149

Not done
--------

The change is timed only on the placed database with ideal clocks. The next
whole sign-off should read 352 excepted endpoints where route-10's read 560,
and it records its figures with ``--record``.

In the flow
-----------

The flow writes its own SDC at each stage. The scan swap in the floorplan
makes every flop anew, so the exceptions, which name flop pins, lost their
ends there, and the stages up to the clock tree kept them as a bound from
each clock to every path and a hold false path from each clock (Route-12 on
the mended RTL, section Second placement). Reading the SDC again added the
exceptions on the new pins but kept the old ones, so the floorplan now
removes every exception from each clock (``unset_path_exceptions``) and then
reads the SDC again; its 2_floorplan.sdc then holds only the exceptions with
their 88 ends. Sign-off and our own checks read the project's
SDC on the final database, where every end is found.
