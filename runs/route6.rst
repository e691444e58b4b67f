Route-6: make signoff from a clean checkout
===========================================

Route-6 is the first run of ``make signoff`` from a clean checkout into an
empty build folder: synthesis, floorplan, placement, our own clock tree,
global and detailed routing, the repair on the routed database and its
route, the finishing steps, the GDS, the signoff command and our own checks.
It ran with 8 threads for the flow's stages and 14 for detailed routing.

The run started at commit 04ef78b, which is route-5's flow. It was stopped
at the start of the repair on the routed database to take this session's
fixes to that repair, and at the start of the signoff command so that the
command would record its figures, and each time make went on from where it
stopped, at a newer commit. The stages from synthesis to detailed routing
ran at 04ef78b, the repair to the GDS at 183b522, and the sign-off and our
own checks at 2b9ad0b with the scan shift model of d138d18. Every stage's
input digest is the same at these commits and at d138d18, so the run is the
one that a clean checkout of d138d18 makes. From the empty folder to the
GDS the stages took 3 h 16 min, two thirds of it in the two detailed routes.

Flow to detailed routing
------------------------

The netlist differs from route-5's only in the source paths that Yosys
writes into its attributes, and the flow's own figures repeat route-5's up
to global routing: 1,433,098 um of global routes with no overflow, and
-3.7 ps setup and -2.8 ps hold after the repair at global route. Detailed
routing then took another course from its first iteration and ended clean in
the seventh, after 1 h 10 min and at 41.9 GB::

    [INFO DRT-0199]   Number of violations = 41021.
    [INFO DRT-0199]   Number of violations = 6786.
    [INFO DRT-0199]   Number of violations = 4824.
    [INFO DRT-0199]   Number of violations = 89.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Repair on the routed database
-----------------------------

Route-5's repair had closed setup and hold on its own extraction, and
sign-off still found both missed. The cause was in the extraction. Our
clock tree names every net after the buffer that drives it
(``ctree_leaf_29``), and the SPEF reader took a node of such a net
(``ctree_leaf_29:97``) for a pin of that instance::

    [WARNING STA-1652] .../5_4_eco_before.spef line 482268, pin ctree_leaf_29:97 not found.

It left 2,243 clock nets partly without parasitics, so the repair timed the
tree on estimates. Read on route-5's databases in the same way, the worst FF
hold link had its launch clock at 119.4 ps and the link at +33.1 ps before
the repair, against 237.0 ps and -10.2 ps at sign-off. The repair now
renames these nets before it extracts (``flow/net_names.tcl``), and it stops
when any driven net lacks parasitics: on route-5's database without the
rename it stops on 2,243 drivers, and with it every net is annotated.

The repair also takes on clock-pin slew now. Sign-off holds every register
clock pin to 60 ps at TT, and the session has SS and FF only. Route-5's
worst pin read 69.1 ps at TT and 82.4 ps at SS, so a gate or leaf buffer
whose register pins pass 68 ps at SS is made larger, in two passes. On
route-6 it raised 20 ICGx4 to ICGx5 and two of those on to ICGx8DC, which
took the worst register pin at SS from 82.8 to 67.7 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS and FF together)
     - before
     - after, before its route
   * - setup WNS, TNS
     - -62.8 ps, -212.3 ps
     - +10.9 ps, 0
   * - hold WNS, TNS (``scan_en`` given its zero hold budget)
     - -9.2 ps, -128.1 ps
     - +5.0 ps, 0

It inserted 45 slew buffers, 167 hold buffers and the same 5 port buffers
as on route-5, and moved 14 cells to a faster threshold. Its route redid
every signal net and ended clean in its sixth iteration, and the stage took
1 h 08 min::

    [INFO DRT-0199]   Number of violations = 40769.
    [INFO DRT-0199]   Number of violations = 6584.
    [INFO DRT-0199]   Number of violations = 4887.
    [INFO DRT-0199]   Number of violations = 115.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

The first sign-off of the run timed the scan enable tree in functional mode
(see the last section) and was set aside. With that fixed, ``make signoff``
ran again, found every stage up to date, and ran ``signoff run
signoff/bolero_spt.toml --record -j 12`` in full, both modes and every
corner, in 37 minutes, and our own checks after it in 4::

    PASS  size, structure, bench, design, equiv, grid, coverage, crossings,
          lvs, placement, macros, gatesim, parasitics, corners, power, drc,
          rtl, exceptions, clocks, constrained, sdc, ir, routing, goals
    FAIL  electrical   11 of 13 items passed
    OPEN  slack        31 of 36 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL bolero_spt (not signed off): 24 passed; failed: electrical;
          open: mutants, slack

