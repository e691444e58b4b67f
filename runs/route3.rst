Route-3 to GDS and the first full sign-off
==========================================

Route-3 is the first run to reach a routed database. It took place-9's
placement with the event-side flops moved but not fenced (Event-side region),
the tree builder's clock tree with chains reordered by leaf (cts-3 in Clock
tree settings (cts-1), section Scan order by clock leaf), and global routing
with our own repair hook, all with the flow of commit 7195a65. Detailed
routing at 14 threads ended clean in its sixth iteration, after 1 h 50 min and
at 44.4 GB::

    [INFO DRT-0199]   Number of violations = 43968.
    [INFO DRT-0199]   Number of violations = 7422.
    [INFO DRT-0199]   Number of violations = 5132.
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Route-1 and route-2 had stalled near 12,000 markers in the window beside the
east edge, and route-3 passed that count in its second iteration. Fill, the
final database and the GDS followed with the flow's own steps.

Sign-off
--------

``signoff run signoff/bolero_spt.toml --record -j 12`` ran in full on the
final database, both modes and every corner, in about 32 minutes::

    PASS  size, structure, design, placement, bench, grid, equiv, crossings,
          coverage, lvs, parasitics, corners, macros, gatesim, power,
          exceptions, constrained, sdc, ir, drc, rtl, routing, goals
    FAIL  electrical   8 of 13 items passed
    FAIL  slack        31 of 36 items passed
    FAIL  clocks       14 of 16 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL bolero_spt (not signed off): 24 passed; failed: slack, clocks,
          electrical; open: mutants

The figures went to runs/signoff.csv. The misses, each now a row of
signoff/pending:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup, func, SS
     - -31.9 ps, 78 of 36,123 endpoints, TNS -550.6 ps
     - the last repair ran on global-route parasitics with 5 ps of margin, and
       the extracted wires are slower
   * - hold, func, FF
     - -10.2 ps, 19 endpoints
     - as above
   * - hold, shift, SS, TT and FF
     - -33.4, -31.4 and -28.8 ps, 21 to 43 SE pins from ``scan_en``
     - the flow repairs hold in functional mode only, where ``scan_en`` is
       held by case analysis
   * - clock-pin slew at TT
     - 590 of 16,539 pins over 60 ps, worst 117.1 ps
     - leaves of the tree builder's tree
   * - slew at SS and TT
     - 15 pins over 320 ps at SS, worst 377.5 ps at an SI pin; 1 at TT
     - long scan links and gate enables, not repaired after routing
   * - port buffers
     - ``scan_in[1]``, ``scan_in[5]``, ``scan_out[2]``
     - the chains are relinked after the port buffers are placed

Once the rows stood in the list, ``signoff run --only slack,clocks,electrical``
on the same database read all three checks as OPEN, so a full run on route-3
now ends in SIGNOFF OPEN rather than FAIL.

Static IR drop is 1.06% (7.4 mV) with the bump feed points, against 3%, and
power is 131.1 mW on the workload, 111.6 mW of it in the macros (the
fakeram's Liberty power plus 8 and 3 mW a macro). The DRC deck found no
violation in its 183 windows, and 126,627 markers in rules that stock blocks
break too, which sign-off does not judge.

Own checks
----------

``scripts/own_checks.sh`` on the same database: the scan shift simulation
passes on all ten chains on the final netlist, the four-state simulation
passes, and SLVT (8.0%), utilization (52.4%) and aspect (1.600) meet their
targets. The clock tree report with sign-off's SPEF fails, as listed:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion (ps)
     - skew (ps)
     - ``ev_clk`` insertion (ps)
     - skew (ps)
   * - SS
     - 417.1 to 518.2
     - 101.1
     - 135.0 to 154.5
     - 19.5
   * - FF
     - 272.8 to 355.9
     - 83.2
     - 82.2 to 93.4
     - 11.3

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and both
SDCs) were written from this database with the steps of ``make views``.

What comes next
---------------

The timing and slew misses call for a repair stage on the routed database,
in both modes, before sign-off: hold and setup on extracted parasitics,
slew, and buffers on the three scan ports. Route-4, with our own clock tree
(Clock tree settings (cts-1)), is the database to take there; its gates need
to drive fewer flops to meet the clock slew limit.
