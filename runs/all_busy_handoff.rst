Handoff beside every engine busy, bench runs
============================================

With every engine ending cells, a short cell of one flow could leave its
record and end broadcast a cycle or more late, because both waited behind the
completion of the cell before it on the same engine. The engine's output
queue was mended at 52e4934 (with the idle fix of 20b486f). With seven
engines a second cause remained in the park store's release order, mended
at 7e78650. The new cases ``handoff_full`` (eight engines, in the sign-off
bench) and ``engines7_full`` (seven engines, in ``make engines7``) time every
pair.

Cases
-----

One busy flow per engine sends two 64-byte cells of keep bytes a round, paced
by ``in_ready``, and flow 125 then sends ten cells of 1 to 8 bytes back to
back, each matching at its last byte only. ``handoff_full`` has 190 rounds
(1,710 timed pairs) and ``engines7_full`` 33 (297 pairs).

The sign-off bench may only look at the ports. At 700 MHz the crossing lets a
record's port time move by up to two core cycles, which hides a successor
that is one cycle late, so the bench's ``+ev_locked`` runs ``ev_clk`` at the
core period with a fixed phase. Every record then waits the same number of
edges in the crossing, and the pairs are held to L + 3 at the port with no
allowance. The seven-engine script also builds the probes of
tb/probes, which time each pair at its lookups and at the match FIFO write.

Cause and fix
-------------

The engine's output queue of two raised a cell's completion, match and end
broadcast together from its head and loaded the entry behind only when both
of the head's flags had cleared. The flow context grants one operation a
cycle, oldest completion first, and with every engine ending cells a
completion waited 4 to 5 cycles there, so the next cell's end broadcast and
match waited too.

The head now drives only the match and the end broadcast and hands the
completion to a completion queue of two. The flow context takes completions
in the order they are raised, so a cell that started from another engine's
end broadcast counts the completions that engine holds unraised and is raised
only after them (specification, section Engines).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 68957f1
     - RTL of 20b486f
     - RTL of 7e78650
   * - ``handoff_full`` at the port, ``+ev_locked``
     - 1 of 1,710 pairs late (3-byte cell after a 6-byte cell, records 7
       core cycles apart against 6)
     - 0 of 1,710
     - 0 of 1,710
   * - ``handoff_full``, probe build (FIFO writes, lookups)
     - 1 FIFO spacing over L + 3, 0 late lookups
     - 0 and 0
     - 0 and 0
   * - ``engines7_full``, probe build
     - 1 late first lookup (5 cycles after, limit 4), 1 FIFO spacing of 9
       against 8
     - the same pair, unchanged
     - 0 of 297, also at the port with ``+ev_locked``
   * - sign-off bench
     - 15 of 16 items (``handoff_busy+handoff_full`` fails)
     - 16 of 16, 40 to 42 s of simulation
     - 16 of 16

The other figures are unchanged: 8,000 bytes per 1,000 cycles, the
seven-engine handoff means 3.96, 4.04 and 3.96 core cycles, and ``make
engines7`` passes from 8 power-up states. With eight engines the
``handoff_busy`` means were 4.00, 4.04 and 3.96 at 700 MHz and read 4.00,
4.00 and 4.00 now that the case runs with the locked event clock, against
L + 3 with no allowance.

The seven-engine cause
----------------------

A debug build traced the late pair of ``engines7_full``. All of flow 125's
cells chained on engine 2. Its 3-byte cell started at cycle 4500 and retired
at 4503, but the descriptor of the 5-byte successor reached the engine only
at 4502, and its first lookup came at 4508. The successor had been parked,
because a flow keeps at most one waiting cell in the pool. The park store
releases one cell every two cycles, oldest first, and it released the parked
cells of flows 205 and 220 at 4494 and 4496 before flow 125's at 4498. The
pool had 5 to 7 free entries the whole time, so the limit is the unpark
rate and its order, not the pool's size. The park store now releases first
the flows whose last issued cell is short (8 bytes or less), whose
successors must start within four cycles, and the case passes.

Not checked
-----------

- The eight-engine probe build has no script of its own. It was compiled by
  hand with ``-Itb/probes`` for the runs above.
- The protocol models do not hold the park store's release order, and the
  pipeline model does not reach a handed-off completion that waits (its two
  covers of it are missed). ``test=completion_order`` reaches that wait in
  the bench, and it fails on the two mutants that remove it.
- No seed of ``handoff_full`` was found whose late lookup shows at the port
  before the locked clock was added, so the case relies on ``+ev_locked``.
