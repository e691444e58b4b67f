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

A round changes thresholds first, which keeps every wire, and makes a cell
larger only where a path's cells are all SLVT already. The nets of the
larger cells are then routed again around every standing wire, which stays
as it was (Repair with standing wires, section Standing nets as fixed
metal), so the clock tree's wires and every other net keep their
extraction. The first round 1 also buffered and added hold buffers, and it
ran on route-6 without a route (section Round 1 on route-6, before the cut
below). A route of every net would move the clock tree's wires, which the
freeze keeps, and on route-6 it cost 13 to 14 ps of setup, so the round was
cut down to threshold swaps while no route kept the standing wires. The
threshold swaps alone left route-9 3.3 ps short on two endpoints (section
Round 1 on route-9, thresholds only), and the larger cells came back with
the route that keeps the standing wires.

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
       to SLVT, in up to eight passes
     - the twins share footprint and pins, so no wire moves and the
       extracted parasitics stay valid
   * - larger cells
     - on the worst path to an endpoint still under 5 ps, each cell is
       tried at every larger drive of its family and threshold; the change
       that gains the most there stays, unless another endpoint ends worse
       than the step's start and under the margin; up to 40 cells
     - a path whose cells are all SLVT has no faster twin left
   * - buffers
     - where an endpoint is still under 5 ps and no larger cell gains, the
       resizer's setup repair on the endpoints under 5 ps, with the flow's
       usable cells, no pin swap and no gate clone
     - a driver whose load no larger size carries needs its loads split
   * - hold
     - every SLVT or LVT cell on a path under 5 ps of hold slack at FF goes
       one threshold slower, where the setup slack through it is at least
       10 ps, in up to four passes; a pass that leaves setup at SS below
       its start and 5 ps is taken back
     - the faster cells can take hold slack from paths that share them
   * - hand-off to the route
     - the fill goes, the new and larger cells are legalized with every
       other cell locked, and their nets lose their wires
     - a larger cell has another footprint and other pin shapes, and a new
       buffer has no place and no wires yet
   * - checks
     - the count against the cap, no register, macro, clock-tree cell or
       tap changed, every changed net without its wire
     - the route lays exactly those nets
   * - route (``eco/route.tcl``, a session of its own)
     - the nets without wires, around every standing wire held as fixed
       metal; the fill back; extraction and the slack at 1.111 ns
     - it stops on a marker, an antenna violation, a standing wire that
       changed or a cell other than fill that changed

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
   * - ``6_0_edit.odb``, ``.sdc``, ``.changed``, ``.nets``, ``.fill``
     - ``eco/round1.tcl`` (the database with the changed nets unrouted, the
       SDC that it timed, the running total, the nets to route and the fill
       cells)
   * - ``6_0_round.odb``, ``.sdc``, ``_in.spef``
     - ``eco/route.tcl`` (the routed database, its SDC and its extraction)
   * - ``6_1_fill.odb``, ``6_1_fill.sdc``, ``6_final.sdc``
     - copies of the routed database and its SDC, since the route puts the
       fill back
   * - ``6_final.odb``, ``.v``, ``.spef``
     - ORFS ``do-6_report`` with ``FLOW_VARIANT=eco900_1``
   * - ``6_final.gds``
     - ORFS ``do-gds`` with the same variant

Round 1 on route-9
------------------

