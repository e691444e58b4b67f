Coverage, reset checks and four-state simulation
================================================

Sign-off counts the lines and branches of the RTL that the twelve bench runs
reach. The check already passed before this work, with the RTL of cad8a34
(where ``rq_valid`` gained its port reset) and the bench and cases of that commit:

.. code-block:: text

   signoff run signoff/bolero_spt.toml --only coverage -j 4 --out build/cov/so
   PASS  coverage     3 of 3 items passed, 45 s
   98.552 % (at least 90), 1497 of 1519 covered
   96.439 % (at least 90), 677 of 702 covered

Most of what was left sat in resolve (relinking a list around applied
records, and reads that wait for the record or context port), in the match
FIFO's flush handshake, and in the dispatcher's ORDER state. We reached them
with new stimulus in existing cases, and excluded the few places that no
input at the ports can reach.

Coverage figures
----------------

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
   * - before, old cases
     - 98.552% (1,497 of 1,519)
     - 96.439% (677 of 702)
   * - new cases, no exclusions
     - 99.342% (1,509 of 1,519)
     - 98.291% (690 of 702)
   * - new cases with the exclusions below (final)
     - 99.537% (1,504 of 1,511)
     - 98.983% (681 of 688)

The final figures come from
``signoff run signoff/bolero_spt.toml --only design,bench,coverage -j 4``,
which passed design, bench and coverage. The workload still prints
``FIGURE inorder_bytes_per_kcycle 7996``, and the twelve runs took 8.8 s of
RTL simulation.

Stimulus added
--------------

The bench already has twelve runs, which is as many as sign-off allows, so
no run was added. The new stimulus went into three cases, which
``model/gen_cases.py`` writes and checks against the reference model as
before. Everything ahead of the new parts of each case is unchanged.

.. list-table::
   :header-rows: 1

   * - case
     - added
     - reaches
   * - mixed
     - three later cells of a flow that has just become due
     - pool entries that wait in ORDER behind a held cell of their flow
   * - mixed
     - a flow with six early records, of which the gap-filling cell lets
       every other one apply, while 16 other flows end 8-byte early cells
     - the relink of a list around its holes, the search for the nearest
       record, and resolve reads that wait for an engine's record write
   * - mixed
     - twelve rounds of one applied and two relinked records on a flow whose
       three neighbours in the same context word send 8-byte cells
     - context reads of resolve that wait behind a neighbour's access
   * - reset_both
     - six double resets with the event reset 8 to 13 event cycles late, and
       two with the core reset 8 and 14 core cycles late
     - an event reset while the clear after a core reset is acknowledged, and
       a core reset while the FIFO is in a clear phase
   * - reset_core, reset_both
     - a rescan request held across three core resets
     - the ``rq_valid`` rule below

The mixed case grew from 34,866 to 41,581 core cycles, reset_both from 16,802
to 19,449 and reset_core from 7,638 to 8,006.

Two fields of a control line are new, and the reference model ignores both:
bits 111:104 delay the core reset of a double reset by that many core
cycles, and bit 103 holds ``rq_ready`` low from the step until the reset
ends. ``gen_cases.py`` runs the model with a small subclass that marks a
request made before such a reset as one that the reset may take, and the
bench reads that mark from bit 0 of the ``.rescan`` line.

Exclusions
----------

Each one is an ``[[coverage.exclude]]`` entry in ``signoff/bolero_spt.toml``.

.. list-table::
   :header-rows: 1

   * - module
     - code
     - reason
   * - spt_engine
     - ``pass_count`` limit on ``cand_count``
     - spt_config stores the candidate count already limited to 1 to 4, so
       the engine's own limit never acts
   * - spt_resolve
     - ``passes`` limit on ``cand_count``
     - the same, for the limit in resolve
   * - spt_engine
     - the next slot's handoff (``n_hit`` and the ``n_state`` load without a
       descriptor)
     - the dispatcher sends a cell that waits for a handoff only to an engine
       with both slots empty, so the next slot never holds one

