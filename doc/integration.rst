Bolero-SPT integration notes
============================

Bolero-SPT is delivered as one hard block, ``bolero_spt``, planned at about
334 x 210 um in ASAP7, with 13 SRAM macros inside. The chip instantiates it
eight times, one slice for each eighth of the flows, between the flow
classifier on its west side and the event fabric on its east side. It has two clock domains
(``core_clk`` and ``ev_clk``), one supply pair (VDD and VSS), and eight scan
chains. The netlist freezes at 870 MHz, and a second database, signed off at
900 MHz after a timing ECO on standard cells only, is delivered with the same
floorplan, pins, macros, power grid and clock tree.

The signals, formats and behaviour at the ports are specified in the
Bolero-SPT interface page. This page covers what the chip needs around them.

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the block's registers, so the
block's insertion delay is not part of the budgets. The outside share is what
the chip may use, from the clock edge at the block's registers to the pin
(outputs) or from the pin back to the edge (inputs). Drivers are taken as
BUFx4 and loads as 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside share
     - 870 MHz (ps)
     - 900 MHz (ps)
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_cfg``, ``in_flow``,
       ``in_seq``, ``in_len``, ``in_data``
     - west
     - ``core_clk``
     - 45% input delay
     - 517
     - 500
   * - ``in_ready``
     - west
     - ``core_clk``
     - 50% output delay
     - 575
     - 556
   * - ``rq_valid``, ``rq_flow``, ``rq_seq``, ``rq_state``, ``rq_reason``
     - west
     - ``core_clk``
     - 55% output delay
     - 632
     - 611
   * - ``rq_ready``
     - west
     - ``core_clk``
     - 55% input delay
     - 632
     - 611
   * - ``core_rst_n``
     - west
     - ``core_clk``
     - 50% input delay
     - 575
     - 556
   * - ``match_valid``, ``match_data``
     - east
     - ``ev_clk``
     - 40% output delay
     - 571
     - 571
   * - ``match_ready``
     - east
     - ``ev_clk``
     - 40% input delay
     - 571
     - 571
   * - ``ev_rst_n``
     - east
     - ``ev_clk``
     - 50% input delay
     - 714
     - 714
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - ``core_clk`` (chains 0 to 8), ``ev_clk`` (chain 9), shift mode
     - 40% of 10 ns, in and out
     - 4,000
     - 4,000
   * - ``core_clk``
     - southwest corner
     -
     -
     -
     -
   * - ``ev_clk``
     - east
     -
     -
     -
     -

Inside the block, every port goes to or comes from a flop near its pin, except
one path: ``match_valid`` is forced low in the first cycle of an event reset,
so ``ev_rst_n`` reaches ``match_valid`` through one gate. Together with the two
port budgets that path leaves 100 ps inside the block, and the chip must not
take more than the budgets above on either end of it.

Pins are on M4 on the west and east edges and on M5 on the south edge. West
pins are ordered as the classifier's bus: ingress on the southern half (4 to
100 um), ``core_rst_n`` at 104 um, and the rescan queue on the northern half
(110 to 200 um). The match output is centered on the east edge with
``ev_clk`` and ``ev_rst_n`` in its middle. ``core_clk`` and the scan ports are on
the south edge within 12 um of the southwest corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - entry
   * - ``core_clk``
     - 1.149 ns (870 MHz) base, 1.111 ns (900 MHz) ECO
     - 10 ns
     - south edge at the southwest corner, where the chip's spine ends
   * - ``ev_clk``
     - 1.428 ns (700 MHz)
     - 10 ns
     - east edge

The clocks are asynchronous, with no phase or frequency relation. The only
crossing is the match FIFO, whose Gray pointers, words and flush flags pass
through two-flop synchronizers. Inside the block each crossing path is bounded
to one core period with its hold check removed, so the chip needs no exception
between the clocks beyond declaring them asynchronous at the top.

The block's ``core_clk`` tree is built for at most 350 ps of insertion delay
and at most 80 ps of skew, at every corner and over every register and macro
clock pin, so that it balances with the neighboring slices. The ``ev_clk`` tree
is short, since its registers lie within 20 um of the east pins. The clock
latencies at each corner are in the Liberty views.

The tree is not built yet. A trial tree on the placed design gave up to
354 ps of insertion and 98 ps of skew on ``core_clk`` at SS (210 ps and 58 ps
at FF) and 2 ps of skew on ``ev_clk``, an estimate that the real tree must
improve on.

Resets
------

Both resets are active low and synchronous to their own clocks, and the chip's
reset controller asserts and releases each on its own clock. They may come in
any order, overlap, or come alone at any time, also in the middle of the other
side's reset. Each must be held low for at least 8 cycles of its own clock.