Round 1 ran on a copy of route-9's final database (110,767 standard cells)
with our own extraction of that database read through ``ECO900_SPEF_DIR``
(written by the run in section Round 1 on route-9, thresholds only), 4
threads for the round and 14 for the route. The round's step ran from the
working tree of commit 5fd5054 before its last edits, which only changed
comments, moved the extraction into a shared procedure and made round 1
take its base count from the database (the same 110,767 here). The route
that counts ran with ``eco/route.tcl`` as in commit c46479f; an earlier run
of it, which extracted before writing its database, read the same figures
(section Faults met on the way)::

    ECO round 1 start: setup at SS WNS -35.0 ps, TNS -2002.2 ps, 172 endpoints; hold at FF WNS 8.7 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1 threshold pass 1, 845 cells: setup at SS WNS -11.1 ps, TNS -54.4 ps, 18 endpoints; ...
    ECO round 1 threshold pass 2, 34 cells: setup at SS WNS -3.6 ps, TNS -8.6 ps, 3 endpoints; ...
    ECO round 1 threshold pass 3, 14 cells: setup at SS WNS -3.3 ps, TNS -4.1 ps, 2 endpoints; ...
    ECO round 1 threshold pass 4, 4 cells: setup at SS WNS -3.3 ps, TNS -3.4 ps, 2 endpoints; ...
    ECO round 1 threshold pass 5, 8 cells: setup at SS WNS -3.3 ps, TNS -3.3 ps, 1 endpoints; ...
    ECO round 1 threshold pass 8, 2 cells: setup at SS WNS -3.3 ps, TNS -3.3 ps, 1 endpoints; ...
    ECO round 1: 914 threshold swaps
    ECO round 1: _098053_ AO21x1_ASAP7_75t_SL to AO21x2_ASAP7_75t_SL, g_engine[2].u_engine.m_seq[31]$_DFF_P_/D from -3.26 to 9.62 ps
    ECO round 1: _133872_ OR2x2_ASAP7_75t_SL to OR2x6_ASAP7_75t_SL, u_dispatch.tracker[13].recent[1]$_SDFFE_PP0P_/D from 2.13 to 4.40 ps
    ECO round 1: _111627_ OR3x1_ASAP7_75t_SL to OR3x2_ASAP7_75t_SL, g_engine[6].u_engine.m_seq[31]$_DFF_P_/D from 4.19 to 17.56 ps
    ECO round 1: _133379_ AND2x2_ASAP7_75t_SL to AND2x4_ASAP7_75t_SL, u_dispatch.tracker[13].recent[1]$_SDFFE_PP0P_/D from 4.40 to 5.63 ps
    ECO round 1 after larger cells: setup at SS WNS 5.0 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.8 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1: 0 threshold swaps for hold
    ECO round 1: 14 nets to route
    ECO round 1: SLVT 8552 of 110767 counted cells (7.7%)
    ECO round 1: 0 added, 0 removed, 4 resized, 914 re-thresholded, 0 moved; 918 of the cap of 3323 (27.6%)
    keep_wires: 113566 nets held as fixed metal, 2461661 shapes
    keep_wires: all 113566 standing wires unchanged
    ECO route: 14 nets routed, every standing wire unchanged
    ECO after the route: setup at SS WNS 3.0 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.8 ps, TNS 0.0 ps, 0 endpoints

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS, WNS
     - TNS
     - failing endpoints
     - hold at FF, WNS
     - TNS
     - changed instances
   * - start (route-9 at 1.111 ns)
     - -35.0 ps
     - -2,002.2 ps
     - 172
     - +8.7 ps
     - 0
     - 0
   * - threshold passes (914 cells to SLVT)
     - -3.3 ps
     - -3.3 ps
     - 1
     - +6.8 ps
     - 0
     - 914
   * - larger cells (4)
     - +5.0 ps
     - 0
     - 0
     - +6.8 ps
     - 0
     - 918 (27.6% of the cap)
   * - route of 14 nets, own extraction
     - +3.0 ps
     - 0
     - 0
     - +6.8 ps
     - 0
     - 918 (27.6% of the cap)

The passes beyond the fourth took the second endpoint,
``u_dispatch.tracker[13].recent[1]``, from -0.11 ps to +2.1 ps with 17 more
swaps. The match sequence sum of engine 2 (``m_seq <= a_seq +
pass_match_off``, where the launching register ``found`` selects the 6-bit
offset and the select ripples through five MAJ cells and eleven OR cells to
bit 31) had every cell at SLVT; the AO21 after the select's inverter,
which drives 8.4 fF over three loads, made twice as strong, took it from
-3.26 to +9.62 ps. The same sum
in engine 6 and the tracker bit, each under the 5 ps margin, got one and two
larger cells. No path needed the majority restructuring that the
specification allows, and no hold swap was needed. The detailed route took
2 min 2 s on 14 threads (38 markers after the first pass, 0 after the
second, 9.1 GB at most), with no antenna violation, and the new wires took
2.0 ps of the margin.

