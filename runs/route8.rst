Route-8: make signoff from a clean checkout
===========================================

Route-8 is ``make signoff NUM_CORES=8`` from a fresh clone of commit
8d54d61 into an empty build folder, on the RTL of c8f0118 and with tree-6
(lines on M6 and M7). It ran from start to end without a stop: 3 h 1 min to
the GDS, 43 minutes of the signoff command and 4 minutes of our own checks.
Detailed routing and its repeat ran with 14 threads. Tree trials ran beside
it on copies of its placed database, so the stage times are not those of an
idle machine.

The signoff command ends::

    SIGNOFF FAIL bolero_spt (not signed off): 24 passed; failed: slack, electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Our own checks end ``own checks: 3 passed, 1 open, 0 failed``, the open one
being the clock tree. The ``electrical`` check and three ``slack`` items fail
only because their pending rows no longer have anything to cover: hold and
slew now pass, and those rows are removed.

Flow to detailed routing
------------------------

Synthesis gives 96,435 cells. Global routing finished without overflow at
1,418,976 um, and its repair left -28.7 ps of setup and +5.0 ps of hold.
The tree stage inserted 1,958 hold buffers against route-7's 1,652. The
placement repair's fanout limit held: the largest signal fanout in the final
database is 81 loads on one BUFx10 (219.2 ps of slew at FF), and every other
net of the ten largest has 50 to 61 (``scripts/fanout_report.tcl`` at FF on
sign-off's parasitics). Detailed routing ended clean in the seventh
iteration after 53 minutes, at 41.2 GB::

    [INFO DRT-0199]   Number of violations = 38869.
    [INFO DRT-0199]   Number of violations = 6277.
    [INFO DRT-0199]   Number of violations = 5081.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Repair on the routed database
-----------------------------

The repair read its own extraction before any edit::

    ECO before repair (worst of both corners)
    worst slack max -18.5
    worst slack min -22.9

against -69.8 and -86.5 ps on route-7, whose routed skew was 200 ps. Its
setup pass met the 25 ps margin (``final ... 25.741``, 138 cells resized, 110
of them to a faster threshold, 6 buffers). The hold pass then found 10,811
endpoints inside the 20 ps hold margin, inserted 409 buffers, and stopped
short of it::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO after repair, before routing (worst of both corners)
    worst slack max 1.7
    worst slack min 9.8

The hold buffers took 24 ps of the setup margin, because the hold pass
keeps setup above zero, not above the setup margin. The route of every net
then ended clean in its fifth iteration.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - route-6 (RTL of 684a835)
     - route-8 (RTL of c8f0118)
   * - setup at SS, func
     - -2.1 ps on 1 endpoint
     - -12.2 ps on 7 of 37,242 endpoints, TNS -27.9 ps
   * - hold at every corner, both modes
     - -8.7 ps at FF on 8 endpoints
     - pass, worst +11.6 ps
   * - slew at FF
     - 35 pins over 320 ps (331.8 ps)
     - pass
   * - equivalence
     - pass
     - pass, 6 of 6
   * - bench, gate-level
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - mutants
     - 22 of 30
     - 25 of 30, 19 of 20 in control
   * - DRC, LVS, routing, IR
     - pass
     - pass
   * - power at TT, workload
     - 134.8 mW
     - 134.8 mW
   * - ``core_clk`` at SS (own check)
     - 319.2 to 416.9 ps, skew 97.7 ps
     - 325.1 to 427.9 ps, skew 102.9 ps
   * - ``core_clk`` at FF (own check)
     - 198.0 to 284.4 ps, skew 86.4 ps
     - 203.9 to 303.6 ps, skew 99.8 ps

The worst setup paths at SS (sign-off's report, one path per endpoint)::

    -12.2  g_engine[5].u_engine.b_byte[2]   to g_engine[5].u_engine.c_class[0]
     -6.3  u_resolve.rec_pointer[0]         to u_resolve.record_ram.macro
     -5.7  u_resolve.rec_pointer[0]         to u_resolve.record_ram.macro
     -2.7  u_resolve.rec_pointer[0]         to u_resolve.record_ram.macro
     -0.8  g_engine[5].u_engine.c_off[0]    to g_engine[5].u_engine.m_seq[31]

Our own checks: scan shift passes on all 10 chains (16,403 registers), the
four-state simulation passes, SLVT is 6.9% of 110,757 standard cells,
utilization 52.7% and aspect 1.600. The clock tree misses at every corner
and mode (Clock tree settings (cts-1), section Tree-6 detailed-routed).

Diagnosis and fix
-----------------

Hold and slew are closed at their causes: the chain order by subtree and
the fanout limit in placement now reach sign-off. The setup miss comes from
the repair's own order. Its hold pass spent 24 ps of setup margin on paths
that the setup pass had just cleared, because ``repair_timing -hold`` keeps
setup above its own ``-setup_margin``, which the flow left at zero. The
route's usual 13 to 14 ps then took the rest.

The hold pass now gets the repair's setup margin of 25 ps. The repair stage
alone was run again with that change on a copy of route-8's routed database
(3 threads, where ``make signoff`` uses 14)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 408 hold buffers.
    ECO after repair, before routing (worst of both corners)
    worst slack max 25.5
    worst slack min 9.8

.. list-table::
   :header-rows: 1

   * - repair on route-8's routed database
     - setup before routing (ps)
     - hold before routing (ps)
     - hold buffers
   * - hold pass with setup margin 0 (route-8)
     - +1.7
     - +9.8
     - 409
   * - hold pass with setup margin 25 ps
     - +25.5
     - +9.8
     - 408

The hold pass reaches the same +9.8 ps with one buffer fewer and leaves the
setup margin whole. The route of every net, the finishing steps and
sign-off have not been run on this database, so the setup row stays open
until a clean ``make signoff`` of the new flow reads it.

Not run in route-8: ``make views``, the 900 MHz rounds, and a detailed
route of any tree other than tree-6.
