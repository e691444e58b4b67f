Global-route stage of the RTL of e6115a5 (route-25 to route-28, route-32)
=========================================================================

A clean ``make signoff`` of d2cdbfd (RTL of e6115a5) stopped in the base's
global-route stage on two machines, so neither grade reached sign-off::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (393, 205) usage=65535 limit=3400
    Error: global_route.tcl, 121 GRT-0229
    make[2]: *** [Makefile:549: do-5_1_grt] Error 1

Line 121 of the flow's stage script is the call of the whole stage, so the
error can come from the first route, from our repair hook
(``flow/route_repair.tcl``) or from the stage's empty incremental block
before the hook. A usage of 65,535 is minus one in the router's 16-bit edge
count: more usage was taken off that edge than had been put on it. The
gcell is about 0.54 um, so the edge lies near (212, 111) um, in the middle of
the core. The same error on a horizontal edge (GRT-0228) stopped the
wide-line tree trial inside the repair's incremental routing (Clock tree
settings, section Incremental global routing and GRT-0228). The hook then
held wide nets and their cells for the repair, but the current tree has no
wide net (every line is at the kit's width on M6 and M7), so that hold
covered nothing, and every change of the repair and the legalizer was still
routed incrementally.

The mend
--------

The repair hook no longer routes incrementally. It writes the first
route's parasitics to SPEF (one file for each corner), estimates every net
from placement and reads the SPEF back over the estimate. The repair then
sees global-route parasitics on every net that it leaves alone and a
placement estimate on each net that it changes. After legalization, every
net is routed again from scratch, and the guides are written again. The
stage's own block of ``global_route -start_incremental`` and
``-end_incremental`` around the power recovery still runs before the hook,
with nothing between the two, since ``RECOVER_POWER`` is off.

These steps ran clean on a small smoke design of the flow: the SPEF came out
per corner, read back, and the repair and the second full route ran. There
the read-back SPEF gave -827.0 ps against -849.9 ps on the router's own
estimate, so the repair sees about 3% less delay on the worst path than the
router's parasitics give; the stage's reports at its end are on the second
route's own parasitics.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - route-25
     - clean checkout of d2cdbfd, synthesis to the tree stage at 8 threads
     - placed as route-24 (-139.3 ps); the tree stage's setup repair ran
       from -293.8 ps over 1,759 endpoints, reached -38.5 ps (the flow
       context's macro address) after 891 passes and stood at -38.5 ps and
       TNS -11,572.0 ps after 1,120 passes and about three hours, still
       running when it was stopped (the run that stopped in global route
       got past it, so the stage does end, later)
   * - route-26
     - route-25's placement, the tree stage with ``-max_passes 400`` on the
       setup repair
     - repeated route-25's passes exactly, then went on past pass 400:
       the option limits the passes spent on each endpoint, not the
       repair, and with 1,759 endpoints it bounds nothing; -78.4 ps and
       TNS -27,192.6 ps after 1,150 passes (stopped)
   * - route-27
     - route-25's placement, the tree stage with ``-max_iterations 100``
     - not a bound either: -121.2 ps and TNS -38,022.0 ps after 768 passes
       (stopped)
   * - route-28
     - route-25's placement, the tree stage without its setup repair, then
       the global-route stage with the new hook without its setup repair
       (a probe of the stage's routing, not the flow)
     - the tree stage ended: 730 slew buffers, then 2,973 hold buffers on
       1,923 endpoints in 215 s. The global-route stage ended with no
       GRT-0228 or GRT-0229 and wrote 5_1_grt.odb in 28 min 49 s (peak
       5.8 GB at 8 threads). The first route removed its overflow in its
       extra iterations (1,882,922 um); the hook took 692 s, and its second
       route printed no report and wrote no congestion report. On the
       read-back SPEF the design read -336.5 ps setup and -67.9 ps hold;
       after the repair and the second route it read -336.5 ps setup (TNS
       -253,286.5 ps, no setup repair in this probe) and -134.8 ps hold
       (TNS -24,903.6 ps). Hold is worse on the final route than on the
       parasitics that the hold pass saw, and why is not read yet
   * - route-32
     - ``make signoff`` of c3d60db from route-29's placement, with the
       bounded setup repairs of the tree and global-route stages (Tree
       stage of the RTL of e6115a5)
     - the global-route stage ended with no GRT-0228 or GRT-0229 and wrote
       5_1_grt.odb in 35 min 29 s (peak 6.1 GB): the first route 357 s
       with no overflow after its extra iterations (1,881,108 um), the
       hook 1,028 s. On the read-back SPEF the design read -350.0 ps setup
       and -68.0 ps hold. The bounded setup repair ended at -190.4 ps (TNS
       -80,357.4 ps over 1,663 endpoints), and the hold pass put in 4,524
       buffers and read +5.0 ps. After the second route it read -177.1 ps
       setup (TNS -82,792.4 ps) and -43.9 ps hold (TNS -5,611.9 ps). The
       guides of the second route hold 142,347 nets against the first
       route's 137,680, so the second route did take the repair's nets.
       Detailed routing started after it

The worst hold path after route-32's second route is at the slow corner, a
scan link from ``g_engine[2].u_engine.word1[107]`` to the scan input of
``g_engine[0].u_engine.word1[51]`` with no buffer, whose clock reaches the
capture flop through another gate clone 145.3 ps after the launch flop.
The hold pass saw it met, so at least 48.9 ps moved with the second route,
which routes the leaf clock nets again as signals. Whether the clock or
the link moved is not read yet: timing 5_1_grt.odb in a session of its own
on its guides stopped with a segmentation fault in
``estimate_parasitics -global_routing``. The repair on the routed database
repairs hold again on the final route, and that result is what counts for
this miss.