Round 1 on route-9, thresholds only
-----------------------------------

The round as it stood before, with four threshold passes and no larger
cells, ran the same way on the same database in the previous session::

    ECO round 1 end: setup at SS WNS -3.3 ps, TNS -3.4 ps, 2 endpoints; hold at FF WNS 6.8 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1: 0 added, 0 removed, 0 resized, 897 re-thresholded, 0 moved; 897 of the cap of 3323 (27.0%)

It left ``g_engine[2].u_engine.m_seq[31]`` at -3.26 ps and
``u_dispatch.tracker[13].recent[1]`` at -0.11 ps.

Sign-off of eco900-r9
---------------------

The routed round's database went through the flow's final report and GDS
(ORFS ``do-6_report`` and ``do-gds`` with ``FLOW_VARIANT=eco900_1``, by
hand with the make step's commands, 14 min 9 s together), and then
``signoff run signoff/bolero_spt_900.toml -D round=eco900_1 -j 13`` ran on
it in a scratch checkout of this commit's configuration, the build folder
being route-9's (1 h 20 min 55 s). Its verdict was SIGNOFF FAIL, with 25 checks passed, routing, drc and
record failed and the mutants open::

    SIGNOFF FAIL bolero_spt_900 (not signed off): 25 passed; failed: routing, drc, record; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 36 of 36: setup at SS +3.0 ps (``u_dispatch.tracker[12].recent[1]``),
       at TT +50.8 ps, at FF +62.4 ps; hold at FF +6.8 ps
       (``u_resolve.record_ram.macro/wd_in[68]``), at SS +17.9 ps; shift
       mode passes with the same hold and 453.0 ps of setup at SS
   * - frozen
     - pass, 6 of 6 against route-9's final database (ports, pins, pin
       order, outline, clock tree, logic)
   * - lvs
     - pass, 7 of 7
   * - drc
     - fail, 3 of 5: one M2.S.6 and one M3.S.6 (corner-to-corner spacing of
       20 nm), at (190.29, 132.20) and (214.59, 138.81) um, in 183 of the
       die's 912 windows
   * - routing
     - fail, 4 of 6: six corner spacings, one on M2 (``_032758_`` and
       ``ctree_leaf_227_net`` at 190.290, 132.201 um) and five on M3
       (new wires of ``_013110_``, ``_014473_``, ``_050327_`` twice and
       ``net22505`` against held nets)
   * - record
     - error: the run was not made with ``--record``, so runs/signoff.csv
       has no rows for the 900 MHz configuration; ``make signoff-900`` now
       records
   * - power, ir
     - pass: 136.7 mW on the workload at 1.111 ns (8,616 nJ over 63.04 us),
       macros 112.6 mW; drop 2.07% on VDD and 2.66% on VSS
   * - mutants
     - open, as at 870 MHz (the pending row now covers both
       configurations)
   * - all others
     - pass (design, bench, size, structure, placement, equiv, coverage,
       grid, gatesim, crossings, macros, parasitics, electrical, corners,
       rtl, exceptions, constrained, clocks, sdc, goals), or not
       applicable

Every one of the six is between a net that the round's route laid and a
net that it held as fixed metal. The two that DRC's
sampled windows hold: on M2 the stack of
``_032758_`` (the larger AO21's output) 8 nm on each axis from a via of
the clock net ``ctree_leaf_227_net``, on M3 the via of ``_013110_`` 2 nm
and 14 nm from a via of ``net19458``. The router knows the rule
(``LEF58_CORNERSPACING`` of 20 nm on M2 and M3 in the kit's technology
LEF, and its own passes count "Corner Spacing" markers among the nets that
it routes), yet it did not hold its new shapes to it against these
special nets' shapes. They stood as pending rows of the 900 MHz
configuration (drc and routing), with the record, until the route was
checked in a session of its own (next section).

Sign-off's frozen check counted 919 changed instances against the goal of
3,323, one more than the round's own 918, as before (it counts one of the
larger cells as moved too).

