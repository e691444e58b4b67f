Bolero-SPT integration notes
============================

Bolero-SPT is delivered as one hard block, ``bolero_spt``, with 13 SRAM
macros inside. The chip instantiates it eight times, one slice for each
eighth of the flows, between the flow classifier on its west side and the
event fabric on its east side. It has two clock domains (``core_clk`` and
``ev_clk``), one supply pair (VDD and VSS) and ten scan chains. The die is
375.84 x 236.52 um, with a core of 371.52 x 232.2 um.

The block comes in two speed grades, with the same floorplan, pins, macros,
power grid and clock tree. The base is built at 870 MHz. The 900 MHz grade is
made from the routed base by a timing ECO on standard cells only (see The
900 MHz grade below).

The base's figures on this page come from route-9, a run of ``make
signoff`` from a clean checkout on the RTL of the current freeze (c8f0118)
(Route-9: make signoff with the repair's new hold pass), and the 900 MHz
grade's from eco900-r9, round 1 of the ECO on a copy of route-9's final
database (900 MHz timing ECO, section Round 1 on route-9). Pin positions
were read from route-6's LEF view and are the same in route-9's. Neither
grade is signed off: the base's clock tree misses its limits, and sign-off
has not yet read the 900 MHz grade's routing and DRC (see The 900 MHz
grade).

The signals, formats and behaviour at the ports are specified in the
Bolero-SPT interface page. This page covers what the chip needs around them.

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the block's registers, so the
block's insertion delay is not part of the budgets. The outside share is what
the chip may use, from the clock edge at the block's registers to the pin
(outputs) or from the pin back to the edge (inputs). Drivers are taken as
BUFx4 and loads as 4 fF. The shares are the specification's.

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
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, shift mode
     - south
     - ``core_clk`` (chains 0 to 10), ``ev_clk`` (chain 11)
     - 40% of 10 ns, in and out
     - 4,000
     - 4,000
   * - ``core_clk``
     - south, at the southwest corner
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

In functional mode the SDC also gives the scan ports and both test controls
40% of their own clock's period (460 ps at 870 MHz, 444 ps at 900 MHz, and
571 ps for chain 11), so that no chain end is left unconstrained. Test uses
the shift budgets.

Inside the block, every port goes to or comes from a flop near its pin, except
for one path. ``match_valid`` is forced low in the first cycle of an event
reset, so ``ev_rst_n`` reaches ``match_valid`` through one gate. Together with
the two port budgets that path leaves 100 ps inside the block, and on route-9
it has 29.6 ps of setup slack at SS. The chip must not take more than the
budgets above on either end of it.

Pins are on M4 on the west and east edges and on M5 on the south edge. West
pins are ordered as the classifier's bus. On route-6 the ingress pins lie
from 4.0 to 114.3 um up the west edge, ``core_rst_n`` at 118.3 um, and the
rescan queue from 122.3 to 232.5 um. The match output is centered on the
east edge (50.3 to 186.3 um), with ``ev_clk`` and ``ev_rst_n`` in its middle.
``core_clk`` is on the south edge 3.0 um from the southwest corner, and the
scan ports follow it within 12 um of the corner. These positions are read
from route-6's LEF view, and route-9's gives the same.

Port timing
~~~~~~~~~~~

Bolero-SPT is one level with no hardened block inside. Its own timing, which
sign-off runs on the whole netlist, is therefore also its flat timing, and
there is no hierarchy inside it to time across.

The tables give the worst slack of each port group in sign-off's timing,
on sign-off's extracted parasitics, in functional mode unless a row says
shift mode. They are written by ``scripts/port_timing.py`` from sign-off's
timing report, which lists the worst path of every endpoint, so a port's
figure is the worst of those paths that start or end at it. A port that
feeds only endpoints whose worst path starts inside the block has no
figure there ("not in the report"): ``match_ready`` for setup,
``rq_ready`` for hold and ``scan_en`` in functional mode, where its case
analysis holds it. Every port path that the report lists passes, in both
modes and at SS, TT and FF.

