Event-side region
=================

The floorplan keeps the ``ev_clk`` flops (the FIFO's read side and the match
output registers) within 20 um of the east pins. Left to the placer, the 103
flops spread up to 81 um from the east edge (median 27 um), so we gave them an
inclusive region of 17.8 x 140.4 um at the east core edge, along the span of
the match output pins.

The first try made the region before global placement. The global placer then
placed the region's group on its own and treated the box as blocked for the
rest, and its routability passes ended far more congested:

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: event_side
   [INFO GPL-0042] Number of overflowed tiles: 10021 (3.67%)
   wns max -203.5
   tns max -36393.7

The legalizer also left one flop 34 nm outside the box, whose west edge was not
on the site grid (DPL-0008). We now snap the box to sites and rows, and make
the region after global placement, where the hook moves its flops to the
nearest point inside it. Detailed placement then legalizes them there.

.. list-table::
   :header-rows: 1

   * - run (same RTL, 16,539 flops)
     - overflowed tiles at global placement
     - placed WNS at SS (ps)
     - placed TNS (ps)
     - farthest ``ev_clk`` flop from the east edge (um)
   * - no region
     - 0.47%
     - -80.8
     - -266.3
     - not measured
   * - region before global placement
     - 3.67%
     - -203.5
     - -36,394
     - 19.8
   * - region after global placement (kept)
     - 0.47%
     - -79.7
     - -284.1
     - 20.0

With the region kept, the worst path of the match group is the combinational
path from ``ev_rst_n`` to ``match_valid`` (-11.0 ps, against 7.4 ps without the
region). Its budgets leave 10% of the ``ev_clk`` period for the gate between
the two pins, less the setup uncertainty, so it stays sensitive to where its
few cells land until it gets its own repair. The worst ``core_clk`` path
(``core_rst_n`` to ``u_ingress.in_ready``, -79.7 ps) is unchanged by the region.

Later change
------------

The region is no longer kept. The legalizer kept every other cell out of the
strip, which piled the byte-class map against its west edge, where detailed
routing stalled (Detailed routing stalled at the event-side strip). The hook
now only moves the flops into a box 18 um wide. On the next placement
(route-3) the floorplan check reads the farthest ``ev_clk`` flop at 19.9 um
from the east edge.