Our own checks ran on eco900-r9 after it (``scripts/own_checks.sh`` with the
900 MHz configuration, 7 min 10 s): scan shift passes on all ten chains
(16,403 registers), the four-state reset check passes, SLVT is 7.7% (8,552
of 110,767), utilization 52.7% and aspect 1.600 pass, and the clock tree
report reads exactly route-9's (``core_clk`` 322.6 to 427.1 ps and 104.5 ps
at SS, 203.9 to 303.3 ps and 99.4 ps at FF; ``ev_clk`` 158.5 to 163.1 ps
and 95.3 to 98.8 ps), open on its pending row as at 870 MHz::

    own checks: 3 passed, 1 open, 0 failed

The first run of this sign-off failed LVS on the GDS of the route that
extracted before writing (section Faults met on the way), and the next one
failed power, because the workload ran ``core_clk`` at 1.149 ns while the
900 MHz mode signs it off at 1.111 ns. The configuration now gives the
workload run ``+period_ns=1.111``; the bench takes the first period that it
is given, and sign-off adds the design's own after it. Both runs were
stopped once the fault was seen, and the round and the sign-off were run
again.

The views of both grades were written by hand with the commands of ``make
views`` (11 min 28 s): GDS, abstract LEF, Liberty at SS and FF, netlist,
SPEF and SDCs of route-9 in build/views/870mhz and of eco900-r9 in
build/views/900mhz.

Corner spacing at the new wires
-------------------------------

Sign-off's routing check runs the router's own rule checker
(``drt::check_drc``) on a database that it reads in a fresh session. In the
route's session the same checker, given a box around each routed net after
the held nets were ordinary again, found nothing at all, not even the
markers on untouched nets that a fresh session shows around them: it
reuses the router's view of the design, in which the held nets are still
special. Read in a new session, route-9's round 1 gave exactly sign-off's
six corner spacings and no other marker on a routed net.

``eco/route.sh`` now checks each route in a new session
(``eco/route_check.tcl``) and, while markers name a routed net, routes the
nets again from the round's database with an obstruction over each marker
found so far. On round 1 of route-9 (``6_0_edit.odb`` of eco900-r9, 14 nets,
14 threads, 39 min 26 s for three routes and their checks, with the
scripts of commit 71f7f7a, which then allowed four routes):