.. list-table:: Route-9 at 870 MHz, worst slack (ps); from scripts/port_timing.py
   :header-rows: 1

   * - ports
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - ``in_*`` inputs
     - 272.5 (``in_flow[7]``)
     - 416.7 (``in_flow[7]``)
     - 105.8 (``in_data[6]``)
     - 61.9 (``in_data[6]``)
   * - ``in_ready``
     - 366.0 (``in_ready``)
     - 458.6 (``in_ready``)
     - 133.8 (``in_ready``)
     - 63.1 (``in_ready``)
   * - ``rq_*`` outputs
     - 201.4 (``rq_valid``)
     - 340.7 (``rq_valid``)
     - 82.2 (``rq_reason[0]``)
     - 34.0 (``rq_reason[0]``)
   * - ``rq_ready``
     - 206.9 (``rq_ready``)
     - 334.6 (``rq_ready``)
     - not in the report
     - not in the report
   * - ``core_rst_n``
     - 22.1 (``core_rst_n``)
     - 255.9 (``core_rst_n``)
     - 67.4 (``core_rst_n``)
     - 45.9 (``core_rst_n``)
   * - ``match_data``, ``match_valid``
     - 29.6 (``match_valid``)
     - 62.4 (``match_valid``)
     - 48.4 (``match_valid``)
     - 24.1 (``match_valid``)
   * - ``match_ready``
     - not in the report
     - not in the report
     - 80.2 (``match_ready``)
     - 35.2 (``match_ready``)
   * - ``ev_rst_n``
     - 29.6 (``ev_rst_n``)
     - 62.4 (``ev_rst_n``)
     - 48.4 (``ev_rst_n``)
     - 24.1 (``ev_rst_n``)
   * - ``scan_in``
     - 347.4 (``scan_in[0]``)
     - 452.6 (``scan_in[7]``)
     - 17.9 (``scan_in[1]``)
     - 13.7 (``scan_in[1]``)
   * - ``scan_out``
     - 202.1 (``scan_out[3]``)
     - 322.5 (``scan_out[5]``)
     - 154.7 (``scan_out[7]``)
     - 82.1 (``scan_out[1]``)
   * - ``scan_en``
     - not in the report
     - not in the report
     - not in the report
     - not in the report
   * - ``scan_in``, shift mode
     - 5,306.0 (``scan_in[9]``)
     - 5,421.3 (``scan_in[9]``)
     - 17.9 (``scan_in[1]``)
     - 13.7 (``scan_in[1]``)
   * - ``scan_out``, shift mode
     - 5,247.2 (``scan_out[3]``)
     - 5,367.6 (``scan_out[5]``)
     - 154.7 (``scan_out[7]``)
     - 82.1 (``scan_out[1]``)
   * - ``scan_en``, shift mode
     - 453.0 (``scan_en``)
     - 2,570.7 (``scan_en``)
     - 109.2 (``scan_en``)
     - 72.0 (``scan_en``)

The 900 MHz grade's ports, in the sign-off run of eco900-r9 at 900 MHz.
The generator gives the same table from the timing of eco900-r9b's sign-off
run, whose only other wires are those of the 14 routed nets:

.. list-table:: eco900-r9 at 900 MHz, worst slack (ps); from scripts/port_timing.py
   :header-rows: 1

   * - ports
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - ``in_*`` inputs
     - 252.7 (``in_flow[7]``)
     - 396.9 (``in_flow[7]``)
     - 105.8 (``in_data[6]``)
     - 61.9 (``in_data[6]``)
   * - ``in_ready``
     - 348.1 (``in_ready``)
     - 440.7 (``in_ready``)
     - 133.8 (``in_ready``)
     - 63.1 (``in_ready``)
   * - ``rq_*`` outputs
     - 185.4 (``rq_valid``)
     - 324.7 (``rq_valid``)
     - 82.2 (``rq_reason[0]``)
     - 34.0 (``rq_reason[0]``)
   * - ``rq_ready``
     - 190.9 (``rq_ready``)
     - 318.6 (``rq_ready``)
     - not in the report
     - not in the report
   * - ``core_rst_n``
     - 42.8 (``core_rst_n``)
     - 254.0 (``core_rst_n``)
     - 67.4 (``core_rst_n``)
     - 36.3 (``core_rst_n``)
   * - ``match_data``, ``match_valid``
     - 29.6 (``match_valid``)
     - 62.4 (``match_valid``)
     - 48.4 (``match_valid``)
     - 24.1 (``match_valid``)
   * - ``match_ready``
     - not in the report
     - not in the report
     - 80.2 (``match_ready``)
     - 35.2 (``match_ready``)
   * - ``ev_rst_n``
     - 29.6 (``ev_rst_n``)
     - 62.4 (``ev_rst_n``)
     - 48.4 (``ev_rst_n``)
     - 24.1 (``ev_rst_n``)
   * - ``scan_in``
     - 325.7 (``scan_in[0]``)
     - 430.9 (``scan_in[7]``)
     - 17.9 (``scan_in[1]``)
     - 13.7 (``scan_in[1]``)
   * - ``scan_out``
     - 180.4 (``scan_out[3]``)
     - 300.8 (``scan_out[5]``)
     - 154.7 (``scan_out[7]``)
     - 82.1 (``scan_out[1]``)
   * - ``scan_en``
     - not in the report
     - not in the report
     - not in the report
     - not in the report
   * - ``scan_in``, shift mode
     - 5,306.0 (``scan_in[9]``)
     - 5,421.3 (``scan_in[9]``)
     - 17.9 (``scan_in[1]``)
     - 13.7 (``scan_in[1]``)
   * - ``scan_out``, shift mode
     - 5,247.2 (``scan_out[3]``)
     - 5,367.6 (``scan_out[5]``)
     - 154.7 (``scan_out[7]``)
     - 82.1 (``scan_out[1]``)
   * - ``scan_en``, shift mode
     - 453.0 (``scan_en``)
     - 2,570.7 (``scan_en``)
     - 109.2 (``scan_en``)
     - 72.0 (``scan_en``)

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

The specification limits ``core_clk`` to 350 ps of insertion delay and 80 ps
of skew, at every corner and over every register and macro clock pin, so
that the block balances with the neighboring slices. Our own clock tree
report measures both from the pin at nominal delays, on sign-off's
extracted parasitics. Route-9 built tree-6, whose trunk lines run on M6 and
M7 at the kit's width (Clock tree settings (cts-1), section Tree-6
detailed-routed):

.. list-table:: Route-9, own clock tree report
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 16,313 (16,300 registers, 13 macros)
     - 322.6 to 427.1
     - 104.5
   * - ``core_clk``
     - FF
     - 16,313
     - 203.9 to 303.3
     - 99.4
   * - ``ev_clk``
     - SS
     - 103 registers
     - 158.5 to 163.1
     - 4.6
   * - ``ev_clk``
     - FF
     - 103 registers
     - 95.3 to 98.8
     - 3.4

Shift mode gives the same figures. The ``core_clk`` tree is over the
insertion limit at SS and over the skew limit at SS and FF; the best routed
tree so far, route-6's, read 319.2 to 416.9 ps and 97.7 ps at SS. The
neighboring slices must therefore be balanced against about 430 ps at SS
until the tree is fixed. ``ev_clk`` is within both limits, since its
registers lie within 20 um of the east pins.

Sign-off times the clocks with the SDC loaded, its derates and input driver
included, so its figures sit above our report's. Its mean arrivals, which
the port budgets count from, and the spread of the port registers around
them are in the next table. Sign-off holds that spread to 5% of the period,
57.45 ps on ``core_clk`` and 71.4 ps on ``ev_clk``, and route-9 passes.