Not reached
-----------

Seven points remain, and none of them is excluded:

* The FIFO's default phase arm and the two echo arms that step an echo
  other than stop or clear back to stop. Only a power-up state reaches them,
  because after the first flush the echo is already stop whenever the phase
  enters a clear. They are there for the random start, so we leave them to
  the gate-level runs.
* The saturation of the three error counters. Each needs 65,536 events, which
  would add a run about as long as the workload (56,736 cycles).
* A due flow that has no records when resolve reads its context. We found no
  stream that leads there, because a flow becomes due only with a record
  held and only resolve or a flow write frees records, but we have no proof.

rq_valid in a core reset
------------------------

The interface page (section Reset) says that ``rq_valid`` is low from the
second cycle of a core reset. The bench already tested this together with
``in_ready``, but no run ever had a request offered when a core reset began,
so the test could not fail. It now has its own check. reset_core holds a
request across both of its core resets and reset_both across one, and each
run prints how many resets it entered with a request offered (2 for
reset_core, 1 for reset_both, in both runs of each case).

On a scratch copy of the RTL without the port reset of ``rq_valid`` in
spt_resolve (as at 2c22015), the old bench and cases pass and the new ones
fail:

.. code-block:: text

   BENCH FAIL: rq_valid high in cycle 2 of a core reset (at 4141.207 ns, core cycle 3604, test reset_core)

Four-state simulation
---------------------

``scripts/xcheck.sh`` runs ``tb/xcheck_tb.sv`` in Icarus 13 on the RTL with
the fakeram and clock-gate models of ``tb/models``, with every flop starting
at X. Both resets are held low for 8 cycles of their own clock and released.
The stimulus is the first 395 lines of the reset_core case: table writes,
flow writes and cells, up to its first control line. From the release on,
``in_ready``, ``rq_valid`` and ``match_valid`` must be known in every cycle.
In the reset, ``in_ready`` and ``rq_valid`` must be low from the second cycle
and ``match_valid`` from the first. The run takes about 10 s:

.. code-block:: text

   scripts/xcheck.sh rtl build/cov/xcheck
   395 stimulus lines from tests/cases/reset_core.stim, 30 records and 0 rescan requests taken
   PASS: in_ready, rq_valid and match_valid known in 3250 core and 2616 event cycles after reset

Icarus did not compile spt_dispatch at first, because its
``leaving_entries`` block read ``s2_valid`` and ``s2_index`` above their
declarations, which Verilator and Yosys accept. The RTL now declares them
ahead of that block, and the synthesized netlist is unchanged.

To see it fail, we gave it a scratch copy of the RTL in which ``rq_valid`` of
spt_resolve loses both its reset terms:

.. code-block:: text

   scripts/xcheck.sh build/cov/lost_reset/rtl build/cov/lost_reset/sim
   FAIL: rq_valid is x in cycle 2 of the core reset at 0.786 ns
   FAIL: four-state simulation, log in build/cov/lost_reset/sim/xcheck.log

The script exits with 1 there, and also on a missing source or a compile
error. A second scratch copy, in which the FIFO's ``out_valid`` has no reset,
fails after the release with ``match_valid is x, event cycle 2 after reset``.

Mutants
-------

On the same tree, ``signoff run signoff/bolero_spt.toml --only mutants -j 4``
caught 21 of 30 mutants over all modules (70%, bar 85%) and 17 of 20 in
control logic (85%, bar 70%), so the row in the pending list stays. Two of
the survivors are in ``n_ho_state``, the next-slot handoff that the
exclusions above leave out. The dispatcher's ORDER survivors (the
``same_flow`` compare stuck at 1, and a ``dep`` bit stuck at 0 in
``unblocked``) still survive, although the ORDER state is now reached.

Not done
--------

No run was added. The counters were not driven to saturation. The mutant
figure is still under its bar. The four-state simulation is not yet called
from the Makefile or from CI.