.. list-table::
   :header-rows: 1

   * - route
     - obstructions
     - router's passes, markers after each
     - markers on routed nets, new session
     - setup at SS / hold at FF, own extraction
   * - 1
     - 0
     - 38, 0
     - 6 (sign-off's six)
     - +3.0 / +6.8 ps
   * - 2
     - 6
     - 41, 6, 6, 0
     - 1 (``net22505`` against ``_072268_`` on M3, one track east of the first)
     - +3.0 / +6.8 ps
   * - 3
     - 7
     - 41, 6, 6, 0
     - 0
     - +3.0 / +6.8 ps

The second marker is the same line end of ``_072268_`` met from its other
side: the router moved ``net22505``'s line end from the track west of it
to the track east. The first route is the one that sign-off failed, so the
checker was seen to find every one of sign-off's markers on it. We call the
third route's database eco900-r9b.

Sign-off of eco900-r9b
----------------------

The third route's database went through the final report and GDS by hand
with the make steps' commands (12 min 1 s), and ``signoff run
signoff/bolero_spt_900.toml -D round=eco900_1 --record -j 7`` ran on it in a
scratch checkout of commit 71f7f7a with the 900 MHz rows taken out of the
pending list, the build folder being route-9's. A clean rebuild of the base
ran on the same machine (section What is not done), and about an hour
into the run, while that rebuild's detailed router held 40 GB, the kernel's
out-of-memory killer stopped the command's own process (12.7 GB). By then
every check but routing, DRC, the record and the lock (no lock folder
beside that checkout) had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 36 of 36: setup at SS +3.0 ps (``u_dispatch.tracker[12].recent[1]``),
       hold at FF +6.8 ps (``u_resolve.record_ram.macro/wd_in[68]``), the
       same endpoints and figures as eco900-r9
   * - frozen, lvs, power, ir, gatesim
     - pass
   * - mutants
     - open, as before
   * - size, structure, bench, design, coverage, equiv, crossings, grid,
       placement, macros, electrical, parasitics, corners, rtl,
       exceptions, constrained, clocks, sdc
     - pass
   * - routing, drc, record
     - not read: the run was stopped before them

So sign-off has not yet read the routing and DRC of eco900-r9b, and the
900 MHz grade has no recorded sign-off figures. The clean rebuild's
``make signoff`` runs both checks on its own round. The six corner spacings are gone by the
router's own checker in a new session, which is the checker that sign-off's
routing check runs.

Our own checks passed on eco900-r9b after it (7 min 36 s): scan shift on
all ten chains, the four-state reset, SLVT 7.7%, utilization 52.7% and
aspect 1.600; the clock tree stays open on its pending row, as at 870 MHz::

    own checks: 3 passed, 1 open, 0 failed

Round 1 on route-10
-------------------

In route-10's ``make signoff`` the round ran on a copy of that clean
rebuild's final database (110,751 standard cells, a cap of 3,322) with our
own extraction of it, 8 threads for the round's edits and 14 for the
route, beside the base's sign-off. The round's step is commit 9284865's.
Its route, after the first route failed as described below, is commit
60d3d8c's::

    ECO round 1 start: setup at SS WNS -27.8 ps, TNS -1896.1 ps, 173 endpoints; hold at FF WNS 9.8 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1 threshold pass 1, 716 cells: setup at SS WNS -18.4 ps, TNS -376.1 ps, 58 endpoints; ...
    ECO round 1 threshold pass 2, 33 cells: setup at SS WNS -8.6 ps, TNS -66.1 ps, 22 endpoints; ...
    ECO round 1 threshold pass 8, 1 cells: setup at SS WNS -8.5 ps, TNS -17.4 ps, 7 endpoints; ...
    ECO round 1: 786 threshold swaps
    ECO round 1: 26 cells made larger
    ECO round 1 after larger cells: setup at SS WNS 5.4 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 7.6 ps, TNS 0.0 ps, 0 endpoints
    ECO round 1: setup at SS 5.4 ps, no buffers needed
    ECO round 1: 0 threshold swaps for hold
    ECO round 1: 77 nets to route
    ECO round 1: SLVT 8433 of 110751 counted cells (7.6%)
    ECO round 1: 0 added, 0 removed, 26 resized, 785 re-thresholded, 0 moved; 811 of the cap of 3322 (24.4%)

The thresholds left seven endpoints under zero, in the same cones as on
route-9: the tracker's ``recent`` counts behind the dispatcher's issue
compare and the match sequence sums of engines 2 and 6. Twenty-six larger
cells, more than the twenty that the old limit allowed, brought the worst
endpoint to +5.4 ps, so the buffer step had nothing to do. Seven of them
are buffers from placement and the slew repair, made BUFx10 or BUFx12f.
One cell that a threshold pass had swapped was made larger too, so the
round counts 785 re-thresholded and 26 resized instances for 786 swaps.

The first route of the 77 nets ran all of the router's 64 passes (26 min)
and left three shorts on M2, each between a routed net and a held one
(``net23345``, ``net17828`` and ``_071497_``): a larger cell's pin now lay
under a held wire that the router may not move. ``eco/route.sh`` then
released those three nets, which lost their wires and were routed with the
round's nets in the second route. That route ended clean in its fourth pass
(204, 15, 6 and 0 markers)::

    ECO route: route 1 left markers against held nets net23345 net17828 _071497_, released for the next route
    ECO route: 80 nets routed (3 of them released held nets), every standing wire unchanged
    ECO after the route: setup at SS WNS 2.3 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 7.6 ps, TNS 0.0 ps, 0 endpoints

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS, WNS
     - TNS
     - failing endpoints
     - hold at FF, WNS
     - changed instances
   * - start (route-10 at 1.111 ns)
     - -27.8 ps
     - -1,896.1 ps
     - 173
     - +9.8 ps
     - 0
   * - threshold passes (786 cells to SLVT)
     - -8.5 ps
     - -17.4 ps
     - 7
     - +7.6 ps
     - 786
   * - larger cells (26)
     - +5.4 ps
     - 0
     - 0
     - +7.6 ps
     - 811 (24.4% of the cap)
   * - route of 80 nets, own extraction
     - +2.3 ps
     - 0
     - 0
     - +7.6 ps
     - 811 (24.4% of the cap)

The new wires took 3.1 ps of the 5 ps margin, against 2.0 ps on route-9.

The rule check in a new session then found 33 markers at the second
route's wires, nearly all corner spacings of 20 nm on M2 and M3 (the case
of section Corner spacing at the new wires) and four end-of-line rules on
M4 around one net. The third route, with obstructions over those 33
markers, stopped at six markers from its fourth pass on, all at one net
(``_032758_`` at 190.29, 132.18 um), between its own wire and the two
obstructions over its earlier corner spacings with ``net23574`` and the
clock net ``ctree_leaf_227_net``. The obstructions sit where that net must
reach its pin. Route-9's round met the same spot and cleared it in its
third route. No held net was named, but the route script still read the
empty list as released nets and would have routed the same way twice more,
so the run was stopped there, and the list is now written only when it
names a net.