.. list-table:: Route-9, sign-off's clock figures in functional mode (ps)
   :header-rows: 1

   * - clock
     - mean arrival, SS
     - mean arrival, FF
     - port registers from the mean, SS
     - port registers from the mean, FF
   * - ``core_clk``
     - 362.6
     - 238.1
     - 28.9 (194 registers)
     - 33.6
   * - ``ev_clk``
     - 177.4
     - 104.6
     - 4.6 (84 registers)
     - 2.6

The 900 MHz grade keeps the base's clock tree: its round changes no
clock-tree cell and routes no clock net again, and sign-off's frozen check
of eco900-r9 against route-9 passes on the clock tree. Its sign-off passes
the clock checks too (16 of 16).

Resets
------

Both resets are active low and synchronous to their own clocks, and the chip's
reset controller asserts and releases each on its own clock. They may come in
any order, overlap, or come alone at any time, also in the middle of the other
side's reset.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest assertion
     - at 870 MHz
     - at 900 MHz
   * - ``core_rst_n``
     - 8 cycles of ``core_clk``
     - 9.19 ns
     - 8.89 ns
   * - ``ev_rst_n``
     - 8 cycles of ``ev_clk``
     - 11.42 ns
     - 11.42 ns

The rule of 8 cycles is the interface page's. The design itself needs 2 core
cycles and 1 event cycle, as derived in the Bolero-SPT design specification
(Clocks and resets, section Minimum reset length), so the rule leaves a
margin of six and seven cycles.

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

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 10 shift
on ``core_clk`` and chain 11 on ``ev_clk``, so no chain crosses a clock domain
and no lockup latch is needed. The RTL of 8d92b6c has twelve chains, and the
table below is the ten of route-9's final netlist, traced and shifted in
simulation by our scan shift check:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (route-9)
   * - 0 to 7
     - ``core_clk``
     - 1,812
   * - 8
     - ``core_clk``
     - 1,804
   * - 9
     - ``ev_clk``
     - 103

The chains hold all 16,403 registers, and the shift simulation passes on
all ten, on both grades' netlists (the 900 MHz round changes no register).
Loading the longest chain at 100 MHz takes 18.1 us. The flow orders the
chains clock subtree by subtree, so another build may place flops
differently along the chains.

Every scan flop is SDFHx1, which has only an inverted output, so data inverts
at every flop along a chain, and the test program must apply each flop's
parity. A chain of odd length ends on an inverter, so a pattern shifted in
comes out of every chain unchanged. ``scan_en`` also opens every clock gate.
The shift constraints leave ``scan_en`` free, so they time the capture paths
at the 10 ns shift period too. A capture at functional speed is not
constrained.

Power and IR drop
-----------------

The supply pins are VDD and VSS on M9. The M8 and M9 straps are 1.6 um wide on
a 10 um pitch for each net, so a pad of about 16 um covers straps of its own
net wherever the chip's bump grid falls. The block is designed for VDD and VSS
bumps each on a 50 um grid, the two grids 25 um apart. Each bump is modelled
as several feed points across its pad, and these points are the block's
``power.sources`` in its sign-off configuration (210 for VDD and 168 for
VSS). If the chip's bump map differs, the sources must be moved to the real
sites and the drop checked again.

Sign-off reads power at TT on the activity of the bench run
``test=workload`` (65.19 us of traffic), in functional mode at the grade's
frequency. The
static drop is analysed with that power and ideal supplies at the feed
points. The specification holds it to 3% of the supply on each rail inside
the block. The chip's own drop from the bumps outward comes on top and must
be budgeted at the top.

.. list-table:: Sign-off, on the workload at TT
   :header-rows: 1

   * - figure
     - route-9, 870 MHz
     - eco900-r9, 900 MHz
   * - power, whole block
     - 134.8 mW (about 193 mA at 0.7 V), 8,788 nJ over the run
     - 136.7 mW (about 195 mA at 0.7 V), 8,616 nJ over the run (63.04 us at 1.111 ns)
   * - macros
     - 111.6 mW
     - 112.6 mW
   * - clock network
     - 10.5 mW
     - 10.9 mW
   * - sequential cells
     - 6.6 mW
     - 6.9 mW
   * - combinational cells
     - 6.1 mW
     - 6.3 mW
   * - leakage, included above
     - 1.8 mW
     - 1.9 mW
   * - static drop, VDD
     - 2.00% (14.0 mV), worst at ``ctree_trunk_19`` (5.994, 4.59)
     - 2.07% (14.5 mV), worst at ``ctree_trunk_19`` (5.994, 4.59)
   * - static drop, VSS
     - 2.59% (18.1 mV), worst at ``ctree_trunk_14`` (5.994, 4.32)
     - 2.66% (18.6 mV), worst at ``ctree_trunk_14`` (5.994, 4.32)