At power-up, assert both, hold them for 8 cycles or more, and release them in
any order. After ``core_rst_n`` is released the block clears its flow context
for 256 core cycles with ``in_ready`` low. Software must then write the class
map and transition table (they have no reset), the candidates and the first
accepting state if the reset values do not suit, and arm each flow with a flow
write. After a later core reset, the tables keep their contents but the flows
must be armed again.

No port takes a transfer while the logic behind it is in reset.

* ``in_ready`` is low from the second cycle of a core reset until the sweep
  ends, and no beat is taken while ``core_rst_n`` is low. The classifier shares
  the core reset and holds ``in_valid`` low during it.
* ``rq_valid`` is low from the second cycle of a core reset. A request that was
  offered and not taken is lost.
* ``match_valid`` is low from the first cycle of an event reset, and from the
  moment the event side learns of a core reset, until the FIFO flush has ended
  on both sides. Records in the FIFO when either reset starts are lost, and
  none made before a reset leaves after it. During a flush caused by an event
  reset alone, the core side holds its new records, so none of them is lost.

``scan_mode`` holds both internal resets released, so reset values do not
disturb shifting.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 870 or 900 MHz, and 700 MHz
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 8 shift on
``core_clk`` and chain 9 on ``ev_clk``, so no chain crosses a clock domain and
no lockup latch is needed. A chain is at most about 2,000 flops. Every scan
flop is SDFHx1, which has only an inverted output, so data inverts at every
flop along a chain, and the test program must apply each flop's parity. A
chain of odd length ends on an inverter, so a pattern shifted in comes out of
every chain unchanged.
``scan_en`` also opens every clock gate. A capture mode (``scan_en`` low,
``scan_mode`` high) is not constrained yet.

The chain lengths of the delivered database are in the run table.

Views
-----

Each database, base and ECO, is handed over with these views.

.. list-table::
   :header-rows: 1

   * - view
     - written by
     - note
   * - GDS
     - the flow's final stage
     - with the fakeram layouts merged
   * - LEF
     - ``write_abstract_lef`` on the final database
     - signal pins on M4 and M5, supply pins on M9
   * - Liberty, one a corner (SS, TT, FF)
     - ``write_timing_model`` in one OpenROAD session a corner
     - from an SDC without ``set_driving_cell``, since the model would
       otherwise count the port driver into every arc
   * - netlist
     - ``write_verilog`` on the final database
     - with scan flops, chains, clock tree and repair buffers
   * - SPEF
     - ``extract_parasitics`` on the final database
     - ASAP7 has one set of extraction rules, so one SPEF serves every corner
   * - SDC
     - copies of the functional and shift constraints
     - the 900 MHz view sets ``CORE_PERIOD_PS`` to 1111

``make views`` builds them from the routed databases into build/views/, one
folder for each database. Each Liberty view must come from a session that has
only its own corner loaded, because with several corners loaded the fast view
gets the slow clock-to-output and hides hold misses at the top. The views of
the 900 MHz database come from the ECO's last round.

Power
-----

The supply pins are VDD and VSS on M9. The M8 and M9 straps are 1.6 um wide on
a 10 um pitch for each net, so a pad of about 16 um covers straps of its own
net wherever the chip's bump grid falls. The block is designed for VDD and VSS
bumps each on a 50 um grid, the two grids 25 um apart, with pads of about 16
um. Each bump is modelled as several feed points across its pad, and these
points are the block's ``power.sources`` in its sign-off configuration. If the
chip's bump map differs, the sources must be moved to the real sites and the
drop checked again.

The 13 macros draw 79 mW (113 mA at 0.7 V), of which each transition macro
takes 8 mW at 2.86 W/mm2, nearly twice the block's average density. The static
drop is held to 3% of the supply on each rail inside the block. The chip's own
drop from the bumps outward comes on top and must be budgeted at the top.

An estimate on the placed design at SS, with a default activity of 0.1 and
the macro power added, gave 323 mW and a static drop of 2.76% on VDD and
2.75% on VSS. The workload's power and sign-off's drop come with routing.

Open items
----------

* The first synthesis count and ``NUM_ENGINES`` (7 or 8), and with them the
  final core size, placed cell count and utilization.
* The chain description with each flop's parity.
* Clock insertion delay and skew at every corner, from the CTS and routed runs.
* The static drop from the flow and from sign-off, and the real bump sites.
* The ``make views`` target and the views themselves, for both databases.
* The timing ECO to 900 MHz and its rounds.
* A constrained capture mode, since only ``func`` and ``shift`` are defined.
* The whole sign-off run, which has not been made.