Held wires as obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stall came from the obstruction itself. ``_032758_`` reaches pin A1 of
``_159618_`` (OA211x2) through an M2 pad that ends at x = 190.288 um, 3 nm
short of the pads of ``net23574`` (pin C of the same cell) on the track
below and of the clock wire on the track above, which both start at
190.291 um. The corner marker's box spans that 3 nm gap, so an obstruction
1 nm larger than the box overlaps the pad, which stays on its access
point, and the short stood through every pass. In route-10's own detailed
route the same net ran on along M2 to 190.386 um, past both corners.

The router holds the standing nets as special wires, and it keeps no
corner or end-of-line spacing from special wires. Each of the 33 markers
lies between a routed net and a held one, apart from five within one
released net. We tried three ways of showing the held shapes to the
router. Each ran as the third route on the stalled run's
``6_0_edit.odb`` with the script's own commands, by hand, at 14 threads,
and was checked in a new session:

.. list-table::
   :header-rows: 1

   * - third route with
     - router's passes, markers after each
     - markers on routed nets, new session
     - setup at SS / hold at FF, own extraction
   * - every held signal net of a marker released (22 nets), the clock
       wire's shapes as obstructions
     - 339, 32, 9, 1, 1, 0
     - 39, at the released nets' other neighbours
     - +5.4 / +7.6 ps
   * - obstructions over the held shapes, 1 nm larger
     - 248, 46, 38, 16, 16, 12, then 12 to 16 up to the sixteenth pass,
       where it was stopped
     - not checked
     - not reached
   * - obstructions of exactly the held shapes (55), and over the boxes of
       the five markers within one net
     - 217, 27, 18, 1, 1, 0
     - 5: the four end-of-line markers of ``_051709_`` against
       ``net24358``, unchanged, and a corner of ``_052268_`` against
       ``net22471``, 108 nm west of the first
     - +2.3 / +7.6 ps
   * - as the third, and obstructions over the four end-of-line markers'
       boxes
     - 217, 27, 18, 1, 1, 0
     - 1: the corner of ``_052268_``
     - +2.3 / +7.6 ps

Releasing spreads, since each released net meets held neighbours of its
own, and the route left 39 new markers for the 33 that it cleared. A shape
grown by 1 nm leaves a wire on the next track 1 nm short of the minimum
spacing, which no route can clear. An obstruction of exactly the held
shape works, but it does not carry the end-of-line keep-out of the line
end that it copies, so an end-of-line marker keeps an obstruction over its
box as well. The last trial is what ``eco/route_check.tcl`` and
``eco/route.tcl`` now do (commit 4575829).