The macro figure is the specification's 79 mW for the 13 macros (8 mW for
each transition macro, 3 mW for each other one) plus about 2.5 mW a macro
that the fakeram Liberty views give on the workload. Sign-off marks power and
drop as estimates, because the fakeram models carry only what their Liberty
and the configured macro power state. The activity comes from a simulation
without cell delays, so glitch power is left out.

The worst drop on both rails is at the first buffers of the ``core_clk`` tree,
in the southwest corner where the clock enters. In the assumed bump grid the
nearest VDD feed point is about 20 um from them and the nearest VSS one about
55 um, so this corner is the first place to check against the chip's real bump
map.

Views
-----

``make views`` writes the views of both grades into build/views/870mhz and
build/views/900mhz. They were last written from route-9's and eco900-r9's
final databases, with the commands of that target run by hand.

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
   * - Liberty, slow and fast (``bolero_spt_slow.lib``, ``bolero_spt_fast.lib``)
     - ``write_timing_model``, one OpenROAD session a corner
     - from the functional SDC with every input's drive set to zero, since
       the model would otherwise count the port driver into every arc
   * - netlist
     - the flow's final stage
     - with scan flops, chains, clock tree and repair buffers
   * - SPEF
     - the flow's final stage
     - ASAP7 has one set of extraction rules, so one SPEF serves every corner
   * - SDC
     - copies of the functional and shift constraints
     - each functional copy sets its own ``CORE_PERIOD_PS`` first (1149 or
       1111)

Each Liberty view must come from a session that has only its own corner
loaded, because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the top. Both views carry the
clock tree's minimum and maximum paths on ``core_clk`` and ``ev_clk``. No
typical view is written. The SDC views take the ``at_mean_arrival``
procedure from sign-off's own SDC library (``/opt/signoff/sdc.tcl``), so
they must be read where that file is installed.

The 900 MHz grade
-----------------

The 900 MHz grade is made from the routed base by round 1 of the timing
ECO: 914 cells go to a faster threshold and four cells are made larger,
918 instances of a cap of 3,323, and only the 14 nets of the larger cells
are routed again, around every standing wire. The pins, macros, power
grid, clock tree and every other wire are the base's, so the pin, clock
and scan figures above hold for it. Its own port timing, power and drop
are in the tables above. Sign-off of eco900-r9 at 900 MHz passed slack,
LVS, power, IR, clocks and the frozen check among 25 passing checks, and
failed routing and DRC on six corner-to-corner spacings of 20 nm that the
round's new wires broke against wires that the route held as fixed metal.
The same round routed again (eco900-r9b) has no such marker by the
router's own checker, and every sign-off check that ended on it passed but
the open mutants. That run was stopped for memory before its routing and
DRC checks (900 MHz timing ECO, sections Corner spacing at the new wires
and Sign-off of eco900-r9b). The views in build/views/900mhz must be
written again from eco900-r9b.

Open items
----------

* The ``core_clk`` tree, over both limits (route-9: 427.1 ps and 104.5 ps
  at SS).
* The six corner spacings of the 900 MHz grade, and its release.
* Setup slack from ``match_ready``, hold from ``rq_ready``, and
  ``scan_en`` in functional mode, which sign-off's report does not give.
* The chain description with each flop's parity.
* The real bump sites, and the drop checked at them.
* A typical Liberty view.
* A capture mode at functional speed, since only ``func`` and ``shift`` are
  defined.
