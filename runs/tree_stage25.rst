Tree stage of the RTL of e6115a5 (route-29 to route-33)
=======================================================

Route-25's tree stage spent over three hours in its setup repair, so we
looked at what that repair is given before asking it to do less. Route-29
is a clean checkout of 44961b8 (RTL of e6115a5) in an empty build folder,
synthesis to detailed placement at 8 threads. It came out exactly as
route-25: 126,408 cells at synthesis, -139.3 ps and TNS -14,833.4 ps after
detailed placement. Its tree stage then ran without the hook's setup and
hold passes (1,785 s), and we timed the result as the hook does, on
placement parasitics with the clock wires at M5's resistance::

    [INFO FLW-0971] core_clk tree: 32 lines, 93 trunk buffers, 256 branches, 532 register leaves, 274 gates and 1964 clones, 13 macro buffers
    [INFO FLW-0974] core_clk after balance, global-route estimate: 486.9 to 570.2 ps from the root, skew 83.2 ps
    worst slack max -293.8
    tns max -182252.6

Where the slack goes
--------------------

Of the 1,711 failing endpoints, 1,070 start at an engine's ``c_end`` flag,
175 at an engine's ``rec_valid``, 92 at the dispatcher's pool state and 84
at the flow context's copy of M's word. The ``c_end`` paths run through the
engine's retire (``act_retire``) into the dispatcher's slot count, which
counts a slot freed by a retire in the same cycle as free, and from there
through each flow's owner room (``unpark_free``) to the W stage's decision
to park (``w_park``). They end at the park store, the tracker's park lists
and the pool's dependences. None of them was on the placed list. The worst,
from engine 2 to the clock gate of park entry 0, had +17.0 ps after
detailed placement and -287.5 ps after the tree:

.. list-table::
   :header-rows: 1

   * - part of the path
     - placed (ideal clock)
     - after the tree
   * - launch clock at ``c_end``
     - 0
     - 561.5 ps
   * - ``c_end`` clock to output
     - 93.5 ps
     - 151.0 ps (the tree's clock slew)
   * - last AND3 of the park enable
     - 27.6 ps
     - 102.5 ps (the gate's clones load it)
   * - capture clock at the gate's clock pin
     - 0
     - 436.8 ps
   * - gate setup
     - 44.7 ps (ICGx1)
     - 60.7 ps (ICGx4)
   * - slack
     - +17.0 ps
     - -287.5 ps

The tree balances flops, and a clock gate's clock pin stands a gate's
delay ahead of its own flops, so the gate's pin took the clock 124.7 ps
before the engine's flop did, with the 5% OCV of two branches that part
at the root in that figure. Every enable that comes from a far engine
loses about that much, on top of the clock slew. The same path to the D pin of
``park_used[7]`` went from +17.0 ps to -249.1 ps. The placed figure of
this design therefore hides up to about 270 ps on paths that start in an
engine and end in the dispatcher's W stage, and the placed rule of 5% of
the period does not hold for them. The repair after the tree works through
these endpoints one pass at a time, about 10 s a pass at 3 threads and
6 s at 8.

What was tried
--------------

The completion pick was moved toward the grant after global placement
(route-30, two variants, placement only). The first moved the 123 logic
cells within five levels of ``m_clash_word`` that lead to the flow
context, dispatcher or ingress registers and lay over 60 um east of it,
and took out the placer's 52 buffers on the way there. It placed at
-628.0 ps (TNS -90,335.1 ps): the skip test and ``skip_ok`` stayed at the
engines, and a buffer chain from the moved OR to the grant still ran east
and back. The second moved the pick's 88 registers (``skip_ok``,
``cmp_older``, ``cmp_tracked`` and the copy) and 898 cells of their cone,
and took out 230 buffers. It placed at -967.8 ps (TNS -97,430.6 ps): the
moved logic drove the cone's deeper levels, which stayed east, across the
die. A partial move makes more crossings than it removes, so neither is
kept, and the crossing stays for the RTL.

A bound on the tree stage's repair was measured on route-29's tree
(probe, 3 threads). With ``-repair_tns 10`` alone the repair took the
worst 176 of 1,762 endpoints and had not ended after 260 passes and 38
minutes (-105.3 ps, TNS -69,421.3 ps). With ``-repair_tns 10 -max_passes
2`` in the flow (route-31, 8 threads) the main phase ended after 337
passes in about 33 minutes at -178.4 ps (TNS -56,976.2 ps). Its last phase
then took up all 1,335 violating endpoints, which neither option limits,
and ran 622 more passes in about 20 minutes, to -156.8 ps and TNS
-23,476.1 ps, before the run was stopped. The flow now leaves that phase
out (``-skip_last_gasp``) in the tree stage and in the global-route stage,
so each repair is bounded to two passes on the worst tenth of its
violating endpoints. In route-32 the same 337 passes were followed by the
repair's swap of critical cells to a faster threshold (1,439 cells), which
the skipped phase had not reached in route-31, and the repair ended after
1,582 s at -92.6 ps and TNS -28,528.4 ps over 1,099 endpoints. The hold
pass then put in 2,978 buffers in 177 s (+5.0 ps), and the tree stage took
1 h 4 min in all. What the bounded repairs leave is repaired on the routed
database, where the parasitics are the ones that sign-off reads.

A trial in the RTL (route-33, not kept) gave the W stage an owner's room
without the retire of the same cycle (``used < 3`` in place of ``kept <
3`` for ``room_trk``), so that the park decision no longer waits for the
engines' ``c_end``. The bench passed 16 of 16 items with the same cycle
count (56,737) and 8,000 bytes per 1,000 cycles, and the seven-engine bench
passed. At 6 threads it placed at -85.7 ps (TNS -10,690.5 ps), which is
not comparable with route-29's 8 threads. After the tree with no repair it
read -300.3 ps and TNS -169,454.3 ps over 2,025 endpoints. The ``c_end``
group was gone from the top, and 758 endpoints now started at the
dispatcher's ``s2_valid``, 183 of them at clock-gate enables led by the
clones of one gate. So taking out one path showed the next that runs into
a cloned gate's enable. The loss at the gates (an early clock pin, the
clones' load on the enable, a larger setup) needs a change in the tree as
well as in the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - route-29
     - clean checkout of 44961b8, synthesis to detailed placement at 8
       threads, then the tree stage without the hook's setup and hold
       passes (a probe)
     - placed as route-25; -293.8 ps and TNS -182,252.6 ps after the tree;
       1,070 of 1,711 failing endpoints start at an engine's ``c_end``
   * - route-30
     - route-29's floorplan, the completion pick moved after global
       placement, two variants (placement only)
     - -628.0 ps and -967.8 ps placed; not kept
   * - route-31
     - ``make signoff`` of 4124409's flow (the bound without
       ``-skip_last_gasp``) from route-29's placement, which has the same
       commit content before the tree stage and the same thread count
     - the tree stage's repair ran its main phase and 622 passes of its
       last; stopped in that phase
   * - route-32
     - ``make signoff`` of c3d60db from route-29's placement
     - the tree stage ended in 1 h 4 min at -92.6 ps and TNS -28,528.4 ps,
       hold +5.0 ps; the run went on through the global-route stage
       (Global-route stage of the RTL of e6115a5)
   * - route-33
     - trial RTL (the W stage's owner room without the same cycle's
       retire), synthesis to the tree stage without repairs at 6 threads
     - bench and seven-engine bench pass; -85.7 ps placed, -300.3 ps after
       the tree, the worst group now from ``s2_valid`` into gate enables;
       not kept

