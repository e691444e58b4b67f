900 MHz timing ECO
==================

The 900 MHz grade is made from the routed base by scripted rounds. Each
round is an OpenROAD script in ``eco/`` that works on a copy of the
database before it, round 1 on the base's final database, and writes its
own database into a flow variant of its own, where the flow's final report
and GDS follow. The last round is signed off with
``signoff/bolero_spt_900.toml``. The base is never written. The rounds were
planned from route-6's paths at 1.111 ns (the record "Route-6's paths at
900 MHz").

A round changes thresholds only, so every wire stands. The first round 1
also resized, buffered and added hold buffers, and it ran on route-6 without
a route (section Round 1 on route-6, before the cut below). Its new and
resized cells needed a route of their nets, and the route that keeps the
standing wires failed on the base (Repair with standing wires). A route of
every net would move the clock tree's wires, which the freeze keeps, and on
route-6 it cost 13 to 14 ps of setup. On route-6 the threshold swaps alone
reached +1.3 ps at 1.111 ns, so the round was cut down to them.

The round
---------

The round loads both corners (SS and FF), extracts the database as sign-off
does (or reads sign-off's SPEF of the same database), and times the
functional SDCs as sign-off reads them, with ``CORE_PERIOD_PS`` at 1111.
Registers, macros, the clock tree's cells and the taps are marked
untouchable. It then works in this order:

.. list-table::
   :header-rows: 1

   * - step
     - what it changes
     - why
   * - setup
     - every RVT or LVT cell on a path under 5 ps of setup slack at SS goes
       to SLVT, in up to four passes
     - the twins share footprint and pins, so no wire moves and the
       extracted parasitics stay valid
   * - hold
     - every SLVT or LVT cell on a path under 5 ps of hold slack at FF goes
       one threshold slower, where the setup slack through it is at least
       10 ps, in up to four passes
     - the faster cells can take hold slack from paths that share them
   * - checks
     - the count against the cap, no register, macro, clock-tree cell or tap
       changed, no net changed
     - a round keeps every wire

Make targets
------------

``make eco900`` builds the round, and ``make signoff-900`` signs it off
alone. ``make signoff`` builds both grades and runs the signoff command on
both configurations side by side, then our own checks on both databases.
``make eco900-paths`` repeats the path analysis, and ``make views`` writes
the views of both grades.

.. list-table::
   :header-rows: 1

   * - file in ``eco900_1``
     - made by
   * - ``6_0_start.odb``
     - a copy of the base's ``6_final.odb``
   * - ``6_0_round.odb``, ``.sdc``, ``.changed``
     - ``eco/round1.tcl`` (the database, the SDC that it timed and the
       running total)
   * - ``6_1_fill.odb``, ``6_1_fill.sdc``, ``6_final.sdc``
     - copies of the round's database and SDC, since no wire changed
   * - ``6_final.odb``, ``.v``, ``.spef``
     - ORFS ``do-6_report`` with ``FLOW_VARIANT=eco900_1``
   * - ``6_final.gds``
     - ORFS ``do-gds`` with the same variant

Round 1 on route-9
------------------

Round 1 ran by hand on a copy of route-9's final database (commit of the
base count, 110,767 standard cells), with the commands of ``make eco900``'s
round step and 4 threads, and with its own extraction, because route-9's
sign-off had not run. It took 11 minutes::

    ECO round 1 start: setup at SS WNS -35.0 ps, TNS -2002.2 ps, 172 endpoints; hold at FF WNS 8.7 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1 threshold pass 1, 845 cells: setup at SS WNS -11.1 ps, TNS -54.4 ps, 18 endpoints; ...
    ECO round 1 threshold pass 2, 34 cells: setup at SS WNS -3.6 ps, TNS -8.6 ps, 3 endpoints; ...
    ECO round 1 threshold pass 3, 14 cells: setup at SS WNS -3.3 ps, TNS -4.1 ps, 2 endpoints; ...
    ECO round 1 threshold pass 4, 4 cells: setup at SS WNS -3.3 ps, TNS -3.4 ps, 2 endpoints; ...
    ECO round 1: 0 threshold swaps for hold
    ECO round 1 end: setup at SS WNS -3.3 ps, TNS -3.4 ps, 2 endpoints; hold at FF WNS 6.8 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1: SLVT 8535 of 110767 counted cells (7.7%)
    ECO round 1: 0 added, 0 removed, 0 resized, 897 re-thresholded, 0 moved; 897 of the cap of 3323 (27.0%)

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS, WNS
     - TNS
     - failing endpoints
     - hold at FF, WNS
     - changed instances
   * - start (route-9 at 1.111 ns)
     - -35.0 ps
     - -2,002.2 ps
     - 172
     - +8.7 ps
     - 0
   * - threshold passes (897 cells to SLVT)
     - -3.3 ps
     - -3.4 ps
     - 2
     - +6.8 ps
     - 897 (27.0% of the cap)

The swaps took 31.7 ps off the worst path and left two endpoints, read on
the round's database with the same extraction::

    g_engine[2].u_engine.m_seq[31]$_DFF_P_/D   -3.26 (VIOLATED)
    u_dispatch.tracker[13].recent[1]$_SDFFE_PP0P_/D   -0.11 (VIOLATED)

