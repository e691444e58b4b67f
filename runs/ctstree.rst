Clock tree settings (cts-1)
===========================

The first clock tree through the flow's own stage used the stock settings
(BUFx4 to BUFx12, clusters as the tree builder chose them) on the place-8
database. Read at SS from the written database, with OCV derates and the
port's driving cell in, the registers and macros saw 470 to 608 ps of
``core_clk`` insertion and 138 ps of skew. The path report showed why. Two
BUFx12f that placement's repair had put on the port net added 64 ps ahead
of the root, the clock-gate tree and the register tree were balanced by
delay buffers on both, and the register tree had seven levels of BUFx12
below the root at about 35 ps each::

     1   19.1   83.8   49.7   49.7 ^ core_clk (in)
     1   16.4   21.9   27.8   77.5 ^ wire25605/Y (BUFx12f_ASAP7_75t_SL)
     2   19.5   24.2   36.9  114.4 ^ wire25604/Y (BUFx12f_ASAP7_75t_SL)
     ...
     8    5.9   17.5   29.3  607.2 ^ clkbuf_1_1__f_g_engine[4].u_engine.ent0_clk/Y (BUFx8_ASAP7_75t_L)

The placement of RTL cad8a34 has no buffer on the clock ports. We built three
trees on it in ``build/ctstry`` with the same hooks as the flow (macro clock
pins off the builder, then hung on the nearest ungated register leaf) and
measured each in a fresh session at each corner. Here the insertion delay is
taken from the root buffer's input to every register and macro clock pin,
with nominal delays of the corner (no OCV derate), placement parasitics and
the clock wires on M5.

.. list-table::
   :header-rows: 1

   * - tree
     - settings
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - C
     - stock: BUFx4 to BUFx12, builder's clusters
     - 237.6 to 337.4
     - 99.8
     - 141.0 to 199.1
     - 58.1
   * - B
     - BUFx24 root, BUFx8 to BUFx16f, clusters of 30 within 60 um
     - 234.3 to 315.7
     - 81.4
     - 140.3 to 190.2
     - 50.0
   * - A
     - as B, with ``-balance_levels``
     - 234.3 to 315.7
     - 81.4
     - 140.3 to 190.2
     - 50.0

B meets the insertion limit at both corners, but its skew at SS is 1.4 ps
over 80 ps, between the latest gated branch (the handoff tags of engine 5,
behind a clock gate and two buffer levels) and the earliest ungated leaf in
engine 0. ``ev_clk`` has 121 to 138 ps and at most 11 ps of skew.

Hold was the larger problem. The first flow run with B spent 9,500
iterations of hold repair and 10,850 buffers, and stalled with the worst
endpoint at -53.6 ps and 10,668 ps of TNS, so we stopped it. Its worst
endpoints were SI pins of the stitched chains, where a flop on an early
ungated leaf feeds one behind a clock gate. The path report of B at FF
showed why those gated branches are late: the tree builder takes the 226
clock gates as macro sinks, in clusters of up to four within 168 um, and the
leaf wire ahead of ``u_config.u_command_gate`` alone took 108 ps. Two more
trees cluster the gates more tightly. Hold is counted at FF with the flow's
constraints (scan controls free), SI pins and all endpoints:

.. list-table::
   :header-rows: 1

   * - tree
     - gate clusters
     - SS insertion (ps)
     - SS skew (ps)
     - FF skew (ps)
     - SI pins failing hold at FF
     - hold TNS at FF (ps)
   * - B
     - builder's (4 within 168 um)
     - 234.3 to 315.7
     - 81.4
     - 50.0
     - 1,865
     - -59,534
   * - D
     - 4 within 40 um
     - 239.8 to 339.5
     - 99.7
     - 60.9
     - 1,662
     - -48,477
   * - E
     - 2 within 20 um
     - 284.6 to 363.5
     - 79.0
     - 48.5
     - 1,352
     - -47,652

The flow takes E, which meets the skew limit and leaves the fewest hold
misses, at 13.5 ps over the insertion limit at SS. Most of the remaining
hold misses are the macros' write data pins (1,021 in B) and the SI pins.
The hold repair is now bounded to 6,000 iterations, and clock nets are routed
on M4 to M7, whose resistance matches the M5 estimate. These figures are
estimates before routing; the routed tree is measured by the clock tree
report.

Scan order by clock leaf (cts-3)
--------------------------------

Tree E in the flow (cts-2) still took 12,655 hold buffers at the clock tree
stage, and stopped with 11,795 endpoints found and the worst, an SI pin of
``g_engine[7].u_engine.b_byte[2]``, at -48.9 ps. That flop follows
``u_class_map.group[14].entries[21]`` on its chain, which sits behind a
clock gate on another branch::

    302.5 ^ u_class_map.group[14].entries[21]$_DFF_P_/CLK
    332.7 v g_engine[7].u_engine.b_byte[2]$_DFFE_PP_/SI
    386.7 ^ g_engine[7].u_engine.b_byte[2]$_DFFE_PP_/CLK
    -62.4   slack (VIOLATED)

