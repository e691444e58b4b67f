RTL freeze
==========

The RTL is frozen at commit 684a835 (git tree ``cc25bf06`` of ``rtl/``).
From here on an RTL change needs a reason from a report, a review or a
failing test, and the reason goes into its commit message and the run
table.

At the freeze the bench passes all twelve runs, and the workload gives 7,996
bytes per 1,000 cycles against the goal of 7,990. Coverage is 99.5% of lines
and 99.0% of branches (runs/coverage.rst), and coverage runs in CI from now
on. The mutants check catches 22 of 30 over all modules (bar 26) and 18 of
20 in control logic (bar 14). The eight survivors over all modules change
no output that a test can reach, and they stay in the pending list. The
four-state simulation and the scan shift simulation pass.

The last RTL changes before the freeze and their reasons:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - cad8a34
     - ``scan_in`` and ``scan_out`` widened to ten chains
     - the floorplan check counted 2,348 flops a chain with seven core
       chains, against about 2,000
   * - cad8a34
     - ``rq_valid`` falls in the second cycle of a core reset
     - the interface page states it, and the reset check added to the bench
       fails on the earlier RTL (runs/coverage.rst)
   * - 684a835
     - ``s2_valid`` and ``s2_index`` of spt_dispatch declared before use
     - Icarus rejects the use before declaration; the synthesized netlist
       is unchanged apart from source-line attributes

The routed run route-1 was built from the netlist of cad8a34. We compared it
with a fresh synthesis of 684a835: the two netlists are equal once Yosys's
source-line attributes are left out, so the flow's stages were kept.
