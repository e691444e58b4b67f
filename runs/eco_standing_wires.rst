Repair with standing wires
==========================

Route-6's repair on the routed database met +10.9 ps of setup and +5.0 ps of
hold on its own extraction, and its route then laid every net again, clock
nets too. Sign-off read -2.1 ps of setup and -8.7 ps of hold at FF. We tried
to keep the standing wires and route only the nets that the repair changed,
on route-6's routed database (``5_3_fillcell.odb``, the flow of d138d18),
with the repair as it stands apart from the routing steps.

What the repair changed
-----------------------

The repair itself ran as on route-6 (before: -62.8 ps setup, -9.2 ps hold,
after: +10.9 and +5.0 ps, worst of SS and FF), with 45 slew buffers, 167 hold
buffers, 5 port buffers, 14 threshold swaps and 22 clock gates made larger.
A net counts as changed when a pin joined or left it or a cell on it was
resized or moved::

    ECO: wires kept on 2458 clock nets and 104033 signal nets
    ECO: wires destroyed on 40 clock nets and 271 signal nets
    ECO route: 106492 nets keep their wires without guides, 527 to route

The 40 clock nets are the inputs and outputs of the 22 larger clock gates.

Incremental global routing
--------------------------

``global_route -start_incremental`` on the loaded database takes its routes
from the guides there. Started before the repair, it stopped the setup repair
with GRT-0703 (a pin off its net's route), with and without pin swaps::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Started after the repair, a short probe showed that it reroutes a net whose
cell moved but not a net that had no guides when it started, so the repair's
new nets would get none. The repair therefore keeps the standing nets'
guides, runs one global route of every net for the changed ones, and puts the
standing guides back (106,492 nets, all guides found again in a round-trip
probe).

Detailed routing
----------------

Two detailed routes were started with 10 threads and stopped in the first
pass:

.. list-table::
   :header-rows: 1

   * - trial
     - guides
     - markers at 10% / 20% / 30% / 50% of the first pass
     - memory
   * - route-6's own repair route (every net afresh)
     - 1,160,559
     - 0 / 6,574 / 8,698 / 15,671
     - 42 GB at 14 threads
   * - standing guides kept, changed nets given new ones
     - 1,161,806
     - 0 / 1,491,683 / 2,013,729 / not reached
     - 43 GB
   * - guides on the 527 changed nets only
     - 11,028
     - 0 / 1,491,690 / 2,013,636 / 2,899,170
     - 44 GB

With only 527 nets to route, the same count of markers appears as with every
net guided, so they come from the standing wires as the router reads them
back, not from new routes beside old ones. Which rule they break was not
found: the router writes its marker report at the end of a pass, and the
third trial was stopped at half its first pass because the machine's memory
ran out and other sessions were killed. The routed-database repair therefore
still routes every net again (flow/eco_repair.tcl, flow/eco_route.tcl). A
route from a DEF of the repaired database, with the standing nets made
special, is the next way to try.

Margins
-------

Since every net is routed again, the repair's margins must cover what that
route changes. On route-6 the worst setup endpoint moved by 13.0 ps (+10.9 to
-2.1) and the worst hold endpoint by 13.7 ps (+5.0 to -8.7), and the slew of
``stale_all``'s 120-load net rose by 19% (278.5 to 331.8 ps at FF). The
repair now works to 25 ps of setup, 20 ps of hold and 20% of slew, which
cover those shifts with a few ps to spare. The repair also reports its 20
worst endpoints at SS and FF, so that the next run can set them beside
sign-off's.

Scan links between trunk lines
------------------------------

Route-6's hold misses at FF were scan links from one trunk line to another
(worst ``u_class_map.group[1].entries[3]`` to ``group[22].entries[9]``). The
chains are now ordered subtree by subtree after the tree is built, lines
first, so that a chain leaves a line only after it has taken all of its
flops there. On route-6's clock tree database:

.. list-table::
   :header-rows: 1

   * - order
     - links on one leaf
     - on one trunk line
     - between lines
     - flop-to-flop length (um)
   * - by leaf (route-6)
     - 13,719
     - 2,103
     - 707
     - 85,337
   * - by subtree
     - 13,719
     - 2,706
     - 104
     - 91,757

Not checked: how much hold repair the 104 remaining links need; that comes
with the next routed run.

Standing nets as fixed metal
----------------------------

The next way tried keeps the standing wires out of the router's reach
instead (``flow/keep_wires.tcl``). Every net that keeps its wire is made
special for the route, with a special-wire copy of each of its shapes
(segments, vias and patches, as odb's path iterator gives them), and its own
wire is detached. The global router and the detailed router take special
wires as fixed metal and route only the ordinary nets, which are the ones
whose wires were destroyed. Afterwards the copies go, the wires are attached
again and the nets are ordinary again. Each standing wire's encoding (opcode
count, shape count and a sum over its data and opcodes) is compared with its
value before the route.

Two faults came first, each seen on the 900 MHz round's database:

- The guides of the flow's global route stayed in the database and named
  pins that the router then could not reach (DRT-0218). Every net's guides
  are cleared before the route, so that only the nets to route get new ones.
- After its last pass the router stopped while writing its access points to
  the database, in ``dbITerm::setAccessPoint`` (a C++ allocation failure the
  first time, a segmentation fault the next), in a fresh session as in the
  one that had changed the cells. It did not stop once the access points
  that the flow's router had stored were destroyed before the route. Keeping
  the special nets' own wires attached made no difference.

On route-9's 900 MHz round (14 nets of four larger cells, 113,566 nets
held, 2,461,661 shapes), 14 threads for the quick test and 7 for the round:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route
     - 14 nets
   * - detailed route
     - 38 markers after the first pass, 0 after the second, about 6 minutes
       with pin access, 7 GB
   * - standing wires
     - all 113,566 unchanged
   * - antennas
     - 0 violations

On route-9's repair (the repair of ``flow/eco_repair.tcl`` run again on
route-9's ``5_3_fillcell.odb``, with the same result as in route-9: 9,680
new cells, 166 resized or re-thresholded, 23 moved), 19,493 nets changed,
26 of them clock nets, and 94,087 nets were held (2,240,319 shapes). The
route was stopped in its third pass, with the access-point fault not yet
known:

.. list-table::
   :header-rows: 1

   * - pass
     - markers at its end
     - time
     - memory
   * - first
     - 11,784 (route-9's route of every net: 39,826)
     - 19 min 31 s
     - 36 GB
   * - second
     - 1,773 (route-9: 6,606)
     - 20 min 46 s
     - 36 GB

A pass over the changed nets took about two thirds of a pass over every
net (31 and 34 minutes in route-9 at the same thread count), since the
router still works through every tile of the die. The route did not reach
its end, so neither its markers nor its timing are known, and the repair's
route still lays every net again. The rounds of the 900 MHz ECO, with a few
nets, route only those.
