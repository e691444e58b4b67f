Four-state simulation on netlists
=================================

The four-state check (``scripts/xcheck.sh``, bench ``tb/xcheck_tb.sv``) used to
run on the RTL only, where ``case (phase)`` in the FIFO takes its default for
an unknown phase. A netlist has no such default, and the FIFO's flush phase
had no reset of its own: a core reset moved it to the stop of its own set,
which depends on its old value, so a phase and echo that start unknown stayed
unknown and ``match_valid`` with them. The check now takes a netlist as well
as an RTL folder, and our own checks give it each grade's ``6_final.v``.

The netlist run reads the functions of every TT cell (LVT, RVT, SLVT) from
the kit's Liberty through Yosys, as the scan shift simulation does, with
``tb/models`` for the fakeram macros and the clock gate. We tried the kit's
Verilog models first (RVT only, renamed for the other thresholds at run
time), and on the synthesized netlist they gave the same result as below. We
did not keep them, because their flops update in the same time step as the
clock edge: in a two-flop test with three clock buffers in front of the
second flop, it took the first flop's new value. A final netlist has such
buffers on every clock.

Fix
---

A core reset now puts the phase at stop A whatever its code (specification,
FIFO flush handshake). The echo follows from the synchronized phase. On the
synthesized netlist of the fix, the phase is 001 from the first core edge
(0.211 ns) and the echo is 001 from the third event edge (3.393 ns), both
inside the reset, and the flush then runs clear A and run B as in the RTL.

Runs
----

Both netlists are ``1_2_yosys.v`` from ``make synth`` (flow of this tree, 4
threads). The bench holds both resets for 8 cycles from an unknown start and
sends the first 395 lines of the reset_core case.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL with the fix
     - pass: 3,250 core and 2,616 event cycles, 30 records, 0 rescan requests
   * - netlist of the RTL before the fix
     - fail: ``match_valid is x, event cycle 5 after reset at 16.959 ns``
   * - netlist with the fix
     - fail: ``in_ready is x, core cycle 1144 after reset at 1324.436 ns``
   * - netlist with the fix and the dispatcher's tracker counters reset
       (a scratch copy of spt_dispatch, not committed)
     - pass: 3,250 core and 2,616 event cycles, 30 records, 0 rescan requests

The RTL run takes about 20 s and a netlist run 1 to 2 minutes, of which about
20 s go to the cell models on the first run in a build folder.

The netlist with the fix fails in the dispatcher. Each tracker entry's
``pending`` and ``early`` counters have no reset, and an allocation loads
them with ``(allocate ? 0 : pending) + ...``. In the netlist, synthesis folds
the clear into the adder, where the unknown bits of the old count reconverge,
so tracker entry 2, allocated at 1,199.7 ns, kept ``pending[4]`` unknown.
When the entry's valid bit next depended on a zero count (1,290.5 ns) it
became unknown, and the pool state and ``in_ready`` followed. We traced it
back from ``in_ready`` through the netlist with a dump of every net. With
both counters reset in a scratch copy of the RTL, the netlist passes with the
same counts as the RTL.

Not done
--------

The dispatcher is not changed here, so the own check fails on every netlist
of this RTL until its tracker counters get a reset. No final netlist of this
RTL exists yet, so the check has not run on ``6_final.v`` of either grade.
The sign-off bench (``--only design,bench``) passes all twelve runs with the
FIFO fix, including the five reset runs. Coverage passes with 99.4% of lines
and 98.8% of branches. One more FIFO branch is now unreached, the echo's
return from clear B to stop on a flush request: a core reset always starts a
flush of set A, and no case has an event reset in the clear phase of a flush
of set B. Mutants were not run.