Clocks now pass: no register clock pin is over 60 ps at TT, and the clock
slew row left the pending list. Electrical failed on a miss that had no row:
the 35 loads of one BUFx10 net with 120 loads (``place18330``, from
placement) read up to 331.8 ps of slew at FF and 317.2 ps at SS, against
Liberty's 320 ps. The repair had reported no slew over its 10% margin before
its route laid that net again. The net now has a row, and
``signoff run --only electrical,slack`` on the same database then read
electrical and slack as OPEN, so a full run on route-6 now ends in SIGNOFF
OPEN. The full run's figures went to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - route-5
     - route-6
   * - setup, func, SS
     - -0.7 ps, 1 of 37,610 endpoints
     - -2.1 ps, 1 of 37,610 endpoints (``g_engine[6].u_engine.n_pick[2]``
       to ``b_byte[0]``)
   * - setup, func, TT and FF
     - +42.9 ps and +57.2 ps
     - +197.5 ps and +276.6 ps
   * - setup, shift, SS
     - not recorded
     - +695.0 ps
   * - hold, func and shift, SS
     - +9.1 ps
     - +10.2 ps
   * - hold, func and shift, FF
     - -10.2 ps, 34 endpoints
     - -8.7 ps, 8 endpoints, TNS -35.0 ps: seven scan links in the class
       map and one transition-macro write pin (-0.1 ps)
   * - hold, func and shift, TT
     - -1.9 ps, 1 endpoint
     - -0.6 ps, 1 endpoint
   * - clock-pin slew at TT
     - 7 pins over 60 ps, worst 69.1 ps
     - pass
   * - slew at FF
     - pass
     - 35 pins of one net over 320 ps, worst 331.8 ps
   * - static IR drop
     - 2.15% on VSS, 1.49% on VDD
     - 2.14% on VSS, 1.49% on VDD
   * - power (workload, TT)
     - 134.9 mW
     - 134.8 mW
   * - DRC, LVS, routing
     - clean
     - clean

The worst hold link is route-5's, ``u_class_map.group[1].entries[3]`` to
``group[22].entries[9]``, between two trunk lines. With the clock nets fully
extracted the repair left it at +5.0 ps or more, and after the reroute of
every net, clock nets too, it reads -8.7 ps. The other misses are six more
scan links in the class map, between -7.2 and -0.7 ps, and one write data
pin of engine 3's transition macro at -0.1 ps.

Own checks
----------

``scripts/own_checks.sh`` in the same ``make signoff``: scan shift passes
on all ten chains (16,539 registers), the four-state simulation passes, SLVT
is 7.9% of standard cells (8,250 of 104,206), utilization 52.1% and aspect
1.600. The clock tree report on sign-off's parasitics fails, as listed:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion (ps)
     - skew (ps)
     - ``ev_clk`` insertion (ps)
     - skew (ps)
   * - SS
     - 319.2 to 416.9
     - 97.7
     - 165.4 to 186.7
     - 21.4
   * - FF
     - 198.0 to 284.4
     - 86.4
     - 99.1 to 118.9
     - 19.8

The tree is route-5's, with 22 gates made larger, and its figures are within
2 ps of route-5's. The hand-off views were written from this database by
``make views``, and runs/layout.png is its placement.

Faults that the run found
-------------------------

Three faults showed only in the end-to-end run, and each is fixed:

- The top Makefile reads the flow's settings, and with them it passed
  ``FLOW_TEST_FREE`` to every command that it runs. The functional SDC then
  left out its case analysis on ``scan_en``, and sign-off timed the scan
  enable tree in functional mode: setup read -4.6 ns at SS, from
  ``scan_en`` through a chain of placement buffers to the SE pins, and port
  skew counted every scan flop as a port register. The Makefile now keeps that
  setting for the flow alone, and sign-off ran again.
- The scan shift simulation had no model for ICGx8DC, which the repair now
  places, and stopped. ICGx8DC has the same function in the Liberty as the
  other clock gates, and the simulation now models it as one.
- Removing the finishing section from the settings took a blank line out of
  the routing section, which changed that stage's input digest, and make
  began the global route again. The blank line is back, and the stage's
  digest is the one that the run began with.
