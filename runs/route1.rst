First routing attempt (route-1)
===============================

Route-1 took the placement of place-9 through the clock tree with chains
reordered by leaf (cts-3 in Clock tree settings (cts-1), section Scan order by
clock leaf), global routing with our own repair hook, and into detailed
routing. Global routing used 21.5% of the routing resources with no overflow
on any layer. After the hook's repair, the flow read setup at SS at +5.2 ps
against its 5 ps margin and hold at FF at -2.8 ps on two endpoints.

Detailed routing did not finish within the session. With 14 threads it took
25 to 34 minutes an iteration and up to 43 GB, and we stopped it in its
fourth iteration, two hours in, to keep time for the checks below::

    [INFO DRT-0199]   Number of violations = 56741.
    [INFO DRT-0199]   Number of violations = 20022.
    [INFO DRT-0199]   Number of violations = 17612.
    [INFO DRT-0199]   Number of violations = 12479.

Most of the first iteration's markers were M2 end-of-line keep-outs (15,549)
and M2 shorts (5,932), at the cell pins. We suspected our own setting that
keeps clock nets on M4 and above, since each of the 16,552 clock pins then
needs a via stack from M1 to M4 beside its neighbours' pins. A scratch run
(``build/drtexp``: the same global-route database routed again globally with
clock nets allowed on M2 to M7, then the first detailed-route iteration with
6 threads) refutes it. It counted 21,281 markers at half of the iteration and
40,097 at 80%, against 20,387 and 36,593 in route-1, so the clock layers are
not the cause. The cause is still open; cell density at the pins after about
4,200 hold buffers and the 52% utilization are the next suspects.

So there is no routed database, no GDS and no
full sign-off run from this session, and ``runs/signoff.csv`` is not
recorded yet.

Checks on the global-route database
-----------------------------------

The netlist does not change in detailed routing, so we ran every sign-off
check that needs no routed wires on the global-route database (a copy of
the configuration with ``files.odb`` pointing at it, ``--only`` the checks
below). ``sdc``, ``constrained`` and ``exceptions`` stop there, because they
extract parasitics from routed wires; they passed on the placed database in
the early run.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   FAIL  grid         6 of 7 items passed
         fail pins: 16488 supply pins are on no net of their kind
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        1 of 1 items passed

The grid failure is ours: the clock and repair buffers added at the tree and
global-route stages were never tied to VDD and VSS. Both hooks now run
``global_connect``. The tree and global-route stages rebuilt with them
(commit adb4bfd, same hold buffers, same chains) leave no supply pin
unconnected in the floorplan check's supply item; sign-off's grid check has
not been run again. The equivalence check proves all 16,539 registers and
128 outputs of the final netlist equal to the synthesized one, and the RTL
check proves them equal to the RTL. The bench passes on both netlists from
three random starts and from all ones.

Our own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: ten chains (nine of 1,828 or 1,812 flops on ``core_clk``, 103
       flops on ``ev_clk``), every one of the 16,539 flops on a chain
   * - SLVT, utilization, aspect
     - pass: 8.0% of 106,536 cells, 52.4%, 1.600
   * - clock tree, SS (func and shift)
     - fail: ``core_clk`` 462.7 to 548.8 ps, skew 86.1 ps; ``ev_clk`` 140.8
       to 170.4 ps, skew 29.6 ps
   * - clock tree, FF (func and shift)
     - fail: ``core_clk`` 304.2 to 397.9 ps, skew 93.7 ps; ``ev_clk`` 85.8
       to 103.8 ps, skew 18.1 ps
   * - four-state simulation
     - pass (RTL)

The clock figures use global-route parasitics. A scratch timing run on the
same parasitics (our own, outside the flow) gave in functional mode a setup
WNS of +5.2 ps at SS and a hold WNS of -2.8 ps at FF
(``u_class_map.group[17].entries[18]`` SI, and -0.8 ps at a cell-buffer
write-data pin). In shift mode the same run gave no violation, but OpenSTA
passes no edge through a clock gate whose enable is held at 1, so the gated
registers went untimed there; sign-off times them.
