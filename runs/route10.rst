Route-10: make signoff from a clean checkout, with the finishing touch-up
========================================================================

Route-10 is ``make signoff`` (``NUM_CORES=8``, 14 threads for detailed
routing) from a fresh clone into an empty build folder, on the RTL of
c8f0118 and with tree-6. It started from commit 3e9e30b and was stopped
once, at the end of the clock tree stage, to take commit 9284865, which
changed only the 900 MHz round (round 1's buffer step). Every stage of the
base therefore equals a run from 9284865, and the base differs from route-9
only in the finishing touch-up on the routed database (specification,
section Repair on the routed database). The machine was about as fast
as route-8's:

.. list-table::
   :header-rows: 1

   * - stage
     - route-9
     - route-10
   * - synthesis
     - 6 min 35 s
     - 3 min 32 s
   * - global placement
     - 17 min 25 s
     - 10 min 5 s
   * - clock tree
     - 28 min 22 s
     - 16 min 21 s
   * - global route and its repair
     - 38 min 16 s
     - 27 min 7 s
   * - detailed route, 14 threads
     - 1 h 50 min, 40.2 GB
     - 1 h 7 min 36 s, 41.2 GB
   * - repair on the routed database
     - about 33 min
     - about 13 min
   * - route of every net after the repair
     - 1 h 43 min
     - 1 h 1 min
   * - touch-up, final report and GDS
     - (no touch-up)
     - 19 min

The base took 3 h 42 min from the clone to its GDS (22:55 to 02:37), and
its sign-off run 1 h 8 min at ``-j 7``, beside the 900 MHz round.

Flow to detailed routing
------------------------

Up to global routing route-10 repeats route-9: 96,435 cells at synthesis,
and -28.7 ps of setup and +5.0 ps of hold after the global-route repair.
Detailed routing again counted about 650 markers fewer after its first
pass than route-9 did, and ended clean in its sixth iteration::

    [INFO DRT-0199]   Number of violations = 38625.
    [INFO DRT-0199]   Number of violations = 6322.
    [INFO DRT-0199]   Number of violations = 4799.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Repair, its route and the touch-up
----------------------------------

The repair read its own extraction of the routed database, put buffers at
nine ports, raised four clock gates and met its margins::

    ECO before repair (worst of both corners)
    worst slack max -18.2
    worst slack min -23.6
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 144 instances: 32 up, 0 up match, 0 down, 112 VT
    ECO after repair, before routing (worst of both corners)
    worst slack max 25.4
    worst slack min 10.6

The route of every net that follows ended clean after five passes (40,304,
6,497, 4,964, 102 and 0 markers) and took 27.8 ps of setup, more than the
23.2 ps of route-9 and beyond the 25 ps margin. The touch-up then read one
endpoint at -2.4 ps and took seven cells on that path to SLVT::

    ECO touch-up start: setup at SS WNS -2.4 ps, TNS -2.4 ps, 1 endpoints; hold at FF WNS 9.8 ps, TNS 0.0 ps, 0 endpoints
    ECO touch-up threshold pass 1, 7 cells: setup at SS WNS 9.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 9.8 ps, TNS 0.0 ps, 0 endpoints
    ECO touch-up: 7 cells changed threshold, SLVT 7647 of 110751 counted cells (6.9%)

.. list-table::
   :header-rows: 1

   * - read
     - route-9
     - route-10
   * - repair, before its route: setup / hold
     - +25.1 / +8.6 ps
     - +25.4 / +10.6 ps
   * - after the route of every net: setup at SS
     - +1.9 ps
     - -2.4 ps
   * - after the touch-up (7 cells): setup at SS / hold at FF
     - (none)
     - +9.1 / +9.8 ps
   * - final database, standard cells
     - 110,767
     - 110,751

Without the touch-up this base would have missed setup by 2.4 ps, which
is the case that the touch-up was written for.

Sign-off
--------

The signoff command (``--record``) ends::

    SIGNOFF OPEN bolero_spt (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but the mutants, which stay at 25 of 30 with the same
five survivors (pending row ``mutants``). Its slack check reads exactly
what the touch-up read:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, worst (ps)
     - hold, worst (ps)
   * - func, SS
     - +9.1
     - +16.2
   * - func, TT
     - +50.8
     - +15.3
   * - func, FF
     - +62.4
     - +9.8
   * - shift, SS
     - +447.9
     - +16.2
   * - shift, FF
     - +662.5
     - +9.8

DRC, LVS, routing (0 router markers), electrical and IR drop (2.59%) pass,
and power on the workload is 134.8 mW at TT. The run wrote its figures to
``runs/signoff.csv``.

Release run of the base
-----------------------

On the same build, ``make signoff-base SIGNOFF_FLAGS=--release`` ran the
command with the release bars (1 h 6 min at ``-j 7``, beside the 900 MHz
round's route). Every figure lies within 2% of the rows that the record run
had just written, and the only failed check is the mutants, which a
release run no longer takes as open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bolero_spt (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

So the base is signed off in every check but the mutant score (25 of 30
caught, bar 26), which stays on the pending list with its five survivors.
