RTL freeze
==========

The RTL is frozen at commit c8f0118 (git tree ``aa008b2d`` of ``rtl/``).
It was first frozen at 684a835 (tree ``cc25bf06``), and the review of the
coverage exclusions below moved it. An RTL change needs a reason from a
report, a review or a failing test, and the reason goes into its commit
message and the run table.

At c8f0118 the bench passes all twelve runs, and the workload gives 7,996
bytes per 1,000 cycles against the goal of 7,990. Coverage is 99.5% of lines
and 99.0% of branches with no exclusion (Coverage, reset checks and four-state
simulation), and coverage runs in CI. The mutants check catches 25 of 30 over
all modules (bar 26) and 19 of 20 in control logic (bar 14). The five
survivors over all modules change no output that a test can reach, and the row
stays in the pending list. The four-state simulation passes
(``scripts/xcheck.sh``, 395 stimulus lines, 3,250 core and 2,616 event cycles
after reset). The scan shift simulation needs the flow's netlist and was not
run on this RTL.

At the first freeze, 684a835, the mutants check caught 22 of 30 and 18 of
20, and coverage was 99.5% and 99.0% with the three exclusions that the
review below removed.

The last RTL changes and their reasons:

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
       fails on the earlier RTL (Coverage, reset checks and four-state
       simulation, section rq_valid in a core reset)
   * - 684a835
     - ``s2_valid`` and ``s2_index`` of spt_dispatch declared before use
     - Icarus rejects the use before declaration; the synthesized netlist
       is unchanged apart from source-line attributes
   * - c8f0118
     - candidate-count limits in spt_engine and spt_resolve, and the engine's
       next-slot handoff, removed
     - the review of the coverage exclusions below found that none of them
       can act

The routed run route-1 was built from the netlist of cad8a34. We compared it
with a fresh synthesis of 684a835: the two netlists are equal once Yosys's
source-line attributes are left out, so the flow's stages were kept.

Review of the coverage exclusions
---------------------------------

Coverage used to leave out three pieces of logic that were said never to
act. We went through each against the design, not against the mutant
figure, and asked whether a stream at the ports could make it act. None
can, and none has a function in the design, so all three were removed in
c8f0118 and their ``[[coverage.exclude]]`` entries went with them.

.. list-table::
   :header-rows: 1

   * - module
     - removed
     - why it never acts
   * - spt_engine
     - the limit of ``cand_count`` to 1 to 4 in ``pass_count``
     - spt_config is the only writer of the count. It resets it to 1 and
       stores a candidates write already limited to 1 to 4, as the interface
       page (section Configuration cells) specifies, so the engine only ever
       sees 1 to 4.
   * - spt_resolve
     - the same limit in ``passes``
     - the same count from the same register
   * - spt_engine
     - the next slot's handoff: its compare with the broadcast (``n_hit``),
       its one-hot source ``n_pick``, its start ``n_start``, the load of
       ``n_state`` from the broadcast and the byte stage's slot flag
       ``b_slot_n``
     - the dispatcher sends a cell that waits for a handoff only to an engine
       whose two slots are empty and which has had no descriptor for five
       cycles (rule 3 of the engine assignment in the specification,
       section Dispatcher, and the fix of DR-5 in the plan review), so that
       cell always loads the active slot. The next slot holds only chained
       cells and cells with a start state, and a cell that moves from the
       next slot to the active one never waits for a broadcast.

The rest of the handoff stays as it was: the incoming descriptor's own
compare (a broadcast that comes in the cycle of the load) and the active
slot's compare. Since only a descriptor from the port can wait, the active
slot now takes its source and start from the port alone.

Route-6's one failing setup path (-2.1 ps at SS) started at ``n_pick[2]``
of engine 6 and ended at ``b_byte[0]``. By our reading of the RTL it went
through the next slot's compare into the byte register's enable, which no
longer exists. The active slot's path from ``a_pick`` through the same
enable remains, and we did not read the timing report of the path, so we
claim no timing gain until the flow has run on this RTL.

What was run on c8f0118:

.. code-block:: text

   signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   99.531 % (at least 90), 1487 of 1494 covered
   98.964 % (at least 90), 669 of 676 covered

All twelve bench runs pass as before, and the workload still prints
``FIGURE inorder_bytes_per_kcycle 7996``. Coverage is now measured with no
exclusion, and the seven points left are the ones listed in Coverage, reset
checks and four-state simulation, section Not reached.

The flow's synthesis alone (``make build/flow/results/asap7/bolero_spt/base/1_2_yosys.v
NUM_CORES=4``, 3 minutes) maps the RTL of c8f0118 to 96,448 cells, against
99,129 for the RTL of 684a835 in route-6. No later stage was run.

The four-state simulation (``scripts/xcheck.sh rtl build/xcheck``) passes
on c8f0118.

Not run: ``equiv`` and ``rtl``, the equivalence checks, which stop at once
with no final database (``signoff run signoff/bolero_spt.toml --only equiv,rtl``
reports that 6_final.odb is missing). Route-6 and every earlier layout were
built from the RTL of 684a835, so their netlists no longer match the RTL,
and the flow must run again from synthesis before the layout figures in the
README stand for the frozen RTL. The scan shift simulation, which runs on
the flow's netlist, was not run either.