Every cell of the first path is SLVT already, its launching register
(``found``) too. It is the engine's match sequence (``m_seq <= a_seq +
pass_match_off``), where ``found`` selects the 6-bit offset, so the select
enters at the low end of the sum and ripples through five MAJ cells and
eleven OR cells to bit 31. Thresholds cannot mend it. A larger OR cell
needs a new wire, and so does the restructuring that the specification
allows on the sequence cones: two sums, one for each offset, selected by
``found`` at the output, which moves the late signal to the end of the
cone. Hold needed no slower cell. SLVT rose from 6.9% to
7.7% of cells. The round database has not been finished, streamed or signed
off, so these are the round's own figures, on its own extraction of the
routed base, which read the same as sign-off's on route-6.

Sign-off at 900 MHz
-------------------

``signoff/bolero_spt_900.toml`` includes ``signoff/bolero_spt_900.limits.toml``,
which ``scripts/eco900_limits.py`` writes from the locked limits. Only the
functional ``core_clk`` entry differs (1.111 ns, 33.4 ps of setup
uncertainty), and the script stops if the result differs anywhere else or
if it finds no such entry. ``make signoff-900`` checks that the committed
copy is still what the locked file gives. What both configurations share
(macros, scan, shift budgets, coverage, crossings) now lives in
``signoff/bolero_spt_common.toml``, and the base's configuration reads the
same as before. The ``[frozen]`` table holds the last round against the
base's database (ports, pins, pin order, outline, clock tree and logic),
and two goals of its own bound the period to 1.111 ns and the changed
instances to 3,126.

``signoff validate`` accepts both configurations and the generated limits.
In a scratch clone placed beside a copy of the lock folder, ``--only lock``
passed on both configurations. For the 900 MHz one sign-off notes that it
includes no locked limits file, so its limits are its own::

    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own

Sign-off therefore does not tie the 900 MHz limits to the locked ones, and
only ``scripts/eco900_limits.py --check`` does, in CI and in ``make
signoff-900``.

Round 1 on route-6, before the cut
----------------------------------

Round 1, as of commit da9930b, when it still resized and buffered, ran on a copy of route-6's ``6_final.odb``
with sign-off's SPEF of route-6 for SS and FF, on 3 threads, in 6 min 45 s
and at 6.0 GB. Earlier runs of the same edits gave the same figures::

    ECO_IN=build/trial/6_0_start.odb ECO_OUT=build/trial/round1.odb \
    ECO_SPEF_DIR=<route-6 sign-off>/parasitics openroad -threads 3 eco/round1.tcl

Nets that the sizing and the buffers changed are timed on placement
estimates, and every other net, the re-thresholded cells' too, on the
extracted wires. Nothing was routed.

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS, WNS
     - TNS
     - failing endpoints
     - hold at FF, WNS
     - TNS
     - failing endpoints
   * - start (route-6)
     - -39.0 ps
     - -2,166.9 ps
     - 197
     - -8.7 ps
     - -35.0 ps
     - 8
   * - threshold pass 1 (1,010 cells)
     - -11.6 ps
     - -232.5 ps
     - 35
     - -8.7 ps
     - -35.0 ps
     - 8
   * - threshold pass 2 (46 cells)
     - -1.2 ps
     - -5.1 ps
     - 7
     - -8.7 ps
     - -35.0 ps
     - 8
   * - threshold passes 3 and 4 (18 cells)
     - +1.3 ps
     - 0
     - 0
     - -8.7 ps
     - -35.0 ps
     - 8
   * - sizing (15 cells)
     - +10.8 ps
     - 0
     - 0
     - -8.7 ps
     - -35.0 ps
     - 8
   * - buffering
     - +10.8 ps
     - 0
     - 0
     - -8.7 ps
     - -35.0 ps
     - 8
   * - hold repair (69 buffers)
     - +10.8 ps
     - 0
     - 0
     - +5.0 ps
     - 0
     - 0
   * - legalizing (end)
     - +10.8 ps
     - 0
     - 0
     - +5.0 ps
     - 0
     - 0

The threshold swaps did nearly all of it. Sizing raised 13 drivers and
swapped two more thresholds, the buffering step found nothing under the
margin, and hold repair buffered 70 endpoints under its 5 ps margin, the
seven scan links among them. The legalizer moved only the 80 new and
resized cells, 30.3 um in all and 9.3 um at most::

    ECO round 1 end: setup at SS WNS 10.8 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 5.0 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1: SLVT 9325 of 104275 counted cells (8.9%)
    ECO round 1: 69 added, 0 removed, 11 resized, 1075 re-thresholded, 0 moved; 1155 of the cap of 3126 (36.9%)
    ECO round 1: 164 nets to route again

A cell that was both swapped and sized counts once. The incremental route
would have 164 nets to lay again, those of the 69 buffers and the 11 resized
cells. SLVT rose from 7.9% to
8.9% of cells, against the limit of 35%.

