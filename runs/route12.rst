Route-12 on the mended RTL
==========================

Route-12 lays out the mended RTL (Dispatcher mends, bench runs) for both
grades with ``make signoff`` from a clean checkout into an empty build
folder. Synthesis of the RTL of 29510d5 gave 115,578 cells against 96,435
before the mends, with 43,678 um2 of cells and macros, and those of 0cced25
and 89051a8 give 115,554 and 115,555 and that of 4a065fb 115,175; the park store of 32 cells, the predecessor handles and the
per-engine counts account for most of the growth. Our four-state
check passes on both synthesized netlists (``scripts/xcheck.sh`` on
1_2_yosys.v, 3,250 core and 2,616 event cycles after reset with every control
output known).

First placement (route-12a)
---------------------------

The first run, from commit 29510d5, was stopped after detailed placement.
The flow's placed timing read::

    u_flow_ctx.seq_ram.macro/addr_in[7] (fakeram_256x128) 1099.0 1604.6 -505.6 (VIOLATED)
    wns max -505.6
    tns max -142854.0

against -52.4 ps after detailed placement in place-fanout-2 (RTL of 684a835),
the last placement run of the table before the mends. On our own placement
estimate, 1,704 endpoints failed, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - endpoints
     - start and end
   * - -540.1
     - 8
     - an engine's completion valid to the sequence macro's address
   * - -524.0
     - 8
     - an engine's completion valid to another engine's completion valid
   * - -279.7
     - 24
     - resolve's record pointer to the tracker's valid
   * - -242.5
     - 8
     - a pool entry's predecessor handle to its own handle
   * - -188.5
     - 160
     - the W stage's flow to the park store's links

The completion arbitration had taken the skip test in series: the oldest
completion's tracker count through a 24-way select, the compare with the
completions in M, C and W, then the request, the pick and its compare with
the dispatch's word, before the grant reached the macro address. The choice
at S1 fed the predecessor handles, ownership and the engines' issue counts in
the same cycle, and the park test decoded the tracker index before comparing
it with the pool.

Fix (commit 0cced25): the skip test for each tracker entry is registered a
cycle ahead, from the count less the entry's completions in M, C and W and
the oldest completion, which can only make it skip too seldom; the word
compares are made for every engine beside the age logic; the handles,
ownership and issue counts follow the choice at S2, which is soon enough
because the next choice comes no earlier than the cycle after; the park test
takes the tracker hit vector and compares flows; admission leaves one pool
entry for an unpark while any flow has parked cells. The bench, the
seven-engine check and the directed pace and burst cases gave the same
results after the fix.

Route-12 then restarted from commit 0cced25 into an empty build folder.

Second placement (route-12b)
----------------------------

From commit 0cced25 the flow's placed timing read::

    u_flow_ctx.seq_ram.macro/addr_in[1] (fakeram_256x128) 1099.0 1306.1 -207.1 (VIOLATED)
    match_valid (output)                  577.8  804.6 -226.8 (VIOLATED)
    scan_out[9] (output)                  577.8  807.0 -229.2 (VIOLATED)
    wns max -229.2
    tns max -17192.8

The two output paths were not paths of the design. Their required time came
from a bound of 1,149 ps, the core period, on a path from ``ev_rst_n``. Since
commit bcb0741 the FIFO crossing's exceptions end on flop pins, and the scan
swap in the floorplan makes every flop anew, so the SDC that the floorplan
wrote kept the exceptions with no end::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {ev_clk}] 1149.0000
    set_false_path -hold\
        -from [get_clocks {core_clk}]

Up to the clock tree, where the SDC is read again, every path from either
clock had a bound without its uncertainty and no hold check. Read with the
project's SDC on the same placed database, the outputs meet (+9.3 and
+6.9 ps) and our own estimate gives WNS -241.6 ps on 171 endpoints:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - endpoints
     - start and end
   * - -241.6
     - 8
     - a pool entry's state to the sequence macro's address
   * - -213.7
     - 24
     - a pool entry's state to another's
   * - -152.6
     - 20
     - the configuration unit's word pick to its response
   * - -80.5
     - 4
     - an engine's class register to its candidate results

The pool paths ran through the retry pick and the dispatch's flow into eight
compares with the completions' flows, for the priority of a dispatch to a
completion's own word. Fix (commit 89051a8): that priority compares the new
cell's flow, a register of the descriptor queue, and no longer waits for the
retry pick; the floorplan reads the SDC again right after the scan swap.

Route-12 then restarted from commit 89051a8 into an empty build folder. Its
2_floorplan.sdc still held the exceptions with no end beside the new ones,
because reading the SDC again does not remove what it read before, so the
floorplan now removes every exception from each clock before it reads the
SDC again (commits 64c68b0 and the one after it). The floorplan was made
again with that at commit db7b7f7, its SDC then named only the 88 ends of
the crossing (176 pin references, for the bounds and the hold false paths),
and the run went on from placement in the same build folder.

