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

Mutants at first
----------------

On the same tree, ``signoff run signoff/bolero_spt.toml --only mutants -j 4``
caught 21 of 30 mutants over all modules (70%, bar 85%) and 17 of 20 in
control logic (85%, bar 70%). The section Mutants below takes this further.

Not done
--------

No run was added. The counters were not driven to saturation. The mutant
figure is still under its bar. The four-state simulation is not yet called
from the Makefile or from CI.

Mutants
-------

We went through the survivors of the mutant check again, on the RTL of
684a835, to find a stream at the ports that shows each change at an output.
Two of them show only in timing, and the interface page (section Throughput)
bounds that timing, so the bench now tests both bounds. The other eight
survivors over all modules and two in control logic change no output for
any input, as listed below.

.. code-block:: text

   signoff run signoff/bolero_spt.toml --only mutants -j 4 --out build/mut2/so

.. list-table::
   :header-rows: 1

   * - bench and cases
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - as committed at 684a835
     - 21 of 30 (70%)
     - 17 of 20 (85%)
   * - with the checks below
     - 22 of 30 (73%)
     - 18 of 20 (90%)

In both runs the tool proved one mutant of each draw equivalent and set one
more aside, and the draw did not move. With eight survivors that change no
output, the bar over all modules cannot be met by tests, so its row in the
pending list stays.

Back-to-back pairs
~~~~~~~~~~~~~~~~~~

A flow's next in-order cell must start its first lookup at most 4 cycles
after its previous cell's last lookup, unless the flow waits for resolve.
The bench timed this only on pairs of full cells that are adjacent at the
input. A pair may now also have one cell of another flow between its two
cells, of at most four beats, and the accept spacing that the bench expects
grows by that cell's beats. ``gen_cases.py`` checks such pairs as it checks
the others.

A new part of mixed puts a 24-byte cell of a flow that waits for resolve
there, in two rounds. Six more cells of that flow wait in the pool's first
six entries, so the 24-byte cell takes entry 6 just after the first cell of
the pair has left it. Mutant 17 (``spt_dispatch.v:335``, the same-flow
compare of pool entry 6 stuck at 1) makes the second cell of the pair wait
behind that held cell:

.. code-block:: text

   BENCH FAIL: cells of flow 354 back to back at the input left 343 core cycles apart (limit 74)

On the RTL the two records of each pair leave 63 and 64 cycles apart.

Full-rate stretch
~~~~~~~~~~~~~~~~~

Full rate needs cells of 32 bytes or more on average. A case can now name a
stretch of its stimulus in a second line of its ``.cfg`` file, with the
first line of the stretch in bits 31:0 and the line after it in bits 63:32.
In a run without stalls the bench then requires the stretch to be taken at
7,990 bytes per kilocycle or more, the workload's own goal. The mixed case
ends with 2,000 in-order 40-byte cells of 64 flows in turn, and the bench
times the middle 1,600. The RTL takes them with no ``in_ready`` stall, at
8,000 bytes per kilocycle.

Mutant 92 (``spt_ingress.v:381``) updates the ingress's last bank in every
cycle without an allocation instead of in the cycles with one. Cells of five
beats then all land in one bank of the cell buffer, where writes and engine
reads no longer fit:

.. code-block:: text

   BENCH FAIL: stretch of cells from line 7970 to 15970 taken at 7390 bytes per kilocycle, below 7990

The mixed case grew from 41,581 to 59,916 core cycles, and the twelve runs
now take about 12 s together. Design, bench and coverage pass, the workload
still prints ``FIGURE inorder_bytes_per_kcycle 7996``, and coverage is
unchanged at 99.537% of lines and 98.983% of branches.

Survivors
~~~~~~~~~

The tool's equivalence proof does not finish on this design, so these stay
survivors. The reasons are ours and are not proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no input shows it
   * - 1, 27
     - ``spt_engine.v:210``, ``n_ho_state`` of engines 7 and 5
     - The dispatcher sends a cell that waits for a handoff only to an
       engine with both slots empty, so the cell always loads the active
       slot and the next slot's handoff select is never used.
   * - 99 (control)
     - ``spt_engine.v:596``, ``b_slot_n`` of engine 5 stuck at 0
     - It selects the next slot's handoff only for a byte that waits for
       one, which needs that same unused next-slot handoff.
   * - 8
     - ``bolero_spt.v:481``, ``rec_valid`` of engine 5 stuck at 1 in
       ``rec_taken``
     - Resolve raises ``rec_ready`` only for the engine that it picked
       among those with ``rec_valid`` high, so the AND never acts.
   * - 14
     - ``spt_clock_gate.v:9``, clock of ``pool[6].cell_gate`` inverted
     - The entry's slot, flow, sequence and length load half a cycle early
       with the same values. An entry is loaded only while it is empty, and
       nothing samples those fields of an empty entry.
   * - 20
     - ``spt_dispatch.v:175``, entry 7 no longer beats entry 6 in
       ``free_pick``
     - When both are candidates and entry 7 is older, the pick holds both,
       and ``encode8`` ORs 6 and 7 into 7, which is the right entry.
   * - 24
     - ``spt_ingress.v:239``, the configuration unit's free of slot 52 in
       bank 1
     - That slot is allocated only while slots 0 to 51 of bank 1 are held,
       and the block never holds more than 38 cells (open cell 1, descriptor
       queue 8, context pipeline 3, pool 8, descriptor register 1, engine
       slots 16, configuration unit 1).
   * - 21
     - ``spt_dispatch.v:564``, ``tracker[19].recent`` counts 5, 4, 1, 0
     - The flow's lag ends two cycles early, in the fourth cycle after the
       pick, and the engine status shows the new descriptor from the third.
       A descriptor that the engine has not taken stops every pick.
   * - 18
     - ``spt_dispatch.v:853``, ``pool[3]`` ignores ``dep[2]`` when it
       leaves ORDER
     - Entry 3 then retries while entry 2 of its flow is still held, but the
       C stage checks the same dependency and sends it back to ORDER. This
       takes one dispatcher cycle in five from new cells, which no rule at
       the ports bounds.
   * - 106 (control)
     - ``spt_flow_ctx.v:486``, ``w_valid`` loses its reset
     - It copies ``c_valid``, which is reset, so it can be high only in the
       first cycle of a reset, which lasts at least 8 cycles. What it drives
       then is itself held in reset or reloaded before use.

The reasons in this table rest on reading the RTL, not on a proof or on a
simulation of each mutant. No RTL was changed.
