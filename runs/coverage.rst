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
   * - new cases with the exclusions below
     - 99.537% (1,504 of 1,511)
     - 98.983% (681 of 688)
   * - RTL of c8f0118, no exclusions (final)
     - 99.531% (1,487 of 1,494)
     - 98.964% (669 of 676)

The third row comes from
``signoff run signoff/bolero_spt.toml --only design,bench,coverage -j 4``,
which passed design, bench and coverage. The workload still prints
``FIGURE inorder_bytes_per_kcycle 7996``, and the twelve runs took 8.8 s of
RTL simulation.

Stimulus added
--------------

The bench already has twelve runs, which is as many as sign-off allows, so
no run was added here or later. The new stimulus went into three cases, which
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

There are none now. Three ``[[coverage.exclude]]`` entries used to leave out
logic said never to act: the candidate-count limits in spt_engine and in
spt_resolve, which spt_config already stores as 1 to 4, and the engine's
next-slot handoff, which the dispatcher never uses because it sends a cell
that waits for a handoff only to an empty engine. A review found that
none of them can act and that none has a function in the design, so the
logic was removed from the RTL in c8f0118 with its exclusions (RTL freeze,
section Review of the coverage exclusions). The last row of the table above
is measured on that commit, whose bench and cases hold the additions of
the section Mutants below, and the seven points below are the same as
before.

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
figure is still under its bar (25 of 30 against 26, section Mutants). The
four-state simulation is not yet called from the Makefile or from CI.

Mutants
-------

We went through the survivors of the mutant check twice, to find a stream
at the ports that shows each change at an output. The first pass, on the
RTL of 684a835, added the two timing bounds below (back-to-back pairs and
the full-rate stretch). The second, on the RTL of c8f0118, added held cells
beside a second stretch and core resets in mid-traffic, and measured how
full the cell buffer gets. Survivors that no stream can show are listed at
the end with our reasons.

.. code-block:: text

   signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut
   OPEN  mutants      1 of 2 items passed, 639 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - RTL, bench and cases
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - 684a835, as first frozen
     - 21 of 30 (70%)
     - 17 of 20 (85%)
   * - 684a835, with the two timing bounds
     - 22 of 30 (73%)
     - 18 of 20 (90%)
   * - the same, with the bench and cases of c04f526 and 3204d2b
     - 23 of 30 (77%)
     - 18 of 20 (90%)
   * - c8f0118 (final)
     - 25 of 30 (83%)
     - 19 of 20 (95%)

The third row was not a sign-off run. We rebuilt the tool's mutant bench
(the command in ``mutants/bench0/build.log.cmd``) with the new bench and
ran the ten survivors of 684a835 through all twelve runs, and only mutant
18 failed. The last row is the sign-off run above. In the sign-off runs
the tool proved one mutant of each draw equivalent and set one more of the
draw over all modules aside. Removing
the unused logic of c8f0118 moved the draw: the three next-slot handoff
survivors (1, 27 and 99) are gone, and the mutants drawn in their place
are caught. With five survivors that change no output, the bar over all
modules cannot be met by tests, so its row in the pending list stays.
In that run design, bench and coverage pass, the workload still prints
``FIGURE inorder_bytes_per_kcycle 7996``, and the twelve runs take 18.5 s
of RTL simulation (15.2 s before the new stimulus).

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

Held cells beside a full-rate stretch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell held behind an older held cell of its flow waits in ORDER and must
not use the flow context until that cell leaves. Mutant 17 of the final
run (``spt_dispatch.v:853``, ``dep[2]`` of pool entry 3 stuck at 0) lets
entry 3 leave ORDER anyway, so it goes round the pipeline and back to ORDER
for as long as entry 2 is held. That takes a flow-context operation every
few cycles from new cells, and no output changes but the rate.

The config case now ends with such a wait beside a stretch of 2,000
in-order 32-byte cells of 64 flows, the smallest cells that still go in at
full rate. Two new control kinds hold ``rq_ready`` low (5) and release it
(6), and the reference model ignores both. With ``rq_ready`` low, two
unarmed flows leave one rescan request offered and resolve waiting to
offer the second, so two due flows keep two held cells each in pool
entries 0 to 3 for the whole stretch. ``gen_cases.py`` names the middle
1,600 cells as the case's stretch, which the bench times as before:

.. code-block:: text

   RTL:       full-rate stretch: 51200 bytes in 6400 core cycles, 8000 bytes per kilocycle (at least 7990)
   mutant:    BENCH FAIL: stretch of cells from line 1817 to 8217 taken at 6720 bytes per kilocycle, below 7990

The config case's stimulus file grew from 816 to 9,024 lines.

Core resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow context's W-stage valid (``w_valid``) is reset, and mutant 105 of
the final run takes that reset away. It can then be high only in the first
cycle of a core reset, and only if the C stage held an operation just
before. We counted this with a probe bound into a scratch copy of the bench
(not committed, since the bench may not reach inside the block): in the 15
core resets that the reset_core and reset_both cases made after the first
one, the C stage was never busy as a reset began, so the case had never
been reached.

reset_core now ends with eight core resets that come during one-beat
cells of all 16 flows, with gaps that fill, so dispatches, completions and
resolve's reads and writes are in flight. A stray beat (a header error)
after each burst, 0 to 48 cycles late, sets when the reset starts. In four
of the eight the C stage holds an operation as the reset begins, one each
of a dispatch, a completion, a resolve read and a resolve write. After
each reset the bench reads a flow and the counters, which must read as
reset, re-arms the flows, and checks every record and response. Both
reset_core runs pass, and reset_core grew from 8,006 to 30,900 core
cycles.

The mutant still survives, and we expect it to: see the table below.

Cell-buffer occupancy
~~~~~~~~~~~~~~~~~~~~~

Mutant 23 of the final run (``spt_ingress.v:239``) loses a free of slot 52
in bank 1 (slot 105), which is only allocated while slots 0 to 51 of bank 1
are held. We looked for a stream that fills all 128 slots, so that a lost
slot would show as a stall. There is none.
A slot is held only by a cell that is being written (1), waits in the
descriptor queue (8), rides the flow-context pipeline (3), waits in the pool
(8) or the descriptor register (1), sits in an engine slot (16, freed at
its last word read) or is read by the configuration unit (1). That is 38
at most, and ``in_ready`` falls before the queue or the pool can take more.
The allocator takes the lowest free slot of each bank and alternates the
banks, so bank 1 never gets past index 19 or so.

With a probe in a scratch bench as above, on c8f0118 and its cases, the
most slots held at once in any of the twelve runs was 32 (both mixed runs),
and the highest bank-1 index allocated was 16. The pressure run, with ``rq_ready``
and ``match_ready`` stalled, held 24. A test that fills all 128 slots and
checks that each one comes back cannot be written, so none was added. The
buffer is about three times larger than any stream can use, which the
specification's section on cell-buffer bandwidth does not say.

Survivors
~~~~~~~~~

The tool's proof does not finish on this design, so these stay survivors.
The numbers are those of the final run. The reasons are ours, from reading
the RTL and from the runs above, and are not proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no test shows it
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
   * - 19
     - ``spt_dispatch.v:175``, entry 7 no longer beats entry 6 in
       ``free_pick``
     - When both are candidates and entry 7 is older, the pick holds both,
       and ``encode8`` ORs 6 and 7 into 7, which is the right entry.
   * - 20
     - ``spt_dispatch.v:564``, ``tracker[19].recent`` counts 5, 4, 1, 0
     - The lag that keeps a flow's successor from being picked ends two
       cycles early, in the fourth cycle after the pick. The engine's status
       shows the new descriptor from the third, and a descriptor that the
       engine has not taken stops every pick, so the shorter lag is still
       safe. It can only let a successor start sooner, and the interface
       page bounds that time from above only, so no rule catches it.
   * - 23
     - ``spt_ingress.v:239``, a free of slot 52 in bank 1
     - That slot is never allocated (see Cell-buffer occupancy).
   * - 105 (control)
     - ``spt_flow_ctx.v:486``, ``w_valid`` loses its reset
     - It copies ``c_valid``, which is reset, so it can be high only in the
       first cycle of a reset. Everything it drives then is either held in
       that reset itself (the dispatcher's tracker and pool, resolve, the
       write buffer's valid and dirty bits) or is a data register that is
       loaded again before it is read (a buffer entry's words, the tracker's
       count and state, a pool entry's count). The new resets in
       reset_core reach this case, and every record after them is right.

No RTL was changed for a mutant. The four-cycle and two-cycle rules were
not written as assertions on internal signals, as first planned, because
sign-off's design check rejects a bench that reaches inside the block, and
the mutants are simulated on a flattened netlist in which those names do
not exist. Both rules are checked at the ports instead, through the pair
spacing and the stretch rates above.