Chains stitched by location alone cross clock branches at random, and each
crossing costs the skew between the branches in shift-mode hold. We now
reorder every chain once the tree is built (``flow/scan_reorder.tcl``): a
chain keeps its flops and takes them leaf by leaf. On tree E, 14,306 of the
16,529 links then join two flops on one leaf, and the SI pins that fail hold
at FF fall from 1,352 to 486 on the placement estimate. In the flow the hold
repair needed 4,179 buffers and met its 5 ps margin, against 12,655 buffers
and a stall before.

.. list-table::
   :header-rows: 1

   * - run
     - scan order
     - hold margin (ps)
     - endpoints failing hold before repair
     - hold buffers
     - hold after repair
   * - cts-2
     - by location
     - 12
     - 11,795
     - 12,655
     - stalled at -48.9 ps
   * - cts-3
     - by clock leaf
     - 5
     - 2,585
     - 4,179
     - met, +5.0 ps

The new order costs length on the links between leaves, and the chain ends
moved. In cts-3 six ``scan_out`` ports missed their functional-mode budget
by up to 335.6 ps at the tree stage, because the last flop of their chains
lies far from the southwest corner.

Correction: clock wires were left out of the trees' estimates
-------------------------------------------------------------

The figures of trees A to E above, and their hold counts, are too low. Our
measuring script ran ``estimate_parasitics -placement`` before it set the
clocks propagated, and the estimate then gives clock nets no wire
parasitics. The path report shows it on the trunk net after the first
buffer, 2.3 fF without wires and 17.0 fF with them. The flow's own repairs
read the SDC first and are not affected. The clock tree report
(``scripts/clock_tree_report.sh``, nominal delays, from the clock port, with
the SDC's driving cell on the port) gives for the cts-3 tree:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion (ps)
     - skew (ps)
     - ``ev_clk`` insertion (ps)
     - skew (ps)
   * - SS
     - 437.4 to 533.5
     - 96.1
     - 137.4 to 163.0
     - 25.6
   * - FF
     - 291.2 to 363.4
     - 72.2
     - 82.7 to 97.7
     - 15.0

On the latest path at SS, the port's BUFx4 driver takes 48.6 ps into the
trunk wire, two repeaters on the way to the root at the die's centre take
63 ps, four levels of the clock-gate tree 120 ps, four delay buffers that
balance the gate tree against the register tree 97 ps, and the gate with its
two buffer levels below 85 ps. The ranking of A to E may still hold, but
their figures do not. The routed tree is measured again at sign-off.

Our own tree from the pin (cts-4, route-4)
------------------------------------------

The tree builder's structure costs more than the distance needs. We traced
the latest sink of route-3's tree at SS: two repeaters from the pin to the
root at the die's centre, five levels of the gate tree, a delay buffer, the
gate and three levels below it, while the register tree waits behind five
delay buffers (137 ps) to match::

     49.4  wire26227/A (BUFx12f, placement's repeater)
    119.9  delaybuf_37_core_clk/A ... delaybuf_41_core_clk/A  (five)
    282.4  clkbuf_0_core_clk_regs/A ... clkbuf_4_10__f_core_clk_regs/A
    497.9  clkbuf_leaf_136_core_clk_regs/A
    583.3  g_engine[2].u_engine.table_ram.macro/clk

``flow/clock_tree.tcl`` now builds ``core_clk`` before the tree builder runs,
which then builds only ``ev_clk``. Every clock gate drives at most 24 flops
within 40 um as an ICGx4, and a gate with more is cloned, one clone for each
such group, with the same enables (226 gates, 920 clones). Ungated flops go
to BUFx12f leaves by the same rule, and each macro gets a BUFx16f at its
clock pin, since the pin is 25 fF. Gates, leaves and macro buffers are taken
twelve at a time behind BUFx16f branches, and branches eight at a time
behind BUFx24 hubs. A BUFx24 root at the pin drives one line driver for each
of the 17 hubs, and each line is repeated about every 140 um and carries no
other load. Lines and hubs are routed at twice the width and spacing (a
non-default rule on M4 to M7). Then, bottom up, every node is delayed with
BUFx4 pads until its latest sink arrives with its latest sibling's, in three
passes (222 pads).

The structure was chosen on the placement of route-3, with the latest
unbalanced sink read at SS, nominal delays, under three estimates of the
clock wires: M5, M7, and M6 at double width (the lines' rule) for every
clock net. In every try the farthest sinks, the class map's flops and the
FIFO words about 460 um from the pin, set the latest arrival.

.. list-table::
   :header-rows: 1

   * - try
     - structure
     - M5 (ps)
     - M7 (ps)
     - wide M6 (ps)
   * - t1
     - fixed trunk north then east along the channel, a branch per 50 um tile
     - 677
     -
     -
   * - t2
     - shortest-path Steiner tree from the pin, a buffer every 100 um of wire below
     - 604
     -
     - 474
   * - t3
     - lines to 17 hubs, repeated every 110 um
     - 435
     - 390
     - 367
   * - t4
     - as t3, repeated every 140 um (the flow's)
     -
     - 387
     - 364

The Steiner tree put a buffer at nearly every merge of the far paths, twelve
stages of about 28 ps before the branch. A line with no side load costs
about 40 ps a stage at 100 to 140 um.

Route-4 takes this tree through the flow's clock-tree and global-route
stages on route-3's placement. The clock tree report
(``scripts/clock_tree_report.sh``, nominal delays, from the root's input)
gives, with placement and with global-route parasitics (which take the
lines' layers but not their double width):

.. list-table::
   :header-rows: 1

   * - run, parasitics
     - ``core_clk`` SS (ps)
     - skew SS (ps)
     - ``core_clk`` FF (ps)
     - skew FF (ps)
     - ``ev_clk`` SS (ps)
   * - cts-3 tree, placement
     - 437.4 to 533.5
     - 96.1
     - 291.2 to 363.4
     - 72.2
     - 137.4 to 163.0
   * - route-1, global route
     - 462.7 to 548.8
     - 86.1
     - 304.2 to 397.9
     - 93.7
     - 170.4 (latest)
   * - route-4, placement
     - 329.3 to 414.4
     - 85.1
     - 204.5 to 280.8
     - 76.4
     - 169.1 to 188.4
   * - route-4, global route
     - 309.4 to 383.0
     - 73.6
     - 197.2 to 249.2
     - 52.0
     - 173.1 to 197.1

At global route the skew now meets 80 ps at both corners, and insertion
meets 350 ps at FF and misses it at SS by 33 ps. The hold repair at the tree
stage needed 2,224 buffers, against 4,297 with the old tree, and the cell
count at global route fell from 106,624 to 103,353.

The first try of route-4 left ``ev_clk``'s output gate, with 72 flops, to
drive them itself (425.6 to 437.6 ps at SS), because the tree builder
builds only the nets named in ``-clk_nets``. ``flow/cts_prepare.tcl`` now
names the nets behind ``ev_clk``'s gates as well.

What limits insertion is distance at the slow corner. The latest sinks lie
about 460 um from the pin, a repeated stage costs about 40 ps at SS for
100 to 140 um, and the last three levels (branch, gate, flop) take about
110 ps. The global-route parasitics take the lines' layers but not their
width, so these figures hold for lines at the kit's own width as well
(see the next section).

Gates of 16 and the trunk's width (route-4 detailed route, route-5)
-------------------------------------------------------------------

Route-3's sign-off failed clock-pin slew at TT (60 ps), and route-4's tree
is worse there: read at TT on its global-route database, 1,372 clock pins
were over 60 ps, every one behind an ICGx4 with 17 to 24 flops (worst
143.7 ps). With at most 16 flops within 30 um a gate, the same tree built on
the same placement has no clock pin over 60 ps at TT on placement
parasitics (worst 50.3 ps), and the latest sink comes earlier, since a gate
with fewer flops is faster. It takes 1,487 clones instead of 920, 256
branches and 32 lines.

.. list-table::
   :header-rows: 1

   * - gate group
     - clones
     - clock pins over 60 ps at TT (placement)
     - latest sink after balance (ps, with derate)
   * - 24 within 40 um
     - 920
     - 1,184
     - 382.2
   * - 16 within 30 um (the flow's)
     - 1,487
     - 0
     - 363.7
   * - 12 within 25 um
     - 2,039
     - 0
     - 362.1

Route-4's detailed routing, with lines at double width, fell to 164
markers in its tenth iteration, at about 10% an iteration, and we stopped
it there. 150 of the last 154 markers were rect-only rules on the lines'
nets (``ctree_trunk_*``). The kit allows only the widths of its width
tables on M4 to M7 (M4 and M5: 0.024, then 0.12 um; M6: 0.032, then
0.16 um), so double width is not a legal wire there. The lines now keep
their width and get twice the spacing only, and the balance estimates clock
wires as M6 at its own width (11.9 ohm/um, 0.16 fF/um).

Route-5 took the tree with gates of 16 through the tree and global-route
stages twice on route-3's placement: first still with double width (and the
balance estimating wide M6), then with the legal rule above. Clock tree
report on global-route parasitics, and clock-pin slew at TT read the same
way:

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` SS (ps)
     - skew SS (ps)
     - ``core_clk`` FF (ps)
     - skew FF (ps)
     - clock pins over 60 ps at TT
     - hold buffers (tree, global route)
     - setup at global route (ps)
   * - route-4 (gates of 24, double width)
     - 309.4 to 383.0
     - 73.6
     - 197.2 to 249.2
     - 52.0
     - 1,372
     - 2,224, 645
     - +5.0
   * - route-5 (gates of 16, double width)
     - 304.5 to 380.9
     - 76.4
     - 186.8 to 254.5
     - 67.7
     - not read
     - 2,082, 248
     - +1.8
   * - route-5, legal rule (the flow's)
     - 343.3 to 452.9
     - 109.6
     - 213.0 to 319.2
     - 106.3
     - 4 (worst 71.9 ps)
     - 2,152, 560
     - -3.7

The legal rule costs 72 ps of insertion and 33 ps of skew on these
parasitics, which take the layers of the global routes but not the width,
so the change of rule moved the lines to other layers, or the balance's
estimate of M6 at its own width no longer matches where they run, or both.
Which of the two, and whether the lines can be held on M6 and M7, is the
next question for this tree; it was not settled in this run. The
flow keeps the legal rule, since a double-width line cannot be routed clean.

The guides answer the layer question. Summed over the ``ctree_trunk_*``
nets, the guides of route-4's global route (double width, 62 nets) and of
route-5's detailed-routed database (the legal rule, 115 nets) lie on the same
layers in the same shares, read by a short odb script on each database:

.. list-table::
   :header-rows: 1

   * - guide length (um)
     - M4
     - M5
     - M6
     - M7
     - M1 to M3 (pin stubs)
   * - route-4, double width
     - 3,925
     - 2,979
     - 470
     - 4
     - 424
   * - route-5, legal rule
     - 6,805
     - 5,475
     - 666
     - 196
     - 816

In both, 88% of the line length runs on M4 and M5. The change of rule moved
no line to another layer; the cost is the width itself, since a line at the
kit's width has twice the resistance of one at double width on the same
layer. The kit's width tables do allow 0.12 um on M4 and M5 and 0.16 um on
M6 (five times the minimum), which is the next rule to try on the lines.

Lines at five times the width (tree trial, global route only)
-------------------------------------------------------------

The fourth tree keeps route-5's gates, leaves and branches and changes only
the lines: their rule takes the kit's next legal width (0.12 um on M4 and
M5, 0.16 um on M6 and M7) at the normal spacing, the repeaters stand about
230 um apart instead of 140 um (at a fifth of the resistance the best
repeater distance grows by about the square root of five), and the balance
estimates clock wires at 4.5 ohm/um and 0.21 fF/um. Built on route-5's
placement, it needs 88 trunk buffers instead of 115, and the balance put the
latest sink at 325.5 ps (379.4 ps for route-5's tree).

The flow's repair at global route then stopped in incremental global
routing, with an edge usage of 65,535 on a horizontal edge::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (112, 326) usage=65535 limit=3300

For the trial only, the hook routed every net again after its repair instead
of incrementally, which ended with no overflow (1,432,126 um of wire) at
-14.9 ps setup and -2.7 ps hold. The clock tree report on that database's
global-route parasitics, beside route-5's tree read the same way:

.. list-table::
   :header-rows: 1

   * - tree
     - ``core_clk`` SS (ps)
     - skew SS (ps)
     - ``core_clk`` FF (ps)
     - skew FF (ps)
   * - route-5, legal rule (the flow's)
     - 343.3 to 452.9
     - 109.6
     - 213.0 to 319.2
     - 106.3
   * - lines at 0.12 and 0.16 um
     - 259.7 to 361.9
     - 102.2
     - 164.0 to 221.0
     - 57.0

The wide lines take 91 ps off the latest sink at SS and halve the skew at FF,
but SS still misses both limits. The latest sinks are now the FIFO's storage
words at the east edge (``u_fifo.g_word[6]``), 100 ps behind the earliest
engine registers, which the balance did not see because it estimates every
clock wire, leaves too, at the lines' resistance. The trial was not
detailed-routed, so whether the router can lay wide lines clean is still
open, and the incremental global routing's failure must be avoided before the
flow can take this rule.

Wide lines in the flow (tree-5)
-------------------------------

The fifth tree takes the trial's lines into the flow: 0.12 um on M4 and M5
and 0.16 um on M6 and M7, repeaters about 230 um apart, on route-6's
placement. Three things changed on the way, and one did not work.

The tree builder's buffers in the lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's tree was not the tree that its balance had timed. The tree
builder runs after our script to build ``ev_clk``, and with
``-repair_clock_nets`` it repairs long wires on every clock net, ours too. With
lines of 230 um it reported ``Found 38 long wires`` (RSZ-0047) and put a
buffer into 38 lines after the balance. The trial's tree-stage database has
them: 38 BUFx12f and BUFx6f cells at the SLVT threshold
(``wire26226`` on ``ctree_trunk_8``, for example), each driving the rest of its
line as a new net with the wide rule. Route-6, with lines of 140 um, has no
such repair. The option is now left out of ``CTS_ARGS``, and
the stage log shows no RSZ-0047.

Incremental global routing and GRT-0228
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial stopped in the repair after global route, in the setup pass, at
its 271st iteration, while the repair kept rebuffering the enable net of
``ctree_gate_213`` (worst endpoint ``ctree_gate_213/ENA``)::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (112, 326) usage=65535 limit=3300

The global-route grid has 0.57 um cells, so the edge lies at (63.8, 185.8) um,
about 9 um from that clock gate in the northwest. A usage of 65,535 is minus
one in the router's unsigned 16-bit edge counter: more usage was taken off
that edge than had been put on it. We ran these reproductions on the trial's
tree-stage database, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - reproduction
     - result
   * - one trunk repeater moved by 2 um inside ``global_route -start_incremental`` and ``-end_incremental``, its two wide nets rerouted
     - no error
   * - three trunk repeaters moved by 2 um and back, 20 times, each time with ``-end_incremental``
     - no error; total demand alternates between 2,120,030 and 2,120,035 and does not drift
   * - the same with two leaf buffers and a branch buffer (no wide rule)
     - no error; 2,120,294 and 2,120,295
   * - three trunk repeaters moved and restored by the database's undo (``dbDatabase_undoEco``), with ``estimate_parasitics -global_routing`` after each, 13 times
     - no error
   * - the flow's repair (``repair_design``, then ``repair_timing -setup``) in incremental mode, without pin access, 2 threads
     - no error; setup ended at +5.1 ps after 167 endpoints, another course than the trial's
   * - the flow's global-route stage as the trial ran it, with pin access
     - not finished: stopped twice by the machine's out-of-memory killer, once in pin access and once in global routing

So moving, rerouting and undoing a wide net does not by itself take usage
below zero, and the failure was not reproduced outside the trial's own run.
One more mechanism is in this router: when it cannot remove overflow, it
drops a net's wide rule and routes it at minimum width (GRT-0273,
``Disabled NDR (to reduce congestion)``). We saw it on nine lines when the
clock layers were M6 and M7 only. A net narrowed that way and later routed
again incrementally would be taken off at its full width, which is the
kind of miscount that the error shows, but the trial's log has no GRT-0273,
so this is a likely cause and not a shown one.

The flow now holds every wide net (do-not-touch) and locks every cell on
one (the lines, hubs, their branches and pads) for the repair after global
route, and releases them after ``global_route -end_incremental``
(``flow/route_repair.tcl``). The repair and the legalizer should then change
none of them, so no wide net is marked for rerouting and the incremental
route never takes a wide net's usage off. The rest of the repair stays
incremental. The balanced tree should not move after its balance in any
case. It has run once, on tree-5 (below).

Layers
~~~~~~

The guides show that the router applies the clock layer range only to
clock nets that drive clock cells (lines, hubs, branches, pads). The nets to
the flops are routed as signals, and the leaves' guides lie on M2 and M3.
Holding the lines on M6 and M7 therefore takes only ``set_routing_layers
-clock M6-M7``. On the trial's tree-stage database that route was still in
its extra iterations to remove overflow after 21 minutes, against one minute
with M4 to M7, and in a first try of the new balance it narrowed nine lines
(GRT-0273) before we stopped it. The flow
keeps M4 to M7. The M6 straps are 0.288 um pairs every 5.4 um and the M7
straps 0.544 um pairs every 10.8 um (``flow/pdn.tcl``), so both layers have
room; what failed is the router's convergence with the lines restricted to
two layers, not the tracks. The trial's guides, by a short odb script
(per-layer length of the guides of each class of clock net, in um):

.. list-table::
   :header-rows: 1

   * - nets
     - M1 to M3 (pin stubs)
     - M4
     - M5
     - M6
     - M7
   * - lines and hubs (88), trial
     - 714
     - 4,669
     - 4,387
     - 702
     - 13
   * - branches (256), trial
     - 3,672
     - 5,014
     - 4,210
     - 319
     - 0

Balance on global routes
~~~~~~~~~~~~~~~~~~~~~~~~

The trial's balance timed every clock wire, leaves and branches too, as the
lines' wide wire on the placement estimate, with the SDC's derates, and it
put the latest sink at 325.5 ps where the report on the global routes read
361.9 ps. The balance now routes the whole block (``global_route``, after
``detailed_placement``, since the new cells stand on top of each other) and
times every clock net on its own routes with ``estimate_parasitics
-global_routing``, at nominal delays and from the root's input, as the clock
tree report does. It does this before each of its three passes and once
more at the end, and then drops the guides, since the routing stage routes
again. The four routes add about five minutes to the stage. The log gives
at SS::

    [INFO FLW-0972] core_clk balance: latest sink at 324.9 ps from the root, 72 pads added
    [INFO FLW-0972] core_clk balance: latest sink at 307.9 ps from the root, 17 pads added
    [INFO FLW-0972] core_clk balance: latest sink at 309.1 ps from the root, 7 pads added
    [INFO FLW-0974] core_clk after balance, global-route estimate: 243.8 to 310.9 ps from the root, skew 67.1 ps

The stage's session has both corners loaded, and the balance takes the
arrival that it reports, which we compare with the report at SS.

Latest and earliest sinks
~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's report named the FIFO's storage words as the latest sinks at
both corners (``u_fifo.g_word[6]``, 361.9 ps at SS), the sequence registers of
engines 4 and 6 as the earliest at SS (259.7 ps) and the configuration unit's
registers as the earliest at FF. We traced their clock paths on the trial's
tree-stage database, cell by cell, with the Manhattan distance between each
cell and the load below it:

.. list-table::
   :header-rows: 1

   * - sink
     - place (um)
     - path from the root
     - cells above the flop
     - distance (um)
   * - FIFO word 6 (``data[52]``)
     - (318.8, 147.2)
     - root, line driver, two repeaters, hub at (331.8, 140.1), branch, gate,
       and three BUFx6f from the builder's repair
     - 10
     - 488
   * - engine 4 (``n_seq[13]``)
     - (255.5, 144.2)
     - root, line driver, one repeater, hub, branch, gate, and two BUFx12f
       from the builder's repair
     - 8
     - 396
   * - engine 0's ungated leaf (``a_valid``)
     - (162.6, 103.1)
     - root, two pads, line driver, one repeater, hub, branch, leaf buffer
     - 8
     - 281

The FIFO words hang on a line that runs north along the west edge to
y = 140 um and then east along the channel to the hub at the east end, 460 um
of wire in three stages, and the builder's repair had put a weak BUFx6f into
each of those stages. That repair is gone in tree-5. We did not change the
structure further, because tree-5 meets both limits on its global routes
and no run was left to test a change. The options, should the routed tree
need them:

- A placement region that holds the FIFO storage further west along the
  channel would shorten its line. The words stand where the specification puts
  them, next to the east engine column, so this is a floorplan change and
  needs a new placement.
- The far hubs could drive the gates and leaves directly and drop the
  branch level, one BUFx16f stage (about 25 ps at SS), but a hub would then
  drive up to 96 loads over 150 um, so far hubs would need smaller groups.
- Engine 0's ungated leaf is already padded at the root (two BUFx4), so it
  is early because it is near, not because a level is missing.

Figures
~~~~~~~

Insertion is from the root's input to every register and macro clock pin,
at nominal delays.

.. list-table::
   :header-rows: 1

   * - tree, parasitics
     - ``core_clk`` SS (ps)
     - skew SS (ps)
     - ``core_clk`` FF (ps)
     - skew FF (ps)
   * - route-6, sign-off's extraction (the committed flow's tree)
     - 319.2 to 416.9
     - 97.7
     - 198.0 to 284.4
     - 86.4
   * - trial, clock tree report on global routes
     - 259.7 to 361.9
     - 102.2
     - 164.0 to 221.0
     - 57.0
   * - tree-5, the balance's own global-route estimate at the tree stage
     - 243.8 to 310.9
     - 67.1
     - not read
     - not read
   * - tree-5, clock tree report on global routes
     - 244.5 to 317.3
     - 72.9
     - 149.4 to 203.3
     - 53.9

Global route
~~~~~~~~~~~~

``make grt`` then ran the global-route stage on this tree (4 threads): no
overflow in the first route (1,434,724 um), the repair held 97 wide nets and
389 cells, inserted 45 setup and 295 hold buffers, and ended without
GRT-0228 at -5.6 ps setup and -0.2 ps hold (``report_worst_slack``, global
routes). The clock tree report (``scripts/clock_tree_report.tcl``, func mode,
on the stage's 5_1_grt.odb with its global routes) passes at both corners::

    core_clk: 16449 sinks (16436 register and 13 macro clock pins), insertion 244.5 to 317.3 ps, skew 72.9 ps   (SS)
    core_clk: 16449 sinks (16436 register and 13 macro clock pins), insertion 149.4 to 203.3 ps, skew 53.9 ps   (FF)

The balance's estimate and the report now agree within 7 ps at SS:

.. list-table::
   :header-rows: 1

   * - SS, from the root's input
     - earliest (ps)
     - latest (ps)
     - skew (ps)
   * - balance, global routes at the tree stage
     - 243.8
     - 310.9
     - 67.1
   * - report, global routes after the repair
     - 244.5
     - 317.3
     - 72.9

The latest sinks are now the class map's group 15 at both corners, and the
earliest the configuration unit's registers. The lines' guides still lie
mostly on M4 and M5 (M4 6,699 um, M5 5,607 um, M6 691 um, M7 none), since the
flow keeps M4 to M7. The shift-mode report, the reports' slew section and a
detailed route of this database were not run, and the hold on wide nets was
not tried against the trial's own database, so it is shown to avoid
GRT-0228 on this tree only. The cause of GRT-0228 is not shown.

Lines on M6 and M7 (tree-6)
---------------------------

Route-7 showed that tree-5's wide lines on M4 dipped to M2 or M3 under
every M5 strap pair, and that sign-off's extraction gives a wide line no
less resistance than one at the kit's width (Route-7: tree-5
detailed-routed). Tree-6 therefore drops the non-default rule and keeps
every ``core_clk`` clock net on M6 and M7 (``MIN_CLK_ROUTING_LAYER = M6`` in
the flow settings, and ``set_routing_layers -clock M6-M7`` in the tree
script). M6 runs beside its own straps and M7 crosses M6 straps only where
the M7 straps stand, so a line meets no power via, and both layers have
about 0.63 of M4's resistance for each um. Structure and balance are as in
tree-5: 32 lines, 87 trunk buffers, 256 branches, 261 register leaves, 218
gates with 1,399 clones and 13 macro buffers.

On route-8's placement (flow of 8d54d61) the balance read::

    [INFO FLW-0972] core_clk balance: latest sink at 403.2 ps from the root, 115 pads added
    [INFO FLW-0972] core_clk balance: latest sink at 389.9 ps from the root, 12 pads added
    [INFO FLW-0972] core_clk balance: latest sink at 390.0 ps from the root, 3 pads added
    [INFO FLW-0974] core_clk after balance, global-route estimate: 333.8 to 387.6 ps from the root, skew 53.8 ps

The global-route stage then routed without overflow (1,418,976 um), held
nine wide ``ev_clk`` nets for the repair, and stopped on no GRT-0228. Its
repair inserted 421 buffers on 168 slew and 10 capacitance violations, 161
setup and 176 hold buffers, and ended at -28.7 ps setup (TNS -63.0 ps) and
+5.0 ps hold. The clock tree report
(``scripts/clock_tree_report.tcl``, func mode, on the stage's 5_1_grt.odb
with its global routes) reads::

    core_clk: 16313 sinks (16300 register and 13 macro clock pins), insertion 332.3 to 413.8 ps, skew 81.4 ps   (SS)
    core_clk: 16313 sinks (16300 register and 13 macro clock pins), insertion 211.5 to 274.0 ps, skew 62.5 ps   (FF)

At SS the report's latest sink is 26 ps later than the balance's, where
tree-5's agreed within 7 ps. The latest sinks are now the flow context's
sequence words in the northwest (``u_flow_ctx.entry[2].flow_bank[3]``), on a
line of one stage that the balance delayed with five pads. Their clock path
on the same global routes (SS, nominal, from the port)::

     1    2.3   18.9    5.1 1154.1 ^ core_clk (in)
    32   19.9   23.1   30.0 1184.0 ^ ctree_trunk_87/Y (BUFx24_ASAP7_75t_L)
     1    0.6   11.4   31.8 1215.8 ^ ctree_pad_123/Y (BUFx4_ASAP7_75t_L)
     ...
     1    2.4   15.9   27.3 1317.0 ^ ctree_pad_64/Y (BUFx4_ASAP7_75t_L)
     1   36.6   21.3   30.0 1346.9 ^ ctree_trunk_23/Y (BUFx24_ASAP7_75t_L)
     8   28.2   36.4  116.3 1463.3 ^ ctree_trunk_22/Y (BUFx24_ASAP7_75t_L)
     8   19.0   25.1   37.6 1500.9 ^ ctree_branch_88/Y (BUFx16f_ASAP7_75t_L)
     8   17.8   61.0   46.5 1547.4 ^ ctree_gate_140/GCLK (ICGx4_ASAP7_75t_L)

The five pads take 132.9 ps against the 130 ps that the balance counted, so
the rest of the 26 ps lies in the line and the gate as routed after the
stage's repair. The earliest sinks are the engines' state registers. FF
passes both limits. The line's single stage of 116.3 ps is the longest in
the path, and the balance padded this subtree to meet a later line, so
every ps that it gains at the global-route stage lands on the latest
sink.

Tree-6 detailed-routed
~~~~~~~~~~~~~~~~~~~~~~

Route-8 detailed-routed tree-6 clean in 53 minutes. Counted from the routed
wires of 5_3_fillcell.odb, the 87 line and hub nets lie on M6 (6,367 um)
and M7 (4,920 um), with 413 um on M5, 156 um on M4 and 60 um on M2 and M3,
so 96% of their length is where the guides put it. One line, the flow
context's ``ctree_trunk_23``, ran 196 um on M5. The 2,059 nets below the
hubs run mostly on M2 and M3 (15.0 and 22.0 mm of 50.0 mm).

The clock tree report on that database, with the wires extracted as
sign-off extracts them, reads::

    core_clk: 16313 sinks (16300 register and 13 macro clock pins), insertion 325.6 to 423.3 ps, skew 97.7 ps   (SS)
    core_clk: 16313 sinks (16300 register and 13 macro clock pins), insertion 203.2 to 300.0 ps, skew 96.7 ps   (FF)

That is route-6's tree again (319.2 to 416.9 ps and 97.7 ps at SS): the
lines no longer dip, but they are no faster. The latest sinks are the class
map's group 14 in the center channel. Their clock path, timed on the
extracted wires::

     1    2.1   18.1    4.6 1153.6 ^ core_clk (in)
    32   16.6   20.4   29.0 1182.6 ^ ctree_trunk_87/Y (BUFx24_ASAP7_75t_L)
     1    1.8   14.4   34.7 1217.3 ^ ctree_pad_17/Y (BUFx4_ASAP7_75t_L)
     1   34.7   19.6   26.4 1243.7 ^ ctree_trunk_70/Y (BUFx24_ASAP7_75t_L)
     1   49.0   24.1   90.5 1334.2 ^ ctree_trunk_69/Y (BUFx24_ASAP7_75t_L)
     8   28.2   38.3  141.5 1475.7 ^ ctree_trunk_68/Y (BUFx24_ASAP7_75t_L)
     8   17.1   22.9   36.8 1512.5 ^ ctree_branch_212/Y (BUFx16f_ASAP7_75t_L)
    10   15.4   53.9   43.2 1555.6 ^ ctree_gate_776/GCLK (ICGx4_ASAP7_75t_L)
                55.2    4.6 1560.2 ^ u_class_map.group[14].entries[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The line's second segment, ``ctree_trunk_69`` to the hub, takes 141.5 ps.
It is 203 um on M6 and 8 um on M7 with 14 cuts, and extracts at 2,696 ohms
and 47.3 fF. The resistance is what the platform's M6 figure gives for that
length with its cuts (about 2,570 ohms), but the capacitance is 0.225 fF
for each um against the platform's 0.176, which the balance and the
global-route report both use. Both therefore fall short of the routed tree
(387.6 and 413.8 ps against 423.3 ps at SS), and the longest segments are
where a larger capacitance costs most, since a segment's wire delay grows
with the square of its length. The lines' 230 um step was chosen by an Elmore estimate
on the platform's figures, in which two and three stages to the far hubs
came within a few ps of each other; on the extracted wires the shorter
step should gain. A trial with repeaters every 115 um (126 trunk buffers
against 87) read 332.7 to 390.3 ps at the tree stage's global-route
estimate, as tree-6 did; it must be judged on extracted routes (section
Repeaters every 115 um (tree-9 trial) below).

Inverter repeaters and pad delay (tree-7 trial)
-----------------------------------------------

A trial of the tree stage on the same placement (flow of 8d54d61 through
placement) replaced each line's repeaters with an even number of INVx13 every 160 um,
swapped to BUFx24 around the flow's ``repair_clock_inverters`` (which
otherwise moves every clock inverter beside its load and put the latest
sink at 432 ps), and counted the pads at 31 ps. Its balance read 318.2 to
379.3 ps (skew 61.1 ps), but the 446 um line reached its hub 12 ps later
than tree-6's (234.4 against 222.8 ps, timed on global routes after the
tree stage; an INVx13 stage was 48.8 ps with 20.7 fF), so the gain came from the pad count alone. The inverters were not
kept; the pad count alone read 321.8 to 390.8 ps (skew 69.1 ps) at the tree
stage, within the balance's noise of 10 to 15 ps between passes, and was
not kept either.

Hubs that drive far loads directly (tree-8 trial)
-------------------------------------------------

Below the hubs, tree-6's latest sinks spend about 150 ps in three stages
(hub, branch and gate), against about 220 ps from the pin to the hub. We
tried taking the branch level out for the farthest loads: every gate, leaf
and macro buffer more than 320 um from the pin (Manhattan) was grouped, 12
within 60 um, behind a hub of its own at the end of a line, and the pads
were counted at 31 ps. The trial ran the tree stage on route-8's placed
database in a build of its own and was not committed::

    [INFO FLW-0975] core_clk tree: 750 loads beyond 320 um driven by hubs directly
    [INFO FLW-0971] core_clk tree: 82 lines, 241 trunk buffers, 128 branches, 261 register leaves, 218 gates and 1399 clones, 13 macro buffers
    [INFO FLW-0972] core_clk balance: latest sink at 440.4 ps from the root, 159 pads added
    [INFO FLW-0974] core_clk after balance, global-route estimate: 360.9 to 445.6 ps from the root, skew 84.7 ps

That is 58 ps later and 31 ps more skew than tree-6 on the same placement.
The clock paths of both databases, timed on placement parasitics, show
where it went. The far sinks gained the branch stage (35 to 43 ps), but a
hub driving 12 gates was 124.6 ps against 110.8 ps for one driving 8
branches, the root buffer at the pin now drove 82 line drivers instead of
32 (36.7 to 40.0 ps against 30.1 to 31.8 ps, and 36 ps for the first pad
after it), and the first pass needed 159 pads against 115. A variant with
every load driven by a hub (256 lines, no branches) read 615.6 ps in its
first balance pass and was stopped. The lost level saved less than the
larger hubs, the heavier root and the extra pads cost, so the tree keeps
its branches.

Repeaters every 115 um (tree-9 trial)
-------------------------------------

Tree-9 is tree-6 with the lines' repeater step halved to 115 um (126 trunk
buffers against 87), built on route-8's placed database and carried through
global and detailed routing in a build of its own (detailed routing with 12
threads, clean in its seventh iteration). It was not committed. Timed on the
routed database before any repair, with the wires extracted as sign-off
extracts them:

.. list-table::
   :header-rows: 1

   * - routed, before the repair
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - tree-6, route-8
     - 325.6 to 423.3
     - 97.7
     - 203.2 to 300.0
     - 96.7
   * - tree-9 trial
     - 315.6 to 415.8
     - 100.2
     - 199.6 to 284.9
     - 85.3

At global route the two had read within 5 ps of each other (413.8 and
408.6 ps at SS), so the shorter step gained what the extraction's larger
capacitance costs on long segments, 7.5 ps at SS and 15 ps at FF on the
latest sink, and no more. The latest sinks are now the FIFO's words at the
east end of the channel, and the skew is unchanged at SS. Halving the step
does not bring the tree near 350 ps, so it was not taken into the flow.