Sign-off's ``frozen`` check on the trial's database, with the 900 MHz
configuration (``signoff run signoff/bolero_spt_900.toml -D round=... --only
frozen,goals``, the round's database linked in as a variant), passed all six
items, and its goal counted 1,160 instances against the cap::

    PASS  frozen       6 of 6 items passed, 174 s
    figures: cells_added 69, cells_removed 0, cells_resized 1086, cells_moved 5, nets_rerouted 2604

Sign-off counts five resized cells as moved too, so its total is five
above the round's own. The other goals had no figures in that partial run.

Route-6 at 900 MHz in sign-off
------------------------------

``signoff run signoff/bolero_spt_900.toml -D round=base --only sdc,slack``
timed route-6's own database under the 900 MHz configuration. Its SDC read
``core_clk`` at 1.111 ns with 33.4 ps of setup uncertainty, and its setup
figure is the one that the path analysis and round 1 started from::

    fail setup/func/SS: -0.039043 ns (at least 0), g_engine[6].u_engine.n_pick[2]$_DFF_P_/QN
         to g_engine[6].u_engine.b_byte[0]$_DFFE_PP_/D; 197 of 37610 endpoints miss, by 2.167 ns in all
    fail hold/func/FF: -0.008738 ns (at least 0), ...; 8 of 37593 endpoints miss, by 0.03496 ns in all

Hold at FF and TT, in both modes, is route-6's at 870 MHz. Setup at TT and
FF passes. The sdc check passed all 21 items against the 900 MHz limits, so
the functional SDC with ``CORE_PERIOD_PS`` at 1111 gives the period, the
uncertainty and every port budget that they ask for::

    PASS  sdc          21 of 21 items passed, 2154 s
    figures: period_ns=1.111 setup_slack_ns=-0.039043 hold_slack_ns=-0.008738

Round 2's script, since dropped
-------------------------------

Round 2 was to mend what round 1's route cost. To try the script it ran on
the same copy of route-6, with its own extraction in place of sign-off's
SPEF and round 1's 1,155 instances as the running total. Its extraction read
exactly sign-off's figures at the start (-39.0 ps, -2,166.9 ps, 197
endpoints, and -8.7 ps at FF). With its 5 ps margin it swapped 931 cells
and resized five, for +5.1 ps at SS and +5.0 ps at FF. The threshold swaps
alone reached +1.3 ps in both rounds. With no route there is nothing for a
second round to mend, so it was dropped with the cut.

The rounds' own checks
----------------------

A round stops when a driven net has no extracted parasitics, when round 1
finds a base of another count than the one the cap was derived from, when
a net changed, when the rounds' total passes the cap, and when a register,
macro, clock-tree cell or tap changed. ``eco/selftest.tcl`` (``make
eco900-selftest``) gives each check a bad input on the base's database. On
route-9 it ran by hand, with our own SS extraction of route-9 less its
1,000th net in place of sign-off's, since route-9's sign-off had not
finished: one cell taken out of the count, one cell moved by 54 database
units, a total one over the cap, and one clock gate swapped to SLVT. Each
one stopped its check::

    selftest annotation: fails as it must (ECO: 1 drivers without full parasitics)
    selftest base: fails as it must (ECO: the base has 110766 counted cells, not 110767)
    selftest wires: fails as it must (ECO: 2 nets changed, and a round must keep every wire)
    selftest cap: fails as it must (ECO: the rounds change 3324 instances, over 3% of the base)
    selftest sinks: fails as it must (ECO: ctree_gate_349 changed, and the clock tree and its sinks must stay)
    selftest: every check failed on its bad input

The first run stopped at the last case with ODB-0368, because the swap
itself was refused on an untouchable cell. The self-test now clears the
flag on that one cell first, as a faulty round would have to.

The limits generator stops on a locked file without a functional
``core_clk`` entry, and ``--check`` fails on a copy whose period was put
back to 1.149 ns.

Faults met on the way
---------------------

- The first sizing stopped with EST-0104 (inconsistent parasitics state),
  because the threshold swaps go straight into the database. The round now
  reads the parasitics again after the swaps, and its figures did not move.
- The resizer then crashed in the global router's ``addDirtyNet`` on its
  first resize. ``global_route -start_incremental`` right after the load
  lets the router follow the changes, and the round ran through.
- Hold repair stopped with RSZ-3009 while the registers were untouchable,
  since it left out every load of such a cell. Registers and macros are
  freed for hold repair alone, and a register, clock gate or macro that
  changes after all stops the round.
- Three of our sessions were killed by the machine's memory pressure
  (signal 9) and were run again: a round 1 trial, the self-test and the
  first sign-off timing run on route-6 at 900 MHz.

What is not done
----------------

- Round 1 on route-9 leaves two endpoints failing at 1.111 ns, and no
  round with a new wire exists, since the route that keeps the standing
  wires has not been made to work.
- The round's database has not been put through the final report or
  streamed, and the full sign-off at 900 MHz has not run, only its slack
  and sdc checks on route-6 and its frozen check on the earlier round 1's
  trial. The round does not time the TT corner, the shift mode or the scan
  enable's paths.
- ``make eco900`` and ``make signoff`` with both grades were not run as a
  whole. Round 1's step ran by hand with the same commands.