Third placement (route-12c)
---------------------------

With the floorplan's SDC mended, the flow's placed timing read::

    u_flow_ctx.seq_ram.macro/we_in (fakeram_256x128) 1064.5 1156.1  -91.6 (VIOLATED)
    u_ingress.queue_count[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1086.3 1152.2  -65.9 (VIOLATED)
    wns max -91.6
    tns max -3511.0

and our own estimate the same worst slack on 93 endpoints, 69 of them from
the descriptor queue's read pointer: the head's flow fed the dispatch mux and
eight compares for the same-word priority before the grant. The engines'
candidate results followed at -22.5 ps. Fix (commit 4a065fb): the new cell's
word is compared once, with the oldest completion's flow after the pick; the
completion side had slack there. Route-12 restarted from 4a065fb into an
empty build folder.

Fourth placement (route-12d)
----------------------------

From commit 4a065fb the flow's placed timing read::

    u_flow_ctx.seq_ram.macro/addr_in[1] (fakeram_256x128) 1064.5 1100.3  -35.8 (VIOLATED)
    g_engine[5].u_engine.cand2[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1077.2 1139.3  -62.1 (VIOLATED)
    wns max -62.1
    tns max -958.5
    Design area 46016 um^2 53% utilization.

and our own estimate the same on 44 endpoints. The worst are the engines'
next-state paths into their candidate results (-62.1 ps), which the mends
did not touch, then the completion arbitration into the flow-context macros
(-35.8 ps). That is near place-fanout-2's -52.4 ps before the mends, and the
run went on to the clock tree.

Clock tree (route-12d)
----------------------

Our tree (tree-6) came out much later than on the design before the mends::

    [INFO FLW-0971] core_clk tree: 32 lines, 88 trunk buffers, 256 branches, 299 register leaves, 250 gates and 1293 clones, 13 macro buffers
    [INFO FLW-0972] core_clk balance: latest sink at 498.7 ps from the root, 210 pads added
    [INFO FLW-0972] core_clk balance: latest sink at 558.1 ps from the root, 74 pads added
    [INFO FLW-0974] core_clk after balance, global-route estimate: 446.0 to 652.7 ps from the root, skew 206.6 ps

against 333.8 to 387.6 ps and 53.8 ps of skew for the same tree on route-8's
placement (Clock tree settings (cts-1), section Lines on M6 and M7). The
timing repair after the tree then started from::

    Iter | ... | WNS -493.254 | StTNS -23528.1 | EnTNS -89686.5 | 1367 | scan_out[8]

and gained 30 ps of TNS in its first 20 iterations, so the run was stopped
there. The mends added about 2,200 flops (the park store and the handles)
and 38 register leaves, and the tree's lines and hubs, placed for the old
distribution of sinks, now end far from some of them. The cause has not been
read further; the placed database (3_place.odb) is kept in the build folder
for that.

Clock tree balance (route-12e)
------------------------------

We then read the tree on route-12d's placed database in sessions of our
own. Before the balance, the latest sinks (498.7 ps) lie behind the two
hubs in the northeast, at (344, 172) and (342, 153) um, whose inputs are at
337.9 and 325.0 ps. East of x = 300 um and north of y = 130 um, beyond
engine 7's macro, placement put the sequence registers of all eight engines
(``a_seq``, ``n_seq`` and ``m_seq``, 581 flops), resolve's stale bits (192)
and the upper FIFO words, about 510 um from the pin. ``m_seq`` feeds the
match output's arbiter beside the FIFO, ``a_seq`` feeds ``m_seq`` and
``n_seq`` feeds ``a_seq``, so placement draws the chain east. Whether the
design before the mends placed them there too was not read.

The balance itself was chasing its own estimate. Routed twice in one
session, the unbalanced tree gave::

    SPREAD first: 213.0 to 505.0
    SPREAD second: 213.0 to 481.7

and route-12d's balanced tree had 802 sinks 72 ps later and 5,777 up to
20 ps earlier in the second route. A route in a new session repeats exactly (the first pass read 498.7 ps
in the flow and in our sessions). The routes also leave M6 and M7: of the
21,702 um of line, hub and branch wire, 4,063 um lay on M4 and M5, most of it
the vertical legs of the lines' first segments, which all ran up one column
at x = 6 um (``ctree_trunk_72``: 179.0 um on M5 of 212.6 um). Pads made the
corner worse, since the first pass put 210 of them at the root.

Three changes were tried on route-12d's placement, one after another, each
from the same 3_place.odb:

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink before each pass (ps)
     - pads added
     - after the balance (ps)
     - skew (ps)
     - worst slack at the start of the repair (ps)
   * - route-12d, routes in the stage's own session
     - 498.7, 496.7, 558.1
     - 210, 31, 74
     - 446.0 to 652.7
     - 206.6
     - -493.3
   * - each pass routed in a new session
     - 498.7, 549.5, 576.0
     - 210, 93, 31
     - 494.1 to 616.8
     - 122.6
     - -423.5
   * - and a line's pads next to its hub
     - 498.7, 534.9, 536.1
     - 210, 53, 14
     - 450.8 to 569.5
     - 118.7
     - -481.2
   * - and each line's vertical leg on its own column (route-12e)
     - 469.2, 477.4, 520.6
     - 175, 24, 55
     - 431.3 to 521.9
     - 90.7
     - see below

The legs are spread over the 10 um strip between the core's west edge and
the cell buffer's first macro, 0.32 um apart. The latest sink before the
balance moved from 498.7 to 469.2 ps. Whole lines still move between passes
(two of the northern lines by 61 and 57 ps in the estimate for the third
pass), so the balance's last pass leaves the skew of that change. The latest
sink stays about 110 ps later than in route-10's routed tree, because of the
distance of the northeast sinks.

The worst endpoint at the start of every repair is ``scan_out[8]``. After
the tree, the scan chains are reordered by clock subtree, and chain 8 now
ends at ``u_resolve.stale[87]`` in the northeast, which drives the port on
the south edge without a buffer (2,566 ps of slew and -631.9 ps in our own
placement estimate). The tree stage's setup repair does not change it; the
global-route stage's repair of slew and capacitance buffers such nets.


Global route (route-12e)
------------------------

``make signoff`` of commit 402b2a8 went on from route-12e's tree stage in the
same build folder. The global router needed 42 minutes of extra iterations
and ended without overflow::

    M6             1449292        331948           22.90%             0 /  0 /  0
    M7             1460283         20852            1.43%             0 /  0 /  0
    Total          9877656       2483278           25.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1698614 um

against 1,418,976 um in route-8. The repair of slew and capacitance then put
752 buffers on 325 nets, ``scan_out[8]``'s among them, and the setup repair
went from -136.7 ps (TNS -54,875.6 ps on 1,418 endpoints, the worst into
resolve) to +5.0 ps, the margin, in 31 minutes::

    final |  6 | 589 | 231 | 2 | 28 | +0.1% | 5.002 | 0.0 | 0.0 | 0 | u_dispatch.s2_track[2]$_DFFE_PP_/D

The hold repair that follows started at -118.3 ps on a scan link
(``g_engine[3].u_engine.c_class[0]``'s SI pin, shift paths are repaired with
the test controls free) and ended at +5.0 ps with 872 buffers in 38 minutes.
The legalizer after it then failed, and with it the stage (2 h 22 min)::

    Total Placement Failures:          8
    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [INFO DPL-0035]  wire35419
    ...
    [ERROR DPL-0036] Detailed placement failed.

The eight are buffers that the slew repair (``repair_design``) put along
long wires, and the legalizer reaches only 500 sites and 100 rows from where
a cell stands. The stage wrote no database, so their nets were not read
from it. Our own slew repair on the tree stage's database (placement
parasitics) put 290 such buffers, 48 of them on macros: on the enable nets
that reach a gate's clones across the macro rows (24), on long data nets
between units, and on ``scan_in[1]``, ``scan_in[5]`` and ``scan_in[8]``,
whose chains now start far from their pins after the reorder. On that
database the legalizer placed every buffer, with the 50 cells on macros
moved past the nearest macro edge first and without that move alike, so the
stage's failure is not reproduced there and its cause is not settled. The
stage must run again with its database written when the legalizer fails, so
that the eight cells and their neighbourhood can be read, and the reorder
should start and end each chain near its own pins.

The stage was run again from route-12e's tree database with the database
written when the legalizer fails (flow of 2803a0f), and it failed on the same
8 buffers. All 8 stood at y = 234.36 um, the north core edge, on the
transition macros of engines 6 and 5, on nets between the center channel's
units (for example from ``place22258`` at (267.8, 171.7) to ``_124596_`` at
(148.2, 167.1)), so their global routes ran over the north macro row. A
macro is 33.25 um wide and 84 um tall and stands flush with that edge, so a
cell on it can lie more than the legalizer's default 500 sites (27 um) from
a free row. On the failed database, ``detailed_placement -max_displacement
{40 90}`` placed all 8 in 3 s, the farthest 32.4 um from where the repair had
put it, with no change of the HPWL::

    Total Placement Failures:          0
    max displacement           32.4 u

The global-route stage now uses that reach (f0c440e).