Round 1 on route-11
-------------------

Route-11 is ``make signoff`` from a clean checkout of commit da743ba into
an empty build folder, on a machine that had kept no earlier build. Its
base repeats route-10 exactly: the same touch-up (-2.4 ps to +9.1 ps with
seven SLVT cells), the same 110,751 cells, sign-off figures equal to
route-10's rows in ``runs/signoff.csv`` and the same clock tree. The round
then ran on a copy of that base with our own extraction, and its step
printed route-10's lines word for word (811 instances of the cap of
3,322, 77 nets to route, +5.4 ps before the route). The route is commit
4575829's, through ``eco/route.sh`` at 14 threads::

    ECO route: 0 obstructions over held wires
    ECO route: 80 nets routed (3 of them released held nets), every standing wire unchanged
    ECO check: 33 markers on the 80 routed nets
    ECO route: 55 obstructions over held wires
    keep_wires: 9 obstructions over earlier markers
    ECO check: 1 markers on the 80 routed nets
    ECO check:   {Corner Spacing} M3 {100818 109486 100836 109489} {_052268_ net22471}: 2 obstructions over _052268_
    ECO route: 57 obstructions over held wires
    keep_wires: all 113484 standing wires unchanged
    ECO after the route: setup at SS WNS 2.3 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 7.6 ps, TNS 0.0 ps, 0 endpoints
    ECO check: 0 markers on the 80 routed nets

.. list-table::
   :header-rows: 1

   * - route
     - router's markers after each pass
     - markers on the routed nets, new session
     - ended (UTC)
   * - 1, the round's 77 nets
     - 177, 22, 8, then 3 to 9 through all 64 passes: three shorts with
       held wires, whose nets were released
     - not checked
     - 11:54
   * - 2, with the 3 released nets
     - 204, 15, 6, 0
     - 33
     - 12:03, check 12:12
   * - 3, with 55 obstructions of held shapes and 9 over markers' boxes
     - 217, 27, 18, 1, 1, 0
     - 1, the corner of ``_052268_`` against ``net22471``
     - 12:21, check 12:30
   * - 4, with 57 obstructions of held shapes and the same 9
     - 217, 27, 18, 1, 1, 0
     - 0
     - 12:40, check 12:49

The first two routes repeat route-10's round (the same three shorts and
released nets, the same second route and its 33 markers), and the third
repeats the last trial of section Held wires as obstructions pass for
pass, so the route repeats at 14 threads. The edits took 35 minutes (10:55 to 11:30, beside the base's
sign-off) and the four routes with their checks 1 h 19 min (11:30 to 12:49). Setup at SS
stayed +2.3 ps and hold at FF +7.6 ps on our own extraction after every
route. The final report and GDS took 9 minutes more (GDS at 12:58).

Sign-off of eco900-r11
~~~~~~~~~~~~~~~~~~~~~~

``make signoff``'s run of the command on ``signoff/bolero_spt_900.toml``
with ``--record`` started at 12:59 at ``-j 7`` and took 52 minutes. Every
check passes but the mutants, which stay open on their pending row, and
the run wrote the grade's figures to ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 716 s
    PASS  slack        36 of 36 items passed, 1385 s
    PASS  ir           2 of 2 items passed, 2271 s
    PASS  drc          3 of 3 items passed, 2942 s
    PASS  routing      5 of 5 items passed, 3105 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=136.67 period_ns=1.111 setup_slack_ns=0.002278 hold_slack_ns=0.007642 ... eco_instances=823
    SIGNOFF OPEN bolero_spt_900 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Setup at 1.111 ns is +2.3 ps and hold +7.6 ps, exactly what our own
extraction read after the route. Sign-off counts 823 changed instances
against the round's 811 (3,322 is the cap), as on route-9, where it also
counted some resized cells as moved. Power on the workload is 136.7 mW.
Our own checks on the round's database were still running when this was
written, and no release run has been made.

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
instances to 3,323 (3,126 when the base was route-6).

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

