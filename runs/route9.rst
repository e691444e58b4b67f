Route-9: make signoff with the repair's new hold pass
=====================================================

Route-9 is ``make signoff NUM_CORES=8`` from a fresh clone of commit
49961bc into an empty build folder, on the RTL of c8f0118 and with tree-6.
It differs from route-8 only in the repair on the routed database, whose
hold pass now keeps the 25 ps setup margin. The machine was slower than
route-8's. Every stage took 1.5 to 2 times as long, and detailed routing
used twice the CPU time for the same work:

.. list-table::
   :header-rows: 1

   * - stage
     - route-8
     - route-9
   * - synthesis
     - about 4 min
     - 6 min 35 s
   * - global placement
     - about 12 min
     - 17 min 25 s
   * - clock tree
     - about 16 min
     - 28 min 22 s
   * - global route and its repair
     - about 22 min
     - 38 min 16 s
   * - detailed route, 14 threads
     - 53 min, 41.2 GB
     - 1 h 50 min, 40.2 GB (76,609 s of CPU)
   * - repair on the routed database
     - about 15 min
     - about 33 min

Flow to detailed routing
------------------------

Up to global routing route-9 repeats route-8 exactly: 96,435 cells at
synthesis, 1,958 hold buffers at the tree, 1,418,976 um of global routes
without overflow, and -28.7 ps of setup and +5.0 ps of hold after the
global-route repair with its 176 hold buffers. Detailed routing did not
repeat it. With the same database and thread count it counted 39,278
markers after its first pass, where route-8 counted 38,869, and ended clean
in the seventh iteration as route-8 did::

    [INFO DRT-0199]   Number of violations = 39278.
    [INFO DRT-0199]   Number of violations = 6398.
    [INFO DRT-0199]   Number of violations = 4621.
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

Repair on the routed database
-----------------------------

The repair read its own extraction of the routed database, raised four
clock gates, repaired 131 slew misses (175 buffers, 18 cells resized), and
then met its setup margin and held it through the hold pass::

    ECO before repair (worst of both corners)
    worst slack max -20.8
    worst slack min -25.2
    [INFO RSZ-0094] Found 258 endpoints with setup violations.
        final |       0 |     148 |        5 |      0 |    10 |    +0.0% |   25.440 |        0.0 |        0.0 |      0 | u_dispatch.tracker\[14\].recent\[2\]$_SDFFE_PN0P_/D
    [INFO RSZ-0051] Resized 148 instances: 36 up, 0 up match, 0 down, 112 VT
    [INFO RSZ-0046] Found 10783 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 279 hold buffers.
    ECO after repair, before routing (worst of both corners)
    worst slack max 25.1
    worst slack min 8.6

.. list-table::
   :header-rows: 1

   * - repair
     - setup before routing (ps)
     - hold before routing (ps)
     - hold buffers
   * - route-8, hold pass with setup margin 0
     - +1.7
     - +9.8
     - 409
   * - route-8's routed database, hold pass with setup margin 25 ps (repair-8b)
     - +25.5
     - +9.8
     - 408
   * - route-9
     - +25.1
     - +8.6
     - 279

The hold pass now costs 0.3 ps of setup instead of 24 ps.

Route and final database
------------------------

The route of every net after the repair ended clean in its seventh
iteration, 1 h 43 min after it started (39,826 markers after the first
pass, then 6,606, 5,082, 93, 7, 7 and 0), and the antenna check found
nothing. The final database has 110,767 standard cells (taps, fill, decap
and macros aside).

Before sign-off we read the final database as the ECO round does: our own
extraction, which on route-6 read exactly what sign-off reads, and the
functional SDCs at 1.149 ns, in an OpenSTA session at SS and FF::

    ECO read at 1149 ps: setup at SS WNS 1.9 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 8.7 ps, TNS 0.0 ps, 0 endpoints

    g_engine[7].u_engine.alt_q[2]$_DFF_P_/D   1.92 (MET)
    g_engine[7].u_engine.alt_q[5]$_DFF_P_/D   2.27 (MET)
    u_resolve.record_ram.macro/wd_in[119]      8.74 (MET, hold at FF)

.. list-table::
   :header-rows: 1

   * - read
     - route-8
     - route-9
   * - repair, before its route: setup / hold
     - +1.7 / +9.8 ps
     - +25.1 / +8.6 ps
   * - final database, setup at SS
     - -12.2 ps (sign-off)
     - +1.9 ps (own extraction)
   * - final database, hold at FF
     - +11.6 ps (sign-off)
     - +8.7 ps (own extraction)

The route of every net took 23.2 ps of setup this time, against 14 ps on
route-8, so the 25 ps margin held with 1.9 ps to spare. Since the margin
was derived from route-6 and route-8, it is thin for a route that costs
this much, which is one more reason for a route that keeps the standing
wires.

Sign-off timing
---------------

The signoff command's slack check on route-9 reads exactly what our own
extraction read. Setup passes at every corner, by 1.9 ps at SS, and hold
passes by 8.7 ps at FF. Its only failed item is the pending row for setup,
which now has nothing left to cover and is removed::

    FAIL  slack        36 of 37 items passed, 1837 s
            fail pending/setup/func/SS: nothing fails under the pending row bolero_spt:slack:setup/func/SS: remove the row

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, worst (ps)
     - hold, worst (ps)
   * - func, SS
     - +1.9
     - +17.9
   * - func, TT
     - +50.8
     - +17.1
   * - func, FF
     - +62.4
     - +8.7
   * - shift, SS
     - +453.0
     - +17.9
   * - shift, FF
     - +662.5
     - +8.7

The whole run of the command took 1 h 17 min at ``-j 8`` and ends::

    SIGNOFF FAIL bolero_spt (not signed off): 25 passed; failed: slack; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failed check is the stale setup row above, so with it removed only
the mutants stay open (25 of 30 caught, the same five survivors as in
route-8). DRC, LVS, routing, electrical and IR drop (2.59% on VSS, 2.00% on
VDD) pass, and power on the workload is 134.8 mW at TT. The lock check
reads not applicable here because the clone had no lock folder beside it.

Own checks
----------

Our own checks end ``own checks: 3 passed, 1 open, 0 failed``. Scan shift
passes on all 10 chains (16,403 registers), the four-state simulation
passes, SLVT is 6.9% of 110,767 standard cells, utilization 52.7% and
aspect 1.600. The clock tree misses as on route-8, since the tree is the
same: ``core_clk`` 322.6 to 427.1 ps and 104.5 ps of skew at SS, 203.9 to
303.3 ps and 99.4 ps at FF, ``ev_clk`` 158.5 to 163.1 ps at SS. The whole
``make signoff`` took 7 h 19 min on this machine (22:59 to 06:18), against
about four hours for route-8. ``make views`` was not run.
