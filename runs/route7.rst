Route-7: tree-5 detailed-routed
===============================

Route-7 is the flow of commit 9d80592 (RTL of c8f0118, the fanout limit in
global placement, the chain order by subtree and tree-5), built from an empty
folder through detailed routing. Placement ran at 6cdf453 and the clock tree
at f81e921, whose stage digests are the same as 9d80592's. It was stopped at the repair on the routed
database, because the routed tree missed by far more than at global route.
It was not finished, streamed or signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - floorplan and scan check 9 of 9 on the global-placement database
   * - clock tree
     - 32 lines, 87 trunk buffers, balance 244.3 to 306.5 ps (62.2 ps) at SS
       on its global-route estimate; 1,652 hold buffers (route-6: 2,152)
   * - scan chains
     - 13,576 links on one leaf, 2,703 on one line, 114 between lines
       (before reordering 2,982), 92,764 um between flops
   * - global route
     - no overflow, 1,405,910 um; +5.0 ps setup and hold after the repair
       with 56 setup and 294 hold buffers (route-6: 560); 96 wide nets and
       391 cells held for the repair, and no GRT-0228
   * - detailed route
     - 45,237 markers after the first pass, 3 left after 64 passes (1 h 56
       min at 14 threads), all rect-only on M4 at one spot of
       ``ctree_trunk_86`` near the root column

The router's last report::

    violation type: Rect Only
        srcs: net:ctree_trunk_86
        bbox = (6.7170, 53.2080) - (6.7410, 53.2560) on Layer M4

Clock tree on the routed wires
------------------------------

Our clock tree report on the routed database, with the wires extracted by
the same rules and via resistances as sign-off's (``5_3_fillcell.odb``,
before the repair):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion (ps)
     - skew (ps)
     - at global route, route-6's placement (ps)
   * - SS
     - 248.9 to 449.9
     - 200.9
     - 244.5 to 317.3, 72.9
   * - FF
     - 159.2 to 336.8
     - 177.6
     - 149.4 to 203.3, 53.9

Shift mode reads the same. ``ev_clk`` reads 161.9 to 171.5 ps (9.6 ps) at
SS. The latest sinks are the class map's groups 31 and 11, the earliest
engine 7's words. The latest path spends 120 and 170 ps in two repeated
stages of one line (``ctree_trunk_73`` to ``_72`` to ``_71``), with slews
of only 25 and 44 ps at their ends::

     1   33.8   25.5  119.9  195.5 ^ ctree_trunk_72/Y (BUFx24_ASAP7_75t_L)
     8   32.1   44.1  170.0  365.5 ^ ctree_trunk_71/Y (BUFx24_ASAP7_75t_L)

The routed lines do not carry the resistance that the balance counted on.
Their extracted resistance per unit of capacitance has a median of 234
ohm/fF over the 86 line nets, against 195 for route-6's lines at the kit's
minimum width, and ``ctree_trunk_72`` alone reads 7.4 kohm and 31.6 fF. The
routed lines have 350 wire and via shapes a net on average, against 111 on
route-6's shorter lines, so they appear to change layer far more often. The
balance estimated them from global routes with the wide rule's resistance.
The first reading of the routed DEF counted segments, and so said that the
router had left the lines' M4 guides. Their lengths say otherwise. Summed
by layer over the 87 line nets, the routed wire is 5,207 um on M4 and
4,799 um on M5 at the wide rule, 769.8 um on M6, 548.0 um on M3 and
495.5 um on M2. ``ctree_trunk_72`` has 198.3 um on M4, 14.5 um on M2,
5.5 um on M3, 12.6 um on M5 and 5.1 um on M6, with 74 V2 and 70 V3 cuts::

    - ctree_trunk_72 ( ctree_trunk_72 Y ) ( ctree_trunk_71 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M3 ( 294129 87660 ) ( * 87750 )
      NEW M2 ( 294129 87750 ) ( 294525 * )

The line stays on M4 and dips to M2 or M3 about 36 times. The dips' M2
pieces start at x = 137.28, 142.68, 148.08, 153.48 um and so on, every
5.4 um, and each spans 0.36 um: one for each M5 strap pair that the line
crosses. The power grid joins M2 to M5 with a via stack under every
strap, and the wide line does not pass the stack's M4 pads. Each dip costs
four cuts of 17.2 ohms.

The extraction, with the same rules and cut resistances as sign-off's,
gives ``ctree_trunk_72`` 7,378 ohms. Its lengths at each layer's resistance
for the kit's minimum width, with its cuts, sum to about 7,160 ohms, of
which the cuts are 2,720 ohms (37%); at the rule's width the M4 part would
be a fifth, and the sum about 4,300 ohms. The extraction rules hold one
width for each layer (``WIDTH Table 1 entries``), so a line at five times
the width extracts at the resistance of its length at the minimum width.
The balance, on global routes, counted the wide rule's resistance and no
dips. Both, not the layer of the wire, make the routed lines slow.

The next attempt therefore moves the lines to M6 and M7 at the kit's
width: M6 runs beside its own straps, and M7 crosses M6 straps only where
the M7 straps stand, so a line there meets no power via, and those layers
have about 0.63 of M4's resistance for each um (Clock tree settings
(cts-1), section Lines on M6 and M7 (tree-6)).

Timing before the repair
------------------------

The repair on the routed database read its own extraction before any edit
(worst of SS and FF)::

    ECO before repair (worst of both corners)
    worst slack max -69.8
    tns max -5147.1
    worst slack min -86.5
    tns min -9854.4

It found 474 setup and 11,737 hold endpoints inside its margins, against
19 and 167 on route-6, because the routed tree's skew is 200 ps. The run was
stopped there.

Not done
--------

The repair on the routed database, its route, finishing, GDS, sign-off and
our own checks did not run on route-7. Tree-5 stays in the flow, since the
cause of its routed delay must be found before it is judged. Until then
route-6 remains the best routed tree (416.9 ps and 97.7 ps at SS).