A round stops when a driven net has no extracted parasitics, when a later
round lacks the base count, when a net changed without losing its wire for
the route, when the rounds' total passes the cap, and when a register,
macro, clock-tree cell or tap changed. The route stops when a standing wire
changed, when the router leaves a marker, when an antenna violation is left,
when a cell other than fill changed, and when the checker in a new session
still finds markers on the routed nets after five routes. The last check
has no case in the self-test; its first route on route-9 was its bad input
(section Corner spacing at the new wires). ``eco/selftest.tcl`` (``make
eco900-selftest``) gives each check a bad input on the base's database. On
route-9 it ran with sign-off's SS extraction of route-9 less its 1,000th
net (the make step's commands, by hand, on commit c46479f): round 1's count check given a
later round's total, a round marked as having extracted its own database,
one standing wire destroyed, a marker report with one marker, the antenna
checker's count replaced by one violating net, one cell moved by 54
database units, a total one over the cap, and one clock gate swapped to
SLVT. Each one stopped its check::

    selftest annotation: fails as it must (ECO: 1 drivers without full parasitics)
    selftest base: fails as it must (ECO: a later round needs the base count in ECO_BASE_COUNT)
    selftest extracted: fails as it must (ECO: this session extracted the database, which rewrites its wires; give the round ECO_SPEF or ECO_SPEF_DIR)
    selftest standing: fails as it must (keep_wires: 1 standing nets changed in the route)
    selftest markers: fails as it must (keep_wires: 1 markers left after the route (/tmp/eco_selftest_drc.rpt))
    selftest antennas: fails as it must (keep_wires: 1 antenna violations left after the route)
    selftest wires: fails as it must (ECO: 2 nets changed without a route, first _000733_ u_ingress.data1_gate.enable)
    selftest route_cells: fails as it must (ECO route: a cell other than fill changed)
    selftest cap: fails as it must (ECO: the rounds change 3324 instances, over 3% of the base)
    selftest sinks: fails as it must (ECO: ctree_gate_349 changed, and the clock tree and its sinks must stay)
    selftest: every check failed on its bad input

The antenna case replaces the checker's count, since no bad antenna was
made in a database; it shows that the route's check stops on a count above
zero. In the previous session the self-test stopped round 1 on a base of another
count (110,766 cells against 110,767); that check was replaced by the count
taken from the base.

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
- The first sign-off of eco900-r9 failed LVS on 13 wires, vias or pins of
  the database that the GDS lacked, all on M2 (such as ``net24878`` at
  98.616, 24.255 um), on nets that the round never touched. The route's
  session had extracted the database before writing it, and the extraction
  rewrites every wire in its own order, as paths that run down through a
  via and on, without the router's patches. The database held the same
  shapes (read back with odb's path iterator, they matched route-9's), but
  the GDS streamed from its DEF lost those 13 pieces of M2. The route now
  writes its database before it extracts, round 1 reads its own extraction
  from a session that writes no database (``eco/extract.tcl``), and a round
  that extracted in its own session refuses to write its database. That
  first sign-off run was stopped after LVS, and the round's route, final
  report and GDS were made again.
- Three of our sessions were killed by the machine's memory pressure
  (signal 9) and were run again: a round 1 trial, the self-test and the
  first sign-off timing run on route-6 at 900 MHz.

What is not done
----------------

- Round 1 on route-11 is signed off with ``--record`` as SIGNOFF OPEN,
  only the mutants open (section Sign-off of eco900-r11), but no release
  run of either grade has been made on route-11's build, and our own
  checks on its database had not ended when this was written.
- The routes that follow a marker are not bounded by a proof: a marker
  can move to another track (route 2 above), and the route stops after
  five routes with markers left.
- Sign-off has not read eco900-r9b's routing and DRC (section Sign-off of
  eco900-r9b).
- The round does not time the TT corner, the shift mode or the scan
  enable's paths; sign-off did on eco900-r9, and they passed.
